import os
import re
import sys

# lengths are kept as integers of 1/4000 um, the finest grid that DEF (1000 a
# micron here) and the GDS (0.25 nm) both land on
SCALE = 4000


class Unreadable(Exception):
    pass


def units(value):
    return int(round(float(value) * SCALE))


def microns(value):
    return value / SCALE


# M7 reservation: tracks 16 to 31 of every 48, counted from the die's west edge
PITCH = units(0.064)
OFFSET = units(0.016)
PERIOD_TRACKS = 48
RESERVED = range(16, 32)
ABOVE = ["V7", "M8", "V8", "M9", "V9"]


def blocked_span(low, high, reach, grid):
    # tracks whose centre lies closer than reach to the interval
    start, step, count = grid["start"], grid["step"], grid["count"]
    first = (low - reach - start) // step + 1
    last = -((start - high - reach) // step) - 1
    return range(max(first, 0), min(last, count - 1) + 1)


def blocked_tracks(shape, left, count, layer):
    # a chip wire of minimum width on such a track would break the spacing
    # rule against this shape, which counts as touching the track
    x1, y1, x2, y2 = shape[:4]
    wire = layer["width"]
    reach = spacing_for(layer, max(min(x2 - x1, y2 - y1), wire)) + wire // 2
    return blocked_span(x1, x2, reach, {"start": left, "step": PITCH, "count": count})


# open items
# A row of signoff/pending keyed check-NAME:BUILD:ITEM lists an item of this
# project's own check NAME that the build does not meet yet. The item is still
# judged and printed, as OPEN, and a row with nothing failing under it fails.
def open_items(name):
    path = os.environ.get("CHECK_PENDING")
    build = os.environ.get("CHECK_BUILD")
    items = {}
    if not path or not build:
        return items
    for number, line in enumerate(read_text(path, "list of open items").splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) != 3 or parts[0] != f"check-{name}" or parts[1] != build:
            continue
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: the row of {words[0]} gives no reason")
        items[parts[2]] = words[1].strip()
    return items


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.failed = 0
        self.error = None
        self.open = {}
        self.opened = set()
        try:
            self.open = open_items(name)
        except Unreadable as error:
            self.error = str(error)

    def item(self, label, ok, text):
        if not ok and label in self.open:
            self.lines.append(f"OPEN {label}: {text} (listed: {self.open[label]})")
            self.opened.add(label)
            return ok
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {label}: {text}")
        self.failed += not ok
        return ok

    def note(self, text):
        self.lines.append(f"note: {text}")

    def finish(self):
        for label in sorted(set(self.open) - self.opened):
            self.lines.append(f"FAIL open/{label}: listed as open, but nothing under it failed, so the row must go")
            self.failed += 1
        if self.error:
            verdict = f"ERROR {self.error}"
        elif not any(line.startswith(("PASS", "FAIL", "OPEN")) for line in self.lines):
            verdict = "ERROR nothing was judged"
        else:
            verdict = "FAIL" if self.failed else "OPEN" if self.opened else "PASS"
        text = "\n".join(self.lines + [f"{self.name}: {verdict}"]) + "\n"
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as stream:
                stream.write(text)
        sys.stdout.write(text)
        return 0 if verdict in ("PASS", "OPEN") else 1


def run(name, report_path, body):
    report = Report(name, report_path)
    try:
        body(report)
    except Unreadable as error:
        report.error = str(error)
    except Exception as error:
        report.error = f"{type(error).__name__}: {error}"
    sys.exit(report.finish())


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"{what} {path or '(not given)'} does not exist")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"{what} {path} is empty")
    return path


def read_text(path, what):
    need(path, what)
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    with open(path, errors="replace") as stream:
        return stream.read()


# DEF, the parts that the checks read; nets and special nets are skipped
class Def:
    def __init__(self, path, connectivity=False):
        self.path = need(path, "DEF")
        self.connectivity = connectivity
        self.nets = {}
        self.per_micron = None
        self.die = None
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.rows = []
        self.design = None
        self._parse()

    def _scale(self, value):
        return int(round(int(value) * SCALE / self.per_micron))

    def _section(self, lines, start, section):
        text, number = [], start
        while number < len(lines):
            line = lines[number]
            number += 1
            if line.strip().startswith(f"END {section}"):
                joined = " ".join(text).strip()
                if joined:
                    raise Unreadable(f"{self.path}: {section} ends inside a statement: {joined[:80]}")
                return number
            if "#" in line:
                line = line.split("#", 1)[0]
            text.append(line)
            if ";" in line:
                whole = " ".join(text)
                pieces = whole.split(";")
                for piece in pieces[:-1]:
                    if piece.strip():
                        if not self._statement(section, piece.split()):
                            raise Unreadable(f"{self.path}:{number}: can't read this {section} statement: {piece.strip()[:100]}")
                text = [pieces[-1]]
        raise Unreadable(f"{self.path}: {section} has no END")

    def _statement(self, section, words):
        if section == "COMPONENTS":
            return self._component(words)
        if section == "PINS":
            return self._pin(words)
        if section == "BLOCKAGES":
            return self._blockage(words)
        if section == "NETS":
            return self._net(words)
        return True

    def _net(self, words):
        if words[0] != "-" or len(words) < 2:
            return False
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                return False
            members.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[words[1]] = members
        return True

    def _component(self, words):
        if words[0] != "-" or len(words) < 3:
            return False
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        index = 3
        while index < len(words):
            if words[index] != "+":
                return False
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    return False
                entry.update(status=key, x=self._scale(words[index + 3]), y=self._scale(words[index + 4]), orient=words[index + 6])
                index += 7
            elif key == "UNPLACED":
                entry["status"] = key
                index += 2
            elif key == "HALO":
                at = index + 2
                if words[at] == "SOFT":
                    at += 1
                entry["halo"] = tuple(self._scale(value) for value in words[at:at + 4])
                index = at + 4
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        self.components[name] = entry
        return True

    def _pin(self, words):
        if words[0] != "-":
            return False
        entry = {"name": words[1], "net": None, "direction": None, "layer": None, "rect": None, "place": None, "orient": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                return False
            key = words[index + 1]
            if key == "NET":
                entry["net"] = words[index + 2]
                index += 3
            elif key == "DIRECTION":
                entry["direction"] = words[index + 2]
                index += 3
            elif key == "LAYER":
                at = index + 3
                if words[at] == "MASK":
                    at += 2
                if words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                numbers = [self._scale(value) for value in words[at:at + 8] if value not in ("(", ")")]
                if len(numbers) != 4 and entry["layer"] is None:
                    return False
                if entry["layer"] is None:
                    entry["layer"] = words[index + 2]
                    entry["rect"] = tuple(numbers[:4])
                index = at + 8
            elif key in ("PLACED", "FIXED", "COVER"):
                entry["place"] = (self._scale(words[index + 3]), self._scale(words[index + 4]))
                entry["orient"] = words[index + 6]
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        self.pins[entry["name"]] = entry
        return True

    def _blockage(self, words):
        if words[0] != "-":
            return False
        kind = words[1]
        flags = set()
        rects = []
        layer = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                flags.add(words[index + 1])
                if words[index + 1] == "PARTIAL":
                    index += 1
                index += 2
            elif kind == "LAYER" and layer is None:
                layer = word
                index += 1
            elif word == "RECT":
                numbers = [value for value in words[index + 1:index + 9] if value not in ("(", ")")]
                if len(numbers) != 4:
                    return False
                rects.append(tuple(self._scale(value) for value in numbers))
                index += 9
            elif word == "POLYGON":
                points = []
                index += 1
                while index < len(words) and words[index] == "(":
                    points.append((self._scale(words[index + 1]), self._scale(words[index + 2])))
                    index += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
            else:
                index += 1
        self.blockages.append({"kind": kind, "layer": layer, "flags": flags, "rects": rects})
        return True

    def _parse(self):
        lines = read_text(self.path, "DEF").split("\n")
        number = 0
        while number < len(lines):
            line = lines[number].split("#", 1)[0]
            words = line.split()
            number += 1
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                self.design = words[1]
            elif key == "UNITS":
                self.per_micron = int(words[3])
            elif key == "DIEAREA":
                numbers = [value for value in words[1:] if value not in ("(", ")", ";")]
                if len(numbers) != 4:
                    raise Unreadable(f"{self.path}:{number}: DIEAREA is not a rectangle: {line.strip()}")
                x1, y1, x2, y2 = (self._scale(value) for value in numbers)
                self.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif key == "TRACKS":
                match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+(.+?)\s*;", line.strip())
                if not match:
                    raise Unreadable(f"{self.path}:{number}: can't read TRACKS: {line.strip()}")
                axis, start, count, step, layers = match.groups()
                for layer in layers.split():
                    self.tracks.append({"axis": axis, "start": self._scale(start), "count": int(count), "step": self._scale(step), "layer": layer})
            elif key == "ROW":
                match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", line.strip())
                if not match:
                    raise Unreadable(f"{self.path}:{number}: can't read ROW: {line.strip()}")
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                self.rows.append({"name": name, "site": site, "x": self._scale(x), "y": self._scale(y), "orient": orient,
                                  "across": int(across or 1), "up": int(up or 1), "step": self._scale(step_x or 0)})
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES") or key == "NETS" and self.connectivity:
                if self.per_micron is None:
                    raise Unreadable(f"{self.path}: {key} comes before UNITS")
                number = self._section(lines, number, key)
            elif key in ("NETS", "SPECIALNETS", "VIAS", "FILLS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "GCELLGRID_SECTION", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                while number < len(lines) and not lines[number].strip().startswith(f"END {key}"):
                    number += 1
                if number >= len(lines):
                    raise Unreadable(f"{self.path}: {key} has no END")
                number += 1
        if self.per_micron is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA")


# LEF, layers of a technology file and macros with pins and obstructions
class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.order = []
        self.macros = {}
        self.sites = {}
        self.per_micron = None
        for path in paths:
            self._parse(need(path, "LEF"))

    def _parse(self, path):
        lines = read_text(path, "LEF").split("\n")
        statements = []
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append((number, line))
        index = 0
        while index < len(statements):
            number, line = statements[index]
            words = line.split()
            if words[0] == "LAYER" and len(words) == 2:
                index = self._layer(path, statements, index, words[1])
                continue
            if words[0] == "MACRO" and len(words) == 2:
                index = self._macro(path, statements, index, words[1])
                continue
            if words[0] in ("VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                name = words[1] if words[0] in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE") else words[0]
                index += 1
                while index < len(statements) and statements[index][1].split()[:2] != ["END", name]:
                    inner = statements[index][1].split()
                    if words[0] == "UNITS" and inner[:2] == ["DATABASE", "MICRONS"]:
                        self.per_micron = int(float(inner[2]))
                    if words[0] == "SITE" and inner[0] == "SIZE":
                        self.sites[name] = (units(inner[1]), units(inner[3]))
                    index += 1
                if index >= len(statements):
                    raise Unreadable(f"{path}:{number}: {words[0]} {name} has no END")
            index += 1

    def _layer(self, path, statements, index, name):
        start = statements[index][0]
        body = []
        index += 1
        while index < len(statements) and statements[index][1].split()[:2] != ["END", name]:
            body.append(statements[index][1])
            index += 1
        if index >= len(statements):
            raise Unreadable(f"{path}:{start}: LAYER {name} has no END")
        text = " ".join(body)
        text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', " ", text)
        layer = {"name": name, "type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "table": []}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH":
                layer["pitch"] = units(words[1])
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = units(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                layer["spacing"] = units(words[1])
            elif words[0] == "SPACINGTABLE" and "PARALLELRUNLENGTH" in words:
                rows = " ".join(words).split("WIDTH")[1:]
                for row in rows:
                    values = row.split()
                    # with one parallel run length, each row is a width and its spacing
                    if len(values) >= 2:
                        layer["table"].append((units(values[0]), units(values[1])))
        self.layers[name] = layer
        self.order.append(name)
        return index + 1

    def _macro(self, path, statements, index, name):
        start = statements[index][0]
        macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "pins": {}, "obs": {}}
        index += 1
        pin, layer, section = None, None, None
        while index < len(statements):
            number, line = statements[index]
            words = line.replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                self.macros[name] = macro
                return index
            if words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (units(words[1]), units(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (units(words[1]), units(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] == "END" and section == "pin" and len(words) == 2 and pin and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin, section = None, None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: can't read RECT: {line}")
                x1, y1, x2, y2 = (units(value) for value in values)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
            elif words[0] == "POLYGON":
                raise Unreadable(f"{path}:{number}: POLYGON shapes are not read: {line}")
        raise Unreadable(f"{path}:{start}: MACRO {name} has no END")


def spacing_for(layer, width):
    spacing = layer["spacing"] or 0
    for least, value in layer["table"]:
        if width >= least:
            spacing = value
    return spacing


def transform(rect, x, y, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient in ("E", "W", "FE", "FW"):
        rotated = {"W": (height - y2, x1, height - y1, x2), "E": (y1, width - x2, y2, width - x1),
                   "FW": (y1, x1, y2, x2), "FE": (height - y2, width - x2, height - y1, width - x1)}
        box = rotated[orient]
    else:
        raise Unreadable(f"unknown orientation {orient}")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def layout_shapes(path, lef_files, layer_names, per_micron=None):
    # {(layer, kind): [(x1, y1, x2, y2, net)]}; the kind is wire, special, via,
    # pin or fill in a DEF, and the datatype in a GDS
    import klayout.db as db

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    is_def = path.endswith((".def", ".def.gz"))
    if is_def:
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lef_files]
        config.read_lef_with_def = False
        config.produce_routing = True
        config.routing_suffix = ".wire"
        config.routing_datatype = 0
        config.produce_special_routing = True
        config.special_routing_suffix = ".special"
        config.special_routing_datatype = 1
        config.produce_via_geometry = True
        config.via_geometry_suffix = ".via"
        config.via_geometry_datatype = 2
        config.produce_pins = True
        config.pins_suffix = ".pin"
        config.pins_datatype = 3
        config.produce_lef_pins = False
        config.produce_fills = True
        config.fills_suffix = ".fill"
        config.fills_datatype = 4
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_labels = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.net_property_name = 1
        config.create_other_layers = True
        if per_micron:
            config.dbu = 1.0 / per_micron
        options.lefdef_config = config
    layout.read(path, options)
    factor = SCALE * layout.dbu
    top = layout.top_cells()
    if len(top) != 1:
        raise Unreadable(f"{path} has {len(top)} top cells")
    top = top[0]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_def:
            name, _, kind = (info.name or "").partition(".")
            if name not in layer_names:
                continue
            key = (name, kind or "wire")
        else:
            name = layer_names.get(info.layer) if isinstance(layer_names, dict) else None
            if name is None:
                continue
            key = (name, info.datatype)
        shapes = found.setdefault(key, [])
        iterator = layout.begin_shapes(top, index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                iterator.next()
                continue
            label = ""
            if is_def and shape.property(1) is not None:
                label = str(shape.property(1))
            polygon = shape.polygon.transformed(iterator.trans())
            pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_simple)
            for piece in pieces:
                bbox = piece.bbox()
                shapes.append((int(round(bbox.left * factor)), int(round(bbox.bottom * factor)),
                               int(round(bbox.right * factor)), int(round(bbox.top * factor)), label))
            iterator.next()
    return found


def arguments(spec):
    found = {key: ([] if kind == "many" else None) for key, kind in spec.items()}
    words = sys.argv[1:]
    index = 0
    while index < len(words):
        word = words[index]
        key = word[2:].replace("-", "_") if word.startswith("--") else None
        if key not in spec or index + 1 >= len(words):
            sys.stderr.write(f"usage: {os.path.basename(sys.argv[0])} " + " ".join(f"--{key.replace('_', '-')} VALUE" for key in spec) + "\n")
            sys.exit(2)
        if spec[key] == "many":
            found[key].append(words[index + 1])
        else:
            found[key] = words[index + 1]
        index += 2
    return found

import re
from collections import defaultdict

from common import OFFSET, PERIOD_TRACKS, PITCH, Def, Lef, Unreadable, arguments, microns, read_text, run, transform, units

# the block's outline was fixed at 52%; a build of another outline gives its own
UTILIZATION = 0.52
# the starting figure is measured on the cells that synthesis gave, with the
# masters that they have after placement, so sizing moves it a little
UTILIZATION_SLACK = 0.02
ASPECT = (1.49, 1.51)
# macros count as lying along an edge within this share of the die's size
EDGE_SHARE = 0.10
MIN_KEEPOUT = units(1.0)
CHAINS = 16
PCLK_CHAIN = 15
PIN_SIDES = [
    (r"fa_", "west"),
    (r"fb_", "east"),
    (r"mu_", "south"),
    (r"(apb_|scan_|clk_core$|core_rst_n$|pclk$|presetn$)", "north"),
]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")
RESET_SYNCHRONIZER = re.compile(r"u_reset")
FIRST_STAGE = re.compile(r"u_sync\w*[./]stage1(?!\d)")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def list_words(text):
    # the words of a Tcl list, a braced word without its braces
    words, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth < 0:
                return None
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if depth == 0 and character.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        return None
    return words + ([word] if word else [])


def settings_of(path):
    values = {}
    for number, line in enumerate(read_text(path, "flow settings").split("\n"), 1):
        match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
        if not match:
            continue
        value = list_words(match[2])
        if value is not None and len(value) == 1 and match[2].startswith("{"):
            values[match[1]] = list_words(value[0])
        elif value is not None and len(value) == 1:
            values[match[1]] = value
    return values


def chains_of(path):
    chains = defaultdict(list)
    for number, line in enumerate(read_text(path, "scan chain list").split("\n"), 1):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}:{number}: expected chain, position, instance and clock: {line.strip()}")
        chains[int(fields[0])].append((int(fields[1]), plain(fields[2]), fields[3]))
    if not chains:
        raise Unreadable(f"{path} lists no flops")
    return {chain: sorted(rows) for chain, rows in chains.items()}


def pin_box(pin):
    x1, y1, x2, y2 = pin["rect"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[pin["orient"] or "N"]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs, ys = [corner[0] + pin["place"][0] for corner in corners], [corner[1] + pin["place"][1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, die):
    edges = [name for name, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                        ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


def check_outline(report, design, settings):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    report.item("aspect", ASPECT[0] <= width / height <= ASPECT[1], f"die {microns(width):.3f} by {microns(height):.3f} um, aspect {width / height:.4f}")
    period = PERIOD_TRACKS * PITCH
    report.item("width", (width + 2 * OFFSET) % period == 0,
                f"die width plus twice the M7 track offset is {(width + 2 * OFFSET) / period:g} M7 periods of {microns(period):.3f} um")
    layers = settings.get("signal_layers", [""])[0]
    report.item("layers/signal", layers == "M2-M7", f"signal_layers is {layers or 'not set'} (M2-M7)")
    clock = settings.get("clock_layers", [""])[0]
    bounds = re.fullmatch(r"M(\d)-M(\d)", clock)
    report.item("layers/clock", bool(bounds) and 2 <= int(bounds[1]) <= int(bounds[2]) <= 7, f"clock_layers is {clock or 'not set'} (within M2-M7)")


def check_utilization(report, design, lef, settings, netlist, expected):
    stated = settings.get("utilization", [""])[0]
    report.item("utilization/setting", stated not in ("",) and abs(float(stated) - expected) < 1e-6,
                f"the flow's utilization is {stated or 'not set'} ({expected})")
    if not design.rows:
        raise Unreadable(f"{design.path} has no rows")
    boxes = []
    for row in design.rows:
        if row["site"] not in lef.sites:
            raise Unreadable(f"site {row['site']} of row {row['name']} is in no LEF")
        site_width, site_height = lef.sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["across"] * max(row["step"], site_width), row["y"] + row["up"] * site_height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    names = {plain(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", read_text(netlist, "synthesized netlist"), re.M)}
    cells = macros = start = spares = 0
    for name, entry in design.components.items():
        master = lef.macros.get(entry["master"])
        if not master or not master["size"]:
            raise Unreadable(f"master {entry['master']} of {name} is in no LEF")
        area = master["size"][0] * master["size"][1]
        if master["class"] and master["class"].startswith("BLOCK"):
            macros += area
        elif plain(name).startswith("spare_"):
            spares += area
        elif not PHYSICAL.match(entry["master"]):
            cells += area
            start += area if plain(name) in names else 0
    free = core_area - macros
    report.note(f"core {microns(core[2] - core[0]):.3f} by {microns(core[3] - core[1]):.3f} um, macros {macros / units(1) ** 2:.1f} um2, "
                f"placed cells without spares {cells / units(1) ** 2:.1f} um2 ({cells / free:.1%} of the free core)")
    share = start / free
    report.item("utilization", abs(share - expected) <= UTILIZATION_SLACK,
                f"the synthesized cells take {share:.1%} of the core less the macros ({expected:.0%} within {UTILIZATION_SLACK:.0%}), "
                f"spare cells {spares / units(1) ** 2:.1f} um2 beside them ({spares / free:.2%} of the free core, "
                f"{spares / cells if cells else 0:.2%} of the placed cells)")


def check_macros(report, design, lef):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    placed = {}
    for name, entry in design.components.items():
        master = lef.macros.get(entry["master"])
        if master and master["class"] and master["class"].startswith("BLOCK"):
            box = transform((0, 0) + master["size"], entry["x"], entry["y"], entry["orient"], master["size"])
            placed[plain(name)] = dict(entry, box=box)
    stubs = {key: [(name, entry) for name, entry in placed.items() if entry["master"] == "fakeram7_64x256" and f"u_stub_{key}." in name] for key in "ab"}
    tables = [(name, entry) for name, entry in placed.items() if entry["master"] == "fakeram7_256x32"]
    report.item("macros/count", len(stubs["a"]) == len(stubs["b"]) == 1 and len(tables) in (4, 6, 8) and len(placed) == 2 + len(tables),
                f"{len(placed)} macros: stub buffers {len(stubs['a'])} + {len(stubs['b'])}, {len(tables)} tables")
    for key, side, orient in (("a", "west", "FN"), ("b", "east", "N")):
        for name, entry in stubs[key]:
            box = entry["box"]
            distance = box[0] - left if side == "west" else right - box[2]
            report.item(f"macros/stub_{key}", entry["orient"] == orient and distance <= EDGE_SHARE * width,
                        f"{name} is {entry['orient']} ({orient}), {microns(distance):.1f} um from the {side} edge")
    lanes = defaultdict(dict)
    for name, entry in tables:
        match = re.search(r"g_lane\W*(\d+)\W.*u_(geometry|weight)\.", name)
        if not match:
            report.item("macros/table_name", False, f"{name} names no lane and table")
            continue
        lanes[int(match[1])][match[2]] = (name, entry)
    for lane, pair in sorted(lanes.items()):
        if len(pair) != 2:
            report.item(f"macros/lane{lane}", False, f"lane {lane} has {len(pair)} tables")
            continue
        (west_name, west), (east_name, east) = sorted(pair.values(), key=lambda item: item[1]["box"][0])
        north = max(top - west["box"][3], top - east["box"][3])
        report.item(f"macros/lane{lane}", west["orient"] == "FN" and east["orient"] == "N" and north <= EDGE_SHARE * height,
                    f"tables {west_name} ({west['orient']}) and {east_name} ({east['orient']}) face each other (FN then N), "
                    f"{microns(north):.1f} um from the north edge")
    return placed, sorted((entry["box"] for name, entry in tables), key=lambda box: box[0])


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def distance(one, other):
    return max(other[0] - one[2], one[0] - other[2], other[1] - one[3], one[1] - other[3], 0)


def check_keepouts(report, design, lef, placed, tables):
    # a macro's keep-out is its halo, or else the clearance that the rows keep
    # around it once they are cut
    rows = []
    for row in design.rows:
        width, height = lef.sites[row["site"]]
        rows.append((row["x"], row["y"], row["x"] + row["across"] * max(row["step"], width), row["y"] + row["up"] * height))
    keepouts = {}
    for name, entry in placed.items():
        box = entry["box"]
        if entry["halo"] and any(entry["halo"]):
            left, bottom, right, top = entry["halo"]
            keepouts[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        else:
            clearance = min((distance(box, row) for row in rows), default=0)
            keepouts[name] = (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
    narrow = {name: min(entry["box"][0] - keep[0], entry["box"][1] - keep[1], keep[2] - entry["box"][2], keep[3] - entry["box"][3])
              for (name, entry), keep in zip(placed.items(), keepouts.values())}
    thin = [f"{name} {microns(value):.2f} um" for name, value in narrow.items() if value < MIN_KEEPOUT]
    report.item("keepout/macros", not thin and bool(placed), f"{len(placed) - len(thin)} of {len(placed)} macros keep cells at least "
                f"{microns(MIN_KEEPOUT):.2f} um away" + (f"; {', '.join(thin[:4])}" if thin else ""))
    inside = []
    for name, entry in design.components.items():
        master = lef.macros.get(entry["master"])
        if not master or (master["class"] or "").startswith("BLOCK") or entry["x"] is None:
            continue
        box = transform((0, 0) + master["size"], entry["x"], entry["y"], entry["orient"], master["size"])
        if any(overlaps(box, keep) for keep in keepouts.values()):
            inside.append(name)
    report.item("keepout/cells", not inside, f"{len(inside)} cells stand in a macro keep-out" + (f": {', '.join(inside[:4])}" if inside else ""))
    soft = [rect for blockage in design.blockages if blockage["kind"] == "PLACEMENT" and blockage["flags"] & {"SOFT", "PARTIAL"} for rect in blockage["rects"]]
    by_box = {entry["box"]: keepouts[name] for name, entry in placed.items()}
    open_channels, channels = [], 0
    for one, other in zip(tables, tables[1:]):
        low, high = max(one[1], other[1]), min(one[3], other[3])
        # a gap that the keep-outs already close is no channel
        if by_box[other][0] <= by_box[one][2] or high <= low:
            continue
        channels += 1
        if not any(overlaps((one[2], low, other[0], high), rect) for rect in soft):
            open_channels.append(f"{microns(one[2]):.1f} to {microns(other[0]):.1f} um")
    report.item("keepout/channels", not open_channels, f"{channels} channels between tables, {len(open_channels)} without a soft placement blockage"
                + (f": {'; '.join(open_channels)}" if open_channels else ""))


def pin_settings(settings):
    words = settings.get("pin_layers", [])
    layers = dict(zip(words[::2], words[1::2]))
    if len(words) % 2 or set(layers) != {"west", "east", "south", "north"}:
        raise Unreadable(f"pin_layers in the settings names no layer for each edge: {words}")
    try:
        ranges = [tuple(int(value) for value in entry.split()) for entry in settings.get("m7_pin_tracks", [])]
        spread = int(settings.get("m7_pin_distance", [""])[0])
    except ValueError as error:
        raise Unreadable(f"m7_pin_tracks or m7_pin_distance in the settings is not whole numbers: {error}")
    if not ranges or any(len(entry) != 2 for entry in ranges):
        raise Unreadable(f"m7_pin_tracks in the settings is not a list of first and last tracks: {ranges}")
    return layers, ranges, spread


def check_pins(report, design, settings):
    layers, ranges, spread = pin_settings(settings)
    wrong = []
    counted = defaultdict(int)
    tracks = defaultdict(list)
    for name, pin in design.pins.items():
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if side is None:
            wrong.append(f"{name} has no rule")
            continue
        if pin["place"] is None or pin["rect"] is None:
            wrong.append(f"{name} is not placed")
            continue
        box = pin_box(pin)
        found = edge_of(box, design.die)
        counted[side] += 1
        if (found, pin["layer"]) != (side, layers[side]):
            wrong.append(f"{name} on {found} {pin['layer']} ({side} {layers[side]})")
        if pin["layer"] == "M7":
            tracks[found].append(((box[0] + box[2]) / 2 - design.die[0] - OFFSET) / PITCH)
    report.item("pins", not wrong and sum(counted.values()) > 0, f"{sum(counted.values())} pins by side {dict(counted)}, {len(wrong)} misplaced"
                + (": " + "; ".join(wrong[:6]) if wrong else ""))

    # M7 pins keep clear of the bands and the straps, and far enough apart for
    # their notches in the abstract
    off, close, total = [], [], 0
    for side, found in tracks.items():
        found.sort()
        total += len(found)
        off += [f"{side} track {track:g}" for track in found if track != int(track)
                or not any(first <= int(track) % PERIOD_TRACKS <= last for first, last in ranges)]
        close += [f"{side} tracks {one:g} and {other:g}" for one, other in zip(found, found[1:]) if other - one < spread]
    report.item("pins/m7_tracks", not off and not close,
                f"{total - len(off)} of {total} M7 pins on tracks {', '.join(f'{first} to {last}' for first, last in ranges)} of a period, "
                f"{len(close)} pairs closer than {spread} tracks" + (": " + "; ".join((off + close)[:6]) if off or close else ""))

    clock = design.pins.get("clk_core")
    if clock and clock["place"]:
        middle = (design.die[0] + design.die[2]) / 2
        offset = abs(clock["place"][0] - middle) / (design.die[2] - design.die[0])
        report.item("pins/clk_core", offset <= EDGE_SHARE, f"clk_core is {offset:.1%} of the width from the middle of the north edge")
    else:
        report.item("pins/clk_core", False, "clk_core is not placed")


def flop_clocks(design, lef):
    # each flop's clock port, traced back through buffers, inverters and clock
    # gates; the chain list's own clock column is not taken on trust
    driver, net_of = {}, {}
    for net, members in design.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if (design.pins.get(pin) or {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = lef.macros.get(design.components.get(inst, {}).get("master"))
            if master and (master["pins"].get(pin) or {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)

    def source(net, depth=0):
        if net not in driver or depth > 64:
            return None
        inst, pin = driver[net]
        if inst == "PIN":
            return pin
        master = design.components[inst]["master"]
        through = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else None
        return source(net_of.get((inst, through)), depth + 1) if through else None

    return {plain(inst): source(net_of.get((inst, "CLK"))) for inst, entry in design.components.items() if FLOP.match(entry["master"])}


def check_chains(report, design, lef, chains):
    masters = {plain(name): entry["master"] for name, entry in design.components.items()}
    traced = flop_clocks(design, lef)
    report.item("scan/count", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, numbered {sorted(chains)[:3]}..{sorted(chains)[-3:]}")
    clocks = {chain: sorted({traced.get(row[1]) or "untraced" for row in rows} | {row[2] for row in rows}) for chain, rows in chains.items()}
    mixed = [f"{chain} {'+'.join(names)}" for chain, names in clocks.items() if len(names) != 1]
    report.item("scan/mixed", not mixed, f"{len(mixed)} chains mix clocks, as traced in the layout and as listed" + (f": {'; '.join(mixed[:4])}" if mixed else ""))
    pclk = [chain for chain, names in clocks.items() if names == ["pclk"]]
    core = [chain for chain, names in clocks.items() if names == ["clk_core"]]
    report.item("scan/clocks", pclk == [PCLK_CHAIN] and len(core) == CHAINS - 1,
                f"{len(core)} chains on clk_core, pclk on chain {pclk} (chain {PCLK_CHAIN}, as the shift constraints time it)")
    gaps = [chain for chain, rows in chains.items() if [row[0] for row in rows] != list(range(rows[0][0], rows[0][0] + len(rows)))]
    report.item("scan/positions", not gaps, f"{len(gaps)} chains have gaps or repeats in their positions" + (f": {gaps}" if gaps else ""))
    lengths = [len(rows) for rows in chains.values()]
    report.note(f"chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops")
    listed = [row[1] for rows in chains.values() for row in rows]
    missing = [name for name in listed if name not in masters]
    report.item("scan/placed", not missing, f"{len(missing)} chain flops are not in the placed layout" + (f": {', '.join(missing[:4])}" if missing else ""))
    not_scan = [name for name in listed if name in masters and not masters[name].startswith("SDF")]
    report.item("scan/cells", not not_scan, f"{len(not_scan)} chain members are not scan flops" + (f": {', '.join(not_scan[:4])}" if not_scan else ""))
    chained = set(listed)
    outside = [name for name, master in masters.items()
               if FLOP.match(master) and name not in chained and not RESET_SYNCHRONIZER.search(name) and not name.startswith("spare_")]
    report.item("scan/full", not outside, f"{len(outside)} flops outside the reset synchronizers and the spares are on no chain" + (f": {', '.join(outside[:4])}" if outside else ""))
    spares = [name for name, master in masters.items() if FLOP.match(master) and name.startswith("spare_")]
    on_chain = [name for name in spares if name in chained]
    report.item("scan/spares", not on_chain, f"{len(on_chain)} of {len(spares)} spare flops are on a chain" + (f": {', '.join(on_chain[:4])}" if on_chain else ""))
    resets = [name for name in listed if "u_reset" in name]
    report.item("scan/reset_sync", not resets, f"{len(resets)} reset synchronizer flops are scanned" + (f": {', '.join(resets[:4])}" if resets else ""))
    ends = [rows[-1][1] for rows in chains.values() if FIRST_STAGE.search(rows[-1][1])]
    report.item("scan/ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage" + (f": {', '.join(ends)}" if ends else ""))


def body(report):
    options = arguments({"def": "one", "lef": "many", "settings": "one", "variant": "one", "utilization": "one", "chains": "one",
                         "netlist": "one", "report": "one"})
    report.path = options["report"]
    lef = Lef(options["lef"])
    design = Def(options["def"], connectivity=True)
    settings = settings_of(options["settings"])
    if options["variant"]:
        settings.update(settings_of(options["variant"]))
    try:
        expected = float(options["utilization"]) if options["utilization"] else UTILIZATION
    except ValueError:
        raise Unreadable(f"utilization {options['utilization']} is not a number")
    chains = chains_of(options["chains"])
    check_outline(report, design, settings)
    check_utilization(report, design, lef, settings, options["netlist"], expected)
    placed, tables = check_macros(report, design, lef)
    check_keepouts(report, design, lef, placed, tables)
    check_pins(report, design, settings)
    check_chains(report, design, lef, chains)


if __name__ == "__main__":
    run("floorplan", None, body)

import os
import re
import sys

import pya

WIDTH = 900
MARGIN = 16
GAP = 8
FONT_PIXELS = 11
WINDOW_MARGIN = 3.0
CLOCK_REACH = 1.5
SCALE_BAR = 5
WIRE_PIXELS = 1.6
VIA_PIXELS = 3.5

BLACK = pya.QColor(0, 0, 0)
WHITE = pya.QColor(255, 255, 255)
CELL_EDGE = pya.QColor(200, 200, 200)
MACRO_COLOR = pya.QColor(43, 52, 67)
SPARE_COLOR = pya.QColor(220, 20, 60)
IDLE_SPARE_COLOR = pya.QColor(248, 196, 206)
JOINED_COLOR = pya.QColor(120, 150, 200)
CLOCK_COLOR = pya.QColor(0, 0, 0)
BUFFER_COLOR = pya.QColor(255, 230, 90)
LAYER_COLORS = [("M1", pya.QColor(110, 110, 110, 210)), ("M2", pya.QColor(0, 114, 178, 210)),
                ("M3", pya.QColor(0, 158, 115, 210)), ("M4", pya.QColor(230, 159, 0, 210)),
                ("M5", pya.QColor(204, 121, 167, 210)), ("M6", pya.QColor(213, 94, 0, 210)),
                ("M7", pya.QColor(117, 60, 175, 210))]
SPARE_NAME = re.compile(r"^spare_(c\d+_r\d+|revision)_")
ISLAND_NAME = re.compile(r"^(spare_c\d+_r\d+)_")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(text):
    print("eco_picture: " + text)
    sys.exit(1)


def given(name):
    value = globals().get(name)
    if not value:
        fail("no %s given (-rd %s=...)" % (name, name))
    return value


def lines_of(path):
    if not os.path.isfile(path):
        fail("no such file: " + path)
    try:
        with open(path, encoding="latin-1") as channel:
            return channel.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# masters, routing widths and via layers from the LEFs
def read_lefs(paths):
    masters = {}
    widths = {}
    vias = {}
    for path in paths:
        macro = None
        layer = None
        via = None
        for line in lines_of(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = ["", 0.0, 0.0]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None:
                layer = words[1]
            elif words[0] == "VIA" and macro is None:
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and len(words) == 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
            elif via is not None and words[0] == "LAYER" and re.match(r"M\d+$", words[1]):
                vias[via].append(words[1])
            elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = float(words[1])
            elif macro is not None and words[0] == "CLASS" and not masters[macro][0]:
                masters[macro][0] = " ".join(words[1:-1])
            elif macro is not None and words[0] == "SIZE":
                masters[macro][1:] = [float(words[1]), float(words[3])]
    if not masters:
        fail("no macros in the LEFs")
    return masters, widths, vias


def read_changes(path):
    spares = {}
    moved = set()
    buffers = set()
    for number, line in enumerate(lines_of(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "use":
            if len(words) != 9:
                fail("%s:%d: a use line has 8 fields" % (path, number))
            spares[words[1]] = (words[2], words[3], words[4])
        elif words[0] in ("connect", "disconnect"):
            if len(words) != 3 or "/" not in words[1]:
                fail("%s:%d: cannot read %r" % (path, number, line))
            moved.add(words[1].rsplit("/", 1)[0])
        elif words[0] == "clock" and len(words) >= 3:
            buffers.add(words[2])
    if not spares:
        fail("no spare is used in " + path)
    moved = set(name for name in moved if name not in spares and not SPARE_NAME.match(name))
    return spares, moved, buffers


class Net:
    def __init__(self, name):
        self.name = name
        self.cells = []
        self.wires = []
        self.patches = []
        self.vias = []
        self.length = 0.0


# one pass over the DEF, keeping every component and only the wanted nets
def read_def(path, wanted, vias):
    if not os.path.isfile(path):
        fail("no such file: " + path)
    units = 1000.0
    die = None
    components = {}
    nets = {}
    section = None
    statement = []
    keep = False
    try:
        channel = open(path, encoding="latin-1")
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    with channel:
        for line in channel:
            if section == "NETS":
                if line.lstrip().startswith("- "):
                    name = plain(line.split(None, 2)[1])
                    keep = name in wanted
                    statement = []
                if keep:
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        net = parse_net(" ".join(statement).split(), units, vias)
                        nets[net.name] = net
                        keep = False
                elif line.startswith("END NETS"):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    statement = words
                else:
                    statement += words
                if statement and statement[-1] == ";" and statement[0] == "-":
                    place_component(statement, components, units)
                    statement = []
                elif words[0] == "END":
                    section = None
            elif section == "VIAS":
                if words[0] == "END":
                    section = None
                else:
                    statement += words
                    if words[-1] == ";":
                        vias[statement[1]] = [word for word in statement if re.match(r"M\d+$", word)]
                        statement = []
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"-?\d+$", word)]
                die = pya.DBox(*numbers[:4])
            elif words[0] in ("COMPONENTS", "VIAS", "NETS") and len(words) == 3:
                section = words[0]
                statement = []
    if die is None or not components:
        fail("%s has no die area or no components" % path)
    return die, components, nets


def place_component(words, components, units):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            components[plain(words[1])] = (words[2], x, y, words[index + 5])
            return


def parse_net(words, units, vias):
    net = Net(plain(words[1]))
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and words[index + 1] != "PIN":
            net.cells.append(plain(words[index + 1]))
        index += 4 if words[index] == "(" else 1

    routing = False
    layer = None
    last = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ROUTING
            index += 2
            if routing:
                layer, last = words[index], None
                index += 1
            continue
        if word == ";" or not routing:
            index += 1
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and not virtual:
                net.wires.append((layer, last, (x, y)))
                net.length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            virtual = False
            index = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = [float(value) / units for value in words[index + 2:index + 6]]
            net.patches.append((layer, pya.DBox(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            metals = vias.get(word) or [layer]
            top = max(metals, key=lambda name: int(name[1:]))
            net.vias.append((top, last))
            layer = top if layer != top else min(metals, key=lambda name: int(name[1:]))
            index += 1
    return net


def cell_box(component, masters):
    master, x, y, orient = component
    _, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


class View:
    def __init__(self, window, scale, left, top):
        self.window = window
        self.scale = scale
        self.left = left
        self.top = top

    def point(self, x, y):
        return pya.QPointF(self.left + (x - self.window.left) * self.scale, self.top + (self.window.top - y) * self.scale)

    def rect(self, box):
        corner = self.point(box.left, box.top)
        return pya.QRectF(corner.x, corner.y, box.width() * self.scale, box.height() * self.scale)


class Canvas:
    def __init__(self, window, footer_lines):
        self.font = pya.QFont("DejaVu Sans")
        self.font.setPixelSize(FONT_PIXELS)
        self.metrics = pya.QFontMetrics(self.font)
        self.line = self.metrics.height()
        scale = (WIDTH - 2 * MARGIN) / window.width()
        self.view = View(window, scale, MARGIN, MARGIN)
        self.footer_top = MARGIN + window.height() * scale + 2 * GAP
        height = int(self.footer_top + footer_lines * (self.line + 2) + MARGIN)
        self.image = pya.QImage(WIDTH, height, pya.QImage.Format_ARGB32_Premultiplied)
        self.image.fill(WHITE)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.painter.setFont(self.font)

    def pen(self, color, width=1.0, style=None):
        pen = pya.QPen(color)
        pen.setWidthF(width)
        if style is not None:
            pen.setStyle(style)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush())

    def box(self, box, fill=None, edge=None, width=1.0, style=None):
        area = self.view.rect(box)
        if fill is not None:
            self.painter.fillRect(area, fill)
        if edge is not None:
            self.pen(edge, width, style)
            self.painter.drawRect(area)

    def wire(self, start, end, color, width):
        pen = pya.QPen(color)
        pen.setWidthF(width)
        pen.setCapStyle(pya.Qt.SquareCap)
        self.painter.setPen(pen)
        self.painter.drawLine(self.view.point(*start), self.view.point(*end))

    def square(self, point, color):
        centre = self.view.point(*point)
        area = pya.QRectF(centre.x - VIA_PIXELS / 2, centre.y - VIA_PIXELS / 2, VIA_PIXELS, VIA_PIXELS)
        self.painter.fillRect(area, color)
        self.pen(BLACK, 0.6)
        self.painter.drawRect(area)

    def text(self, x, y, text, color=BLACK, backed=False):
        area = pya.QRectF(x, y, self.metrics.horizontalAdvance(text), self.line)
        if backed:
            self.painter.fillRect(area.adjusted(-2, 0, 2, 0), pya.QColor(255, 255, 255, 220))
        self.pen(color)
        self.painter.drawText(area, int(pya.Qt.AlignLeft | pya.Qt.AlignTop), text)

    def label(self, box, text, color, dx, dy):
        centre = self.view.rect(box).center()
        width = self.metrics.horizontalAdvance(text)
        x = min(max(centre.x + dx - width / 2, MARGIN), WIDTH - MARGIN - width)
        y = centre.y + dy - self.line / 2
        self.pen(color, 0.8)
        self.painter.drawLine(centre, pya.QPointF(x + width / 2, y + (self.line if dy < 0 else 0)))
        self.text(x, y, text, color, True)

    def swatch(self, x, y, fill=None, edge=None, style=None):
        area = pya.QRectF(x, y + 2, self.line - 4, self.line - 4)
        if fill is not None:
            self.painter.fillRect(area, fill)
        self.pen(edge or pya.QColor(90, 90, 90), 1.5 if edge else 0.5, style)
        self.painter.drawRect(area)

    def legend(self, x, y, entries):
        for fill, edge, style, text in entries:
            self.swatch(x, y, fill, edge, style)
            self.text(x + self.line + 2, y, text)
            y += self.line + 2
        return y

    def scale_bar(self, x, y, length):
        right = x + length * self.view.scale
        middle = y + self.line / 2
        self.pen(BLACK, 1.5)
        self.painter.drawLine(pya.QPointF(x, middle), pya.QPointF(right, middle))
        self.painter.drawLine(pya.QPointF(x, y + 3), pya.QPointF(x, y + self.line - 3))
        self.painter.drawLine(pya.QPointF(right, y + 3), pya.QPointF(right, y + self.line - 3))
        self.text(right + 6, y, "%g um" % length)

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            if os.path.exists(path):
                os.remove(path)
            fail("cannot write " + path)
        print("eco_picture: wrote %s (%d x %d px)" % (path, self.image.width(), self.image.height()))


# inputs
def_path = given("def")
lef_paths = given("lefs").split()
changes_path = given("changes")
nets_path = given("nets")
output_path = given("output")

masters, widths, vias = read_lefs(lef_paths)
spares, moved, buffers = read_changes(changes_path)
net_names = [line.strip() for line in lines_of(nets_path) if line.strip()]
if not net_names:
    fail("no nets in " + nets_path)
drawn_names = [name for name in net_names if not name.endswith("_low") and not name.startswith("clknet_")]
clock_names = [name for name in net_names if name.startswith("clknet_")]
if not drawn_names:
    fail("no net left to draw in " + nets_path)

die, components, nets = read_def(def_path, set(net_names), vias)
for name in net_names:
    if name not in nets:
        fail("net %s is not in %s" % (name, def_path))
for name in sorted(spares):
    if name not in components:
        fail("used spare %s is not in %s" % (name, def_path))
for name in sorted(moved | buffers):
    if name not in components:
        fail("instance %s of the change list is not in %s" % (name, def_path))
for name, component in components.items():
    if component[0] not in masters:
        fail("no LEF has the master %s of %s" % (component[0], name))
boxes = dict((name, cell_box(component, masters)) for name, component in components.items())

# window around the spares and the moved pins
window = pya.DBox()
for name in list(spares) + sorted(moved):
    window += boxes[name]
window = window.enlarged(WINDOW_MARGIN, WINDOW_MARGIN) & die

# cells by their part in the change
joined = set(moved)
for name in drawn_names:
    joined.update(cell for cell in nets[name].cells if not SPARE_NAME.match(cell) and cell not in spares)
flops = [name for name, (kind, _, _) in spares.items() if kind == "flop"]
plain_cells = []
idle_spares = []
macros = []
islands = {}
for name, box in boxes.items():
    if not box.overlaps(window):
        continue
    kind = masters[components[name][0]][0]
    if kind == "BLOCK":
        macros.append((name, box))
    elif not set(kind.split()) & {"SPACER", "WELLTAP"}:
        plain_cells.append(box)
        if SPARE_NAME.match(name) and name not in spares:
            idle_spares.append(box)
        island = ISLAND_NAME.match(name)
        if island:
            islands[island.group(1)] = islands.get(island.group(1), pya.DBox()) + box

# clock wire only around the flop and its leaf buffer
reach = pya.DBox()
for name in flops + sorted(buffers):
    reach += boxes[name]
reach = reach.enlarged(CLOCK_REACH, CLOCK_REACH)
clock_wires = []
for name in clock_names:
    for _, start, end in nets[name].wires:
        clipped = pya.DBox(pya.DPoint(*start), pya.DPoint(*end)) & reach
        if not clipped.empty():
            clock_wires.append(clipped)

length = sum(nets[name].length for name in drawn_names)
unrouted = [name for name in drawn_names if not nets[name].wires and not nets[name].vias]
print("eco_picture: window (%.2f, %.2f) (%.2f, %.2f) um, %d spares used, %d nets drawn, %.1f um of wire" % (
    window.left, window.bottom, window.right, window.top, len(spares), len(drawn_names), length))
print("eco_picture: %d cells in the window, %d of them joined, %d spares unused, %d macros" % (
    len(plain_cells), sum(1 for name in joined if boxes[name].overlaps(window)), len(idle_spares), len(macros)))
for name in unrouted:
    print("eco_picture: net %s has no wires" % name)
for name in sorted(drawn_names, key=lambda name: -nets[name].length)[:3]:
    print("eco_picture: %s %.1f um" % (name, nets[name].length))

# drawing
colors = dict(LAYER_COLORS)
canvas = Canvas(window, 12)
view = canvas.view
painter = canvas.painter
painter.save()
painter.setClipRect(view.rect(window))

for box in plain_cells:
    canvas.box(box, None, CELL_EDGE, 0.6)
for box in idle_spares:
    canvas.box(box, IDLE_SPARE_COLOR, CELL_EDGE, 0.6)
for name in joined:
    if boxes[name].overlaps(window):
        canvas.box(boxes[name], JOINED_COLOR, pya.QColor(70, 90, 130), 0.8)
for name in spares:
    canvas.box(boxes[name], SPARE_COLOR)
for _, box in macros:
    canvas.box(box, MACRO_COLOR)

# wires by layer, lowest first
for layer, color in LAYER_COLORS:
    pixels = max(widths.get(layer, 0.0) * view.scale, WIRE_PIXELS)
    for name in drawn_names:
        for wire_layer, start, end in nets[name].wires:
            if wire_layer == layer:
                canvas.wire(start, end, color, pixels)
        for patch_layer, box in nets[name].patches:
            if patch_layer == layer:
                canvas.box(box, color)
for layer, color in LAYER_COLORS:
    for name in drawn_names:
        for via_layer, point in nets[name].vias:
            if via_layer == layer:
                canvas.square(point, color)
for box in clock_wires:
    canvas.wire((box.left, box.bottom), (box.right, box.top), CLOCK_COLOR, WIRE_PIXELS)

# the used spares are outlined again over the wires, which would hide them
for name in spares:
    canvas.box(boxes[name], None, SPARE_COLOR, 1.5)

# marks and names
for name in sorted(buffers):
    canvas.box(boxes[name], BUFFER_COLOR, CLOCK_COLOR, 1.5, pya.Qt.DashLine)
for name in flops:
    canvas.box(boxes[name], None, BLACK, 3.0)
painter.restore()
for name in sorted(buffers):
    canvas.label(boxes[name], name, CLOCK_COLOR, 90, -40)
for name in flops:
    canvas.label(boxes[name], name, BLACK, -90, -55)
for name, box in sorted(islands.items()):
    corner = view.rect(box)
    canvas.text(corner.left, corner.bottom + 2, name, pya.QColor(170, 40, 70), True)
canvas.pen(BLACK)
painter.drawRect(view.rect(window))

# legend and counts
top = canvas.footer_top
entries = [(None, CELL_EDGE, None, "standard cells (fill and taps not drawn)"),
           (SPARE_COLOR, None, None, "spare cells used by the change"),
           (SPARE_COLOR, BLACK, None, "spare flop"),
           (IDLE_SPARE_COLOR, None, None, "spare cells left unused"),
           (JOINED_COLOR, None, None, "cells the change joins"),
           (BUFFER_COLOR, CLOCK_COLOR, pya.Qt.DashLine, "clock leaf buffer of the spare flop"),
           (CLOCK_COLOR, None, None, "clock wire near the flop")]
if macros:
    entries.append((MACRO_COLOR, None, None, "SRAM macros"))
bottom = canvas.legend(MARGIN, top, entries)
layers = [(color, None, None, "%s wires" % layer) for layer, color in LAYER_COLORS]
right = canvas.legend(WIDTH // 2 - 40, top, layers)
canvas.text(WIDTH // 2 - 40, right, "vias as squares in the colour of their upper layer")
bottom = max(bottom, right + canvas.line + 2) + GAP
spare_counts = "%d spares used (%d flop, %d revision tie)" % (
    len(spares), len(flops), sum(1 for _, _, island in spares.values() if island == "revision"))
canvas.text(MARGIN, bottom, "%s, %d nets drawn, %.1f um of wire on the drawn nets" % (
    spare_counts, len(drawn_names), length))
bottom += canvas.line + 2
canvas.text(MARGIN, bottom, "island tie nets not drawn, clock net %s only within %g um of the flop and buffer, "
            "not counted" % (", ".join(clock_names) or "none", CLOCK_REACH))
bottom += canvas.line + 2
canvas.text(MARGIN, bottom, "window (%.1f, %.1f) to (%.1f, %.1f) um, %s" % (
    window.left, window.bottom, window.right, window.top, os.path.basename(def_path)))
canvas.scale_bar(WIDTH - MARGIN - SCALE_BAR * view.scale - 40, bottom, SCALE_BAR)
canvas.save(output_path)

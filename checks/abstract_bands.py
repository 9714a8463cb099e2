import klayout.db as db

from common import OFFSET, PERIOD_TRACKS, PITCH, RESERVED, Lef, Unreadable, arguments, blocked_tracks, microns, run, spacing_for


def openings(centre, obstacles, layer, height):
    # stretches of a track where a chip wire of minimum width keeps its spacing
    # from every obstacle
    half = layer["width"] // 2
    blocked = []
    for x1, y1, x2, y2 in obstacles:
        reach = spacing_for(layer, max(min(x2 - x1, y2 - y1), layer["width"]))
        if max(x1 - centre - half, centre - half - x2) < reach:
            blocked.append((y1 - reach, y2 + reach))
    found, reached = [], 0
    for low, high in sorted(blocked):
        if low > reached:
            found.append((reached, min(low, height)))
        reached = max(reached, high)
    if reached < height:
        found.append((reached, height))
    return [(low, high) for low, high in found if high > low]


def body(report):
    options = arguments({"lef": "one", "tech_lef": "one", "report": "one"})
    report.path = options["report"]
    layer = Lef([options["tech_lef"]]).layers.get("M7")
    if not layer or not layer["width"]:
        raise Unreadable(f"{options['tech_lef']} has no M7 with a width")
    macros = Lef([options["lef"]]).macros
    if len(macros) != 1:
        raise Unreadable(f"{options['lef']} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    if not macro["size"]:
        raise Unreadable(f"{options['lef']}: {macro['name']} has no SIZE")
    width, height = macro["size"]
    if macro["origin"] != (0, 0):
        raise Unreadable(f"{options['lef']}: ORIGIN {macro['origin']} is not read")

    period = PERIOD_TRACKS * PITCH
    report.item("outline", (width + 2 * OFFSET) % period == 0,
                f"{macro['name']} is {microns(width):.3f} um wide, {(width + 2 * OFFSET) / period:g} periods of {microns(period):.3f} um less twice the track offset")
    count = (width + 2 * OFFSET) // PITCH
    reserved = {track for track in range(count) if track % PERIOD_TRACKS in RESERVED}

    obstruction = macro["obs"].get("M7", [])
    signal_pins = [(pin["name"], rect) for pin in macro["pins"].values() if pin["use"] in (None, "SIGNAL", "CLOCK")
                   for name, rect in pin["shapes"] if name == "M7"]
    supply_pins = [rect for pin in macro["pins"].values() if pin["use"] not in (None, "SIGNAL", "CLOCK")
                   for name, rect in pin["shapes"] if name == "M7"]
    shapes = [rect + ("obstruction",) for rect in obstruction]
    shapes += [rect + (f"pin {pin['name']}",) for pin in macro["pins"].values() for name, rect in pin["shapes"] if name == "M7"]
    report.note(f"{len(shapes)} M7 shapes in the abstract, {len(signal_pins)} of them signal pins")
    blocked = set()
    for shape in shapes:
        blocked.update(blocked_tracks(shape, OFFSET, count, layer))
    free = set(range(count)) - blocked
    wrong = sorted(free ^ reserved)
    report.item("free", not wrong, f"{len(free)} of {count} M7 tracks are free at the top level, {len(reserved)} are reserved"
                + (f"; tracks that differ: {wrong[:12]}" if wrong else ""))

    outline = db.Region(db.Box(0, 0, width, height))
    covered = db.Region([db.Box(*shape[:4]) for shape in shapes]).merged()
    holes = sorted((outline - covered).merged().each(), key=lambda polygon: polygon.bbox().left)
    strips = [hole for hole in holes if hole.is_box() and hole.bbox().bottom == 0 and hole.bbox().top == height]
    report.item("bands", len(strips) == count // PERIOD_TRACKS,
                f"{len(strips)} openings in the M7 obstruction run from the south edge to the north edge, "
                f"one for each of the {count // PERIOD_TRACKS} periods; {len(holes) - len(strips)} other openings")
    if strips:
        first = strips[0].bbox()
        report.note(f"first band from {microns(first.left):.3f} to {microns(first.right):.3f} um")

    # a chip wire may enter the block on a reserved track from edge to edge, and
    # elsewhere only onto a signal pin of that track
    obstacles = obstruction + supply_pins
    pins_on = {}
    for name, rect in signal_pins:
        if (rect[0] + rect[2]) % 2 == 0 and ((rect[0] + rect[2]) // 2 - OFFSET) % PITCH == 0:
            pins_on.setdefault(((rect[0] + rect[2]) // 2 - OFFSET) // PITCH, []).append((name, rect))
    wrong = []
    open_stretches = {}
    for track in range(count):
        centre = OFFSET + track * PITCH
        found = openings(centre, obstacles, layer, height)
        open_stretches[track] = found
        if track in reserved:
            if found != [(0, height)]:
                wrong.append(f"reserved track {track} is not open from edge to edge")
            continue
        for low, high in found:
            if not any(rect[1] <= low and high <= rect[3] for name, rect in pins_on.get(track, [])):
                wrong.append(f"track {track} is open from {microns(low):.3f} to {microns(high):.3f} um outside a pin")
    report.item("openings", not wrong, f"{len(reserved)} reserved tracks open from edge to edge, other tracks open only "
                f"onto their own pins; {len(wrong)} faults" + "".join(f"\n    {line}" for line in wrong[:10]))

    unreached = []
    for name, rect in signal_pins:
        track = ((rect[0] + rect[2]) // 2 - OFFSET) // PITCH
        if name not in [entry[0] for entry in pins_on.get(track, [])]:
            unreached.append(f"{name} lies off the M7 tracks")
        elif rect[1] != 0 and rect[3] != height:
            unreached.append(f"{name} is on neither the south nor the north edge")
        elif not any(low <= rect[1] and rect[3] <= high and (low == 0 or high == height) for low, high in open_stretches[track]):
            unreached.append(f"{name} on track {track} cannot be reached from outside the die")
    report.item("pins", not unreached, f"{len(signal_pins) - len(unreached)} of {len(signal_pins)} signal pins on M7 lie on a track "
                f"at the south or north edge and are open to it" + "".join(f"\n    {line}" for line in unreached[:10]))


run("abstract_bands", None, body)

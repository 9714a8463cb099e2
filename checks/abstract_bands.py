import klayout.db as db

from common import OFFSET, PERIOD_TRACKS, PITCH, RESERVED, Lef, Unreadable, arguments, blocked_tracks, microns, run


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

    shapes = [rect + ("obstruction",) for rect in macro["obs"].get("M7", [])]
    shapes += [rect + (f"pin {pin['name']}",) for pin in macro["pins"].values() for name, rect in pin["shapes"] if name == "M7"]
    report.note(f"{len(shapes)} M7 shapes in the abstract")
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
    report.item("bands", len(strips) == len(holes) == count // PERIOD_TRACKS,
                f"{len(holes)} openings in the M7 obstruction, {len(strips)} of them bands from the south edge to the north edge, "
                f"one for each of the {count // PERIOD_TRACKS} periods")
    if strips:
        first = strips[0].bbox()
        report.note(f"first band from {microns(first.left):.3f} to {microns(first.right):.3f} um")


run("abstract_bands", None, body)

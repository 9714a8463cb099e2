from common import ABOVE, OFFSET, PERIOD_TRACKS, PITCH, RESERVED, Def, Lef, Unreadable, arguments, blocked_tracks, layout_shapes, microns, need, run

GDS_LAYERS = {70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def judge(report, source, shapes, left, count, layer, reserved):
    above = [(key, shape) for key, found in shapes.items() if key[0] in ABOVE for shape in found]
    report.item(f"{source}/above_m7", not above, f"{len(above)} shapes above M7" + "".join(
        f"\n    {key[0]} {key[1]} at ({microns(shape[0]):.3f}, {microns(shape[1]):.3f})" for key, shape in above[:5]))
    touched = set()
    offenders = []
    total = 0
    for key, found in shapes.items():
        if key[0] != "M7":
            continue
        for shape in found:
            total += 1
            hit = [track for track in blocked_tracks(shape, left, count, layer) if track in reserved]
            if hit:
                touched.update(hit)
                offenders.append((key[1], shape, hit))
    report.note(f"{source}: {total} M7 shapes read")
    lines = "".join(f"\n    {kind} {shape[4] or ''} ({microns(shape[0]):.3f} {microns(shape[1]):.3f}) ({microns(shape[2]):.3f} {microns(shape[3]):.3f}) on track {hit[0]}"
                    + (f" to {hit[-1]}" if len(hit) > 1 else "") for kind, shape, hit in offenders[:10])
    report.item(f"{source}/reserved", not offenders, f"{len(offenders)} M7 shapes come within spacing of a reserved track{lines}")
    free = len(reserved) - len(touched)
    report.item(f"{source}/free", free * 3 == count, f"{free} of {count} M7 tracks are free for chip nets (a third is {count / 3:g})")


def body(report):
    options = arguments({"def": "one", "gds": "one", "tech_lef": "one", "lef": "many", "report": "one"})
    report.path = options["report"]
    layer = Lef([options["tech_lef"]]).layers.get("M7")
    if not layer or not layer["width"]:
        raise Unreadable(f"{options['tech_lef']} has no M7 with a width")
    report.item("pitch", layer["pitch"] == PITCH, f"M7 pitch {microns(layer['pitch'] or 0):.3f} um in the technology LEF, {microns(PITCH):.3f} reserved on")
    design = Def(options["def"])
    need(options["gds"], "GDS")

    left, bottom, right, top = design.die
    width = right - left
    period = PERIOD_TRACKS * PITCH
    report.item("outline", (width + 2 * OFFSET) % period == 0,
                f"die width {microns(width):.3f} um plus twice the track offset is {(width + 2 * OFFSET) / period:g} periods of {microns(period):.3f} um")
    count = (width + 2 * OFFSET) // PITCH
    reserved = {track for track in range(count) if track % PERIOD_TRACKS in RESERVED}
    report.item("share", len(reserved) * 3 == count, f"{len(reserved)} of {count} M7 tracks are reserved")
    report.item("mirror", width == 2 * OFFSET + (count - 1) * PITCH and {count - 1 - track for track in reserved} == reserved,
                "the M7 tracks lie symmetrically in the die and the reserved tracks map onto themselves when the block is mirrored about its vertical axis")

    grids = [track for track in design.tracks if track["layer"] == "M7" and track["axis"] == "X"]
    expected = (left + OFFSET, count, PITCH)
    report.item("tracks", len(grids) == 1 and (grids[0]["start"], grids[0]["count"], grids[0]["step"]) == expected,
                f"DEF M7 tracks {[(microns(g['start']), g['count'], microns(g['step'])) for g in grids]}, expected "
                f"start {microns(expected[0]):.3f} um, {count} tracks, step {microns(PITCH):.3f} um")

    names = {"M7", *ABOVE}
    shapes = layout_shapes(options["def"], [options["tech_lef"], *options["lef"]], names, design.per_micron)
    judge(report, "def", shapes, left + OFFSET, count, layer, reserved)

    shapes = layout_shapes(options["gds"], [], GDS_LAYERS)
    shapes = {(name, kind): found for (name, kind), found in shapes.items() if not (name == "M7" and kind == 2)}
    judge(report, "gds", shapes, left + OFFSET, count, layer, reserved)


if __name__ == "__main__":
    run("m7_reservation", None, body)

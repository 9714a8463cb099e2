from common import OFFSET, PERIOD_TRACKS, PITCH, RESERVED, Def, Lef, Unreadable, arguments, blocked_tracks, layout_shapes, microns, run, spacing_for, transform


def grid_of(design, layer, axis):
    grids = [track for track in design.tracks if track["layer"] == layer and track["axis"] == axis]
    if not grids:
        raise Unreadable(f"{design.path} has no {axis} tracks on {layer}")
    return grids


def on_grid(value, grids, scale=1):
    # scale 2 takes the sum of a shape's two edges, so that an odd width has its centre on the grid too
    return any((value - scale * grid["start"]) % (scale * grid["step"]) == 0
               and 0 <= (value - scale * grid["start"]) // (scale * grid["step"]) < grid["count"] for grid in grids)


def placed(rect, copy, size):
    return transform(rect, copy["x"], copy["y"], copy["orient"], size)


def body(report):
    options = arguments({"def": "one", "abstract": "one", "tech_lef": "one", "report": "one"})
    report.path = options["report"]
    technology = Lef([options["tech_lef"]])
    layer = technology.layers.get("M7")
    if not layer or not layer["width"]:
        raise Unreadable(f"{options['tech_lef']} has no M7 with a width")
    macros = Lef([options["abstract"]]).macros
    if len(macros) != 1:
        raise Unreadable(f"{options['abstract']} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    if not macro["size"] or macro["origin"] != (0, 0):
        raise Unreadable(f"{options['abstract']}: {macro['name']} has no SIZE or an ORIGIN other than 0 0")
    width, height = macro["size"]
    block_tracks = (width + 2 * OFFSET) // PITCH
    if (width + 2 * OFFSET) % PITCH or block_tracks % PERIOD_TRACKS:
        raise Unreadable(f"{macro['name']} is {microns(width):.3f} um wide, not whole M7 periods less twice the track offset")

    design = Def(options["def"], connectivity=True)
    net_of = {member: net for net, members in design.nets.items() for member in members}
    copies = {name: entry for name, entry in design.components.items() if entry["master"] == macro["name"]}
    if not copies:
        raise Unreadable(f"{options['def']} places no {macro['name']}")
    columns = grid_of(design, "M7", "X")
    if len(columns) != 1 or columns[0]["step"] != PITCH:
        raise Unreadable(f"{options['def']}: the M7 tracks are not one grid at {microns(PITCH):.3f} um")
    column = columns[0]
    rows = sorted({row["y"] for row in design.rows})
    row_pitch = rows[1] - rows[0] if len(rows) > 1 else None
    if row_pitch is None:
        report.note("no rows in the DEF, so the row boundary is not judged")

    shapes = layout_shapes(options["def"], [options["tech_lef"], options["abstract"]], {"M7"}, design.per_micron)
    wires = [shape for (name, kind), found in shapes.items() if kind in ("wire", "via", "pin") for shape in found]
    report.note(f"{len(wires)} M7 shapes of the top read, {len(copies)} copies of {macro['name']}")

    for name, copy in sorted(copies.items()):
        if copy["status"] not in ("PLACED", "FIXED") or copy["orient"] not in ("N", "FN"):
            report.item(f"{name}/orientation", False, f"{copy['status']} {copy['orient']}: only N and FN keep the M7 wiring vertical")
            continue
        x, y = copy["x"], copy["y"]
        mirrored = copy["orient"] == "FN"

        # placement grid
        # the block's M6 tracks start at the same offset from its south edge as
        # its M7 tracks do from its west edge
        first = x + OFFSET - column["start"]
        m6 = [grid for grid in grid_of(design, "M6", "Y") if grid["step"] == PITCH]
        row_ok = row_pitch is None or (y - rows[0]) % row_pitch == 0
        report.item(f"{name}/grid", first % (PERIOD_TRACKS * PITCH) == 0 and on_grid(y + OFFSET, m6) and row_ok,
                    f"{copy['orient']} at ({microns(x):.3f}, {microns(y):.3f}) um: its first M7 track is chip track "
                    f"{first / PITCH:g}, its M6 tracks {'meet' if on_grid(y + OFFSET, m6) else 'miss'} the chip's, "
                    f"{'on' if row_ok else 'off'} a row boundary")

        # bands of the abstract in the chip's frame
        if first % PITCH:
            report.item(f"{name}/bands", False, "the block's M7 tracks fall between the chip's")
            continue
        base = first // PITCH
        reserved = {base + (block_tracks - 1 - track if mirrored else track)
                    for track in range(block_tracks) if track % PERIOD_TRACKS in RESERVED}
        obstructions = [placed(rect, copy, macro["size"]) + (None,) for rect in macro["obs"].get("M7", [])]
        obstructions += [placed(rect, copy, macro["size"]) + (net_of.get((name, pin["name"])),) for pin in macro["pins"].values()
                         for pin_layer, rect in pin["shapes"] if pin_layer == "M7"]
        blocked = set()
        for shape in obstructions:
            blocked.update(blocked_tracks(shape, column["start"], column["count"], layer))
        free = set(range(base, base + block_tracks)) - blocked
        differ = sorted(free ^ reserved)
        report.item(f"{name}/bands", not differ, f"{len(free)} chip tracks free over the copy, {len(reserved)} reserved"
                    + (f"; tracks that differ: {differ[:12]}" if differ else ""))

        # chip wires over the copy
        # a wire may join a pin of its own net
        footprint = (x, y, x + width, y + height)
        over = [wire for wire in wires if wire[0] < footprint[2] and wire[2] > footprint[0]
                and wire[1] < footprint[3] and wire[3] > footprint[1]]
        offenders = []
        for wire in over:
            for shape in obstructions:
                if shape[4] is not None and shape[4] == wire[4]:
                    continue
                reach = spacing_for(layer, max(min(wire[2] - wire[0], wire[3] - wire[1]), min(shape[2] - shape[0], shape[3] - shape[1])))
                gap = max(shape[0] - wire[2], wire[0] - shape[2], shape[1] - wire[3], wire[1] - shape[3])
                if gap < reach:
                    offenders.append((wire, gap))
                    break
        report.item(f"{name}/wires", not offenders, f"{len(offenders)} of {len(over)} chip M7 shapes over the copy come "
                    f"within spacing of its obstruction" + "".join(
                        f"\n    {wire[4] or ''} ({microns(wire[0]):.3f} {microns(wire[1]):.3f}) ({microns(wire[2]):.3f} "
                        f"{microns(wire[3]):.3f}), {microns(gap):.3f} um away" for wire, gap in offenders[:10]))

        # every reserved track crossed from edge to edge
        crossed = 0
        for track in reserved:
            centre = column["start"] + track * PITCH
            spans = sorted((wire[1], wire[3]) for wire in over if wire[0] < centre < wire[2])
            reach = footprint[1]
            for low, high in spans:
                if low <= reach:
                    reach = max(reach, high)
            crossed += reach >= footprint[3]
        report.item(f"{name}/crossed", crossed == len(reserved),
                    f"{crossed} of {len(reserved)} reserved tracks carry a chip wire from the copy's south edge to its north edge")

        # signal pins on the chip's tracks
        off = []
        total = 0
        for pin in macro["pins"].values():
            if pin["use"] not in (None, "SIGNAL", "CLOCK"):
                continue
            for pin_layer, rect in pin["shapes"]:
                direction = technology.layers.get(pin_layer, {}).get("direction")
                if direction not in ("VERTICAL", "HORIZONTAL"):
                    raise Unreadable(f"pin {pin['name']} lies on {pin_layer}, which has no routing direction")
                box = placed(rect, copy, macro["size"])
                total += 1
                if direction == "VERTICAL":
                    edges, grids = box[0] + box[2], grid_of(design, pin_layer, "X")
                else:
                    edges, grids = box[1] + box[3], grid_of(design, pin_layer, "Y")
                if not on_grid(edges, grids, 2):
                    off.append((pin["name"], pin_layer, box))
        report.item(f"{name}/pins", not off, f"{total - len(off)} of {total} signal pin shapes lie on a chip track of their layer"
                    + "".join(f"\n    {pin} on {pin_layer} at ({microns(box[0]):.3f}, {microns(box[1]):.3f})"
                              for pin, pin_layer, box in off[:5]))


run("top_tracks", None, body)

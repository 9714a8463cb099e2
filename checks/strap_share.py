from common import Def, Lef, Unreadable, arguments, blocked_span, layout_shapes, microns, run, spacing_for, units

LIMIT = 0.20
# shorter supply pieces are the patches of via stacks, not straps
STRAP_LENGTH = units(2.0)
LAYERS = {"M6": "Y", "M7": "X"}


def body(report):
    options = arguments({"def": "one", "tech_lef": "one", "lef": "many", "report": "one"})
    report.path = options["report"]
    technology = Lef([options["tech_lef"]])
    design = Def(options["def"])
    shapes = layout_shapes(options["def"], [options["tech_lef"], *options["lef"]], set(LAYERS), design.per_micron)
    for name, axis in LAYERS.items():
        layer = technology.layers.get(name)
        if not layer or not layer["width"]:
            raise Unreadable(f"{options['tech_lef']} has no {name} with a width")
        grids = [grid for grid in design.tracks if grid["layer"] == name and grid["axis"] == axis]
        if len(grids) != 1:
            raise Unreadable(f"{options['def']}: {len(grids)} TRACKS {axis} statements for {name}, not one")
        grid = grids[0]
        pieces = shapes.get((name, "special"), [])
        straps = [shape for shape in pieces if (shape[2] - shape[0] if axis == "Y" else shape[3] - shape[1]) >= STRAP_LENGTH]
        under, lost = set(), set()
        for shape in straps:
            low, high = (shape[0], shape[2]) if axis == "X" else (shape[1], shape[3])
            across = min(shape[2] - shape[0], shape[3] - shape[1])
            under.update(blocked_span(low, high, layer["width"] // 2, grid))
            lost.update(blocked_span(low, high, layer["width"] // 2 + spacing_for(layer, max(across, layer["width"])), grid))
        share = len(under) / grid["count"]
        report.note(f"{name}: {len(straps)} straps and {len(pieces) - len(straps)} shorter supply pieces; with the spacing that they need, "
                    f"the straps take {len(lost)} tracks ({len(lost) / grid['count']:.1%})")
        report.item(name, share <= LIMIT, f"straps lie on {len(under)} of {grid['count']} tracks ({share:.1%}, at most {LIMIT:.0%}), "
                    f"track pitch {microns(grid['step']):.3f} um")
        if not straps:
            report.item(f"{name}/present", False, f"no strap on {name}")


if __name__ == "__main__":
    run("strap_share", None, body)

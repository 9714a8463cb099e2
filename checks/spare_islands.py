import bisect
import re

from common import Def, Lef, Unreadable, arguments, microns, run, units

ISLAND_CELL = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9_]+)_(\d+)$")
REVISION_SPARE = re.compile(r"^spare_revision_(\d+)$")
REVISION_TIE = re.compile(r"^u_regs\.g_revision\\?\[(\d+)\\?\]\.g_tie\.u_tie$")
OPPOSITE = {"TIEHIx1_ASAP7_75t_L": "TIELOx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L": "TIEHIx1_ASAP7_75t_L"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def farthest(rows, points):
    # Largest Manhattan distance from a row position to the nearest point. Along a
    # row the distance is the lower envelope of V shapes, whose maximum lies at a
    # segment end or where a rising and a falling side cross.
    points = sorted(points)
    worst, where = -1, None
    for row in rows:
        y, start, end = row
        xs = [x for x, _ in points]
        heights = [abs(y - point_y) for _, point_y in points]
        count = len(points)
        prefix = [None] * count
        best = None
        for index in range(count):
            value = heights[index] - xs[index]
            best = value if best is None else min(best, value)
            prefix[index] = best
        suffix = [None] * count
        best = None
        for index in range(count - 1, -1, -1):
            value = heights[index] + xs[index]
            best = value if best is None else min(best, value)
            suffix[index] = best
        cuts = [start] + [x for x in xs if start < x < end] + [end]
        for low, high in zip(cuts, cuts[1:] + [end]):
            if high < low:
                continue
            last = bisect.bisect_right(xs, low) - 1
            first = bisect.bisect_left(xs, high)
            rising = prefix[last] if last >= 0 else None
            falling = suffix[first] if first < count else None
            if rising is None:
                value, x = falling - low, low
            elif falling is None:
                value, x = high + rising, high
            else:
                cross = (falling - rising) / 2
                if cross < low:
                    value, x = falling - low, low
                elif cross > high:
                    value, x = high + rising, high
                else:
                    value, x = (rising + falling) / 2, cross
            if value > worst:
                worst, where = value, (x, y)
    return worst, where


def body(report):
    options = arguments({"def": "one", "lef": "many", "reach": "one", "table": "one", "report": "one", "used": "one"})
    report.path = options["report"]
    if options["reach"] is None:
        raise Unreadable("no --reach given")
    reach = units(options["reach"])
    library = Lef(options["lef"])

    # spares that a change list puts to use
    used = {}
    if options["used"]:
        try:
            with open(options["used"]) as stream:
                for line in stream:
                    words = line.split()
                    if words[:1] == ["use"] and ISLAND_CELL.match(words[1]):
                        used[words[1]] = words[7] if len(words) > 7 else ""
        except OSError as error:
            raise Unreadable(f"cannot read {options['used']}: {error}")
        if not used:
            raise Unreadable(f"{options['used']} names no island spare")
    design = Def(options["def"], connectivity=True)

    def size(name):
        master = library.macros.get(name)
        if not master or not master["size"]:
            raise Unreadable(f"no LEF size for {name}")
        return master["size"]

    # islands and revision spares
    islands = {}
    revision_spares, revision_ties = {}, {}
    spare_area = cell_area = 0
    for name, component in design.components.items():
        master = component["master"]
        if component["status"] not in ("PLACED", "FIXED"):
            if name.startswith("spare_"):
                report.item(name, False, f"not placed ({component['status']})")
            continue
        width, height = size(master)
        if name.startswith("spare_"):
            spare_area += width * height
            match = ISLAND_CELL.match(name)
            revision = REVISION_SPARE.match(name)
            if match:
                island = islands.setdefault(match.group(1), {"cells": [], "kinds": {}})
                island["cells"].append((name, component, width, height))
                kind = match.group(2)
                island["kinds"][kind] = island["kinds"].get(kind, 0) + 1
            elif revision:
                revision_spares[int(revision.group(1))] = (name, component, width)
            else:
                report.item(name, False, "a spare cell of neither an island nor the revision")
            if component["status"] != "FIXED":
                report.item(name, False, "is not fixed")
        elif not master.startswith(PHYSICAL) and (library.macros[master]["class"] or "").startswith("CORE"):
            cell_area += width * height
            tie = REVISION_TIE.match(name)
            if tie:
                revision_ties[int(tie.group(1))] = (name, component, width)
    if not islands:
        report.item("islands", False, "no spare island in the layout")
        return

    # contents
    mixes = {}
    for name, island in islands.items():
        mixes.setdefault(tuple(sorted(island["kinds"].items())), []).append(name)
    common = max(mixes, key=lambda mix: len(mixes[mix]))
    report.item("mix", len(mixes) == 1, f"{len(islands)} islands, {len(mixes)} different mixes"
                + ("" if len(mixes) == 1 else f"; differing: {', '.join(sorted(name for mix, names in mixes.items() if mix != common for name in names))}"))
    report.note("island mix: " + ", ".join(f"{count} {kind}" for kind, count in common))
    share = spare_area / cell_area if cell_area else 0
    report.note(f"spare area {spare_area / units(1) ** 2:.1f} um2, {share:.2%} of the other cell area "
                f"({cell_area / units(1) ** 2:.1f} um2)")

    # isolation: every spare input on its own island's tie net, every output open
    owner = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            owner.setdefault(instance, []).append((pin, net))
    all_spares = {cell[0] for island in islands.values() for cell in island["cells"]}
    missing = sorted(set(used) - all_spares)
    if missing:
        report.item("used", False, f"the change list uses spares that the layout lacks: {', '.join(missing[:10])}")
    spare_names = all_spares - set(used)
    mixed = []
    for net, members in design.nets.items():
        touched = [instance for instance, _ in members if instance in spare_names]
        if not touched:
            continue
        islands_on_net = {ISLAND_CELL.match(instance).group(1) for instance in touched}
        others = [instance for instance, _ in members if instance not in spare_names and instance != "PIN"
                  and not (instance in used and net == ISLAND_CELL.match(instance).group(1) + "_low")]
        if others or len(islands_on_net) > 1 or not net.endswith("_low"):
            mixed.append(net)
    report.item("isolation", not mixed, f"{len(mixed)} nets join spare pins to other logic or another island"
                + (f": {', '.join(sorted(mixed)[:10])}" if mixed else ""))
    driven = []
    for name in spare_names:
        for pin, net in owner.get(name, []):
            if not net.endswith("_low"):
                driven.append(f"{name}/{pin}")
    if used:
        idle = sorted(name for name in set(used) & all_spares
                      if not any(not net.endswith("_low") for pin, net in owner.get(name, [])))
        report.item("used", not idle, f"{len(used)} spares in use by the change list"
                    + (f"; on no working net: {', '.join(idle[:10])}" if idle else ""))
    report.item("outputs", not driven, f"{len(driven)} spare pins on working nets" + (f": {', '.join(sorted(driven)[:10])}" if driven else ""))

    # revision pairs
    for bit in range(8):
        tie = revision_ties.get(bit)
        spare = revision_spares.get(bit)
        if not tie or not spare:
            report.item(f"revision {bit}", False, "the revision tie or its spare is missing")
            continue
        tie_name, tie_component, tie_width = tie
        spare_name, spare_component, _ = spare
        beside = tie_component["y"] == spare_component["y"] and spare_component["x"] == tie_component["x"] + tie_width
        opposite = OPPOSITE.get(tie_component["master"]) == spare_component["master"]
        report.item(f"revision {bit}", beside and opposite and tie_component["status"] == "FIXED",
                    f"{tie_component['master']} with {spare_component['master']} beside it at "
                    f"({microns(tie_component['x']):.3f}, {microns(tie_component['y']):.3f})")

    # reach from every row position
    rows = []
    for row in design.rows:
        site = library.sites.get(row["site"])
        if not site:
            raise Unreadable(f"no LEF site {row['site']}")
        end = row["x"] + (row["across"] - 1) * row["step"] + site[0]
        rows.append((row["y"] + site[1] // 2, row["x"], end))
    if not rows:
        raise Unreadable(f"{options['def']} has no rows")
    kinds = sorted({kind for island in islands.values() for kind in island["kinds"]})
    lines = []
    for kind in kinds:
        points = []
        for island in islands.values():
            for name, component, width, height in island["cells"]:
                if ISLAND_CELL.match(name).group(2) == kind and name not in used:
                    points.append((component["x"] + width // 2, component["y"] + height // 2))
        distance, where = farthest(rows, points)
        lines.append((kind, distance, where))
        text = (f"{microns(distance):.1f} um at most from a row position to the nearest "
                f"(at {microns(where[0]):.1f}, {microns(where[1]):.1f}; limit {microns(reach):.1f} um)")
        if used:
            # what a change leaves is reported against the planned reach, not judged
            report.note(f"reach left {kind}: {text}" + ("" if distance <= reach else ", beyond the planned reach"))
        else:
            report.item(f"reach {kind}", distance <= reach, text)

    # table
    with open(options["table"], "w") as stream:
        stream.write("island\tx_um\ty_um\tcells\tused\tcontents\n")
        for name in sorted(islands):
            island = islands[name]
            x = min(component["x"] for _, component, _, _ in island["cells"])
            y = min(component["y"] for _, component, _, _ in island["cells"])
            contents = " ".join(f"{kind}:{count}" for kind, count in sorted(island["kinds"].items()))
            in_use = sum(1 for cell in island["cells"] if cell[0] in used)
            stream.write(f"{name}\t{microns(x):.3f}\t{microns(y):.3f}\t{len(island['cells'])}\t{in_use}\t{contents}\n")
        if used:
            stream.write("\nspare\tkind\tuse\n")
            for name in sorted(used):
                stream.write(f"{name}\t{ISLAND_CELL.match(name).group(2)}\t{used[name]}\n")
        stream.write("\nkind\tfarthest_um\tat_x_um\tat_y_um\n")
        for kind, distance, where in lines:
            stream.write(f"{kind}\t{microns(distance):.1f}\t{microns(where[0]):.1f}\t{microns(where[1]):.1f}\n")
    report.note(f"island table in {options['table']}")


if __name__ == "__main__":
    run("spare_islands", None, body)

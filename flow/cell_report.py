import re
import sys
from collections import Counter, defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
KINDS = [
    (r"^(TAP_|PHY_EDGE)", "taps and endcaps"),
    (r"^spare_", "spare cells"),
    (r"^(clkbuf|clkload|sram_clock_buffer)", "clock tree"),
    (r"^hold\d", "hold buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^scan_out_gate", "scan output gates"),
    (r"^(rebuffer|split|load_slew|wire|max_cap|max_length|buffer)\d", "repair buffers"),
    (r"^remap", "rebuilt logic"),
]


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_report.py NETLIST SYNTH_NETLIST REPORT LEF...")
    netlist, synth, report, *lefs = sys.argv[1:]
    sizes = {}
    for lef in lefs:
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.S | re.M):
            sizes[macro] = float(width) * float(height)
    synthesized = {plain(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(synth).read(), re.M)}

    cells = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    text = open(netlist).read()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout") or master not in sizes:
            continue
        name = plain(name)
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    if not cells:
        sys.exit(f"cell_report: no cells read from {netlist}")

    def unit_of(name):
        return name.split(".")[0] if "." in name else None

    # a cell without a unit in its name takes the unit of the nearest named
    # cell that its outputs reach
    unit = {}
    for name in cells:
        if unit_of(name):
            unit[name] = unit_of(name)
    for name in cells:
        if name in unit:
            continue
        seen = {name}
        queue = deque([name])
        found = None
        while queue and not found:
            current = queue.popleft()
            for net in outputs.get(current, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in unit and not load.startswith("spare_"):
                        found = unit[load]
                        break
                    queue.append(load)
                if found:
                    break
        unit[name] = found or "(outputs and top)"

    by_kind = Counter()
    kind_area = Counter()
    by_unit = Counter()
    unit_area = Counter()
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    for name, master in cells.items():
        area = sizes[master]
        if master.startswith("fakeram"):
            continue
        kind = next((label for pattern, label in KINDS if re.match(pattern, name)), None)
        if kind is None:
            kind = "synthesized cells" if name in synthesized else "other added cells"
        if physical.match(master) and kind != "taps and endcaps":
            continue
        by_kind[kind] += 1
        kind_area[kind] += area
        if kind in ("taps and endcaps", "spare cells"):
            continue
        by_unit[unit[name]] += 1
        unit_area[unit[name]] += area

    with open(report, "w") as channel:
        channel.write(f"cells of {netlist.split('/')[-1]} by kind (fillers and decaps left out)\n")
        channel.write(f"{'kind':<22} {'cells':>8} {'area um2':>10}\n")
        for kind in sorted(by_kind, key=lambda key: -kind_area[key]):
            channel.write(f"{kind:<22} {by_kind[kind]:>8} {kind_area[kind]:>10.1f}\n")
        channel.write(f"{'total':<22} {sum(by_kind.values()):>8} {sum(kind_area.values()):>10.1f}\n\n")
        channel.write("cells by unit, without taps and spares; an added cell counts to the unit that its output reaches first\n")
        channel.write(f"{'unit':<22} {'cells':>8} {'area um2':>10}\n")
        for name in sorted(by_unit, key=lambda key: -unit_area[key]):
            channel.write(f"{name:<22} {by_unit[name]:>8} {unit_area[name]:>10.1f}\n")
        channel.write(f"{'total':<22} {sum(by_unit.values()):>8} {sum(unit_area.values()):>10.1f}\n")
    print(open(report).read())


if __name__ == "__main__":
    main()

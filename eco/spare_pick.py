#!/usr/bin/env python3
"""Pick spare cells for a metal-only change and write its change list.

usage: spare_pick.py CHANGE.eco BASE.def BASE.v PREFIX [CHAINS.tsv] > CHANGE.changes
"""

import math
import re
import sys

KINDS = {
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "inv": ("A",),
    "inv_strong": ("A",),
    "buf": ("A",),
    "buf_strong": ("A",),
    "aoi21": ("A1", "A2", "B"),
    "oai21": ("A1", "A2", "B"),
    "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"),
    "mux": ("A1", "A2", "B1", "B2"),
    "flop": ("CLK", "D", "SE", "SI"),
}
OUTPUTS = {"Y", "QN", "H", "L", "Q", "GCLK"}


def fail(message):
    sys.exit(f"spare_pick: {message}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_positions(path):
    positions = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not positions:
        fail(f"no placed components in {path}")
    return positions


def read_netlist(path):
    pins = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            connections[pin] = unescape(net.strip())
        pins[unescape(name)] = connections
    if not pins:
        fail(f"no cells in {path}")
    return pins


def read_change(path):
    gates, moves, flops, ties = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "gate":
                name, kind = words[1], words[2]
                if kind not in KINDS or kind == "flop":
                    fail(f"{where}: no spare kind {kind}")
                connections = dict(word.split("=", 1) for word in words[3:])
                gates.append((name, kind, connections, where))
            elif words[0] == "flop":
                connections = dict(word.split("=", 1) for word in words[2:])
                flops.append((words[1], "flop", connections, where))
            elif words[0] == "move":
                moves.append((words[1], words[2], where))
            elif words[0] == "tie":
                ties.append((int(words[1]), where))
            else:
                fail(f"{where}: cannot read '{line.strip()}'")
    return gates, moves, flops, ties


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: spare_pick.py CHANGE.eco BASE.def BASE.v PREFIX [CHAINS.tsv]")
    change, def_path, netlist_path, prefix = sys.argv[1:5]
    chains = {}
    if len(sys.argv) == 6:
        with open(sys.argv[5]) as handle:
            for line in handle.read().splitlines()[1:]:
                chain, position, instance = line.split("\t")[:3]
                chains[instance] = (int(chain), int(position))
    positions = read_positions(def_path)
    netlist = read_netlist(netlist_path)
    gates, moves, flops, ties = read_change(change)
    cells = gates + flops

    # signals
    def base_net(anchor, where):
        instance, pin = anchor[1:].rsplit("/", 1)
        if instance not in netlist:
            fail(f"{where}: no cell {instance}")
        if pin not in netlist[instance]:
            fail(f"{where}: {instance} has no connected pin {pin}")
        return netlist[instance][pin]

    drivers = {}
    for name, kind, connections, where in cells:
        for pin, signal in connections.items():
            if pin in OUTPUTS:
                if signal in drivers:
                    fail(f"{where}: {signal} has a second driver")
                drivers[signal] = name
    nets = {}
    anchors = {}
    for name, kind, connections, where in cells:
        for pin, signal in connections.items():
            if signal in ("leaf", "scan"):
                continue
            if signal.startswith("@"):
                nets[(name, pin)] = base_net(signal, where)
                anchors.setdefault(name, []).append(signal[1:].rsplit("/", 1)[0])
            elif signal in drivers:
                nets[(name, pin)] = prefix + signal
            else:
                fail(f"{where}: {signal} is neither a base pin nor a new net")
    for instance_pin, signal, where in moves:
        instance, pin = instance_pin.rsplit("/", 1)
        if instance not in netlist or pin not in netlist[instance]:
            fail(f"{where}: no connected pin {instance_pin}")
        if signal not in drivers:
            fail(f"{where}: {signal} is not a new net")
        anchors.setdefault(drivers[signal], []).append(instance)

    # places
    # Each new cell aims at the middle of the base cells it joins and of the new
    # cells next to it, settled by repeated averaging.
    def place_of(instance):
        if instance not in positions:
            fail(f"{instance} is not placed")
        return positions[instance][1:]

    neighbours = {name: set() for name, *_ in cells}
    for name, kind, connections, where in cells:
        for pin, signal in connections.items():
            if signal in drivers and drivers[signal] != name:
                neighbours[name].add(drivers[signal])
                neighbours[drivers[signal]].add(name)
    target = {}
    for name in neighbours:
        points = [place_of(instance) for instance in anchors.get(name, [])]
        target[name] = tuple(sum(axis) / len(points) for axis in zip(*points)) if points else None
    for _ in range(50):
        for name in neighbours:
            points = [place_of(instance) for instance in anchors.get(name, [])]
            points += [target[other] for other in neighbours[name] if target[other]]
            if points:
                target[name] = tuple(sum(axis) / len(points) for axis in zip(*points))
    for name, place in target.items():
        if place is None:
            fail(f"{name} joins nothing placed")

    # spares
    free = {}
    for instance, (master, x, y) in positions.items():
        match = re.match(r"(spare_c\d+_r\d+)_([a-z0-9_]+)_(\d+)$", instance)
        if match and match.group(2) in KINDS:
            free.setdefault(match.group(2), []).append((instance, match.group(1), master, x, y))
    chosen = {}
    for name, kind, connections, where in cells:
        tx, ty = target[name]
        if not free.get(kind):
            fail(f"{where}: no spare {kind} left")
        best = min(free[kind], key=lambda spare: (abs(spare[3] - tx) + abs(spare[4] - ty), spare[0]))
        free[kind].remove(best)
        chosen[name] = best

    def spare_place(name):
        return chosen[name][3:5]

    # Swapping two cells of a kind, or a cell for a free one, is kept when it
    # shortens the wires to the base cells and the new cells that each joins.
    def cost(name, spare):
        points = [place_of(other) for other in anchors.get(name, [])]
        points += [spare_place(other) for other in neighbours[name]]
        return sum(abs(spare[3] - px) + abs(spare[4] - py) for px, py in points)

    for _ in range(20):
        better = False
        for name, kind, *_ in cells:
            for other, other_kind, *_ in cells:
                if other == name or other_kind != kind:
                    continue
                before = cost(name, chosen[name]) + cost(other, chosen[other])
                chosen[name], chosen[other] = chosen[other], chosen[name]
                if cost(name, chosen[name]) + cost(other, chosen[other]) < before - 1e-6:
                    better = True
                else:
                    chosen[name], chosen[other] = chosen[other], chosen[name]
            for index, spare in enumerate(free[kind]):
                if cost(name, spare) < cost(name, chosen[name]) - 1e-6:
                    free[kind][index], chosen[name] = chosen[name], spare
                    better = True
        if not better:
            break

    chosen_clock = {}

    # clock leaf
    leaves = [(instance, place[1], place[2]) for instance, place in positions.items()
              if re.match(r"clkbuf_leaf_\d+_clk_core$", instance)]
    if not leaves and flops:
        fail("no clk_core leaf buffers")

    print(f"# generated by eco/spare_pick.py from {change}; do not edit")
    print("# use SPARE KIND MASTER ISLAND X Y NAME DISTANCE (um, from the middle of the cells it joins)")
    print("# disconnect INSTANCE/PIN NET, connect INSTANCE/PIN NET (a net that does not exist is created)")
    for name, kind, connections, where in cells:
        instance, island, master, x, y = chosen[name]
        points = [place_of(other) for other in anchors.get(name, [])]
        points += [spare_place(other) for other in neighbours[name]]
        cx, cy = (sum(axis) / len(points) for axis in zip(*points))
        print(f"use {instance} {kind} {master} {island} {x:.3f} {y:.3f} {name} {abs(x - cx) + abs(y - cy):.1f}")
        low = f"{island}_low"
        for pin, signal in sorted(connections.items()):
            if signal == "leaf":
                leaf, lx, ly = min(leaves, key=lambda leaf: (abs(leaf[1] - x) + abs(leaf[2] - y), leaf[0]))
                net = netlist[leaf]["Y"]
                chosen_clock[name] = net
                print(f"clock {instance} {leaf} {abs(lx - x) + abs(ly - y):.1f}")
            elif signal == "scan":
                continue
            else:
                net = nets[(name, pin)]
            if pin not in OUTPUTS:
                print(f"disconnect {instance}/{pin} {low}")
            print(f"connect {instance}/{pin} {net}")
    # scan
    # A flop with SI=scan goes into the chain in front of the nearest chain flop
    # on its own clock leaf, and takes that flop's scan enable.
    for name, kind, connections, where in flops:
        if connections.get("SI") != "scan":
            continue
        if not chains:
            fail(f"{where}: SI=scan needs the chain list")
        instance, island, master, x, y = chosen[name]
        low = f"{island}_low"
        candidates = []
        for member, (chain, position) in chains.items():
            pins = netlist.get(member, {})
            if pins.get("CLK") == chosen_clock[name]:
                mx, my = place_of(member)
                candidates.append((abs(mx - x) + abs(my - y), member, chain, position))
        if not candidates:
            fail(f"{where}: no chain flop on {chosen_clock[name]}")
        distance, member, chain, position = min(candidates)
        output = prefix + connections["QN"]
        print(f"scan {instance} {chain} {position} {member} {distance:.1f}")
        print(f"disconnect {instance}/SI {low}")
        print(f"connect {instance}/SI {netlist[member]['SI']}")
        print(f"disconnect {instance}/SE {low}")
        print(f"connect {instance}/SE {netlist[member]['SE']}")
        print(f"disconnect {member}/SI {netlist[member]['SI']}")
        print(f"connect {member}/SI {output}")
    for instance_pin, signal, where in moves:
        instance, pin = instance_pin.rsplit("/", 1)
        print(f"disconnect {instance_pin} {netlist[instance][pin]}")
        print(f"connect {instance_pin} {prefix}{signal}")
    for bit, where in ties:
        tie = f"u_regs.g_revision[{bit}].g_tie.u_tie"
        spare = f"spare_revision_{bit}"
        if tie not in netlist or spare not in positions:
            fail(f"{where}: no revision tie {tie} or spare {spare}")
        pin = next(iter(set(netlist[tie]) & OUTPUTS))
        spare_pin = "H" if pin == "L" else "L"
        net = netlist[tie][pin]
        print(f"use {spare} tie {positions[spare][0]} revision {positions[spare][1]:.3f} {positions[spare][2]:.3f} "
              f"revision_{bit} {abs(positions[spare][1] - positions[tie][1]) + abs(positions[spare][2] - positions[tie][2]):.1f}")
        print(f"disconnect {tie}/{pin} {net}")
        print(f"connect {spare}/{spare_pin} {net}")


if __name__ == "__main__":
    main()

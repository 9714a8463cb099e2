import os
import random
import re

from common import Unreadable, arguments, run
from floorplan import chains_of
from simulation import cell_models, ports_of, simulate

TOP = "overlap_refit"
EXTRA_CYCLES = 64
SECONDS = 1200


def bench(ports, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name}{' = 0' if kind == 'reg' else ''};")
        connections.append(f".{name}({name})")
    lines += [
        f"    {TOP} dut ({', '.join(connections)});",
        f"    reg [{cycles - 1}:0] pattern [0:15];",
        "    integer length [0:15];",
        "    integer errors [0:15];",
        "    integer checked [0:15];",
        "    integer unknown [0:15];",
        "    reg [15:0] polarity;",
        "    reg [15:0] polarity_known;",
        "    integer cycle;",
        "    integer chain;",
        "    reg expected;",
        "",
        "    always #5 begin",
        "        clk_core = ~clk_core;",
        "        pclk = ~pclk;",
        "    end",
        "",
        "    task check(input integer edge_number);",
        "        for (chain = 0; chain < 16; chain = chain + 1) begin",
        "            if (length[chain] > 0 && edge_number >= length[chain] - 1) begin",
        "                expected = pattern[chain][edge_number - length[chain] + 1];",
        "                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin",
        "                    unknown[chain] = unknown[chain] + 1;",
        "                end else begin",
        "                    if (!polarity_known[chain]) begin",
        "                        polarity[chain] = scan_out[chain] ^ expected;",
        "                        polarity_known[chain] = 1'b1;",
        "                    end",
        "                    if ((scan_out[chain] ^ expected) !== polarity[chain])",
        "                        errors[chain] = errors[chain] + 1;",
        "                    checked[chain] = checked[chain] + 1;",
        "                end",
        "            end",
        "        end",
        "    endtask",
        "",
        "    initial begin",
        "        scan_en = 1'b1;",
        "        scan_mode = 1'b1;",
        "        core_rst_n = 1'b1;",
        "        presetn = 1'b1;",
        "        polarity = 16'd0;",
        "        polarity_known = 16'd0;",
    ]
    for chain in range(16):
        bits = "".join(str(bit) for bit in reversed(patterns.get(chain, [0] * cycles)))
        lines.append(f"        pattern[{chain}] = {cycles}'b{bits};")
        lines.append(f"        length[{chain}] = {len(chains.get(chain, []))};")
        lines.append(f"        errors[{chain}] = 0;")
        lines.append(f"        checked[{chain}] = 0;")
        lines.append(f"        unknown[{chain}] = 0;")
    lines += [
        "        for (chain = 0; chain < 16; chain = chain + 1)",
        "            scan_in[chain] = pattern[chain][0];",
        f"        for (cycle = 0; cycle < {cycles - 1}; cycle = cycle + 1) begin",
        "            @(posedge clk_core);",
        "            @(negedge clk_core);",
        "            check(cycle);",
        "            for (chain = 0; chain < 16; chain = chain + 1)",
        "                scan_in[chain] = pattern[chain][cycle + 1];",
        "        end",
        "        for (chain = 0; chain < 16; chain = chain + 1)",
        '            $display("CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d UNKNOWN %0d POLARITY %0d", chain, length[chain], checked[chain], errors[chain], unknown[chain], polarity[chain]);',
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def body(report):
    options = arguments({"netlist": "one", "chains": "one", "cells": "one", "model": "many", "simulator": "one", "work": "one", "report": "one"})
    report.path = options["report"]
    work = options["work"]
    os.makedirs(work, exist_ok=True)
    chains = chains_of(options["chains"])
    ports = ports_of(options["netlist"], TOP)
    names = {name: width for _, name, width in ports}
    if names.get("scan_in") != 16 or names.get("scan_out") != 16:
        raise Unreadable(f"{options['netlist']}: {TOP} has no 16-bit scan_in and scan_out")
    wrong = [chain for chain in chains if not 0 <= chain < 16]
    report.item("chains", len(chains) == 16 and not wrong, f"{len(chains)} chains listed" + (f", numbers out of range: {wrong}" if wrong else ""))

    cycles = max(len(rows) for rows in chains.values()) + EXTRA_CYCLES
    generator = random.Random(2024)
    patterns = {}
    for chain, rows in chains.items():
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        # a run of each value and both edges, whatever the draw gives
        bits[len(rows):len(rows) + 6] = [0, 0, 1, 1, 0, 1]
        patterns[chain] = bits
    source = os.path.join(work, "scan_shift_tb.v")
    with open(source, "w") as stream:
        stream.write(bench(ports, chains, patterns, cycles))

    files = [cell_models(options["cells"], work), *options["model"], options["netlist"], source]
    status, output = simulate(options["simulator"], files, "scan_shift_tb", work, SECONDS)
    report.item("simulation", status == 0 and "SHIFT DONE" in output, f"the simulator ended with {status}"
                + ("" if "SHIFT DONE" in output else ", before the bench finished"))
    rows = {int(match[0]): tuple(map(int, match[1:])) for match in
            re.findall(r"CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) ERRORS (\d+) UNKNOWN (\d+) POLARITY (\d+)", output)}
    for chain, listed in sorted(chains.items()):
        if chain not in rows:
            report.item(f"chain{chain}", False, "no result")
            continue
        length, checked, errors, unknown, polarity = rows[chain]
        expected_checks = cycles - length
        # each SDFH passes on QN, so a chain of an odd length inverts
        report.item(f"chain{chain}", length == len(listed) and checked == expected_checks and not errors and not unknown,
                    f"{length} flops, {checked} of {expected_checks} bits compared, {errors} wrong, {unknown} unknown, "
                    f"{'inverted' if polarity else 'as shifted in'} ({'inverted' if length % 2 else 'as shifted in'} through QN alone)")


if __name__ == "__main__":
    run("scan_shift", None, body)

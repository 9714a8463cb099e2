import os
import re
import shlex
import subprocess

from common import Unreadable, need, read_text

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS = ["R", "L", "SL"]


def cell_models(folder, work):
    # the kit has models under RVT names only
    target = os.path.join(work, "asap7_cells.v")
    pieces = []
    for flavour in FLAVOURS:
        for name in CELL_FILES:
            text = read_text(os.path.join(folder, name), "cell model")
            pieces.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    os.makedirs(work, exist_ok=True)
    with open(target, "w") as stream:
        stream.write("\n".join(pieces))
    return target


def ports_of(netlist, top):
    text = read_text(netlist, "netlist")
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise Unreadable(f"{netlist} has no module {top}")
    found = []
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match[2]):
        for name in names.replace(",", " ").split():
            found.append((direction, name.strip("\\"), int(msb) - int(lsb) + 1 if msb else 1))
    if not found:
        raise Unreadable(f"{netlist}: module {top} declares no ports")
    return found


def simulate(command, files, top, work, seconds):
    if not command.strip():
        raise Unreadable("no simulator is configured (SIMULATE, from the tools' make include)")
    for path in files:
        need(path, "simulation source")
    listing = os.path.abspath(os.path.join(work, "files.f"))
    with open(listing, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = shlex.split(command) + ["-f", listing, "--top", top]
    try:
        result = subprocess.run(words, cwd=work, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulation ran past {seconds} s")
    except FileNotFoundError:
        raise Unreadable(f"the simulator {words[0]} is not installed")
    output = result.stdout + result.stderr
    with open(os.path.join(work, "simulation.log"), "w") as stream:
        stream.write(" ".join(words) + "\n" + output)
    return result.returncode, output

import re
from collections import Counter

from common import Def, Unreadable, arguments, read_text, run

LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    if path.endswith(".def"):
        return [entry["master"] for entry in Def(path).components.values()]
    text = read_text(path, "netlist")
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire", "inout", "assign")]
    if not masters:
        raise Unreadable(f"{path} has no cell instances")
    return masters


def body(report):
    options = arguments({"layout": "one", "report": "one"})
    report.path = options["report"]
    counts = Counter()
    others = Counter()
    for master in masters_of(options["layout"]):
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not match:
            others[master] += 1
        elif not PHYSICAL.match(master):
            counts[FLAVOURS[match[1]]] += 1
    cells = sum(counts.values())
    if not cells:
        raise Unreadable(f"{options['layout']} has no standard cells")
    macros = [master for master in others if not master.startswith("fakeram7_")]
    report.item("known", not macros, f"{len(macros)} masters are neither kit cells nor SRAMs" + (f": {', '.join(sorted(macros)[:5])}" if macros else ""))
    report.note(", ".join(f"{name} {counts[name]}" for name in FLAVOURS.values() if counts[name]) + f" of {cells} cells, without taps, fill and decaps")
    share = counts["SLVT"] / cells
    report.item("slvt", share <= LIMIT, f"SLVT on {counts['SLVT']} of {cells} cells ({share:.1%}, at most {LIMIT:.0%})")


if __name__ == "__main__":
    run("vt_share", None, body)

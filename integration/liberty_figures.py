"""Port figures of a pair of Liberty views, as a table for the integration notes.

usage: liberty_figures.py SLOW.lib FAST.lib
"""
import re
import sys


def pins_of(path):
    with open(path) as channel:
        text = channel.read()
    pins = {m[1]: m[2] for m in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S)}
    if not pins:
        sys.exit(f"liberty_figures: {path} has no pins")
    return pins


def arcs_of(body):
    for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
        text = match[1]
        kind = re.search(r"timing_type : (\w+);", text)
        related = re.search(r'related_pin : "([^"]+)"', text)
        tables = {table[1]: [float(value) for value in re.findall(r"-?[0-9.]+", table[2])]
                  for table in re.finditer(r"(\w+)\(\w+\) \{\s*values\(([^)]*)\)", text, re.S)}
        yield kind[1] if kind else "combinational", related[1] if related else None, tables


def values(pins, pattern, kind, tables, related=None):
    found = []
    for name, body in pins.items():
        if not re.fullmatch(pattern, name):
            continue
        for arc_kind, arc_related, arc_tables in arcs_of(body):
            if arc_kind == kind and related in (None, arc_related):
                for table in tables:
                    found += arc_tables.get(table, [])
    if not found:
        sys.exit(f"liberty_figures: no {kind} arc on {pattern}")
    return min(found), max(found)


RISE = ["cell_rise"]
DELAYS = ["cell_rise", "cell_fall"]
CONSTRAINTS = ["rise_constraint", "fall_constraint"]
FIGURES = [
    ("clk_core insertion delay, earliest register", "range", r"clk_core", "min_clock_tree_path", RISE, None),
    ("clk_core insertion delay, latest register", "range", r"clk_core", "max_clock_tree_path", RISE, None),
    ("pclk insertion delay, earliest register", "range", r"pclk", "min_clock_tree_path", RISE, None),
    ("pclk insertion delay, latest register", "range", r"pclk", "max_clock_tree_path", RISE, None),
    ("clk_core minimum period", "worst", r"clk_core", "minimum_period", CONSTRAINTS, None),
    ("fa_data and fb_data setup, worst", "worst", r"f[ab]_data\[\d+\]", "setup_rising", CONSTRAINTS, None),
    ("fa_data and fb_data hold, worst", "worst", r"f[ab]_data\[\d+\]", "hold_rising", CONSTRAINTS, None),
    ("fa_valid and fb_valid setup, worst", "worst", r"f[ab]_valid", "setup_rising", CONSTRAINTS, None),
    ("apb_psel setup, worst", "worst", r"apb_psel", "setup_rising", CONSTRAINTS, None),
    ("mu_* clock to output", "range", r"mu_.*", "rising_edge", DELAYS, None),
    ("apb_prdata clock to output", "range", r"apb_prdata\[\d+\]", "rising_edge", DELAYS, None),
    ("apb_penable to apb_pready", "range", r"apb_pready", "combinational", DELAYS, "apb_penable"),
    ("apb_penable to apb_prdata and apb_pslverr", "range", r"apb_(prdata\[\d+\]|pslverr)", "combinational", DELAYS,
     "apb_penable"),
]

if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
corners = [pins_of(path) for path in sys.argv[1:]]
print(".. list-table::\n   :header-rows: 1\n\n   * - figure\n     - SS\n     - FF")
for label, form, pattern, kind, tables, related in FIGURES:
    print(f"   * - {label}")
    for pins in corners:
        low, high = values(pins, pattern, kind, tables, related)
        print(f"     - {high:,.0f}" if form == "worst" else f"     - {low:,.0f} to {high:,.0f}")

import filecmp
import os
import re

from common import Unreadable, arguments, read_text, run

# only M8, M9 and the vias V7 to V9 leave the stack; Pad stays, and the
# extraction rules, which number layers by routing level, move its patterns from
# level 10 to level 8
REMOVED = {"M8", "M9", "V7", "V8", "V9"}
REMOVED_LEVELS = {8, 9}
RENUMBERED = {10: 8}
NEEDED = [r".*tech.*\.lef", r"setRC\.tcl", r"make_tracks\.tcl", r".*\.rules"]


def lef_units(path):
    # comments and spacing are not compared
    units = []
    lines = [re.sub(r"#.*", "", line).strip() for line in read_text(path, "LEF").split("\n")]
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line:
            continue
        words = line.split()
        if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2 or words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
            name = words[1] if words[0] not in ("UNITS", "PROPERTYDEFINITIONS") else words[0]
            body = [line]
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                if lines[index]:
                    body.append(" ".join(lines[index].split()))
                index += 1
            if index >= len(lines):
                raise Unreadable(f"{path}: {words[0]} {name} has no END")
            body.append(f"END {name}")
            index += 1
            units.append((f"{words[0]} {name}", "\n".join(body)))
        else:
            units.append((line, " ".join(words)))
    return units


def lef_layers(units):
    return {key.split()[1] for key, _ in units if key.startswith("LAYER ")}


def lef_uses(key, text, removed):
    kind, _, name = key.partition(" ")
    if kind == "LAYER":
        return name in removed
    return bool(set(re.findall(r"\bLAYER\s+(\w+)\s*;", text)) & removed) and kind in ("VIA", "VIARULE")


def rules_units(path):
    units = []
    section = False
    for line in read_text(path, "extraction rules").split("\n"):
        line = line.rstrip()
        if re.match(r"Metal\s+\d+", line):
            units.append([line.strip(), [line]])
            section = True
        elif re.match(r"\s*END DensityModel", line) or not section:
            if line.strip():
                units.append([line.strip(), [line]])
            section = False
        elif line.strip():
            units[-1][1].append(line)
    return [(key, "\n".join(body)) for key, body in units]


def rules_uses(key, text, levels):
    match = re.match(r"Metal\s+(\d+)\s+\w+(.*)", key)
    if not match:
        return False
    return bool({int(match[1]), *map(int, re.findall(r"\d+", match[2]))} & levels)


def line_units(path):
    return [(line.strip(), line.rstrip()) for line in read_text(path, "set-up file").split("\n") if line.strip()]


def line_uses(key, text, removed):
    return bool(set(re.findall(r"[A-Za-z]\w*", key)) & removed)


def renumber_rules(key, text):
    # a pattern's heading with its levels renumbered, and LayerCount less the
    # removed levels
    match = re.match(r"Metal\s+(\d+)\s+(\w+)(.*)", key)
    if match:
        words = ["Metal", str(RENUMBERED.get(int(match[1]), int(match[1]))), match[2]]
        words += [str(RENUMBERED.get(int(word), int(word))) if word.isdigit() else word for word in match[3].split()]
        renamed = " ".join(words)
        lines = text.split("\n")
        return renamed, "\n".join([renamed] + lines[1:])
    match = re.fullmatch(r"LayerCount\s+(\d+)", key)
    if match:
        renamed = f"LayerCount {int(match[1]) - len(REMOVED_LEVELS)}"
        return renamed, renamed
    return key, text


def compare(kit_units, derived_units, uses, rename=None):
    # each unit of the kit stands unchanged in the derived file, or is left
    # out where it uses a removed layer; rename gives a unit's expected form
    faults, removed = [], []
    derived_index = 0
    for key, text in kit_units:
        used = uses(key, text)
        if rename and not used:
            key, text = rename(key, text)
        here = derived_units[derived_index] if derived_index < len(derived_units) else None
        if used:
            # a unit that stays though it uses a removed layer is found as a
            # difference at the next unit, or as an addition at the end
            removed.append(key)
        elif here and here[1] == text:
            derived_index += 1
        else:
            faults.append(f"changed or missing: {key[:70]}" + (f" (found {here[0][:50]})" if here else ""))
            if here and (here[0] == key or here[0].split()[0] == key.split()[0] == "LayerCount"):
                derived_index += 1
    faults += [f"added: {key[:70]}" for key, _ in derived_units[derived_index:]]
    return faults, removed


def counterpart(kit, derived_root, path):
    relative = os.path.relpath(path, derived_root)
    if os.path.isfile(os.path.join(kit, relative)):
        return os.path.join(kit, relative)
    found = [os.path.join(folder, os.path.basename(path)) for folder, _, names in os.walk(kit) if os.path.basename(path) in names]
    return found[0] if len(found) == 1 else None


def body(report):
    options = arguments({"kit": "one", "derived": "one", "report": "one"})
    report.path = options["report"]
    kit, derived = options["kit"], options["derived"]
    for folder, what in ((kit, "kit"), (derived, "derived set-up")):
        if not folder or not os.path.isdir(folder):
            raise Unreadable(f"the {what} folder {folder} does not exist")
    files = sorted(os.path.join(folder, name) for folder, _, names in os.walk(derived) for name in names)
    for pattern in NEEDED:
        report.item(f"present/{pattern}", any(re.fullmatch(pattern, os.path.basename(path)) for path in files),
                    f"the derived set-up has a file {pattern}")

    dropped, levels = REMOVED, REMOVED_LEVELS

    for path in files:
        name = os.path.relpath(path, derived)
        original = counterpart(kit, derived, path)
        if original is None:
            report.item(f"file/{name}", path.endswith(".txt"), "has no counterpart in the kit" + (" (a listing, not read by the tools)" if path.endswith(".txt") else ""))
            continue
        if path.endswith(".lef"):
            faults, removed = compare(lef_units(original), lef_units(path), lambda key, text: lef_uses(key, text, dropped))
        elif path.endswith(".rules"):
            kit_units, derived_units = rules_units(original), rules_units(path)
            derived_units = [(" ".join(key.split()), "\n".join([" ".join(key.split())] + text.split("\n")[1:])) for key, text in derived_units]
            kit_units = [(" ".join(key.split()), "\n".join([" ".join(key.split())] + text.split("\n")[1:])) for key, text in kit_units]
            faults, removed = compare(kit_units, derived_units, lambda key, text: rules_uses(key, text, levels), renumber_rules)
            # a heading whose every pattern went may go with them
            emptied = {key for key, _ in kit_units if re.fullmatch(r"Metal\s+\d+\s+\w+", key)
                       and all(other in removed for other, _ in kit_units if other.startswith(key + " "))}
            faults = [fault for fault in faults if fault.removeprefix("changed or missing: ").split(" (found")[0] not in emptied]
        elif path.endswith(".tcl"):
            faults, removed = compare(line_units(original), line_units(path), lambda key, text: line_uses(key, text, dropped))
        else:
            same = filecmp.cmp(original, path, shallow=False)
            report.item(f"file/{name}", same, "equal to the kit's" if same else f"differs from {original}")
            continue
        report.item(f"file/{name}", not faults, f"{len(removed)} entries removed, {len(faults)} other differences"
                    + "".join(f"\n    removed: {key[:70]}" for key in removed)
                    + "".join(f"\n    {fault}" for fault in faults))


if __name__ == "__main__":
    run("stack_diff", None, body)

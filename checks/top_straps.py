from common import OFFSET, PERIOD_TRACKS, PITCH, RESERVED, Def, Lef, Unreadable, arguments, blocked_tracks, layout_shapes, microns, read_text, run, spacing_for, transform

SIGNAL_USES = (None, "SIGNAL", "CLOCK")


def special_members(path):
    # {(component, pin): net} from SPECIALNETS, where "*" stands for every component
    text = read_text(path, "DEF")
    start = text.find("\nSPECIALNETS")
    if start < 0:
        return {}
    end = text.find("\nEND SPECIALNETS", start)
    if end < 0:
        raise Unreadable(f"{path}: SPECIALNETS has no END")
    members = {}
    body = text[text.index(";", start) + 1:end]
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            members[(words[index + 1], words[index + 2])] = words[1]
            index += 4
    return members


def gap(a, b):
    # negative when the two overlap, zero when they touch
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def describe(shape):
    return f"{shape[4] or '?'} ({microns(shape[0]):.3f} {microns(shape[1]):.3f}) ({microns(shape[2]):.3f} {microns(shape[3]):.3f})"


def body(report):
    options = arguments({"def": "one", "abstract": "one", "tech_lef": "one", "report": "one"})
    report.path = options["report"]
    layer = Lef([options["tech_lef"]]).layers.get("M7")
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

    # strap ends and notches in the block's frame
    # a notch keeps the spacing that the obstruction asks of a chip wire
    margin = spacing_for(layer, height)
    ends, notches = [], []
    for pin in macro["pins"].values():
        for pin_layer, rect in pin["shapes"]:
            if pin_layer != "M7":
                continue
            x1, y1, x2, y2 = rect
            if pin["use"] in SIGNAL_USES:
                if y1 == 0:
                    notches.append((pin["name"], (x1 - margin, 0, x2 + margin, y2 + margin), rect))
                elif y2 == height:
                    notches.append((pin["name"], (x1 - margin, y1 - margin, x2 + margin, height), rect))
                continue
            for edge, touches in (("south", y1 == 0), ("north", y2 == height)):
                if touches and (pin["name"], edge, x1, x2) not in ends:
                    ends.append((pin["name"], edge, x1, x2))
    if not ends:
        raise Unreadable(f"{options['abstract']} gives no supply pin on M7 at the north or south edge")
    report.note(f"{macro['name']}: {len(ends)} strap ends, {len(notches)} notches of M7 signal pins "
                f"{microns(margin):.3f} um around each pin")

    design = Def(options["def"])
    copies = {name: entry for name, entry in design.components.items() if entry["master"] == macro["name"]}
    if not copies:
        raise Unreadable(f"{options['def']} places no {macro['name']}")
    columns = [track for track in design.tracks if track["layer"] == "M7" and track["axis"] == "X"]
    if len(columns) != 1 or columns[0]["step"] != PITCH:
        raise Unreadable(f"{options['def']}: the M7 tracks are not one grid at {microns(PITCH):.3f} um")
    column = columns[0]
    members = special_members(options["def"])

    # chip straps
    # every M7 shape of a special net; the vias of the channel bridges lie
    # inside the straps and are not counted
    shapes = layout_shapes(options["def"], [options["tech_lef"], options["abstract"]], {"M7"}, design.per_micron)
    straps = shapes.get(("M7", "special"), [])
    counts = {}
    for strap in straps:
        counts[strap[4]] = counts.get(strap[4], 0) + 1
    report.note(f"chip straps on M7: " + (", ".join(f"{net} {count}" for net, count in sorted(counts.items())) or "none"))

    for name, copy in sorted(copies.items()):
        if copy["status"] not in ("PLACED", "FIXED") or copy["orient"] not in ("N", "FN"):
            report.item(f"{name}/orientation", False, f"{copy['status']} {copy['orient']}: only N and FN are read")
            continue
        x, y = copy["x"], copy["y"]
        outline = (x, y, x + width, y + height)

        def placed(rect):
            return transform(rect, x, y, copy["orient"], macro["size"])

        # strap ends met at their full width from outside the copy
        landed = set()
        unmet = []
        for pin, edge, x1, x2 in ends:
            net = members.get((name, pin)) or members.get(("*", pin))
            left, _, right, _ = placed((x1, 0, x2, height))
            line = y if edge == "south" else y + height
            meeting = [index for index, strap in enumerate(straps) if strap[4] == net and strap[0] == left and strap[2] == right
                       and (strap[3] == line and strap[1] < line if edge == "south" else strap[1] == line and strap[3] > line)]
            landed.update(meeting)
            if not meeting:
                unmet.append(f"{pin} ({net or 'no special net'}) at x {microns(left):.3f} to {microns(right):.3f} um on the {edge} edge")
        report.item(f"{name}/ends", not unmet, f"{len(ends) - len(unmet)} of {len(ends)} strap ends met at their full width "
                    f"by a chip strap of their net" + "".join(f"\n    {text}" for text in unmet[:10]))

        # nothing else reaches the copy
        stray = [strap for index, strap in enumerate(straps) if index not in landed and gap(strap, outline) <= 0]
        report.item(f"{name}/landing", not stray, f"{len(stray)} chip straps reach the copy other than at a strap end of "
                    f"their net" + "".join(f"\n    {describe(strap)}" for strap in stray[:10]))

        # reserved bands
        # the chip nets cross the margins and the channel on the same tracks,
        # so the bands are held over the whole height of the die
        first = x + OFFSET - column["start"]
        if first % PITCH:
            report.item(f"{name}/bands", False, "the block's M7 tracks fall between the chip's")
            continue
        base = first // PITCH
        mirrored = copy["orient"] == "FN"
        reserved = {base + (block_tracks - 1 - track if mirrored else track)
                    for track in range(block_tracks) if track % PERIOD_TRACKS in RESERVED}
        on_band = [strap for strap in straps if set(blocked_tracks(strap, column["start"], column["count"], layer)) & reserved]
        report.item(f"{name}/bands", not on_band, f"{len(on_band)} of {len(straps)} chip straps come within spacing of a "
                    f"reserved track" + "".join(f"\n    {describe(strap)}" for strap in on_band[:10]))

        # pin notches
        placed_notches = [(pin, placed(notch), placed(rect)) for pin, notch, rect in notches]
        inside = [(strap, pin) for strap in straps for pin, notch, rect in placed_notches if gap(strap, notch) <= 0]
        nearest_notch = min((gap(strap, notch) for strap in straps for _, notch, _ in placed_notches), default=None)
        nearest_pin = min((gap(strap, rect) for strap in straps for _, _, rect in placed_notches), default=None)
        text = f"{len(inside)} chip straps enter or close a notch"
        if nearest_pin is not None:
            text += f"; nearest strap {microns(nearest_pin):.3f} um from a signal pin, {microns(nearest_notch):.3f} um from a notch"
        report.item(f"{name}/notches", not inside, text + "".join(f"\n    {describe(strap)} at {pin}" for strap, pin in inside[:10]))


run("top_straps", None, body)

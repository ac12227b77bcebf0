import csv
import math
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL bumps: {message}")
    sys.exit(1)


def bump_plan(pdn_script):
    with open(pdn_script) as channel:
        text = channel.read()
    found = {}
    for name in ("bump_pitch", "bump_pad", "rail_width"):
        match = re.search(rf"^set {name} ([0-9.]+)$", text, re.MULTILINE)
        if match is None:
            fail(f"{pdn_script} sets no {name}")
        found[name] = float(match.group(1))
    return found["bump_pitch"], found["bump_pad"], found["rail_width"]


def read_bumps(sources_file, pdn_script):
    """Groups the power source points under the bumps of the 50 um array, which starts half a
    pitch inside the die's lower left corner as the power grid script places it."""
    pitch, pad, strap = bump_plan(pdn_script)
    with open(sources_file, "rb") as channel:
        sources = tomllib.load(channel).get("power", {}).get("sources")
    if not sources:
        fail(f"{sources_file} has no [power] sources")
    bumps = {}
    for rail, points in sources.items():
        for layer, x, y in points:
            column = round((x - pitch / 2) / pitch)
            row = round((y - pitch / 2) / pitch)
            centre = (pitch / 2 + column * pitch, pitch / 2 + row * pitch)
            if abs(x - centre[0]) > pad / 2 + 1e-6 or abs(y - centre[1]) > pad / 2 + 1e-6:
                fail(f"{rail} source ({x}, {y}) in {sources_file} lies under no {pad:g} um pad of the {pitch:g} um array")
            bump = bumps.setdefault((row, column), {"row": row, "column": column, "x": centre[0], "y": centre[1],
                                                    "rail": rail, "points": []})
            if bump["rail"] != rail:
                fail(f"bump at ({centre[0]}, {centre[1]}) takes sources of both {bump['rail']} and {rail}")
            bump["points"].append((layer, x, y))
    for bump in bumps.values():
        bump["name"] = f"B{bump['row']}_{bump['column']}"
    return [bumps[key] for key in sorted(bumps)], {"pitch": pitch, "pad": pad, "strap": strap}


def read_ir_log(path):
    with open(path) as channel:
        text = channel.read()
    figures = {}
    for key, label, pattern in (
            ("power_w", "Total power", r"Total power\s*:\s*(\S+) W"),
            ("supply_v", "Supply voltage", r"Supply voltage\s*:\s*(\S+) V"),
            ("worst_v", "Worstcase voltage", r"Worstcase voltage\s*:\s*(\S+) V"),
            ("worst_drop_v", "Worstcase IR drop", r"Worstcase IR drop\s*:\s*(\S+) V"),
            ("average_drop_v", "Average IR drop", r"Average IR drop\s*:\s*(\S+) V"),
            ("percent", "Percentage drop", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.search(pattern, text)
        if match is None:
            fail(f"{path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def bump_currents(current_file, bumps, rail, source_width):
    """Current into the grid at each bump of a rail: the sum over the branches that leave the
    nodes under its source points. Every node of a rail lies below its sources (or above, for
    ground), so each such branch carries current away from the bump."""
    half = source_width / 2
    buckets = {}
    for index, bump in enumerate(bumps):
        if bump["rail"] != rail:
            continue
        for layer, x, y in bump["points"]:
            box = (x - half - 1e-4, y - half - 1e-4, x + half + 1e-4, y + half + 1e-4, index)
            for column in range(math.floor(box[0]), math.floor(box[2]) + 1):
                for row in range(math.floor(box[1]), math.floor(box[3]) + 1):
                    buckets.setdefault((layer, column, row), []).append(box)

    def bump_of(layer, x, y):
        for x0, y0, x1, y1, index in buckets.get((layer, math.floor(x), math.floor(y)), ()):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    node_bumps = {}
    currents = {}
    rows = 0
    with open(current_file, newline="") as channel:
        reader = csv.reader(channel)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[6].strip() != "Current":
            fail(f"{current_file} does not begin with the node, node and current columns")
        for fields in reader:
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = fields
            ends = []
            for key in ((layer0, x0, y0), (layer1, x1, y1)):
                if key not in node_bumps:
                    node_bumps[key] = bump_of(key[0], float(key[1]), float(key[2]))
                ends.append(node_bumps[key])
            if ends[0] == ends[1]:
                continue
            for end in ends:
                if end is not None:
                    currents[end] = currents.get(end, 0.0) + abs(float(current))
    if rows == 0:
        fail(f"{current_file} holds no branches")
    return currents

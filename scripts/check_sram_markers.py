#!/usr/bin/env python3
import argparse
import json
import re
import sys

# A marker may stand this far outside a pin, in nm
TOLERANCE_NM = 1


class Missing(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Missing(f"{path} cannot be read: {error}")


# Rules that the sign-off DRC fails on, from its report
def failed_rules(path):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Missing(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("drc")
    if not check or not check.get("items"):
        raise Missing(f"{path} has no drc check")
    rules = []
    for item in check["items"]:
        if item.get("status") == "error":
            raise Missing(f"{path}: drc item {item.get('name')} did not run ({item.get('text', '')})")
        match = re.fullmatch(r"rule/(\S+)", item.get("name", ""))
        if match and item.get("status") != "pass":
            rules.append(match[1])
        elif item.get("status") not in ("pass", None):
            raise Missing(f"{path}: drc item {item.get('name')} fails and names no rule")
    return rules


# Markers by rule, each a box in um
def read_markers(path):
    markers = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise Missing(f"{path} line {number} is not a rule and a box: {line}")
        try:
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise Missing(f"{path} line {number} is not a rule and a box: {line}")
        markers.setdefault(fields[0], []).append(box)
    return markers


# Pin rectangles of one macro by layer, and its size, in um
def read_macro(path, name):
    text = read_text(path)
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.MULTILINE | re.DOTALL)
    if body is None:
        raise Missing(f"{path} defines no macro {name}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body[1], re.MULTILINE)
    if size is None:
        raise Missing(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body[1], re.MULTILINE | re.DOTALL):
        layer = None
        for line in pin[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not pins:
        raise Missing(f"{path}: macro {name} has no pin shapes")
    return (float(size[1]), float(size[2])), pins


# Placements of a master in a DEF: (x, y, orientation) in um
def placements(path, master):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    if units is None:
        raise Missing(f"{path} gives no DEF units")
    scale = float(units[1])
    found = [(int(x) / scale, int(y) / scale, orientation) for x, y, orientation in re.findall(
        rf"^\s*-\s+\S+\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        text, re.MULTILINE)]
    if not found:
        raise Missing(f"{path} places no {master}")
    return found


def place_box(box, size, place):
    x, y, orientation = place
    width, height = size
    x0, y0, x1, y1 = box
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise Missing(f"orientation {orientation} is not handled")


def inside(marker, box, margin):
    return (marker[0] >= box[0] - margin and marker[1] >= box[1] - margin and
            marker[2] <= box[2] + margin and marker[3] <= box[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--violations", required=True, help="the top's DRC markers")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True, help="master of the hardened block")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", required=True, help="master of the SRAM")
    arguments = parser.parse_args()

    try:
        rules = failed_rules(arguments.report)
        markers = read_markers(arguments.violations)
        sram_size, sram_pins = read_macro(arguments.sram_lef, arguments.sram)
        blocks = placements(arguments.top_def, arguments.block)
        block_text = read_text(arguments.block_def)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block_text, re.MULTILINE)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", block_text, re.MULTILINE)
        if die is None or units is None:
            raise Missing(f"{arguments.block_def} gives no DIEAREA or units")
        block_size = (int(die[3]) / float(units[1]), int(die[4]) / float(units[1]))
        srams = placements(arguments.block_def, arguments.sram)
    except Missing as error:
        print(f"FAIL check_sram_markers: {error}")
        return 1

    if not rules:
        print("PASS check_sram_markers: the sign-off DRC fails on no rule")
        return 0

    # SRAM PINS IN THE TOP
    # Each pin shape is placed in its block, and the block in the top.
    margin = TOLERANCE_NM / 1000.0
    outside = []
    counted = []
    for rule in rules:
        layer = rule.split(".")[0]
        found = markers.get(rule, [])
        if not found:
            print(f"FAIL check_sram_markers: the report fails {rule}, and {arguments.violations} holds no marker of it")
            return 1
        pins = [place_box(place_box(pin, sram_size, sram), block_size, block)
                for block in blocks for sram in srams for pin in sram_pins.get(layer, [])]
        for marker in found:
            if not any(inside(marker, pin, margin) for pin in pins):
                outside.append((rule, marker))
        counted.append(f"{len(found)} of {rule}")
        print(f"{rule}: {len(found)} markers, {len(pins)} {arguments.sram} pin shapes on {layer} in the top")

    if outside:
        rule, box = outside[0]
        print(f"FAIL check_sram_markers: {len(outside)} markers lie off the SRAMs' pins, first {rule} at "
              f"({box[0]:.3f}, {box[1]:.3f})")
        return 1
    print(f"PASS check_sram_markers: every marker ({', '.join(counted)}) lies on a pin of a {arguments.sram} "
          f"inside a {arguments.block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

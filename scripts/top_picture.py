import argparse
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

BUMP_PLAN = {"VDD": 6, "VSS": 30, "VDD_SW": 24}
RAIL_COLOURS = {"VDD": 0xd62020, "VSS": 0x1f4fd0, "VDD_SW": 0x20a040}
DENSITY_BANDS = {10: ("cell area <10%", 0xd0d0d0), 30: ("<30%", 0xa0a0a0), 60: ("<60%", 0x686868),
                 100: (">=60%", 0x303030)}
DENSITY_BIN = 1.35  # um
DENSITY_ROWS = 3
CHARACTER_WIDTH = 7  # pixels of the view's default font


def fail(message):
    print(f"FAIL top picture: {message}")
    sys.exit(1)


# LAYOUT
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as channel:
            macros = re.findall(r"^MACRO (\S+)$.*?^\s*SIZE (\S+) BY (\S+) ;", channel.read(), re.M | re.S)
        sizes |= {name: (float(width), float(height)) for name, width, height in macros}
    return sizes


def read_def(path, sizes):
    units, die, section, net = None, None, None, None
    cells, slices, straps = [], [], {}
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as channel:
        for line in channel:
            words = line.split() or [""]
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(*(float(words[index]) / units for index in (2, 3, 6, 7)))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if name.startswith("FILLER") or master.startswith(("TAPCELL", "FILLER")):
                    continue
                if "(" not in words or master not in sizes:
                    fail(f"{name} in {path} is unplaced or its master {master} is in no LEF given")
                at = words.index("(")
                width, height = sizes[master][::-1] if words[at + 4] in ("E", "W", "FE", "FW") else sizes[master]
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                (slices if master == "rfc_slice" else cells).append((name, db.DBox(x, y, x + width, y + height)))
            elif section == "SPECIALNETS":
                net = words[1] if words[0] == "-" else net
                match = stripe.search(line)
                if match:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1, y1 = (start if end == "*" else int(end) for start, end in zip((x0, y0), match.group(4, 5)))
                    half = int(match.group(1)) / 2
                    straps.setdefault(net, []).append(db.DBox(x0, y0, x1, y1).enlarged(half, half) * (1 / units))
        else:
            fail(f"{path} ends before its special nets do")
    if die is None or not cells or len(slices) != 8 or not straps:
        fail(f"{path} gives die {die}, {len(cells)} cells, {len(slices)} slices and M9 straps of {sorted(straps)}")
    return die, cells, slices, straps


# BUMPS
def read_bumps(sources_file, pdn_script, straps):
    with open(pdn_script) as channel:
        text = channel.read()
    plan = [re.search(pattern, text, re.M) for pattern in
            (r"^set bump_pitch ([0-9.]+)$", r"^set bump_pad ([0-9.]+)$", r"set bump_x \[expr \{([0-9.]+) \+")]
    if None in plan:
        fail(f"{pdn_script} no longer sets the bump pitch, pad and origin as expected")
    pitch, pad, origin = (float(match.group(1)) for match in plan)
    with open(sources_file, "rb") as channel:
        sources = tomllib.load(channel).get("power", {}).get("sources", {})
    bumps = {}
    for rail, points in sources.items():
        for layer, x, y in points:
            centre = tuple(origin + round((value - origin) / pitch) * pitch for value in (x, y))
            if layer != "M9" or abs(x - centre[0]) > pad / 2 or abs(y - centre[1]) > pad / 2:
                fail(f"{rail} source {layer} ({x}, {y}) lies under no {pad:g} um pad of the {pitch:g} um array")
            if not any(strap.contains(db.DPoint(x, y)) for strap in straps.get(rail, [])):
                fail(f"{rail} source ({x}, {y}) lies on no M9 strap of {rail} in the layout")
            if bumps.setdefault(centre, rail) != rail:
                fail(f"bump at {centre} takes sources of both {bumps[centre]} and {rail}")
    counts = {rail: list(bumps.values()).count(rail) for rail in BUMP_PLAN}
    if len(bumps) != sum(BUMP_PLAN.values()) or counts != BUMP_PLAN:
        fail(f"{sources_file} gives {len(bumps)} bumps {counts}, not {sum(BUMP_PLAN.values())} {BUMP_PLAN}")
    return bumps, pad, counts


# DRAWING
def draw(arguments, die, cells, slices, bumps, pad, counts):
    styles = {"slice": (0xf0e2b8, True)} | {limit: (colour, True) for limit, (text, colour) in DENSITY_BANDS.items()}
    styles |= {"outline": (0xa08850, False), "die": (0x000000, False)}
    styles |= {rail: (colour, True) for rail, colour in RAIL_COLOURS.items()} | {"text": (0x000000, True)}
    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}

    def label(text, x, y, align=db.HAlign.HAlignLeft):
        text = db.DText(text, db.DTrans(x, y))
        text.halign, text.valign = align, db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    for name, box in slices:
        top.shapes(layers["slice"]).insert(box)
        top.shapes(layers["outline"]).insert(box)
        label(name, box.center().x, box.center().y, db.HAlign.HAlignCenter)
    top.shapes(layers["die"]).insert(die)
    for (x, y), rail in bumps.items():
        top.shapes(layers[rail]).insert(db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))

    # Cell area in bins one row high, averaged over the rows around each
    row_height = min(box.height() for name, box in cells)
    area = {}
    for name, box in cells:
        row = round(box.bottom / row_height)
        for column in range(int(box.left // DENSITY_BIN), int(box.right // DENSITY_BIN) + 1):
            overlap = max(0.0, min(box.right, (column + 1) * DENSITY_BIN) - max(box.left, column * DENSITY_BIN))
            for shift in range(-(DENSITY_ROWS // 2), DENSITY_ROWS // 2 + 1):
                area[column, row + shift] = area.get((column, row + shift), 0.0) + overlap * box.height() / DENSITY_ROWS
    for (column, row), cell_area in area.items():
        share = 100 * cell_area / (DENSITY_BIN * row_height)
        limit = min([limit for limit in DENSITY_BANDS if share < limit] or [max(DENSITY_BANDS)])
        box = db.DBox(column * DENSITY_BIN, row * row_height, (column + 1) * DENSITY_BIN, (row + 1) * row_height)
        top.shapes(layers[limit]).insert(box)

    # LEGEND
    frame = db.DBox(die.left - 4, die.bottom - 4, die.right + 4, die.top + 16)
    pixel = frame.width() / arguments.width
    key_y = die.top + 8
    label(arguments.title or os.path.relpath(arguments.def_file), die.left, key_y)
    keys = [("slice", "rfc_slice")] + [(limit, text) for limit, (text, colour) in DENSITY_BANDS.items()]
    keys += [(rail, f"{rail} {counts[rail]} bumps") for rail in BUMP_PLAN]
    key_x = die.right - pixel * sum(30 + CHARACTER_WIDTH * len(text) for layer, text in keys)
    for layer, text in keys:
        top.shapes(layers[layer]).insert(db.DBox(key_x, key_y - 5 * pixel, key_x + 10 * pixel, key_y + 5 * pixel))
        label(text, key_x + 14 * pixel, key_y)
        key_x += pixel * (30 + CHARACTER_WIDTH * len(text))

    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-color": "#000000",
                       "text-font": "0"}.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, (colour, filled)) in enumerate(styles.items(), 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = 0xffffff if name == "text" else colour  # white hides the text origin marks
        properties.dither_pattern = 0 if filled else 1
        properties.width = 0 if filled else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    image_height = round(frame.height() / pixel)
    view.save_image_with_options(arguments.output, arguments.width, image_height, 0, 3, 0, frame, False)
    return image_height


def main():
    parser = argparse.ArgumentParser(description="Draws the routed top: slices, standard cell density and bumps.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="power source points that the power grid script wrote")
    parser.add_argument("--pdn", default="flow/rfc_top/pdn.tcl", help="power grid script with the bump array")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and the slice's sizes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title")
    arguments = parser.parse_args()
    die, cells, slices, straps = read_def(arguments.def_file, read_sizes(arguments.lef))
    bumps, pad, counts = read_bumps(arguments.sources, arguments.pdn, straps)
    image_height = draw(arguments, die, cells, slices, bumps, pad, counts)
    print(f"top picture: {len(bumps)} bumps {counts}, {len(cells)} cells, "
          f"{arguments.output} {arguments.width} x {image_height}")


if __name__ == "__main__":
    main()

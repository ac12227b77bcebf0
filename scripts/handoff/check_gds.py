import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks a streamed GDS against the DEF it was streamed from.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=COUNT:DEF",
                        help="a hardened block that the top must hold COUNT times, with the DEF of its own layout")
    return parser.parse_args()


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


def def_facts(path):
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if units is None or die is None or section is None:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    width, height = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    masters = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE):
        masters[master] = masters.get(master, 0) + 1
    if sum(masters.values()) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {sum(masters.values())}")
    return width, height, masters


def cell_instances(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def compare_instances(layout, cell, masters, source):
    counts = cell_instances(layout, cell)
    for master, count in sorted(masters.items()):
        if counts.get(master, 0) != count:
            fail(f"cell {cell.name} holds {counts.get(master, 0)} instances of {master}, {source} places {count}")
    return sum(masters.values())


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has the top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    width, height, masters = def_facts(arguments.def_file)
    placed = compare_instances(layout, top, masters, arguments.def_file)
    box = top.dbbox()
    if box.left > 1e-3 or box.bottom > 1e-3 or box.right < width - 1e-3 or box.top < height - 1e-3:
        fail(f"{arguments.top} spans {box}, which does not cover the die of {width:.3f} x {height:.3f} um")
    print(f"gds: {arguments.top} holds the {placed} components of {os.path.relpath(arguments.def_file)} as cell instances, "
          f"die {width:.3f} x {height:.3f} um, layout extent {box.width():.3f} x {box.height():.3f} um")

    # HARDENED BLOCKS
    for entry in arguments.block:
        match = re.fullmatch(r"([^=]+)=(\d+):(.+)", entry)
        if match is None:
            fail(f"--block {entry} is not CELL=COUNT:DEF")
        name, count, block_def = match.group(1), int(match.group(2)), match.group(3)
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.gds} holds no cell {name}")
        found = cell_instances(layout, top).get(name, 0)
        if found != count:
            fail(f"{arguments.top} holds {found} instances of {name}, not {count}")
        block_width, block_height, block_masters = def_facts(block_def)
        block_placed = compare_instances(layout, cell, block_masters, block_def)
        print(f"gds: {name} placed {found} times, and its cell holds the {block_placed} components of {os.path.relpath(block_def)}, "
              f"{block_width:.3f} x {block_height:.3f} um")

    print(f"PASS gds: {os.path.relpath(arguments.gds)}")


if __name__ == "__main__":
    main()

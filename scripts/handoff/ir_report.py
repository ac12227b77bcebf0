import argparse
import csv
import os
import re
import sys
import time

from bumps import bump_currents, read_bumps, read_ir_log
from heat_map import render

BIN_UM = 2.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Reports the static drop of each rail in one state of the supplies, with maps.")
    parser.add_argument("--state", required=True)
    parser.add_argument("--ir-dir", required=True, help="folder of the analysis, one log and voltage file a rail")
    parser.add_argument("--stem", required=True, help="file stem of a rail in that folder, with {rail}")
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--currents", action="store_true", help="also give each bump's current from the branch currents")
    parser.add_argument("--sources", required=True, help="power source points of the bumps")
    parser.add_argument("--pdn", required=True, help="power grid script with the bump pitch and pad")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, metavar="MASTER:DEF", help="a hardened block, drawn as its outline")
    parser.add_argument("--label", required=True, help="names the analysis in the report and on each map")
    parser.add_argument("--output-dir", required=True)
    return parser.parse_args()


def fail(message):
    print(f"FAIL ir: {message}")
    sys.exit(1)


def die_and_blocks(top_def, master, block_def):
    with open(block_def) as channel:
        for line in channel:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                block_size = (int(match.group(3)) - int(match.group(1)), int(match.group(4)) - int(match.group(2)))
                break
        else:
            fail(f"{block_def} has no DIEAREA")
    die, scale, blocks = None, None, {}
    with open(top_def) as channel:
        for line in channel:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                scale = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(rf"\s*-\s+(\S+)\s+{re.escape(master)}\s.*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if match.group(4) not in ("N", "FN", "S", "FS"):
                    fail(f"{match.group(1)} is placed {match.group(4)}, which turns its outline")
                x, y = int(match.group(2)), int(match.group(3))
                blocks[match.group(1)] = (x, y, x + block_size[0], y + block_size[1])
            if line.startswith("END COMPONENTS"):
                break
    if die is None or scale is None or not blocks:
        fail(f"{top_def} gives no UNITS, DIEAREA or placed {master}")
    return (tuple(value / scale for value in die),
            {name: tuple(value / scale for value in box) for name, box in blocks.items()})


def instance_drops(path, supply, ground):
    rows = []
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel)
        wanted = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(wanted)}")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            rows.append((row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]), drop))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.output_dir, exist_ok=True)
    master, block_def = arguments.block.split(":", 1)
    die, blocks = die_and_blocks(arguments.top_def, master, block_def)
    bumps, plan = read_bumps(arguments.sources, arguments.pdn)
    half = plan["pad"] / 2

    analysed = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(
        os.path.join(arguments.ir_dir, arguments.stem.format(rail=arguments.rails[0]) + ".log"))))
    label = f"{arguments.label}, analysed {analysed} UTC"
    lines = [f"Static drop in {arguments.state}, from {label}.",
             "Drop is the fall of a supply, or the rise of the ground, at the cells' supply pins.", ""]
    header = ("rail", "power (mW)", "supply (V)", "worst (mV)", "worst (%)", "average (mV)", "worst pin", "at (um)")
    table = [header]
    bump_rows = []
    notes = []
    rail_supply = None
    for rail in arguments.rails:
        stem = os.path.join(arguments.ir_dir, arguments.stem.format(rail=rail))
        for suffix in (".log", ".voltage.csv") + ((".current.csv",) if arguments.currents else ()):
            if not os.path.isfile(stem + suffix):
                fail(f"{stem + suffix} is missing")
        figures = read_ir_log(stem + ".log")
        ground = rail in arguments.ground
        if not ground:
            rail_supply = figures["supply_v"]
        elif rail_supply is None:
            fail(f"the ground {rail} comes before any supply in --rails")
        drops = instance_drops(stem + ".voltage.csv", figures["supply_v"], ground)
        worst = max(drops, key=lambda row: row[4])
        table.append((rail, f"{figures['power_w'] * 1e3:.2f}", f"{figures['supply_v']:.2f}",
                      f"{figures['worst_drop_v'] * 1e3:.2f}", f"{figures['percent']:.2f}",
                      f"{figures['average_drop_v'] * 1e3:.2f}", f"{worst[0]}/{worst[1]} {worst[4] * 1e3:.2f} mV",
                      f"{worst[2]:.1f}, {worst[3]:.1f}"))

        # BUMPS
        mine = [bump for bump in bumps if bump["rail"] == rail]
        if not mine:
            fail(f"{arguments.sources} gives {rail} no bump")
        if arguments.currents:
            currents = bump_currents(stem + ".current.csv", bumps, rail, plan["strap"])
            total = sum(currents.values())
            expected = figures["power_w"] / rail_supply
            if expected > 0 and abs(total - expected) > 0.01 * expected:
                fail(f"the bumps of {rail} carry {total * 1e3:.2f} mA, the analysis draws {expected * 1e3:.2f} mA "
                     f"({figures['power_w'] * 1e3:.2f} mW at {rail_supply:.2f} V); the bump list does not "
                     f"match the analysed sources")
            for index, bump in enumerate(bumps):
                if bump["rail"] == rail:
                    bump_rows.append((bump, currents.get(index, 0.0)))
            values = [currents.get(index, 0.0) * 1e3 for index, bump in enumerate(bumps) if bump["rail"] == rail]
            notes.append(f"{rail}: {len(mine)} bumps carry {total * 1e3:.2f} mA against {expected * 1e3:.2f} mA drawn, "
                         f"{min(values):.2f} to {max(values):.2f} mA a bump")

        # MAP
        cells = {}
        block_values = []
        for instance, terminal, x, y, drop in drops:
            if instance in blocks:
                block_values.append((*blocks[instance], drop * 1e3))
                continue
            key = (int((x - die[0]) // BIN_UM), int((y - die[1]) // BIN_UM))
            cells[key] = max(cells.get(key, drop), drop)
        values = block_values + [(die[0] + column * BIN_UM, die[1] + row * BIN_UM, die[0] + (column + 1) * BIN_UM,
                                  die[1] + (row + 1) * BIN_UM, drop * 1e3) for (column, row), drop in cells.items()]
        marks = [(bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half) for bump in mine]
        title = [f"rfc_top {rail} {'rise' if ground else 'drop'} in {arguments.state}: worst {figures['worst_drop_v'] * 1e3:.2f} mV "
                 f"({figures['percent']:.2f}% of {rail_supply:.2f} V) at {figures['power_w'] * 1e3:.2f} mW",
                 f"from {label}; squares are the {rail} bumps, "
                 + ("each slice shows the value at its supply pin" if block_values else "outlines the slices")]
        picture = os.path.join(arguments.output_dir, f"{arguments.state}.{rail}.png")
        render(picture, die, values, list(blocks.values()), marks, title)
        print(f"ir: {arguments.state} {rail} worst {figures['worst_drop_v'] * 1e3:.2f} mV, map in {picture}")

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    if arguments.currents:
        path = os.path.join(arguments.output_dir, f"{arguments.state}.bumps.tsv")
        with open(path, "w") as channel:
            channel.write(f"# bump currents in {arguments.state}, from {label}\n")
            channel.write("bump\trail\tx_um\ty_um\tcurrent_mA\n")
            for bump, current in sorted(bump_rows, key=lambda item: item[0]["name"]):
                channel.write(f"{bump['name']}\t{bump['rail']}\t{bump['x']:.3f}\t{bump['y']:.3f}\t{current * 1e3:.3f}\n")
        lines += ["", "Bump currents (each bump's in " + os.path.basename(path) + "):"] + [f"- {note}" for note in notes]
    else:
        lines += ["", "Bump currents: not given, since this analysis writes no branch currents."]
    report = os.path.join(arguments.output_dir, f"{arguments.state}.txt")
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

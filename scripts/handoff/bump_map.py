import argparse
import csv
import os
import sys

from bumps import read_bumps


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes the bump map: each bump's rail, place and current at the workload.")
    parser.add_argument("--sources", required=True, help="power source points that the sign-off analysis fed")
    parser.add_argument("--flow-sources", help="the same list as the power grid script last wrote it, compared with --sources")
    parser.add_argument("--pdn", required=True, help="power grid script with the bump pitch and pad")
    parser.add_argument("--currents", required=True, help="bump currents of the workload")
    parser.add_argument("--table", required=True)
    parser.add_argument("--map", required=True)
    return parser.parse_args()


def fail(message):
    print(f"FAIL bumps: {message}")
    sys.exit(1)


def main():
    arguments = parse_arguments()
    bumps, plan = read_bumps(arguments.sources, arguments.pdn)
    currents = {}
    with open(arguments.currents, newline="") as channel:
        rows = [line for line in channel if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        currents[row["bump"]] = (row["rail"], float(row["current_mA"]))
    for bump in bumps:
        if bump["name"] not in currents:
            fail(f"{arguments.currents} gives no current for bump {bump['name']}")
        if currents[bump["name"]][0] != bump["rail"]:
            fail(f"bump {bump['name']} is {bump['rail']} in {arguments.sources} and {currents[bump['name']][0]} in {arguments.currents}")
    if len(currents) != len(bumps):
        fail(f"{arguments.currents} gives {len(currents)} bumps, {arguments.sources} {len(bumps)}")

    with open(arguments.table, "w") as channel:
        channel.write(f"# {len(bumps)} bumps of {plan['pad']:g} um on a {plan['pitch']:g} um array, from {arguments.sources}; "
                      f"currents at the workload from {arguments.currents}\n")
        channel.write("bump\trow\tcolumn\trail\tx_um\ty_um\tsource_points\tcurrent_mA\n")
        for bump in bumps:
            channel.write(f"{bump['name']}\t{bump['row']}\t{bump['column']}\t{bump['rail']}\t{bump['x']:.3f}\t"
                          f"{bump['y']:.3f}\t{len(bump['points'])}\t{currents[bump['name']][1]:.3f}\n")

    # MAP
    rows = sorted({bump["row"] for bump in bumps}, reverse=True)
    columns = sorted({bump["column"] for bump in bumps})
    at = {(bump["row"], bump["column"]): bump for bump in bumps}
    lines = [f"Bump map, north at the top: rail and current at the workload (mA) of each bump, from {arguments.sources}.", ""]
    lines.append("y \\ x (um)  " + "".join(f"{plan['pitch'] / 2 + column * plan['pitch']:>12.0f}" for column in columns))
    for row in rows:
        y = plan["pitch"] / 2 + row * plan["pitch"]
        cells = []
        for column in columns:
            bump = at.get((row, column))
            cells.append(f"{bump['rail']:>7} {currents[bump['name']][1]:4.1f}" if bump else f"{'-':>12}")
        lines.append(f"{y:>10.0f}  " + "".join(f"{cell:>12}" for cell in cells))
    lines.append("")
    for rail in sorted({bump["rail"] for bump in bumps}):
        mine = [currents[bump["name"]][1] for bump in bumps if bump["rail"] == rail]
        lines.append(f"{rail}: {len(mine)} bumps, {sum(mine):.2f} mA in all, {min(mine):.2f} to {max(mine):.2f} mA a bump")
    if arguments.flow_sources:
        with open(arguments.flow_sources) as flow, open(arguments.sources) as used:
            same = [line for line in flow if not line.startswith("#")] == [line for line in used if not line.startswith("#")]
        lines.append("")
        lines.append(f"{os.path.relpath(arguments.flow_sources)} {'lists the same points' if same else 'differs from this list'}"
                     f"{'' if same else '; the map follows the list that the sign-off configuration includes'}.")
    with open(arguments.map, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

import argparse
import re
import sys

GROUP_NAMES = {"ingest": "ingest", "axi": "AXI", "status": "status", "register": "register"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Sets the port timing of a block's model beside that of its extracted layout, by port group.")
    parser.add_argument("--ports-sdc", required=True, help="constraints that name the port groups")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=LAYOUT_TSV:MODEL_TSV")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"FAIL ports: {message}")
    sys.exit(1)


def port_groups(path):
    with open(path) as channel:
        text = channel.read()
    groups = {}
    for name, side, patterns in re.findall(r"^set (\w+)_(inputs|outputs) \[get_ports \{(.*?)\}\]", text, re.MULTILINE | re.DOTALL):
        if name not in GROUP_NAMES:
            continue
        for pattern in patterns.split():
            expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
            groups.setdefault(GROUP_NAMES[name], []).append(re.compile(expression + "$"))
    missing = [group for group in GROUP_NAMES.values() if group not in groups]
    if missing:
        fail(f"{path} names no ports for {', '.join(missing)}")
    return groups


def read_timing(path):
    ports = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                continue
            if fields[0] != "port" or len(fields) != 5:
                fail(f"{path}:{number} is not a port line")
            ports[fields[1]] = (fields[2], slack(fields[3], path, number), slack(fields[4], path, number))
    if not ports:
        fail(f"{path} holds no ports")
    return ports


def slack(text, path, number):
    if text == "INF":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{number} has the slack {text}")
    return None if abs(value) > 1e20 else value


def main():
    arguments = parse_arguments()
    groups = port_groups(arguments.ports_sdc)
    corners = []
    worst = {}
    counts = {}
    for entry in arguments.corner:
        match = re.fullmatch(r"([^=]+)=([^:]+):(.+)", entry)
        if match is None:
            fail(f"--corner {entry} is not NAME=LAYOUT_TSV:MODEL_TSV")
        corner, layout_path, model_path = match.groups()
        corners.append(corner)
        layout, model = read_timing(layout_path), read_timing(model_path)
        if set(layout) != set(model):
            fail(f"{corner}: the layout and the model differ in their ports, for example "
                 f"{sorted(set(layout) ^ set(model))[0]}")
        for group, expressions in groups.items():
            members = sorted(port for port in layout if any(expression.match(port) for expression in expressions))
            if not members:
                fail(f"{corner}: no port of the layout belongs to the {group} group")
            for port in members:
                direction = layout[port][0]
                counts[(group, direction)] = len([member for member in members if layout[member][0] == direction])
                for check, index in (("setup", 1), ("hold", 2)):
                    ours, theirs = layout[port][index], model[port][index]
                    if (ours is None) != (theirs is None):
                        fail(f"{corner}: {port} has a {check} check in only one of the layout "
                             f"({'none' if ours is None else f'{ours:.1f} ps'}) and the model "
                             f"({'none' if theirs is None else f'{theirs:.1f} ps'})")
                    if ours is None:
                        continue
                    key = (group, direction, corner, check)
                    if key not in worst or abs(theirs - ours) > abs(worst[key][0]):
                        worst[key] = (theirs - ours, port)

    rows = [["group", "ports"] + [f"{corner} {check}" for corner in corners for check in ("setup", "hold")]]
    places = []
    for group in groups:
        for direction in ("input", "output"):
            if (group, direction) not in counts:
                continue
            row = [group, f"{counts[(group, direction)]} {direction}s"]
            for corner in corners:
                for check in ("setup", "hold"):
                    found = worst.get((group, direction, corner, check))
                    row.append(("0.0" if abs(found[0]) < 0.05 else f"{found[0]:+.1f}") if found else "-")
            rows.append(row)
            largest = max((value for key, value in worst.items() if key[:2] == (group, direction)),
                          key=lambda value: abs(value[0]), default=None)
            if largest:
                places.append(f"- {group} {direction}s: {largest[1]}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["Largest difference of port slack, model less layout, in ps, in each port group of func_on.",
             "Each port is timed against its own clock with no external delay, derating or uncertainty, the outputs",
             "with the constraints' load. A positive figure is a model more optimistic than the layout.",
             "The model gives each output one clock-to-output delay, the latest, so its output hold slack",
             "exceeds the layout's by the spread between the earliest and the latest arrival.",
             ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["", "Port with the largest difference of each row, at any corner and check:"] + places
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

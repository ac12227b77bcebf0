import argparse
import csv
import os
import re
import sys

EDGES = ("north", "east", "south", "west")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes a pin table for each edge of a layout and checks the neighbours' pin orders.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", action="append", default=[], help="a neighbour's port list, which must run west to east on the north edge")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--design", required=True)
    return parser.parse_args()


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


def read_pins(path):
    lines = []
    with open(path) as channel:
        for line in channel:
            lines.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(lines)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if units is None or die is None or section is None:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = [int(value) for value in die.groups()]

    pins = []
    entries = re.split(r"^\s*-\s+", section.group(2), flags=re.MULTILINE)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if direction is None or len(layers) != 1 or len(places) != 1:
            fail(f"pin {name} in {path} has not one direction, one shape and one place")
        layer, *offsets = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            fail(f"pin {name} in {path} is placed {orientation}; only N is read")
        x0, y0, x1, y1 = (int(offsets[0]) + int(x), int(offsets[1]) + int(y), int(offsets[2]) + int(x), int(offsets[3]) + int(y))
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer, "box": (x0, y0, x1, y1)})
    return scale, die_box, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("north", y1 == die[3]), ("east", x1 == die[2]), ("south", y0 == die[1]),
                                       ("west", x0 == die[0])) if hit]
    return touching


def expand_bits(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match is None:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_port_list(path):
    ports = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                fail(f"{path}:{number} is not a neighbour port and one of ours")
            theirs, ours = expand_bits(fields[0]), expand_bits(fields[1])
            if len(theirs) != len(ours):
                fail(f"{path}:{number} pairs {fields[0]} with {fields[1]} of another width")
            ports += ours
    if not ports:
        fail(f"{path} lists no ports")
    return ports


def main():
    arguments = parse_arguments()
    scale, die, pins = read_pins(arguments.def_file)

    # EDGES
    tables = {edge: [] for edge in EDGES}
    for pin in pins:
        edges = edge_of(pin["box"], die)
        if len(edges) != 1:
            fail(f"pin {pin['name']} touches the edges {edges or 'none'}")
        edge = edges[0]
        x0, y0, x1, y1 = pin["box"]
        along = (x0 + x1) / 2 - die[0] if edge in ("north", "south") else (y0 + y1) / 2 - die[1]
        tables[edge].append(dict(pin, position=along / scale))

    os.makedirs(arguments.output_dir, exist_ok=True)
    for edge in EDGES:
        rows = sorted(tables[edge], key=lambda pin: pin["position"])
        for order, pin in enumerate(rows, 1):
            pin["order"] = order
        start = "west" if edge in ("north", "south") else "south"
        path = os.path.join(arguments.output_dir, f"{edge}.csv")
        with open(path, "w", newline="") as channel:
            writer = csv.writer(channel)
            writer.writerow(["order", "port", "direction", "layer", f"position_from_{start}_um"])
            for pin in rows:
                writer.writerow([pin["order"], pin["name"], pin["direction"], pin["layer"], f"{pin['position']:.3f}"])
        print(f"pins: {edge} edge of {arguments.design}, {len(rows)} pins from the {start} end, in {os.path.basename(path)}")

    # NEIGHBOUR ORDERS
    north = {pin["name"]: pin for pin in tables["north"]}
    failures = []
    for path in arguments.ports:
        ports = read_port_list(path)
        missing = [port for port in ports if port not in north]
        if missing:
            failures.append(f"{path}: {len(missing)} ports not on the north edge, first {missing[0]}")
            continue
        orders = [north[port]["order"] for port in ports]
        for before, after, port in zip(orders, orders[1:], ports[1:]):
            if after <= before:
                failures.append(f"{path}: {port} is at order {after}, not east of the port before it at order {before}")
                break
        foreign = [pin["name"] for pin in tables["north"] if min(orders) < pin["order"] < max(orders) and pin["name"] not in ports]
        if foreign:
            failures.append(f"{path}: {len(foreign)} other pins lie inside its span, first {foreign[0]}")
        first, last = north[ports[0]], north[ports[-1]]
        print(f"pins: {os.path.basename(path)} {len(ports)} ports in its order on the north edge, "
              f"{first['position']:.3f} to {last['position']:.3f} um")
    for failure in failures:
        print(f"pins: {failure}")
    if failures:
        fail(f"{len(failures)} neighbour orders broken")
    print(f"PASS pins: {len(pins)} signal pins on their edges, {len(arguments.ports)} neighbour orders kept")


if __name__ == "__main__":
    main()

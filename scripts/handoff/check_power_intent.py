import argparse
import csv
import fnmatch
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks that the power-aware netlists and the grid of both levels follow the UPF.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top", required=True, help="the top's power-aware netlist")
    parser.add_argument("--top-def", required=True, help="the top's final layout, whose special nets are the grid")
    parser.add_argument("--block", required=True, metavar="NETLIST:DEF", help="the switched partition's power-aware netlist and layout")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and block views with the supply pins of each cell")
    parser.add_argument("--clamp-cells", required=True, help="pattern of the cells that may clamp a partition output")
    parser.add_argument("--grid-voltages", action="append", default=[], metavar="RAIL=CSV",
                        help="instance voltages from the analysis of one rail's grid")
    return parser.parse_args()


FAILURES = []


def fail(message):
    FAILURES.append(message)


def give_up(message):
    print(f"FAIL supplies: {message}")
    sys.exit(1)


# UPF
def upf_commands(path):
    with open(path) as channel:
        text = channel.read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words, word, depth = [], "", 0
        for character in line:
            if character == "{":
                if depth:
                    word += character
                depth += 1
            elif character == "}":
                depth -= 1
                if depth:
                    word += character
            elif character.isspace() and depth == 0:
                if word:
                    words.append(word)
                word = ""
            else:
                word += character
        if depth:
            give_up(f"{path}: unbalanced braces in '{line[:60]}'")
        if word:
            words.append(word)
        commands.append(words)
    return commands


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def read_upf(path):
    domains, isolation = {}, {}
    for words in upf_commands(path):
        command = words[0]
        if command == "create_power_domain":
            elements = option(words, "-elements")
            domains[words[1]] = {"elements": elements.split() if elements else None,
                                 "scope": "-include_scope" in words}
        elif command == "set_domain_supply_net":
            if words[1] not in domains:
                give_up(f"{path} gives supplies to the unknown domain {words[1]}")
            domains[words[1]]["power"] = option(words, "-primary_power_net")
            domains[words[1]]["ground"] = option(words, "-primary_ground_net")
        elif command == "set_isolation":
            elements = option(words, "-elements")
            domain = option(words, "-domain")
            for element in (elements.split() if elements else domains.get(domain, {}).get("elements") or []):
                isolation[element] = {"power": option(words, "-isolation_power_net"),
                                      "ground": option(words, "-isolation_ground_net"),
                                      "signal": option(words, "-isolation_signal"),
                                      "location": option(words, "-location")}
    scoped = [name for name, domain in domains.items() if domain["scope"]]
    switched = [name for name, domain in domains.items() if domain["elements"]]
    if len(scoped) != 1 or not switched:
        give_up(f"{path} has not one domain of the whole scope and at least one of named elements")
    for name, domain in domains.items():
        if not domain.get("power") or not domain.get("ground"):
            give_up(f"{path} gives domain {name} no primary power and ground")
    return domains, scoped[0], isolation


# VIEWS
def supply_pins(paths):
    masters = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.MULTILINE | re.DOTALL):
                use = re.search(r"USE (\w+) ;", pin_body)
                direction = re.search(r"DIRECTION (\w+) ;", pin_body)
                pins[pin] = ((use.group(1) if use else "SIGNAL"), (direction.group(1) if direction else "INOUT"))
            masters[name] = pins
    if not masters:
        give_up("no cell views were read")
    return masters


# NETLIST
def read_netlist(path, module):
    with open(path) as channel:
        text = channel.read()
    body = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if body is None:
        give_up(f"{path} has no module {module}")
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", body.group(2), re.MULTILINE))
    instances = {}
    for statement in body.group(2).split(";\n"):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if match is None or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                # A bus is joined as a concatenation, most significant bit first.
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net.strip()
        instances[match.group(2).strip()] = (match.group(1), connections)
    if not instances:
        give_up(f"{path} holds no instances in {module}")
    return ports, instances


def trace_register(net, drivers, instances):
    """Follows a net back through buffers and inverters to the cell that drives it, and counts
    the inversions on the way, a QN output among them."""
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return (f"net {net}", inversions)
        name, master, pin = driver
        if pin == "QN":
            inversions += 1
        if not re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master):
            return (name, inversions)
        if re.match(r"(INV|CKINV)", master):
            inversions += 1
        inputs = [other for other in instances[name][1] if other == "A"]
        if len(inputs) != 1:
            return (name, inversions)
        net = instances[name][1]["A"]
    return (f"net {net}", inversions)


def register_name(instance):
    return instance.lstrip("\\").split("$")[0].replace("\\", "")


def component_count(def_path):
    with open(def_path) as channel:
        for line in channel:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    give_up(f"{def_path} has no COMPONENTS section")


def special_connections(def_path):
    """The instance pins that each special net of the layout names."""
    nets = {}
    current = None
    in_section = False
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("SPECIALNETS"):
                in_section = True
                continue
            if not in_section:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)\s", line)
            if start:
                current = start.group(1)
                nets[current] = {"pins": set(), "open": True}
            if current and nets[current]["open"]:
                head = line.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current]["pins"].add((instance, pin))
                if "+" in line or ";" in line:
                    nets[current]["open"] = False
    if not nets:
        give_up(f"{def_path} has no special nets")
    return nets


def main():
    arguments = parse_arguments()
    domains, scope, isolation = read_upf(arguments.upf)
    masters = supply_pins(arguments.lef)
    partitions = {element: name for name, domain in domains.items() if domain["elements"] for element in domain["elements"]}
    top_power, top_ground = domains[scope]["power"], domains[scope]["ground"]

    # TOP NETLIST
    ports, instances = read_netlist(arguments.top, "rfc_top")
    for net in sorted({domain[key] for domain in domains.values() for key in ("power", "ground")}):
        if net not in ports:
            fail(f"{arguments.top} has no supply port {net}")
    expected = component_count(arguments.top_def)
    if len(instances) != expected:
        fail(f"{arguments.top} holds {len(instances)} instances, the layout {expected}")
    counts = {}
    block_master = None
    for name, (master, connections) in instances.items():
        if master not in masters:
            fail(f"{name} is a {master}, which no view describes")
            continue
        plain = name.lstrip("\\")
        if plain in partitions:
            domain = domains[partitions[plain]]
            block_master = master
        else:
            domain = domains[scope]
        for pin, (use, direction) in masters[master].items():
            if use not in ("POWER", "GROUND"):
                continue
            wanted = domain["power"] if use == "POWER" else domain["ground"]
            actual = connections.get(pin, "nothing")
            if actual != wanted:
                fail(f"{name}/{pin} is on {actual}, the UPF puts it on {wanted}")
            counts[actual] = counts.get(actual, 0) + 1
    for element in partitions:
        if element not in instances and "\\" + element not in instances:
            fail(f"{element} of the UPF is not in {arguments.top}")

    # CLAMPS
    # Every reader of a partition output is a clamp cell on the supplies of its isolation
    # strategy, and its other input follows the strategy's isolation signal through buffers and
    # an even number of inversions back to the register of that name.
    readers, drivers = {}, {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            use, direction = masters.get(master, {}).get(pin, ("SIGNAL", "INOUT"))
            if use != "SIGNAL":
                continue
            if direction == "OUTPUT":
                drivers[net] = (name, master, pin)
            else:
                readers.setdefault(net, []).append((name, master, pin))
    clamps = 0
    for element in partitions:
        strategy = isolation.get(element)
        if strategy is None:
            fail(f"{element} has no isolation strategy in {arguments.upf}")
            continue
        master, connections = instances.get(element) or instances.get("\\" + element)
        sources = set()
        for pin, (use, direction) in masters[master].items():
            if use != "SIGNAL" or direction != "OUTPUT":
                continue
            net = connections.get(pin)
            if net is None:
                fail(f"{element}/{pin} is not connected")
                continue
            clamp_readers = [reader for reader in readers.get(net, []) if reader[0] not in (element, "\\" + element)]
            if len(clamp_readers) != 1 or net in ports:
                fail(f"{element}/{pin} drives {len(clamp_readers)} cells{' and a port' if net in ports else ''}, not one clamp")
                continue
            clamp, clamp_master, clamp_pin = clamp_readers[0]
            if not fnmatch.fnmatchcase(clamp_master, arguments.clamp_cells):
                fail(f"{element}/{pin} drives {clamp}, a {clamp_master}, not a clamp cell")
                continue
            clamps += 1
            for supply_pin, (use, _) in masters[clamp_master].items():
                if use in ("POWER", "GROUND"):
                    wanted = strategy["power"] if use == "POWER" else strategy["ground"]
                    if instances[clamp][1].get(supply_pin) != wanted:
                        fail(f"clamp {clamp} of {element}/{pin} is on {instances[clamp][1].get(supply_pin)}, "
                             f"its isolation strategy on {wanted}")
            enables = [(other, net) for other, net in instances[clamp][1].items()
                       if other != clamp_pin and masters[clamp_master].get(other, ("", ""))[0] == "SIGNAL"
                       and masters[clamp_master][other][1] == "INPUT"]
            if len(enables) != 1:
                fail(f"clamp {clamp} of {element}/{pin} has {len(enables)} other inputs")
                continue
            source, inversions = trace_register(enables[0][1], drivers, instances)
            sources.add(source)
            if inversions % 2:
                fail(f"clamp {clamp} of {element}/{pin} sees its enable inverted")
        wanted = strategy["signal"].replace("/", ".") if strategy["signal"] else None
        if len(sources) != 1 or wanted is None or register_name(next(iter(sources))) != wanted:
            fail(f"the clamps of {element} are enabled from {sorted(sources)[:3]}, the UPF names {wanted}")

    # PARTITION NETLIST
    block_netlist, block_def = arguments.block.split(":", 1)
    block_ports, block_instances = read_netlist(block_netlist, block_master or "rfc_slice")
    supply_ports = [pin for pin, (use, _) in masters[block_master].items() if use in ("POWER", "GROUND")]
    for pin in supply_ports:
        if pin not in block_ports:
            fail(f"{block_netlist} has no supply port {pin}")
    expected = component_count(block_def)
    if len(block_instances) != expected:
        fail(f"{block_netlist} holds {len(block_instances)} instances, its layout {expected}")
    block_counts = {}
    for name, (master, connections) in block_instances.items():
        if master not in masters:
            fail(f"{name} in {block_netlist} is a {master}, which no view describes")
            continue
        for pin, (use, _) in masters[master].items():
            if use not in ("POWER", "GROUND"):
                continue
            wanted = next(port for port in supply_ports if masters[block_master][port][0] == use)
            actual = connections.get(pin, "nothing")
            if actual != wanted:
                fail(f"{name}/{pin} in {block_netlist} is on {actual}, not on the block's {wanted}")
            block_counts[actual] = block_counts.get(actual, 0) + 1

    # GRID
    special = special_connections(arguments.top_def)
    for rail in sorted({domain[key] for domain in domains.values() for key in ("power", "ground")}):
        if rail not in special:
            fail(f"{arguments.top_def} has no special net {rail}")
    for element, domain_name in partitions.items():
        domain = domains[domain_name]
        for pin, (use, _) in masters[block_master].items():
            if use not in ("POWER", "GROUND"):
                continue
            wanted = domain["power"] if use == "POWER" else domain["ground"]
            holders = [rail for rail, net in special.items() if (element, pin) in net["pins"] or ("*", pin) in net["pins"]]
            if holders != [wanted]:
                fail(f"the grid joins {element}/{pin} to {holders or 'nothing'}, the UPF to {wanted}")
    switched = {domains[name]["power"] for name in domains if name != scope} - {top_power}
    for rail in switched:
        strangers = sorted(instance for instance, pin in special.get(rail, {"pins": set()})["pins"]
                           if instance not in partitions and instance not in ("PIN", "*"))
        if strangers:
            fail(f"the grid joins {len(strangers)} top cells to {rail}, first {strangers[0]}")
    for rail_voltages in arguments.grid_voltages:
        rail, path = rail_voltages.split("=", 1)
        with open(path, newline="") as channel:
            reader = csv.DictReader(channel)
            if reader.fieldnames is None or "Instance" not in reader.fieldnames:
                give_up(f"{path} has no Instance column")
            fed = {row["Instance"] for row in reader}
        if not fed:
            give_up(f"{path} lists no instances")
        on_rail = {element for element, name in partitions.items() if domains[name]["power"] == rail}
        if rail in switched and fed != on_rail:
            fail(f"the analysis of the {rail} grid feeds {len(fed)} instances, the UPF puts {len(on_rail)} on it")
        if rail not in switched and fed & set(partitions):
            fail(f"the analysis of the {rail} grid feeds the partition instances {sorted(fed & set(partitions))[:3]}")

    for failure in FAILURES[:20]:
        print(f"supplies: {failure}")
    if FAILURES:
        give_up(f"{len(FAILURES)} faults in the supply connections against {arguments.upf}")
    top_text = ", ".join(f"{count} on {net}" for net, count in sorted(counts.items()))
    block_text = ", ".join(f"{count} on {net}" for net, count in sorted(block_counts.items()))
    print(f"supplies: top {len(instances)} instances, supply pins {top_text}; {len(partitions)} partitions on "
          f"{', '.join(sorted(switched))}; {clamps} clamps on their isolation supplies and signals")
    print(f"supplies: {block_master} {len(block_instances)} instances, supply pins {block_text}")
    print(f"PASS supplies: netlists and grid of both levels follow {os.path.relpath(arguments.upf)}")


if __name__ == "__main__":
    main()

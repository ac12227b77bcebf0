import argparse
import re
import sys

from bumps import read_bumps
from pin_tables import edge_of, read_pins


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks a block's abstract against the layout it was written from.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers that must be obstructed over the whole outline")
    parser.add_argument("--sources", help="power source points of the bumps; each rail's pins must lie under its bumps")
    parser.add_argument("--pdn", help="power grid script with the bump pitch and pad")
    return parser.parse_args()


def read_lef(path, macro):
    with open(path) as channel:
        text = channel.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.MULTILINE | re.DOTALL)
    if body is None:
        fail(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.MULTILINE)
    if size is None:
        fail(f"{path} gives {macro} no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body.group(1), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"^\s*OBS\n(.*?)^\s*END$", body.group(1), re.MULTILINE | re.DOTALL)
    layer = None
    for line in (section.group(1).splitlines() if section else []):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def fail(message):
    print(f"FAIL lef: {message}")
    sys.exit(1)


def main():
    arguments = parse_arguments()
    size, pins, obstructions = read_lef(arguments.lef, arguments.macro)
    scale, die, ports = read_pins(arguments.def_file)
    failures = []

    # OUTLINE
    die_size = ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)
    for name, value, expected in (("width", size[0], arguments.outline[0]), ("height", size[1], arguments.outline[1]),
                                  ("layout width", die_size[0], arguments.outline[0]),
                                  ("layout height", die_size[1], arguments.outline[1])):
        if abs(value - expected) > 0.0005:
            failures.append(f"{name} {value:.3f} um, not {expected:.3f}")

    # SIGNAL PINS
    signals = {port["name"]: port for port in ports}
    for name in sorted(set(signals) - set(pins)):
        failures.append(f"port {name} has no pin")
    for name, port in sorted(signals.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        box = tuple(value / scale for value in port["box"])
        if pin["direction"] != port["direction"]:
            failures.append(f"pin {name} is {pin['direction']}, the layout's port is {port['direction']}")
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, shape = pin["shapes"][0]
        if layer != port["layer"] or any(abs(a - b) > 0.0005 for a, b in zip(shape, box)):
            failures.append(f"pin {name} is {layer} {shape}, the layout's port is {port['layer']} {box}")
        if len(edge_of(tuple(round(value * scale) for value in shape), die)) != 1:
            failures.append(f"pin {name} does not lie on one edge of the outline")

    # SUPPLY PINS
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    others = sorted(set(pins) - set(signals) - set(supplies))
    if others:
        failures.append(f"pins {', '.join(others[:5])} are no port of the layout")
    if not supplies:
        failures.append("no supply pins")
    if arguments.sources:
        bumps, plan = read_bumps(arguments.sources, arguments.pdn)
        half = plan["pad"] / 2
        for name, pin in sorted(supplies.items()):
            mine = [bump for bump in bumps if bump["rail"] == name]
            if not mine:
                failures.append(f"supply pin {name} has no bump")
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                if not any(x0 >= bump["x"] - half - 1e-6 and x1 <= bump["x"] + half + 1e-6 and
                           y0 >= bump["y"] - half - 1e-6 and y1 <= bump["y"] + half + 1e-6 for bump in mine):
                    failures.append(f"supply pin {name} has a {layer} shape outside its bumps at ({x0}, {y0})")
                    break
            for bump in mine:
                under = [layer for layer, (x0, y0, x1, y1) in pin["shapes"]
                         if abs((x0 + x1) / 2 - bump["x"]) <= half and abs((y0 + y1) / 2 - bump["y"]) <= half]
                if not under:
                    failures.append(f"supply pin {name} has no shape under its bump {bump['name']}")

    # OBSTRUCTIONS
    for layer in arguments.obstructed:
        if not any(x0 <= 1e-6 and y0 <= 1e-6 and x1 >= size[0] - 1e-6 and y1 >= size[1] - 1e-6
                   for x0, y0, x1, y1 in obstructions.get(layer, [])):
            failures.append(f"{layer} is not obstructed over the whole outline")

    for failure in failures[:20]:
        print(f"lef: {failure}")
    if failures:
        fail(f"{len(failures)} faults in {arguments.lef}")
    supply_text = ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(supplies.items()))
    print(f"PASS lef: {arguments.macro} {size[0]:.3f} x {size[1]:.3f} um, {len(signals)} signal pins on their edges and "
          f"layers as placed, supply pins {supply_text}, {', '.join(arguments.obstructed)} obstructed")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

from bumps import read_bumps


def parse_arguments():
    parser = argparse.ArgumentParser(description="Gives a block's abstract its supply pins under the bumps and the bump layers' straps as obstructions.")
    parser.add_argument("--abstract", required=True, help="the abstract as the router writes it")
    parser.add_argument("--straps", required=True, help="rail, layer and box of each strap on the bump layers")
    parser.add_argument("--sources", required=True, help="power source points of the bumps")
    parser.add_argument("--pdn", required=True, help="power grid script, which gives the bump pitch and pad")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def subtract(box, windows):
    """Pieces of a strap outside the windows, cut along the strap's length."""
    along_x = box[2] - box[0] > box[3] - box[1]
    low, high = (box[0], box[2]) if along_x else (box[1], box[3])
    cuts = sorted((window[0], window[2]) if along_x else (window[1], window[3]) for window in windows
                  if clip(box, window) is not None)
    pieces = []
    for start, end in cuts:
        if start > low:
            pieces.append((low, min(start, high)))
        low = max(low, end)
    if low < high:
        pieces.append((low, high))
    return [(a, box[1], b, box[3]) if along_x else (box[0], a, box[2], b) for a, b in pieces if b - a > 1e-6]


def rect(box):
    return "        RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def main():
    arguments = parse_arguments()
    with open(arguments.abstract) as channel:
        lines = channel.read().splitlines()
    size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if re.match(r"\s*SIZE ", line)), None)
    if size is None:
        fail(f"{arguments.abstract} has no SIZE")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    straps = []
    with open(arguments.straps) as channel:
        for line in channel:
            rail, layer, *box = line.split()
            straps.append((rail, layer, tuple(float(value) for value in box)))
    rails = sorted({rail for rail, layer, box in straps})
    layers = sorted({layer for rail, layer, box in straps})
    bumps, plan = read_bumps(arguments.sources, arguments.pdn)
    half = plan["pad"] / 2
    windows = {rail: [(bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
                      for bump in bumps if bump["rail"] == rail] for rail in rails}
    for rail in rails:
        if not windows[rail]:
            fail(f"{arguments.sources} gives {rail} no bump")

    # SUPPLY PINS
    pins = {}
    obstructions = {layer: [] for layer in layers}
    for rail, layer, box in straps:
        box = clip(box, outline)
        if box is None:
            continue
        for window in windows[rail]:
            piece = clip(box, window)
            if piece is not None:
                pins.setdefault(rail, {}).setdefault(layer, []).append(piece)
        obstructions[layer] += subtract(box, windows[rail])
    for rail in rails:
        if rail not in pins:
            fail(f"no strap of {rail} lies under its bumps")

    # REWRITE
    output = []
    skipping = None
    in_obstruction = False
    obstruction_layer = None
    for line in lines:
        pin = re.match(r"\s*PIN (\S+)$", line)
        if pin and pin.group(1) in rails:
            skipping = pin.group(1)
            continue
        if skipping:
            if re.match(rf"\s*END {re.escape(skipping)}$", line):
                skipping = None
            continue
        if re.match(r"\s*OBS$", line):
            for rail in rails:
                output += [f"  PIN {rail}", "    DIRECTION INOUT ;",
                           f"    USE {'GROUND' if rail == 'VSS' else 'POWER'} ;", "    PORT"]
                for layer in sorted(pins[rail]):
                    output.append(f"      LAYER {layer} ;")
                    output += [rect(box) for box in sorted(pins[rail][layer])]
                output += ["    END", f"  END {rail}"]
            in_obstruction = True
            output.append(line)
            continue
        if in_obstruction:
            layer = re.match(r"\s*LAYER (\S+) ;", line)
            if layer:
                obstruction_layer = layer.group(1)
                if obstruction_layer in layers:
                    continue
            box = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if box:
                if obstruction_layer in layers:
                    continue
                clipped = clip(tuple(float(value) for value in box.groups()), outline)
                if clipped is not None:
                    output.append("    " + rect(clipped).strip())
                continue
            if re.match(r"\s*END$", line):
                for layer in layers:
                    output.append(f"    LAYER {layer} ;")
                    output += ["    " + rect(box).strip() for box in sorted(obstructions[layer])]
                in_obstruction = False
        output.append(line)
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(output) + "\n")
    counts = ", ".join(f"{rail} {sum(len(boxes) for boxes in pins[rail].values())}" for rail in rails)
    print(f"lef: supply pin shapes under the bumps {counts}; {sum(len(boxes) for boxes in obstructions.values())} "
          f"strap pieces on {' and '.join(layers)} kept as obstructions")


if __name__ == "__main__":
    main()

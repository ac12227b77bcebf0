import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes a netlist that places a block's timing model under ports of the same names.")
    parser.add_argument("--netlist", required=True, help="the block's netlist, whose module header gives the ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the module that holds the model")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    declarations = []
    found = False
    with open(arguments.netlist) as channel:
        for line in channel:
            if not found:
                found = re.match(rf"\s*module\s+{re.escape(arguments.module)}\s*\(", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    if not found or not declarations:
        print(f"ERROR: {arguments.netlist} has no module {arguments.module} with port declarations")
        sys.exit(1)

    signals = [name for direction, width, name in declarations if direction != "inout"]
    with open(arguments.output, "w") as channel:
        channel.write(f"module {arguments.wrapper} ({', '.join(signals)});\n")
        for direction, width, name in declarations:
            if direction != "inout":
                channel.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in signals)
        channel.write(f"  {arguments.module} u_model (\n    {connections});\nendmodule\n")
    print(f"wrapper: {len(signals)} ports of {arguments.module} in {arguments.output}")


if __name__ == "__main__":
    main()

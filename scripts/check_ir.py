#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
POWER_SCALE = 1.25
# The project's own analysis must read the sign-off command's func_on drop within this share on
# every rail before its func_off figure stands.
AGREEMENT_PCT = 10.0

# The slice's own rails, as the top connects them.
SLICE_RAILS = {"VDD": "VDD_SW", "VSS": "VSS"}


class Missing(Exception):
    pass


# Drop per net in percent of the supply, from the ir check of a sign-off report
def signoff_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Missing(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[match[1]] = float(value[1])
    if not drops:
        raise Missing(f"{path}: the ir check gives no drop/NET item")
    return drops, report.get("figures", {}).get("power_mw")


# Drop per net from a table of ir_modes.tcl, whose rows are mode, net, drop in mV and in percent
def mode_drops(path):
    drops = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 4:
                    drops[fields[1]] = float(fields[3])
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    if not drops:
        raise Missing(f"{path} holds no drop")
    return drops


def need(drops, net, where):
    if net not in drops:
        raise Missing(f"{where} gives no drop on {net}")
    return drops[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=TABLE")
    arguments = parser.parse_args()

    rows = []
    agreements = []
    try:
        top, top_power = signoff_drops(arguments.top_report)
        slice_, slice_power = signoff_drops(arguments.slice_report)
        for level, drops, power in (("top", top, top_power), ("slice", slice_, slice_power)):
            shown = ", ".join(f"{net} {value:.3f}%" for net, value in drops.items())
            print(f"sign-off drop of the {level} at {power if power is None else round(power, 2)} mW: {shown}")
        slice_on_top = {SLICE_RAILS[net]: value for net, value in slice_.items() if net in SLICE_RAILS}

        # SIGN-OFF FIGURES
        rows.append(("sign-off", "VDD", need(top, "VDD", "the top")))
        rows.append(("sign-off", "VDD_SW", need(top, "VDD_SW", "the top") + need(slice_on_top, "VDD_SW", "the slice")))
        # VSS returns the current of both supplies, and the slices' VSS pins hang on the top's grid.
        rows.append(("sign-off", "VSS", need(top, "VSS", "the top") + need(slice_on_top, "VSS", "the slice")))

        # BOTH STATES OF THE DOMAIN
        # With VDD_SW off the slices draw nothing, so only the top's own figure counts there.
        for entry in arguments.mode:
            mode, _, table = entry.partition("=")
            drops = mode_drops(table)
            slices_on = mode != "func_off"
            inside = need(slice_on_top, "VDD_SW", "the slice") if slices_on else 0.0
            inside_vss = need(slice_on_top, "VSS", "the slice") if slices_on else 0.0
            rows.append((mode, "VDD", need(drops, "VDD", table)))
            rows.append((mode, "VDD_SW", need(drops, "VDD_SW", table) + inside))
            rows.append((mode, "VSS", need(drops, "VSS", table) + inside_vss))
            if mode == "func_on":
                for net in ("VDD", "VDD_SW", "VSS"):
                    own, reference = need(drops, net, table), need(top, net, "the top")
                    agreements.append((net, own, reference, 100.0 * (own - reference) / reference))
    except Missing as error:
        print(f"FAIL check_ir: {error}")
        return 1

    failed = False
    summary = []
    if any(entry.startswith("func_off=") for entry in arguments.mode) and not agreements:
        print("FAIL check_ir: a func_off figure needs the func_on analysis to compare with sign-off")
        return 1
    for net, own, reference, difference in agreements:
        off = abs(difference) > AGREEMENT_PCT
        failed |= off
        print(f"func_on   {net:7} own analysis {own:.3f}%, sign-off {reference:.3f}%, {difference:+.1f}%"
              f" (within {AGREEMENT_PCT:.0f}%){'  DIFFERS' if off else ''}")
        summary.append(f"func_on {net} own {difference:+.1f}% against sign-off")
    for source, net, measured in rows:
        scaled = POWER_SCALE * measured
        over = scaled > LIMIT_PCT
        failed |= over
        print(f"{source:9} {net:7} {measured:7.3f}% as measured, {scaled:7.3f}% at {POWER_SCALE} times"
              f" (at most {LIMIT_PCT}%){'  OVER' if over else ''}")
        summary.append(f"{source} {net} {scaled:.2f}%")
    print(f"{'FAIL' if failed else 'PASS'} check_ir: {', '.join(summary)} at {POWER_SCALE} times the measured power"
          f" (at most {LIMIT_PCT}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

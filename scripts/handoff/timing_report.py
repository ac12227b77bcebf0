import argparse
import json
import os
import re
import sys

CHECKS = {"setup": ("max", "setup_slack"), "hold": ("min", "hold_slack")}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Summarises the sign-off timing of chosen modes and corners, with the worst paths of each.")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off command's output folder of the level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--paths-dir", help="reports MODE.CORNER.CHECK.rpt of the worst paths timed again on the sign-off "
                        "run's layout; every worst endpoint's full path must be found there at sign-off's slack")
    parser.add_argument("--output-dir", required=True)
    return parser.parse_args()


def fail(message):
    print(f"FAIL timing: {message}")
    sys.exit(1)


def endpoint_slacks(path):
    """Each timed endpoint's worst slack, with its check and startpoint, and the worst of each side."""
    rows = {"max": [], "min": []}
    worst = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in rows:
                    fail(f"{path}:{number} is not a slack line of seven fields")
                rows[fields[1]].append((float(fields[4]), fields[2], fields[5], fields[6]))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    for side in rows:
        if not rows[side] or side not in worst:
            fail(f"{path} has no {side} slacks or no worst {side} line")
        if abs(min(rows[side])[0] - worst[side]) > 1e-6:
            fail(f"{path}: the worst {side} slack of the endpoints, {min(rows[side])[0]}, is not its worst line's {worst[side]}")
    return rows


def report_paths(path):
    """The full paths of a timing report, keyed by endpoint and slack in ps."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as channel:
        text = channel.read()
    paths = {}
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.MULTILINE)
        if endpoint is None or slack is None:
            fail(f"{path} holds a path without an endpoint or slack")
        paths.setdefault(endpoint.group(1), []).append((float(slack.group(1)) * 1e3, block.rstrip()))
    return paths


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    arguments = parse_arguments()
    report_path = os.path.join(arguments.signoff_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as channel:
        report = json.load(channel)
    figures = report.get("figures", {})
    source = f"the sign-off run in {os.path.relpath(arguments.signoff_dir)} (version {report.get('version')}, verdict {report.get('verdict')})"
    os.makedirs(arguments.output_dir, exist_ok=True)

    summary = [("mode", "corner", "check", "endpoints", "worst (ps)", "total negative (ps)", "failing", "sign-off figure (ps)")]
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = os.path.join(arguments.signoff_dir, "timing", mode, corner)
            tsv = os.path.join(folder, "sta.tsv")
            if not os.path.isfile(tsv):
                fail(f"{tsv} is missing")
            slacks = endpoint_slacks(tsv)
            for check, (side, figure) in CHECKS.items():
                key = f"{figure}_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{report_path} has no figure {key}")
                rows = sorted(slacks[side])
                negative = sum(value for value, *_ in rows if value < 0)
                summary.append((mode, corner, check, str(len(rows)), f"{rows[0][0] * 1e3:+.1f}", f"{negative * 1e3:.1f}",
                                str(sum(1 for value, *_ in rows if value < 0)), f"{figures[key] * 1e3:+.1f}"))
                if abs(rows[0][0] - figures[key]) > 1e-6:
                    fail(f"{tsv}: worst {check} {rows[0][0]} ns, the report's {key} {figures[key]} ns")

                # WORST PATHS
                worst = rows[:arguments.count]
                if arguments.paths_dir:
                    paths_file = os.path.join(arguments.paths_dir, f"{mode}.{corner}.{check}.rpt")
                    paths_note = (f"full paths from {os.path.relpath(paths_file)}, timed again by scripts/handoff/worst_paths.tcl "
                                  "on the sign-off run's layout, parasitics and effective constraints, each at sign-off's slack "
                                  "within 0.06 ps.")
                else:
                    paths_file = os.path.join(folder, f"{check}.rpt")
                    paths_note = f"full paths from {os.path.relpath(paths_file)}, which holds five paths of each path group."
                paths = report_paths(paths_file)
                if arguments.paths_dir:
                    missing = [endpoint for value, kind, endpoint, start in worst if not matched(paths, endpoint, value)]
                    if missing:
                        fail(f"{paths_file} has no path at sign-off's slack to {', '.join(missing)}")
                lines = [f"{arguments.design} {mode} {corner} {check}: the {len(worst)} worst of {len(rows)} endpoints, from {source}.",
                         f"Slacks from {os.path.relpath(tsv)}; {paths_note}",
                         ""]
                lines += table([("rank", "slack (ps)", "check", "endpoint", "startpoint", "full path")] +
                               [(str(rank), f"{value * 1e3:+.1f}", kind, endpoint, start,
                                 "below" if matched(paths, endpoint, value) else "not in the report")
                                for rank, (value, kind, endpoint, start) in enumerate(worst, 1)])
                for rank, (value, kind, endpoint, start) in enumerate(worst, 1):
                    block = matched(paths, endpoint, value)
                    if block:
                        lines += ["", f"Path {rank}", "", block]
                name = os.path.join(arguments.output_dir, f"{arguments.design}.{mode}.{corner}.{check}.txt")
                with open(name, "w") as channel:
                    channel.write("\n".join(lines) + "\n")

    lines = [f"{arguments.design} timing at sign-off, from {source}.",
             "Each endpoint counts once, at its worst path; setup includes output and recovery checks, hold output checks.", ""]
    lines += table(summary)
    with open(os.path.join(arguments.output_dir, f"{arguments.design}.summary.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def matched(paths, endpoint, value):
    instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    for slack, block in paths.get(instance, []) + paths.get(endpoint, []):
        if abs(slack - value * 1e3) < 0.06:
            return block
    return None


if __name__ == "__main__":
    main()

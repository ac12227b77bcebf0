import argparse
import os
import shlex
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Runs one hand-off step and records the command beside each file it wrote.")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--output", action="append", default=[], help="file the step writes, relative to the root")
    parser.add_argument("--log", help="file for the command's output, relative to the root")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command or not arguments.output:
        print("ERROR: record.py needs outputs and a command")
        sys.exit(1)
    root = os.path.abspath(arguments.root)
    records = os.path.join(root, ".make", "records")

    # A step that fails must leave none of its files behind, or a later make would take them.
    outputs = [os.path.join(root, output) for output in arguments.output]
    for output in outputs:
        os.makedirs(os.path.dirname(output), exist_ok=True)
        if os.path.exists(output):
            os.remove(output)

    start = time.time()
    if arguments.log:
        log_path = os.path.join(root, arguments.log)
        os.makedirs(os.path.dirname(log_path), exist_ok=True)
        with open(log_path, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        status = subprocess.call(command)
    seconds = time.time() - start

    missing = [output for output in outputs if not os.path.isfile(output) or os.path.getsize(output) == 0]
    if status != 0 or missing:
        reason = f"exit code {status}" if status != 0 else "no " + ", ".join(os.path.relpath(output, root) for output in missing)
        kept = ""
        if arguments.log:
            log_path = os.path.join(root, arguments.log)
            with open(log_path) as log:
                lines = log.read().splitlines()
            print("\n".join(lines[-25:]))
            failed = os.path.join(root, ".make", "failed", arguments.log)
            os.makedirs(os.path.dirname(failed), exist_ok=True)
            os.replace(log_path, failed)
            kept = f" (log in {failed})"
        print(f"ERROR: {shlex.join(command)}: {reason}{kept}")
        for output in outputs:
            if os.path.exists(output):
                os.remove(output)
        sys.exit(1)

    text = shlex.join(command)
    for relative in arguments.output + ([arguments.log] if arguments.log else []):
        record = os.path.join(records, relative + ".cmd")
        os.makedirs(os.path.dirname(record), exist_ok=True)
        with open(record, "w") as channel:
            channel.write(text + "\n")
    print(f"handoff: {', '.join(arguments.output)} in {seconds:.0f} s")


if __name__ == "__main__":
    main()

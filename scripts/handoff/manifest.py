import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Lists every hand-off file with its size, digest and the command that wrote it.")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--repository", required=True)
    parser.add_argument("--signoff", action="append", default=[], metavar="NAME=FOLDER",
                        help="a sign-off run, whose inputs and outputs the copies are traced to")
    parser.add_argument("--files", nargs="+", required=True, help="every file that the hand-off declares, relative to the root")
    parser.add_argument("--note", action="append", default=[], help="a line for the head of the list")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(repository, *command):
    result = subprocess.run(["git", "-C", repository, *command], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def main():
    arguments = parse_arguments()
    root = os.path.abspath(arguments.root)
    repository = os.path.abspath(arguments.repository)
    records = os.path.join(root, ".make", "records")
    output = os.path.abspath(arguments.output)

    # SIGN-OFF RUNS
    # A copy is traced to the run that read it as an input, with the same digest, or that wrote it.
    read_by, folders = {}, {}
    for entry in arguments.signoff:
        name, folder = entry.split("=", 1)
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            fail(f"{report} is missing")
        with open(report) as channel:
            inputs = json.load(channel).get("inputs", {})
        for path, value in inputs.items():
            read_by.setdefault(os.path.join(repository, path), []).append((name, value))
        folders[os.path.abspath(folder)] = name

    rows = []
    for directory, subdirectories, files in os.walk(root):
        subdirectories[:] = sorted(name for name in subdirectories if not (directory == root and name == ".make"))
        for name in sorted(files):
            path = os.path.join(directory, name)
            if path == output:
                continue
            relative = os.path.relpath(path, root)
            record = os.path.join(records, relative + ".cmd")
            if not os.path.isfile(record):
                fail(f"{relative} was written by no recorded step")
            with open(record) as channel:
                command = channel.read().strip()
            value = digest(path)
            origin = "-"
            words = shlex.split(command)
            if words[:1] == ["cp"] and len(words) == 3:
                source = os.path.abspath(os.path.join(repository, words[1]))
                runs = [run for run, expected in read_by.get(source, []) if expected == value]
                mismatched = [run for run, expected in read_by.get(source, []) if expected != value]
                writer = next((run for folder, run in folders.items() if source.startswith(folder + os.sep)), None)
                if runs:
                    origin = "read by the sign-off run of " + " and ".join(runs)
                elif writer:
                    origin = f"written by the sign-off run of {writer}"
                elif mismatched:
                    origin = "differs from the file that the sign-off run of " + " and ".join(mismatched) + " read"
            rows.append((relative, os.path.getsize(path), value, origin, command.replace(repository + "/", "")))
    found = {row[0] for row in rows}
    stray = sorted(found - set(arguments.files))
    missing = sorted(set(arguments.files) - found)
    if stray:
        fail(f"{len(stray)} files in {root} belong to no hand-off step, first {stray[0]}; remove them")
    if missing:
        fail(f"{len(missing)} hand-off files are missing, first {missing[0]}")

    dirty = git(repository, "status", "--porcelain")
    lines = [f"# Hand-off views of Inhambane-RFC, written by make handoff on {time.strftime('%Y-%m-%d %H:%M %Z')}",
             f"# from commit {git(repository, 'rev-parse', '--short', 'HEAD')}{' with uncommitted changes' if dirty else ''}."]
    lines += [f"# {note}" for note in arguments.note]
    lines += ["# Bookkeeping of make (.make/: stamps, records and session logs) is not listed.",
              "path\tsize_bytes\tsha256\torigin\tcommand"]
    lines += [f"{relative}\t{size}\t{value}\t{origin}\t{command}" for relative, size, value, origin, command in rows]
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, {sum(row[1] for row in rows) / 1e6:.1f} MB, in {output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pending_gate.py    Runs a project check against its pending row
# ---------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys


def pending_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"pending_gate: {path}: row '{key}' has no reason")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("pending_gate: no command")
    if ":" in args.key:
        sys.exit(f"pending_gate: '{args.key}' is a sign-off key, not a project check")

    rows = pending_rows(args.pending)
    status = subprocess.call(command)

    # A listed miss lets the run go on; a listed check that passes must lose its row.
    if status == 0 and args.key in rows:
        print(f"pending_gate: {args.key} passes, so its pending row must go")
        return 1
    if status != 0 and args.key in rows:
        print(f"pending_gate: {args.key} fails (exit {status}), listed: {rows[args.key]}")
        return 0
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_same.py    Rebuilt layouts against a release's fingerprints
# ---------------------------------------------------------------------------
#
# A fingerprint is the SHA-256 of a file, and for a GDS file that of its
# records with the dates of BGNLIB and BGNSTR set to zero, so that a rebuild
# of the same layout matches. The record lists one file a line, as
# "fingerprint  path". Exits 0 when every listed file matches, 1 when one
# differs or is missing, and 2 when the record can't be read.
#
#     python3 scripts/release_same.py --record runs/release_1_0.sha256
#     python3 scripts/release_same.py --record FILE --write PATH ...
import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_same import DATED, records  # noqa: E402


def fingerprint(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not path.endswith(".gds"):
        return hashlib.sha256(data).hexdigest()
    digest = hashlib.sha256()
    for _, kind, body in records(data, path):
        if kind in DATED and len(body) == 26:
            body = body[:2] + bytes(24)
        digest.update(len(body).to_bytes(2, "big"))
        digest.update(body)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--write", nargs="+", metavar="PATH")
    arguments = parser.parse_args()

    if arguments.write:
        lines = [f"{fingerprint(path)}  {path}" for path in arguments.write]
        with open(arguments.record, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"release_same: wrote {len(lines)} fingerprints")
        return 0

    try:
        with open(arguments.record) as handle:
            entries = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL: {error}")
        return 2
    if not entries or any(len(entry) != 2 for entry in entries):
        print(f"FAIL: {arguments.record} holds no fingerprint or an unparsed line")
        return 2
    failed = 0
    for expected, path in entries:
        try:
            found = fingerprint(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {path}: {error}")
            failed += 1
            continue
        if found != expected:
            print(f"FAIL: {path} differs from the release")
            failed += 1
        else:
            print(f"same: {path}")
    if failed:
        print(f"release_same: FAIL, {failed} of {len(entries)} files differ")
        return 1
    print(f"release_same: PASS, {len(entries)} files equal to the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())

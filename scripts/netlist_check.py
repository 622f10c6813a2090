#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_check.py    Run one netlist simulation and judge its log
# ---------------------------------------------------------------------------
"""Run a scan shift or reset simulation, keep its log and judge the result
lines that the bench prints. The check fails on a missing input, a crash, a
timeout, an error message, a result line that is not understood, a missing
or repeated result, or a final verdict that disagrees with the lines above
it. With --expect-fail it passes only where the bench ran to its end and
reported a failure."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

SCAN_LINES = {
    "start": re.compile(r"^SCAN shifting (\d+) cycles through (\d+) chains$"),
    "link": re.compile(
        r"^SCAN (chain|part) +(.+?) +length +(\d+|none) expected +(\d+) +invert ([01-]) expected ([01])"
        r" +rises +(\d+) +falls +(\d+) +(PASS|FAIL)(?: +(.*))?$"),
    "verdict": re.compile(r"^SCAN (PASS|FAIL)$"),
}

RESET_LINES = {
    "start": re.compile(r"^RESET window from ([\d.]+) ns for (\d+) ring_clk cycles$"),
    "control": re.compile(
        r"^RESET control +(\S+) +samples +(\d+) +unknown +(\d+) +last unknown +(never|[\d.]+ ns) +(PASS|FAIL)$"),
    "data": re.compile(
        r"^RESET data +(\S+) +samples +(\d+) +unknown +(\d+) +with valid 1 +(\d+) +(PASS|FAIL)$"),
    "unknown": re.compile(r"^RESET unknown \S+ = \S+ .*at [\d.]+ ns$"),
    "note": re.compile(r"^RESET note +.+$"),
    "verdict": re.compile(r"^RESET (PASS|FAIL)$"),
}

SIMULATOR_ERROR = re.compile(r"^\s*(error|fatal)\b|:\s*(error|fatal)\s*:", re.IGNORECASE)


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run(command, log, timeout):
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout} s, log {log}")
    return code, time.monotonic() - start


# ---------------------------------------------------------------------------
# Result lines
# ---------------------------------------------------------------------------

def classify(line, patterns):
    for kind, pattern in patterns.items():
        match = pattern.match(line)
        if match:
            return kind, match
    raise CheckError(f"result line not understood: {line!r}")


def read_expected_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[3])
    if not lengths:
        raise CheckError(f"no chains in {path}")
    return lengths


def judge_scan(lines, chains_path):
    expected = read_expected_chains(chains_path)
    seen = {}
    verdicts = []
    failed_parts = 0
    started = False
    for kind, match in lines:
        if kind == "start":
            started = True
            if int(match.group(2)) != len(expected):
                raise CheckError(f"bench shifts {match.group(2)} chains, {len(expected)} expected")
        elif kind == "link" and match.group(1) == "part":
            failed_parts += match.group(9) == "FAIL"
        elif kind == "link":
            chain = int(match.group(2).split()[0])
            if chain in seen:
                raise CheckError(f"chain {chain} reported twice")
            if chain not in expected or int(match.group(4)) != expected[chain]:
                raise CheckError(f"chain {chain} reported against length {match.group(4)}")
            seen[chain] = match.group(9) == "PASS"
        elif kind == "verdict":
            verdicts.append(match.group(1))
    if not started:
        raise CheckError("the bench never started shifting")
    missing = sorted(set(expected) - set(seen))
    if missing:
        raise CheckError(f"no result for chains {missing}")
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} final verdicts")
    passed = all(seen.values()) and failed_parts == 0
    if (verdicts[0] == "PASS") != passed:
        raise CheckError(f"final {verdicts[0]} disagrees with the chain lines")
    failed = sorted(chain for chain, result in seen.items() if not result)
    return passed, f"{len(seen)} chains, {len(failed)} failed {failed if failed else ''}".rstrip()


def judge_reset(lines, controls, data):
    seen = {"control": {}, "data": {}}
    verdicts = []
    started = False
    for kind, match in lines:
        if kind == "start":
            started = True
        elif kind in seen:
            name = match.group(1)
            if name in seen[kind]:
                raise CheckError(f"{kind} {name} reported twice")
            if int(match.group(2)) == 0:
                raise CheckError(f"{kind} {name} was never sampled")
            seen[kind][name] = match.groups()[-1] == "PASS"
        elif kind == "verdict":
            verdicts.append(match.group(1))
    if not started:
        raise CheckError("the bench never opened its window")
    for kind, names in (("control", controls), ("data", data)):
        if set(seen[kind]) != set(names):
            raise CheckError(f"{kind} outputs {sorted(seen[kind])}, expected {sorted(names)}")
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} final verdicts")
    results = {**seen["control"], **seen["data"]}
    passed = all(results.values())
    if (verdicts[0] == "PASS") != passed:
        raise CheckError(f"final {verdicts[0]} disagrees with the output lines")
    failed = sorted(name for name, result in results.items() if not result)
    return passed, f"{len(results)} outputs, {len(failed)} failed {failed if failed else ''}".rstrip()


def judge(args, code, text):
    patterns = SCAN_LINES if args.kind == "scan" else RESET_LINES
    prefix = "SCAN " if args.kind == "scan" else "RESET "
    lines = []
    errors = []
    for line in text.splitlines():
        if line.startswith(prefix):
            print(line)
            lines.append(classify(line, patterns))
        elif SIMULATOR_ERROR.search(line):
            errors.append(line.strip())

    if args.kind == "scan":
        passed, summary = judge_scan(lines, args.chains)
    else:
        passed, summary = judge_reset(lines, args.controls.split(","), args.data.split(","))

    # The bench ends with an error exactly when it reports a failure
    if passed and (code != 0 or errors):
        raise CheckError(f"exit code {code} with {len(errors)} error lines, first: "
                         f"{errors[0] if errors else 'none'}")
    if not passed and code == 0:
        raise CheckError("failures reported but the simulation exited 0")
    return passed, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=["scan", "reset"], required=True)
    parser.add_argument("--name", required=True, help="name of the run in the summary")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--require", nargs="*", default=[], help="inputs that must exist")
    parser.add_argument("--chains", help="chain expectation file (scan)")
    parser.add_argument("--controls", default="", help="control outputs, comma-separated (reset)")
    parser.add_argument("--data", default="", help="data outputs, comma-separated (reset)")
    parser.add_argument("--expect-fail", action="store_true", help="the input holds a planted fault")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]

    try:
        if not args.command:
            raise CheckError("no simulation command")
        for path in args.require + ([args.chains] if args.chains else []):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"missing input {path}")
        code, seconds = run(args.command, args.log, args.timeout)
        if code < 0:
            raise CheckError(f"simulation ended by signal {-code}, log {args.log}")
        with open(args.log, errors="replace") as handle:
            text = handle.read()
        passed, summary = judge(args, code, text)
    except (OSError, CheckError) as error:
        print(f"{args.name}: FAIL ({error})")
        return 1

    if args.expect_fail:
        verdict = "PASS" if not passed else "FAIL"
        print(f"{args.name}: {verdict} (planted fault {'found' if not passed else 'missed'}: "
              f"{summary}, {seconds:.1f} s)")
        return 0 if not passed else 1
    print(f"{args.name}: {'PASS' if passed else 'FAIL'} ({summary}, {seconds:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

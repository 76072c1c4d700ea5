#!/usr/bin/env python3
# ============================================================================
# scan_summary.py      Verdict of one scan shift run
# ============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path, help="report of scan_chains.py")
    parser.add_argument("log", type=pathlib.Path, help="simulator log")
    parser.add_argument("status", type=pathlib.Path, help="file with the simulator's exit code")
    args = parser.parse_args()

    problems = []
    try:
        report = args.chains.read_text()
        log = args.log.read_text()
        status = args.status.read_text().strip()
    except OSError as error:
        sys.exit(f"scan_summary: {error}")

    level = re.search(r"^level (\S+)", report, re.M)
    count = re.search(r"^chains (\d+)", report, re.M)
    if not level or not count:
        sys.exit(f"scan_summary: {args.chains} cannot be read")
    traced = {int(m.group(1)): m.groupdict() for m in re.finditer(
        r"^chain +(?P<chain>\d+) +flops +(?P<flops>\d+) +falling +(?P<falling>\d+) +"
        r"inversions +\d+ +parity +(?P<parity>\d) +latency +(?P<latency>\d+)", report, re.M)}
    info = re.search(r"^INFO \S+ (\d+) chains, longest latency (\d+), (\d+) bits a chain, (\d+) cycles", log, re.M)
    simulated = {int(m.group(1)): m.groups() for m in re.finditer(
        r"^CHAIN (\d+) latency (\d+) inverts (\d) compared (\d+) mismatches (\d+) first_known (-?\d+)", log, re.M)}

    if status != "0":
        problems.append(f"the simulator ended with exit {status}")
    if not re.search(r"^RESULT scan PASS", log, re.M):
        problems.append("no RESULT scan PASS in the log")
    if not info:
        problems.append("no INFO line with the pattern length")
    if len(traced) != int(count.group(1)) or len(simulated) != len(traced):
        problems.append(f"{len(traced)} chains traced and {len(simulated)} simulated of {count.group(1)}")

    print(f"{level.group(1)}: {count.group(1)} chains")
    print("chain  flops  falling  latency  parity  compared  mismatches")
    for chain, fields in sorted(traced.items()):
        row = simulated.get(chain)
        if row is None:
            print(f"{chain:5d}  {int(fields['flops']):5d}  {'not simulated':>43}")
            continue
        _, latency, inverts, compared, mismatches, _ = row
        print(f"{chain:5d}  {int(fields['flops']):5d}  {int(fields['falling']):7d}  {int(latency):7d}  "
              f"{inverts:>6}  {int(compared):8d}  {int(mismatches):10d}")
        if latency != fields["latency"] or inverts != fields["parity"]:
            problems.append(f"chain {chain}: the bench ran another latency or parity than traced")
        if info and compared != info.group(3):
            problems.append(f"chain {chain}: {compared} bits compared of {info.group(3)}")
        if mismatches != "0":
            problems.append(f"chain {chain}: {mismatches} mismatches")

    for problem in problems:
        print(f"scan_summary: {problem}")
    print(f"RESULT {level.group(1)} scan {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ======================================================================
# lanes_report.py   Pair interval of a workload run at other lane counts
# ======================================================================

import re
import sys
from pathlib import Path


def specified_interval(lanes):
    # One pair per 256/LANES cycles. Eight lanes need the derivative's
    # memories, which the four-lane top does not have.
    return 256 // lanes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lanes_report.py LANES LOG EXIT_STATUS")
    lanes = int(sys.argv[1])
    text = Path(sys.argv[2]).read_text()
    status = int(sys.argv[3])

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    failures = re.findall(r"^cycle \d+: (.*)$", text, re.M)
    lines = [line for line in text.splitlines() if not re.match(r"(FIGURE |SIGNOFF |- |\s*$)", line)]
    passed = status == 0 and "BENCH FAIL" not in text and lines[-1:] == ["BENCH PASS"]

    interval = figures.get("pair_interval")
    latency = figures.get("pair_latency_max")
    specified = specified_interval(lanes)
    cap = "no cap" if lanes < 4 else "cap 168"
    print(f"lanes {lanes}: pair interval {interval} cycles (specified {specified}), "
          f"largest latency {latency} cycles ({cap})")

    verdict = True
    if interval is None:
        print(f"lanes {lanes}: FAIL, the run printed no pair interval")
        verdict = False
    elif int(interval) != specified:
        print(f"lanes {lanes}: FAIL, interval {interval} against the specified {specified}")
        verdict = False
    if failures:
        print(f"lanes {lanes}: FAIL, {len(failures)} testbench failures, the first: {failures[0]}")
        verdict = False
    if not passed:
        print(f"lanes {lanes}: FAIL, the testbench ended with status {status} and no BENCH PASS")
        verdict = False
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()

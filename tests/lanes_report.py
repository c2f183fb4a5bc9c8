#!/usr/bin/env python3
# ======================================================================
# lanes_report.py   Pair interval of a workload run at other lane counts
# ======================================================================

import re
import sys
from pathlib import Path

# The testbench holds the interval to 64 and the latency to 168, the
# figures for four lanes. At another lane count those two failures are
# expected, and any other one is a fault.
FOUR_LANE_LIMITS = (
    re.compile(r"sustained pairs every \d+ cycles"),
    re.compile(r"result \d+ took \d+ cycles after its last pair"),
)


def specified_interval(lanes):
    # The macro words carry four pixels, so eight lanes run as four.
    return 256 // min(lanes, 4)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lanes_report.py LANES LOG EXIT_STATUS")
    lanes = int(sys.argv[1])
    text = Path(sys.argv[2]).read_text()
    status = int(sys.argv[3])

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    failures = re.findall(r"^cycle \d+: (.*)$", text, re.M)
    limited = specified_interval(lanes) != 64
    expected = [message for message in failures
                if limited and any(limit.search(message) for limit in FOUR_LANE_LIMITS)]
    faults = [message for message in failures if message not in expected]
    passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text

    interval = figures.get("pair_interval")
    latency = figures.get("pair_latency_max")
    specified = specified_interval(lanes)
    print(f"lanes {lanes}: pair interval {interval} cycles (specified {specified}), "
          f"largest latency {latency} cycles")

    verdict = True
    if interval is None:
        print(f"lanes {lanes}: FAIL, the run printed no pair interval")
        verdict = False
    elif int(interval) != specified:
        print(f"lanes {lanes}: FAIL, interval {interval} against the specified {specified}")
        verdict = False
    if faults:
        print(f"lanes {lanes}: FAIL, {len(faults)} testbench failures, the first: {faults[0]}")
        verdict = False
    elif expected:
        print(f"lanes {lanes}: the testbench fails only on its four-lane interval and latency limits "
              f"({len(expected)} messages)")
    elif not passed:
        print(f"lanes {lanes}: FAIL, the testbench ended with status {status} and no BENCH PASS")
        verdict = False
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()

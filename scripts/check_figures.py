#!/usr/bin/env python3
import argparse
import operator
import pathlib
import re
import sys

# the specification's throughput and the constants that RX_LATENCY and TX_LATENCY read
REQUIRED = {
    "carrier_msps": (operator.ge, 10.3125, "at least"),
    "rx_latency_cycles": (operator.eq, 24, "exactly"),
    "tx_latency_cycles": (operator.eq, 21, "exactly"),
}
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]*)?)$")


def fail(message):
    print(f"FIGURES FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path, help="log of the bench's workload run")
    args = parser.parse_args()

    if not args.log.is_file():
        fail(f"no log {args.log}, run the bench first")
    lines = args.log.read_text(errors="replace").splitlines()

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line.strip())
        if not match:
            fail(f"unparsed line in {args.log}: {line}")
        name, value = match.group(1), float(match.group(2))
        if name in figures and figures[name] != value:
            fail(f"{args.log} gives {name} twice, as {figures[name]:g} and {value:g}")
        figures[name] = value

    failures = 0
    print(f"{'figure':<20} {'measured':>10} {'required':>20}")
    for name, (compare, bound, word) in REQUIRED.items():
        if name not in figures:
            print(f"{name:<20} {'missing':>10} {word + ' ' + format(bound, 'g'):>20}")
            failures += 1
            continue
        value = figures[name]
        good = compare(value, bound)
        print(f"{name:<20} {value:>10g} {word + ' ' + format(bound, 'g'):>20}{'' if good else '  FAIL'}")
        failures += not good
    # A failed run can print figures before it stops, and those are not taken.
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    ending = f", and the run failed ({failed[0]})" if failed else ""
    if failures:
        fail(f"{failures} of {len(REQUIRED)} figures missing or out of bounds{ending}, see {args.log}")
    if failed:
        fail(f"the run failed ({failed[0]}), see {args.log}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        fail(f"{args.log} has no BENCH PASS")
    print("FIGURES PASS")


if __name__ == "__main__":
    main()

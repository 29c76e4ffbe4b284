#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

PHASES = ("cclk", "rclk", "both")
# bits compared beyond the longest chain, more than the 64 that the testbench needs
EXTRA_CYCLES = 256
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s(?:e)?df\w+)\s+(\\\S+|\S+)\s*\(")
REPORT_LINE = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+/\s+(\S+)$")
SHIFT_LINE = re.compile(r"^SHIFT (\w+) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or not lines[0].startswith("chain"):
        fail(f"{path} has no header line")
    chains = {}
    for line in lines[1:]:
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = {"clock": clock, "length": int(length), "first": plain(first), "last": plain(last)}
    if sorted(chains) != list(range(8)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to 7")
    return chains


def scan_flops(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    names = set()
    with path.open() as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                names.add(plain(match.group(2)))
    return names


def run(command, log, timeout, what):
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"{what} could not start: {error}")
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        fail(f"{what} exited with {result.returncode}, see {log}\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    for path in [args.bench, *args.model]:
        if not path.is_file():
            fail(f"no source {path}")

    # the report and the netlist must be of one layout
    flops = scan_flops(args.netlist)
    stitched = sum(chain["length"] for chain in chains.values())
    if stitched != len(flops):
        fail(f"the report stitches {stitched} flops and {args.netlist} holds {len(flops)} scan flops")
    for index, chain in chains.items():
        for end in ("first", "last"):
            if chain[end] not in flops:
                fail(f"chain {index}: {end} flop {chain[end]} is not a scan flop of {args.netlist}")

    # build
    args.work.mkdir(parents=True, exist_ok=True)
    binary = args.work / "obj" / "scan_shift"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", "scan_shift_tb", "-j", "4", "--Mdir", str(args.work / "obj"), "-o", "scan_shift",
         "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         *map(str, args.model), str(args.netlist), str(args.bench)],
        args.work / "build.log", args.timeout, "the Verilator build")

    # shift from a random start
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    log = args.work / "shift.log"
    run([str(binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", f"+cycles={cycles}"],
        log, args.timeout, "the shift simulation")

    measured = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SHIFT"):
            match = SHIFT_LINE.match(line)
            if not match or match.group(1) not in PHASES:
                fail(f"unparsed line in {log}: {line}")
            phase, chain, length, toggles = match.groups()
            measured[(phase, int(chain))] = (int(length), int(toggles))
        elif line.startswith("SCAN"):
            if line != "SCAN DONE":
                fail(f"{log}: {line}")
            done = True
    if not done:
        fail(f"{log} does not end with SCAN DONE")

    # A chain shifts by its length while its clock runs, and holds still while only the other clock runs.
    failures = []
    print(f"{'chain':<6} {'clock':<6} {'length':>6}  " + "  ".join(f"{phase:>6}" for phase in PHASES))
    for index, chain in sorted(chains.items()):
        cells = []
        for phase in PHASES:
            if (phase, index) not in measured:
                fail(f"{log} has no result for chain {index} with {phase} running")
            length, toggles = measured[(phase, index)]
            runs = phase in ("both", chain["clock"])
            if runs:
                cells.append(f"{length:>6}" if length else "  none")
                if length != chain["length"]:
                    found = f"after {length} cycles" if length else "nowhere"
                    failures.append(f"chain {index} ({chain['clock']}, {chain['length']} flops) with {phase} "
                                    f"running: the pattern arrives {found}")
            else:
                cells.append(f"{'held':>6}" if toggles == 0 else f"{'moved':>6}")
                if toggles:
                    failures.append(f"chain {index} ({chain['clock']}) moved {toggles} times with only {phase} running")
        print(f"{index:<6} {chain['clock']:<6} {chain['length']:>6}  " + "  ".join(cells))

    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} chain results differ from the report")
    print(f"SCAN SHIFT PASS: 8 chains, {stitched} flops, cycles {cycles} a phase")


if __name__ == "__main__":
    main()

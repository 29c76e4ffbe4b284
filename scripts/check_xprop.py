#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CONTROL = ["car_frame", "car_rx0_valid", "car_rx1_valid", "car_rx2_valid", "car_rx3_valid", "reg_ack"]
DATA = ["dac_data0", "dac_data1", "car_rx0_i", "car_rx0_q", "car_rx1_i", "car_rx1_q",
        "car_rx2_i", "car_rx2_q", "car_rx3_i", "car_rx3_q", "reg_rdata"]
# Each scan_out shows the last flop of its chain, which can be a holding register of the bridge that has no
# reset, so it is reported and not judged.
SHOWN = ["scan_out"]
OUTPUT_LINE = re.compile(r"^XPROP (\w+) (\d+) (-?[0-9.]+)$")
SAMPLES_LINE = re.compile(r"^XPROP samples (\d+) from ([0-9.]+) ns to ([0-9.]+) ns$")
FRAMES_LINE = re.compile(r"^XPROP frames (\d+) car_frame (\d+)$")
# car_frame first pulses two or three cycles after the release, through the reset synchronizer
MISSED_FRAMES = 2


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, as the make variable SIM gives it")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.bench, *args.model]:
        if not path.is_file():
            fail(f"no source {path}")

    args.work.mkdir(parents=True, exist_ok=True)
    sources = args.work / "sources.f"
    sources.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=", "-nospecify", "--timescale 1ns/1ps",
                                  *(str(path.resolve()) for path in [*args.model, args.netlist, args.bench])]) + "\n")
    log = args.work / "run.log"
    command = [*shlex.split(args.sim), "-f", str(sources.resolve()), "--top", "xprop_tb", f"+frames={args.frames}"]
    try:
        with log.open("w") as output:
            result = subprocess.run(command, cwd=args.work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation timed out after {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"the simulation could not start: {error}")

    unknown = {}
    samples = frames = pulses = None
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("XPROP"):
            continue
        if line == "XPROP DONE":
            done = True
        elif match := SAMPLES_LINE.match(line):
            samples = int(match.group(1))
            window = f"{match.group(2)} ns to {match.group(3)} ns"
        elif match := FRAMES_LINE.match(line):
            frames, pulses = int(match.group(1)), int(match.group(2))
        elif match := OUTPUT_LINE.match(line):
            unknown[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        else:
            fail(f"unparsed line in {log}: {line}")

    if not done or samples is None or frames is None:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        fail(f"the simulation ended early with exit code {result.returncode}, see {log}\n{tail}")
    missing = [name for name in CONTROL + DATA + SHOWN if name not in unknown]
    if missing:
        fail(f"{log} gives no result for {' '.join(missing)}")
    if samples == 0:
        fail("no output was sampled")

    print(f"{'output':<14} {'kind':<8} {'unknown':>8} {'first (ns)':>11}")
    failures = 0
    for name in CONTROL + DATA + SHOWN:
        count, first = unknown[name]
        kind = "control" if name in CONTROL else "data" if name in DATA else "shown"
        print(f"{name:<14} {kind:<8} {count:>8} {first if count else '':>11}")
        failures += count > 0 and name not in SHOWN
    print(f"{samples} samples from {window}, {frames} frames, car_frame {pulses} times")
    if failures:
        fail(f"{failures} outputs unknown after reset")
    if pulses < frames - MISSED_FRAMES:
        fail(f"car_frame pulsed {pulses} times in {frames} frames, so the netlist does not run")
    if result.returncode != 0:
        fail(f"the simulation exited with {result.returncode} although no output was unknown, see {log}")
    print("XPROP PASS")


if __name__ == "__main__":
    main()

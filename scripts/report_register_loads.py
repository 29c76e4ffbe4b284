#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# flip-flops and latches of the kit, not clock gates or delay cells
SEQUENTIAL_CELL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dlx|dlr)")
BIT_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SLICE = re.compile(r"^(.*)\{(\d+)/(\d+)\}$")


def fail(message):
    sys.exit(f"register loads: {message}")


def fail_list(message, names):
    shown = "\n  ".join(names[:20])
    more = f"\n  ... and {len(names) - 20} more" if len(names) > 20 else ""
    fail(f"{len(names)} {message}:\n  {shown}{more}")


class Rule:
    def __init__(self, group, text):
        self.group = group
        self.text = text
        slice_match = SLICE.match(text)
        if slice_match:
            text = slice_match.group(1)
            self.slice = (int(slice_match.group(2)), int(slice_match.group(3)))
            if not 0 <= self.slice[0] < self.slice[1]:
                fail(f"slice {self.text} out of range")
        else:
            self.slice = None
        parts = re.split(r"(\*\*|\*)", text)
        expression = "".join({"**": ".*", "*": r"[^.]*"}.get(part, re.escape(part)) for part in parts)
        self.pattern = re.compile(f"^{expression}$")

    def takes(self, name, bit, signal):
        if not self.pattern.match(name):
            return False
        if self.slice is None:
            return True
        if signal is None:
            return False
        width = signal.width
        part, parts = self.slice
        if width % parts:
            fail(f"{self.text}: {signal.name} has {width} bits, not a multiple of {parts}")
        return (bit - min(signal.msb, signal.lsb)) // (width // parts) == part


class Group:
    def __init__(self, name, traced):
        self.name = name
        self.traced = traced
        self.bits = 0
        self.power = 0.0
        self.window_loads = 0
        self.run_loads = 0


def read_rules(path):
    groups = []
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if ":" not in line:
            fail(f"{path}:{number}: no colon after the group name")
        name, patterns = line.split(":", 1)
        name = name.strip()
        traced = not name.endswith("[untraced]")
        name = name.removesuffix("[untraced]").strip()
        if any(group.name == name for group in groups):
            fail(f"{path}:{number}: group {name} named twice")
        if not patterns.split():
            fail(f"{path}:{number}: group {name} has no pattern")
        groups.append(Group(name, traced))
        rules.extend(Rule(len(groups) - 1, text) for text in patterns.split())
    if not groups:
        fail(f"{path} holds no group")
    return groups, rules


def read_registers(path):
    registers = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            if not SEQUENTIAL_CELL.match(row["cell"]):
                continue
            try:
                power = float(row["total_w"])
            except ValueError:
                fail(f"{path}: {row['instance']} has no number for its power ({row['total_w']!r})")
            registers.append((row["instance"], row["instance"].split("$", 1)[0], power))
    if not registers:
        fail(f"{path} lists no register")
    return registers


class Signal:
    def __init__(self, name, code, width, msb, lsb):
        self.name = name
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        # character of the bit in a value string, most significant first
        if not min(self.msb, self.lsb) <= bit <= max(self.msb, self.lsb):
            return None
        return self.msb - bit if self.msb >= self.lsb else bit - self.msb


def read_header(trace):
    signals = {}
    scopes = []
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            # $var type width code reference [range] $end
            width, code, reference = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            name = ".".join(scopes + [reference])
            signals[name] = Signal(name, code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            return signals
    fail("the trace ends inside its header")


def find_bit(signals, scope, name):
    whole = signals.get(f"{scope}.{name}")
    if whole is not None and whole.width == 1:
        return whole, whole.lsb
    indexed = BIT_INDEX.match(name)
    if indexed:
        signal = signals.get(f"{scope}.{indexed.group(1)}")
        bit = int(indexed.group(2))
        if signal is not None and signal.position(bit) is not None:
            return signal, bit
    return None, None


def control_code(signals, name):
    signal = signals.get(name)
    if signal is None or signal.width != 1:
        fail(f"the trace holds no one-bit signal {name}")
    return signal.code


def full_width(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return pad * (width - len(value)) + value


def main():
    parser = argparse.ArgumentParser(description="register bits, power and load fraction by group")
    parser.add_argument("--trace", required=True, help="VCD of the workload run")
    parser.add_argument("--power", required=True, help="power by instance, tab-separated")
    parser.add_argument("--rules", required=True, help="group rules")
    parser.add_argument("--scope", default="workload_trace_tb.bench.dut", help="design scope in the trace")
    parser.add_argument("--window", default="workload_trace_tb.rate_window",
                        help="trace signal that is high in the steady-state part of the run")
    parser.add_argument("--clock", default="cclk")
    parser.add_argument("--resets", default="crst_n,rrst_n", help="active-low resets in the design scope")
    parser.add_argument("--rst", required=True, help="list-table to write")
    parser.add_argument("--tsv", required=True, help="table to write")
    args = parser.parse_args()

    groups, rules = read_rules(args.rules)
    registers = read_registers(args.power)

    with open(args.trace) as trace:
        signals = read_header(trace)
        clock_code = control_code(signals, f"{args.scope}.{args.clock}")
        reset_codes = [control_code(signals, f"{args.scope}.{name}") for name in args.resets.split(",")]
        window_code = control_code(signals, args.window)

        # registers to groups and trace bits
        unmatched = []
        ungrouped = []
        watched = {}
        used_rules = set()
        for instance, name, power in registers:
            signal, bit = find_bit(signals, args.scope, name)
            base = name
            if signal is None or signal.width > 1:
                base = BIT_INDEX.sub(r"\1", name)
            rule = next((rule for rule in rules if rule.takes(base, bit, signal)), None)
            traced = rule is None or groups[rule.group].traced
            if traced and signal is None:
                unmatched.append(instance)
                continue
            if rule is None:
                ungrouped.append(instance)
                continue
            group = groups[rule.group]
            used_rules.add(rule.text)
            group.bits += 1
            group.power += power
            if group.traced:
                watched.setdefault(signal.code, []).append((signal.position(bit), signal.width, rule.group))
        if unmatched:
            fail_list("registers of the power table have no signal in the trace", unmatched)
        if ungrouped:
            fail_list("registers of the power table fall in no group", ungrouped)
        for rule in rules:
            if rule.text not in used_rules:
                print(f"register loads: note, {rule.text} ({groups[rule.group].name}) takes no register")

        # cycles, one per rising clock edge
        values = {}
        for code, bits in watched.items():
            values[code] = None
        levels = {code: "0" for code in [clock_code, window_code] + reset_codes}
        run_cycles = 0
        window_cycles = 0
        cycle_counted = False
        cycle_in_window = False
        cycle_loads = set()
        step_loads = set()
        clock_before = "0"

        def close_step():
            nonlocal run_cycles, window_cycles, cycle_counted, cycle_in_window, cycle_loads, clock_before
            in_reset = any(levels[code] != "1" for code in reset_codes)
            if clock_before == "0" and levels[clock_code] == "1":
                for index in cycle_loads:
                    if cycle_counted:
                        groups[index].run_loads += 1
                    if cycle_in_window:
                        groups[index].window_loads += 1
                cycle_counted = not in_reset
                cycle_in_window = cycle_counted and levels[window_code] == "1"
                run_cycles += cycle_counted
                window_cycles += cycle_in_window
                cycle_loads = set()
            if not in_reset:
                cycle_loads |= step_loads
            step_loads.clear()
            clock_before = levels[clock_code]

        for line in trace:
            if not line or line[0] in "$\n":
                continue
            kind = line[0]
            if kind == "#":
                close_step()
                continue
            if kind in "bB":
                value, code = line[1:].split()
            elif kind in "rR":
                continue
            elif kind in "01xzXZ":
                value, code = kind, line[1:].strip()
            else:
                fail(f"trace line not understood: {line.strip()}")
            if code in levels:
                levels[code] = value[-1]
            bits = watched.get(code)
            if bits is None:
                continue
            value = full_width(value, bits[0][1])
            before = values[code]
            values[code] = value
            if before is None or before == value:
                continue
            for position, _, index in bits:
                if before[position] != value[position]:
                    step_loads.add(index)
        close_step()

    if run_cycles == 0:
        fail("the trace holds no clock cycle out of reset")
    if window_cycles == 0:
        fail(f"{args.window} is never high at a clock edge out of reset")

    # tables
    def fraction(loads, cycles, group):
        return f"{loads / cycles:.3f}" if group.traced else "n/a"

    rows = []
    for group in groups:
        if group.bits == 0:
            continue
        per_bit = f"{1e6 * group.power / group.bits:.2f}" if group.bits else "n/a"
        rows.append([group.name, str(group.bits), f"{1e3 * group.power:.3f}", per_bit,
                     fraction(group.window_loads, window_cycles, group),
                     fraction(group.run_loads, run_cycles, group)])
    bits = sum(group.bits for group in groups)
    power = sum(group.power for group in groups)
    rows.append(["all registers", str(bits), f"{1e3 * power:.3f}", f"{1e6 * power / bits:.2f}", "", ""])

    header = ["group", "bits", "power_mw", "power_per_bit_uw",
              f"loads_steady_{window_cycles}_cycles", f"loads_run_{run_cycles}_cycles"]
    with open(args.tsv, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)

    titles = ["Group", "Bits", "Power (mW)", "Power per bit (µW)",
              f"Loads, steady state ({window_cycles} cycles)", f"Loads, whole run ({run_cycles} cycles)"]
    lines = [".. list-table:: Register loads in the workload run", "   :header-rows: 1", ""]
    for row in [titles] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(args.rst).write_text("\n".join(lines) + "\n")

    width = max(len(row[0]) for row in rows)
    print(f"{'group':<{width}}  {'bits':>5}  {'mW':>7}  {'uW/bit':>6}  {'steady':>6}  {'run':>6}")
    for row in rows:
        print(f"{row[0]:<{width}}  {row[1]:>5}  {row[2]:>7}  {row[3]:>6}  {row[4]:>6}  {row[5]:>6}")
    print(f"register loads: {bits} registers in {len(rows) - 1} groups, {window_cycles} steady-state cycles "
          f"of {run_cycles} out of reset, written to {args.tsv} and {args.rst}")


if __name__ == "__main__":
    main()

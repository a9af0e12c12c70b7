#!/usr/bin/env python3
"""Cut the block's nets out of a testbench VCD over a steady window of one run."""

import argparse
import sys

SCOPE = ("ginseng_hdc_tb", "dut")

# Settling time kept clear of the events that bound each window, in ps
GUARD_PS = 1_000_000

# Largest difference between the simulated core clock period and the one asked for, in ps
PERIOD_TOLERANCE_PS = 1


def read_header(stream):
    """Declarations under the block, its cells' scopes included, and the ports' codes."""
    declarations = []
    scope = []
    block_ids = set()
    ports = {}
    timescale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        inside = tuple(scope[:len(SCOPE)]) == SCOPE
        if timescale is not None and not timescale.endswith("$end"):
            timescale = f"{timescale} {' '.join(words)}"
        elif words[0] == "$timescale":
            timescale = " ".join(words[1:])
        elif words[0] == "$scope":
            scope.append(words[2])
            if len(scope) > len(SCOPE) and tuple(scope[:len(SCOPE)]) == SCOPE:
                declarations.append(line)
        elif words[0] == "$upscope":
            if len(scope) > len(SCOPE) and inside:
                declarations.append(line)
            scope.pop()
        elif words[0] == "$var" and inside:
            declarations.append(line)
            block_ids.add(words[3])
            if tuple(scope) == SCOPE:
                ports[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            # The window is written in ps, so the run must be too
            if timescale is None or timescale.replace(" ", "") != "1ps$end":
                given = timescale.replace("$end", "").strip() if timescale else "not given"
                raise SystemExit(f"VCD timescale is {given}, not 1 ps")
            return declarations, block_ids, ports
    raise SystemExit("no $enddefinitions in the VCD")


def port_id(ports, name):
    if name not in ports:
        raise SystemExit(f"port {name} not found under {'.'.join(SCOPE)}")
    return ports[name]


def scalar_changes(path, codes):
    """Times at which each of the given 1-bit (or bus) signals changes, with the new value."""
    changes = {code: [] for code in codes}
    time = 0
    with open(path) as stream:
        read_header(stream)
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
            elif first in "01xz":
                code = line[1:].rstrip("\n")
                if code in changes:
                    changes[code].append((time, first))
            elif first == "b":
                value, code = line[1:].split()
                if code in changes:
                    changes[code].append((time, value))
    return changes, time


def find_window(path, run, ports):
    strobe = port_id(ports, "mask_latch")
    transfer = port_id(ports, "ahb_htrans")
    changes, last_time = scalar_changes(path, [strobe, transfer])
    rises = [time for time, value in changes[strobe] if value == "1"]

    # Printing: from the first line's strobe to the last line's strobe; the
    # clearing strobe after reset comes first and is left out
    if run == "workload":
        if len(rises) < 3:
            raise SystemExit(f"workload: {len(rises)} strobes, printing not seen")
        return rises[1], rises[-1]

    # Idle (after reset) and between sheets (the workload run's tail): the
    # longest stretch without an AHB transfer after the last strobe, which is
    # the clearing strobe after reset or after the stop
    start = rises[-1] if rises else 0
    quiet = []
    busy = False
    for time, value in changes[transfer]:
        if time <= start:
            continue
        active = value.lstrip("0") not in ("", "x", "z")
        if active and not busy:
            quiet.append((start, time))
        elif not active and busy:
            start = time
        busy = active
    if not busy:
        quiet.append((start, last_time))
    if not quiet:
        raise SystemExit(f"{run}: no stretch without transfers after the last strobe")
    start, end = max(quiet, key=lambda span: span[1] - span[0])
    start += GUARD_PS
    end -= GUARD_PS
    if end - start < 5_000_000:
        raise SystemExit(f"{run}: window {start} to {end} ps is under 5 us")
    return start, end


def write_window(path, out_path, start, end):
    """Write the window, and return the core clock's rising edges in it (count, first, last)."""
    state = {}
    rises = [0, None, None]
    with open(path) as stream, open(out_path, "w") as out:
        declarations, block_ids, ports = read_header(stream)
        clock = port_id(ports, "core_clk")
        out.write("$timescale 1 ps $end\n")
        out.write(f"$scope module {SCOPE[0]} $end\n$scope module {SCOPE[1]} $end\n")
        out.writelines(declarations)
        out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")

        time = 0
        inside = False
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if not inside and time > start:
                    inside = True
                    out.write("#0\n$dumpvars\n")
                    out.writelines(state.values())
                    out.write("$end\n")
                if time > end:
                    break
                if inside:
                    out.write(f"#{time - start}\n")
                continue
            if first in "01xz":
                code = line[1:].rstrip("\n")
            elif first == "b":
                code = line.split()[1]
            else:
                continue
            if code not in block_ids:
                continue
            if inside:
                out.write(line)
                if code == clock and first == "1":
                    rises[0] += 1
                    rises[1] = time if rises[1] is None else rises[1]
                    rises[2] = time
            else:
                state[code] = line
        out.write(f"#{end - start}\n")
    return rises


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("run", choices=["workload", "idle", "between"])
    parser.add_argument("out")
    parser.add_argument("--period-ns", type=float, help="core clock period that the run must have")
    args = parser.parse_args()

    with open(args.vcd) as stream:
        _, _, ports = read_header(stream)
    start, end = find_window(args.vcd, args.run, ports)
    count, first, last = write_window(args.vcd, args.out, start, end)
    if count < 2:
        raise SystemExit(f"{args.run}: {count} core_clk edges in the window")
    period = (last - first) / (count - 1)
    print(f"WINDOW {args.run} {start / 1e6:.3f} {end / 1e6:.3f} us, core_clk period {period / 1e3:.4f} ns")

    # The activity must come from a run at the revision's clock rate
    if args.period_ns is not None and abs(period - args.period_ns * 1e3) > PERIOD_TOLERANCE_PS:
        raise SystemExit(f"{args.run}: core_clk period {period / 1e3:.4f} ns in the run, not {args.period_ns} ns")


if __name__ == "__main__":
    sys.exit(main())

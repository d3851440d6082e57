#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_window.py   power window against the workload's TLAST times
# ------------------------------------------------------------------
"""Check the sign-off power window against the event times of the workload run.

The event log comes from tb/power_window_tb.sv. The window must start on the
first output TLAST and end on the output TLAST two windows before the last.
With --span, write a copy of the sign-off configuration whose power window is
the named span instead: idle (engine enabled, no input, after the last TLAST)
or kernel_load (the kernel load over the ring, engine disabled).
"""

import argparse
import re
import sys
import tomllib

TOLERANCE_NS = 0.0005
IDLE_SETTLE_CYCLES = 10

EVENT = re.compile(r"^EVENT (\w+) (\d+) ([0-9.]+) ns(?: edge (\d+))?$")
BENCH_LAST = re.compile(r"^\[workload\] t=[0-9.]+ ns clk edge (\d+): (\d+) windows, ")


def fail(message):
    print(f"power_window FAIL: {message}")
    sys.exit(1)


def read_events(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path}: the workload run did not pass")
    events = {}
    tlasts = []
    bench_last = None
    for line in lines:
        if line.startswith("EVENT"):
            match = EVENT.match(line)
            if not match:
                fail(f"{path}: unparsed event line '{line}'")
            name, number, time, edge = match.groups()
            entry = (float(time), int(edge) if edge is not None else None)
            if name == "tlast":
                if int(number) != len(tlasts) + 1:
                    fail(f"{path}: TLAST {number} out of order")
                tlasts.append(entry)
            else:
                events[name] = entry
        match = BENCH_LAST.match(line)
        if match:
            bench_last = (int(match.group(1)), int(match.group(2)))
    for name in ("load_started", "load_finished", "first_input", "end"):
        if name not in events:
            fail(f"{path}: no {name} event")
    if len(tlasts) < 4:
        fail(f"{path}: only {len(tlasts)} output TLASTs")
    if bench_last is None:
        fail(f"{path}: no window count from the bench")
    if bench_last != (tlasts[-1][1], len(tlasts)):
        fail(f"{path}: the bench counts {bench_last[1]} windows to edge {bench_last[0]}, "
             f"the monitor {len(tlasts)} to edge {tlasts[-1][1]}")
    return events, tlasts


def clock_period(tlasts):
    (time_a, edge_a), (time_b, edge_b) = tlasts[0], tlasts[-1]
    return (time_b - time_a) / (edge_b - edge_a)


def spans(events, tlasts):
    period = clock_period(tlasts)
    return {
        "sustained": (tlasts[0][0], tlasts[-3][0]),
        "idle": (tlasts[-1][0] + IDLE_SETTLE_CYCLES * period, events["end"][0]),
        "kernel_load": (events["load_started"][0], events["load_finished"][0]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("events", help="log of the workload run with its event lines")
    parser.add_argument("--span", choices=["idle", "kernel_load", "sustained"])
    parser.add_argument("--output", help="configuration to write with --span")
    parser.add_argument("--files", help="folder holding synth.v, final.def and final.gds, with --span")
    parser.add_argument("--name", default="czt_engine",
                        help="name of the written configuration where it has none, with --span")
    args = parser.parse_args()

    try:
        text = open(args.config).read()
        power = tomllib.loads(text).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    events, tlasts = read_events(args.events)
    windows = spans(events, tlasts)

    if args.span:
        if not args.output:
            fail("--span needs --output")
        start, end = windows[args.span]
        lines = []
        section = ""
        for line in text.splitlines():
            if re.match(r"^\[", line):
                section = line.strip()
            if re.match(r"^from_ns\s*=", line):
                line = f"from_ns  = {start:.3f}"
            elif re.match(r"^to_ns\s*=", line):
                line = f"to_ns    = {end:.3f}"
            elif args.files and section == "[files]" and re.match(r"^(synth|def|gds)\s*=", line):
                key = line.split("=")[0].strip()
                name = {"synth": "synth.v", "def": "final.def", "gds": "final.gds"}[key]
                line = f'{key:5} = "{args.files}/{name}"'
            lines.append(line)
        if not any(line.startswith("from_ns") for line in lines):
            fail(f"{args.config}: no power window to replace")
        if not re.search(r"^name\s*=", text.split("\n[")[0], re.M):
            lines.insert(0, f'name = "{args.name}"')
        open(args.output, "w").write("\n".join(lines) + "\n")
        print(f"power_window: {args.span} span {start:.3f} to {end:.3f} ns written to {args.output}")
        return

    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{args.config}: the power window has no from_ns or to_ns")
    start, end = windows["sustained"]
    for key, want in (("from_ns", start), ("to_ns", end)):
        value = power[key]
        if not isinstance(value, (int, float)) or abs(value - want) > TOLERANCE_NS:
            fail(f"{key} is {value}, the TLAST of the workload run is at {want:.3f} ns")
    print(f"power_window PASS: {start:.3f} to {end:.3f} ns, TLAST 1 to TLAST {len(tlasts) - 2} "
          f"of {len(tlasts)} (edges {tlasts[0][1]} to {tlasts[-3][1]}), "
          f"{(end - start) / clock_period(tlasts):.0f} clk cycles")
    for name in ("idle", "kernel_load"):
        print(f"power_window span {name}: {windows[name][0]:.3f} to {windows[name][1]:.3f} ns")


if __name__ == "__main__":
    main()

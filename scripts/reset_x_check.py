#!/usr/bin/env python3
# ==============================================================================
# reset_x_check.py : four-state reset check of a czt_engine netlist
# ==============================================================================
import argparse
import os
import re
import signal
import subprocess
import sys
import time

PASS_LINE = "RESET X PASS"
FAIL_LINE = "RESET X FAIL"


def fail(message):
    print(f"reset X check FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Run the reset X testbench on a netlist with the simulator command "
                    "given after --, which reads the file list files.f in the work folder.")
    parser.add_argument("--netlist", required=True, help="netlist of czt_engine")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--testbench", default="tb/reset_x_tb.sv")
    parser.add_argument("--top", help="module of the netlist to put in place of the testbench's dut module")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--timeout", type=float, default=180.0, help="wall time limit in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command after --")

    # Inputs
    sources = args.models + [args.netlist, args.testbench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))

    os.makedirs(args.work, exist_ok=True)

    # The testbench instantiates czt_engine, so another level's top runs in
    # a copy of it whose dut names that top.
    if args.top:
        with open(args.testbench) as source:
            text = source.read()
        instance = re.compile(r"^(\s*)(\w+)(\s+dut\s*\()", re.M)
        found = instance.findall(text)
        if len(found) != 1:
            fail(f"{args.testbench} holds {len(found)} dut instances, one expected")
        if found[0][1] != args.top:
            copy = os.path.join(args.work, os.path.basename(args.testbench))
            with open(copy, "w") as target:
                target.write(instance.sub(lambda match: match.group(1) + args.top + match.group(3), text))
            sources[-1] = copy
        print(f"dut module {args.top}, testbench {sources[-1]}")

    with open(os.path.join(args.work, "files.f"), "w") as listing:
        for path in sources:
            listing.write(os.path.abspath(path) + "\n")

    # Simulation
    log_path = os.path.join(args.work, "reset_x.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"simulator not started ({error.strerror})")
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # The simulator may have started compilers of its own, so its
            # whole process group is ended.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"no result within {args.timeout:.0f} s, see {log_path}")
    seconds = time.monotonic() - start

    # Verdict
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        if line.startswith("RESET X"):
            print(line)
    print(f"netlist {args.netlist}, {seconds:.1f} s wall, log {log_path}")

    if any(line.startswith(FAIL_LINE) for line in lines):
        fail("control output unknown after reset")
    if returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"simulator exit code {returncode}")
    if not any(line.startswith(PASS_LINE) for line in lines):
        fail("no PASS line in the log")
    print("reset X check PASS")


if __name__ == "__main__":
    main()

# ==============================================================================
# check_view_timing.py : timing views against the routed block's timing
# ==============================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from check_views import ViewError, read_liberty

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SESSION_TIMEOUT = 600

# The top module of the level that make runs
DESIGN = os.environ.get("LEVEL", "czt_engine")

# Figures that each session must give, as written by view_timing.tcl. The
# resets have no hold figure because their hold is a false path.
EXPECTED = [
    ("slack", "stream_inputs", "setup"),  ("slack", "stream_inputs", "hold"),
    ("slack", "scan_inputs", "setup"),    ("slack", "scan_inputs", "hold"),
    ("slack", "radar_reset", "setup"),
    ("slack", "ring_inputs", "setup"),    ("slack", "ring_inputs", "hold"),
    ("slack", "ring_reset", "setup"),
    ("slack", "stream_outputs", "setup"), ("slack", "stream_outputs", "hold"),
    ("slack", "scan_outputs", "setup"),   ("slack", "scan_outputs", "hold"),
    ("slack", "ring_outputs", "setup"),   ("slack", "ring_outputs", "hold"),
    ("load", "clk", "pin"),
    ("load", "ring_clk", "pin"),
]

# A slack passes within 10 ps. The view's tables interpolate slew and load
# between their index points and fold the many register paths behind a port
# into one arc, which on this layout leaves a few picoseconds; 10 ps is well
# under any margin that the chip could spend. A clock pin load passes within
# 2% or 1 fF, whichever is larger, because the view rounds it.
SLACK_TOLERANCE = 0.010
LOAD_TOLERANCE = 0.02
LOAD_FLOOR = 0.001


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_session(command, environment, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command[:1])} timed out after {SESSION_TIMEOUT} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} ended with status {result.returncode}, see {log_path}")


FIGURE_LINE = re.compile(r"^(slack|load) (\S+) (\S+) (-?[0-9.]+(?:e-?\d+)?)$")
REFERENCE_LINE = re.compile(r"^reference (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S.*)$")


def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"session wrote no {path}")
    figures = {}
    references = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line:
                continue
            figure = FIGURE_LINE.match(line)
            reference = REFERENCE_LINE.match(line)
            if figure:
                kind, name, check, value = figure.groups()
                figures[(kind, name, check)] = float(value)
            elif reference:
                clock, late, early, pin = reference.groups()
                references[clock] = {"max": float(late), "min": float(early), "pin": pin}
            else:
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
    return figures, references


def block_session(corner, work_dir):
    os.makedirs(work_dir, exist_ok=True)
    for name in ("figures_block.txt", "block_resolved.sdc"):
        if os.path.exists(os.path.join(work_dir, name)):
            os.remove(os.path.join(work_dir, name))
    environment = {"VIEW_SESSION": "block", "VIEW_CORNER": corner, "VIEW_OUT": work_dir}
    run_session(["openroad", "-no_splash", "-exit", "-threads", "1", "scripts/view_timing.tcl"],
                environment, os.path.join(work_dir, "block.log"))
    return read_figures(os.path.join(work_dir, "figures_block.txt"))


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
def wrapper_verilog(liberty_path, verilog_path):
    library = read_liberty(liberty_path)
    cells = [cell for cell in library.children("cell") if cell.name() == DESIGN]
    if len(cells) != 1:
        raise CheckError(f"{liberty_path}: {len(cells)} cells named {DESIGN}")
    types = {group.name(): group for group in library.children("type")}

    ports = []
    for pin in cells[0].children("pin"):
        ports.append((pin.name(), pin.attributes.get("direction"), ""))
    for bus in cells[0].children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"{liberty_path}: bus {bus.name()} has no type")
        direction = bus.attributes.get("direction")
        if direction is None and bus.children("pin"):
            direction = bus.children("pin")[0].attributes.get("direction")
        ports.append((bus.name(), direction,
                      f"[{bus_type.attributes['bit_from']}:{bus_type.attributes['bit_to']}] "))
    for name, direction, _ in ports:
        if direction not in ("input", "output"):
            raise CheckError(f"{liberty_path}: pin {name} has direction {direction}")

    lines = [f"module {DESIGN}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(verilog_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


# The wrapper has no reference registers, so each budget taken from one is
# moved onto the port as a plain delay. An input delay grows by the
# register's clock arrival and an output delay shrinks by it, on the -min or
# -max side as OpenSTA takes it. Slacks then compare one for one, where raw port-to-register delays
# would not, because the view folds the clock tree into its arcs.
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] "
                        r"-(min|max) -add_delay -reference_pin \[get_pins \{[^}]+\}\] (\[get_ports .*)$")


def wrapper_constraints(resolved_path, references, sdc_path):
    lines = []
    with open(resolved_path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("current_design "):
                continue
            delay = PORT_DELAY.match(line)
            if delay:
                command, value, clock, side, ports = delay.groups()
                if clock not in references:
                    raise CheckError(f"{resolved_path}:{number}: no reference arrival for {clock}")
                arrival = references[clock][side]
                value = float(value) + (arrival if command == "set_input_delay" else -arrival)
                line = f"{command} {value:.6f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}"
            elif "-reference_pin" in line:
                raise CheckError(f"{resolved_path}:{number}: cannot move the reference pin of {line[:60]!r}")
            lines.append(line)
    with open(sdc_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def model_session(corner, liberty_path, work_dir, references):
    verilog_path = os.path.join(work_dir, "wrapper.v")
    sdc_path = os.path.join(work_dir, "wrapper.sdc")
    figures_path = os.path.join(work_dir, "figures_model.txt")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    wrapper_verilog(liberty_path, verilog_path)
    wrapper_constraints(os.path.join(work_dir, "block_resolved.sdc"), references, sdc_path)

    # The wrapper needs no layout, so it is timed in OpenSTA's own shell,
    # which links a Liberty-only netlist.
    environment = {"VIEW_SESSION": "model", "VIEW_CORNER": corner, "VIEW_OUT": work_dir, "VIEW_DESIGN": DESIGN,
                   "VIEW_LIB": liberty_path, "VIEW_VERILOG": verilog_path, "VIEW_SDC": sdc_path}
    log_path = os.path.join(work_dir, "model.log")
    run_session(["sta", "-no_splash", "-exit", "-threads", "1", "scripts/view_timing.tcl"], environment, log_path)

    # A constraint that the wrapper cannot apply is only a warning in OpenSTA.
    with open(log_path) as channel:
        for line in channel:
            if re.match(r"^(Warning|Error)", line):
                raise CheckError(f"{log_path}: {line.strip()}")
    return read_figures(figures_path)[0]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(corner, block, model):
    failures = []
    for key in EXPECTED:
        kind, name, check = key
        label = f"{corner:<16} {name:<15} {check:<5}"
        if key not in block or key not in model:
            where = " and ".join(side for side, figures in (("block", block), ("view", model)) if key not in figures)
            print(f"{label} missing in {where}  FAIL")
            failures.append(f"{corner} {name} {check}: missing in {where}")
            continue
        difference = model[key] - block[key]
        if kind == "load":
            limit = max(LOAD_TOLERANCE * abs(block[key]), LOAD_FLOOR)
            unit = "pF"
        else:
            limit = SLACK_TOLERANCE
            unit = "ns"
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        print(f"{label} block {block[key]:9.4f}  view {model[key]:9.4f}  difference {difference:+8.4f} {unit}  "
              f"limit {limit:.4f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{corner} {name} {check}: view {difference:+.4f} {unit} from the block")
    for key in sorted((set(block) | set(model)) - set(EXPECTED)):
        failures.append(f"{corner} {' '.join(key[1:])}: unexpected figure")
    return failures


def check_corner(corner, liberty_path, work_dir):
    block, references = block_session(corner, work_dir)
    if set(references) != {"clk", "ring_clk"}:
        raise CheckError(f"{corner}: reference arrivals for {sorted(references)}, expected clk and ring_clk")
    model = model_session(corner, liberty_path, work_dir, references)
    return block, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="timing view of one corner, given for each corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    views = {}
    for item in arguments.view:
        corner, _, path = item.partition("=")
        views[corner] = path
    failures = []
    if sorted(views) != sorted(CORNERS):
        failures.append(f"views for {sorted(views)}, expected {list(CORNERS)}")
    flow_dir = os.environ.get("FLOW_DIR", "build/flow")
    inputs = [os.path.join(flow_dir, "final.def"), "constraints/czt_engine_views.sdc"]
    inputs += [os.path.join(flow_dir, "parasitics", f"{corner.split('_')[0]}.spef") for corner in CORNERS]
    inputs += list(views.values())
    failures += [f"missing {path}" for path in inputs if not os.path.isfile(path)]
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("check_view_timing: FAIL before timing")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {corner: pool.submit(check_corner, corner, views[corner], os.path.join(arguments.work, corner))
                for corner in CORNERS}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except (CheckError, ViewError, OSError, KeyError, ValueError) as error:
                failures.append(f"{corner}: {error}")

    for corner in CORNERS:
        if corner in results:
            failures += compare(corner, *results[corner])
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"check_view_timing: FAIL, faults: {len(failures)}")
        return 1
    print(f"check_view_timing: PASS, {len(EXPECTED)} figures at each of {len(CORNERS)} corners within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

TOP = "sja_top"
PARTITIONS = ("sja_section", "sja_agg")
CONTROL = ("*_valid", "*_ready", "*_credit", "cfg_done")
RING_DOMAIN = "ring_*"
PORT = re.compile(r"^\s*(input|output)\s+logic\b[^;,]*?(\w+)\s*,?\s*(//.*)?$", re.M)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CLEAR_LIMIT = 200


def ports(path, module):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not match:
        raise RuntimeError(f"no port list of {module} in {path}")
    return [(direction, name) for direction, name, _ in PORT.findall(match.group(1))]


def is_control(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL)


# PROBES
def probes(rtl):
    core, ring = [], []
    for direction, name in ports(os.path.join(rtl, f"{TOP}.sv"), TOP):
        if direction == "output" and is_control(name):
            (ring if fnmatch.fnmatchcase(name, RING_DOMAIN) else core).append(name)

    top_text = COMMENTS.sub(" ", open(os.path.join(rtl, f"{TOP}.sv")).read())
    instances = re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\w+)\s*\(", top_text, re.M)
    if not instances:
        raise RuntimeError(f"no partition instance in {TOP}")
    for module, instance in instances:
        names = [name for _, name in ports(os.path.join(rtl, f"{module}.sv"), module) if is_control(name)]
        core += [f"{instance}.{name}" for name in names]
    return core, ring, dict((instance, module) for module, instance in instances)


def quoted(names):
    return ", ".join(f'"{name}"' for name in names)


def write_probes(folder, core, ring):
    with open(os.path.join(folder, "reset_x_plan.sv"), "w") as handle:
        handle.write(
            "package reset_x_plan;\n"
            f"  localparam int CORE_PROBES = {len(core)};\n"
            f"  localparam int RING_PROBES = {len(ring)};\n"
            f"  localparam string CORE_NAMES [CORE_PROBES] = '{{{quoted(core)}}};\n"
            f"  localparam string RING_NAMES [RING_PROBES] = '{{{quoted(ring)}}};\n"
            "endpackage\n")

    lines = [
        "module reset_x_probes",
        "  import reset_x_plan::*;",
        "(",
        "  output logic [CORE_PROBES-1:0] core_unknown,",
        "  output logic [RING_PROBES-1:0] ring_unknown",
        ");",
        "",
    ]
    lines += [f"  assign core_unknown[{i}] = $isunknown(reset_x_tb.dut.{name});" for i, name in enumerate(core)]
    lines += [f"  assign ring_unknown[{i}] = $isunknown(reset_x_tb.dut.{name});" for i, name in enumerate(ring)]
    lines += ["", "endmodule", ""]
    with open(os.path.join(folder, "reset_x_probes.sv"), "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    core, ring, instances = probes(arguments.rtl)
    if "u_agg" not in instances:
        raise RuntimeError("no aggregation partition u_agg in the top")
    if not core or not ring:
        raise RuntimeError("no control signal found in one of the clock domains")
    write_probes(arguments.out, core, ring)

    listed = subprocess.run([sys.executable, "flow/rtl_files.py", TOP, "--rtl", arguments.rtl],
                            capture_output=True, text=True, check=True).stdout.split()
    macros = sorted(glob.glob(os.path.join(arguments.rtl, "macros", "*.sv")))
    clock_gate = os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in listed + macros + [clock_gate, os.path.join(arguments.out, "reset_x_plan.sv"),
                                       os.path.join(arguments.out, "reset_x_probes.sv"),
                                       os.path.join(here, "reset_x_tb.sv")]:
            handle.write(path + "\n")
    print(f"probes: {len(core)} in the core domain, {len(ring)} in the ring domain")


# VERDICT
def judge(arguments):
    label = "reset-x"
    try:
        log = open(os.path.join(arguments.out, "simulation.log")).read().splitlines()
        status = int(open(os.path.join(arguments.out, "simulation.status")).read().strip())
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: could not read the run ({error})")
        return 1

    unknown = [line.split()[1] for line in log if line.startswith("unknown ")]
    figures = dict(line.split()[1:3] for line in log if line.startswith("FIGURE ") and len(line.split()) == 3)
    verdicts = [line for line in log if line.startswith("RESET X ")]
    problems = []
    if status != 0 or len(verdicts) != 1:
        problems.append(f"simulation ended with status {status} and {len(verdicts)} verdict lines")
    if unknown:
        problems.append(f"{len(unknown)} control signals unknown after reset: {', '.join(unknown[:12])}"
                        + (" and more" if len(unknown) > 12 else ""))
    clear = int(figures.get("agg_clear_cycles", "-1"))
    if clear < 0 or clear > CLEAR_LIMIT:
        problems.append(f"u_agg.cfg_done not seen within {CLEAR_LIMIT} cycles of the release of rst_n")
    if int(figures.get("unknown_at_start", "0")) == 0:
        problems.append("no control signal was unknown at the start, so the run did not begin in four states")
    probes_checked = figures.get("probes", "?")
    if not problems and not verdicts[0].startswith("RESET X PASS"):
        problems.append(verdicts[0])
    if problems:
        print(f"FAIL {label}: " + "; ".join(problems))
        return 1
    print(f"PASS {label}: {probes_checked} control signals ({figures['unknown_at_start']} unknown at the start) known "
          f"from 10 core and 3 ring cycles after release to cycle {figures.get('watched_cycles', '?')}; "
          f"u_agg cfg_done after {clear} cycles, at most {CLEAR_LIMIT}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top's RTL: files and verdict.")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset-x: could not run ({type(error).__name__}: {error})")
        sys.exit(1)

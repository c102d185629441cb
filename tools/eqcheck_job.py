#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


# The reference writes x where the RTL reads past the end of an array, leaves a net undriven or
# relies on full_case or parallel_case. Such an x is taken as any value, because under
# golden_x: free the netlist has to match every value at once, which holds only where the search
# also proves the case unreachable.
UNKNOWN_KINDS = ("x", "undriven", "full_case", "parallel_case")


def remove_outputs(text, module, ports):
    """Turn output ports of one module into plain wires, as the reference drops them too."""
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: module {module} not found in the netlist")
    end = text.find("endmodule", match.end())
    header = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in header]
    if missing:
        sys.exit(f"eqcheck_job: {module} has no port {' '.join(missing)}")
    kept = [name for name in header if name not in ports]
    body = text[match.end():end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {module}")
    return text[:match.start()] + f"module {module}({', '.join(kept)});" + body + text[end:]


def unknown_bits(path):
    """Kinds of finding for which the reference holds x, counted from the findings file."""
    if not os.path.exists(path):
        sys.exit(f"eqcheck_job: no findings file {path}")
    counts = {}
    with open(path) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            if kind in UNKNOWN_KINDS:
                counts[kind] = counts.get(kind, 0) + 1
    if counts:
        listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(counts.items()))
        print(f"eqcheck_job: golden_x is dont_care for the reference's findings {listed}")
    return counts


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prepare an equivalence job of a netlist against the RTL reference.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stage folder of the synthesis run that made the netlist")
    parser.add_argument("--work", required=True, help="job folder; inputs go into its in/ folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE, held at the start")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--findings", help="findings of the reference; default in/ref.findings")
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if not os.path.exists(os.path.join(inputs, "ref.v")):
        sys.exit(f"eqcheck_job: {inputs}/ref.v is missing; write the reference first")

    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_output:
        netlist = remove_outputs(netlist, args.top, args.remove_output)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.stages:
        target = os.path.join(inputs, "stages")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(args.stages, target)
        hints = ["in/stages"]

    findings = args.findings or os.path.join(inputs, "ref.findings")
    golden_x = "dont_care" if unknown_bits(findings) else "free"

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.reset))
    if resets:
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    # Glitches and crossings between clocks are left to the crossing checks of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

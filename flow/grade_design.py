#!/usr/bin/env python3
"""Write a speed grade's design description from a released one.

The grade is the released design at another core clock: the testbench, run lists and macros
stay as they are, the core clock's period and target and the flow's constraints move, and a
file that the grade revises is taken from the grade's copy, in the RTL and bench lists alike.
The output is a generated file under the build folder.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="released design description (JSON)")
    parser.add_argument("--clock", default="clk", help="port of the core clock")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", action="append", default=[], help="the grade's flow constraints")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="a file that the grade takes from its own copy")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {arguments.design} has {len(clocks)} clocks on port {arguments.clock}, not one")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    if arguments.sdc:
        if "flow" not in design or "sdc" not in design["flow"]:
            sys.exit(f"grade_design: {arguments.design} names no flow constraints to replace")
        design["flow"]["sdc"] = arguments.sdc
    for replacement in arguments.replace:
        old, _, new = replacement.partition("=")
        lists = [design["files"], design.get("bench", {}).get("files", [])]
        found = sum(entries.count(old) for entries in lists)
        if not new or found == 0:
            sys.exit(f"grade_design: {arguments.design} lists no file {old} to replace")
        for entries in lists:
            entries[:] = [new if entry == old else entry for entry in entries]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

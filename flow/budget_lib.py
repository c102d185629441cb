#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

TRANSITIONS = (5.0, 80.0)  # ps
LOADS = (1.0, 40.0)  # fF
OUTPUT_SLEW = (10.0, 60.0)  # ps at the two loads
OUTPUT_RESISTANCE = 0.4  # ps per fF beyond the first load
INPUT_CAPACITANCE = 1.0  # fF, a port buffer
CLOCK_CAPACITANCE = 2.0  # fF


def table(name, rows):
    values = ", \\\n".join('"' + ", ".join(f"{value:g}" for value in row) + '"' for row in rows)
    return f"{name} (budget_table) {{\n  values ( \\\n{values} );\n}}"


def output_timing(clock, delay):
    rows = [[delay + OUTPUT_RESISTANCE * (load - LOADS[0]) for load in LOADS] for _ in TRANSITIONS]
    slews = [list(OUTPUT_SLEW) for _ in TRANSITIONS]
    body = "\n".join([
        f'related_pin : "{clock}";',
        "timing_type : rising_edge;",
        "timing_sense : non_unate;",
        table("cell_rise", rows),
        table("cell_fall", rows),
        table("rise_transition", slews),
        table("fall_transition", slews),
    ])
    return "timing () {\n" + indent(body) + "\n}"


def input_timing(clock, kind, value):
    rows = [[value for _ in TRANSITIONS] for _ in TRANSITIONS]
    body = "\n".join([
        f'related_pin : "{clock}";',
        f"timing_type : {kind}_rising;",
        table("rise_constraint", rows).replace("budget_table", "check_table"),
        table("fall_constraint", rows).replace("budget_table", "check_table"),
    ])
    return "timing () {\n" + indent(body) + "\n}"


def indent(text, depth=1):
    return "\n".join(("  " * depth + line) if line else line for line in text.split("\n"))


# An input is due (period - input budget) after the clock, and an output is valid
# (period - output budget) after it, since the partition registers every port beside its pin.
def pin_body(direction, clock, period, budget):
    if direction == "input":
        lines = ["direction : input;", f"capacitance : {INPUT_CAPACITANCE:g};",
                 input_timing(clock, "setup", period - budget),
                 input_timing(clock, "hold", 0.0)]
    else:
        lines = ["direction : output;", f"max_capacitance : {LOADS[-1]:g};",
                 output_timing(clock, period - budget)]
    return "\n".join(lines)


def budget_of(name, direction, budgets):
    for pattern, value in budgets[direction + "_ports"]:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return budgets[direction]


def write_library(module, ports, clock, period, budgets, area):
    out = []
    widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})
    out.append(f"library ({module}_budget) {{")
    header = [
        "delay_model : table_lookup;",
        'time_unit : "1ps";',
        'voltage_unit : "1V";',
        'current_unit : "1mA";',
        'leakage_power_unit : "1pW";',
        'pulling_resistance_unit : "1kohm";',
        "capacitive_load_unit (1, ff);",
        "nom_process : 1;",
        "nom_voltage : 0.63;",
        "nom_temperature : 100;",
        "input_threshold_pct_rise : 50;",
        "input_threshold_pct_fall : 50;",
        "output_threshold_pct_rise : 50;",
        "output_threshold_pct_fall : 50;",
        "slew_lower_threshold_pct_rise : 10;",
        "slew_lower_threshold_pct_fall : 10;",
        "slew_upper_threshold_pct_rise : 90;",
        "slew_upper_threshold_pct_fall : 90;",
        "default_max_transition : 320;",
        "lu_table_template (budget_table) {\n"
        "  variable_1 : input_net_transition;\n"
        "  variable_2 : total_output_net_capacitance;\n"
        f'  index_1 ("{TRANSITIONS[0]:g}, {TRANSITIONS[1]:g}");\n'
        f'  index_2 ("{LOADS[0]:g}, {LOADS[1]:g}");\n'
        "}",
        "lu_table_template (check_table) {\n"
        "  variable_1 : related_pin_transition;\n"
        "  variable_2 : constrained_pin_transition;\n"
        f'  index_1 ("{TRANSITIONS[0]:g}, {TRANSITIONS[1]:g}");\n'
        f'  index_2 ("{TRANSITIONS[0]:g}, {TRANSITIONS[1]:g}");\n'
        "}",
    ]
    for width in widths:
        header.append(f"type (bus_{width}) {{\n  base_type : array;\n  data_type : bit;\n  bit_width : {width};\n"
                      f"  bit_from : {width - 1};\n  bit_to : 0;\n  downto : true;\n}}")
    out.append(indent("\n".join(header)))

    cell = [f"area : {area:g};", "dont_use : true;", "dont_touch : true;", "interface_timing : true;"]
    for name, port in ports.items():
        direction, width = port["direction"], len(port["bits"])
        if direction not in ("input", "output"):
            sys.exit(f"budget_lib: port {name} of {module} is {direction}; only inputs and outputs are budgeted")
        if name == clock:
            cell.append(f"pin ({name}) {{\n  direction : input;\n  clock : true;\n  capacitance : {CLOCK_CAPACITANCE:g};\n}}")
            continue
        body = pin_body(direction, clock, period, budget_of(name, direction, budgets))
        if width == 1:
            cell.append(f"pin ({name}) {{\n{indent(body)}\n}}")
        else:
            cell.append(f"bus ({name}) {{\n  bus_type : bus_{width};\n{indent(body)}\n}}")
    out.append(indent(f"cell ({module}) {{\n{indent(chr(10).join(cell))}\n}}"))
    out.append("}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a budget Liberty view of a partition from its port list.")
    parser.add_argument("ports", help="port list in Yosys JSON form")
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, default=1000.0, help="ps")
    parser.add_argument("--input-budget", type=float, default=500.0, help="ps outside the partition")
    parser.add_argument("--output-budget", type=float, default=500.0, help="ps outside the partition")
    parser.add_argument("--input-budget-for", action="append", default=[], metavar="PATTERN=PS",
                        help="another input budget for the ports that match; the first match counts")
    parser.add_argument("--output-budget-for", action="append", default=[], metavar="PATTERN=PS",
                        help="another output budget for the ports that match; the first match counts")
    parser.add_argument("--area", type=float, required=True, help="um2 of the partition outline")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.ports) as handle:
        modules = json.load(handle)["modules"]
    if args.module not in modules:
        sys.exit(f"budget_lib: {args.module} is not in {args.ports}")
    ports = modules[args.module]["ports"]
    if args.clock not in ports:
        sys.exit(f"budget_lib: {args.module} has no clock port {args.clock}")
    budgets = {"input": args.input_budget, "output": args.output_budget, "input_ports": [], "output_ports": []}
    for side in ("input", "output"):
        for item in getattr(args, f"{side}_budget_for"):
            pattern, _, value = item.partition("=")
            if not any(fnmatch.fnmatchcase(name, pattern) for name in ports):
                sys.exit(f"budget_lib: {pattern} matches no port of {args.module}")
            budgets[f"{side}_ports"].append((pattern, float(value)))
        for budget in [budgets[side]] + [value for _, value in budgets[f"{side}_ports"]]:
            if not 0 <= budget < args.period:
                sys.exit(f"budget_lib: the {side} budget {budget:g} ps is outside the period {args.period:g} ps")

    text = write_library(args.module, ports, args.clock, args.period, budgets, args.area)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

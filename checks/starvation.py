#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL_VT = re.compile(r"_ASAP7_75t_(SL|L)\b")
GAPS = re.compile(r"^lanes 1-7 on bank \d+: (\d+) grants; longest run without a grant per lane 1-7:((?: \d+){7})\s*$",
                  re.M)
LIMIT = 7                                   # consecutive grants without one for an active lane


# FILE LISTS
def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    models = os.path.join(arguments.platform, "verilog", "stdcell")
    cell_models = sorted(os.path.join(models, name) for name in os.listdir(models)
                         if name.startswith("asap7sc7p5t_"))
    for variant in arguments.variant:
        fields = variant.split(":")
        if len(fields) not in (3, 4):
            raise SystemExit(f"starvation: variant {variant} is not NAME:RTL:TB[:NETLIST]")
        name, rtl, bench = fields[:3]
        lines = list(cell_models)
        if len(fields) == 4:
            copy = os.path.join(arguments.out, f"{name}.sja_section.v")
            with open(fields[3]) as source, open(copy, "w") as handle:
                handle.write(CELL_VT.sub("_ASAP7_75t_R", source.read()))
            lines.append(copy)
        for line in open("tb/sja_tb.f").read().split("\n"):
            line = line.strip()
            if not line:
                continue
            line = re.sub(r"(^|\s)rtl\b", lambda match: match.group(1) + rtl, line)
            line = re.sub(r"^tb/", bench + "/", line)
            lines.append(line)
        with open(os.path.join(arguments.out, f"{name}.f"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# JUDGEMENT
def judge(arguments):
    rows = []
    failures = []
    for expectation in arguments.expect:
        name, expected = expectation.split("=")
        path = os.path.join(arguments.out, f"{name}.log")
        if not os.path.exists(path):
            failures.append(f"{name}: no log")
            continue
        text = open(path).read()
        gaps = GAPS.search(text)
        verdict = "pass" if re.search(r"^BENCH PASS\s*$", text, re.M) else \
            "fail" if re.search(r"^BENCH FAIL\s*$", text, re.M) else "none"
        if not gaps or verdict == "none":
            failures.append(f"{name}: the run did not reach the fairness check")
            rows.append((name, expected, verdict, "-", "-"))
            continue
        grants = int(gaps.group(1))
        longest = [int(value) for value in gaps.group(2).split()]
        starved = any(value >= LIMIT for value in longest)
        rows.append((name, expected, verdict, str(grants), " ".join(str(value) for value in longest)))
        if expected == "fail" and not (verdict == "fail" and starved):
            failures.append(f"{name}: expected a lane to wait {LIMIT} grants or more")
        if expected == "pass" and not (verdict == "pass" and not starved):
            failures.append(f"{name}: expected every lane within {LIMIT - 1} grants and BENCH PASS")

    lines = [f"{'design':16} {'expected':9} {'bench':6} {'grants':7} longest run without a grant, lanes 1 to 7"]
    lines += [f"{name:16} {expected:9} {verdict:6} {grants:7} {longest}" for name, expected, verdict, grants, longest in rows]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"starvation: {failure}")
    print("starvation: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--out", required=True)
    first.add_argument("--platform", required=True)
    first.add_argument("--variant", action="append", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--expect", action="append", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

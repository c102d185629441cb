#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANES = 8
CORNERS = (("slow", "SS"), ("fast", "FF"))
# Name in the session's result, title in the report, and whether the group takes a target.
GROUPS = (
    ("entries", "entries", True),
    ("payload", "payload input", True),
    ("valid", "valid input", True),
    ("write_pointer", "write pointer", True),
    ("lane_credit", "lane_credit", False),
)
SDC_MEAN_TOLERANCE_PS = 0.001
KIT_WARNING = re.compile(r"^Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$")
LISTED = 5


class Session:
    def __init__(self, corner, label):
        self.corner = corner
        self.label = label
        self.faults = []
        self.inputs = []
        self.macros = []
        self.sdc_mean = None
        self.every_sink = None
        self.mean = None
        self.sinks = 0
        self.arrivals = {}
        self.unclocked = []
        self.unannotated = {"clock": [], "data": []}
        self.ended = False
        self.wall = "?"

    def fault(self, text):
        self.faults.append(f"{self.label}: {text}")

    def lane_means(self, group):
        """Mean position of the group in each lane, in ps from the top's mean; None where it has no register."""
        means = []
        for lane in range(LANES):
            times = self.arrivals.get((group, lane), [])
            means.append(sum(times) / len(times) - self.mean if times and self.mean is not None else None)
        return means

    def group_mean(self, group):
        means = self.lane_means(group)
        if None in means:
            return None
        return sum(means) / len(means)


# SESSION RESULTS
def read_result(session, path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key, rest = words[0], words[1:]
            try:
                if key == "corner":
                    if rest != [session.corner]:
                        session.fault(f"result names the corner {' '.join(rest)}")
                elif key == "input":
                    session.inputs.append(rest[0])
                elif key == "macros":
                    session.macros = rest
                elif key == "sdc_mean":
                    session.sdc_mean = float(rest[0])
                elif key == "every_sink":
                    session.every_sink = float(rest[0])
                elif key == "mean":
                    session.mean = float(rest[0])
                    session.sinks = int(rest[1])
                elif key == "register":
                    group, lane, arrival, name = rest
                    session.arrivals.setdefault((group, int(lane)), []).append(float(arrival))
                elif key == "unclocked":
                    session.unclocked.append(rest[2])
                elif key == "unannotated":
                    session.unannotated[rest[1]].append(rest[0])
                elif key == "end" and not rest:
                    session.ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                session.fault(f"unparsed line {number} of {os.path.basename(path)}: {line.strip()}")


def judge_session(session, out):
    status_path = os.path.join(out, f"{session.corner}.status")
    log_path = os.path.join(out, f"{session.corner}.log")
    result_path = os.path.join(out, f"{session.corner}.result")
    status = open(status_path).read().split() if os.path.exists(status_path) else ["none"]
    session.wall = status[1] if len(status) > 1 else "?"
    if status[0] == "none":
        session.fault("the session did not run")
    elif status[0] == "124":
        session.fault("time-out")
    elif status[0] != "0":
        session.fault(f"sta ended with status {status[0]}")
    if os.path.exists(log_path):
        for line in open(log_path):
            line = line.strip()
            if line.startswith("Error") or (line.startswith("Warning") and not KIT_WARNING.match(line)):
                session.fault(f"log: {line}")
    else:
        session.fault("no log")
    if not os.path.exists(result_path):
        session.fault("no result")
        return
    read_result(session, result_path)
    if not session.ended:
        session.fault("result ends early")
        return

    # Top mean
    # mean_clock_arrival returns 0 while the clocks are ideal.
    if session.mean is None or session.mean <= 0 or session.sinks == 0:
        session.fault("no mean register arrival of the top")
        session.mean = None
    if session.sdc_mean is None or session.every_sink is None:
        session.fault("no mean from mean_clock_arrival")
    elif abs(session.sdc_mean - session.every_sink) > SDC_MEAN_TOLERANCE_PS:
        session.fault(f"mean_clock_arrival gives {session.sdc_mean:.3f} ps but the constraint procedures' latencies "
                      f"{session.every_sink:.3f} ps, so the two no longer read alike")
    if not session.macros:
        session.fault("no hard macro cells among the views")

    # Registers
    names = {group for group, _, _ in GROUPS}
    for group, lane in sorted(session.arrivals):
        if group not in names or not 0 <= lane < LANES:
            session.fault(f"unknown group {group} in lane {lane}")
    for group, _, _ in GROUPS:
        empty = [str(lane) for lane in range(LANES) if (group, lane) not in session.arrivals]
        if empty:
            session.fault(f"{group} matches no register in lane {', '.join(empty)}")
    if session.unclocked:
        session.fault(f"{len(session.unclocked)} registers without a rising clock arrival, such as "
                      + ", ".join(session.unclocked[:LISTED]))
    if session.unannotated["clock"]:
        session.fault(f"{len(session.unannotated['clock'])} clock drivers without parasitics, such as "
                      + ", ".join(session.unannotated["clock"][:LISTED]))


# REPORT
def signed(value, width=7):
    return f"{value:+{width}.1f}" if value is not None else f"{'-':>{width}}"


def register_count(session, group):
    counts = sorted({len(session.arrivals.get((group, lane), [])) for lane in range(LANES)})
    return str(counts[0]) if len(counts) == 1 else f"{counts[0]}-{counts[-1]}"


def report_lines(sessions, targets, bar, faults):
    slow, fast = sessions
    lines = ["Clock groups of sja_top"]
    inputs = [path for session in sessions for path in session.inputs if "/platforms/" not in path]
    lines += [f"  input {path}" for path in sorted(set(inputs))]
    lines.append("")

    for session in sessions:
        if session.mean is None:
            lines.append(f"{session.label}: no mean register arrival of the top")
        else:
            lines.append(f"{session.label}: the top's mean register arrival is {session.mean:.1f} ps over "
                         f"{session.sinks} registers (sta session {session.wall} s)")
        lines.append(f"{session.label}: mean position of each group in each lane, in ps from the top's mean")
        lines.append(f"  {'group':<15} {'registers':>9} " + " ".join(f"{'lane ' + str(lane):>7}" for lane in range(LANES))
                     + f" {'mean':>7}")
        for group, title, _ in GROUPS:
            lane_means = session.lane_means(group)
            lines.append(f"  {title:<15} {register_count(session, group):>9} "
                         + " ".join(signed(value) for value in lane_means) + " " + signed(session.group_mean(group)))
        lines.append("")
    if all(session.sdc_mean is not None for session in sessions):
        lines.append(f"The hard macros ({', '.join(slow.macros)}) are left out of the mean, as in sign-off. In sta, "
                     f"mean_clock_arrival counts their clock pins too and gives {slow.sdc_mean:.1f} ps at SS and "
                     f"{fast.sdc_mean:.1f} ps at FF.")
        lines.append("")

    lines.append(f"Group means over the {LANES} lanes against their targets at SS, within {bar:g} ps")
    lines.append(f"  {'group':<15} {'target':>7} {'SS':>7} {'off':>7} {'FF':>7}  result")
    for group, title, targeted in GROUPS:
        mean = slow.group_mean(group)
        at_fast = fast.group_mean(group)
        if not targeted:
            lines.append(f"  {title:<15} {'-':>7} {signed(mean)} {'-':>7} {signed(at_fast)}  report only")
            continue
        target = targets.get(group)
        if target is None or mean is None:
            lines.append(f"  {title:<15} {signed(target)} {signed(mean)} {'-':>7} {signed(at_fast)}  not judged")
            continue
        off = mean - target
        lines.append(f"  {title:<15} {signed(target)} {mean:+7.2f} {off:+7.2f} {signed(at_fast)}  "
                     + ("pass" if abs(off) <= bar else "miss"))
    lines.append("")

    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append("PASS")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge the clock positions of the lane register groups.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", action="append", default=[], metavar="GROUP=PS")
    parser.add_argument("--bar", type=float, required=True)
    arguments = parser.parse_args()

    faults = []
    targets = {}
    names = [group for group, _, _ in GROUPS]
    for item in arguments.target:
        group, _, value = item.partition("=")
        try:
            targets[group] = float(value)
        except ValueError:
            faults.append(f"target {item} is not GROUP=PS")
            continue
        if group not in names:
            faults.append(f"target for an unknown group {group}")
    for group, _, targeted in GROUPS:
        if targeted and group not in targets:
            faults.append(f"no target for {group}")
        elif not targeted and group in targets:
            faults.append(f"{group} is reported only and takes no target")

    sessions = []
    for corner, label in CORNERS:
        session = Session(corner, label)
        judge_session(session, arguments.out)
        sessions.append(session)
        faults += session.faults

    slow = sessions[0]
    for group, _, targeted in GROUPS:
        mean = slow.group_mean(group)
        if targeted and group in targets and mean is not None and abs(mean - targets[group]) > arguments.bar:
            faults.append(f"SS: {group} at {mean:+.2f} ps, {mean - targets[group]:+.2f} ps from its target of "
                          f"{targets[group]:+g} ps")

    lines = report_lines(sessions, targets, arguments.bar, faults)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import functools
import hashlib
import os
import re
import sys

CORNERS = ("slow", "fast")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]+$")
KIT_WARNING = re.compile(r"^Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$")
BOX_WARNING = re.compile(r"^Warning 198: \S+ line \d+, module (\S+) not found\. Creating black box for \S+\.$")
ASYNCHRONOUS_INPUTS = re.compile(r"set_max_delay .*-from \[get_ports \{?([^\]}]+)\}?\]")
JOIN_TOLERANCE = 0.01
JOIN_FLOOR_FF = 0.01
LISTED = 5


# SPEF
@functools.lru_cache(maxsize=None)
def spef_nets(path):
    """Each net's total capacitance in fF, its connections, and the coupling capacitance on each of
    its port nodes, names resolved through the name map."""
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * scale, [], {}]
            elif key in ("*CONN", "*CAP"):
                section = key
            elif section == "*CONN" and key in ("*P", "*I"):
                head, _, pin = words[1].partition(":")
                name = names.get(head, head)
                if pin:
                    name = f"{name}:{pin}"
                nets[net][1].append((key, name.replace("\\", "")))
            elif section == "*CAP" and len(words) == 4 and ":" not in words[1]:
                port = names.get(words[1], words[1]).replace("\\", "")
                nets[net][2][port] = nets[net][2].get(port, 0.0) + float(words[3]) * scale
            elif key in ("*RES", "*END"):
                section = None
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT")
    return nets


@functools.lru_cache(maxsize=None)
def port_capacitances(path):
    """Each port's net: its total capacitance and the coupling capacitance on the port node."""
    ports = {}
    for capacitance, connections, coupling in spef_nets(path).values():
        for kind, name in connections:
            if kind == "*P":
                ports[name] = (capacitance, coupling.get(name, 0.0))
    return ports


def expected_boundary(top_spef, instance_spefs):
    """The wire capacitance of the joined net at each partition pin: the top's half and the half
    inside every partition pin on the net. sta leaves out the coupling capacitance on a partition's
    port node when it joins the halves, so that part is returned apart."""
    halves = {spef: port_capacitances(spef) for spef in set(instance_spefs.values())}
    expected = {}
    for net, (capacitance, connections, _) in spef_nets(top_spef).items():
        pins = []
        for kind, name in connections:
            instance, _, pin = name.partition(":")
            if kind == "*I" and instance in instance_spefs:
                pins.append((instance, pin))
        if not pins:
            continue
        inside = [halves[instance_spefs[instance]].get(pin, (0.0, 0.0)) for instance, pin in pins]
        total = capacitance + sum(half for half, _ in inside)
        left_out = sum(coupling for _, coupling in inside)
        for instance, pin in pins:
            expected[f"{instance}/{pin}"] = (total - left_out, left_out, total, net)
    return expected


# SESSION REPORT
class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.name = f"{mode}.{corner}"
        self.faults = []
        self.notes = []
        self.header = {}
        self.instances = {}
        self.spefs = {}
        self.top_spef = None
        self.annotation = {}
        self.boundary = {}
        self.slack = {}
        self.endpoints = None
        self.check_setup = {}
        self.check_counts = {}
        self.cross = []
        self.pair = []
        self.port_groups = []
        self.boundary_classes = []
        self.counts = {}
        self.times = {}
        self.sdc = {}
        self.inputs = []
        self.ended = False
        self.joined = None
        self.left_out = []
        self.ties = []
        self.unconstrained = []
        self.references = {}
        self.wall = "?"

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")


def read_report(session, path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split(" ")
        key = words[0]
        rest = words[1:]
        try:
            if key == "input" and len(rest) == 1:
                session.inputs.append(rest[0])
            elif key == "flat":
                session.header = {"top": rest[0], "mode": rest[2], "corner": rest[4]}
            elif key == "netlist":
                session.header[f"netlist {rest[0]}"] = rest[1]
            elif key == "instance":
                session.instances[rest[0]] = rest[1]
            elif key == "blackbox":
                if not PHYSICAL_CELLS.match(rest[0]):
                    session.fault(f"{rest[1]} instances of {rest[0]} have no Liberty view")
            elif key == "parasitics":
                if rest[0] == "top":
                    session.top_spef = None if rest[1] == "none" else rest[1]
                else:
                    session.spefs[rest[0]] = rest[1]
            elif key == "sdc":
                session.sdc[rest[0]] = rest[1]
            elif key in ("carried", "same", "dropped", "helper", "checked", "freed"):
                session.notes.append((key, rest[0], " ".join(rest[1:])))
            elif key in ("unmatched", "unhandled"):
                session.fault(f"{rest[0]} constraint {key}: {' '.join(rest[1:])}")
            elif key == "case":
                pin, value, driven = rest[0], rest[2], rest[4]
                if value != driven:
                    session.fault(f"case analysis {value} on {pin}, whose driver gives {driven}")
            elif key == "mode_value":
                pin, value, driven = rest[0], rest[2], rest[4]
                if value != driven:
                    session.fault(f"{pin} must be {value} in this mode, but the top drives {driven}")
            elif key == "annotation":
                session.annotation[rest[0]] = {rest[i]: int(rest[i + 1]) for i in range(1, 9, 2)}
            elif key == "boundary":
                session.boundary[rest[0]] = None if rest[1] == "open" else float(rest[1])
            elif key == "slack":
                session.slack[rest[0]] = (float(rest[2]), float(rest[4]), int(rest[6]))
            elif key == "endpoints":
                session.endpoints = int(rest[0])
            elif key == "check_setup":
                session.check_setup.setdefault(rest[0], [])
                session.check_counts[rest[0]] = int(rest[2])
            elif key == "check_setup_item":
                session.check_setup.setdefault(rest[0], []).append((rest[1], rest[2]))
            elif key == "check_setup_text":
                session.fault(f"unread line of check_setup: {' '.join(rest)}")
            elif key in ("cross", "pair"):
                check, start_level, end_level, slack, start, end = rest
                getattr(session, key).append((check, start_level, end_level, float(slack), start, end))
            elif key == "port_group":
                if rest[2] == "none":
                    session.fault(f"no {rest[0]} path at the port group {rest[1]}")
                else:
                    check, group, slack, start, end = rest
                    session.port_groups.append((check, group, float(slack), start, end))
            elif key == "boundary_class":
                if rest[3] == "none":
                    if rest[2] != "to_ports":
                        session.fault(f"no {rest[0]} path {rest[2].replace('_', ' ')} {rest[1]}")
                else:
                    check, instance, kind, slack, start, end = rest
                    session.boundary_classes.append((check, instance, kind, float(slack), start, end))
            elif key == "pair_count":
                check, start_level, end_level, count = rest
                session.counts[(check, start_level, end_level)] = int(count)
            elif key == "reference":
                clock, pin, level = rest
                session.references[clock] = (pin, level)
            elif key == "time":
                session.times[rest[0]] = float(rest[1])
            elif key == "end" and not rest:
                session.ended = True
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            session.fault(f"unparsed line {number} of {os.path.basename(path)}: {line}")


def read_log(session, path):
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not re.match(r"^(Warning|Error)", line) or KIT_WARNING.match(line):
                continue
            box = BOX_WARNING.match(line)
            if not (box and PHYSICAL_CELLS.match(box.group(1))):
                session.fault(f"log: {line}")


# JUDGEMENT
@functools.lru_cache(maxsize=None)
def digest(path):
    if not os.path.exists(path):
        return None
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def judge(session, out, unannotated_limit, asynchronous_inputs, digests):
    status_path = os.path.join(out, f"{session.name}.status")
    report_path = os.path.join(out, f"{session.name}.rpt")
    log_path = os.path.join(out, f"{session.name}.log")
    status = open(status_path).read().split() if os.path.exists(status_path) else ["none"]
    session.wall = status[1] if len(status) > 1 else "?"
    if status[0] == "124":
        session.fault("time-out")
    elif status[0] != "0":
        session.fault(f"sta ended with status {status[0]}")
    if os.path.exists(log_path):
        read_log(session, log_path)
    else:
        session.fault("no log")
    if not os.path.exists(report_path):
        session.fault("no report")
        return
    read_report(session, report_path)
    if not session.ended:
        session.fault("report ends early, so its later sections are missing")
        return
    if session.header.get("mode") != session.mode or session.header.get("corner") != session.corner:
        session.fault(f"report header names {session.header.get('mode')} {session.header.get('corner')}")

    # Inputs
    for path in session.inputs:
        if path not in digests:
            session.fault(f"{path} was read but not listed before the run")
        elif digest(path) != digests[path]:
            session.fault(f"{path} changed during the run")

    # Parasitics
    if not session.instances:
        session.fault("no partition instance in the top netlist")
    for instance in session.instances:
        if instance not in session.spefs:
            session.fault(f"no parasitics read for {instance}")
    for level in ["top"] + list(session.instances):
        counts = session.annotation.get(level)
        if counts is None:
            session.fault(f"no annotation count for {level}")
            continue
        # Without the top's SPEF, the top's drivers and the top halves of boundary nets have none.
        kinds = ("loaded", "partial", "boundary") if session.top_spef else ("loaded", "partial")
        if level == "top" and session.top_spef is None:
            kinds = ()
        missing = sum(counts[kind] for kind in kinds)
        if missing > unannotated_limit:
            listed = ", ".join(f"{counts[kind]} {kind}" for kind in kinds)
            session.fault(f"{level}: drivers without full parasitics ({listed}) above the limit of {unannotated_limit}")

    # Boundary nets
    if not session.boundary:
        session.fault("no boundary pin listed")
    elif session.top_spef is not None:
        expected = expected_boundary(session.top_spef, session.spefs)
        wrong = []
        joined = 0
        session.left_out = []
        for pin, flat in sorted(session.boundary.items()):
            if pin not in expected or flat is None:
                continue
            want, left_out, total, net = expected[pin]
            session.left_out.append((left_out, total, pin, net))
            if abs(flat - want) > max(JOIN_FLOOR_FF, JOIN_TOLERANCE * want):
                wrong.append(f"{pin} {flat:.3f} fF against {want:.3f}")
            else:
                joined += 1
        session.joined = (joined, len(wrong))
        if wrong:
            session.fault(f"{len(wrong)} boundary nets not joined across the levels, such as "
                          + "; ".join(wrong[:LISTED]))

    # Slack
    for check in ("setup", "hold"):
        if check not in session.slack:
            session.fault(f"no {check} slack")
        elif session.slack[check][0] < 0:
            worst, total, violators = session.slack[check]
            session.fault(f"{check} slack {worst:.1f} ps, total {total:.1f} ps over {violators} endpoints")
    if session.endpoints is None:
        session.fault("no endpoint count")

    # Constraints
    for kind, count in session.check_counts.items():
        if len(session.check_setup[kind]) != count:
            session.fault(f"check_setup lists {len(session.check_setup[kind])} {kind} of {count}")
    unconstrained = session.unconstrained
    for kind, items in sorted(session.check_setup.items()):
        if kind in ("unconstrained_endpoint", "unconstrained_endpoints"):
            for name, value in items:
                (session.ties if value in ("0", "1") else unconstrained).append(name)
        elif kind.startswith("input_port") and kind.endswith("missing_set_input_delay"):
            for name, _ in items:
                if name not in asynchronous_inputs:
                    session.fault(f"input {name} has no input delay and no bound")
        else:
            names = ", ".join(name for name, _ in items[:LISTED])
            session.fault(f"check_setup: {len(items)} {kind.replace('_', ' ')} ({names})")
    if unconstrained:
        session.fault(f"{len(unconstrained)} unconstrained endpoints, such as {', '.join(unconstrained[:LISTED])}")

    # Paths
    for check in ("setup", "hold"):
        pairs = {(start_level, end_level) for found, start_level, end_level, *_ in session.pair if found == check}
        for instance in session.instances:
            if (instance, instance) not in pairs:
                session.fault(f"no {check} path inside {instance}")
        if not any(start_level != end_level and "ports" not in (start_level, end_level)
                   for start_level, end_level in pairs):
            session.fault(f"no {check} path across a partition boundary")
    for step in ("libraries", "netlists", "parasitics", "sdc", "constants", "annotation", "slack",
                 "constrained", "paths", "ports"):
        if step not in session.times:
            session.fault(f"no run time of step {step}")


def summary_lines(sessions, unannotated_limit):
    first = sessions[0]
    lines = [
        f"Flat timing of {first.header.get('top', '?')}",
        f"top netlist: {first.header.get('netlist top', '?')}",
        "top parasitics: " + (first.top_spef or "none (placement netlist)"),
        "constraints: " + ", ".join(sorted(set(path for session in sessions for path in session.sdc.values()))),
    ]
    for instance, spef in sorted(first.spefs.items()):
        lines.append(f"{instance} ({first.instances.get(instance, '?')}) parasitics: {spef}")
    lines.append(f"limit of loaded drivers without parasitics per level: {unannotated_limit}")
    lines.append("")

    lines.append("session      setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints"
                 "  unconstrained  wall s")
    for session in sessions:
        setup = session.slack.get("setup", (float("nan"), float("nan"), -1))
        hold = session.slack.get("hold", (float("nan"), float("nan"), -1))
        lines.append(f"{session.name:<12} {setup[0]:>11.1f} {setup[1]:>12.1f} {setup[2]:>10} "
                     f"{hold[0]:>11.1f} {hold[1]:>12.1f} {hold[2]:>10} {session.endpoints or 0:>10} "
                     f"{len(session.unconstrained):>14} {session.wall:>7}")
    lines.append("Slacks in ps. Setup paths are listed from the slow corner and hold paths from the fast one.")
    for session in sessions:
        for clock, (pin, level) in sorted(session.references.items()):
            lines.append(f"{session.name}: port budgets on {clock} count from {pin} ({level})")
    ties = sorted({name for session in sessions for name in session.ties})
    if ties:
        lines.append(f"Unconstrained endpoints held constant, which pass: {len(ties)} ({', '.join(ties[:LISTED])})")
    lines.append("")

    lines.append("Drivers without parasitics: loaded / partly annotated inside the level / partly annotated "
                 "at a boundary / with no load")
    for session in sessions:
        counts = " ".join(f"{level} {c['loaded']}/{c['partial']}/{c['boundary']}/{c['dangling']}"
                          for level, c in session.annotation.items())
        joined = ("boundary nets not judged without top parasitics" if session.joined is None
                  else f"boundary nets joined {session.joined[0]}, not joined {session.joined[1]}")
        lines.append(f"{session.name:<12} {counts}; {joined}")
    if first.left_out:
        nets = {net: (left_out, total, pin) for left_out, total, pin, net in first.left_out}
        largest = max(nets.values(), key=lambda item: item[0] / item[1] if item[1] else 0)
        lines.append(f"Coupling capacitance on the partitions' port nodes, which sta leaves out of the joined nets: "
                     f"{sum(item[0] for item in nets.values()):.1f} fF over {len(nets)} boundary nets, at most "
                     f"{largest[0]:.3f} of {largest[1]:.3f} fF ({largest[2]})")
    lines.append("")

    for session in sessions:
        check = "setup" if session.corner == "slow" else "hold"
        lines.append(f"{session.name}: worst {check} slack by the levels where the path starts and ends "
                     "(worst path to each endpoint)")
        lines.append(f"  {'from':<11} {'to':<11} {'slack':>9} {'endpoints':>9}  path")
        for found, start_level, end_level, slack, start, end in session.pair:
            if found == check:
                count = session.counts.get((check, start_level, end_level), 0)
                lines.append(f"  {start_level:<11} {end_level:<11} {slack:>9.1f} {count:>9}  {start} -> {end}")
        lines.append(f"{session.name}: worst {check} slack at each group of the unit's ports")
        for found, group, slack, start, end in session.port_groups:
            if found == check:
                lines.append(f"  {group:<23} {slack:>9.1f}  {start} -> {end}")
        lines.append(f"{session.name}: worst {check} slack into each partition, out of it, and from it to the ports")
        for found, instance, kind, slack, start, end in session.boundary_classes:
            if found == check:
                lines.append(f"  {instance:<11} {kind:<11} {slack:>9.1f}  {start} -> {end}")
        lines.append(f"{session.name}: worst {check} paths across a partition boundary")
        for found, start_level, end_level, slack, start, end in session.cross:
            if found == check:
                lines.append(f"  {start_level:<11} {end_level:<11} {slack:>9.1f}  {start} -> {end}")
        lines.append("")

    notes = {}
    for session in sessions:
        for key, level, command in session.notes:
            if key in ("carried", "checked"):
                notes.setdefault((key, level, command), []).append(session.mode)
    if notes:
        lines.append("Partition constraints carried into the flat run or checked there")
        for (key, level, command), modes in sorted(notes.items()):
            lines.append(f"  {key} {level} ({', '.join(sorted(set(modes)))}): {command}")
        lines.append("")

    faults = [fault for session in sessions for fault in session.faults]
    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append("PASS")
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions and write their summary.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unannotated-limit", type=int, default=0)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    # Digests of the inputs taken before the sessions started.
    digests = {}
    listing = os.path.join(arguments.out, "inputs.md5")
    if os.path.exists(listing):
        for line in open(listing):
            value, path = line.split(None, 1)
            digests[path.strip()] = value

    sessions = []
    for mode, corner in [(mode, corner) for mode in arguments.modes for corner in CORNERS]:
        session = Session(mode, corner)
        asynchronous_inputs = set()
        sdc = os.path.join(arguments.sdc_dir, f"sja_top.{mode}.sdc")
        if os.path.exists(sdc):
            for names in ASYNCHRONOUS_INPUTS.findall(open(sdc).read()):
                asynchronous_inputs.update(names.split())
        else:
            session.fault(f"no {sdc}")
        judge(session, arguments.out, arguments.unannotated_limit, asynchronous_inputs, digests)
        sessions.append(session)

    lines, passed = summary_lines(sessions, arguments.unannotated_limit)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_lef, read_settings

PARTITIONS = ("sja_section", "sja_agg")
CLOCK_PORTS = {"sja_section": ["clk"], "sja_agg": ["clk"], "sja_top": ["clk", "ring_clk"]}
RESET_PORTS = ("rst_n", "ring_rst_n")        # asserted low, held released during shift
MACRO_MODELS = "rtl/macros"
TRANSPARENT = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CELL_VT = re.compile(r"_ASAP7_75t_(SL|L)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
RANDOM_BITS = 512


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            raise RuntimeError(f"no module in {path}")
        self.path = path
        self.name = match.group(1)
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                equals = tokens.index("=")
                left, _ = self.expression(tokens, 1)
                right, _ = self.expression(tokens, equals + 1)
                self.aliases += list(zip(left, right))
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens)

    def declare(self, tokens):
        position, span = 1, None
        if tokens[1] == "[":
            span = (int(tokens[2]), int(tokens[4]))
            position = 6
        for name in tokens[position:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if span:
                self.ranges[name] = span
            if tokens[0] != "wire":
                self.ports[name] = tokens[0]

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    # Bits of an expression, most significant first.
    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits, position = [], position + 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            return [f"constant {value}"] * int(width), position + 1
        name = token.lstrip("\\")
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 6
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        return self.bits(name), position + 1

    def instance(self, tokens):
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins, position = {}, 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                position += 4
            else:
                bits, position = self.expression(tokens, position + 3)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if directions(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def output_of(self, name, pin):
        pins = self.netlist.instances[name][1]
        return self.find(pins[pin]) if pin in pins else None

    # Scan inputs and ports that a net reaches through buffers and inverters, with the
    # number of inverters on the way.
    def reach(self, net, port_net):
        found, stack, seen = [], [(self.find(net), 0)], set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port_net:
                found.append(("port", None, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if TRANSPARENT.match(master) or INVERTING.match(master):
                    output = self.output_of(name, "Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTING.match(master) else 0)))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master in PARTITIONS and pin.startswith("scan_in["):
                    found.append(("partition", (name, pin), inversions))
        return found

    def clock_root(self, net):
        for _ in range(1000):
            net = self.find(net)
            if net in self.netlist.ports or net.split("[")[0] in self.netlist.ports:
                return net
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            master, pins = self.netlist.instances[name]
            if master.startswith("ICG"):
                net = pins["CLK"]
            elif TRANSPARENT.match(master) or INVERTING.match(master):
                net = pins["A"]
            else:
                return name
        return None


def cell_directions(platform, netlists):
    masters = {}
    for flavor in ("L", "SL", "R"):
        read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), masters)
    for path in sorted(os.listdir(os.path.join(platform, "lef"))):
        if path.startswith("fake"):
            read_lef(os.path.join(platform, "lef", path), masters)

    def direction(master, pin):
        if master in netlists:
            return netlists[master].ports.get(pin.split("[")[0], "input")
        if master not in masters:
            raise RuntimeError(f"no LEF or netlist for {master}")
        entry = masters[master]["pins"].get(pin) or masters[master]["pins"].get(pin.split("[")[0])
        return "output" if entry and entry["direction"] == "OUTPUT" else "input"
    return direction


# CHAIN TRACE
def trace_level(level, netlist, direction, partition_chains):
    clocks = read_settings(level)["scan_chain_clocks"].split()
    connectivity = Connectivity(netlist, direction)
    roots = {}

    def root_of(net):
        if net not in roots:
            roots[net] = connectivity.clock_root(net)
        return roots[net]

    scan_ports = len(netlist.bits("scan_in"))
    if level not in PARTITIONS and any(master in PARTITIONS for master, _ in netlist.instances.values()):
        own_ports = len(clocks)
    else:
        own_ports = scan_ports
    chains = []
    for index in range(scan_ports):
        port_net = connectivity.find(f"scan_out[{index}]")
        net = connectivity.find(f"scan_in[{index}]")
        flops, inversions, problem, members, chain_clocks = 0, 0, None, [], set()
        for _ in range(100000):
            found = connectivity.reach(net, port_net)
            onward = [entry for entry in found if entry[0] != "port"]
            ends = [entry for entry in found if entry[0] == "port"]
            if ends and not onward:
                inversions += ends[0][2]
                break
            if len(onward) != 1:
                problem = f"branches to {len(onward)} scan inputs after {flops} flops" if onward \
                    else f"reaches no scan input or scan_out after {flops} flops"
                break
            kind, target, inverters = onward[0]
            if kind == "flop":
                if target in members:
                    problem = f"loops back after {flops} flops"
                    break
                members.append(target)
                flops += 1
                inversions += inverters + 1
                chain_clocks.add(root_of(connectivity.find(netlist.instances[target][1]["CLK"])))
                net = connectivity.output_of(target, "QN")
                if net is None:
                    problem = f"flop {target} has no QN"
                    break
            else:
                name, pin = target
                master, pins = netlist.instances[name]
                inner = partition_chains[master][int(pin[len("scan_in["):-1])]
                if inner["length"] < 0:
                    problem = f"enters {name} chain {pin}, which is broken"
                    break
                flops += inner["length"]
                inversions += inverters + inner["inversions"]
                members += [f"{name}/{flop}" for flop in inner["members"]]
                chain_clocks |= {root_of(connectivity.find(pins[port])) for port in inner["clocks"]}
                net = connectivity.output_of(name, pin.replace("scan_in", "scan_out"))
                if net is None:
                    problem = f"{name} {pin} has no scan output"
                    break
        # A chain on the wrong clock keeps its length, so that the simulation still measures it.
        mismatch = None
        if problem is None and len(chain_clocks) > 1:
            problem = f"mixes clocks {' and '.join(sorted(str(clock) for clock in chain_clocks))}"
        elif problem is None and index < own_ports and (index >= len(clocks) or chain_clocks - {clocks[index]}):
            wanted = clocks[index] if index < len(clocks) else "no chain"
            mismatch = f"runs on {' and '.join(sorted(str(clock) for clock in chain_clocks))}, where the scan settings put {wanted}"
        chains.append({
            "index": index,
            "clock": sorted(str(clock) for clock in chain_clocks)[0] if chain_clocks else None,
            "clocks": sorted(str(clock) for clock in chain_clocks),
            "length": -1 if problem else flops,
            "inversions": inversions % 2,
            "problem": problem or mismatch,
            "members": members,
        })
    own = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    return chains, own


def scan_flop_names(netlist, partition_flops):
    names = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    for name, (master, _) in netlist.instances.items():
        if master in partition_flops:
            names |= {f"{name}/{flop}" for flop in partition_flops[master]}
    return names


# SIMULATION FILES
def simulation_copy(source, destination):
    text = open(source).read()
    with open(destination, "w") as handle:
        handle.write(CELL_VT.sub("_ASAP7_75t_R", text))


def write_harness(path, level, netlist, chain_count):
    clocks = CLOCK_PORTS[level]
    lines = [
        "module scan_harness (",
        f"  input  logic [{len(clocks) - 1}:0] clocks,",
        "  input  logic scan_en,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out",
        ");",
        "",
        f"  {level} dut (",
    ]
    connections = []
    for port, direction in netlist.ports.items():
        if port in clocks:
            connections.append(f"    .{port} (clocks[{clocks.index(port)}])")
        elif port in RESET_PORTS:
            connections.append(f"    .{port} (1'b1)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_plan(path, level, chains):
    clocks = CLOCK_PORTS[level]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"]) for chain in chains)
    clock_index = ", ".join(str(clocks.index(chain["clock"]) if chain["clock"] in clocks else 0) for chain in chains)
    names = ", ".join(f'"{name}"' for name in clocks)
    with open(path, "w") as handle:
        handle.write(
            "package scan_plan;\n"
            f"  localparam int CHAINS = {len(chains)};\n"
            f"  localparam int CLOCKS = {len(clocks)};\n"
            f"  localparam int RANDOM_BITS = {RANDOM_BITS};\n"
            f"  localparam string CLOCK_NAMES [CLOCKS] = '{{{names}}};\n"
            f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"  localparam int CLOCK [CHAINS] = '{{{clock_index}}};\n"
            "endpackage\n")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlists = {arguments.level: Netlist(arguments.netlist)}
    for entry in arguments.partition:
        master, path = entry.split("=", 1)
        netlists[master] = Netlist(path)
    direction = cell_directions(arguments.platform, netlists)

    partition_chains, partition_flops = {}, {}
    for master in PARTITIONS:
        if master in netlists and master != arguments.level:
            chains, own = trace_level(master, netlists[master], direction, {})
            partition_chains[master] = chains
            partition_flops[master] = own
    used = {master for master, _ in netlists[arguments.level].instances.values()}
    missing = sorted(used & set(PARTITIONS) - set(partition_chains))
    if missing:
        raise RuntimeError(f"no netlist given for {', '.join(missing)}")

    chains, _ = trace_level(arguments.level, netlists[arguments.level], direction, partition_chains)
    scan_flops = scan_flop_names(netlists[arguments.level], partition_flops)
    stitched = [member for chain in chains for member in chain["members"]]

    files = []
    for master, netlist in netlists.items():
        copy = os.path.join(arguments.out, f"{master}.v")
        simulation_copy(netlist.path, copy)
        files.append(copy)
    write_harness(os.path.join(arguments.out, "scan_harness.sv"), arguments.level, netlists[arguments.level], len(chains))
    write_plan(os.path.join(arguments.out, "scan_plan.sv"), arguments.level, chains)

    models = os.path.join(arguments.platform, "verilog", "stdcell")
    cell_models = sorted(os.path.join(models, name) for name in os.listdir(models)
                         if name.startswith("asap7sc7p5t_") or name == "empty.v")
    macro_models = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS))
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in ([os.path.join(arguments.out, "scan_plan.sv")] + cell_models + macro_models + files
                     + [os.path.join(arguments.out, "scan_harness.sv"), os.path.join(here, "scan_shift_tb.sv")]):
            handle.write(path + "\n")

    record = {
        "level": arguments.level,
        "netlist": arguments.netlist,
        "scan_flops": len(scan_flops),
        "stitched": len(set(stitched) & scan_flops),
        "repeated": len(stitched) - len(set(stitched)),
        "chains": [{key: value for key, value in chain.items() if key != "members"} for chain in chains],
    }
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    for chain in chains:
        state = chain["problem"] or f"{chain['length']} flops, {'inverting' if chain['inversions'] else 'not inverting'}"
        print(f"trace: chain {chain['index']} on {chain['clock']}: {state}")
    print(f"trace: {record['stitched']} of {record['scan_flops']} scan flops on a chain")


# VERDICT
def judge(arguments):
    label = f"scan {arguments.level}"
    try:
        record = json.load(open(os.path.join(arguments.out, "trace.json")))
        log = open(os.path.join(arguments.out, "simulation.log")).read().splitlines()
        status = int(open(os.path.join(arguments.out, "simulation.status")).read().strip())
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: could not read the run ({error})")
        return 1

    problems = []
    for chain in record["chains"]:
        if chain["problem"]:
            problems.append(f"chain {chain['index']} {chain['problem']}")
    if record["stitched"] != record["scan_flops"] or record["repeated"]:
        problems.append(f"{record['stitched']} of {record['scan_flops']} scan flops on a chain")

    measured = {}
    for line in log:
        match = re.match(r"chain (\d+) (\S+): length (-?\d+) \(traced (-?\d+)\), (\S+), (\d+) errors", line)
        if match:
            measured.setdefault(int(match.group(1)), []).append(match.groups())
    verdicts = [line for line in log if line.startswith("SCAN SHIFT ")]
    if status != 0 or len(verdicts) != 1:
        problems.append(f"simulation ended with status {status} and {len(verdicts)} verdict lines")
    elif not verdicts[0].startswith("SCAN SHIFT PASS"):
        failed = re.search(r"(\d+) errors", verdicts[0])
        problems.append(f"{failed.group(1) if failed else 'some'} chain results wrong in the shift simulation")
    for line in log:
        if line.startswith("error "):
            problems.append(line[len("error "):])
    unseen = [chain["index"] for chain in record["chains"] if chain["index"] not in measured]
    if unseen:
        problems.append(f"no result for chains {unseen}")

    lengths = [chain["length"] for chain in record["chains"]]
    inverting = sum(chain["inversions"] for chain in record["chains"])
    if problems:
        shown = "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else "")
        print(f"FAIL {label}: {shown}")
        return 1
    print(f"PASS {label}: {len(lengths)} chains, {record['scan_flops']} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"{inverting} inverting; a walking one and {RANDOM_BITS} random bits came out of each at its length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist: trace, simulation files and verdict.")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", required=True, choices=sorted(CLOCK_PORTS))
    parser.add_argument("--netlist")
    parser.add_argument("--partition", action="append", default=[], help="MODULE=netlist of a partition that the level holds")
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
        print(f"FAIL scan: could not run ({type(error).__name__}: {error})")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys

# cycles compared once the longest chain is full, and how much longer than reported a chain may be measured
WINDOW = 64
MARGIN = 16


class CannotRun(Exception):
    pass


def read_report(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise CannotRun(f"{path} does not start with the chain table header")
    chains = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if line.startswith("  ") and len(fields) == 1 and current is not None:
            current["flops"].append(fields[0])
        elif re.fullmatch(r"\d+ \S+ \d+ \S+ \S+", line.strip()) and not line.startswith(" "):
            index = int(fields[0])
            if index in chains:
                raise CannotRun(f"{path}:{number}: chain {index} appears twice")
            current = {"clock": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4], "flops": []}
            chains[index] = current
        elif line.strip():
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise CannotRun(f"{path} lists no chains")
    for index, chain in chains.items():
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops or flops[0] != chain["first"] or flops[-1] != chain["last"]:
            raise CannotRun(f"{path}: chain {index} lists {len(flops)} flops, which do not match its line")
    return chains


def module_text(netlist, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", netlist, re.S | re.M)
    if not match:
        raise CannotRun(f"module {top} not found in the netlist")
    return match.group(0)


def read_ports(text):
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text, re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return ports


# report names escape brackets for Tcl, the netlist writes them as Verilog escaped identifiers
def instance_pattern(report_name):
    name = report_name.replace("\\[", "[").replace("\\]", "]")
    return re.compile(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\((.*?)\);", re.S | re.M)


def instance_pin(netlist, report_name, pin):
    match = instance_pattern(report_name).search(netlist)
    if not match:
        raise CannotRun(f"instance {report_name} not found in the netlist")
    net = re.search(rf"\.{pin}\((.*?)\)\s*[,)]?", match.group(1) + ")", re.S)
    if not net:
        raise CannotRun(f"instance {report_name} has no {pin} connection")
    return match, net.group(1).strip()


# each lane instance of the top with its first chain there, and the lane's chains renumbered to the top's ports
def lane_chains(text, lane_netlist, lane_report, assignments):
    reported = read_report(lane_report)
    lanes = {}
    module = None
    for assignment in assignments:
        instance, _, first = assignment.partition(":")
        if not first.isdigit():
            raise CannotRun(f"--lane {assignment} does not give an instance and its first chain")
        match = re.search(rf"^\s*(\w+)\s+\\?{re.escape(instance)}\s+\(", text, re.M)
        if not match:
            raise CannotRun(f"lane instance {instance} not found in the netlist")
        if instance in lanes:
            raise CannotRun(f"--lane gives {instance} twice")
        if module not in (None, match.group(1)):
            raise CannotRun(f"{instance} is a {match.group(1)}, the other lanes are {module}")
        module = match.group(1)
        lanes[instance] = int(first)

    if not re.search(rf"^\s*module\s+{re.escape(module)}\b", lane_netlist, re.M):
        raise CannotRun(f"the lane netlist does not define {module}, the module of {' '.join(lanes)}")
    lane_text = module_text(lane_netlist, module)
    lane_ports = read_ports(lane_text)
    for name, direction in [("scan_in", "input"), ("scan_out", "output")]:
        if lane_ports.get(name, ("",))[0] != direction:
            raise CannotRun(f"{module} has no {direction} {name}")
    width = lane_ports["scan_in"][1]
    if max(reported) >= width:
        raise CannotRun(f"lane chain {max(reported)} has no scan port on {module}")
    for clock in {chain["clock"] for chain in reported.values()}:
        if lane_ports.get(clock, ("",))[0] != "input":
            raise CannotRun(f"lane chain clock {clock} is not an input of {module}")
    placed = sorted(name.lstrip("\\") for name in re.findall(rf"^\s*{re.escape(module)}\s+(\\?\S+)\s*\(", text, re.M))
    if placed != sorted(lanes):
        raise CannotRun(f"the netlist holds {module} instances {' '.join(placed)}, the chains are given for {' '.join(sorted(lanes))}")

    chains = {}
    for instance, first in lanes.items():
        for index, chain in reported.items():
            if first + index in chains:
                raise CannotRun(f"chain {first + index} is given to two lanes")
            chains[first + index] = dict(chain, lane=f"{instance} chain {index}")
    flops = len(re.findall(r"^\s*SDFH\w+\s", lane_text, re.M))
    return module, {instance: (first, width) for instance, first in lanes.items()}, chains, flops * len(lanes)


def read_case(case_path):
    settings = {}
    for line in pathlib.Path(case_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            key, _, value = line.partition(" ")
            settings[key] = value.strip()
    return settings


def apply_break(netlist, case_path, chains, lanes):
    settings = read_case(case_path)
    if set(settings) == {"lane", "swap"}:
        return swap_lane_inputs(netlist, case_path, settings, lanes)
    if set(settings) != {"chain", "bypass"}:
        raise CannotRun(f"{case_path} must give either 'chain' and 'bypass' or 'lane' and 'swap'")
    index, position = int(settings["chain"]), int(settings["bypass"])
    if index not in chains or not 1 <= position < chains[index]["length"]:
        raise CannotRun(f"{case_path}: chain {index} has no flop {position} with a successor")

    # the next flop takes the bypassed flop's own scan input
    flops = chains[index]["flops"]
    _, source = instance_pin(netlist, flops[position - 1], "SI")
    successor, old = instance_pin(netlist, flops[position], "SI")
    body = successor.group(0)
    edited, count = re.subn(rf"\.SI\(\s*{re.escape(old)}\s*\)", lambda _: f".SI({source} )", body, count=1)
    if count != 1:
        raise CannotRun(f"cannot reconnect the SI pin of {flops[position]}")
    print(f"BREAK chain {index}: flop {position} ({flops[position - 1]}) bypassed, flop {position + 1} scans from {source}")
    return netlist[:successor.start()] + edited + netlist[successor.end():]


# two scan_in bits of a lane instance exchanged in the top netlist
def swap_lane_inputs(netlist, case_path, settings, lanes):
    instance = settings["lane"]
    bits = [int(bit) for bit in settings["swap"].split()]
    if instance not in lanes or len(bits) != 2 or bits[0] == bits[1]:
        raise CannotRun(f"{case_path}: {instance} is not a lane with chains, or 'swap' does not give two bits")
    first, width = lanes[instance]
    if not all(0 <= bit < width for bit in bits):
        raise CannotRun(f"{case_path}: {instance} has no scan_in bits {bits[0]} and {bits[1]}")
    match = instance_pattern(instance).search(netlist)
    if not match:
        raise CannotRun(f"instance {instance} not found in the netlist")
    body = match.group(0)

    # the bus connection is rerouted through a new wire with the two bits exchanged
    start = re.search(r"\.scan_in\s*\(", body)
    if not start:
        raise CannotRun(f"instance {instance} has no scan_in bus connection")
    depth, end = 1, start.end()
    while depth and end < len(body):
        depth += {"(": 1, ")": -1}.get(body[end], 0)
        end += 1
    if depth:
        raise CannotRun(f"the scan_in connection of {instance} does not end")
    wire = "scan_swap_" + re.sub(r"\W", "_", instance)
    order = list(range(width))
    order[bits[0]], order[bits[1]] = bits[1], bits[0]
    concatenation = ", ".join(f"{wire}[{bit}]" for bit in reversed(order))
    edited = body[:start.start()] + f".scan_in({{{concatenation}}})" + body[end:]
    declaration = f"wire [{width - 1}:0] {wire};\nassign {wire} = {body[start.end():end - 1]};\n"
    print(f"BREAK {instance}: scan_in bits {bits[0]} and {bits[1]} exchanged, so chains {first + bits[0]} and "
          f"{first + bits[1]} enter through each other's scan port")
    return netlist[:match.start()] + declaration + edited + netlist[match.end():]


def run(command, log, timeout=900):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CannotRun(f"{command[0]} failed (status {result.returncode}, see {log}):\n" + "\n".join(tail))


def cell_models(build, platform):
    libraries = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for threshold in ["RVT", "LVT", "SLVT"]:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_TT_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {threshold} typical library under {platform}/lib/NLDM")
            libraries.append(found[0])
    models = build / "asap7_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], build / "yosys_cells.log")

    # read_liberty skips the integrated clock gates, whose function is a state table
    gates = set()
    for library in libraries:
        if "_SEQ_" in library:
            gates.update(re.findall(r"cell\s*\(\s*(ICGx\w+_ASAP7_75t_\w+)\s*\)", pathlib.Path(library).read_text()))
    if not gates:
        raise CannotRun("no ICG cell found in the sequential libraries")
    gate_models = build / "asap7_icg.v"
    gate_models.write_text("".join(f"""
module {gate}(input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""" for gate in sorted(gates)))
    return [models, gate_models]


# tap, filler and decap cells have no liberty view and may be left in a netlist
def physical_stubs(build, netlist):
    names = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", netlist, re.M)))
    stubs = build / "physical_cells.v"
    stubs.write_text("".join(f"module {name}();\nendmodule\n" for name in names))
    return [stubs]


def spans(bits):
    runs = []
    for bit in bits:
        if runs and runs[-1][1] == bit - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{first}-{last}" if last > first else f"{first}" for first, last in runs)


def write_bench(path, top, ports, clocks, cycles):
    connections = []
    for name, (direction, width) in ports.items():
        if direction != "input":
            if name == "scan_out":
                connections.append(f".{name}(scan_out)")
            continue
        if name in clocks:
            value = "shift_clock"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_en" or name.endswith("rst_n"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{{{width}{{1'b0}}}}"
        connections.append(f".{name}({value})")
    width = ports["scan_in"][1]
    instance = ",\n    ".join(connections)
    path.write_text(f"""module scan_shift_tb;
  reg shift_clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  integer trace;

  {top} dut (
    {instance}
  );

  // scan_out is sampled before the rising edge that takes in the new scan_in
  initial begin
    trace = $fopen("trace.txt", "w");
    repeat ({cycles}) begin
      for (int bit_index = 0; bit_index < {width}; bit_index++) scan_in[bit_index] = $urandom % 2;
      #4 $fdisplay(trace, "%b %b", scan_in, scan_out);
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    $fclose(trace);
    $display("SCAN TRACE DONE");
    $finish;
  end
endmodule
""")


def measure(trace, bit, limit):
    inputs = [line[0][-1 - bit] for line in trace]
    outputs = [line[1][-1 - bit] for line in trace]
    for delay in range(1, limit + 1):
        for inversion in (0, 1):
            if all(outputs[cycle] in "01" and int(outputs[cycle]) == int(inputs[cycle - delay]) ^ inversion
                   for cycle in range(limit, len(trace))):
                return delay, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lane-netlist", help="netlist that defines the module of the lane instances")
    parser.add_argument("--lane-report", help="chain report of the lane")
    parser.add_argument("--lane", action="append", default=[], metavar="INSTANCE:CHAIN",
                        help="lane instance and the top's chain that enters its scan_in[0]")
    parser.add_argument("--model", action="append", default=["rtl/model/fakeregfile_128x64.sv"], help="behavioural model of a macro")
    parser.add_argument("--break", dest="case", help="bypass one flop or exchange two lane scan inputs as described by this file")
    parser.add_argument("--build", help="work folder, build/scan-sim/TOP by default")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build or f"build/scan-sim/{arguments.top}")
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
    for tool in ["yosys", "iverilog", "vvp"]:
        if not shutil.which(tool):
            raise CannotRun(f"{tool} not found")
    lane_files = [arguments.lane_netlist, arguments.lane_report]
    if any(lane_files) or arguments.lane:
        if not all(lane_files) or not arguments.lane:
            raise CannotRun("--lane-netlist, --lane-report and --lane go together")
    for path in [arguments.netlist, arguments.report, *filter(None, lane_files), *arguments.model]:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} not found")
    build.mkdir(parents=True, exist_ok=True)

    # ports and flops of the top module
    own_chains = read_report(arguments.report)
    netlist = pathlib.Path(arguments.netlist).read_text()
    text = module_text(netlist, arguments.top)
    ports = read_ports(text)
    for name, direction in [("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")]:
        if ports.get(name, ("",))[0] != direction:
            raise CannotRun(f"{arguments.top} has no {direction} {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CannotRun("scan_in and scan_out differ in width")
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))

    # lane instances, simulated from the lane's own netlist
    chains = dict(own_chains)
    lanes = {}
    lane_netlist = ""
    described = f"chains {spans(sorted(own_chains))} of {arguments.top}"
    if arguments.lane:
        lane_netlist = pathlib.Path(arguments.lane_netlist).read_text()
        defined = [set(re.findall(r"^\s*module\s+([^\s(]+)", source, re.M)) for source in (netlist, lane_netlist)]
        shared = defined[0] & defined[1]
        if shared:
            raise CannotRun(f"{arguments.netlist} and {arguments.lane_netlist} both define {len(shared)} modules, "
                            f"{' '.join(sorted(shared)[:3])} among them")
        module, lanes, in_lanes, lane_flops = lane_chains(text, lane_netlist, arguments.lane_report, arguments.lane)
        for index in in_lanes:
            if index in chains:
                raise CannotRun(f"chain {index} is in both {arguments.report} and a lane")
        chains.update(in_lanes)
        scan_flops += lane_flops
        described += f", {spans(sorted(in_lanes))} of {len(lanes)} {module} instances from {arguments.lane_netlist}"

    # a lane's clock port has the name of the top's clock port that drives it
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            raise CannotRun(f"chain clock {clock} is not an input of {arguments.top}")
    if max(chains) >= width:
        raise CannotRun(f"chain {max(chains)} has no scan port")
    unused = [bit for bit in range(width) if bit not in chains]
    if unused:
        raise CannotRun(f"scan ports {spans(unused)} have no chain in the reports")
    on_chains = sum(chain["length"] for chain in chains.values())

    if arguments.case:
        netlist = apply_break(netlist, arguments.case, own_chains, lanes)
    netlist_copy = build / "netlist.v"
    netlist_copy.write_text(netlist)
    sources = [netlist_copy] + ([pathlib.Path(arguments.lane_netlist)] if lanes else [])

    simulated = sorted(chains)
    print(f"SCAN {arguments.netlist} ({arguments.top}): {described}, on scan_in/scan_out[{width - 1}:0], "
          f"clocks {' '.join(clocks)} shifted together")

    # models and bench
    models = cell_models(build, platform) + physical_stubs(build, netlist + lane_netlist) + [pathlib.Path(m) for m in arguments.model]
    limit = max(chain["length"] for chain in chains.values()) + MARGIN
    cycles = limit + WINDOW
    write_bench(build / "scan_shift_tb.sv", arguments.top, ports, clocks, cycles)
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / "scan_shift.vvp"),
         str(build / "scan_shift_tb.sv"), *map(str, sources), *map(str, models)], build / "compile.log")
    with open(build / "simulation.log", "w") as output:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=build, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    log = (build / "simulation.log").read_text()
    if result.returncode != 0 or "SCAN TRACE DONE" not in log:
        raise CannotRun(f"the simulation did not finish (status {result.returncode}, see {build}/simulation.log)")
    trace = [line.split() for line in (build / "trace.txt").read_text().splitlines()]
    if len(trace) != cycles or any(len(line) != 2 or len(line[0]) != width or len(line[1]) != width for line in trace):
        raise CannotRun(f"{build}/trace.txt does not hold {cycles} cycles of both scan ports")

    # each chain must return scan_in after exactly its length in cycles, inverted when that length is odd
    failures = 0
    passed_chains = 0
    for index in simulated:
        expected = chains[index]["length"]
        where = f", {chains[index]['lane']}" if "lane" in chains[index] else ""
        delay, inversion = measure(trace, index, limit)
        if delay is None:
            failures += 1
            print(f"FAIL chain {index}: length none/{expected}, scan_out does not follow scan_in within {limit} cycles{where}")
            continue
        passed = delay == expected and inversion == expected % 2
        failures += not passed
        passed_chains += passed
        print(f"{'PASS' if passed else 'FAIL'} chain {index}: length {delay}/{expected}, inversion {inversion}/{expected % 2}{where}")
    if scan_flops != on_chains:
        failures += 1
        print(f"FAIL scan flops: {scan_flops} in the netlist{'s' if lanes else ''}, {on_chains} on chains")
    else:
        print(f"PASS scan flops: {scan_flops} in the netlist{'s' if lanes else ''}, {on_chains} on chains")

    print(f"SCAN SHIFT {'PASS' if not failures else 'FAIL'}: {passed_chains} of {len(simulated)} chains passed, "
          f"{cycles} cycles simulated")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(2)

#!/usr/bin/env python3
"""Structural reset-crossing check of the RTL in functional mode."""

import argparse
import json
import os
import subprocess
import sys
import time

# pads become plain connections, so that the functional constants reach the logic behind them
PAD_MAP = """\
(* techmap_celltype = "sg13g2_IOPadIn" *)
module pad_input (inout pad, output p2c);
  assign p2c = pad;
endmodule

(* techmap_celltype = "sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA" *)
module pad_output (inout pad, input c2p);
  assign pad = c2p;
endmodule
"""

KIT_LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]

# Inputs whose changes are timed on a clock, so that a reset from them is an origin of that clock. spi_cs_n
# has input constraints on spi_sclk.
TIMED_INPUTS = {"spi_cs_n": "spi_sclk"}

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
              "$aldffe"}
IGNORED_TYPES = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair"}
BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
                  "$_ANDNOT_", "$_ORNOT_"}
BITWISE_UNARY = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
CARRY_CHAIN = {"$add", "$sub", "$neg"}


class CheckError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else 0
    return value


def run_yosys(top, files, liberty, constants, out):
    os.makedirs(out, exist_ok=True)
    pad_map = os.path.join(out, "pads.v")
    with open(pad_map, "w") as handle:
        handle.write(PAD_MAP)
    json_file = os.path.join(out, "netlist.json")
    script = [f"read_liberty -lib {lib}" for lib in liberty]
    script += [
        f"read_slang --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "setattr -set reset_check_register 1 t:$*dff* %co1:+[Q] w:* %i",
        "flatten",
        f"techmap -map {pad_map} t:sg13g2_IOPad*",
    ]

    # functional mode
    for name, value in constants.items():
        script += [f"delete -port w:{name}", f"connect -nounset -set {name} 1'b{value}"]

    # Enables and synchronous resets stay in front of D, so that a reset synchronizer stage keeps its
    # constant D. Register arrays become flip-flops, since the memory cells carry no connection from a
    # write to a read.
    script += [
        "opt_expr",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_dff -nodffe -nosdff",
        "opt_expr",
        "opt_clean",
        "check",
        f"write_json {json_file}",
    ]
    script_file = os.path.join(out, "reset_crossings.ys")
    with open(script_file, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_file = os.path.join(out, "yosys.log")
    with open(log_file, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_file, "-s", script_file], stdout=subprocess.DEVNULL,
                                stderr=log)
    if result.returncode != 0:
        with open(log_file) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError("Yosys failed (log " + log_file + "):\n" + "\n".join(tail))
    with open(json_file) as handle:
        return json.load(handle)


class Netlist:
    def __init__(self, design, top):
        if top not in design.get("modules", {}):
            raise CheckError(f"netlist has no module {top}")
        self.modules = design["modules"]
        module = self.modules[top]
        for key in ("cells", "netnames", "ports"):
            if key not in module:
                raise CheckError(f"netlist of {top} has no {key}")
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.inputs = {}
        self.driver = {}
        self.names = {}

        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs[bit] = (name, index, len(port["bits"]))

        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    register = "reset_check_register" in net.get("attributes", {})
                    self.names.setdefault(bit, []).append((not register, net.get("hide_name", 0), name, index,
                                                           len(net["bits"])))

        for cell_name, cell in self.cells.items():
            directions = self.directions(cell_name, cell)
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)

    def directions(self, cell_name, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.modules.get(cell["type"])
        if module:
            return {name: port["direction"] for name, port in module["ports"].items()}
        raise CheckError(f"no port directions for cell {cell_name} of type {cell['type']}")

    def register(self, bit):
        """Name of a bit without its index, and the index: a register's own name where there is one, else
        the most local public name"""
        candidates = self.names.get(bit, [])
        if not candidates:
            return f"net {bit}", 0, 1
        other, hidden, name, index, width = min(candidates, key=lambda c: (c[0], c[1], -c[2].count("."),
                                                                            len(c[2])))
        return name, index, width

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        name, index, width = self.register(bit)
        return name if width == 1 else f"{name}[{index}]"


def extend(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


class Design:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clock_ports = clocks
        self.flops = {}
        self.macros = {}
        self.combinational = {}
        self.kit_cells = {}
        self.all_inputs = {}
        self.classify()

    def classify(self):
        unknown = set()
        for name, cell in self.netlist.cells.items():
            kind = cell["type"]
            connected = [bits for bits in cell["connections"].values() if bits]
            if kind in IGNORED_TYPES or not connected:
                continue
            if kind in FLOP_TYPES:
                self.flops[name] = cell
            elif kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind or "SR_" in kind):
                unknown.add(kind)
            elif kind.startswith(("$dlatch", "$adlatch", "$mem")) or kind in {"$sr", "$ff"}:
                unknown.add(kind)
            elif kind.startswith("$"):
                self.combinational[name] = cell
            elif kind.startswith("RM_IHPSG13_"):
                self.macros[name] = cell
            elif kind in {"sg13g2_mux2_1", "sg13g2_mux2_2", "sg13g2_slgcp_1", "sg13g2_lgcp_1"}:
                self.kit_cells[name] = cell
            else:
                directions = self.netlist.directions(name, cell)
                if any(directions.get(port) == "output" for port, bits in cell["connections"].items() if bits):
                    unknown.add(kind)
        if unknown:
            raise CheckError("cells that the check cannot judge: " + ", ".join(sorted(unknown)))
        if not self.flops:
            raise CheckError("netlist has no flip-flops")

    # combinational dependencies of one output bit
    def inputs_of(self, cell_name, port, index):
        if cell_name in self.kit_cells:
            cell = self.kit_cells[cell_name]
            connections = cell["connections"]
            if cell["type"].startswith("sg13g2_mux2"):
                select = connections["S"][0]
                if select == "0":
                    return [connections["A0"][0]]
                if select == "1":
                    return [connections["A1"][0]]
                return [connections["A0"][0], connections["A1"][0], select]
            return [connections[pin][0] for pin in ("CLK", "GATE", "SCE") if pin in connections]

        cell = self.combinational[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE_BINARY:
            return (extend(connections["A"], index, parameter(cell, "A_SIGNED"))
                    + extend(connections["B"], index, parameter(cell, "B_SIGNED")))
        if kind in BITWISE_UNARY:
            return extend(connections["A"], index, parameter(cell, "A_SIGNED"))
        if kind in {"$mux", "$_MUX_"}:
            return [connections["A"][index], connections["B"][index], connections["S"][0]]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = parameter(cell, "WIDTH")
            bits = [connections["A"][index]]
            bits += connections["B"][index::width]
            return bits + connections["S"]
        if kind == "$bmux":
            width = parameter(cell, "WIDTH")
            return connections["A"][index::width] + connections["S"]
        if kind == "$demux":
            width = parameter(cell, "WIDTH")
            return [connections["A"][index % width]] + connections["S"]
        if kind in CARRY_CHAIN:
            bits = []
            for input_port in ("A", "B"):
                if input_port in connections:
                    operand = connections[input_port]
                    bits += operand[:index + 1]
                    if index >= len(operand) and parameter(cell, input_port + "_SIGNED"):
                        bits += operand
            return bits

        # any other cell: every input bit reaches every output bit
        if cell_name not in self.all_inputs:
            directions = self.netlist.directions(cell_name, cell)
            self.all_inputs[cell_name] = [bit for name, bits in connections.items()
                                          if directions.get(name) == "input" for bit in bits]
        return self.all_inputs[cell_name]

    def trace_clock(self, bit, what):
        """Clock port behind a clock pin, through inverters, buffers, clock muxes and gates"""
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise CheckError(f"clock of {what} is constant")
            if bit in seen:
                raise CheckError(f"clock of {what} runs in a loop")
            seen.add(bit)
            if bit in self.netlist.inputs:
                port = self.netlist.inputs[bit][0]
                if self.clock_ports is not None and port not in self.clock_ports:
                    raise CheckError(f"clock of {what} comes from {port}, which is not a clock")
                return port
            if bit not in self.netlist.driver:
                raise CheckError(f"clock of {what} is undriven")
            cell_name, port, index = self.netlist.driver[bit]
            if cell_name in self.kit_cells:
                cell = self.kit_cells[cell_name]
                if cell["type"].startswith("sg13g2_mux2"):
                    candidates = self.inputs_of(cell_name, port, index)
                    if len(candidates) != 1:
                        raise CheckError(f"clock mux {cell_name} of {what} does not select a clock")
                    bit = candidates[0]
                else:
                    bit = cell["connections"]["CLK"][0]
                continue
            cell = self.combinational.get(cell_name)
            if cell is not None and cell["type"] in BITWISE_UNARY:
                bit = cell["connections"]["A"][index]
                continue
            raise CheckError(f"clock of {what} passes through {cell_name} ({cell['type'] if cell else 'state'})")


class Check:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.flop_bits = {}
        self.stage_bits = set()
        self.origin_memo = {}
        self.origins = set()
        self.build_flops()

    def build_flops(self):
        """Clock, data and asynchronous resets of every flip-flop bit"""
        for name, cell in self.design.flops.items():
            kind = cell["type"]
            connections = cell["connections"]
            clock = self.design.trace_clock(connections["CLK"][0], self.netlist.name(connections["Q"][0]))
            shared = []
            for port in ("EN", "SRST"):
                shared += connections.get(port, [])
            resets = []
            for port in ("ARST", "ALOAD"):
                resets += connections.get(port, [])
            for index, bit in enumerate(connections["Q"]):
                data = [connections["D"][index]] + shared
                own_resets = list(resets)
                for port in ("SET", "CLR", "AD"):
                    if port in connections:
                        own_resets.append(connections[port][index])
                if not isinstance(bit, int):
                    continue
                self.flop_bits[bit] = {
                    "cell": name, "kind": kind, "clock": clock, "data": data, "resets": own_resets,
                    "name": self.netlist.name(bit), "register": self.netlist.register(bit)[0],
                }

        # reset synchronizer stages: constant D, or D from another stage, and nothing else
        changed = True
        while changed:
            changed = False
            for bit, flop in self.flop_bits.items():
                if bit in self.stage_bits or flop["kind"] != "$adff":
                    continue
                source = self.follow_buffers(flop["data"][0])
                if source in ("0", "1") or source in self.stage_bits:
                    self.stage_bits.add(bit)
                    changed = True

    def follow_buffers(self, bit):
        while isinstance(bit, int) and bit in self.netlist.driver:
            cell_name, port, index = self.netlist.driver[bit]
            cell = self.design.combinational.get(cell_name)
            if cell is None or cell["type"] not in {"$buf", "$pos", "$_BUF_"}:
                break
            bit = cell["connections"]["A"][index]
        return bit

    def reset_origins(self, bit, trail=()):
        """Assertion origins of a reset net: {origin: {stage paths}}, a path being the stages passed"""
        if not isinstance(bit, int):
            return {}
        if bit in self.origin_memo:
            return self.origin_memo[bit]
        if bit in trail:
            raise CheckError(f"reset net {self.netlist.name(bit)} runs in a loop")
        trail = trail + (bit,)
        result = {}

        def merge(origins, prefix=None):
            for origin, paths in origins.items():
                target = result.setdefault(origin, set())
                for path in paths:
                    target.add(path + (prefix,) if prefix else path)

        if bit in self.netlist.inputs:
            port = self.netlist.inputs[bit][0]
            origin = ("input", port, TIMED_INPUTS.get(port))
            result[origin] = {()}
        elif bit in self.flop_bits:
            flop = self.flop_bits[bit]
            if bit in self.stage_bits:
                stage = (flop["name"], flop["clock"])
                for reset in flop["resets"]:
                    merge(self.reset_origins(reset, trail), stage)
            else:
                result[("flop", flop["name"], flop["clock"])] = {()}
        elif bit in self.netlist.driver:
            cell_name, port, index = self.netlist.driver[bit]
            if cell_name in self.design.macros:
                macro = self.design.macros[cell_name]
                clock = self.design.trace_clock(macro["connections"]["A_CLK"][0], cell_name)
                result[("flop", self.netlist.name(bit), clock)] = {()}
            else:
                for source in self.design.inputs_of(cell_name, port, index):
                    merge(self.reset_origins(source, trail))
        self.origin_memo[bit] = result
        for origin in result:
            self.origins.add(origin)
        return result

    def element_origins(self, resets):
        origins = {}
        for reset in resets:
            for origin, paths in self.reset_origins(reset).items():
                origins.setdefault(origin, set()).update(paths)
        return origins


def crossing(origin, paths, clock):
    """Stage path by which an origin asserts a reset asynchronously to a sampling clock, or None"""
    # An origin of no clock (rst_n, or any other untimed input) is safe only behind stages that are all of
    # the sampling clock.
    kind, name, origin_clock = origin
    for path in sorted(paths, key=repr):
        if origin_clock is not None and origin_clock != clock:
            return path
        if any(stage_clock != clock for stage_name, stage_clock in path):
            return path
        if origin_clock is None and not path:
            return path
    return None


def describe_path(origin, path, target):
    kind, name, origin_clock = origin
    steps = [f"{name} ({origin_clock or 'no clock'})"]
    for stage_name, stage_clock in path:
        steps.append(f"{stage_name} ({stage_clock})")
    steps.append(target)
    return " -> ".join(steps)


def bit_range(indices, width=None):
    indices = sorted(indices)
    if width == 1:
        return ""
    if len(indices) == 1:
        return f"[{indices[0]}]"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]"
    return "[" + ",".join(str(i) for i in indices) + "]"


def judge(check):
    netlist = check.netlist
    design = check.design

    # A synchronizer's first stage samples another domain on purpose. The project names every one
    # first_stage, so those are left out as samplers.
    samplers = []
    first_stages = 0
    for bit, flop in check.flop_bits.items():
        if flop["register"].split(".")[-1] == "first_stage":
            first_stages += 1
            continue
        name, index, width = netlist.register(bit)
        samplers.append((flop["register"], index, width, flop["clock"], flop["data"], flop["resets"]))
    if first_stages == 0:
        raise CheckError("no synchronizer first_stage found, so the synchronizers cannot be told apart")

    # flip-flop groups by register and reset
    groups = {}
    group_list = []
    flop_group = {}
    for bit, flop in check.flop_bits.items():
        origins = check.element_origins(flop["resets"])
        signature = [(origin, tuple(sorted(paths, key=repr))) for origin, paths in origins.items()]
        key = (flop["register"], flop["clock"], tuple(sorted(signature, key=repr)))
        if key not in groups:
            groups[key] = len(group_list)
            group_list.append({"register": flop["register"], "clock": flop["clock"], "origins": origins,
                               "bits": [], "width": netlist.register(bit)[2]})
        flop_group[bit] = groups[key]
        group_list[groups[key]]["bits"].append(netlist.register(bit)[1])

    # flip-flop groups in the combinational fan-in of every net bit
    cone = {}

    def fan_in(start):
        if not isinstance(start, int):
            return 0
        if start in cone:
            return cone[start]
        stack = [(start, None)]
        active = set()
        while stack:
            bit, sources = stack.pop()
            if bit in cone:
                continue
            if sources is None:
                if bit in flop_group:
                    cone[bit] = 1 << flop_group[bit]
                    continue
                if bit in netlist.inputs or bit not in netlist.driver:
                    cone[bit] = 0
                    continue
                cell_name, port, index = netlist.driver[bit]
                if cell_name in design.macros or cell_name in design.flops:
                    cone[bit] = 0
                    continue
                sources = [source for source in design.inputs_of(cell_name, port, index)
                           if isinstance(source, int)]
                if bit in active:
                    raise CheckError(f"combinational loop through {netlist.name(bit)}")
                active.add(bit)
                stack.append((bit, sources))
                for source in sources:
                    if source not in cone:
                        if source in active:
                            raise CheckError(f"combinational loop through {netlist.name(source)}")
                        stack.append((source, None))
            else:
                mask = 0
                for source in sources:
                    mask |= cone[source]
                cone[bit] = mask
                active.discard(bit)
        return cone[start]

    # judge every pair of register groups
    sampler_groups = {}
    for register, index, width, clock, data, resets in samplers:
        mask = 0
        for bit in data:
            mask |= fan_in(bit)
        origins = check.element_origins(resets)
        key = (register, clock, tuple(sorted(origins, key=repr)))
        entry = sampler_groups.setdefault(key, {"mask": 0, "bits": set(), "origins": origins, "width": width})
        entry["mask"] |= mask
        entry["bits"].add(index)

    flagged_cache = {}
    findings = []
    pairs = 0
    for (register, clock, origin_key), entry in sorted(sampler_groups.items(), key=lambda item: repr(item[0])):
        pairs += bin(entry["mask"]).count("1")
        cache_key = (clock, origin_key)
        if cache_key not in flagged_cache:
            flagged = 0
            for number, group in enumerate(group_list):
                for origin, paths in group["origins"].items():
                    if origin not in entry["origins"] and crossing(origin, paths, clock) is not None:
                        flagged |= 1 << number
                        break
            flagged_cache[cache_key] = flagged
        hits = entry["mask"] & flagged_cache[cache_key]
        number = 0
        while hits:
            if hits & 1:
                group = group_list[number]
                reasons = []
                for origin, paths in sorted(group["origins"].items(), key=repr):
                    if origin in entry["origins"]:
                        continue
                    path = crossing(origin, paths, clock)
                    if path is not None:
                        reasons.append(describe_path(origin, path, group["register"]))
                findings.append((group, register + bit_range(entry["bits"], entry["width"]), clock, reasons))
            hits >>= 1
            number += 1
    return findings, len(check.flop_bits), pairs, len(check.origins), first_stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with top and files")
    parser.add_argument("--top", help="top module, instead of the design description's")
    parser.add_argument("--files", nargs="+", help="source files, instead of the design description's")
    parser.add_argument("--constant", action="append", default=None,
                        help="input held constant, as NAME=0 or NAME=1 (default test_mode=0, scan_en=0)")
    parser.add_argument("--out", default="build/reset_crossings", help="folder for the script, log and JSON")
    arguments = parser.parse_args()
    started = time.time()

    try:
        clocks = None
        reset_port = None
        if arguments.files:
            if not arguments.top:
                raise CheckError("--files needs --top")
            top = arguments.top
            files = arguments.files
            constants = {}
        else:
            with open(arguments.design) as handle:
                description = json.load(handle)
            top = arguments.top or description["top"]
            files = description["files"]
            clocks = [clock["port"] for clock in description.get("clocks", [])]
            reset_port = description.get("reset", {}).get("port")
            constants = {"test_mode": 0, "scan_en": 0}
            if not clocks or not reset_port:
                raise CheckError(f"{arguments.design} names no clocks or no reset port")
        if arguments.constant is not None:
            constants = {}
            for item in arguments.constant:
                name, _, value = item.partition("=")
                if value not in ("0", "1"):
                    raise CheckError(f"constant {item} is not NAME=0 or NAME=1")
                constants[name] = int(value)

        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise CheckError("PDK_ROOT is not set")
        liberty = [os.path.join(kit, "ihp-sg13g2/libs.ref", path) for path in KIT_LIBERTY]
        sram_lib = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        for master in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
            liberty.append(os.path.join(sram_lib, f"{master}_slow_1p08V_125C.lib"))
        for path in liberty + files:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")

        netlist_json = run_yosys(top, files, liberty, constants, arguments.out)
        netlist = Netlist(netlist_json, top)
        for name in constants:
            if any(name == port for port in netlist.ports):
                raise CheckError(f"{name} is still a port after it was held constant")
        if reset_port is not None and reset_port not in netlist.ports:
            raise CheckError(f"reset port {reset_port} is missing from the netlist")
        design = Design(netlist, clocks)
        check = Check(design)
        findings, flops, pairs, origins, first_stages = judge(check)
        if not check.origins:
            raise CheckError("no flip-flop has an asynchronous reset")
        if reset_port is not None and not any(origin[:2] == ("input", reset_port) for origin in check.origins):
            raise CheckError(f"{reset_port} reaches no asynchronous reset")
    except CheckError as error:
        print(f"reset crossings: ERROR {error}")
        return 1

    for group, sampler, clock, reasons in findings:
        source = group["register"] + bit_range(group["bits"], group["width"])
        print(f"FINDING {source} ({group['clock']}) -> {sampler} ({clock})")
        for reason in reasons:
            print(f"  origin {reason}")
    seconds = time.time() - started
    summary = (f"{flops} flip-flop bits, {pairs} register pairs with a combinational path, {origins} reset "
               f"origins examined, {first_stages} synchronizer first stages left out, {seconds:.0f} s")
    if findings:
        print(f"reset crossings: FAIL {len(findings)} finding{'s' if len(findings) > 1 else ''}; {summary}")
        return 1
    print(f"reset crossings: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# monitor.py : register-change monitor generated from the RTL
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff",
         "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
GATE_PORTS = {"CLK", "GATE", "SCE", "GCLK"}


class Fault(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise Fault(f"cannot read {path}: {error}")
        if top not in design.get("modules", {}):
            raise Fault(f"{path} holds no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.memories = module.get("memories", {})
        self.netnames = module["netnames"]

        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name

        self.names = collections.defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))

        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))

    def is_buffer(self, name):
        return self.cells[name]["type"] == "$buf"

    # Walk back through buffers to a port or a cell output
    def source(self, bit):
        while bit not in self.ports:
            if bit not in self.driver:
                return None
            name, port, index = self.driver[bit]
            if not self.is_buffer(name):
                return ("cell", name, port)
            bit = self.cells[name]["connections"]["A"][index]
        return ("port", self.ports[bit], None)

    # Readers of a bit, through buffers
    def loads(self, bit):
        found = []
        for name, port, index in self.readers.get(bit, []):
            if self.is_buffer(name):
                found += self.loads(self.cells[name]["connections"]["Y"][index])
            else:
                found.append((name, port, index))
        return found

    # SystemVerilog name of one bit, from the nearest public net
    def reference(self, bit):
        seen = bit
        while True:
            if self.names.get(bit):
                name, index = sorted(self.names[bit], key=lambda item: (len(item[0]), item[0]))[0]
                net = self.netnames[name]
                if len(net["bits"]) == 1:
                    return name
                if net.get("upto"):
                    raise Fault(f"{name} is declared ascending, which this monitor does not index")
                return f"{name}[{net.get('offset', 0) + index}]"
            if bit in self.driver and self.is_buffer(self.driver[bit][0]):
                name, _, index = self.driver[bit]
                bit = self.cells[name]["connections"]["A"][index]
                continue
            raise Fault(f"bit {seen} has no public name")

    # Public name of a cell output, through the buffers that it drives
    def forward_name(self, bit):
        if self.names.get(bit):
            return self.reference(bit)
        for name, port, index in self.readers.get(bit, []):
            if self.is_buffer(name):
                found = self.forward_name(self.cells[name]["connections"]["Y"][index])
                if found:
                    return found
        return None


def block_of(cell_name, cell):
    source = cell["attributes"].get("src", "")
    match = re.match(r"([^:|]+):(\d+)", source)
    if not match:
        raise Fault(f"register cell {cell_name} has no source line")
    return match.group(1), int(match.group(2))


def instance_paths(name):
    """Paths of the instances that hold a register, outermost first. A
    component with an index is a generate scope, not an instance."""
    parts = name.split(".")[:-1]
    return [".".join(parts[:end]) for end in range(1, len(parts) + 1) if "[" not in parts[end - 1]]


# ============================================================================
# Registers, gates and macros
# ============================================================================
def clock_of(netlist, bit, what):
    source = netlist.source(bit)
    if source and source[0] == "port":
        return source[1], None
    if source and source[0] == "cell" and source[2] == "GCLK":
        gate_cell = source[1]
        root = netlist.source(netlist.cells[gate_cell]["connections"]["CLK"][0])
        if not root or root[0] != "port":
            raise Fault(f"clock gate {gate_cell} of {what} is not fed from a clock port")
        return root[1], gate_cell.rsplit(".", 1)[0]
    raise Fault(f"clock of {what} comes neither from a clock port nor from a clock gate")


def find_registers(netlist, clocks):
    parts = collections.defaultdict(set)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in LATCHES:
            raise Fault(f"latch {name} ({kind}) found, which the shares cannot count")
        if kind not in FLOPS:
            continue
        if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
            raise Fault(f"register {name} is clocked on the falling edge")
        block = block_of(name, cell)
        clock = clock_of(netlist, cell["connections"]["CLK"][0], name)
        for bit in cell["connections"]["Q"]:
            public = netlist.names.get(bit, [])
            if len(public) != 1:
                raise Fault(f"register bit of {name} has {len(public)} public names")
            signal, index = public[0]
            parts[(signal, block, clock)].add(index)

    # A vector whose slices are written in several blocks or on several gated
    # clocks, such as the blocks of a generate loop, is split into its slices.
    # They are taken from the vector's flat bits, which is only sound for a
    # packed vector, so the monitor checks that it has no unpacked dimension.
    by_signal = collections.defaultdict(list)
    for (signal, block, clock), indices in parts.items():
        by_signal[signal].append((min(indices), max(indices), indices, block, clock))

    registers = {}
    for signal, slices in by_signal.items():
        width = len(netlist.netnames[signal]["bits"])
        if sum(len(indices) for _, _, indices, _, _ in slices) != width:
            raise Fault(f"{signal} has register bits written twice or missing of {width}")
        if len({clock[0] for _, _, _, _, clock in slices}) != 1:
            raise Fault(f"{signal} is written on two clocks")
        for low, high, indices, (path, line), (port, gate) in sorted(slices):
            if len(indices) != high - low + 1:
                raise Fault(f"{signal} has a register slice of scattered bits")
            whole = len(slices) == 1
            if not whole and netlist.netnames[signal].get("upto"):
                raise Fault(f"{signal} is declared ascending, which this monitor does not slice")
            registers[signal if whole else f"{signal}[{high}:{low}]"] = {
                "signal": signal, "width": width, "slice": None if whole else [high, low],
                "bits": high - low + 1, "file": path, "line": line, "clock": port, "gate": gate}

    # Register arrays written on a clock edge
    writes = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            writes[cell["parameters"]["MEMID"].lstrip("\\")].append((name, cell))
    for memory, details in netlist.memories.items():
        signal = memory.lstrip("\\")
        if signal not in writes:
            continue
        found = set()
        for name, cell in writes[signal]:
            if int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 1:
                raise Fault(f"array {signal} is written without a clock")
            found.add(clock_of(netlist, cell["connections"]["CLK"][0], signal))
        if len(found) != 1:
            raise Fault(f"array {signal} is written on {len(found)} clocks")
        match = re.match(r"([^:|]+):(\d+)", details["attributes"].get("src", ""))
        if not match:
            raise Fault(f"array {signal} has no source line")
        port, gate = found.pop()
        width = int(details["width"]) * int(details["size"])
        registers[signal] = {"signal": signal, "width": width, "slice": None, "bits": width,
                             "file": match.group(1), "line": int(match.group(2)),
                             "clock": port, "gate": gate}

    for signal, register in registers.items():
        if register["clock"] not in clocks:
            raise Fault(f"{signal} is clocked by {register['clock']}, which is not a clock of the design")
    if not registers:
        raise Fault("no register found")
    return registers


def find_gates(netlist):
    gates = {}
    for name, cell in netlist.cells.items():
        if set(cell["connections"]) != GATE_PORTS:
            continue
        path = name.rsplit(".", 1)[0]
        gclk = netlist.forward_name(cell["connections"]["GCLK"][0])
        if gclk is None:
            raise Fault(f"gated clock of {path} has no public name")
        gates[path] = {"clock": gclk,
                       "enable": netlist.reference(cell["connections"]["GATE"][0]),
                       "scan_enable": netlist.reference(cell["connections"]["SCE"][0])}
    return gates


def find_macros(netlist, types):
    macros = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in types:
            continue
        connections = cell["connections"]

        # The read register is the one whose load mux takes dout0
        selects = set()
        loaded = set()
        read_clocks = set()
        for bit in connections["dout0"]:
            for load, port, _ in netlist.loads(bit):
                mux = netlist.cells[load]
                if mux["type"] != "$mux" or port != "B":
                    continue
                selects.add(mux["connections"]["S"][0])
                for out in mux["connections"]["Y"]:
                    for flop, flop_port, _ in netlist.loads(out):
                        if netlist.cells[flop]["type"] in FLOPS and flop_port == "D":
                            read_clocks.add(netlist.cells[flop]["connections"]["CLK"][0])
                            loaded.update(signal for bit in netlist.cells[flop]["connections"]["Q"]
                                          for signal, _ in netlist.names[bit])
        if len(selects) != 1 or len(loaded) != 1 or len(read_clocks) != 1:
            raise Fault(f"macro {name}: {len(loaded)} read registers with {len(selects)} load enables, one expected")
        macros[name] = {"type": cell["type"],
                        "clk0": netlist.reference(connections["clk0"][0]),
                        "gate": clock_of(netlist, connections["clk0"][0], name)[1],
                        "csb0": netlist.reference(connections["csb0"][0]),
                        "web0": netlist.reference(connections["web0"][0]),
                        "read_register": loaded.pop(),
                        "read_load": netlist.reference(selects.pop()),
                        "read_clock": netlist.reference(read_clocks.pop())}
    if not macros:
        raise Fault("no macro found")
    return macros


# ============================================================================
# Counters
# ============================================================================
def aggregates(registers, gates):
    groups = collections.defaultdict(list)
    subtrees = collections.defaultdict(list)
    owns = collections.defaultdict(list)
    behind = collections.defaultdict(list)
    for signal, register in sorted(registers.items()):
        paths = instance_paths(signal)
        instance = paths[-1] if paths else ""
        register["instance"] = instance
        register["unit"] = paths[0] if paths else ""
        groups[(instance, register["file"], register["line"])].append(signal)
        owns[(register["clock"], instance)].append(signal)
        for path in paths + ["design"]:
            subtrees[(register["clock"], path)].append(signal)
        if register["gate"]:
            if register["gate"] not in gates:
                raise Fault(f"{signal} is clocked by {register['gate']}, which is not a clock gate")
            behind[register["gate"]].append(signal)

    for (instance, path, line), members in groups.items():
        if len({registers[signal]["clock"] for signal in members}) != 1:
            raise Fault(f"block at {path}:{line} in {instance} has registers on two clocks")
    for gate in gates:
        if gate not in behind:
            raise Fault(f"clock gate {gate} drives no register")
    return groups, subtrees, owns, behind


# ============================================================================
# Monitor source
# ============================================================================
class Monitor:
    def __init__(self, scope):
        self.scope = scope
        self.keys = []

    def counter(self, key):
        self.keys.append(key)
        return f"count[{len(self.keys) - 1}]"

    def net(self, name):
        return f"{self.scope}.{name}"


def write_monitor(out, scope, design, registers, gates, macros, groups, subtrees, owns, behind):
    clocks = [clock["port"] for clock in design["clocks"]]
    core = clocks[0]
    reset = design["reset"]
    monitor = Monitor(scope)
    counter = monitor.counter
    net = monitor.net
    index = {register: number for number, register in enumerate(sorted(registers))}
    signals = {}
    for register in sorted(registers):
        signals.setdefault(registers[register]["signal"], []).append(register)
    value = {signal: number for number, signal in enumerate(signals)}

    def any_changed(members):
        return " | ".join(f"changed_{index[signal]}" for signal in members)

    body = []
    add = body.append

    # Core edges, reset, gate enables and macro selects, in one block so
    # that the edge number is the one of this edge
    in_reset = f"{net(reset['port'])} == 1'b{0 if reset['active'] == 'low' else 1}"
    add(f"  always @(posedge {net(core)}) begin")
    edge = counter("edges/" + core)
    add(f"    {edge}++;")
    add(f"    if (!({in_reset})) reset_released = 1'b1;")
    add(f"    if (!reset_released) {counter('reset/' + reset['port'])}++;")
    for gate, details in sorted(gates.items()):
        add(f"    if ({net(details['enable'])} || {net(details['scan_enable'])}) "
            f"{counter(f'gate/{gate}/enabled')}++;")
    for macro, details in sorted(macros.items()):
        selected = f"!{net(details['csb0'])}"
        clocked = "1'b1"
        add(f"    if ({selected}) {counter(f'macro/{macro}/select')}++;")
        if details["gate"]:
            gate = gates[details["gate"]]
            clocked = f"({net(gate['enable'])} || {net(gate['scan_enable'])})"
            add(f"    if ({selected} && !{clocked}) begin")
            add(f"      {counter(f'macro/{macro}/stopped')}++;")
            add(f"      {counter(f'macro/{macro}/stopped_last')} = {edge};")
            add("    end")
        add(f"    if ({selected} && {clocked} && !reset_released) {counter(f'macro/{macro}/in_reset')}++;")
    add("  end")
    add("")
    for clock in clocks[1:]:
        add(f"  always @(posedge {net(clock)}) {counter('edges/' + clock)}++;")
    add("")

    # Changes, sampled at the falling edge of each register's own clock
    for clock in clocks:
        add(f"  task automatic sample_{clock}();")
        for signal, members in signals.items():
            if registers[members[0]]["clock"] != clock:
                continue
            number = value[signal]
            add(f"    value_{number} = {{>>{{{net(signal)}}}}};")
            for register in members:
                cut = registers[register]["slice"]
                part = f"[{cut[0]}:{cut[1]}]" if cut else ""
                add(f"    changed_{index[register]} = value_{number}{part} != last_{number}{part};")
                add(f"    if (changed_{index[register]}) {counter('signal/' + register)}++;")
            add(f"    last_{number} = value_{number};")
        for (instance, path, line), members in sorted(groups.items()):
            if registers[members[0]]["clock"] == clock:
                add(f"    if ({any_changed(members)}) {counter(f'group/{instance}/{line}')}++;")
        for (domain, instance), members in sorted(owns.items()):
            if domain == clock:
                add(f"    if ({any_changed(members)}) {counter(f'own/{clock}/{instance}')}++;")
        for (domain, path), members in sorted(subtrees.items()):
            if domain == clock:
                add(f"    if ({any_changed(members)}) {counter(f'subtree/{clock}/{path}')}++;")
        if clock == core:
            for gate, members in sorted(behind.items()):
                add(f"    if ({any_changed(members)}) {counter(f'gate/{gate}/behind')}++;")
        add("  endtask")
        add("")
        add(f"  always @(negedge {net(clock)}) sample_{clock}();")
        add("")

    # Edges that reach each gated clock and each macro
    for gate, details in sorted(gates.items()):
        add(f"  always @(posedge {net(details['clock'])}) {counter(f'gate/{gate}/open')}++;")
    add("")
    for macro, details in sorted(macros.items()):
        csb = net(details["csb0"])
        web = net(details["web0"])
        add(f"  always @(posedge {net(details['clk0'])}) begin")
        add(f"    {counter(f'macro/{macro}/clock')}++;")
        add(f"    if (!{csb} && {web}) {counter(f'macro/{macro}/read')}++;")
        add(f"    if (!{csb} && !{web}) {counter(f'macro/{macro}/write')}++;")
        add("  end")
        add(f"  always @(posedge {net(details['read_clock'])}) "
            f"if ({net(details['read_load'])}) {counter(f'macro/{macro}/load')}++;")
        add("")

    keys = monitor.keys
    lines = ["// " + "=" * 76,
             f"// {os.path.basename(out)} : register-change monitor bound into the testbench",
             "// " + "=" * 76,
             "module activity_monitor;",
             "",
             f"  longint unsigned count [{len(keys)}];",
             "  bit reset_released;"]
    for signal, number in value.items():
        width = registers[signals[signal][0]]["width"]
        lines.append(f"  logic [{width - 1}:0] value_{number}, last_{number};")
    for register, number in index.items():
        lines.append(f"  bit changed_{number};")
    lines.append("")

    # Widths against the register list, then the start values
    lines.append("  initial begin")
    for signal, members in signals.items():
        width = registers[members[0]]["width"]
        lines.append(f"    if ($bits({net(signal)}) != {width}) "
                     f"$fatal(1, \"ACTIVITY width of {signal} is %0d, expected {width}\", $bits({net(signal)}));")
        if registers[members[0]]["slice"]:
            lines.append(f"    if ($unpacked_dimensions({net(signal)}) != 0) "
                         f"$fatal(1, \"ACTIVITY {signal} is sliced but has an unpacked dimension\");")
    controls = {details[key] for details in gates.values() for key in ("clock", "enable", "scan_enable")}
    controls |= {details[key] for details in macros.values()
                 for key in ("clk0", "csb0", "web0", "read_load", "read_clock")}
    for control in sorted(controls):
        lines.append(f"    if ($bits({net(control)}) != 1) "
                     f"$fatal(1, \"ACTIVITY width of {control} is %0d, expected 1\", $bits({net(control)}));")
    for signal, number in value.items():
        lines.append(f"    last_{number} = {{>>{{{net(signal)}}}}};")
    lines.append(f"    for (int k = 0; k < {len(keys)}; k++) count[k] = 0;")
    lines.append("  end")
    lines.append("")
    lines += body

    # A change after the last falling edge is still counted
    lines.append("  final begin")
    for clock in clocks:
        lines.append(f"    sample_{clock}();")
    for number, key in enumerate(keys):
        lines.append(f"    $display(\"ACTIVITY {key} %0d\", count[{number}]);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {design['bench']['top']} activity_monitor u_activity_monitor ();")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return keys


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        clocks = [clock["port"] for clock in design["clocks"]]
        netlist = Netlist(args.netlist, design["top"])
        registers = find_registers(netlist, clocks)
        gates = find_gates(netlist)
        macros = find_macros(netlist, set(design["macros"]))
        groups, subtrees, owns, behind = aggregates(registers, gates)
        keys = write_monitor(args.monitor, args.scope, design, registers, gates, macros,
                             groups, subtrees, owns, behind)
    except (Fault, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"monitor: {error}", file=sys.stderr)
        return 1

    table = {
        "clocks": clocks,
        "registers": registers,
        "gates": gates,
        "macros": macros,
        "groups": [{"instance": instance, "file": path, "line": line, "registers": members}
                   for (instance, path, line), members in sorted(groups.items())],
        "subtrees": [{"clock": clock, "path": path, "registers": members}
                     for (clock, path), members in sorted(subtrees.items())],
        "owns": [{"clock": clock, "instance": instance, "registers": members}
                 for (clock, instance), members in sorted(owns.items())],
        "behind": behind,
        "keys": keys,
    }
    with open(args.map, "w") as handle:
        json.dump(table, handle, indent=1, sort_keys=True)
    print(f"monitor: {len(registers)} registers, {sum(r['bits'] for r in registers.values())} bits, "
          f"{len(gates)} clock gates, {len(macros)} macros, {len(keys)} counters")
    return 0


if __name__ == "__main__":
    sys.exit(main())

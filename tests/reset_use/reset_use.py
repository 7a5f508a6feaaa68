#!/usr/bin/env python3
# ==============================================================================
# reset_use.py
# Uses of asynchronously asserted resets in madoc_pal
# ==============================================================================

import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$bweqx",
}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}

# Sampled pins and asynchronous pins of each register type
FLOPS = {
    "$dff":    (("D",), ()),
    "$dffe":   (("D", "EN"), ()),
    "$sdff":   (("D", "SRST"), ()),
    "$sdffe":  (("D", "EN", "SRST"), ()),
    "$sdffce": (("D", "EN", "SRST"), ()),
    "$adff":   (("D",), ("ARST",)),
    "$adffe":  (("D", "EN"), ("ARST",)),
    "$aldff":  (("D",), ("AD", "ALOAD")),
    "$aldffe": (("D", "EN"), ("AD", "ALOAD")),
    "$dffsr":  (("D",), ("SET", "CLR")),
    "$dffsre": (("D", "EN"), ("SET", "CLR")),
    "$dlatch": (("D", "EN"), ()),
}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
SRAM_PREFIX = "fakeram_"

KINDS = {"reset", "copy", "stage", "gate", "port", "cleared"}


class CheckError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


def extend(values, width, signed):
    if len(values) >= width:
        return values[:width]
    pad = values[-1] if (signed and values) else 0
    return values + [pad] * (width - len(values))


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return None


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return None


def xor3(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def not3(a):
    return None if a is None else 1 - a


def reduce3(values, function, start):
    result = start
    for value in values:
        result = function(result, value)
    return result


def bool3(values):
    return reduce3(values, or3, 0)


def merge3(values):
    first = values[0]
    return first if all(value == first for value in values) else None


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:

    def __init__(self, build_dir):
        with open(build_dir + "/madoc_pal.json") as handle:
            design = json.load(handle)
        if "madoc_pal" not in design["modules"]:
            raise CheckError("madoc_pal not in the netlist")
        module = design["modules"]["madoc_pal"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]

        self.instances = set()
        self.instance_inputs = self.read_ports(build_dir + "/instance_inputs.txt")
        self.instance_outputs = self.read_ports(build_dir + "/instance_outputs.txt")

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)

        self.input_bits = set()
        for port in self.ports.values():
            if port["direction"] == "input":
                self.input_bits.update(port["bits"])

        self.aliases = defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index, len(net["bits"])))

        self.check_cell_types()
        self.order = self.combinational_order()

    def read_ports(self, path):
        """Ports of instances, listed by Yosys as module$madoc_pal.path/port."""
        ports = set()
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if "$madoc_pal." not in line:
                    continue
                instance, port = line.split("$madoc_pal.", 1)[1].rsplit("/", 1)
                self.instances.add(instance)
                ports.add(instance + "." + port)
        return ports

    def check_cell_types(self):
        unknown = set()
        for cell in self.cells.values():
            kind = cell["type"]
            if kind in COMBINATIONAL or kind in FLOPS or kind == "$scopeinfo":
                continue
            if kind == CLOCK_GATE or kind.startswith(SRAM_PREFIX):
                continue
            unknown.add(kind)
        if unknown:
            raise CheckError("cell types not handled: " + " ".join(sorted(unknown)))

    def combinational_order(self):
        waiting = {}
        users = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] not in COMBINATIONAL:
                continue
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for bit in bits:
                    source = self.driver.get(bit)
                    if source and self.cells[source[0]]["type"] in COMBINATIONAL:
                        users[source[0]].append(name)
                        count += 1
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            raise CheckError("combinational loop through %d cells" % (len(waiting) - len(order)))
        return order

    # --------------------------------------------------------------------------
    # Names
    # --------------------------------------------------------------------------

    def owner(self, name):
        best = ""
        for path in self.instances:
            if name.startswith(path + ".") and len(path) > len(best):
                best = path
        return best

    def bit_name(self, bit, scope=None, indexed=True):
        """Name of a register output, taken where the register is declared."""
        if not isinstance(bit, int):
            return "constant"
        choices = []
        for name, index, width in self.aliases.get(bit, []):
            if name in self.instance_inputs:
                continue
            owner = self.owner(name)
            choices.append((owner != scope, -owner.count("."), name in self.instance_outputs,
                            len(name), name, index, width))
        if not choices:
            return "bit %d" % bit
        choices.sort()
        name, index, width = choices[0][-3:]
        return name if width == 1 or not indexed else "%s[%d]" % (name, index)

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        scope = cell["attributes"].get("scopename")
        return self.bit_name(cell["connections"]["Q"][0], scope, indexed=False)

    def net_bit(self, name):
        net = self.netnames.get(name)
        if net is None:
            raise CheckError("net %s not found" % name)
        if len(net["bits"]) != 1:
            raise CheckError("net %s is %d bits wide, not 1" % (name, len(net["bits"])))
        return net["bits"][0]

    def register_of(self, name):
        """Register cells whose output carries the named net."""
        net = self.netnames.get(name)
        if net is None:
            raise CheckError("net %s not found" % name)
        cells = set()
        for bit in net["bits"]:
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] not in FLOPS:
                raise CheckError("net %s is not driven by a register" % name)
            cells.add(source[0])
        return sorted(cells)

    # --------------------------------------------------------------------------
    # Source masks
    # --------------------------------------------------------------------------

    def source_masks(self, source_bits):
        """For every bit, the sources reached through combinational cells."""
        mask = defaultdict(int)
        for position, bit in enumerate(source_bits):
            mask[bit] |= 1 << position
        for name in self.order:
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            y_bits = connections["Y"]
            width = len(y_bits)
            if kind in BITWISE:
                masks = []
                for pin in ("A", "B"):
                    if pin not in connections:
                        continue
                    values = [mask.get(bit, 0) for bit in connections[pin]]
                    signed = parameter(cell, pin + "_SIGNED")
                    masks.append(extend(values, width, signed))
                for index, bit in enumerate(y_bits):
                    mask[bit] = reduce3([column[index] for column in masks], int.__or__, 0)
            elif kind == "$mux":
                select = mask.get(connections["S"][0], 0)
                for index, bit in enumerate(y_bits):
                    mask[bit] = select | mask.get(connections["A"][index], 0) | mask.get(connections["B"][index], 0)
            elif kind == "$pmux":
                select = reduce3([mask.get(bit, 0) for bit in connections["S"]], int.__or__, 0)
                cases = len(connections["S"])
                for index, bit in enumerate(y_bits):
                    value = select | mask.get(connections["A"][index], 0)
                    for case in range(cases):
                        value |= mask.get(connections["B"][case * width + index], 0)
                    mask[bit] = value
            else:
                value = 0
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] == "input":
                        for bit in bits:
                            value |= mask.get(bit, 0)
                for bit in y_bits:
                    mask[bit] = value
        return mask

    # --------------------------------------------------------------------------
    # Three-valued evaluation
    # --------------------------------------------------------------------------

    def evaluate(self, targets, assumed):
        """Values of the target bits with the assumed bits fixed, None if unknown."""
        memo = {}
        stack = list(targets)
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            if not isinstance(bit, int):
                memo[bit] = {"0": 0, "1": 1}.get(bit)
                stack.pop()
                continue
            if bit in assumed:
                memo[bit] = assumed[bit]
                stack.pop()
                continue
            source = self.driver.get(bit)
            cell = self.cells[source[0]] if source else None
            if cell is None or not self.can_evaluate(cell):
                memo[bit] = None
                stack.pop()
                continue
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits]
            missing = [b for b in inputs if b not in memo]
            if missing:
                stack.extend(missing)
                continue
            for out, value in zip(cell["connections"]["Y"], self.evaluate_cell(cell, memo)):
                memo[out] = value
            stack.pop()
        return [memo[bit] for bit in targets]

    @staticmethod
    def can_evaluate(cell):
        return cell["type"] in BITWISE or cell["type"] in {
            "$mux", "$pmux", "$eq", "$ne", "$logic_not", "$logic_and", "$logic_or",
            "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor"}

    @staticmethod
    def evaluate_cell(cell, memo):
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections["Y"])

        def operand(pin, size):
            values = [memo[bit] for bit in connections[pin]]
            return extend(values, size, parameter(cell, pin + "_SIGNED"))

        def result(value):
            return [value] + [0] * (width - 1)

        if kind in ("$not", "$pos"):
            values = operand("A", width)
            return [not3(v) for v in values] if kind == "$not" else values
        if kind in ("$and", "$or", "$xor", "$xnor"):
            function = {"$and": and3, "$or": or3, "$xor": xor3, "$xnor": lambda a, b: not3(xor3(a, b))}[kind]
            return [function(a, b) for a, b in zip(operand("A", width), operand("B", width))]
        if kind == "$mux":
            select = memo[connections["S"][0]]
            a_values = [memo[bit] for bit in connections["A"]]
            b_values = [memo[bit] for bit in connections["B"]]
            if select == 0:
                return a_values
            if select == 1:
                return b_values
            return [merge3([a, b]) for a, b in zip(a_values, b_values)]
        if kind == "$pmux":
            selects = [memo[bit] for bit in connections["S"]]
            a_values = [memo[bit] for bit in connections["A"]]
            cases = [[memo[bit] for bit in connections["B"][k * width:(k + 1) * width]] for k in range(len(selects))]
            if all(s == 0 for s in selects):
                return a_values
            chosen = [k for k, s in enumerate(selects) if s == 1]
            if len(chosen) == 1 and all(s is not None for s in selects):
                return cases[chosen[0]]
            possible = [cases[k] for k, s in enumerate(selects) if s != 0]
            if not any(s == 1 for s in selects):
                possible.append(a_values)
            return [merge3([case[index] for case in possible]) for index in range(width)]
        if kind in ("$eq", "$ne"):
            size = max(len(connections["A"]), len(connections["B"]))
            pairs = list(zip(operand("A", size), operand("B", size)))
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                equal = None
            return result(equal if kind == "$eq" else not3(equal))
        a_values = [memo[bit] for bit in connections["A"]]
        if kind == "$logic_not":
            return result(not3(bool3(a_values)))
        if kind in ("$logic_and", "$logic_or"):
            b_values = [memo[bit] for bit in connections["B"]]
            function = and3 if kind == "$logic_and" else or3
            return result(function(bool3(a_values), bool3(b_values)))
        if kind == "$reduce_and":
            return result(reduce3(a_values, and3, 1))
        if kind in ("$reduce_or", "$reduce_bool"):
            return result(bool3(a_values))
        parity = reduce3(a_values, xor3, 0)
        return result(parity if kind == "$reduce_xor" else not3(parity))

    # --------------------------------------------------------------------------
    # Register behaviour under an asserted source
    # --------------------------------------------------------------------------

    def active(self, cell, pin, assumed):
        polarity = parameter(cell, pin + "_POLARITY", 1)
        values = self.evaluate(cell["connections"][pin], assumed)
        return all(value == polarity for value in values)

    def constant(self, cell, pin, assumed):
        return all(value is not None for value in self.evaluate(cell["connections"][pin], assumed))

    def cleared(self, cell, assumed):
        """True if the next state is fixed while the source is asserted."""
        kind = cell["type"]
        enabled = "EN" not in cell["connections"] or self.active(cell, "EN", assumed)
        if kind in ("$sdff", "$sdffe") and self.active(cell, "SRST", assumed):
            return True
        if kind in ("$adff", "$adffe") and self.active(cell, "ARST", assumed):
            return True
        if kind == "$sdffce" and enabled and self.active(cell, "SRST", assumed):
            return True
        # A reset whose other branch is also a constant is left as logic on D
        return kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce") and enabled \
            and self.constant(cell, "D", assumed)

    def clock_path(self, cell):
        """Clock gates ahead of a register and the clock port behind them."""
        gates = []
        bit = cell["connections"]["CLK"][0]
        while bit not in self.input_bits:
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] != CLOCK_GATE:
                return gates, None
            gates.append(source[0])
            bit = self.cells[source[0]]["connections"]["CLK"][0]
        return gates, self.port_of(bit)

    def port_of(self, bit):
        for name, port in self.ports.items():
            if bit in port["bits"]:
                return name
        return None


def gate_name(cell_name):
    return cell_name[:-len(".u_icg")] if cell_name.endswith(".u_icg") else cell_name


# ==============================================================================
# Check
# ==============================================================================

class Check:

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.failures = []
        self.listing = []
        self.sources = table.get("source", [])
        self.entries = table.get("allowed", [])
        self.clears = table.get("clear", [])
        self.cones = table.get("cone", [])
        if not self.sources:
            raise CheckError("no sources in the table")

    def fail(self, text):
        self.failures.append(text)
        print("FAIL  " + text)

    # --------------------------------------------------------------------------
    # Sources and table
    # --------------------------------------------------------------------------

    def resolve_sources(self):
        self.source_bits = []
        self.found = []
        for source in self.sources:
            name = source["net"]
            try:
                bit = self.netlist.net_bit(name)
            except CheckError as error:
                self.fail("source " + str(error))
                continue
            driver = self.netlist.driver.get(bit)
            is_register = driver and self.netlist.cells[driver[0]]["type"] in FLOPS
            if not is_register and bit not in self.netlist.input_bits:
                self.fail("source %s is neither a register nor an input port" % name)
                continue
            self.source_bits.append(bit)
            self.found.append(source)

    def source_of(self, entry):
        return next(source for source in self.sources if source["net"] == entry["source"])

    def check_table(self):
        names = {source["net"] for source in self.sources}
        copies = defaultdict(int)
        for entry in self.entries:
            label = "%s %s %s" % (entry.get("source"), entry.get("kind"), entry.get("sink"))
            if entry.get("source") not in names:
                raise CheckError("table entry %s: source not declared" % label)
            if entry.get("kind") in ("copy", "reset") and "clock" not in self.source_of(entry):
                raise CheckError("table entry %s: the source has no clock" % label)
            if entry.get("kind") not in KINDS:
                raise CheckError("table entry %s: unknown kind" % label)
            if not entry.get("reason", "").strip():
                raise CheckError("table entry %s: no reason given" % label)
            if isinstance(entry.get("sink"), str):
                entry["sink"] = [entry["sink"]]
            if not entry.get("sink"):
                raise CheckError("table entry %s: no sink given" % label)
            if entry["kind"] == "copy":
                copies[entry["source"]] += 1
                if len(entry["sink"]) != 1 or any(c in entry["sink"][0] for c in "*?["):
                    raise CheckError("table entry %s: a copy names exactly one register" % label)
        # Entries that name their sinks are tried ahead of those with patterns
        self.ordered_entries = sorted(enumerate(self.entries), key=lambda item: any(
            c in pattern for pattern in item[1]["sink"] for c in "*?["))
        for source, count in copies.items():
            if count > 1:
                raise CheckError("%s has %d registered copies, one is allowed" % (source, count))
        for item in self.sources + self.clears + self.cones:
            if not item.get("reason", "").strip():
                raise CheckError("table item %s: no reason given" % item.get("net"))

    # --------------------------------------------------------------------------
    # Uses
    # --------------------------------------------------------------------------

    def collect_uses(self):
        """Sampled pins that each source reaches, keyed by source and sink."""
        netlist = self.netlist
        mask = netlist.source_masks(self.source_bits)
        uses = defaultdict(lambda: {"pins": set(), "cells": set()})

        def note(bits, position_sink, pin, cell_name):
            value = 0
            for bit in bits:
                value |= mask.get(bit, 0)
            for position in range(len(self.source_bits)):
                if value >> position & 1:
                    use = uses[(position,) + position_sink]
                    use["pins"].add(pin)
                    if cell_name:
                        use["cells"].add(cell_name)

        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOPS:
                sink = ("register", netlist.register_name(name))
                for pin in FLOPS[kind][0] + ("CLK",):
                    if pin in connections:
                        note(connections[pin], sink, pin, name)
                for pin in FLOPS[kind][1]:
                    for position, bit in enumerate(self.source_bits):
                        if mask.get(connections[pin][0], 0) >> position & 1:
                            self.listing.append("%-20s %-8s %-8s %s (%s)" % (
                                self.found[position]["net"], "clear", "register", sink[1], pin))
            elif kind == CLOCK_GATE:
                sink = ("gate", gate_name(name))
                for pin in ("ENA", "SE", "CLK"):
                    note(connections[pin], sink, pin, name)
            elif kind.startswith(SRAM_PREFIX):
                sink = ("sram", name)
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] == "input":
                        note(bits, sink, pin, name)
        for port, data in netlist.ports.items():
            if data["direction"] == "output":
                note(data["bits"], ("port", port), "port", None)
        return uses

    def allowed(self, entry, position, sink_type, named, use):
        """True if the entry covers the use. A reason is returned on a near miss."""
        netlist = self.netlist
        kind = entry["kind"]
        source_bit = self.source_bits[position]
        pins = use["pins"]
        if "CLK" in pins:
            return False, "clock pin"
        if kind == "port":
            return sink_type == "port", None
        if kind == "gate":
            if sink_type != "gate" or pins != {"ENA"}:
                return False, None
            assumed = {source_bit: self.found[position]["asserted"]}
            (cell_name,) = use["cells"]
            if netlist.evaluate(netlist.cells[cell_name]["connections"]["ENA"], assumed) != [1]:
                return False, "gate not opened by the source"
            return True, None
        if sink_type != "register":
            return False, None
        cells = [netlist.cells[name] for name in use["cells"]]
        clock = self.found[position].get("clock")
        for cell in cells:
            root = netlist.clock_path(cell)[1]
            if kind in ("copy", "reset") and root != clock:
                return False, "clocked by %s, not %s" % (root or "an untraced clock", clock)
        if kind == "copy":
            return len(cells) == 1 and len(cells[0]["connections"]["Q"]) == 1, None
        if kind == "stage":
            return pins == {"D"} and all(cell["connections"]["D"] == [source_bit] for cell in cells), None
        if kind == "cleared":
            source_cell = netlist.cells[netlist.driver[source_bit][0]]
            clear = source_cell["connections"].get("ARST")
            return clear is not None and all(cell["connections"].get("ARST") == clear for cell in cells), None
        assumed = {source_bit: self.found[position]["asserted"]}
        for cell in cells:
            # A register that only copies a reset can carry it beyond the reset
            if not named and self.is_copy(cell, self.found[position]["net"]):
                return False, "a registered copy, which needs an entry of its own"
            if not netlist.cleared(cell, assumed):
                return False, "not cleared while the source is asserted"
            for gate in netlist.clock_path(cell)[0]:
                if netlist.evaluate(netlist.cells[gate]["connections"]["ENA"], assumed) != [1]:
                    return False, "clock gate %s stays shut in reset" % gate_name(gate)
        return True, None

    def check_uses(self):
        uses = self.collect_uses()
        matched = defaultdict(int)
        counts = defaultdict(int)
        uncovered = defaultdict(int)
        for (position, sink_type, sink_name), use in sorted(uses.items()):
            source = self.found[position]["net"]
            hint = None
            covered = False
            for number, entry in self.ordered_entries:
                if entry["source"] != source:
                    continue
                patterns = [p for p in entry["sink"] if fnmatch.fnmatchcase(sink_name, p)]
                if not patterns:
                    continue
                named = sink_name in entry["sink"]
                ok, reason = self.allowed(entry, position, sink_type, named, use)
                if ok:
                    for pattern in patterns:
                        matched[(number, pattern)] += 1
                    covered = True
                    pins = ",".join(sorted(use["pins"]))
                    self.listing.append("%-20s %-8s %-8s %s (%s)" % (source, entry["kind"], sink_type, sink_name, pins))
                    break
                hint = hint or reason
            counts[source] += 1
            if not covered:
                # Sinks that differ only in an index are reported once
                group = re.sub(r"\[\d+\]", "[*]", sink_name)
                pins = ",".join(sorted(use["pins"]))
                uncovered[(source, sink_type, group, pins, hint)] += 1
        for (source, sink_type, group, pins, hint), count in uncovered.items():
            text = "%s %s (%s) samples %s" % (sink_type, group, pins, source)
            if hint:
                text += ", " + hint
            if count > 1:
                text += ", %d sinks" % count
            self.fail(text)

        print()
        print("%-20s %-8s %-36s %s" % ("Source", "Kind", "Sink", "Uses"))
        for number, entry in enumerate(self.entries):
            for pattern in entry["sink"]:
                count = matched[(number, pattern)]
                print("%-20s %-8s %-36s %d" % (entry["source"], entry["kind"], pattern, count))
                if count == 0:
                    self.fail("allowed use %s %s %s matches nothing" % (entry["source"], entry["kind"], pattern))
        print()
        for source in self.found:
            print("%-20s %d sinks" % (source["net"], counts[source["net"]]))

    # --------------------------------------------------------------------------
    # Structure
    # --------------------------------------------------------------------------

    def check_clears(self):
        netlist = self.netlist
        for clear in self.clears:
            label = clear.get("finding", "clear")
            try:
                expected = netlist.net_bit(clear["net"])
                for register in clear["registers"]:
                    for cell_name in netlist.register_of(register):
                        pin = netlist.cells[cell_name]["connections"].get("ARST")
                        if pin != [expected]:
                            found = netlist.bit_name(pin[0]) if pin else "no asynchronous clear"
                            self.fail("%s: %s is cleared from %s, not %s" % (label, register, found, clear["net"]))
                            break
                    else:
                        print("pass  %s: %s cleared from %s" % (label, register, clear["net"]))
            except CheckError as error:
                self.fail("%s: %s" % (label, error))

    def check_cones(self):
        netlist = self.netlist
        for cone in self.cones:
            label = cone.get("finding", "cone")
            try:
                bit = netlist.net_bit(cone["net"])
            except CheckError as error:
                self.fail("%s: %s" % (label, error))
                continue
            sources, registers, _ = self.walk_cone([bit])
            if sources:
                self.fail("%s: %s takes %s directly" % (label, cone["net"], ", ".join(sorted(sources))))
            if "through" not in cone:
                if not sources:
                    print("pass  %s: %s takes no reset or cleared flag" % (label, cone["net"]))
                continue
            try:
                through = set(netlist.register_of(cone["through"]))
            except CheckError as error:
                self.fail("%s: %s" % (label, error))
                continue
            if not through & registers:
                self.fail("%s: %s does not take %s" % (label, cone["net"], cone["through"]))
            elif not sources:
                print("pass  %s: %s takes the resets through %s only" % (label, cone["net"], cone["through"]))

    def walk_cone(self, bits):
        """Sources, registers and other leaves that reach bits through logic."""
        netlist = self.netlist
        sources = set()
        registers = set()
        others = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.source_bits:
                sources.add(self.found[self.source_bits.index(bit)]["net"])
                continue
            driver = netlist.driver.get(bit)
            if driver is None:
                if isinstance(bit, int):
                    others.add(bit)
                continue
            cell = netlist.cells[driver[0]]
            if cell["type"] not in COMBINATIONAL:
                registers.add(driver[0])
                others.add(bit)
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        return sources, registers, others

    def is_copy(self, cell, source):
        """True if the register's data is the source, or it with other sources."""
        bits = [bit for pin in ("D", "EN") for bit in cell["connections"].get(pin, [])]
        sources, _, others = self.walk_cone(bits)
        return source in sources and not others


def main():
    if len(sys.argv) != 3:
        print("usage: reset_use.py BUILD_DIR TABLE.toml")
        return 2
    build_dir = sys.argv[1]
    try:
        with open(sys.argv[2], "rb") as handle:
            table = tomllib.load(handle)
        netlist = Netlist(build_dir)
        check = Check(netlist, table)
        check.check_table()
        check.resolve_sources()
        check.check_uses()
        with open(build_dir + "/uses.txt", "w") as handle:
            handle.write("\n".join(check.listing) + "\n")
        print()
        check.check_clears()
        check.check_cones()
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        return 1
    print()
    if check.failures:
        print("reset_use: %d failures" % len(check.failures))
        return 1
    print("reset_use: 0 failures")
    return 0


if __name__ == "__main__":
    sys.exit(main())

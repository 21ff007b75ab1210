#!/usr/bin/env python3
"""Scan chains of the chip netlist"""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_IN = ["tdc0_d[0]", "tdc0_d[1]", "tdc1_d[0]", "tdc1_d[1]", "tdc2_d[0]", "tdc2_d[1]", "tdc3_d[0]", "tdc3_d[1]"]
SCAN_OUT = [f"rec_d[{index}]" for index in range(8)]

INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances as name: (cell, {pin: net})"""
    text = path.read_text()
    start = text.index("module ")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(body)})
    return instances


BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# Repair buffers a chain's long wires every 400 um, so a link between two flops or from the
# last flop to the output multiplexer can pass dozens of buffers
MAX_BUFFERS = 64


def links(instances, loads, net, depth=0):
    """Scan inputs and output multiplexers that a net reaches through buffers and inverters"""
    found = []
    for name, pin in loads[net]:
        cell, pins = instances[name]
        if pin == "SCD":
            found.append(("flop", name, pin, 0))
        elif pin == "A1" and cell.startswith("sg13g2_mux2") and "scan_out_mux" in name:
            found.append(("mux", name, pin, 0))
        elif pin == "A" and BUFFER.match(cell) and depth < MAX_BUFFERS:
            flipped = int(cell.startswith("sg13g2_inv"))
            output = pins.get("X") or pins.get("Y")
            found += [(kind, n, p, f ^ flipped) for kind, n, p, f in links(instances, loads, output, depth + 1)]
    return found


def through_buffers(instances, loads, net, target):
    """The net after the buffers and inverters between a multiplexer and its pad"""
    flipped = 0
    for _ in range(MAX_BUFFERS):
        if net == target:
            break
        stage = [name for name, pin in loads[net] if pin == "A" and BUFFER.match(instances[name][0])]
        if len(stage) != 1:
            break
        cell, pins = instances[stage[0]]
        flipped ^= int(cell.startswith("sg13g2_inv"))
        net = pins.get("X") or pins.get("Y")
    return net, flipped


# Pads held during a capture, in the bit order of the capture input pattern
CAPTURE_INPUTS = ([f"tdc{port}_d[{bit}]" for port in range(4) for bit in range(6)]
                  + [f"tdc{port}_frame" for port in range(4)] + ["spi_sck", "spi_cs_n", "spi_mosi", "tdi", "tms"])
CAPTURE_OUTPUTS = [f"rec_d[{bit}]" for bit in range(16)] + ["rec_frame", "spi_miso"]
CAPTURE_CLOCKS = ["clk_core", "clk_bunch"]
STILL_INPUTS = {"clk_core": 0, "clk_bunch": 0, "tck": 0, "rst_n": 1, "test_mode": 1}

# Pad levels while the chains shift, as the testbench holds them
SHIFT_INPUTS = {**{port: 0 for port in CAPTURE_INPUTS}, "spi_cs_n": 1, "tms": 1, "scan_en": 1}

# Unknown, in the three-valued evaluation
X = 2


class CaptureError(Exception):
    pass


LIBERTY_GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]")


def compile_function(text):
    """A Liberty function as its input names and a Python function of a name: value dictionary"""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CaptureError(f"cannot read the Liberty function {text!r}")
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 ^ {primary()})"
        if token == "(":
            result = either()
            if take() != ")":
                raise CaptureError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            result = token
        elif token[0].isalpha() or token[0] == "_":
            names.add(token)
            result = f"v[{token!r}]"
        else:
            raise CaptureError(f"cannot read the Liberty function {text!r}")
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    body = either()
    if position != len(tokens):
        raise CaptureError(f"cannot read the Liberty function {text!r}")
    return sorted(names), eval(f"lambda v: {body}")


class Function:
    """A cell function in three values, exact where inputs are unknown"""

    def __init__(self, text):
        self.names, self.python = compile_function(text)
        self.cache = {}

    def __call__(self, values):
        key = tuple(values)
        if key not in self.cache:
            unknown = [index for index, value in enumerate(key) if value == X]
            results = set()
            for choice in range(1 << len(unknown)):
                filled = list(key)
                for place, index in enumerate(unknown):
                    filled[index] = (choice >> place) & 1
                results.add(self.python(dict(zip(self.names, filled))) & 1)
            self.cache[key] = results.pop() if len(results) == 1 else X
        return self.cache[key]


def read_liberty(path, wanted):
    """Output functions, flop behaviour and clock gating of the wanted cells"""
    cells = {}
    stack = []
    cell = None
    pin = None
    for line in path.read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        group = LIBERTY_GROUP.search(line) or (re.search(r"(\w+)\s*\((.*)\)\s*\{", line) if "{" in line else None)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"outputs": {}, "ff": None, "gate": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = {"name": name}
            elif cell is not None and kind == "ff" and len(stack) == 3:
                cell["ff"] = {}
        elif cell is not None:
            attribute = LIBERTY_ATTRIBUTE.search(line)
            if attribute:
                key, value = attribute.groups()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                    pin[key] = value
                elif len(stack) == 3 and stack[-1] == "ff":
                    cell["ff"][key] = value
        for _ in range(line.count("}")):
            if stack.pop() == "pin" and len(stack) == 2 and cell is not None:
                if pin.get("direction") == "output" and "function" in pin:
                    cell["outputs"][pin["name"]] = pin["function"]
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CaptureError(f"cells missing from {path.name}: {', '.join(missing)}")
    return cells


class Design:
    """The chip netlist as combinational cells between pads, flops, clock gates and macros"""

    def __init__(self, instances, liberty):
        pad_ring = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
        used = {cell for cell, _ in instances.values() if cell.startswith("sg13g2_") and not cell.startswith(pad_ring)}
        library = read_liberty(liberty, used)
        self.input_net = {}
        self.output_net = {}
        self.flops = {}
        self.gates = {}
        self.open_gates = {}
        logic = []
        driver = {}

        # Leave the spare cells out: their inputs and clock pins are tied low and their
        # outputs are open, so they take no part in a capture
        spares = {name for name in instances if name.lstrip("\\").startswith("spare_")}
        print(f"scan_chains: {len(spares)} spare cells left out of the capture model, "
              f"{sum(1 for name in spares if library.get(instances[name][0], {}).get('ff'))} of them flops")
        for name, (cell, pins) in instances.items():
            if name in spares:
                continue
            if cell == "sg13g2_IOPadIn":
                self.input_net[pins["pad"]] = pins["p2c"]
            elif cell.startswith("sg13g2_IOPadOut"):
                self.output_net[pins["pad"]] = pins["c2p"]
            elif cell in library and library[cell]["gate"]:
                if library[cell]["gate"] != "latch_posedge_precontrol":
                    raise CaptureError(f"{name}: clock gate of kind {library[cell]['gate']}")
                self.gates[name] = pins
            elif cell in library and library[cell]["ff"]:
                behaviour = library[cell]["ff"]
                if behaviour.get("clocked_on") != "CLK" or "preset" in behaviour or "clear" not in behaviour:
                    raise CaptureError(f"{name}: {cell} is not a rising-edge flop with a clear")
                self.flops[name] = {"pins": pins, "next": Function(behaviour["next_state"]),
                                    "clear": Function(behaviour["clear"])}
            elif cell in library:
                for pin, text in library[cell]["outputs"].items():
                    if pins.get(pin):
                        function = Function(text)
                        driver[pins[pin]] = len(logic)
                        logic.append((pins[pin], function, [pins.get(name, "") for name in function.names]))

        # order the cells from inputs to outputs
        waiting = []
        users = defaultdict(list)
        ready = []
        for index, (_, _, inputs) in enumerate(logic):
            waiting.append(sum(1 for net in inputs if net in driver))
            for net in inputs:
                if net in driver:
                    users[net].append(index)
            if waiting[-1] == 0:
                ready.append(index)
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(logic[index])
            for user in users[logic[index][0]]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(logic):
            raise CaptureError(f"{len(logic) - len(self.order)} cells lie on combinational loops")

        # trace each flop's clock to its pad through buffers, inverters and clock gates
        gate_of_output = {pins["GCLK"]: name for name, pins in self.gates.items()}
        port_of_net = {net: port for port, net in self.input_net.items()}
        for name, flop in self.flops.items():
            net = flop["pins"].get("CLK")
            flop["gates"] = []
            inverted = 0
            for _ in range(8 * MAX_BUFFERS):
                if net in gate_of_output:
                    flop["gates"].append(gate_of_output[net])
                    net = self.gates[gate_of_output[net]]["CLK"]
                elif net in driver and len(logic[driver[net]][2]) == 1:
                    _, function, inputs = logic[driver[net]]
                    inverted ^= function([0])
                    net = inputs[0]
                else:
                    break
            flop["root"] = port_of_net.get(net)
            if flop["root"] is None:
                raise CaptureError(f"{name}: clock net {net} does not come from a pad")
            if flop["root"] in CAPTURE_CLOCKS and inverted:
                raise CaptureError(f"{name}: clock from {flop['root']} is inverted")
        print(f"scan_chains: {len(self.order)} combinational cells, {len(self.flops)} flops, "
              f"{len(self.gates)} clock gates, evaluated from {liberty.name}")

        # Report the nets that stay unknown, which should be the SRAM read data alone
        known = set(driver) | set(self.input_net.values()) | {flop["pins"]["Q"] for flop in self.flops.values()}
        known |= {pins["GCLK"] for pins in self.gates.values()}
        read = {net for _, _, inputs in logic for net in inputs}
        read |= {flop["pins"].get(pin, "") for flop in self.flops.values() for pin in ("D", "SCD", "SCE", "RESET_B")}
        read |= {pins.get(pin, "") for pins in self.gates.values() for pin in ("GATE", "SCE")}
        undriven = sorted(read - known - {""})
        print(f"scan_chains: {len(undriven)} nets without a driver are taken as unknown, "
              f"for example {', '.join(undriven[:: max(1, len(undriven) // 4)][:4])}")

    def evaluate(self, levels, state):
        """Net values for the pad levels and flop contents given; nets without a driver are unknown"""
        values = defaultdict(lambda: X)
        for port, level in levels.items():
            values[self.input_net[port]] = level
        for name, value in state.items():
            values[self.flops[name]["pins"]["Q"]] = value

        # Clock gate outputs are low while the clocks are low
        for pins in self.gates.values():
            values[pins["GCLK"]] = 0
        for net, function, inputs in self.order:
            values[net] = function([values[input_net] for input_net in inputs])
        return values

    def capture(self, levels, state, clock):
        """Flop contents after one pulse of the clock, and the output levels before it"""
        values = self.evaluate(levels, state)
        captured = {}
        self.open_gates = {}
        for name, flop in self.flops.items():
            pins = flop["pins"]
            if flop["clear"]([values[pins.get(pin, "")] for pin in flop["clear"].names]) != 0:
                raise CaptureError(f"{name}: reset not held off during the capture")
            old = state[name]
            if flop["root"] != clock:
                captured[name] = old
                continue
            enable = 1
            for gate in flop["gates"]:
                gate_pins = self.gates[gate]
                inputs = (values[gate_pins["GATE"]], values[gate_pins["SCE"]])
                level = 1 if 1 in inputs else (0 if inputs == (0, 0) else X)
                enable = 0 if 0 in (enable, level) else (1 if enable == level == 1 else X)
            self.open_gates[name] = enable
            new = flop["next"]([values[pins.get(pin, "")] for pin in flop["next"].names])
            if enable == 0:
                new = old
            elif enable == X and new != old:
                new = X
            captured[name] = new
        outputs = [values[self.output_net[port]] for port in CAPTURE_OUTPUTS]
        return captured, outputs


def write_capture(instances, chains, liberty, folder, patterns, seed):
    """Patterns for load, one capture pulse and unload, with the unload predicted from the library"""
    design = Design(instances, liberty)
    generator = random.Random(seed)
    chained = {name for flops, _ in chains for name, _ in flops}
    shift = max(len(flops) for flops, _ in chains)

    # Flops outside the chains must be on a clock that stays low, so they keep their reset value
    fixed = {}
    for name, flop in design.flops.items():
        if name not in chained:
            if flop["root"] in CAPTURE_CLOCKS:
                raise CaptureError(f"{name} is on {flop['root']} but in no chain")
            fixed[name] = 0
    print(f"scan_chains: {len(chained)} flops in chains, {len(fixed)} outside on "
          f"{', '.join(sorted({design.flops[name]['root'] for name in fixed}))} at their reset value")

    # Draw the contents, and the shift bits that load them
    states = []
    loads = []
    for pattern in range(patterns + 1):
        state = dict(fixed)
        bits = []
        for flops, _ in chains:
            stream = [generator.getrandbits(1) for _ in range(shift)]
            for position, (name, inverted) in enumerate(flops):
                state[name] = generator.getrandbits(1)
                stream[shift - 1 - position] = state[name] ^ inverted
            bits.append(stream)
        states.append(state)
        loads.append(bits)

    # Capture, and expect each flop's new value at the output pad after its shifts
    unloads = []
    input_rows = []
    output_rows = []
    clock_rows = []
    for pattern in range(patterns):
        clock = CAPTURE_CLOCKS[pattern % len(CAPTURE_CLOCKS)]
        held = {port: generator.getrandbits(1) for port in CAPTURE_INPUTS}
        levels = {**STILL_INPUTS, "scan_en": 0, **held}
        captured, outputs = design.capture(levels, states[pattern], clock)

        # Resets must stay off after the capture, with the chains shifting again
        shifting = {**STILL_INPUTS, **SHIFT_INPUTS}
        for port in SCAN_IN:
            shifting[port] = X
        values = design.evaluate(shifting, captured)
        for name, flop in design.flops.items():
            if flop["clear"]([values[flop["pins"].get(pin, "")] for pin in flop["clear"].names]) != 0:
                raise CaptureError(f"{name}: reset not held off after the capture")

        bits = []
        pulsed = opened = known = changed = 0
        for chain, (flops, total) in enumerate(chains):
            stream = []
            for cycle in range(shift):
                if cycle < len(flops):
                    name, inverted = flops[len(flops) - 1 - cycle]
                    value = captured[name]
                    stream.append(X if value == X else value ^ inverted ^ total)
                else:
                    stream.append(loads[pattern + 1][chain][cycle - len(flops)] ^ total)
            bits.append(stream)
            for name, _ in flops:
                if design.flops[name]["root"] == clock:
                    pulsed += 1
                    opened += design.open_gates.get(name, 0) == 1
                    known += captured[name] != X
                    changed += captured[name] != X and captured[name] != states[pattern][name]
        unloads.append(bits)
        input_rows.append("".join(str(held[port]) for port in reversed(CAPTURE_INPUTS)))
        output_rows.append("".join("x" if value == X else str(value) for value in reversed(outputs)))
        clock_rows.append("01" if clock == "clk_core" else "10")
        print(f"scan_chains: pattern {pattern} pulses {clock}: {pulsed} flops on it, {opened} with their clock gates open, "
              f"{known} predicted, {pulsed - known} unknown, {changed} to change; "
              f"{sum(1 for value in outputs if value != X)} of {len(outputs)} outputs predicted")

    # Write one line per shift cycle, chain 7 first
    def rows(blocks):
        return "".join("".join("x" if block[chain][cycle] == X else str(block[chain][cycle])
                               for chain in reversed(range(len(chains)))) + "\n"
                       for block in blocks for cycle in range(shift))

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "load.mem").write_text(rows(loads))
    (folder / "unload.mem").write_text(rows(unloads))
    (folder / "capture_inputs.mem").write_text("\n".join(input_rows) + "\n")
    (folder / "capture_outputs.mem").write_text("\n".join(output_rows) + "\n")
    (folder / "capture_clocks.mem").write_text("\n".join(clock_rows) + "\n")
    print(f"scan_chains: wrote {patterns} capture patterns of {shift} shift cycles into {folder}")
    return [f"+patterns={patterns}", f"+shift_cycles={shift}", f"+pattern_folder={folder}"]


def main():
    parser = argparse.ArgumentParser(description="trace the eight scan chains from their input pads to their output pads")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the chain lengths and polarities as simulator plusargs")
    parser.add_argument("--capture", metavar="FOLDER", help="write load, capture and unload patterns into FOLDER")
    parser.add_argument("--liberty", help="cell library whose functions predict the capture")
    parser.add_argument("--patterns", type=int, default=4, help="capture patterns, alternating clk_core and clk_bunch")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}")
    instances = read_netlist(Path(arguments.netlist))
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    pad_of_port = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pad_of_port[pins["pad"]] = name
    print(f"scan_chains: {len(instances)} instances")

    problems = 0
    plusargs = []
    chains = []
    for chain, (port_in, port_out) in enumerate(zip(SCAN_IN, SCAN_OUT)):
        out_pad = instances[pad_of_port[port_out]][1]["c2p"]
        net = instances[pad_of_port[port_in]][1]["p2c"]
        inverted = 0
        length = 0
        clocks = set()
        flops = []
        # Follow the chain through scan inputs, buffers and inverters to the output multiplexer
        while True:
            found = links(instances, loads, net)
            if len(found) != 1:
                where = ", ".join(f"{name}/{pin}" for _, name, pin, _ in found) or "nothing"
                print(f"scan_chains: FAIL chain {chain} after {length} flops: net {net} leads to {where}")
                problems += 1
                break
            kind, name, pin, flipped = found[0]
            inverted ^= flipped
            pins = instances[name][1]
            if kind == "flop":
                length += 1
                flops.append((name, inverted))
                clocks.add(pins.get("CLK"))
                net = pins.get("Q")
                continue
            net, flipped = through_buffers(instances, loads, pins.get("X"), out_pad)
            inverted ^= flipped
            if net != out_pad:
                print(f"scan_chains: FAIL chain {chain} ends in {name}, which does not drive {port_out}")
                problems += 1
            break
        print(f"scan_chains: chain {chain} {port_in} -> {port_out}: {length} flops, "
              f"{'inverted' if inverted else 'not inverted'}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
        chains.append((flops, inverted))

    if problems:
        print(f"scan_chains: FAIL {problems} chains could not be traced")
        return 1
    if arguments.capture:
        if not arguments.liberty:
            print("scan_chains: FAIL --capture needs --liberty")
            return 1
        try:
            plusargs += write_capture(instances, chains, Path(arguments.liberty), Path(arguments.capture),
                                      arguments.patterns, arguments.seed)
        except (CaptureError, OSError) as error:
            print(f"scan_chains: FAIL {error}")
            return 1
    if arguments.plusargs:
        Path(arguments.plusargs).write_text(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# reset_crossings.py : registers loaded under a reset that leaves them alone
# ============================================================================
import argparse
import fnmatch
import json
import pathlib
import subprocess
import sys


class CheckError(Exception):
    pass


# The kit's liberty gives its clock gate no function that Yosys reads, so it
# gets a model with the same latch and gate.
CELL_MODELS = """\
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
"""

FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
}
LATCHES = {"$dlatch": (), "$adlatch": ("ARST",), "$dlatchsr": ("SET", "CLR")}
SILENT = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}

# Output bit i depends only on bit i of these inputs (and all of S).
BITWISE = {"$buf", "$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux", "$pmux"}
WHOLE = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$bmux", "$demux", "$lut", "$sop", "$concat", "$slice", "$tribuf", "$bweqx",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_TBUF_",
}


def split_list(text):
    return [item for item in text.split(",") if item]


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path)
    parser.add_argument("--top")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--cells", type=pathlib.Path)
    parser.add_argument("--macro-lib", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--domain", action="append", default=[], required=True)
    parser.add_argument("--static", action="append", default=[])
    parser.add_argument("--waive", action="append", default=[])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    return parser.parse_args()


# ============================================================================
# Netlist
# ============================================================================

def elaborate(arguments):
    top = arguments.top
    files = list(arguments.files)
    if arguments.design is not None:
        if not arguments.design.is_file():
            raise CheckError(f"no design file {arguments.design}")
        design = json.loads(arguments.design.read_text())
        top = top or design["top"]
        files += [pathlib.Path(name) for name in design["files"]]
    if not top or not files:
        raise CheckError("a top and its RTL files are needed (--design, or --top and files)")
    for path in files + arguments.macro_lib + ([arguments.cells] if arguments.cells else []):
        if not path.is_file():
            raise CheckError(f"no file {path}")

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    script = []
    for library in arguments.macro_lib:
        script.append(f"read_liberty -lib {library.resolve()}")
    if arguments.cells:
        models = out / "cell_models.sv"
        models.write_text(CELL_MODELS)
        files = [models] + files
        script.append(f"read_liberty -ignore_miss_func {arguments.cells.resolve()}")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in arguments.blackbox)
    rtl = " ".join(str(path.resolve()) for path in files)
    script += [
        f"read_slang --top {top} {blackboxes} {rtl}",
        f"hierarchy -check -top {top}",
        "proc",
        # Wires that a process assigns are marked before flattening, so that a
        # register is reported by its own name and not by a port alias.
        "setattr -set register_output 1 t:*dff* t:*latch* %u %co:+[Q] w:* %i",
        "flatten",
        "opt_clean",
        "memory",
        "opt",
        f"write_json {(out / 'netlist.json').resolve()}",
    ]
    (out / "reset_crossings.ys").write_text("\n".join(script) + "\n")

    log = out / "yosys.log"
    result = subprocess.run(
        ["yosys", "-q", "-l", str(log), "-s", str(out / "reset_crossings.ys")],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        tail = "\n".join(lines[-8:] or result.stdout.strip().splitlines()[-8:])
        raise CheckError(f"yosys ended with {result.returncode} (see {log})\n{tail}")

    netlist = json.loads((out / "netlist.json").read_text())
    module = netlist["modules"].get(top)
    if module is None:
        raise CheckError(f"yosys wrote no module {top}")
    return top, module


class Netlist:
    def __init__(self, module, blackbox_patterns):
        self.driver = {}
        self.flops = []
        self.latches = []
        self.blackboxes = 0

        self.input_names = set()
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            self.input_names.add(name)
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    self.driver[bit] = ("input", name)

        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append((name, index, net))

        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in SILENT:
                continue
            if kind in FLOPS or kind in LATCHES:
                flop = kind in FLOPS
                asynchronous = FLOPS[kind] if flop else LATCHES[kind]
                element = {
                    "cell": name,
                    "q": connections["Q"],
                    "clock": connections["CLK"] if flop else connections["EN"],
                    "async": [bit for pin in asynchronous for bit in connections[pin]],
                    "data": connections["D"],
                    "enable": connections.get("EN", []) if flop else [],
                    "sync_reset": connections.get("SRST", []),
                    "parameters": cell.get("parameters", {}),
                }
                group = self.flops if flop else self.latches
                group.append(element)
                for bit in connections["Q"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = ("flop" if flop else "latch", len(group) - 1)
                continue
            if kind.startswith("$"):
                if kind not in BITWISE and kind not in WHOLE:
                    raise CheckError(f"cell {name} of type {kind} cannot be classified")
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                self.driver[bit] = ("logic", cell, index)
                continue
            if not any(fnmatch.fnmatchcase(kind, pattern) for pattern in blackbox_patterns):
                raise CheckError(f"cell {name} of type {kind} is neither logic nor a given black box")
            if not directions:
                raise CheckError(f"black box {name} of type {kind} has no port directions")
            self.blackboxes += 1
            for pin, bits in connections.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = ("blackbox", f"{name}.{pin}")

        for element in self.flops + self.latches:
            element["name"] = self.register_name(element)

    def register_name(self, element):
        """The RTL name of the register, preferring the wire that its process assigns."""
        bits = [bit for bit in element["q"] if not isinstance(bit, str)]
        best = None
        for name, _, net in self.names.get(bits[0], []) if bits else []:
            covered = sum(1 for bit in bits if bit in net["bits"])
            assigned = "register_output" in net.get("attributes", {})
            score = (assigned, covered, name.count("."), -len(name))
            if best is None or score > best[0]:
                best = (score, name, net)
        if best is None:
            return element["cell"]
        _, name, net = best
        indices = [net["bits"].index(bit) for bit in bits if bit in net["bits"]]
        if len(indices) == len(net["bits"]):
            return name
        offset = net.get("offset", 0)
        if net.get("upto"):
            positions = [offset + len(net["bits"]) - 1 - index for index in indices]
        else:
            positions = [offset + index for index in indices]
        low, high = min(positions), max(positions)
        return f"{name}[{high}]" if low == high else f"{name}[{high}:{low}]"

    def fanin(self, bit):
        """Input bits of the logic cell that drives bit, as far as that bit depends on them."""
        _, cell, index = self.driver[bit]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind not in BITWISE:
            return [b for pin, bits in connections.items()
                    if directions.get(pin) == "input" for b in bits]
        parameters = cell["parameters"]
        width = len(connections["Y"])

        def extended(pin):
            bits = connections[pin]
            if index < len(bits):
                return [bits[index]]
            signed = int(parameters.get(f"{pin}_SIGNED", "0"), 2)
            return [bits[-1]] if signed and bits else []

        if kind in ("$buf", "$not", "$pos"):
            return extended("A")
        if kind in ("$and", "$or", "$xor", "$xnor"):
            return extended("A") + extended("B")
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        cases = len(connections["S"])
        return ([connections["A"][index]]
                + [connections["B"][case * width + index] for case in range(cases)]
                + connections["S"])


# ============================================================================
# Traces
# ============================================================================

def trace(netlist, start, memo, at_element, at_input):
    """Union of the leaf values behind start, back through logic cells.

    at_element(kind, index) gives either a set (a leaf) or a list of bits to
    follow on. at_input(name) gives the set of an input port.
    """
    stack = [(bit, False) for bit in start]
    open_bits = set()
    while stack:
        bit, expanded = stack.pop()
        if isinstance(bit, str) or bit in memo and not expanded:
            continue
        source = netlist.driver.get(bit)
        if source is None:
            memo[bit] = frozenset()
            continue
        if source[0] == "input":
            memo[bit] = at_input(source[1])
            continue
        if source[0] == "blackbox":
            memo[bit] = frozenset()
            continue
        if source[0] == "logic":
            following = netlist.fanin(bit)
        else:
            step = at_element(source[0], source[1])
            if isinstance(step, frozenset):
                memo[bit] = step
                continue
            following = step
        if expanded:
            open_bits.discard(bit)
            value = frozenset()
            for other in following:
                if not isinstance(other, str):
                    value |= memo[other]
            memo[bit] = value
            continue
        if bit in open_bits:
            raise CheckError(f"combinational loop through {describe(netlist, bit)}")
        open_bits.add(bit)
        stack.append((bit, True))
        for other in following:
            if isinstance(other, str) or other in memo:
                continue
            if other in open_bits:
                raise CheckError(f"combinational loop through {describe(netlist, other)}")
            stack.append((other, False))
    value = frozenset()
    for bit in start:
        if not isinstance(bit, str):
            value |= memo[bit]
    return value


def describe(netlist, bit):
    names = netlist.names.get(bit)
    if names:
        name, index, net = names[0]
        return f"{name}[{index}]" if len(net["bits"]) > 1 else name
    return f"net {bit}"



# ============================================================================
# Gates
# ============================================================================

# A value is (level, tainted): level 0, 1 or None (unknown), and tainted when
# it may depend on a register that the reset is clearing.
UNKNOWN = (None, False)


def combine(values, level=None):
    return (level, any(tainted for _, tainted in values))


def logic_bit(kind, parameters, inputs, index, width):
    """One output bit of a bitwise cell from the values of its inputs."""
    def extended(pin):
        bits = inputs[pin]
        if index < len(bits):
            return bits[index]
        signed = int(parameters.get(f"{pin}_SIGNED", "0"), 2)
        return bits[-1] if signed and bits else (0, False)

    if kind in ("$buf", "$pos"):
        return extended("A")
    if kind == "$not":
        level, tainted = extended("A")
        return (None if level is None else 1 - level, tainted)
    if kind in ("$and", "$or"):
        a, b = extended("A"), extended("B")
        dominant = 0 if kind == "$and" else 1
        for value in (a, b):
            if value == (dominant, False):
                return value
        if a[0] is not None and b[0] is not None:
            level = a[0] & b[0] if kind == "$and" else a[0] | b[0]
            return combine((a, b), level)
        return combine((a, b))
    if kind in ("$xor", "$xnor"):
        a, b = extended("A"), extended("B")
        if a[0] is None or b[0] is None:
            return combine((a, b))
        return combine((a, b), (a[0] ^ b[0]) ^ (kind == "$xnor"))
    if kind in ("$mux", "$bwmux"):
        select = inputs["S"][index if kind == "$bwmux" else 0]
        a, b = inputs["A"][index], inputs["B"][index]
        if select == (0, False):
            return a
        if select == (1, False):
            return b
        if a == b and a[0] is not None and not select[1]:
            return a
        return combine((select, a, b))
    # $pmux: A unless one select is set
    selects = inputs["S"]
    cases = [inputs["B"][case * width + index] for case in range(len(selects))]
    if all(value == (0, False) for value in selects):
        return inputs["A"][index]
    for case, value in enumerate(selects):
        if value == (1, False) and all(other == (0, False) for other in selects[:case]):
            return cases[case]
    return combine([inputs["A"][index]] + cases + selects)


def logic_word(kind, inputs, width):
    """All output bits of a word cell; unknown unless a known bit decides it."""
    every = [value for bits in inputs.values() for value in bits]
    a = inputs.get("A", [])
    b = inputs.get("B", [])

    def known_zero(bits):
        return bool(bits) and all(value == (0, False) for value in bits)

    def known_one(bits):
        return any(value == (1, False) for value in bits)

    level = None
    if kind == "$logic_and" and (known_zero(a) or known_zero(b)):
        return [(0, False)] + [(0, False)] * (width - 1)
    if kind == "$logic_or" and (known_one(a) or known_one(b)):
        return [(1, False)] + [(0, False)] * (width - 1)
    if kind in ("$reduce_and",) and any(value == (0, False) for value in a):
        return [(0, False)] + [(0, False)] * (width - 1)
    if kind in ("$reduce_or", "$reduce_bool") and known_one(a):
        return [(1, False)] + [(0, False)] * (width - 1)
    if kind == "$logic_not" and known_one(a):
        return [(0, False)] + [(0, False)] * (width - 1)
    if all(value[0] is not None for value in every):
        levels_a = [value[0] for value in a]
        levels_b = [value[0] for value in b]
        if kind in ("$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                    "$reduce_bool", "$logic_not", "$eq", "$ne"):
            if kind == "$logic_and":
                level = int(any(levels_a) and any(levels_b))
            elif kind == "$logic_or":
                level = int(any(levels_a) or any(levels_b))
            elif kind == "$reduce_and":
                level = int(all(levels_a))
            elif kind in ("$reduce_or", "$reduce_bool"):
                level = int(any(levels_a))
            elif kind == "$logic_not":
                level = int(not any(levels_a))
            else:
                size = max(len(levels_a), len(levels_b))
                padded_a = levels_a + [0] * (size - len(levels_a))
                padded_b = levels_b + [0] * (size - len(levels_b))
                level = int((padded_a == padded_b) == (kind == "$eq"))
            value = combine(every, level)
            return [value] + [(0, value[1])] * (width - 1)
    value = combine(every)
    return [value] * width


def next_state(netlist, flop, cleared, asserted):
    """The value of flop's next state with the nets in asserted at 0 and the
    registers in cleared unknown and tainted. Registers on other paths,
    inputs and black boxes are unknown."""
    memo = {}

    def value(bit):
        if bit == "0":
            return (0, False)
        if bit == "1":
            return (1, False)
        if isinstance(bit, str):
            return UNKNOWN
        if bit in asserted:
            return (0, False)
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if current in asserted:
                memo[current] = (0, False)
            elif source is None or source[0] in ("input", "blackbox", "latch"):
                memo[current] = UNKNOWN
            elif source[0] == "flop":
                memo[current] = (None, source[1] in cleared)
            else:
                _, cell, index = source
                directions = cell["port_directions"]
                pins = {pin: bits for pin, bits in cell["connections"].items()
                        if directions.get(pin) == "input"}
                pending = [other for bits in pins.values() for other in bits
                           if not isinstance(other, str) and other not in memo
                           and other not in asserted]
                if pending:
                    if len(stack) > 4 * len(netlist.driver) + 16:
                        raise CheckError(f"combinational loop through {describe(netlist, current)}")
                    stack.extend(pending)
                    continue
                inputs = {pin: [value_of(other) for other in bits] for pin, bits in pins.items()}
                outputs = cell["connections"]["Y"]
                kind = cell["type"]
                if kind in BITWISE:
                    for position, out in enumerate(outputs):
                        if not isinstance(out, str):
                            memo[out] = logic_bit(kind, cell["parameters"], inputs, position, len(outputs))
                else:
                    for out, result in zip(outputs, logic_word(kind, inputs, len(outputs))):
                        if not isinstance(out, str):
                            memo[out] = result
            stack.pop()
        return memo[bit]

    def value_of(bit):
        if bit == "0":
            return (0, False)
        if bit == "1":
            return (1, False)
        if isinstance(bit, str):
            return UNKNOWN
        if bit in asserted:
            return (0, False)
        return memo[bit]

    parameters = flop["parameters"]
    data = [value(bit) for bit in flop["data"]]
    if flop["enable"]:
        enable = value(flop["enable"][0])
        polarity = int(parameters.get("EN_POLARITY", "1"), 2)
        if enable[0] is not None:
            enable = (int(enable[0] == polarity), enable[1])
        if enable == (0, False):
            data = [UNKNOWN] * len(data)
        elif enable[0] is None or enable[1]:
            data = [combine((enable, bit)) for bit in data]
    if flop["sync_reset"]:
        reset = value(flop["sync_reset"][0])
        data = [combine((reset, bit)) for bit in data]
    return any(tainted for _, tainted in data)


def parse_domains(entries, inputs):
    domains = []
    for entry in entries:
        clocks, _, resets = entry.partition(":")
        domains.append((split_list(clocks), split_list(resets)))
    clock_resets = {}
    notes = []
    for clocks, resets in domains:
        for reset in resets:
            if reset not in inputs:
                raise CheckError(f"reset {reset} is not an input of the design")
        present = [clock for clock in clocks if clock in inputs]
        if not present:
            raise CheckError(f"no clock of domain {','.join(clocks)} is an input of the design")
        notes += [f"{clock} is not an input of the design" for clock in clocks if clock not in inputs]
        for clock in present:
            if clock in clock_resets:
                raise CheckError(f"clock {clock} is given in two domains")
            clock_resets[clock] = frozenset(resets)
    return clock_resets, notes


# ============================================================================
# Check
# ============================================================================

def main():
    arguments = read_arguments()
    static = [name for entry in arguments.static for name in split_list(entry)]
    waivers = []
    for entry in arguments.waive:
        pattern, _, reason = entry.partition(":")
        if not pattern or not reason.strip():
            raise CheckError(f"waiver {entry!r} needs a pattern and a reason")
        waivers.append([pattern, reason.strip(), 0])

    top, module = elaborate(arguments)
    netlist = Netlist(module, arguments.blackbox)
    if not netlist.flops:
        raise CheckError(f"no flip-flops found in {top}")
    for name in static:
        if name not in netlist.input_names:
            raise CheckError(f"static input {name} is not an input of the design")
    clock_resets, notes = parse_domains(arguments.domain, netlist.input_names)

    # clock ports of each flop
    clock_memo = {}

    # A clock gate's latch passes on its own clock, not its enable.
    def clock_step(kind, index):
        if kind == "latch":
            return [netlist.latches[index]["clock"][0]]
        return frozenset()

    def clock_input(name):
        return frozenset() if name in static else frozenset([name])

    for flop in netlist.flops:
        flop["clocks"] = trace(netlist, flop["clock"], clock_memo, clock_step, clock_input)
        if not flop["clocks"]:
            raise CheckError(f"the clock of {flop['name']} reaches no input")
        strays = sorted(flop["clocks"] - clock_resets.keys())
        if strays:
            raise CheckError(f"clock of {flop['name']} reaches {', '.join(strays)}, in no domain")
        flop["own_resets"] = frozenset().union(*(clock_resets[clock] for clock in flop["clocks"]))

    # raw resets of each flop
    reset_memo = {}

    # A flop on a reset path passes on its own reset, because it changes the
    # moment that reset asserts.
    def reset_step(kind, index):
        element = netlist.flops[index] if kind == "flop" else netlist.latches[index]
        return list(element["async"])

    for flop in netlist.flops:
        flop["resets"] = trace(netlist, flop["async"], reset_memo, reset_step, clock_input)

    # sources on the same clock
    cone_memo = {}

    def cone_step(kind, index):
        return frozenset([index]) if kind == "flop" else frozenset()

    def cone_input(name):
        return frozenset()

    pairs = 0
    findings = []
    for index, flop in enumerate(netlist.flops):
        reached = {}
        for pin, bits in (("data", flop["data"]), ("enable", flop["enable"]),
                          ("sync reset", flop["sync_reset"])):
            for source in trace(netlist, bits, cone_memo, cone_step, cone_input):
                reached.setdefault(source, []).append(pin)
        for source, pins in sorted(reached.items()):
            other = netlist.flops[source]
            if other["clocks"] != flop["clocks"] or source == index:
                continue
            pairs += 1

            # The source can change between this flop's edges under a load
            # that it decides, unless the same reset also clears this flop.
            # That holds for the reset of the flop's own clock as well: it
            # is asserted between two edges like any other.
            for reset in sorted(other["resets"] - flop["resets"]):
                findings.append((flop, other, reset, "+".join(sorted(flop["clocks"])), ", ".join(pins)))

    # A load is gated when the nets that clear its sources, held at 0, leave
    # its next state independent of every source: the reset can then only
    # turn the load off, and the flop keeps its value or takes one that no
    # cleared register decides.
    position = {id(flop): index for index, flop in enumerate(netlist.flops)}
    groups = {}
    for flop, other, reset, _, _ in findings:
        groups.setdefault((id(flop), reset), (flop, set()))[1].add(position[id(other)])
    gated = {}
    for key, (flop, sources) in groups.items():
        asserted = {bit for index in sources for bit in netlist.flops[index]["async"]
                    if not isinstance(bit, str)}
        gated[key] = not next_state(netlist, flop, frozenset(sources), asserted)

    # waivers and reports
    lines = []
    rows = ["result\tflop\tsource\treset\tclock\tpath\treason"]
    violations = 0
    waived = 0
    gated_count = 0
    for flop, other, reset, clock, path in findings:
        if gated[(id(flop), reset)]:
            gated_count += 1
            text = (f"GATED {flop['name']} <- {other['name']} ({path}), "
                    f"reset {reset}, clock {clock}")
            lines.append(text + " : the reset turns the load off")
            rows.append("\t".join(["GATED", flop["name"], other["name"], reset, clock, path,
                                   "the reset turns the load off"]))
            continue
        reason = ""
        for waiver in waivers:
            if fnmatch.fnmatchcase(flop["name"], waiver[0]):
                reason = waiver[1]
                waiver[2] += 1
                break
        result = "WAIVED" if reason else "VIOLATION"
        if reason:
            waived += 1
        else:
            violations += 1
        text = (f"{result} {flop['name']} <- {other['name']} ({path}), "
                f"reset {reset}, clock {clock}")
        lines.append(text + (f" : {reason}" if reason else ""))
        rows.append("\t".join([result, flop["name"], other["name"], reset, clock, path, reason]))

    domains = {flop["clocks"] for flop in netlist.flops}
    width = sum(len(flop["q"]) for flop in netlist.flops)
    notes += [f"waiver {pattern} matched nothing" for pattern, _, count in waivers if count == 0]
    summary = [
        f"design           {top}",
        f"flops            {width} in {len(netlist.flops)} registers",
        f"latches          {len(netlist.latches)}",
        f"black boxes      {netlist.blackboxes}",
        f"domains          {len(domains)}",
    ]
    for clocks in sorted(domains, key=sorted):
        count = sum(len(flop["q"]) for flop in netlist.flops if flop["clocks"] == clocks)
        resets = ",".join(sorted(frozenset().union(*(clock_resets[c] for c in clocks)))) or "none"
        summary.append(f"  {'+'.join(sorted(clocks)):<28} {count:>6} flops, resets {resets}")
    summary += [
        f"pairs examined   {pairs}",
        f"gated            {gated_count}",
        f"violations       {violations}",
        f"waived           {waived}",
    ]
    summary += [f"note: {note}" for note in notes]
    summary.append("FAIL" if violations else "PASS")

    report = lines + summary
    print("\n".join(report))
    (arguments.out / "reset_crossings.tsv").write_text("\n".join(rows) + "\n")
    (arguments.out / "reset_crossings.txt").write_text("\n".join(report) + "\n")
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)

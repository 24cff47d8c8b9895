#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_netlist.py : logic patch from the frozen to the new netlist
# ---------------------------------------------------------------------------
#
# eco_netlist.py --frozen FROZEN.v --new NEW.v --liberty LIB... --out PATCH
#                [--keep INSTANCE...]

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

TOP = "antthrush"

# ===========================================================================
# Cell classes
# ===========================================================================

SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]r?q?_\d|s?lgcp_\d)$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d$")
BOUNDARY = re.compile(r"(sg13g2_IOPad\w+|RM_\w+)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}

# Inputs that are clocks or belong to the scan chains
CLOCK_PINS = {"CLK", "A_CLK"}
LATCH_CLOCK_PINS = {"GATE", "GATE_N"}
SCAN_PINS = {"SCD", "SCE"}


def function_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def pin_groups(master, pins):
    """Inputs in groups whose members may be swapped."""
    if "mux" in master:
        return [[pin] for pin in sorted(pins)]
    groups = defaultdict(list)
    for pin in pins:
        if re.fullmatch(r"[A-Z]", pin):
            groups["single"].append(pin)
        elif re.fullmatch(r"[A-Z]\d", pin):
            groups[pin[0]].append(pin)
        else:
            groups[pin].append(pin)
    return [sorted(groups[key]) for key in sorted(groups)]


# ===========================================================================
# Liberty pin directions and functions
# ===========================================================================

def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        cell = None
        pins = []
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pins = []
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pins.append(match.group(2))
                    continue
                match = direction_pattern.match(line)
                if match and cell and pins:
                    directions[cell].setdefault(pins[-1], match.group(1))
                    continue
                match = function_pattern.match(line)
                if match and cell and pins:
                    functions[cell].setdefault(pins[-1], match.group(1))
    return directions, functions


# ===========================================================================
# Netlist
# ===========================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},;.:\[\]=]|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.masters = {}
        self.pins = defaultdict(dict)       # instance -> pin -> net
        self.driver = {}                    # net -> (instance, pin)
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        self.inputs = set()
        self.aliases = {}
        self.rename = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index("module " + TOP):]
        statements = body.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("module", "wire", "endmodule"):
                continue
            if keyword in ("input", "output", "inout"):
                names = [clean(token) for token in tokens[1:] if token not in (",", "[", "]", ":")
                         and not token.isdigit()]
                if keyword == "input":
                    self.inputs.update(names)
                continue
            if keyword == "assign":
                self.aliases[clean(tokens[1])] = clean(tokens[3])
                continue
            self.read_instance(tokens, directions)
        for name in self.inputs:
            self.driver[name] = ("port", name)

    def read_instance(self, tokens, directions):
        master = tokens[0]
        instance = clean(tokens[1])
        # Bond pads are physical only
        if master not in directions:
            return
        self.masters[instance] = master
        position = 3
        pin_directions = directions.get(master, {})
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(clean(token))
                position += 1
            direction = pin_directions.get(pin)
            if direction is None:
                raise SystemExit(f"eco_netlist: no direction for {master}/{pin}")
            if len(nets) == 1 and "[" not in pin:
                names = [pin]
            else:
                names = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            for name, net in zip(names, nets):
                self.pins[instance][name] = net
                if direction == "output":
                    self.driver[net] = (instance, name)
                else:
                    self.loads[net].append((instance, name))

    def is_register(self, instance):
        master = self.masters[instance]
        return bool(SEQUENTIAL.match(master) or BOUNDARY.match(master))

    def endpoints(self, instance):
        master = self.masters[instance]
        skip = set(CLOCK_PINS)
        if master.startswith("sg13g2_sdf"):
            skip |= SCAN_PINS
        if LATCH.match(master):
            skip |= LATCH_CLOCK_PINS
        return {pin: net for pin, net in self.pins[instance].items()
                if pin not in skip and (instance, pin) in self.loads.get(net, [])}


# ===========================================================================
# Signatures
# ===========================================================================

class Signatures:
    """Structural hash of every net: gates by function and swappable pins,
    through buffers and inverter pairs, down to registers, ports, macros,
    pads and constants, which are named."""

    def __init__(self):
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def compute(netlist, table):
    inverted = table.inverted
    result = {}
    entered = set()

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return table.intern(("undriven",))
        instance, pin = source
        if instance == "port":
            return table.intern(("port", pin))
        master = netlist.masters[instance]
        if master in TIE:
            return table.intern(("const", TIE[master]))
        if netlist.is_register(instance):
            return table.intern(("register", netlist.rename.get(instance, instance), pin))
        return None

    for start in list(netlist.driver) + list(netlist.loads):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            net = netlist.aliases.get(net, net)
            signature = leaf(net)
            if signature is not None:
                result[stack.pop()] = signature
                continue
            instance, _ = netlist.driver[net]
            master = netlist.masters[instance]
            inputs = {pin: value for pin, value in netlist.pins[instance].items()
                      if (instance, pin) in netlist.loads.get(value, [])}
            waiting = [value for value in inputs.values() if value not in result]
            if waiting:
                if net in entered:
                    raise SystemExit(f"eco_netlist: combinational loop through {net}")
                entered.add(net)
                stack.extend(waiting)
                continue
            if BUFFER.match(master):
                signature = result[inputs["A"]]
            elif INVERTER.match(master):
                source = result[inputs["A"]]
                signature = inverted.get(source)
                if signature is None:
                    signature = table.intern(("inv", source))
                    inverted[signature] = source
            else:
                groups = tuple(tuple(sorted(result[inputs[pin]] for pin in group))
                               for group in pin_groups(master, inputs))
                signature = table.intern((function_of(master), groups))
            result[stack.pop()] = signature
    return result


# ===========================================================================
# Random simulation
# ===========================================================================

# Every net gets a word of WIDTH random bits, from the same values at the
# registers, ports, macros and pads of both netlists. Equal words mark
# candidates for equal logic. A word that is almost all 0 or all 1 (an
# equality test, say) says little, so such nets are matched by structure
# only.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
RARE = WIDTH // 50


def source_word(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, text, "eval")


def simulate(netlist, functions):
    compiled = {}
    words = {}
    entered = set()

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return 0
        instance, pin = source
        if instance == "port":
            return source_word(("port", pin))
        master = netlist.masters[instance]
        if master in TIE:
            return MASK if TIE[master] else 0
        if netlist.is_register(instance):
            return source_word(("register", netlist.rename.get(instance, instance), pin))
        return None

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in words:
                stack.pop()
                continue
            word = leaf(net)
            if word is not None:
                words[stack.pop()] = word
                continue
            instance, pin = netlist.driver[net]
            master = netlist.masters[instance]
            inputs = {name: value for name, value in netlist.pins[instance].items()
                      if (instance, name) in netlist.loads.get(value, [])}
            waiting = [value for value in inputs.values() if value not in words]
            if waiting:
                if net in entered:
                    raise SystemExit(f"eco_netlist: combinational loop through {net}")
                entered.add(net)
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in compiled:
                text = functions.get(master, {}).get(pin)
                if text is None:
                    raise SystemExit(f"eco_netlist: no function for {master}/{pin}")
                compiled[key] = python_function(text)
            values = {name: words[value] for name, value in inputs.items()}
            words[stack.pop()] = eval(compiled[key], {}, values) & MASK
    return words


def informative(word):
    return RARE < bin(word).count("1") < WIDTH - RARE


# ===========================================================================
# Proof of equal words
# ===========================================================================

# Equal random words only mark candidates. A comparator that differs from
# a frozen one only where two 32-bit powers are equal gives the same random
# words as the frozen net, and run E4's patch reused such nets: sign-off's
# equivalence check found 198 registers of the peak search's ranks
# different. A candidate is therefore taken only when both cones depend
# on at most PROOF_LEAVES registers, ports and constants together, and
# agree on every assignment of them. Matching by structure alone gave a
# patch of 28,428 cells.
PROOF_LEAVES = 16


def resolved(netlist, net):
    """The net an assignment names, followed to its end."""
    seen = set()
    while net not in netlist.driver and net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def leaf_key(netlist, net):
    net = resolved(netlist, net)
    source = netlist.driver.get(net)
    if source is None:
        if re.fullmatch(r"1'b[01]", net):
            return ("const", int(net[-1]))
        # An undriven net is a free variable of its own netlist
        return ("undriven", id(netlist), net)
    instance, pin = source
    if instance == "port":
        return ("port", pin)
    master = netlist.masters[instance]
    if master in TIE:
        return ("const", TIE[master])
    if netlist.is_register(instance):
        return ("register", netlist.rename.get(instance, instance), pin)
    return None


def cone_leaves(netlist, net, limit):
    """Leaves of a net's cone, or None if there are more than limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, current)
        if key is not None:
            if key[0] != "const":
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        instance, _ = netlist.driver[resolved(netlist, current)]
        for pin, value in netlist.pins[instance].items():
            if (instance, pin) in netlist.loads.get(value, []):
                stack.append(value)
    return leaves


def truth_words(count):
    """The words of count variables over all 2**count assignments."""
    size = 1 << count
    words = []
    for index in range(count):
        period = 1 << index
        word = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            word |= word << length
            length *= 2
        words.append(word & ((1 << size) - 1))
    return words


def cone_value(netlist, net, values, mask, functions, compiled):
    cache = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            cache[stack.pop()] = mask if key == ("const", 1) else values.get(key, 0)
            continue
        instance, pin = netlist.driver[resolved(netlist, current)]
        inputs = {name: value for name, value in netlist.pins[instance].items()
                  if (instance, name) in netlist.loads.get(value, [])}
        waiting = [value for value in inputs.values() if value not in cache]
        if waiting:
            stack.extend(waiting)
            continue
        master = netlist.masters[instance]
        if (master, pin) not in compiled:
            text = functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_netlist: no function for {master}/{pin}")
            compiled[(master, pin)] = python_function(text)
        cache[stack.pop()] = eval(compiled[(master, pin)], {}, {name: cache[value] for name, value in inputs.items()}) & mask
    return cache[net]


def proven_equal(frozen, frozen_net, new, new_net, functions, compiled):
    first = cone_leaves(frozen, frozen_net, PROOF_LEAVES)
    second = cone_leaves(new, new_net, PROOF_LEAVES) if first is not None else None
    if second is None or len(first | second) > PROOF_LEAVES:
        return False
    keys = sorted(first | second)
    mask = (1 << (1 << len(keys))) - 1
    values = dict(zip(keys, truth_words(len(keys))))
    return (cone_value(frozen, frozen_net, values, mask, functions, compiled)
            == cone_value(new, new_net, values, mask, functions, compiled))


# Wider cones are proven by SAT sweeping: both netlists' cones of every
# candidate pair, on shared registers, ports and macros, go into one miter
# with an output for each pair, the exclusive OR of its two nets. Yosys
# turns the miter into an and-inverter graph, and ABC's fraig merges the
# nodes that SAT proves equal within its conflict limit. A pair whose
# output has become constant 0 is proven equal; a pair that SAT found
# different, or did not decide, is refused.
SWEEP_CONFLICTS = 20000
IDENTIFIER = re.compile(r"[A-Za-z_]\w*|\b[01]\b")


def verilog_function(text, names):
    """A Liberty function as a Verilog expression on the named nets."""
    def replace(match):
        token = match.group(0)
        return "1'b" + token if token in ("0", "1") else names[token]
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return IDENTIFIER.sub(replace, text)


def write_miter(path, sides, pairs, functions):
    """sides: the two netlists; pairs: (net of the first, net of the second)."""
    leaves = {}
    wires = [{}, {}]
    assigns = []

    def identifier(side, start):
        netlist = sides[side]
        table = wires[side]
        stack = [start]
        while stack:
            net = stack[-1]
            if net in table:
                stack.pop()
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                if key[0] == "const":
                    table[stack.pop()] = f"1'b{key[1]}"
                else:
                    if key not in leaves:
                        leaves[key] = f"l{len(leaves)}"
                    table[stack.pop()] = leaves[key]
                continue
            instance, pin = netlist.driver[resolved(netlist, net)]
            inputs = {name: value for name, value in netlist.pins[instance].items()
                      if (instance, name) in netlist.loads.get(value, [])}
            waiting = [value for value in inputs.values() if value not in table]
            if waiting:
                stack.extend(waiting)
                continue
            master = netlist.masters[instance]
            text = functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_netlist: no function for {master}/{pin}")
            name = f"s{side}_{len(table)}"
            assigns.append(f"  assign {name} = "
                           f"{verilog_function(text, {pin: table[value] for pin, value in inputs.items()})};")
            table[stack.pop()] = name
        return table[start]

    outputs = []
    for first, second in pairs:
        outputs.append(f"  assign d[{len(outputs)}] = {identifier(0, first)} ^ {identifier(1, second)};")
    declared = [name for table in wires for name in table.values() if name.startswith("s")]
    with open(path, "w") as handle:
        handle.write("module miter(")
        handle.write(", ".join(list(leaves.values()) + ["d"]) + ");\n")
        for name in leaves.values():
            handle.write(f"  input {name};\n")
        handle.write(f"  output [{len(pairs) - 1}:0] d;\n")
        for name in declared:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(assigns + outputs) + "\nendmodule\n")
    return len(leaves), len(assigns)


def aiger_outputs(path):
    """Output literals of an AIGER file (ASCII or binary)."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise SystemExit(f"eco_netlist: {path} is not AIGER")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(outputs)]
    return literals


def sweep_proven(frozen, new, pairs, functions, workdir):
    """The pairs that SAT sweeping proves equal."""
    pairs = sorted(set(pairs))
    if not pairs:
        return set()
    os.makedirs(workdir, exist_ok=True)
    miter = os.path.join(workdir, "miter.v")
    graph = os.path.join(workdir, "miter.aig")
    swept = os.path.join(workdir, "swept.aig")
    leaves, gates = write_miter(miter, (frozen, new), pairs, functions)
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    for command in (["yosys", "-q", "-p", f"read_verilog {miter}; hierarchy -top miter; proc; flatten; "
                     f"techmap; aigmap; opt_clean; write_aiger -map {graph}.map {graph}"],
                    ["yosys-abc", "-c", f"read_aiger {graph}; strash; dc2; fraig -C {SWEEP_CONFLICTS}; "
                     f"write_aiger {swept}"]):
        result = subprocess.run(command, capture_output=True, text=True, env=environment)
        if result.returncode != 0 or "rror" in result.stdout:
            raise SystemExit(f"eco_netlist: {command[0]} failed on the miter:\n{result.stdout[-2000:]}"
                             f"{result.stderr[-2000:]}")
    literals = aiger_outputs(swept)
    order = {}
    with open(f"{graph}.map") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "output":
                order[int(fields[1])] = int(fields[2])
    if len(literals) != len(pairs) or sorted(order) != list(range(len(pairs))) \
            or sorted(order.values()) != list(range(len(pairs))):
        raise SystemExit(f"eco_netlist: swept miter has {len(literals)} outputs for {len(pairs)} pairs")
    proven = {pairs[order[index]] for index, literal in enumerate(literals) if literal == 0}
    print(f"ECO sweep: {len(pairs)} candidate pairs on {leaves} leaves and {gates} gates, "
          f"{len(proven)} proven equal")
    return proven


# ===========================================================================
# Patch
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="instances whose inputs the flow rewired")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions, functions = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, directions)
    new = Netlist(arguments.new, directions)
    signatures = Signatures()
    frozen_signature = compute(frozen, signatures)
    new_signature = compute(new, signatures)
    frozen_word = simulate(frozen, functions)
    new_word = simulate(new, functions)

    compiled = {}
    counter = {"cell": 0, "reused": 0, "refused": 0}
    proven = set()

    # Pairs of nets with equal random words and different structure, proven
    # exhaustively on narrow cones and by SAT sweeping on the rest
    def candidate(frozen_net, new_net):
        word = new_word[new_net]
        return (frozen_signature.get(frozen_net) != new_signature[new_net]
                and word == frozen_word.get(frozen_net) and informative(word))

    def prove(pairs, label):
        proven.clear()
        wide = []
        for pair in sorted(set(pairs)):
            if proven_equal(frozen, pair[0], new, pair[1], functions, compiled):
                proven.add(pair)
            else:
                wide.append(pair)
        narrow = len(proven)
        proven.update(sweep_proven(frozen, new, wide, functions, f"{arguments.out}.{label}"))
        print(f"ECO proof ({label}): {narrow} pairs proven on at most {PROOF_LEAVES} leaves, "
              f"{len(proven) - narrow} of {len(wide)} wider ones by SAT sweeping")

    def equal(frozen_net, new_net):
        if frozen_signature.get(frozen_net) == new_signature[new_net]:
            return True
        return (frozen_net, new_net) in proven

    # Synthesis keeps one of two equal registers under either name, so a
    # register found in one netlist only is matched to one of the other
    # with the same inputs and taken under its frozen name.
    def only_in(first, second):
        return sorted(name for name in first.masters if first.is_register(name) and name not in second.masters
                      and not LATCH.match(first.masters[name]))

    # Copies of clock gates that the tree builder made stay
    def flow_copy(name):
        return name.startswith("clone_") or "lgcp" in frozen.masters[name]

    def same_inputs(old, name):
        pins = new.endpoints(name)
        return all(pin in frozen.pins[old] and equal(frozen.pins[old][pin], net) for pin, net in pins.items())

    frozen_only = only_in(frozen, new)
    prove([(frozen.pins[old][pin], net) for name in only_in(new, frozen) for old in frozen_only
           for pin, net in new.endpoints(name).items()
           if pin in frozen.pins[old] and candidate(frozen.pins[old][pin], net)], "renamed")
    for name in only_in(new, frozen):
        twin = next((old for old in frozen_only if old not in new.rename.values()
                     and same_inputs(old, name)), None)
        if twin is not None:
            new.rename[name] = twin
    if new.rename:
        new_signature = compute(new, signatures)
        new_word = simulate(new, functions)

    # Frozen nets by signature and by word, a net driven by logic ahead of
    # its buffered copies
    by_signature = {}
    by_word = {}
    for net in frozen_signature:
        source = frozen.driver.get(net)
        buffered = bool(source and source[0] != "port" and BUFFER.match(frozen.masters[source[0]]))
        for table, key in ((by_signature, frozen_signature[net]), (by_word, frozen_word.get(net))):
            if key not in table or (not buffered and table[key][1]):
                table[key] = (net, buffered)

    keep = set(arguments.keep)
    pairs = [(by_word[word][0], net) for net, word in new_word.items()
             if informative(word) and word in by_word and new_signature.get(net) not in by_signature
             and net in new_signature]
    for name in sorted(new.masters):
        if new.is_register(name) and name not in keep and new.rename.get(name, name) in frozen.masters:
            target = new.rename.get(name, name)
            pairs += [(frozen.pins[target][pin], net) for pin, net in new.endpoints(name).items()
                      if pin in frozen.pins[target] and candidate(frozen.pins[target][pin], net)]
    prove(pairs, "patch")

    lines = []
    created = {}
    used_names = set(frozen.driver) | set(frozen.loads)

    def new_net_name(preferred):
        name = preferred
        suffix = 0
        while name in used_names:
            suffix += 1
            name = f"{preferred}_eco{suffix}"
        used_names.add(name)
        return name

    def resolve(net):
        signature = new_signature[net]
        word = new_word[net]
        if signature in by_signature:
            return by_signature[signature][0]
        if informative(word) and word in by_word:
            if (by_word[word][0], net) in proven:
                counter["reused"] += 1
                return by_word[word][0]
            counter["refused"] += 1
        if signature in created:
            return created[signature]
        instance, pin = new.driver[net]
        if instance == "port":
            raise SystemExit(f"eco_netlist: port {pin} is not in the frozen netlist")
        if new.is_register(instance):
            if new.rename.get(instance, instance) in frozen.masters:
                raise SystemExit(f"eco_netlist: {instance}/{pin} has no frozen net")
            name = new_net_name(net)
            lines.append(f"net {name}")
            created[signature] = name
            return name
        master = new.masters[instance]
        counter["cell"] += 1
        cell = f"eco_{counter['cell']}"
        name = new_net_name(f"eco_net_{counter['cell']}")
        created[signature] = name
        connections = []
        for input_pin, value in sorted(new.pins[instance].items()):
            if (instance, input_pin) in new.loads.get(value, []):
                connections.append((input_pin, resolve(value)))
        lines.append(f"cell {cell} {master}")
        lines.append(f"net {name}")
        lines.append(f"connect {cell} {pin} {name}")
        for input_pin, value in connections:
            lines.append(f"connect {cell} {input_pin} {value}")
        return name

    # Registers in one netlist only
    renamed = {twin: name for name, twin in new.rename.items()}
    added = [name for name in only_in(new, frozen) if name not in new.rename]
    removed = [name for name in only_in(frozen, new) if name not in renamed and not flow_copy(name)]
    for name in added:
        if not SEQUENTIAL.match(new.masters[name]):
            raise SystemExit(f"eco_netlist: new macro or pad {name} cannot be patched")
        lines.append(f"register {name} {new.masters[name]}")
    for name in added:
        output = new.pins[name].get("Q")
        if output is not None:
            lines.append(f"connect {name} Q {resolve(output)}")

    # Inputs of kept and new registers whose logic differs
    changed = []
    for name in sorted(new.masters):
        if not new.is_register(name) or name in keep:
            continue
        target = new.rename.get(name, name)
        for pin, net in sorted(new.endpoints(name).items()):
            if target in frozen.masters:
                old = frozen.pins[target].get(pin)
                if old is not None and equal(old, net):
                    continue
                changed.append(f"{target}/{pin}")
            lines.append(f"connect {target} {pin} {resolve(net)}")

    # Clock of each new register: its new clock gate, or else a frozen
    # register on the same clock net
    by_clock = defaultdict(list)
    for name in new.masters:
        if new.is_register(name) and "CLK" in new.pins[name]:
            by_clock[new.pins[name]["CLK"]].append(name)
    for name in added:
        clock = new.pins[name].get("CLK")
        source = new.driver.get(clock, ("", ""))[0]
        if source in added:
            lines.append(f"gated {name} {source}")
            continue
        reference = next((new.rename.get(other, other) for other in by_clock.get(clock, [])
                          if new.rename.get(other, other) in frozen.masters), None)
        if reference is None:
            raise SystemExit(f"eco_netlist: no frozen register shares the clock of {name}")
        lines.append(f"clock {name} {reference}")

    for name in removed:
        lines.append(f"remove {name}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ECO registers added {len(added)}, removed {len(removed)}, matched under another name {len(renamed)}, "
          f"inputs changed {len(changed)}, "
          f"logic cells added {counter['cell']}, nets matched by simulation {counter['reused']} "
          f"(refused unproven {counter['refused']})")
    for name in removed:
        print(f"ECO removed register {name}")
    for name in changed:
        print(f"ECO changed input {name}")


if __name__ == "__main__":
    sys.exit(main())

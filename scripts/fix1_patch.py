#!/usr/bin/env python3
# ==============================================================================
# fix1_patch.py : functional patch of metal fix 1 on spare cells
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

# Signatures
# A net whose rarer value shows fewer than 32 times in 65,536 patterns is
# not matched by signature, since a rare function could match by chance;
# its own cone is patched instead.
WORDS = 1024
SEED = 20
RARE = 32
PERIOD = 941.0

# Spare reach
# The seven new registers need four clusters, two flip-flops each, on the
# 25 um grid with no cluster over an SRAM. The fourth cluster nearest the
# vector input logic lies 51.5 um from it, so a patch cell may sit up to
# 60 um (Manhattan) from the centroid of its connections. Farther, one x1
# spare's wire alone takes most of the 100 ps that the late paths leave.
REACH = 60.0

# Late and tight base nets (ps after the clock's arrival, and setup slack)
LATE = 500.0
SLACK_GUARD = 80.0
TAP_PENALTY = 1000.0
ENDPOINT_WEIGHT = 10.0

SPARE_KINDS = {
    "NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "AO22x1": "ao22",
    "AOI21x1": "aoi21", "OAI21x1": "oai21", "XOR2x1": "xor2", "XNOR2x1": "xnor2",
    "BUFx2": "buf", "SDFHx1": "dff", "TIELOx1": "tielo", "TIEHIx1": "tiehi",
}
SPARE_NAME = re.compile(r"^spare_c(\d+)_r(\d+)_(%s)(\d+)$" % "|".join(sorted(set(SPARE_KINDS.values()), key=len, reverse=True)))


def liberty_paths(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    groups = ("AO_%s_SS_nldm_211120.lib.gz", "INVBUF_%s_SS_nldm_220122.lib.gz",
              "OA_%s_SS_nldm_211120.lib.gz", "SIMPLE_%s_SS_nldm_211120.lib.gz",
              "SEQ_%s_SS_nldm_220123.lib")
    return [os.path.join(lib_dir, "asap7sc7p5t_" + group % vt)
            for vt in ("RVT", "LVT", "SLVT") for group in groups]


def digest(values):
    return hashlib.blake2b(values.tobytes(), digest_size=16).digest()


def minority(values):
    ones = int(sum(bin(int(word)).count("1") for word in values[:256]))
    return min(ones, 256 * 64 - ones) * (len(values) // 256)


# ------------------------------------------------------------------------------
# DEF placement
# ------------------------------------------------------------------------------


def read_def_places(path):
    """Cell origins and port positions in um."""
    places = {}
    ports = {}
    section = None
    scale = 1000.0
    pin_name = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin_name = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin_name:
                    ports[pin_name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    return places, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ------------------------------------------------------------------------------
# Patch cone
# ------------------------------------------------------------------------------

TERM_NETS = 60


def find_term(fix, fix_sim, cells, register, old, matches_base):
    """A term t of one or two literals of fix nets with new = old & t or
    new = old | t, where old is the base next state. Literals that the base
    netlist already has are preferred."""
    new = fix_sim.next_state(register)
    if not (new & ~old).any():
        form, care = "and", old
    elif not (old & ~new).any():
        form, care = "or", ~old
    else:
        return None

    # Nets of the new next state's cone, nearest first
    nets = []
    frontier = [fix.instances[register].pins["D"]]
    seen = set(frontier)
    while frontier and len(nets) < TERM_NETS:
        following = []
        for net in frontier:
            nets.append(net)
            source = fix_sim.driver.get(net)
            if source is None or source[0] != "cell":
                continue
            instance = fix.instances[source[1]]
            for pin in cells[instance.master].inputs:
                other = instance.pins.get(pin)
                if other and other not in seen and other not in netlist_sim.CONSTANTS:
                    seen.add(other)
                    following.append(other)
        frontier = following
    nets = nets[1:]

    def fits(values):
        return not ((values ^ new) & care).any()

    # Gates from the nearest data input port: a term that the ports reach
    # late would put them back on the patch's depth.
    depths = {}

    def port_depth(net):
        if net in depths:
            return depths[net]
        depths[net] = -1
        source = fix_sim.driver.get(net)
        if source is None or source[0] == "box" or net in netlist_sim.CONSTANTS:
            depth = -1
        elif source[0] == "port":
            depth = 0 if net not in ("core_rst_n", "axil_rst_n", "scan_en") else -1
        elif source[0] == "assign":
            depth = port_depth(source[1])
        else:
            instance = fix.instances[source[1]]
            reached = [port_depth(instance.pins[pin]) for pin in cells[instance.master].inputs
                       if instance.pins.get(pin)]
            depth = max(reached) + 1 if reached and max(reached) >= 0 else -1
        depths[net] = depth
        return depth

    literals = [(invert, net) for net in nets for invert in (False, True)]
    values = {literal: (~fix_sim.values[literal[1]] if literal[0] else fix_sim.values[literal[1]])
              for literal in literals}
    best = None
    for literal in literals:
        if fits(values[literal]):
            cost = (port_depth(literal[1]), 0 if matches_base(literal[1]) else 1)
            if best is None or cost < best[0]:
                best = (cost, [literal])
    for first in range(len(literals)):
        for second in range(first + 1, len(literals)):
            one, two = literals[first], literals[second]
            if one[1] == two[1]:
                continue
            for operator, combined in (("&", values[one] & values[two]), ("|", values[one] | values[two])):
                if fits(combined):
                    cost = (max(port_depth(one[1]), port_depth(two[1])),
                            2 - matches_base(one[1]) - matches_base(two[1]))
                    if best is None or cost < best[0]:
                        best = (cost, [one, two], operator)
    if best is None:
        return None
    # A single literal needs no operator
    return form, best[1], best[2] if len(best) > 2 else "&"


class JoinedValues:
    """Values of two simulations of one netlist, one after the other"""

    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.joined = {}

    def __contains__(self, net):
        return net in self.first and net in self.second

    def __getitem__(self, net):
        if net not in self.joined:
            self.joined[net] = np.concatenate((self.first[net], self.second[net]))
        return self.joined[net]

    def get(self, net, default=None):
        return self[net] if net in self else default


class Joined:
    """Two simulations of one netlist read as one with twice the patterns,
    so that a term or a rewired input must hold on both"""

    def __init__(self, first, second):
        self.netlist = first.netlist
        self.driver = first.driver
        self.functions = first.functions
        self.registers = first.registers
        self.words = first.words + second.words
        self.values = JoinedValues(first.values, second.values)

    def next_state(self, register):
        return self.values.get(self.registers[register].pins.get("D"), None)


# Depth of a register's D logic searched for an input to rewire
REWIRE_DEPTH = 3
# An input to rewire arrives at most this long after the clock's arrival (ps)
REWIRE_EARLY = 450.0


def find_rewire(base, base_sim, cells, register, new, literals, fix_sim, arrivals, clock):
    """An early input n of the register's base D logic, within a few gates
    of D, and one literal L of the term, such that the base logic with n
    replaced by n & L or n | L gives the new next state. The patch then
    drives that one input, and its late inputs keep their base paths."""
    base_d = base.instances[register].pins["D"]
    cone = set()
    pins = []
    frontier = [(base_d, 0)]
    while frontier:
        net, depth = frontier.pop()
        source = base_sim.driver.get(net)
        if net in cone or source is None or source[0] != "cell":
            continue
        cone.add(net)
        instance = base.instances[source[1]]
        for pin in cells[instance.master].inputs:
            other = instance.pins.get(pin)
            if not other or other in netlist_sim.CONSTANTS:
                continue
            pins.append((instance.name, pin, other))
            if depth + 1 < REWIRE_DEPTH:
                frontier.append((other, depth + 1))
    ones = np.full(base_sim.words, np.uint64(2**64 - 1))
    zeros = np.zeros(base_sim.words, dtype=np.uint64)

    def value_with(net, name, pin, value, memo):
        if net in memo:
            return memo[net]
        source = base_sim.driver.get(net)
        if net not in cone:
            return base_sim.values.get(net, zeros)
        instance = base.instances[source[1]]
        arguments = []
        for other_pin in cells[instance.master].inputs:
            if instance.name == name and other_pin == pin:
                arguments.append(value)
            else:
                arguments.append(value_with(instance.pins.get(other_pin), name, pin, value, memo))
        memo[net] = base_sim.functions[instance.master + "/" + source[2]](ones, zeros, *arguments)
        return memo[net]

    best = None
    for name, pin, net in pins:
        arrival = arrivals.get(net)
        if arrival is None or arrival - clock > REWIRE_EARLY or net not in base_sim.values:
            continue
        for invert, literal in literals:
            for flip in (False, True):
                values = fix_sim.values[literal]
                if invert != flip:
                    values = ~values
                for form, replaced in (("and", base_sim.values[net] & values), ("or", base_sim.values[net] | values)):
                    if np.array_equal(value_with(base_d, name, pin, replaced, {}), new):
                        cost = (arrival, name, pin, literal, form, invert != flip)
                        if best is None or cost < best:
                            best = cost
    if best is None:
        return None
    arrival, name, pin, literal, form, invert = best
    return name, pin, base.instances[name].pins[pin], (invert, literal), form


def sanitized(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def read_arrivals(path):
    registers = {}
    nets = {}
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "register":
                registers[words[1].replace("\\", "")] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "net":
                nets[words[1].replace("\\", "")] = float(words[3])
                slacks[words[1].replace("\\", "")] = float(words[4])
    return registers, nets, slacks


def find_patch(args):
    cells = netlist_sim.read_liberty(liberty_paths(args.platform_dir))
    held = {"scan_en": 0}
    base = netlist_sim.read_netlist(args.base_netlist)
    fix = netlist_sim.read_netlist(args.fix_netlist)
    base_sim = netlist_sim.Simulation(base, cells, WORDS, SEED, held)
    fix_sim = netlist_sim.Simulation(fix, cells, WORDS, SEED, held)
    places, ports = read_def_places(args.base_def)
    register_times, arrivals, slacks = read_arrivals(args.arrivals)

    # Changed and new registers. Random states hold one of the two domains
    # in reset in all but 1 in 32 patterns (two synchronizers and the joint
    # reset's delay line), which hides a change behind the AXI4-Lite reset,
    # so the states are compared again with every synchronizer and delay
    # stage out of reset.
    running = dict(held)
    for name in base_sim.registers:
        if name.startswith("u_clock_reset.") and name.endswith("_sync.u_second_stage"):
            running[name] = 0
        elif name.startswith("u_clock_reset.joint_delay["):
            running[name] = 0
    base_running = netlist_sim.Simulation(base, cells, WORDS, SEED, running)
    fix_running = netlist_sim.Simulation(fix, cells, WORDS, SEED, running)
    targets = []
    for name in sorted(fix_sim.registers):
        if name not in base_sim.registers:
            targets.append((name, True))
        elif not np.array_equal(fix_sim.next_state(name), base_sim.next_state(name)) \
                or not np.array_equal(fix_running.next_state(name), base_running.next_state(name)):
            targets.append((name, False))
    base_joined = Joined(base_sim, base_running)
    fix_joined = Joined(fix_sim, fix_running)
    dropped = sorted(set(base_sim.registers) - set(fix_sim.registers))
    dropped = [name for name in dropped if not SPARE_NAME.match(name)]
    if dropped:
        sys.exit("fix1 patch: registers of the base netlist missing from the fix netlist: %s" % ", ".join(dropped))
    outputs = [port for port in fix.outputs if not port.startswith("scan_out")
               and not np.array_equal(fix_sim.values[port], base_sim.values.get(port))]
    if outputs:
        sys.exit("fix1 patch: output ports differ, which no register patch covers: %s" % ", ".join(outputs))
    if not targets:
        sys.exit("fix1 patch: the two netlists have the same next states, nothing to patch")

    # Base nets by signature, clock and scan nets left out
    loads = {}
    for instance in base.instances.values():
        for pin, net in instance.pins.items():
            loads.setdefault(net, []).append((instance.name, pin))
    clock_nets = {net for net, pins in loads.items() if any(pin in ("CLK", "GCLK", "clk") for _, pin in pins)}
    # Signatures over both simulations, so that a net equal to a base net
    # only while the AXI4-Lite logic is held in reset does not match it
    signatures = {}
    for net, values in base_sim.values.items():
        if net in netlist_sim.CONSTANTS or net in clock_nets or net.startswith("spare_"):
            continue
        if net == "scan_en" or net not in base_sim.driver or net not in base_running.values:
            continue
        signatures.setdefault(digest(np.concatenate((values, base_running.values[net]))), []).append(net)

    def position(net):
        points = [ports[net]] if net in ports else []
        for instance, _ in loads.get(net, []):
            if instance in places:
                points.append(places[instance][1:])
        return points

    # A base net is tapped where it arrives first, with its distance from
    # the patch's register counted at about 1 ps an um. A net with little
    # setup slack of its own is passed over where another copy exists,
    # since the patch's load would take that slack.
    def tap_cost(net, where):
        spread = min([distance(p, where) for p in position(net)] or [1e3])
        guard = TAP_PENALTY if slacks.get(net, 1e6) < SLACK_GUARD else 0.0
        return arrivals.get(net, 1e4) + spread + guard

    prefix_centres = {}
    for name, (master, x, y) in places.items():
        prefix = name.split(".")[0]
        prefix_centres.setdefault(prefix, []).append((x, y))

    def reference(register, new):
        if not new and register in places:
            return places[register][1:]
        points = prefix_centres.get(register.split(".")[0], [(0.0, 0.0)])
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Cone of every target back to nets that the base netlist already has
    new_registers = {name for name, new in targets if new}
    register_outputs = {}
    for name in new_registers:
        for pin, net in fix.instances[name].pins.items():
            if pin in ("QN", "Q"):
                register_outputs[net] = (name, pin)
    inputs = {}
    cone = []
    seen = set()
    reached = {}

    def item_inputs(item):
        if item[0] == "assign":
            return [item[2]]
        instance = fix.instances[item[2]]
        return [instance.pins[pin] for pin in cells[instance.master].inputs if instance.pins.get(pin)]

    def matches_base(net):
        values = fix_joined.values[net]
        return digest(values) in signatures or digest(~values) in signatures

    core_latency = sorted(latency for clock, latency, _ in register_times.values() if clock == "core_clk")
    core_latency = core_latency[len(core_latency) // 2]

    # A changed register whose new next state is its old one gated by a
    # term (new = old & t, or new = old | t) keeps the old logic, and only
    # the term is built. The old D net, or its complement, then enters the
    # patch at the last gate, which keeps late inputs off the patch's depth.
    decomposed = {}
    rewired = {}
    for index, (name, new) in enumerate(targets):
        if new:
            continue
        # A change seen on few patterns cannot vouch for a term, so such a
        # register's own cone is patched
        changed = fix_joined.next_state(name) ^ base_joined.next_state(name)
        if int(np.unpackbits(changed.view(np.uint8)).sum()) < RARE:
            print("fix1 patch: %s changes on fewer than %d patterns, its cone is patched" % (name, RARE))
            continue
        term = find_term(fix, fix_joined, cells, name, base_joined.next_state(name), matches_base)
        if term is None:
            continue
        form, literals, operator = term
        rewire = find_rewire(base, base_joined, cells, name, fix_joined.next_state(name), literals, fix_joined,
                             arrivals, core_latency)
        if rewire is not None:
            instance, pin, net, literal, gate_form = rewire
            key = "old_d_%d" % index
            inputs[key] = {"kind": "base", "net": net, "invert": False}
            reached[key] = {index}
            decomposed[index] = (gate_form, [literal], key, "&")
            rewired[index] = {"instance": instance, "pin": pin}
            print("fix1 patch: %s keeps its D logic; input %s of %s takes %s %s %s%s"
                  % (name, pin, instance, net, "&" if gate_form == "and" else "|",
                     "~" if literal[0] else "", literal[1]))
            continue
        base_d = base.instances[name].pins["D"]
        values = base_joined.values[base_d]
        complement = signatures.get(digest(~values), [])
        where = reference(name, False)
        if complement:
            chosen = min(complement, key=lambda n: (tap_cost(n, where), n))
            entry = {"kind": "base", "net": chosen, "invert": True}
        else:
            entry = {"kind": "base", "net": base_d, "invert": False}
        key = "old_d_%d" % index
        inputs[key] = entry
        reached[key] = {index}
        decomposed[index] = (form, literals, key, operator)
        print("fix1 patch: %s keeps its old D, %s a term of %d literals"
              % (name, "and" if form == "and" else "or", len(literals)))

    queue = []
    for index, (name, new) in enumerate(targets):
        if index in decomposed:
            for invert, net in decomposed[index][1]:
                queue.append((net, reference(name, new), index))
            continue
        net = fix.instances[name].pins["D"]
        queue.append((net, reference(name, new), index))
    while queue:
        net, where, index = queue.pop()
        if (net, index) in seen:
            continue
        seen.add((net, index))
        reached.setdefault(net, set()).add(index)
        if net in inputs or any(item[1] == net for item in cone):
            for item in cone:
                if item[1] == net:
                    queue += [(n, where, index) for n in item_inputs(item)]
            continue
        values = fix_joined.values[net]
        if net in register_outputs:
            register, pin = register_outputs[net]
            inputs[net] = {"kind": "register", "register": register, "pin": pin, "invert": False}
            continue
        if net in netlist_sim.CONSTANTS or not values.any() or not (~values).any():
            inputs[net] = {"kind": "constant", "value": int(bool(values[0] & np.uint64(1)))}
            continue
        source = fix_sim.driver.get(net)
        if minority(values) >= RARE or source[0] in ("port", "box"):
            candidates = [(False, name) for name in signatures.get(digest(values), [])]
            candidates += [(True, name) for name in signatures.get(digest(~values), [])]
            if candidates:
                invert, chosen = min(candidates, key=lambda c: (tap_cost(c[1], where), c[1]))
                inputs[net] = {"kind": "base", "net": chosen, "invert": invert}
                continue
        if source is None or source[0] in ("port", "box"):
            sys.exit("fix1 patch: net %s of the fix netlist matches no base net and is no register output" % net)
        if source[0] == "assign":
            cone.append(("assign", net, source[1]))
            queue.append((source[1], where, index))
            continue
        instance = fix.instances[source[1]]
        cone.append(("cell", net, instance.name, source[2]))
        for pin in cells[instance.master].inputs:
            if instance.pins.get(pin):
                queue.append((instance.pins[pin], where, index))

    # Patch module
    lines = ["module fix1_patch ("]
    ports_in = []
    ports_out = []
    body = []
    patch_inputs = []
    wires_extra = set()
    # One port for each base net or new register, whatever the polarity
    # that the fix nets take of it. A late base net gets a second port for
    # its complement, which an inverter spare beside its driver will give,
    # so that the mapping can put either polarity on the last gate.
    core_latency = sorted(latency for clock, latency, _ in register_times.values() if clock == "core_clk")
    core_latency = core_latency[len(core_latency) // 2]
    port_of = {}
    late = {}
    for net, entry in sorted(inputs.items()):
        if entry["kind"] == "constant":
            body.append("  assign %s = 1'b%d;" % (sanitized(net), entry["value"]))
            continue
        source = entry.get("net", entry.get("register"))
        for complement in (False, True):
            key = (source, complement)
            if complement and not (entry["kind"] == "base" and not net.startswith("old_d_")
                                   and arrivals.get(source, 0.0) - core_latency > LATE):
                continue
            if key not in port_of:
                port_of[key] = "in_%d" % len(port_of)
                ports_in.append(port_of[key])
                patch_inputs.append(dict(entry, port=port_of[key], fix_net=net, invert=False,
                                         kind="complement" if complement else entry["kind"]))
            else:
                first = next(e for e in patch_inputs if e["port"] == port_of[key])
                reached[first["fix_net"]] = reached[first["fix_net"]] | reached[net]
            if complement:
                late[source] = (port_of[(source, False)], port_of[key])
        body.append("  assign %s = %s%s;" % (sanitized(net), "~" if entry["invert"] else "", port_of[(source, False)]))
    done = set()
    for item in cone:
        if item[1] in done:
            continue
        done.add(item[1])
        if item[0] == "assign":
            body.append("  assign %s = %s;" % (sanitized(item[1]), sanitized(item[2])))
            continue
        instance = fix.instances[item[2]]
        cell = cells[instance.master]
        expression = netlist_sim.function_expression(cell.outputs[item[3]])
        expression = expression.replace("ONE", "1'b1").replace("ZERO", "1'b0")
        for pin in sorted(cell.inputs, key=len, reverse=True):
            expression = re.sub(r"\b%s\b" % pin, sanitized(instance.pins.get(pin, "1'b0")), expression)
        body.append("  assign %s = %s;" % (sanitized(item[1]), expression))

    # Each output that a late base net reaches is split on the latest such
    # net (v ? f1 : f0, with both cofactors from copies of the cone), so
    # that the late net enters at the last gate. With a constant cofactor
    # the mapping is left one gate, fed by the net or its complement.
    copies = []
    latest = {}
    for source, (direct, inverse) in late.items():
        readers = [net for net, entry in inputs.items() if entry.get("net") == source and not net.startswith("old_d_")]
        for index in set().union(*[reached[net] for net in readers]):
            if index in decomposed:
                continue
            if index not in latest or arrivals[source] > arrivals[latest[index][0]]:
                latest[index] = (source, direct, inverse)
    for source, direct, inverse in sorted(set(latest.values())):
        for value in (0, 1):
            suffix = "__%s_%d" % (direct, value)
            for line in body:
                left, right = line[len("  assign "):-1].split(" = ", 1)
                if right in (direct, "~" + direct):
                    right = "1'b%d" % (value ^ right.startswith("~"))
                else:
                    right = re.sub(r"\b(n_\w+)", lambda m: m.group(1) + suffix, right)
                copies.append("  assign %s%s = %s;" % (left, suffix, right))
                wires_extra.add(left + suffix)
    body += copies

    # Values of the patch's wires on the simulated patterns
    definitions = {}
    for line in body:
        left, right = line[len("  assign "):-1].split(" = ", 1)
        definitions[left] = right
    port_values = {}
    for entry in patch_inputs:
        if entry["kind"] == "register":
            port_values[entry["port"]] = fix_joined.values[entry["fix_net"]]
        elif entry["kind"] == "complement":
            port_values[entry["port"]] = ~base_joined.values[entry["net"]]
        else:
            port_values[entry["port"]] = base_joined.values[entry["net"]]
    evaluated = {}

    def evaluate(wire):
        if wire in port_values:
            return port_values[wire]
        if wire not in evaluated:
            expression = definitions[wire].replace("1'b0", "ZERO").replace("1'b1", "ONE")
            names = set(re.findall(r"\b(?:n_\w+|in_\d+)\b", expression))
            scope = {name: evaluate(name) for name in names}
            scope["ZERO"] = np.zeros(fix_joined.words, dtype=np.uint64)
            scope["ONE"] = ~scope["ZERO"]
            evaluated[wire] = eval(expression, {}, scope)
        return evaluated[wire]

    # An output whose split gives no single last gate keeps its cone whole
    def split_values(net, late_entry):
        source, direct, inverse = late_entry
        return (evaluate(sanitized(net) + "__%s_1" % direct), evaluate(sanitized(net) + "__%s_0" % direct))

    patch_outputs = []
    for index, (name, new) in enumerate(targets):
        port = "out_%d" % index
        ports_out.append(port)
        net = fix.instances[name].pins["D"]
        if index in decomposed:
            form, literals, key, operator = decomposed[index]
            term = (" %s " % operator).join(
                "%s%s" % ("~" if invert else "", sanitized(literal)) for invert, literal in literals)
            body.append("  assign %s = %s %s (%s);" % (port, sanitized(key), "&" if form == "and" else "|", term))
            if index in rewired:
                patch_outputs.append({"port": port, "register": name, "new": new, "fix_net": net,
                                      "base_d": base.instances[name].pins.get("D"), "rewire": rewired[index]})
                continue
        elif index in latest and last_gate(*split_values(net, latest[index]), *latest[index][1:], port):
            source, direct, inverse = latest[index]
            high, low = sanitized(net) + "__%s_1" % direct, sanitized(net) + "__%s_0" % direct
            kind, pins, inner = last_gate(evaluate(high), evaluate(low), direct, inverse, port)
            body.append("  assign %s = ~%s;" % (port, high if inner == "high" else low))
            patch_outputs.append({"port": port, "register": name, "new": new, "fix_net": net,
                                  "base_d": None if new else base.instances[name].pins.get("D"),
                                  "final": {"kind": kind, "pins": pins}})
            continue
        else:
            body.append("  assign %s = %s;" % (port, sanitized(net)))
        patch_outputs.append({"port": port, "register": name, "new": new, "fix_net": net,
                              "base_d": None if new else base.instances[name].pins.get("D")})
    wires = sorted({sanitized(net) for net in inputs} | {sanitized(item[1]) for item in cone} | wires_extra)
    lines[0] = "module fix1_patch (%s);" % ", ".join(ports_in + ports_out)
    lines += ["  input %s;" % port for port in ports_in]
    lines += ["  output %s;" % port for port in ports_out]
    lines += ["  wire %s;" % wire for wire in wires]
    lines += body
    lines.append("endmodule")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.v"), "w") as out:
        out.write("// Generated by scripts/fix1_patch.py find (make fix1-layout)\n")
        out.write("\n".join(lines) + "\n")

    write_constraints(os.path.join(args.out, "patch.sdc"), patch_inputs, patch_outputs, reached,
                      register_times, arrivals)

    # Inputs and targets, for the record
    with open(os.path.join(args.out, "patch_inputs.txt"), "w") as out:
        for entry in patch_inputs:
            feeds = sorted(reached[entry["fix_net"]])
            out.write("%s %s %s %s\n" % (entry["port"], entry["kind"], entry.get("net", entry.get("register")),
                                         ",".join("out_%d" % index for index in feeds)))
    with open(os.path.join(args.out, "patch_targets.txt"), "w") as out:
        for entry in patch_outputs:
            out.write("%s %s %s\n" % (entry["port"], "new" if entry["new"] else "changed", entry["register"]))

    record = {"targets": patch_outputs, "inputs": patch_inputs, "cone_cells": len(done),
              "patterns": WORDS * 64, "rare_limit": RARE}
    with open(os.path.join(args.out, "patch.json"), "w") as out:
        json.dump(record, out, indent=1)
    print("fix1 patch: %d targets (%d new registers), %d patch inputs, %d fix cells in the cone"
          % (len(targets), len(new_registers), len(patch_inputs), len(done)))
    for entry in patch_outputs:
        print("  target %-45s %s" % (entry["register"], "new" if entry["new"] else "changed"))
    for entry in patch_inputs:
        print("  input  %-8s %-10s %s%s" % (entry["port"], entry["kind"], "~" if entry["invert"] else "",
                                            entry.get("net", entry.get("register"))))


def last_gate(high, low, direct, inverse, port):
    """The spare gate that joins a late net v to the rest of its output,
    v ? high : low, when one cofactor is constant; the mapped patch gives
    the complement of the other cofactor on the output port."""
    if not low.any():
        return "nor2", {"A": inverse, "B": port}, "high"
    if not high.any():
        return "nor2", {"A": direct, "B": port}, "low"
    if not (~low).any():
        return "nand2", {"A": direct, "B": port}, "high"
    if not (~high).any():
        return "nand2", {"A": inverse, "B": port}, "low"
    return None


# ------------------------------------------------------------------------------
# Constraints of the mapping
# ------------------------------------------------------------------------------

# A spare gate with its wire to the next cluster took about five times the
# mapping's estimate of a gate in the first routed trials (80 to 110
# against 20 ps), and a sixth leaves room for the load on tapped nets. Every time of the patch is divided by this ratio, so that the
# mapping weighs each gate on a late path as the routed patch will.
TIME_SCALE = 6.0
CLOCK_TO_OUTPUT = 100.0
INVERTER_TAP = 50.0
LAST_GATE = 50.0


def write_constraints(path, patch_inputs, patch_outputs, reached, register_times, arrivals):
    # Each output is timed against a virtual copy of its register's clock,
    # from the mean clock arrival at the changed registers of that clock.
    # New registers hang on core_clk leaves.
    clocks = {}
    latencies = {}
    budgets = []
    for entry in patch_outputs:
        if entry["new"]:
            clocks[entry["port"]] = "core_clk"
            continue
        clock, latency, budget = register_times[entry["register"]]
        clocks[entry["port"]] = clock
        latencies.setdefault(clock, []).append(latency)
        if clock == "core_clk":
            budgets.append(budget)
    periods = {"core_clk": PERIOD, "axil_clk": 2 * PERIOD}
    # Every output keeps what setup, uncertainty and skew take at the changed
    # core_clk register, whose paths are the tight ones. AXI4-Lite paths
    # that start on core_clk are held to the core_clk period there too.
    budget = max(budgets)
    lines = ["# Generated by scripts/fix1_patch.py find (make fix1-layout)"]
    for clock in sorted(set(clocks.values())):
        lines.append("create_clock -name patch_%s -period %.1f" % (clock, periods[clock] / TIME_SCALE))
    latency = {clock: sum(values) / len(values) for clock, values in latencies.items()}
    for entry in patch_inputs:
        port_out = "out_%d" % min(reached[entry["fix_net"]])
        clock = clocks[port_out]
        if entry["kind"] in ("base", "complement"):
            arrival = arrivals.get(entry["net"], latency[clock]) - latency[clock]
            if entry["kind"] == "complement":
                arrival += INVERTER_TAP
        else:
            arrival = CLOCK_TO_OUTPUT
        lines.append("set_input_delay -clock patch_%s %.1f [get_ports %s]"
                     % (clock, max(arrival, 0.0) / TIME_SCALE, entry["port"]))
    for entry in patch_outputs:
        extra = LAST_GATE if entry.get("final") else 0.0
        lines.append("set_output_delay -clock patch_%s %.1f [get_ports %s]"
                     % (clocks[entry["port"]], (budget + extra) / TIME_SCALE, entry["port"]))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Spare assignment
# ------------------------------------------------------------------------------


class Gate:
    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins
        self.spare = None


def free_spares(base, places, marked):
    """Spares whose inputs still sit on their cluster's tie-low net and whose
    output is open (a flip-flop: D on tie-low)."""
    spares = {}
    low_nets = {instance.pins.get("L") for instance in base.instances.values()
                if instance.master.startswith("TIELO")}
    read = {}
    for instance in base.instances.values():
        for pin, net in instance.pins.items():
            if pin not in ("Y", "L", "H", "QN"):
                read[net] = True
    drivers_of_loads = set(read)
    for name, instance in base.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = match.group(3)
        if kind in ("tielo", "tiehi") or kind in marked:
            continue
        master = instance.master.split("_ASAP7")[0]
        if SPARE_KINDS.get(master) != kind:
            sys.exit("fix1 assign: spare %s is a %s, not a %s" % (name, instance.master, kind))
        if kind == "dff":
            free = instance.pins.get("D") in low_nets
        else:
            inputs = [net for pin, net in instance.pins.items() if pin != "Y"]
            free = all(net in low_nets for net in inputs) and instance.pins.get("Y") not in drivers_of_loads
        if free and name in places:
            spares.setdefault(kind, []).append((name, places[name][1], places[name][2]))
    return spares


def assign_spares(args):
    with open(args.patch) as source:
        patch = json.load(source)
    base = netlist_sim.read_netlist(args.base_netlist)
    mapped = netlist_sim.read_netlist(args.mapped)
    places, ports = read_def_places(args.base_def)
    marked = set(args.mark_used.split(",")) if args.mark_used else set()
    spares = free_spares(base, places, marked)

    loads = {}
    for instance in base.instances.values():
        for pin, net in instance.pins.items():
            loads.setdefault(net, []).append(instance.name)

    # A base net counts at its driver, since its delay grows with the
    # distance from there.
    drivers = {}
    for instance in base.instances.values():
        for pin, net in instance.pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK") or pin.startswith("rd_out"):
                drivers[net] = instance.name

    def net_points(net):
        if net in ports:
            return [ports[net]]
        if drivers.get(net) in places:
            return [places[drivers[net]][1:]]
        return [places[name][1:] for name in loads.get(net, []) if name in places]

    # Patch gates, the new registers among them
    # A constant that the mapping ties off is taken from a cluster's tie
    # cell, as every constant of the patch is
    gates = {}
    constants = {}
    for instance in mapped.instances.values():
        master = instance.master.split("_ASAP7")[0]
        kind = SPARE_KINDS.get(master)
        if kind in ("tielo", "tiehi"):
            constants[instance.pins["L" if kind == "tielo" else "H"]] = "1'b0" if kind == "tielo" else "1'b1"
            continue
        if kind is None or kind == "dff":
            sys.exit("fix1 assign: mapped cell %s is a %s, which is no spare kind" % (instance.name, instance.master))
        gates[instance.name] = Gate(instance.name, kind, dict(instance.pins))
    inputs = {entry["port"]: entry for entry in patch["inputs"]}
    outputs = {entry["port"]: entry for entry in patch["targets"]}
    # A target with a last gate takes its D from that gate.
    target_net = {}
    for port, entry in outputs.items():
        target_net[port] = port
        if entry.get("final"):
            target_net[port] = port + "_final"
            pins = dict(entry["final"]["pins"], Y=target_net[port])
            gates["last_" + port] = Gate("last_" + port, entry["final"]["kind"], pins)
    for port, entry in outputs.items():
        if entry["new"]:
            gates[entry["register"]] = Gate(entry["register"], "dff", {"D": target_net[port]})
    for port, entry in inputs.items():
        if entry["kind"] == "register":
            gates[entry["register"]].pins["QN"] = port
        elif entry["kind"] == "complement":
            gates["tap_" + port] = Gate("tap_" + port, "inv", {"A": "base:" + entry["net"], "Y": port})
    aliases = dict(mapped.assigns)
    aliases.update(constants)

    # Lateness of each base input, from the routed base's arrivals
    register_times, arrivals, slacks = read_arrivals(args.arrivals)
    core_latency = sorted(latency for clock, latency, _ in register_times.values() if clock == "core_clk")
    core_latency = core_latency[len(core_latency) // 2]

    def base_net(port):
        if port.startswith("base:"):
            return port[len("base:"):]
        entry = inputs.get(port)
        return entry["net"] if entry is not None and entry["kind"] == "base" else None

    def lateness(port):
        net = base_net(port)
        return 0.0 if net is None else arrivals.get(net, core_latency) - core_latency

    # A late base net, and one whose own setup slack is small, reaches its
    # patch loads through one free BUFx2 beside its driver, so that the base
    # paths that share it see one small load and the spread patch has a
    # stronger driver.
    readers = {}
    for gate in gates.values():
        for pin, net in gate.pins.items():
            if pin not in ("Y", "QN", "QN_new"):
                readers.setdefault(aliases.get(net, net), []).append((gate, pin))
    for port in sorted(inputs):
        # The old D of a kept register loses its own load, so it needs none.
        old_d = inputs.get(port, {}).get("fix_net", "").startswith("old_d_")
        tight = base_net(port) is not None and slacks.get(base_net(port), 1e6) < SLACK_GUARD and not old_d
        if (lateness(port) > LATE and len(readers.get(port, [])) > 1) or (tight and readers.get(port)):
            tap = "tap_" + port
            for gate, pin in readers[port]:
                gate.pins[pin] = tap
            gates[tap] = Gate(tap, "buf", {"A": port, "Y": tap})

    def fixed_points(net):
        net = aliases.get(net, net)
        weight = 1.0 + max(0.0, lateness(net) - LATE) / 25.0
        if base_net(net) is not None:
            return [point + (weight,) for point in net_points(base_net(net))]
        for port, entry in outputs.items():
            if net == target_net[port] and not entry["new"]:
                return [places[entry["register"]][1:] + (ENDPOINT_WEIGHT,)]
        return []

    members = {}
    for gate in gates.values():
        for net in gate.pins.values():
            members.setdefault(aliases.get(net, net), []).append(gate)
    drivers_in_patch = {}
    for gate in gates.values():
        for pin, net in gate.pins.items():
            if pin in ("Y", "QN_new") or (gate.kind == "dff" and pin == "QN"):
                drivers_in_patch[aliases.get(net, net)] = gate

    def readers_of(net):
        return [(gate, pin) for gate in gates.values() for pin, other in gate.pins.items()
                if pin not in ("Y", "QN", "QN_new") and aliases.get(other, other) == net]

    def centre_of(points):
        total = sum(p[2] for p in points)
        return (sum(p[0] * p[2] for p in points) / total, sum(p[1] * p[2] for p in points) / total)

    used = []

    def place(gate, centre):
        free = [spare for spare in spares.get(gate.kind, []) if spare[0] not in used]
        reachable = [spare for spare in free if distance(spare[1:], centre) <= args.reach]
        if not reachable:
            sys.exit("fix1 assign: FAIL no free %s spare within %.1f um of (%.1f, %.1f) for patch cell %s; "
                     "%d free in the block, the nearest %s"
                     % (gate.kind, args.reach, centre[0], centre[1], gate.name, len(free),
                        "%.1f um away" % min(distance(s[1:], centre) for s in free) if free else "none"))
        gate.spare = min(reachable, key=lambda spare: (distance(spare[1:], centre), spare[0]))
        used.append(gate.spare[0])

    # A tap for a far cluster: the free buffer that adds the least wire on
    # the way from the driver to the cluster, the nearer the driver the better
    def place_between(gate, driver, cluster):
        free = [spare for spare in spares.get(gate.kind, []) if spare[0] not in used
                and distance(spare[1:], driver) <= args.reach]
        if not free:
            place(gate, driver)
            return
        gate.spare = min(free, key=lambda spare: (distance(driver, spare[1:]) + distance(spare[1:], cluster),
                                                  distance(driver, spare[1:]), spare[0]))
        used.append(gate.spare[0])

    # New registers first, each as near as it can be to the late base nets
    # of its next-state logic, which decide its setup
    pending = set(gates)
    for name in sorted(gates):
        gate = gates[name]
        if gate.kind != "dff":
            continue
        points = []
        stack = [gate.pins["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            net = aliases.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            points += fixed_points(net)
            driver = drivers_in_patch.get(net)
            if driver is not None and driver.kind != "dff":
                stack += [n for pin, n in driver.pins.items() if pin != "Y"]
        late = [p for p in points if p[2] > 1.0] or points
        place(gate, centre_of(late))
        pending.discard(name)

    # Last gates next, each beside the register that it feeds. Then the
    # taps beside their base net's driver, an inverter tap once for each
    # cluster of last gates that read a late complement: one long net from
    # a single tap to every cluster was the slowest part of the patch.
    for name in sorted(gates):
        gate = gates[name]
        if not name.startswith("last_"):
            continue
        register = [other for other in gates.values() if other.kind == "dff" and other.pins["D"] == gate.pins["Y"]]
        if register:
            where = (register[0].spare[1], register[0].spare[2])
        else:
            where = fixed_points(gate.pins["Y"])[0][:2]
        place(gate, where)
        pending.discard(name)

    # A changed register's D gate, and the gates that feed it, go beside the
    # register as well, so that the wire to them is driven by the old D and
    # the taps, not by weak spares
    def output_of(gate):
        net = gate.pins.get("Y")
        return aliases.get(net, net)

    for port, entry in sorted(outputs.items()):
        if entry["new"] or entry.get("final") or entry["register"] not in places:
            continue
        where = places[entry["rewire"]["instance"] if entry.get("rewire") else entry["register"]][1:]
        last = [name for name in sorted(pending) if output_of(gates[name]) == target_net[port]]
        feeding = [name for name in sorted(pending) for gate in last
                   if output_of(gates[name]) in [aliases.get(net, net) for pin, net in gates[gate].pins.items() if pin != "Y"]]
        for name in last + feeding:
            if name in pending:
                place(gates[name], where)
                pending.discard(name)
                print("fix1 assign: %s, in the D logic of %s, on %s" % (name, entry["register"], gates[name].spare[0]))

    # Taps, one for each cluster of placed readers (the readers still to be
    # placed share the first); the first tap of every net is laid before
    # the others, so that each net has a tap beside its driver
    later = []
    for name in sorted(gates):
        gate = gates[name]
        if not name.startswith("tap_"):
            continue
        groups = {}
        for reader, pin in readers_of(gate.pins["Y"]):
            cluster = SPARE_NAME.match(reader.spare[0]).group(1, 2) if reader.spare else ("", "")
            groups.setdefault(cluster, []).append((reader, pin))
        groups = groups or {("", ""): []}
        driver = fixed_points(gate.pins["A"])[0][:2]
        for number, (cluster, members_of_group) in enumerate(sorted(groups.items())):
            if number == 0:
                tap = gate
                place(tap, driver)
            else:
                tap = Gate("%s_%d" % (name, number), gate.kind,
                           {"A": gate.pins["A"], "Y": "%s_%d" % (gate.pins["Y"], number)})
                gates[tap.name] = tap
                for reader, pin in members_of_group:
                    reader.pins[pin] = tap.pins["Y"]
                later.append((tap, driver, centre_of([reader.spare[1:] + (1.0,) for reader, _ in members_of_group])))
        pending.discard(name)
    for tap, driver, cluster in later:
        place_between(tap, driver, cluster)

    # Then each gate at the weighted centroid of its placed connections
    while pending:
        best = None
        for name in sorted(pending):
            gate = gates[name]
            points = []
            for net in gate.pins.values():
                net = aliases.get(net, net)
                points += fixed_points(net)
                points += [(other.spare[1], other.spare[2], 1.0) for other in members.get(net, [])
                           if other.spare and other is not gate]
            weight = sum(point[2] for point in points)
            if points and (best is None or weight > best[1]):
                best = (name, weight, points)
        if best is None:
            sys.exit("fix1 assign: gates %s join nothing placed" % ", ".join(sorted(pending)))
        name, _, points = best
        place(gates[name], centre_of(points))
        pending.discard(name)

    # The cluster's tie net, or else the nearest tie cell's
    def tie_net(spare, high):
        match = SPARE_NAME.match(spare[0])
        name = "spare_c%s_r%s_%s" % (match.group(1), match.group(2), "hi" if high else "lo")
        if name in loads:
            return name
        prefix, pin = ("TIEHI", "H") if high else ("TIELO", "L")
        ties = [(distance(places[i.name][1:], spare[1:]), i.pins[pin]) for i in base.instances.values()
                if i.master.startswith(prefix) and i.pins.get(pin) and i.name in places]
        if not ties:
            sys.exit("fix1 assign: FAIL no tie cell for a constant of %s" % spare[0])
        return min(ties)[1]

    # Connections
    edits = []
    touched = set()
    net_names = {}
    for port, entry in inputs.items():
        if entry["kind"] == "complement":
            net_names["base:" + entry["net"]] = entry["net"]
            net_names[port] = "fix1_%s" % port
        elif entry["kind"] == "base":
            net_names[port] = entry["net"]
        else:
            spare = gates[entry["register"]].spare[0]
            net_names[port] = base.instances[spare].pins.get("QN") or "fix1_%s_qn" % spare
            if not base.instances[spare].pins.get("QN"):
                gates[entry["register"]].pins["QN_new"] = port
    for port, entry in outputs.items():
        if port in aliases:
            continue
        net_names[port] = "fix1_%s" % port
    count = 0
    for gate in sorted(gates.values(), key=lambda g: g.name):
        for pin, net in sorted(gate.pins.items()):
            net = aliases.get(net, net)
            if net in ("1'b0", "1'b1"):
                net_names[net + gate.spare[0]] = tie_net(gate.spare, net == "1'b1")
                net = net + gate.spare[0]
            elif net not in net_names:
                count += 1
                net_names[net] = "fix1_net%d" % count
    created = sorted({name for key, name in net_names.items() if name.startswith("fix1_")})
    for name in created:
        edits.append(("net", name))
    for gate in sorted(gates.values(), key=lambda g: g.name):
        for pin, net in sorted(gate.pins.items()):
            net = aliases.get(net, net)
            if gate.kind == "dff" and pin == "QN":
                continue
            if pin == "QN_new":
                pin = "QN"
            key = net + gate.spare[0] if net in ("1'b0", "1'b1") else net
            edits.append(("connect", gate.spare[0], pin, net_names[key]))
    for port, entry in outputs.items():
        net = aliases.get(target_net[port], target_net[port])
        target = net_names.get(net)
        if entry["new"]:
            continue
        if entry.get("rewire"):
            edits.append(("connect", entry["rewire"]["instance"], entry["rewire"]["pin"], target))
        else:
            edits.append(("connect", entry["register"], "D", target))
    for edit in edits:
        if edit[0] == "connect":
            touched.add(edit[3])
            instance = base.instances.get(edit[1])
            if instance is not None and instance.pins.get(edit[2]):
                touched.add(instance.pins[edit[2]])
    for gate in gates.values():
        if gate.kind == "dff":
            touched.add(base.instances[gate.spare[0]].pins["QN"])

    # Longest connection added: a spare pin to the farthest pin of its net
    longest = 0.0
    for edit in edits:
        if edit[0] != "connect":
            continue
        where = places[edit[1]][1:]
        others = [places[name][1:] for name in loads.get(edit[3], []) if name != edit[1] and name in places]
        others += [places[e[1]][1:] for e in edits if e[0] == "connect" and e[3] == edit[3] and e[1] != edit[1]]
        if edit[3] in ports:
            others.append(ports[edit[3]])
        if others and not edit[3].startswith("spare_"):
            longest = max(longest, min(distance(where, other) for other in others))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edits.tsv"), "w") as out:
        out.write("# Generated by scripts/fix1_patch.py assign (make fix1-layout)\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    kinds = {}
    for gate in gates.values():
        kinds[gate.kind] = kinds.get(gate.kind, 0) + 1
    record = {"spares": {gate.name: gate.spare[0] for gate in gates.values()}, "kinds": kinds,
              "nets_touched": sorted(touched), "nets_created": created, "longest_um": round(longest, 2),
              "reach_um": args.reach,
              "free_before": {kind: len(names) for kind, names in sorted(spares.items())}}
    with open(os.path.join(args.out, "assign.json"), "w") as out:
        json.dump(record, out, indent=1)
    print("fix1 assign: %d spares used (%s), %d nets touched, longest connection %.1f um"
          % (len(gates), ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items())), len(touched), longest))


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------


def write_record(args):
    with open(os.path.join(args.patch, "patch.json")) as source:
        patch = json.load(source)
    with open(os.path.join(args.patch, "assign.json")) as source:
        assign = json.load(source)
    timing = {}
    hold_buffers = []
    rerouted = 0
    reports = []
    for name in ("fix1_timing_func.txt", "fix1_timing_shift.txt", "fix1_routes.txt"):
        with open(os.path.join(args.flow, name)) as source:
            reports += [line.split() for line in source if line.strip()]
    for words in reports:
        if words[0] in ("func", "shift"):
            timing[words[0]] = (float(words[2]), float(words[5]))
        elif words[0] == "rerouted":
            rerouted = int(words[1])
        elif words[0] == "hold_buffers":
            hold_buffers = words[2:]
    kinds = dict(assign["kinds"])
    if hold_buffers:
        kinds["buf"] = kinds.get("buf", 0) + len(hold_buffers)
    lines = [
        "Metal fix 1 patch record",
        "Generated by scripts/fix1_patch.py record (make fix1-layout); do not edit.",
        "",
        "Patch targets (registers whose next state differs, or that are new):",
    ]
    for target in patch["targets"]:
        if target["new"]:
            how = "new, on %s" % assign["spares"][target["register"]]
        elif target.get("rewire"):
            how = "changed, by input %s of %s" % (target["rewire"]["pin"], target["rewire"]["instance"])
        else:
            how = "changed"
        lines.append("  %-48s %s" % (target["register"], how))
    lines += ["", "Spares used by kind:"]
    for kind, count in sorted(kinds.items()):
        lines.append("  %-6s %3d" % (kind, count))
    lines.append("  %-6s %3d" % ("all", sum(kinds.values())))
    if hold_buffers:
        lines.append("  (buf includes %d hold buffers: %s)" % (len(hold_buffers), ", ".join(hold_buffers)))
    lines += [
        "",
        "%-38s %10s" % ("Figure", "Value"),
        "%-38s %10d" % ("Patch inputs from base nets", len({e["net"] for e in patch["inputs"] if e["kind"] in ("base", "complement")})),
        "%-38s %10d" % ("Fix netlist cells in the patch cone", patch["cone_cells"]),
        "%-38s %10d" % ("Random patterns", patch["patterns"]),
        "%-38s %10d" % ("Nets rerouted", rerouted),
        "%-38s %10.1f" % ("Longest connection added (um)", assign["longest_um"]),
        "%-38s %10.1f" % ("Reach (um)", assign["reach_um"]),
    ]
    for mode in ("func", "shift"):
        setup, hold = timing.get(mode, (float("nan"), float("nan")))
        lines.append("%-38s %10.1f" % ("Worst setup, slow corner, %s (ps)" % mode, setup))
        lines.append("%-38s %10.1f" % ("Worst hold, fast corner, %s (ps)" % mode, hold))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("find")
    find.add_argument("--base-netlist", required=True)
    find.add_argument("--base-def", required=True)
    find.add_argument("--fix-netlist", required=True)
    find.add_argument("--arrivals", required=True)
    find.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    find.add_argument("--out", required=True)
    assign = commands.add_parser("assign")
    assign.add_argument("--patch", required=True)
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--base-netlist", required=True)
    assign.add_argument("--base-def", required=True)
    assign.add_argument("--reach", type=float, default=REACH)
    assign.add_argument("--arrivals", required=True)
    assign.add_argument("--mark-used", default="")
    assign.add_argument("--out", required=True)
    record = commands.add_parser("record")
    record.add_argument("--patch", required=True)
    record.add_argument("--flow", required=True)
    record.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "find":
        find_patch(args)
    elif args.command == "assign":
        assign_spares(args)
    else:
        write_record(args)


if __name__ == "__main__":
    main()

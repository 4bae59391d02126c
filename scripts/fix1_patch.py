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

WORDS = 1024
SEED = 20
RARE = 32
REACH = 30.0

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


def sanitized(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def find_patch(args):
    cells = netlist_sim.read_liberty(liberty_paths(args.platform_dir))
    held = {"scan_en": 0}
    base = netlist_sim.read_netlist(args.base_netlist)
    fix = netlist_sim.read_netlist(args.fix_netlist)
    base_sim = netlist_sim.Simulation(base, cells, WORDS, SEED, held)
    fix_sim = netlist_sim.Simulation(fix, cells, WORDS, SEED, held)
    places, ports = read_def_places(args.base_def)

    # Changed and new registers
    targets = []
    for name in sorted(fix_sim.registers):
        fix_next = fix_sim.next_state(name)
        if name not in base_sim.registers:
            targets.append((name, True))
        elif not np.array_equal(fix_next, base_sim.next_state(name)):
            targets.append((name, False))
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
    signatures = {}
    for net, values in base_sim.values.items():
        if net in netlist_sim.CONSTANTS or net in clock_nets or net.startswith("spare_"):
            continue
        if net == "scan_en" or base_sim.driver.get(net, ("", ""))[0] == "" and net not in base.inputs:
            continue
        signatures.setdefault(digest(values), []).append(net)

    def position(net):
        points = [ports[net]] if net in ports else []
        for instance, _ in loads.get(net, []):
            if instance in places:
                points.append(places[instance][1:])
        return points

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
    queue = []
    for name, new in targets:
        net = fix.instances[name].pins["D"]
        queue.append((net, reference(name, new)))
    while queue:
        net, where = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        values = fix_sim.values[net]
        if net in register_outputs:
            register, pin = register_outputs[net]
            inputs[net] = {"kind": "register", "register": register, "pin": pin, "invert": False}
            continue
        if net in netlist_sim.CONSTANTS or not values.any() or (~values).any() == False:  # noqa: E712
            inputs[net] = {"kind": "constant", "value": int(bool(values[0] & np.uint64(1)))}
            continue
        source = fix_sim.driver.get(net)
        for invert, key in ((False, digest(values)), (True, digest(~values))):
            candidates = signatures.get(key)
            if candidates and (minority(values) >= RARE or source[0] in ("port", "box")):
                chosen = min(candidates, key=lambda n: (min([distance(p, where) for p in position(n)] or [1e9]), n))
                inputs[net] = {"kind": "base", "net": chosen, "invert": invert}
                break
        if net in inputs:
            continue
        if source is None or source[0] in ("port", "box"):
            sys.exit("fix1 patch: net %s of the fix netlist matches no base net and is no register output" % net)
        if source[0] == "assign":
            cone.append(("assign", net, source[1]))
            queue.append((source[1], where))
            continue
        instance = fix.instances[source[1]]
        cone.append(("cell", net, instance.name, source[2]))
        for pin in cells[instance.master].inputs:
            if instance.pins.get(pin):
                queue.append((instance.pins[pin], where))

    # Patch module
    lines = ["module fix1_patch ("]
    ports_in = []
    ports_out = []
    body = []
    patch_inputs = []
    for index, (net, entry) in enumerate(sorted(inputs.items())):
        if entry["kind"] == "constant":
            body.append("  assign %s = 1'b%d;" % (sanitized(net), entry["value"]))
            continue
        port = "in_%d" % index
        ports_in.append(port)
        entry = dict(entry, port=port, fix_net=net)
        patch_inputs.append(entry)
        body.append("  assign %s = %s%s;" % (sanitized(net), "~" if entry["invert"] else "", port))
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
    patch_outputs = []
    for index, (name, new) in enumerate(targets):
        port = "out_%d" % index
        ports_out.append(port)
        net = fix.instances[name].pins["D"]
        body.append("  assign %s = %s;" % (port, sanitized(net)))
        patch_outputs.append({"port": port, "register": name, "new": new, "fix_net": net,
                              "base_d": None if new else base.instances[name].pins.get("D")})
    wires = sorted({sanitized(net) for net in inputs} | {sanitized(item[1]) for item in cone})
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

    # Inputs and targets for the timer, which writes the mapping's constraints
    with open(os.path.join(args.out, "patch_inputs.txt"), "w") as out:
        for entry in patch_inputs:
            out.write("%s %s %s\n" % (entry["port"], entry["kind"], entry.get("net", entry.get("register"))))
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

    def net_points(net):
        points = [ports[net]] if net in ports else []
        points += [places[name][1:] for name in loads.get(net, []) if name in places]
        return points

    # Patch gates, the new registers among them
    gates = {}
    for instance in mapped.instances.values():
        master = instance.master.split("_ASAP7")[0]
        kind = SPARE_KINDS.get(master)
        if kind is None or kind in ("dff", "tielo", "tiehi"):
            sys.exit("fix1 assign: mapped cell %s is a %s, which is no spare kind" % (instance.name, instance.master))
        gates[instance.name] = Gate(instance.name, kind, dict(instance.pins))
    inputs = {entry["port"]: entry for entry in patch["inputs"]}
    outputs = {entry["port"]: entry for entry in patch["targets"]}
    for port, entry in outputs.items():
        if entry["new"]:
            gates[entry["register"]] = Gate(entry["register"], "dff", {"D": port})
    for port, entry in inputs.items():
        if entry["kind"] == "register":
            gates[entry["register"]].pins["QN"] = port
    aliases = dict(mapped.assigns)

    def fixed_points(net):
        net = aliases.get(net, net)
        if net in inputs and inputs[net]["kind"] == "base":
            return net_points(inputs[net]["net"])
        if net in outputs and not outputs[net]["new"]:
            return [places[outputs[net]["register"]][1:]]
        return []

    members = {}
    for gate in gates.values():
        for net in gate.pins.values():
            members.setdefault(aliases.get(net, net), []).append(gate)

    # Nearest free spare of the kind to the centroid of the connected pins
    used = []
    pending = set(gates)
    while pending:
        best = None
        for name in sorted(pending):
            gate = gates[name]
            points = []
            for net in gate.pins.values():
                net = aliases.get(net, net)
                points += fixed_points(net)
                points += [(other.spare[1], other.spare[2]) for other in members.get(net, [])
                           if other.spare and other is not gate]
            if points and (best is None or len(points) > best[1]):
                best = (name, len(points), points)
        if best is None:
            sys.exit("fix1 assign: gates %s join nothing placed" % ", ".join(sorted(pending)))
        name, _, points = best
        gate = gates[name]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [spare for spare in spares.get(gate.kind, []) if spare[0] not in used]
        reachable = [spare for spare in free if distance(spare[1:], centre) <= args.reach]
        if not reachable:
            sys.exit("fix1 assign: FAIL no free %s spare within %.1f um of (%.1f, %.1f) for patch cell %s; "
                     "%d free in the block, the nearest %s"
                     % (gate.kind, args.reach, centre[0], centre[1], name, len(free),
                        "%.1f um away" % min(distance(s[1:], centre) for s in free) if free else "none"))
        gate.spare = min(reachable, key=lambda spare: (distance(spare[1:], centre), spare[0]))
        used.append(gate.spare[0])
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
        if entry["kind"] == "base":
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
        net = aliases.get(port, port)
        target = net_names.get(net + "", net_names.get(net))
        if entry["new"]:
            continue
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
        lines.append("  %-48s %s" % (target["register"], "new, on %s" % assign["spares"][target["register"]]
                                     if target["new"] else "changed"))
    lines += ["", "Spares used by kind:"]
    for kind, count in sorted(kinds.items()):
        lines.append("  %-6s %3d" % (kind, count))
    lines.append("  %-6s %3d" % ("all", sum(kinds.values())))
    if hold_buffers:
        lines.append("  (buf includes %d hold buffers: %s)" % (len(hold_buffers), ", ".join(hold_buffers)))
    lines += [
        "",
        "%-38s %10s" % ("Figure", "Value"),
        "%-38s %10d" % ("Patch inputs from base nets", sum(1 for e in patch["inputs"] if e["kind"] == "base")),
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
    find.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    find.add_argument("--out", required=True)
    assign = commands.add_parser("assign")
    assign.add_argument("--patch", required=True)
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--base-netlist", required=True)
    assign.add_argument("--base-def", required=True)
    assign.add_argument("--reach", type=float, default=REACH)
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

#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized RTL, written as Tcl lists."""
import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "signoff" / "scripts"))
import liberty  # noqa: E402
import netlist  # noqa: E402


class PatchError(Exception):
    pass


def sequential(cell):
    return bool(cell.states or cell.statetable or cell.gating) or not cell.outputs


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(rows):
    return "\n".join("    {" + " ".join(tcl_word(str(word)) for word in row) + "}" for row in rows)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the frozen final database")
parser.add_argument("--new", required=True, help="netlist of the resynthesized RTL")
parser.add_argument("--plan", required=True, help="the ECO's registers and moved pins (TOML)")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

plan = tomllib.loads(pathlib.Path(args.plan).read_text())
cells = liberty.read_cells(args.liberty)
old = netlist.Netlist(args.old)
new = netlist.Netlist(args.new)
old_graph = netlist.Graph(old, cells, args.black_box)
new_graph = netlist.Graph(new, cells, args.black_box)
report = []


def polarity(master):
    return netlist.single_input_polarity(cells[master])


def is_register(design, name):
    master = design.instances[name][0]
    return master in args.black_box or sequential(cells[master])


# REGISTER NAMES
# Synthesis appends the register's kind to its name (reset value included), so a register of the
# new netlist is the old one with the same name up to the "$".
old_registers = {}
for name, (master, _) in old.instances.items():
    if (master in cells or master in args.black_box) and is_register(old, name):
        old_registers.setdefault(name.split("$")[0], []).append(name)


def old_register(new_name):
    if new_name in old.instances:
        return new_name
    names = old_registers.get(new_name.split("$")[0], [])
    if len(names) > 1:
        raise PatchError(f"register {new_name} matches {len(names)} old registers")
    return names[0] if names else None


# CHANGED REGISTERS
# A register of the new netlist is copied in when the plan names it; one that the old netlist
# lacks must be named, so that nothing new is left out.
copied = sorted(name for name in new.instances
                if is_register(new, name) and any(re.fullmatch(p, name) for p in plan["copy"]["registers"]))
added_registers = [name for name in copied if old_register(name) is None]
for name, (master, _) in new.instances.items():
    if is_register(new, name) and old_register(name) is None and name not in copied:
        raise PatchError(f"register {name} is new and the plan does not name it")
if not copied:
    raise PatchError("the plan's registers match nothing in the new netlist")
report.append(f"registers copied: {len(copied)}, of which new: {len(added_registers)}")


# New cells take a prefix, because the new netlist's gate and net names repeat old ones.
prefix = plan["copy"]["prefix"]

# CONE BOUNDARY
# A cone stops at register, macro and clock-gate outputs and at input ports, which keep their
# names from one netlist to the other.
def old_net_of(new_net):
    driver = new_graph.driver.get(new_net)
    if driver is None:
        raise PatchError(f"net {new_net} of the new netlist has no driver")
    inst, pin = driver
    if inst == "PORT":
        return port_net(pin)
    if inst in added_registers:
        return None
    if is_register(new, inst):
        inst = old_register(inst) or inst
    if inst not in old.instances:
        raise PatchError(f"boundary cell {inst} of the new netlist is not in the old one")
    net = old_graph.pin_net.get((inst, pin))
    if net is None:
        raise PatchError(f"{inst}/{pin} is unconnected in the old netlist")
    return net


# A port reaches logic through the flow's input buffer, and the cone takes the net behind that
# buffer and any hold buffers ahead of it. A port that revision 1 did not read gets a buffer of
# its own.
input_buffers = []


def port_net(port):
    net = old_graph.resolve(port)
    if net not in old_graph.driver:
        raise PatchError(f"port {port} has no net in the old netlist")
    if not old_graph.loads.get(net):
        name = re.sub(r"\W", "_", port).strip("_")
        buffered = f"{prefix}{name}"
        input_buffers.append((f"{prefix}input_{name}", plan["copy"]["input_buffer"], net, buffered))
        return buffered
    while True:
        loads = old_graph.loads.get(net, [])
        if len(loads) != 1 or loads[0][0] == "PORT":
            return net
        master = old.instances[loads[0][0]][0]
        if polarity(master) != 0:
            return net
        net = old_graph.pin_net[(loads[0][0], cells[master].outputs[0])]


def boundary(name):
    return name in new.instances and is_register(new, name)


# CONE COPY
gates = {}
inputs = {}
stack = []
for register in copied:
    master, pins = new.instances[register]
    for pin in cells[master].inputs:
        if pin in ("CLK", "SE", "SI") or (register, pin) not in new_graph.pin_net:
            continue
        stack.append(new_graph.pin_net[(register, pin)])
while stack:
    net = stack.pop()
    driver = new_graph.driver.get(net)
    if driver is None:
        raise PatchError(f"net {net} of the new netlist has no driver")
    inst, pin = driver
    if inst == "PORT" or boundary(inst):
        inputs[net] = old_net_of(net)
        continue
    if inst in gates:
        continue
    gates[inst] = new.instances[inst][0]
    for pin in cells[gates[inst]].inputs:
        stack.append(new_graph.pin_net[(inst, pin)])
report.append(f"cone gates copied: {len(gates)}")

net_names = {}


def eco_net(new_net):
    if new_net in inputs and inputs[new_net] is not None:
        return inputs[new_net]
    if new_net not in net_names:
        net_names[new_net] = f"{prefix}net_{len(net_names)}"
    return net_names[new_net]


new_cells = []
connections = []
for inst in sorted(gates):
    name = f"{prefix}{inst.strip('_')}"
    new_cells.append((name, gates[inst]))
    for pin in cells[gates[inst]].inputs + cells[gates[inst]].outputs:
        if (inst, pin) in new_graph.pin_net:
            connections.append((name, pin, eco_net(new_graph.pin_net[(inst, pin)])))

for register in added_registers:
    master = new.instances[register][0]
    twin, count = re.subn(plan["scan"]["pattern"], plan["scan"]["twin"], master)
    if not count:
        raise PatchError(f"{register} ({master}) has no scan twin")
    new_cells.append((register, twin))
    for pin in ("D", "QN"):
        connections.append((register, pin, eco_net(new_graph.pin_net[(register, pin)])))

# Old registers of the plan take their data pin from the copied cone.
moved_data = []
for register in copied:
    if register in added_registers:
        continue
    new_net = eco_net(new_graph.pin_net[(register, "D")])
    moved_data.append((old_register(register), "D", new_net))


# MOVED PINS
# Where the new cone equals the old one fed from another register, the old cone stays and only
# its pins move: the first gates behind the source register's buffers and inverters that reach
# the plan's registers alone change source, with the polarity that they saw.
endpoint_memo = {}


def endpoints(inst):
    if inst in endpoint_memo:
        return endpoint_memo[inst]
    endpoint_memo[inst] = set()
    found = set()
    master = old.instances[inst][0]
    for pin in cells[master].outputs:
        for load, _ in old_graph.loads.get(old_graph.pin_net.get((inst, pin)), []):
            if load == "PORT" or is_register(old, load):
                found.add(load)
            else:
                found |= endpoints(load)
    endpoint_memo[inst] = found
    return found


move = plan.get("move", {"bits": 0})
moved_pins = []
inverters = []
targets = dict(((c[0], c[1]), c[2]) for c in connections)
for bit in range(move["bits"]):
    source = [n for n in old.instances if re.fullmatch(move["from"].format(bit=bit), n)]
    target = [n for n, _ in new_cells if re.fullmatch(move["to"].format(bit=bit), n)]
    if len(source) != 1 or len(target) != 1:
        raise PatchError(f"bit {bit}: {len(source)} source and {len(target)} target registers")
    inverted_net = targets[(target[0], "QN")]
    true_net = f"{prefix}true_{bit}"
    found = []
    walk = [(old_graph.pin_net[(source[0], "QN")], 1)]
    while walk:
        net, parity = walk.pop()
        for load, pin in old_graph.loads.get(net, []):
            if load == "PORT" or is_register(old, load):
                continue
            master = old.instances[load][0]
            flip = polarity(master)
            if flip is not None:
                walk.append((old_graph.pin_net[(load, cells[master].outputs[0])], parity ^ flip))
                continue
            reach = endpoints(load)
            inside = {e for e in reach if re.fullmatch(move["sinks"], e)}
            if inside and inside != reach:
                raise PatchError(f"{load} feeds both the moved sinks and others; the pin move cannot split it")
            if inside:
                found.append((load, pin, inverted_net if parity else true_net))

    # The new register gives QN, so pins that saw the true value get an inverter.
    if any(net == true_net for _, _, net in found):
        inverters.append((f"{prefix}threshold_inverter_{bit}", move["inverter"], inverted_net, true_net))
    moved_pins += found
if move["bits"] and not moved_pins:
    raise PatchError("no pin of the plan's sinks is fed by the source registers")
moved_count = len(moved_pins)


# INSERTED GATES
# The plan lists gates on named nets. A net of the old netlist goes by the register pin that
# drives it (NAME[BIT] under [nets]); any other name is a new net and takes the prefix.
def plan_net(reference):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", reference)
    if not match or match.group(1) not in plan.get("nets", {}):
        if not reference.startswith(prefix):
            raise PatchError(f"net {reference} is neither a listed net nor a new net with the prefix {prefix}")
        return reference
    entry = plan["nets"][match.group(1)]
    pattern = entry["register"].format(bit=match.group(2))
    registers = [n for names in old_registers.values() for n in names if re.fullmatch(pattern, n)]
    if len(registers) != 1:
        raise PatchError(f"net {reference}: {len(registers)} registers match {pattern}")
    net = old_graph.pin_net.get((registers[0], entry["pin"]))
    if net is None:
        raise PatchError(f"net {reference}: {registers[0]}/{entry['pin']} is unconnected")
    return net


def each_bit(entry):
    return [str(bit) for bit in range(entry["bits"])] if "bits" in entry else [""]


inserted = []
inserted_outputs = set()
for entry in plan.get("insert", []):
    for bit in each_bit(entry):
        name = entry["name"].format(bit=bit)
        master = entry["master"]
        if master not in cells:
            raise PatchError(f"{name}: no cell {master} in the libraries")
        pins = {pin: plan_net(reference.format(bit=bit)) for pin, reference in entry["pins"].items()}
        if sorted(pins) != sorted(cells[master].inputs + cells[master].outputs):
            raise PatchError(f"{name}: pins {sorted(pins)} are not those of {master}")
        for pin in cells[master].outputs:
            if pins[pin] in old_graph.driver or pins[pin] in inserted_outputs:
                raise PatchError(f"{name}/{pin} would drive {pins[pin]}, which has a driver")
            inserted_outputs.add(pins[pin])
        new_cells.append((name, master))
        connections += [(name, pin, net) for pin, net in sorted(pins.items())]
        inserted.append(name)
if inserted:
    report.append(f"gates inserted: {len(inserted)}")
# A netlist cannot give a cell and a net one name.
clashes = sorted({name for name, _ in new_cells} & ({net for _, _, net in connections} | set(old_graph.driver)))
if clashes:
    raise PatchError(f"cells named like nets: {', '.join(clashes)}")

# RE-POINTED PINS
# Each gate on a source net whose fan-out reaches only the plan's sinks takes its pin off that
# net and onto the target, an inserted gate's output of the source's polarity. A buffer or an
# inverter counts as such a gate, so the pin behind it keeps the polarity it saw.
repoint = plan.get("repoint")
if repoint:
    repointed = []
    for bit in range(repoint["bits"]):
        source = plan_net(repoint["from"].format(bit=bit))
        target = repoint["to"].format(bit=bit)
        if target not in inserted_outputs:
            raise PatchError(f"target {target} is not the output of an inserted gate")
        for load, pin in old_graph.loads.get(source, []):
            if load == "PORT" or is_register(old, load):
                continue
            reach = endpoints(load)
            inside = {e for e in reach if re.fullmatch(repoint["sinks"], e)}
            if inside and inside != reach:
                raise PatchError(f"{load} feeds both the plan's sinks and others; its pin cannot move")
            if inside:
                repointed.append((load, pin, target))
    if len(repointed) != repoint["pins"]:
        raise PatchError(f"{len(repointed)} pins re-pointed where the plan expects {repoint['pins']}")
    moved_pins += repointed
    report.append(f"pins re-pointed: {len(repointed)}")
for buffer, master, input_net, output_net in input_buffers:
    new_cells.append((buffer, master))
    connections.append((buffer, "A", input_net))
    connections.append((buffer, "Y", output_net))
report.append(f"input buffers added: {len(input_buffers)}")
for inverter, master, input_net, output_net in inverters:
    new_cells.append((inverter, master))
    connections.append((inverter, "A", input_net))
    connections.append((inverter, "Y", output_net))
if move["bits"]:
    report.append(f"pins moved: {moved_count}, inverters added: {len(inverters)}")

# DEAD GATES
# Old gates that drive nothing once the data pins and moved pins have left their nets go, and
# so on backwards, stopping at registers, macros and clock gates.
taken = {(r, p) for r, p, _ in moved_data} | {(p[0], p[1]) for p in moved_pins}
load_count = {}
for net, loads in old_graph.loads.items():
    load_count[net] = sum(1 for load in loads if load not in taken)
# New cells read old nets too, and keep their drivers alive.
new_masters = dict(new_cells)
for name, pin, net in connections:
    if net in load_count and pin in cells[new_masters[name]].inputs:
        load_count[net] += 1
dead = set()
candidates = [old_graph.pin_net[(r, p)] for r, p in taken]
while candidates:
    net = candidates.pop()
    if load_count.get(net, 0) > 0:
        continue
    driver = old_graph.driver.get(net)
    if driver is None or driver[0] == "PORT" or driver[0] in dead or is_register(old, driver[0]):
        continue
    inst = driver[0]
    master = old.instances[inst][0]
    if any(load_count.get(old_graph.pin_net.get((inst, pin)), 0) > 0 for pin in cells[master].outputs):
        continue
    dead.add(inst)
    for pin in cells[master].inputs:
        input_net = old_graph.pin_net.get((inst, pin))
        if input_net is not None:
            load_count[input_net] -= 1
            candidates.append(input_net)
report.append(f"dead gates removed: {len(dead)}")

# OUTPUT
# The database keeps the brackets of a register's name escaped, as the netlist reader does.
def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


added_registers = [db_name(r) for r in added_registers]
new_cells = [(db_name(name), master) for name, master in new_cells]
connections = [(db_name(name), pin, net) for name, pin, net in connections]
moved_data = [(db_name(name), pin, net) for name, pin, net in moved_data]
# Nets of the old netlist that the edits name must exist in the database.
old_nets = sorted({net for _, _, net in connections + moved_data + moved_pins} & set(old_graph.driver))
tcl = [
    "# Generated by flow/eco/patch.py from the frozen netlist and the resynthesized RTL.",
    "set eco_old_nets {" + " ".join(tcl_word(n) for n in old_nets) + "}",
    "set eco_new_registers {" + " ".join(tcl_word(r) for r in added_registers) + "}",
    "set eco_cells {\n" + tcl_list(new_cells) + "\n}",
    "set eco_connections {\n" + tcl_list(connections) + "\n}",
    "set eco_data_pins {\n" + tcl_list(moved_data) + "\n}",
    "set eco_moved_pins {\n" + tcl_list(moved_pins) + "\n}",
    "set eco_dead {\n" + tcl_list([(db_name(d), old.instances[d][0]) for d in sorted(dead)]) + "\n}",
    "set eco_timed_cells {" + " ".join(tcl_word(c) for c in plan.get("timing", {}).get("cells", [])) + "}",
]
pathlib.Path(args.tcl).write_text("\n".join(tcl) + "\n")
pathlib.Path(args.report).write_text("\n".join(report) + "\n")
print("\n".join(report))

#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

usage: eco_cones.py LIB_DIR FROZEN.v PATCHED.v LAYOUT.v PATCH.tcl REPORT.txt

Both netlists come from the same synthesis script. Every net gets a structural signature from its cone,
with registers, macros, clock gates and ports as leaves and buffers taken as wires. A register, macro or
clock gate input or an output port of the patched netlist whose signature differs from the frozen one is a
changed sink. Its cone is rebuilt from the patched netlist, reusing every net whose signature the frozen
netlist already has. PATCH.tcl lists the instances, nets and connections for the layout ECO; an existing
net is named by the frozen instance and pin that drive it, since the layout keeps those names.
"""
import gzip
import hashlib
import re
import sys
from collections import defaultdict

lib_dir, frozen_path, patched_path, layout_path, patch_path, report_path = sys.argv[1:7]

# output pins of every cell, from the slow corner's libraries
output_pins = defaultdict(set)
functions = {}
sequential = set()
lib_files = []
for group in ("AO", "OA", "SIMPLE", "INVBUF"):
    for vt in ("RVT", "LVT", "SLVT"):
        lib_files.append(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2{'20122' if group == 'INVBUF' else '11120'}.lib.gz")
for vt in ("RVT", "LVT", "SLVT"):
    lib_files.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
lib_files += ["fakeram7_256x256.lib", "fakeram_256x64.lib", "fakeregfile_128x64.lib"]
for name in lib_files:
    path = f"{lib_dir}/{name}"
    opener = gzip.open if name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
        cell = cell_match.group(1)
        start = cell_match.end()
        following = text.find("\n  cell", start)
        body = text[start:following if following > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) or cell.startswith("fake"):
            sequential.add(cell)
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            window = body[pin_match.end():pin_match.end() + 400]
            if re.search(r"direction\s*:\s*\"?output", window):
                output_pins[cell].add(pin_match.group(1))
                pin_body = body[pin_match.end():pin_match.end() + 3000]
                following_pin = re.search(r"\bpin\s*\(", pin_body)
                if following_pin:
                    pin_body = pin_body[:following_pin.start()]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and cell not in sequential:
                    functions[(cell, pin_match.group(1))] = function.group(1)
        for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            window = body[bus_match.end():bus_match.end() + 400]
            if re.search(r"direction\s*:\s*\"?output", window):
                output_pins[cell].add(bus_match.group(1))


def parse(path):
    """Instances as name -> (master, {pin: [nets]}), and the port directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.find(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            if net.startswith("{"):
                nets = [n.strip().lstrip("\\").strip() for n in net[1:-1].split(",")]
            else:
                nets = [net] if net else []
            pins[pin] = nets
        instances[name] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return instances, ports, assigns


def function_of(master):
    match = re.match(r"^(.*?)(x\d+p\d+|xp\d+|x\d+)(DC)?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


class Netlist:
    def __init__(self, path):
        self.instances, self.ports, assigns = parse(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = output_pins.get(master)
            if outputs is None:
                raise SystemExit(f"no library cell for {master} ({name})")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_bit = f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin
                    if pin in outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.alias = {}
        for left, right in assigns:
            self.alias[left.lstrip("\\")] = right.lstrip("\\")
        self.memo = {}

    def input_pins(self, name):
        master, pins = self.instances[name]
        result = []
        for pin in sorted(pins):
            if pin in output_pins[master]:
                continue
            nets = pins[pin]
            for bit, net in enumerate(nets):
                pin_bit = f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin
                result.append((pin_bit, net))
        return result

    def signature(self, net):
        """Structural signature of a net, iteratively to avoid deep recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.alias.get(current)
            if source is not None:
                if source in self.memo:
                    self.memo[current] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current in ("1'b0", "1'b1") or re.match(r"^\d+'[bh]", current):
                self.memo[current] = "const:" + current
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = "undriven:" + current
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = "port:" + pin
                stack.pop()
                continue
            master = self.instances[name][0]
            if master in sequential:
                self.memo[current] = f"leaf:{name}:{pin}"
                stack.pop()
                continue
            inputs = self.input_pins(name)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if is_buffer(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = function_of(master) + ":" + pin + "(" + ",".join(
                    f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


frozen = Netlist(frozen_path)
patched = Netlist(patched_path)

# Synthesis names a register after its RTL name and the kind of flop that it inferred, so a register that gains
# an enable changes its suffix. The comparison pairs it with its frozen twin under the frozen name, and the
# patch renames the layout's register to the patched name, which the equivalence check pairs.
def base_name(name):
    return name.split("$")[0]


frozen_by_base = defaultdict(list)
for name, (master, pins) in frozen.instances.items():
    if master in sequential:
        frozen_by_base[base_name(name)].append(name)
renamed = {}
for name, (master, pins) in list(patched.instances.items()):
    if master in sequential and name not in frozen.instances:
        candidates = [f for f in frozen_by_base.get(base_name(name), []) if f not in patched.instances]
        if len(candidates) == 1:
            renamed[name] = candidates[0]
for old_name, new_name in renamed.items():
    patched.instances[new_name] = patched.instances.pop(old_name)
for net, (name, pin) in list(patched.driver.items()):
    if name in renamed:
        patched.driver[net] = (renamed[name], pin)
for net, loads in patched.loads.items():
    patched.loads[net] = [(renamed.get(name, name), pin) for name, pin in loads]

# values of every net under random patterns, the same at the leaves of both netlists
# A third of the patterns sets each leaf bit with a probability of one half, a third with 1/16 and a third with
# 15/16. The uneven thirds make wide equality compares (a symbol index against its registered copy) true in
# about one pattern of eight, which even patterns never do.
SEGMENT = 2048
PATTERNS = 3 * SEGMENT
MASK = (1 << PATTERNS) - 1
compiled = {}


def evaluator(master, pin):
    key = (master, pin)
    if key not in compiled:
        text = functions.get(key)
        if text is None:
            raise SystemExit(f"no function for {master} {pin}")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
        expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
        if expression.strip() in ("1",):
            expression = "MASK"
        compiled[key] = eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})
    return compiled[key]


def leaf_value(name):
    digest = hashlib.sha256(name.encode()).digest()
    seed = int.from_bytes(digest[:8], "little")
    import random
    generator = random.Random(seed)
    even = generator.getrandbits(SEGMENT)
    sparse = generator.getrandbits(SEGMENT)
    dense = generator.getrandbits(SEGMENT)
    for _ in range(3):
        sparse &= generator.getrandbits(SEGMENT)
        dense |= generator.getrandbits(SEGMENT)
    return even | (sparse << SEGMENT) | (dense << (2 * SEGMENT))


def vectors(netlist):
    values = {}
    for net in list(netlist.driver) + list(netlist.alias):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.alias.get(current)
            if source is not None:
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current == "1'b0":
                values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                values[current] = MASK
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            master = netlist.instances[name][0]
            if master in sequential:
                values[current] = leaf_value(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            inputs = netlist.input_pins(name)
            missing = [n for _, n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluator(master, pin)({p: values[n] for p, n in inputs})
            stack.pop()
    return values


def load_map(netlist):
    """Loads of each net as (instance, pin), and the order in which values can be computed."""
    order = {}
    for index, net in enumerate(vectors_order(netlist)):
        order[net] = index
    return order


def vectors_order(netlist):
    seen = set()
    result = []
    for net in netlist.driver:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                result.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or netlist.instances[driver[0]][0] in sequential:
                continue
            for _, source in netlist.input_pins(driver[0]):
                if source not in seen:
                    stack.append((source, False))
    return result


frozen_values = vectors(frozen)
patched_values = vectors(patched)

# logic depth of every net, buffers not counted
def depths(netlist):
    depth = {}
    for net in vectors_order(netlist):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.instances[driver[0]][0] in sequential:
            depth[net] = 0
            continue
        inputs = [depth.get(n, 0) for _, n in netlist.input_pins(driver[0])]
        step = 0 if is_buffer(netlist.instances[driver[0]][0]) else 1
        depth[net] = (max(inputs) if inputs else 0) + step
    for net, source in netlist.alias.items():
        depth[net] = depth.get(source, 0)
    return depth


frozen_depth = depths(frozen)
patched_depth = depths(patched)

# cells of the routed layout, which keeps the names of the synthesized cells that it did not remove
layout_cells = set()
for line in open(layout_path):
    match = re.match(r"^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(", line) or re.match(r"^\s*fake\w+\s+\\?(\S+)\s*\(", line)
    if match:
        layout_cells.add(match.group(1))

# frozen nets by signature and by value, preferring nets driven by cells that are not buffers; only nets whose
# driver the layout still holds can be reused
frozen_by_signature = {}
frozen_by_value = {}
for net, (name, pin) in frozen.driver.items():
    if name != "port" and name not in layout_cells:
        continue
    value = frozen_values[net]
    if value not in (0, MASK):
        previous = frozen_by_value.get(value)
        if previous is None or (previous[1] != "port" and is_buffer(frozen.instances[previous[1]][0])):
            frozen_by_value[value] = (net, name, pin)
    signature = frozen.signature(net)
    if name != "port" and is_buffer(frozen.instances[name][0]):
        frozen_by_signature.setdefault(signature, (net, name, pin))
    else:
        previous = frozen_by_signature.get(signature)
        if previous is None or (previous[1] != "port" and is_buffer(frozen.instances[previous[1]][0])):
            frozen_by_signature[signature] = (net, name, pin)

# sinks: inputs of registers, macros and clock gates, and output ports
clock_pins = {"CLK", "clk"}
forced = set()
if len(sys.argv) > 7:
    forced = set(line.split()[0] for line in open(sys.argv[7]) if line.strip())
changed = []
new_sequential = []
removed_sequential = sorted(n for n, (m, _) in frozen.instances.items() if m in sequential and n not in patched.instances)
for name, (master, pins) in sorted(patched.instances.items()):
    if master not in sequential:
        continue
    if name not in frozen.instances:
        new_sequential.append(name)
        continue
    if function_of(frozen.instances[name][0]) != function_of(master):
        raise SystemExit(f"{name} changes from {frozen.instances[name][0]} to {master}")
    frozen_inputs = dict(frozen.input_pins(name))
    for pin, net in patched.input_pins(name):
        if patched_values[net] == frozen_values[frozen_inputs[pin]] and name not in forced:
            continue
        changed.append((name, pin, net, "clock" if pin in clock_pins else "data"))
for port, direction in sorted(patched.ports.items()):
    if direction != "output":
        continue
    if port not in frozen.ports:
        raise SystemExit(f"new output port {port}")
    net = port
    if patched_values[net] != frozen_values[port]:
        changed.append(("port", port, net, "data"))

# rebuild the changed cones from the patched netlist
def rebuild():
    global new_instances, new_nets, net_reference
    new_instances = {}
    new_nets = set()
    net_reference = {}
    for name, pin, net, kind in changed:
        reference(net)
    for name in new_sequential:
        for pin, net in patched.input_pins(name):
            reference(net)
        master, pins = patched.instances[name]
        for pin in output_pins[master]:
            for net in pins.get(pin, []):
                if net:
                    new_nets.add(net)
                    net_reference[net] = ("new", net)
    for old_reference, out, fixed in substitutions:
        reference(out)
    closed = False
    while not closed:
        closed = True
        for name in list(new_instances):
            for pin, net in patched.input_pins(name):
                if net not in net_reference:
                    reference(net)
                    closed = False


new_instances = {}
new_nets = set()
net_reference = {}
substitutions = []
unmatched = set()
if len(sys.argv) > 8:
    unmatched = set(line.split()[0] for line in open(sys.argv[8]) if line.strip())


def reference(net):
    """Layout reference of a patched net: an existing driver pin, a port, or a new net."""
    if net in net_reference:
        return net_reference[net]
    pending = [net]
    while pending:
        current = pending[-1]
        if current in net_reference:
            pending.pop()
            continue
        current_source = patched.alias.get(current, current)
        signature = patched.signature(current)
        match = frozen_by_signature.get(signature)
        if match is None and current not in unmatched:
            match = frozen_by_value.get(patched_values[current])
            # an existing net of the same value is reused only where it is not deeper in logic, so that the
            # patch keeps the timing that synthesis gave it
            if match is not None and frozen_depth.get(match[0], 0) > patched_depth.get(current, 0) + 1:
                match = None
        if match is not None:
            frozen_net, name, pin = match
            net_reference[current] = ("port", pin) if name == "port" else ("old", name, pin)
            pending.pop()
            continue
        if signature.startswith("const:"):
            net_reference[current] = ("const", current_source)
            pending.pop()
            continue
        driver = patched.driver.get(current_source)
        if driver is None:
            raise SystemExit(f"patched net {current} has no driver")
        name, pin = driver
        master = patched.instances[name][0]
        if master in sequential and name not in frozen.instances:
            net_reference[current] = ("new", current_source)
            new_nets.add(current_source)
            pending.pop()
            continue
        if master in sequential:
            raise SystemExit(f"patched net {current} from existing {name} has no frozen match")
        inputs = patched.input_pins(name)
        missing = [n for _, n in inputs if n not in net_reference]
        if missing:
            pending.extend(missing)
            continue
        new_instances[name] = master
        new_nets.add(current_source)
        net_reference[current] = ("new", current_source)
        pending.pop()
    return net_reference[net]


rebuild()

# substitutions
# A new gate whose inputs all exist often stands for one existing net that the patch redefines, such as a
# masked strobe. Where the new value, put in place of one of those inputs in the frozen netlist, repairs
# changed sinks and breaks none, every load of that net moves to the new gate and the cones behind it stay.
frozen_order = load_map(frozen)
frozen_loads = defaultdict(list)
for name, (master, pins) in frozen.instances.items():
    for pin, net in frozen.input_pins(name):
        frozen_loads[net].append(name)
frozen_sinks = defaultdict(list)
expected = {}
for name, (master, pins) in patched.instances.items():
    if master in sequential and name in frozen.instances:
        frozen_inputs = dict(frozen.input_pins(name))
        for pin, net in patched.input_pins(name):
            frozen_sinks[frozen_inputs[pin]].append((name, pin))
            expected[(name, pin)] = patched_values[net]
for port, direction in patched.ports.items():
    if direction == "output":
        frozen_sinks[port].append(("port", port))
        expected[("port", port)] = patched_values[port]


def substituted(old_net, value):
    cone = set()
    pending = [old_net]
    while pending:
        net = pending.pop()
        for name in frozen_loads.get(net, []):
            master = frozen.instances[name][0]
            if master in sequential:
                continue
            for pin in output_pins[master]:
                for out in frozen.instances[name][1].get(pin, []):
                    if out not in cone:
                        cone.add(out)
                        pending.append(out)
    values = {old_net: value}
    for net in sorted(cone, key=lambda n: frozen_order.get(n, 0)):
        if net == old_net:
            continue
        name, pin = frozen.driver[net]
        master = frozen.instances[name][0]
        values[net] = evaluator(master, pin)({p: values.get(n, frozen_values[n]) for p, n in frozen.input_pins(name)})
    return values


def sink_state(values):
    fixed = 0
    broken = 0
    for net, value in values.items():
        for sink in frozen_sinks.get(net, []):
            before = frozen_values[net] == expected[sink]
            after = value == expected[sink]
            fixed += after and not before
            broken += before and not after
    return fixed, broken


tried = set()
progress = True
while progress:
    progress = False
    candidates = []
    for name in new_instances:
        master = patched.instances[name][0]
        outs = [o for pin in output_pins[master] for o in patched.instances[name][1].get(pin, [])]
        # the new gates behind this one, up to a few, and the existing nets that feed them
        support = set()
        inner = set()
        pending = [name]
        while pending and len(inner) <= 6:
            gate = pending.pop()
            if gate in inner:
                continue
            inner.add(gate)
            for _, net in patched.input_pins(gate):
                ref = net_reference[net]
                if ref[0] == "new" and patched.driver.get(ref[1], ("", ""))[0] in new_instances:
                    pending.append(patched.driver[ref[1]][0])
                elif ref[0] == "old":
                    support.add((ref[1], ref[2]))
        if len(inner) > 6 or not support:
            continue
        support_nets = [n for n, d in frozen.driver.items() if d in support] if len(support) < 8 else []
        near = set()
        for net in support_nets:
            for load in frozen_loads.get(net, []):
                if frozen.instances[load][0] in sequential:
                    continue
                for pin in output_pins[frozen.instances[load][0]]:
                    for out in frozen.instances[load][1].get(pin, []):
                        near.add(out)
                        for load2 in frozen_loads.get(out, []):
                            if frozen.instances[load2][0] in sequential:
                                continue
                            for pin2 in output_pins[frozen.instances[load2][0]]:
                                near.update(frozen.instances[load2][1].get(pin2, []))
        for out in outs:
            for net in near:
                driver = frozen.driver[net]
                if driver[0] not in layout_cells or (net, out) in tried:
                    continue
                candidates.append((net, out, ("old", driver[0], driver[1])))
    best = None
    for old_net, out, old_reference in candidates:
        tried.add((old_net, out))
        values = substituted(old_net, patched_values[out])
        fixed, broken = sink_state(values)
        if fixed and not broken and (best is None or fixed > best[0]):
            best = (fixed, old_net, out, old_reference, values)
    if best is not None:
        fixed, old_net, out, old_reference, values = best
        substitutions.append((old_reference, out, fixed))
        values.pop(old_net)
        frozen_values.update(values)
        changed = [c for c in changed if not (c[0] != "port" and frozen_values[dict(frozen.input_pins(c[0]))[c[1]]] == patched_values[c[2]])
                   and not (c[0] == "port" and frozen_values[c[1]] == patched_values[c[2]])]
        frozen_by_value = {}
        for net, (name, pin) in frozen.driver.items():
            if name != "port" and name not in layout_cells:
                continue
            value = frozen_values[net]
            if value not in (0, MASK) and value not in frozen_by_value:
                frozen_by_value[value] = (net, name, pin)
        frozen_by_signature = {}
        rebuild()
        progress = True


def tcl_reference(ref):
    kind = ref[0]
    if kind == "old":
        return "old {" + ref[1] + "} " + ref[2]
    if kind == "port":
        return "port {" + ref[1] + "}"
    if kind == "const":
        return "const " + ("1" if ref[1].endswith("1") else "0")
    return "new {eco1_" + ref[1].lstrip("\\") + "}"


with open(patch_path, "w") as patch:
    patch.write("# generated by flow/eco_cones.py from the frozen and the patched synthesis; do not edit\n")
    for net in sorted(new_nets):
        patch.write("eco_net {eco1_" + net + "}\n")
    for name in new_sequential:
        master, pins = patched.instances[name]
        patch.write(f"eco_register {{{name}}} {master}\n")
        for pin, net in patched.input_pins(name):
            if pin in clock_pins:
                patch.write(f"eco_clock {{{name}}} {pin} {tcl_reference(reference(net))}\n")
                continue
            patch.write(f"eco_connect {{{name}}} {pin} {tcl_reference(net_reference[net])}\n")
        for pin in sorted(output_pins[master]):
            nets = pins.get(pin, [])
            if nets and nets[0]:
                patch.write(f"eco_connect {{{name}}} {pin} new {{eco1_{nets[0]}}}\n")
    for name, master in sorted(new_instances.items()):
        patch.write(f"eco_gate {{eco1_{name}}} {master}\n")
        pins = patched.instances[name][1]
        for pin, net in patched.input_pins(name):
            patch.write(f"eco_connect {{eco1_{name}}} {pin} {tcl_reference(net_reference[net])}\n")
        for pin in sorted(output_pins[master]):
            nets = pins.get(pin, [])
            if nets and nets[0] in new_nets:
                patch.write(f"eco_connect {{eco1_{name}}} {pin} new {{eco1_{nets[0]}}}\n")
    for old_reference, out, fixed in substitutions:
        patch.write(f"eco_substitute {tcl_reference(old_reference)} {tcl_reference(net_reference[out])}\n")
    for name, pin, net, kind in changed:
        if name == "port":
            patch.write(f"eco_port {{{pin}}} {tcl_reference(net_reference[net])}\n")
        elif kind == "clock":
            patch.write(f"eco_clock {{{name}}} {pin} {tcl_reference(net_reference[net])}\n")
        else:
            patch.write(f"eco_reconnect {{{name}}} {pin} {tcl_reference(net_reference[net])}\n")
    for name in removed_sequential:
        patch.write(f"eco_remove_register {{{name}}}\n")
    # last, since every line above names the registers as the layout does
    for patched_name, frozen_name in sorted(renamed.items()):
        patch.write(f"eco_rename {{{frozen_name}}} {{{patched_name}}}\n")

by_unit = defaultdict(int)
for name, pin, net, kind in changed:
    by_unit[(name.split(".")[0] if name != "port" else "ports", kind)] += 1
masters = defaultdict(int)
for master in new_instances.values():
    masters[function_of(master)] += 1
with open(report_path, "w") as report:
    report.write(f"registers renamed to their layout name {len(renamed)}\n")
    report.write(f"substitutions {len(substitutions)}\n")
    for old_reference, out, fixed in substitutions:
        report.write(f"  {tcl_reference(old_reference)} by {out}, {fixed} sinks\n")
    report.write(f"changed sinks {len(changed)}\n")
    for (unit, kind), count in sorted(by_unit.items()):
        report.write(f"  {unit} {kind} {count}\n")
    report.write(f"new registers and macros {len(new_sequential)}\n")
    report.write(f"removed registers {len(removed_sequential)}\n")
    for name in removed_sequential:
        report.write(f"  {name}\n")
    report.write(f"new gates {len(new_instances)}\n")
    for function, count in sorted(masters.items(), key=lambda item: -item[1]):
        report.write(f"  {function} {count}\n")
    report.write(f"new nets {len(new_nets)}\n")
    for name, pin, net, kind in changed:
        report.write(f"sink {name} {pin} {kind}\n")
print(open(report_path).read().split("sink ")[0], end="")

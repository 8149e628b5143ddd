# Functional netlist patch
#
# Run as: openroad -python -no_init -exit eco/netlist_patch.py
# with ECO_OLD_NETLIST, ECO_NEW_NETLIST, ECO_START_ODB, ECO_OUT_ODB and
# ECO_REPORT in the environment.

import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import odb

old_path = os.environ["ECO_OLD_NETLIST"]
new_path = os.environ["ECO_NEW_NETLIST"]
start_odb = os.environ["ECO_START_ODB"]
out_odb = os.environ["ECO_OUT_ODB"]
report_path = os.environ["ECO_REPORT"]

report = open(report_path, "w")


def say(text):
    print("netlist_patch: " + text, flush=True)
    report.write(text + "\n")


def fail(text):
    say("ERROR " + text)
    report.close()
    sys.exit(1)


# Open the start database
db = odb.dbDatabase.create()
odb.read_db(db, start_odb)
block = db.getChip().getBlock()
say(f"start database {start_odb}: {len(block.getInsts())} instances")

output_pins = defaultdict(set)
input_pins = defaultdict(set)
for lib in db.getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "OUTPUT":
                output_pins[master.getName()].add(mterm.getName())
            else:
                input_pins[master.getName()].add(mterm.getName())


# Read each logic cell's output functions from the slow corner's Liberty
library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
functions = {}
for group in ("AO", "INVBUF", "OA", "SIMPLE"):
    for vt in ("LVT", "RVT", "SLVT"):
        path = [f for f in os.listdir(library_dir) if f.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm")][0]
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(os.path.join(library_dir, path), "rt") as lib_file:
            for line in lib_file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
say(f"logic functions read: {len(functions)}")

# Read a flat Yosys netlist
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        return [clean(part) for part in parts]
    return [clean(text)]


def read_netlist(path):
    cells = {}
    ports_in = set()
    ports_out = set()
    text = open(path).read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            bits = [name]
            if width:
                high, low = [int(x) for x in re.findall(r"\d+", width)]
                bits = [f"{name}[{i}]" for i in range(low, high + 1)]
            (ports_in if direction == "input" else ports_out).update(bits)
    cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for cell_type, name, body in cell_re.findall(text):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in pin_re.findall(body):
            nets = expand(net)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for i, bit in enumerate(nets):
                    pins[f"{pin}[{width - 1 - i}]"] = bit
        cells[clean(name)] = (cell_type, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which this patch does not read")
    return cells, ports_in, ports_out


# Sort cells into kinds
def kind(cell_type):
    if cell_type.startswith(("DFF", "SDF")):
        return "flop"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith(("DLL", "DHL", "fake")):
        return "boundary"
    if cell_type.startswith("TIEHI"):
        return "one"
    if cell_type.startswith("TIELO"):
        return "zero"
    return "logic"


def family(master):
    return re.sub(r"x\d+[a-z]*\d*_ASAP7_75t_\w+$", "", master)


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


# Simulate both netlists on the same random values of every register,
# port and macro output, taken by name
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def source_value(key):
    data = b"".join(hashlib.blake2b(f"{key}/{i}".encode(), digest_size=64).digest() for i in range(PATTERNS // 512))
    return int.from_bytes(data, "little") & MASK


def balanced(value):
    ones = bin(value).count("1")
    return PATTERNS // 50 < ones < PATTERNS - PATTERNS // 50


# Random values can miss a difference that needs many inputs to line up, such
# as a walker state that reads rd_req_ready only with one state bit set: the
# first netlist patch judged 25 of the walker's registers unchanged that way,
# and sign-off's equivalence check found them. Each net's support, the set of
# named sources in its cone, is therefore compared as well: an endpoint whose
# support differs has changed, and a start net is reused only with the same
# support as well as the same values. Supports are bit masks over one index
# of source names shared by all netlists.
support_index = {}


def support_bit(key):
    index = support_index.get(key)
    if index is None:
        index = len(support_index)
        support_index[key] = index
    return 1 << index


class Netlist:
    def __init__(self, path):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            outs = output_pins.get(cell_type)
            if outs is None:
                fail(f"{path}: no master {cell_type}")
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if pin in outs or base_pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Name each clock gate that synthesis inferred by the registers that it clocks
        self.gate_key = {}
        for name, (cell_type, pins) in self.cells.items():
            if kind(cell_type) != "gate":
                continue
            if not name.startswith("_"):
                self.gate_key[name] = "gate:" + name
                continue
            clocked = sorted(register_name(load) for load, pin in self.loads[pins["GCLK"]]
                             if kind(self.cells[load][0]) == "flop")
            self.gate_key[name] = "gate:" + hashlib.sha1(" ".join(clocked).encode()).hexdigest()[:16]
        self.hashes = {}
        self.supports = {}

    def source_key(self, name, pin):
        cell_type = self.cells[name][0]
        if kind(cell_type) == "flop":
            return f"flop:{register_name(name)}/{pin}"
        if kind(cell_type) == "gate":
            return f"{self.gate_key[name]}/{pin}"
        if kind(cell_type) == "one":
            return "const:1"
        if kind(cell_type) == "zero":
            return "const:0"
        return f"cell:{name}/{pin}"

    def net_hash(self, net, cache=None, rename=None):
        """Random-simulation signature of a net over named sources."""
        hashes = self.hashes if cache is None else cache
        stack = [net]
        while stack:
            current = stack[-1]
            if current in hashes:
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.inputs:
                    hashes[current] = source_value("port:" + current)
                elif current in ("1'h0", "1'b0"):
                    hashes[current] = 0
                elif current in ("1'h1", "1'b1"):
                    hashes[current] = MASK
                else:
                    hashes[current] = source_value("undriven:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, pins = self.cells[name]
            if kind(cell_type) != "logic":
                key = self.source_key(name, pin)
                if rename:
                    key = rename.get(key, key)
                hashes[current] = 0 if key == "const:0" else MASK if key == "const:1" else source_value(key)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if n != current and p not in output_pins[cell_type]]
            missing = [n for p, n in inputs if n not in hashes]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((cell_type, pin))
            if function is None:
                fail(f"no Liberty function for {cell_type}/{pin}")
            values = {p: hashes[n] for p, n in inputs}
            hashes[current] = eval(function, {}, values) & MASK
            stack.pop()
        return hashes[net]

    def net_support(self, net):
        """The named sources in a net's cone, as a bit mask. Constants and
        clock-gate outputs count as none."""
        supports = self.supports
        stack = [net]
        while stack:
            current = stack[-1]
            if current in supports:
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.inputs:
                    supports[current] = support_bit("port:" + current)
                elif current in ("1'h0", "1'b0", "1'h1", "1'b1"):
                    supports[current] = 0
                else:
                    supports[current] = support_bit("undriven:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, pins = self.cells[name]
            if kind(cell_type) != "logic":
                key = self.source_key(name, pin)
                supports[current] = 0 if key.startswith(("const:", "gate:")) else support_bit(key)
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if n != current and p not in output_pins[cell_type]]
            missing = [n for n in inputs if n not in supports]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for n in inputs:
                value |= supports[n]
            supports[current] = value
            stack.pop()
        return supports[net]

    def net_key(self, net):
        """Values and support of a net, which the patch compares."""
        return (self.net_hash(net), self.net_support(net))

    def endpoints(self):
        points = {}
        for name, (cell_type, pins) in self.cells.items():
            if kind(cell_type) in ("flop", "gate", "boundary"):
                for pin, net in pins.items():
                    if pin in output_pins[cell_type] or pin.split("[")[0] in output_pins[cell_type]:
                        continue
                    if pin in ("CLK", "clk", "SE"):
                        continue
                    key = self.source_key(name, pin) if kind(cell_type) != "boundary" else f"cell:{name}/{pin}"
                    points[key] = (name, pin, self.net_key(net))
        for port in self.outputs:
            points["out:" + port] = (None, port, self.net_key(port))
        return points


say(f"old netlist {old_path}")
old = Netlist(old_path)
say(f"new netlist {new_path}")
new = Netlist(new_path)
# Match registers that synthesis merged the other way round: one that only
# the start netlist has, and one that only the new netlist has, whose next
# state is the same function with the register itself renamed
def register_cells(netlist):
    return {register_name(n): n for n, (t, p) in netlist.cells.items() if kind(t) == "flop"}


def self_signature(netlist, full_name):
    base = register_name(full_name)
    cache = {}
    return netlist.net_hash(netlist.cells[full_name][1]["D"], cache, {f"flop:{base}/QN": "flop:SELF/QN"})


old_registers = register_cells(old)
new_registers = register_cells(new)
old_only = sorted(set(old_registers) - set(new_registers))
new_only = sorted(set(new_registers) - set(old_registers))
if old_only:
    new_signatures = {b: self_signature(new, new_registers[b]) for b in new_only}
    for a in old_only:
        signature = self_signature(old, old_registers[a])
        match = [b for b, value in new_signatures.items() if value == signature]
        if len(match) != 1:
            fail(f"start register {a} is not in the new netlist and matches {len(match)} new ones")
        b = match[0]
        full = new_registers[b]
        renamed = a + full[len(b):]
        new.cells[renamed] = new.cells.pop(full)
        for net, (driver, pin) in list(new.driver.items()):
            if driver == full:
                new.driver[net] = (renamed, pin)
        for net, loads in new.loads.items():
            new.loads[net] = [(renamed if load == full else load, pin) for load, pin in loads]
        new.hashes.clear()
        new.supports.clear()
        say(f"register {b} of the new netlist is {a} of the start netlist, merged the other way")
        del new_signatures[b]

old_points = old.endpoints()
new_points = new.endpoints()
for net in list(old.driver):
    old.net_hash(net)
say(f"endpoints: {len(old_points)} old, {len(new_points)} new")

# Compare the endpoints
changed = sorted(key for key in new_points if key not in old_points or old_points[key][2] != new_points[key][2])
by_support = [key for key in changed if key in old_points and old_points[key][2][0] == new_points[key][2][0]]
say(f"endpoints with equal values but another support: {len(by_support)}")
removed = sorted(key for key in old_points if key not in new_points)
say(f"changed or new endpoints: {len(changed)}")
for key in changed:
    say(f"  changed {key}{' (new)' if key not in old_points else ''}")
if removed:
    for key in removed:
        say(f"  removed {key}")
    fail("endpoints of the start netlist are missing from the new one")

# Index the old netlist's nets by their cone
old_by_hash = defaultdict(list)
for net, value in old.hashes.items():
    old_by_hash[value].append(net)

# Index the database
db_insts = {}
for inst in block.getInsts():
    db_insts[inst.getName().replace("\\", "")] = inst
db_registers = {}
db_gates = defaultdict(list)
for name, inst in db_insts.items():
    master = inst.getMaster().getName()
    if master.startswith(("DFF", "SDF")):
        db_registers[register_name(name)] = inst
    elif master.startswith("ICG"):
        # The tree stage names a gate's copies NAME_split_N
        db_gates[re.sub(r"_split_\d+$", "", name)].append(inst)


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


old_gate_by_key = {key: name for name, key in old.gate_key.items()}


def db_net_for_old(net):
    """The database net that carries an old netlist net, or None."""
    if net in old.inputs:
        return port_input_net(net) if block.findBTerm(net) else None
    if net not in old.driver:
        return None
    name, pin = old.driver[net]
    cell_type = old.cells[name][0]
    if kind(cell_type) == "flop":
        inst = db_registers.get(register_name(name))
        return output_net(inst, pin) if inst else None
    if kind(cell_type) in ("one", "zero", "gate"):
        return None
    inst = db_insts.get(name)
    if inst is None or family(inst.getMaster().getName()) != family(cell_type):
        return None
    return output_net(inst, pin)


# Create the new registers and clock gates
added = []
created_nets = []
counter = [0]


def new_net(prefix="eco_net"):
    counter[0] += 1
    net = odb.dbNet_create(block, f"{prefix}_{counter[0]}")
    created_nets.append(net)
    return net


def create_inst(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"could not create {name}")
    added.append(inst)
    return inst


new_flops = {}
new_gates = {}
for key in changed:
    name, pin, value = new_points[key]
    if name is None:
        continue
    cell_type = new.cells[name][0]
    if kind(cell_type) == "flop" and register_name(name) not in db_registers and name not in new_flops:
        match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", cell_type)
        if not match:
            fail(f"new register {name} is a {cell_type}, which has no scan twin")
        edge, drive, vt = match.groups()
        inst = create_inst(f"SDF{edge}x{drive}_ASAP7_75t_{vt}", name.replace("[", "\\[").replace("]", "\\]"))
        net = new_net()
        inst.findITerm("QN").connect(net)
        new_flops[name] = inst
    if kind(cell_type) == "gate" and new.gate_key[name] not in old_gate_by_key and name not in new_gates:
        inst = create_inst(cell_type, f"eco_clock_gate_{len(new_gates)}")
        inst.findITerm("GCLK").connect(new_net("eco_gated_clock"))
        new_gates[name] = inst
say(f"new registers: {len(new_flops)}, new clock gates: {len(new_gates)}")


# Take an input port's signal behind its port buffer, so that the port
# keeps its one buffer
def port_input_net(port):
    net = block.findBTerm(port).getNet()
    loads = [it for it in net.getITerms() if it.getIoType() != "OUTPUT"]
    if len(loads) == 1 and family(loads[0].getInst().getMaster().getName()) == "BUF":
        for iterm in loads[0].getInst().getITerms():
            if iterm.getIoType() == "OUTPUT":
                return iterm.getNet()
    return net


# Build the changed cones, reusing every net whose cone the start netlist has
realized = {}
copied = 0
reused = 0


def realize(net):
    global copied, reused
    stack = [net]
    while stack:
        current = stack[-1]
        if current in realized:
            stack.pop()
            continue
        value = new.net_hash(current)
        if current in new.driver:
            name, pin = new.driver[current]
            cell_type, pins = new.cells[name]
        else:
            name = None
            cell_type = None
        # Reuse a register output or port
        if name is not None and kind(cell_type) == "flop":
            inst = new_flops.get(name) or db_registers.get(register_name(name))
            if inst is None:
                fail(f"register {name} is in neither design")
            realized[current] = output_net(inst, pin)
            stack.pop()
            continue
        if name is None:
            if current in new.inputs:
                realized[current] = port_input_net(current)
                stack.pop()
                continue
            fail(f"net {current} has no driver in the new netlist")
        # Reuse a net of the start netlist with the same cone
        if value in old_by_hash and balanced(value):
            db_net = None
            support = new.net_support(current)
            for candidate in old_by_hash[value]:
                if old.net_support(candidate) != support:
                    continue
                db_net = db_net_for_old(candidate)
                if db_net is not None:
                    break
            if db_net is not None:
                realized[current] = db_net
                reused += 1
                stack.pop()
                continue
        if kind(cell_type) in ("one", "zero"):
            inst = create_inst(cell_type, f"eco_tie_{len(added)}")
            db_net = new_net()
            inst.findITerm(pin).connect(db_net)
            realized[current] = db_net
            stack.pop()
            continue
        if kind(cell_type) != "logic":
            fail(f"net {current} comes from {cell_type} {name}, which the patch cannot copy")
        inputs = [(p, n) for p, n in pins.items() if p not in output_pins[cell_type]]
        missing = [n for p, n in inputs if n not in realized]
        if missing:
            stack.extend(missing)
            continue
        inst = create_inst(cell_type, f"eco_{len(added)}")
        copied += 1
        for p, n in inputs:
            inst.findITerm(p).connect(realized[n])
        db_net = new_net()
        inst.findITerm(pin).connect(db_net)
        realized[current] = db_net
        stack.pop()
    return realized[net]


# Connect each changed endpoint
disconnected = []
for key in changed:
    name, pin, value = new_points[key]
    if name is None:
        # Output port: drive the port's net from the new cone
        port = pin
        bterm = block.findBTerm(port)
        port_net = bterm.getNet()
        source = realize(port)
        for iterm in list(port_net.getITerms()):
            if iterm.getIoType() == "OUTPUT":
                iterm.disconnect()
                disconnected.append(iterm)
        buffer = create_inst("BUFx2_ASAP7_75t_R", f"eco_port_buffer_{len(added)}")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("Y").connect(port_net)
        continue
    cell_type = new.cells[name][0]
    source = realize(new.cells[name][1][pin])
    targets = []
    if kind(cell_type) == "flop":
        targets = [new_flops.get(name) or db_registers[register_name(name)]]
    elif kind(cell_type) == "gate":
        gate_key = new.gate_key[name]
        if name in new_gates:
            targets = [new_gates[name]]
        else:
            targets = db_gates.get(old_gate_by_key[gate_key], [])
            if not targets:
                fail(f"clock gate {old_gate_by_key[gate_key]} is not in the database")
    else:
        targets = [db_insts[name]]
    for inst in targets:
        iterm = inst.findITerm(pin)
        if iterm.getNet() is not None:
            disconnected.append(iterm.getNet())
            iterm.disconnect()
        iterm.connect(source)
say(f"cone cells copied: {copied}, nets reused from the start design: {reused}")

# Give each start register the new netlist's full name where synthesis gave
# it another suffix, so that sign-off pairs the two
renamed = 0
for name, (cell_type, pins) in new.cells.items():
    if kind(cell_type) != "flop" or name in new_flops:
        continue
    inst = db_registers.get(register_name(name))
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    if inst is not None and inst.getName() != escaped and register_name(inst.getName().replace("\\", "")) == register_name(name):
        inst.rename(escaped)
        renamed += 1
say(f"registers renamed to the new netlist's names: {renamed}")

# Plan the clock of each new register and clock gate. A register behind a
# new gate hangs on that gate. Any other takes the clock net of a start
# register with the same clock source, and a new gate takes the clock of a
# start gate with the same source, found near it by the placement stage.
def clock_source(netlist, net):
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        cell_type = netlist.cells[name][0]
        if kind(cell_type) == "gate":
            return netlist.gate_key[name]
        return f"cell:{name}/{pin}"
    return "port:" + net


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


old_by_clock = defaultdict(list)
old_gates_by_clock = defaultdict(list)
for name, (cell_type, pins) in old.cells.items():
    if kind(cell_type) == "flop":
        old_by_clock[clock_source(old, pins["CLK"])].append(name)
    elif kind(cell_type) == "gate":
        old_gates_by_clock[clock_source(old, pins["CLK"])].append(name)


def pick(candidates, name):
    same = [c for c in candidates if module_of(register_name(c)) == module_of(register_name(name))]
    return sorted(same or candidates)[0]


clock_plan = open(os.environ["ECO_CLOCK_PLAN"], "w")
for name, inst in new_flops.items():
    source = clock_source(new, new.cells[name][1]["CLK"])
    gate = [g for g in new_gates if new.gate_key[g] == source]
    if gate:
        inst.findITerm("CLK").connect(new_gates[gate[0]].findITerm("GCLK").getNet())
        clock_plan.write(f"flop {inst.getName()} gate {new_gates[gate[0]].getName()}\n")
        continue
    candidates = old_by_clock.get(source)
    if not candidates:
        fail(f"no start register shares the clock of {name} ({source})")
    reference = db_registers[register_name(pick(candidates, name))]
    clock_plan.write(f"flop {inst.getName()} like {reference.getName()}\n")
for name, inst in new_gates.items():
    source = clock_source(new, new.cells[name][1]["CLK"])
    candidates = old_gates_by_clock.get(source)
    if not candidates:
        fail(f"no start clock gate shares the clock of new gate {name} ({source})")
    clocked = sorted(register_name(l) for l, p in new.loads[new.cells[name][1]["GCLK"]])
    same = [g for g in candidates if any(module_of(register_name(l)) == module_of(clocked[0])
                                         for l, p in old.loads[old.cells[g][1]["GCLK"]])]
    reference = sorted(same or candidates)[0]
    clock_plan.write(f"gate {inst.getName()} like {reference}\n")
clock_plan.close()

# Sweep logic that nothing reads any more
def has_loads(net):
    return any(it.getIoType() != "OUTPUT" for it in net.getITerms()) or len(net.getBTerms()) > 0


removed_cells = []
pending = [("net", item.getName()) for item in disconnected if isinstance(item, odb.dbNet)]
pending += [("inst", iterm.getInst().getName()) for iterm in disconnected if isinstance(iterm, odb.dbITerm)]
while pending:
    what, name = pending.pop()
    if what == "net":
        net = block.findNet(name)
        if net is None or has_loads(net):
            continue
        pending.extend(("inst", it.getInst().getName()) for it in net.getITerms() if it.getIoType() == "OUTPUT")
        continue
    inst = block.findInst(name)
    if inst is None:
        continue
    master = inst.getMaster().getName()
    if kind(master) != "logic" or inst.getMaster().isBlock():
        continue
    outputs = [it.getNet() for it in inst.getITerms() if it.getIoType() == "OUTPUT" and it.getNet() is not None]
    if any(has_loads(net) for net in outputs):
        continue
    inputs = [it.getNet().getName() for it in inst.getITerms()
              if it.getIoType() != "OUTPUT" and it.getNet() is not None and it.getSigType() not in ("POWER", "GROUND")]
    output_names = [net.getName() for net in outputs]
    removed_cells.append((name, master))
    say(f"  removed {name} {master}")
    odb.dbInst_destroy(inst)
    for net_name in output_names:
        net = block.findNet(net_name)
        if net is not None and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)
    pending.extend(("net", net_name) for net_name in inputs)

# Check the patched database against the new netlist: simulate both on the
# same random values and compare every register input, clock-gate enable,
# macro input and output port, by values and by support
class DatabaseNetlist(Netlist):
    def __init__(self, block):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_net = {}
        input_alias = {}
        for bterm in block.getBTerms():
            if bterm.getNet() is None:
                continue
            port = bterm.getName().replace("\\", "")
            net_name = bterm.getNet().getName().replace("\\", "")
            self.port_net[port] = net_name
            if bterm.getIoType() == "INPUT":
                input_alias[net_name] = port
                self.inputs.add(port)
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("TAPCELL"):
                continue
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                    continue
                net_name = iterm.getNet().getName().replace("\\", "")
                pins[iterm.getMTerm().getName()] = input_alias.get(net_name, net_name)
            self.cells[inst.getName().replace("\\", "")] = (master.getName(), pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in output_pins[cell_type]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.gate_key = {name: "gate:" + name for name, (t, p) in self.cells.items() if kind(t) == "gate"}
        self.hashes = {}
        self.supports = {}


patched = DatabaseNetlist(block)


def input_alias_of(netlist, net_name):
    return next((port for port, net in netlist.port_net.items() if net == net_name and port in netlist.inputs), net_name)


new_registers = register_cells(new)
new_gate_by_key = {key: name for name, key in new.gate_key.items()}
new_gate_by_inst = {inst.getName(): name for name, inst in new_gates.items()}
mismatches = []
checked = 0
for name, (cell_type, pins) in patched.cells.items():
    target = None
    if kind(cell_type) == "flop":
        base = register_name(name)
        match = [n for n in (new_registers.get(base),) if n]
        if not match:
            mismatches.append(f"register {name} is not in the new netlist")
            continue
        target = (pins.get("D"), new.cells[match[0]][1]["D"])
    elif kind(cell_type) == "gate":
        base = re.sub(r"_split_\d+$", "", name)
        base = re.sub(r"__split_\d+$", "", base)
        if base in new_gate_by_inst:
            new_name = new_gate_by_inst[base]
        elif base in old.gate_key and old.gate_key[base] in new_gate_by_key:
            new_name = new_gate_by_key[old.gate_key[base]]
        else:
            mismatches.append(f"clock gate {name} has no partner in the new netlist")
            continue
        target = (pins.get("ENA"), new.cells[new_name][1]["ENA"])
    elif kind(cell_type) == "boundary" and cell_type.startswith("fake"):
        for pin, net in pins.items():
            if pin in output_pins[cell_type] or pin in ("clk",):
                continue
            checked += 1
            if patched.net_key(net) != new.net_key(new.cells[name][1][pin]):
                mismatches.append(f"macro input {name}/{pin}")
        continue
    else:
        continue
    checked += 1
    if target[0] is None or patched.net_key(target[0]) != new.net_key(target[1]):
        mismatches.append(f"{name} input differs")
for port in new.outputs:
    if port.startswith("scan_out"):
        continue
    checked += 1
    net_name = patched.port_net[port]
    if patched.net_key(input_alias_of(patched, net_name)) != new.net_key(port):
        mismatches.append(f"output {port} differs")
say(f"check: {checked} endpoints of the patched database compared with the new netlist, {len(mismatches)} differ")
if mismatches:
    for line in mismatches[:20]:
        say(f"  {line}")
    fail("the patched database does not match the new netlist")

say(f"cells added: {len(added)} (registers {len(new_flops)}, clock gates {len(new_gates)}, logic {len(added) - len(new_flops) - len(new_gates)})")
say(f"cells removed: {len(removed_cells)}")
for inst in added:
    report.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")

odb.write_db(db, out_odb)
say(f"wrote {out_odb}")
report.close()

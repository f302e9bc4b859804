import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Registers are matched between netlists by the name that the flow gives them, without the cell kind that synthesis
# appends ($_SDFF_PP0_ becomes $_SDFFE_PP0P_ when an enable is found). Ports are matched by name.
CELL_KIND = re.compile(r"\$_[A-Z0-9_]+_$")
WIDTH = 2048


def register_name(cell):
    return CELL_KIND.sub("", cell.replace("\\", ""))


# liberty functions
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"liberty function not read to its end: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("liberty function: unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token)
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def python(self, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return f"v[{body!r}]"
        if kind == "const":
            return "mask" if body == "1" else "0"
        if kind == "not":
            return f"(mask ^ {self.python(body[0])})"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joiner.join(self.python(term) for term in body) + ")"

    def verilog(self, names, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return names[body]
        if kind == "const":
            return "1'b" + body
        if kind == "not":
            return f"~{self.verilog(names, body[0])}"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joiner.join(self.verilog(names, term) for term in body) + ")"


class Library:
    def __init__(self, folder):
        self.functions = {}
        self.sequential = set()
        self.clock_pins = defaultdict(set)
        paths = glob.glob(os.path.join(folder, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))
        for path in sorted(paths):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = None
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                self.sequential.add(cell)
            elif pin and re.match(r"clock\s*:\s*true", line):
                self.clock_pins[cell].add(pin)
            elif pin and line.startswith("function"):
                text = re.search(r"\"(.*)\"", line).group(1)
                self.functions.setdefault(cell, {})[pin] = Expression(text)

    def combinational(self, master):
        return master in self.functions and master not in self.sequential


# databases as eco/dump.tcl writes them
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.cells = {}
        with open(path) as handle:
            cell = None
            for line in handle:
                fields = line.split()
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "cell":
                    name, master, status, x, y, orient = fields[1:7]
                    cell = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient, "pins": {}}
                    self.cells[name] = cell
                elif fields[0] == "pin":
                    cell["pins"][fields[1]] = (fields[2], fields[3])
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (io, net) in self.ports.items():
            if net == "-":
                continue
            if io == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, cell in self.cells.items():
            for pin, (io, net) in cell["pins"].items():
                if net == "-":
                    continue
                if io == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}

    def master(self, cell):
        return self.cells[cell]["master"]

    def is_logic(self, cell):
        return self.library.combinational(self.master(cell))

    def is_register(self, cell):
        return re.match(r"(DFFHQN|SDFH)", self.master(cell)) is not None

    # the name of a value that is not computed here: a port, or an output of a register, clock gate or macro
    def source_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "open:" + net
        cell, pin = driver
        if cell == "port":
            return "port:" + pin
        return "cell:" + self.alias.get(cell, register_name(cell)) + ":" + pin

    def input_nets(self, cell):
        return [net for io, net in self.cells[cell]["pins"].values() if io == "INPUT" and net != "-"]

    # nets in evaluation order, from the sources up to the given nets
    def order(self, nets):
        done = set()
        order = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                driver = self.driver.get(net)
                computed = driver is not None and driver[0] != "port" and self.is_logic(driver[0])
                if expanded or not computed:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                for source in self.input_nets(driver[0]):
                    if source not in done:
                        stack.append((source, False))
        return order

    def evaluate(self, nets, value_of, mask):
        values = {}
        functions = {}
        for net in self.order(nets):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or not self.is_logic(driver[0]):
                values[net] = value_of(self.source_key(net))
                continue
            cell, pin = driver
            master = self.master(cell)
            key = (master, pin)
            if key not in functions:
                functions[key] = eval("lambda v, mask: " + self.library.functions[master][pin].python())
            inputs = {p: values[n] for p, (io, n) in self.cells[cell]["pins"].items() if io == "INPUT" and n != "-"}
            values[net] = functions[key](inputs, mask)
        return values

    # values that the block's function rests on: register and macro inputs, clock gate enables and outputs,
    # without the clock, scan enable and scan input pins
    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            if self.library.combinational(master) or not any(io == "OUTPUT" for io, n in cell["pins"].values()):
                continue
            skip = set(self.library.clock_pins.get(master, ())) | {"clk"}
            if master.startswith("SDFH"):
                skip |= {"SE", "SI"}
            for pin, (io, net) in cell["pins"].items():
                if io == "INPUT" and pin not in skip and net != "-":
                    points["cell:" + self.alias.get(name, register_name(name)) + ":" + pin] = net
        for name, (io, net) in self.ports.items():
            if io == "OUTPUT" and not name.startswith("scan_out") and net != "-":
                points["port:" + name] = net
        return points

    def cone(self, net):
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] != "port" and self.is_logic(driver[0]):
                cells.add(driver[0])
                stack.extend(self.input_nets(driver[0]))
        return cells


def random_values(seed, width=WIDTH):
    cache = {}

    def value_of(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(width)
        return cache[key]
    return value_of


def signatures(netlist, nets, seed):
    mask = (1 << WIDTH) - 1
    return netlist.evaluate(nets, random_values(seed), mask)


# Registers that synthesis leaves without a name (_83304_) are matched by clock and by the function of their D
# input, each pair tried under one name, since such a register often holds its own value.
def match_unnamed(old, new):
    def unnamed(netlist):
        return [c for c in netlist.cells if netlist.is_register(c) and re.fullmatch(r"_\d+_", c)]

    def d_value(netlist, cell):
        net = netlist.cells[cell]["pins"]["D"][1]
        return signatures(netlist, [net], "unnamed")[net]
    free = unnamed(new)
    for old_cell in unnamed(old):
        clock = old.cells[old_cell]["pins"]["CLK"][1]
        old.alias[old_cell] = old_cell
        found = []
        for new_cell in free:
            if new.cells[new_cell]["pins"]["CLK"][1] != clock:
                continue
            new.alias[new_cell] = old_cell
            if d_value(old, old_cell) == d_value(new, new_cell):
                found.append(new_cell)
            del new.alias[new_cell]
        if len(found) != 1:
            print(f"unnamed register {old_cell} has {len(found)} matches in the new netlist, left unmatched")
            continue
        new.alias[found[0]] = old_cell
        free.remove(found[0])
        print(f"unnamed register {found[0]} of the new netlist is {old_cell}")


def aliases(path, side):
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "alias":
                names[fields[1] if side == "new" else fields[2]] = fields[2]
    return names


def read_changes(path):
    with open(path) as handle:
        return [fields for fields in (line.split() for line in handle) if fields and fields[0] in ("new", "changed")]


# Equivalence: both netlists in one miter, registers cut into inputs (their QN) and outputs (their D and the
# other data pins), one output for each compared pair that is 1 where the two differ. Yosys writes it as an AIG
# and ABC's fraig proves most outputs constant 0; each one left is then decided alone by SAT.
def write_miter(gold, gate, pairs, path):
    keys = set()
    for netlist, nets in ((gold, [g for g, t in pairs.values()]), (gate, [t for g, t in pairs.values()])):
        for net in netlist.order(nets):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port" or not netlist.is_logic(driver[0]):
                keys.add(netlist.source_key(net))
    inputs = ["\\" + key + " " for key in sorted(keys)]
    outputs = ["\\diff:" + key + " " for key in sorted(pairs)]
    with open(path, "w") as handle:
        handle.write("module miter (\n  " + ",\n  ".join(inputs + outputs) + "\n);\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        names = {}
        for side, netlist, nets in (("gold", gold, [g for g, t in pairs.values()]), ("gate", gate, [t for g, t in pairs.values()])):
            name = {}
            for net in netlist.order(nets):
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "port" or not netlist.is_logic(driver[0]):
                    name[net] = "\\" + netlist.source_key(net) + " "
                    continue
                name[net] = "\\" + side + "." + net + " "
                cell, pin = driver
                pins = {p: name[n] for p, (io, n) in netlist.cells[cell]["pins"].items() if io == "INPUT" and n != "-"}
                expression = netlist.library.functions[netlist.master(cell)][pin].verilog(pins)
                handle.write(f"  wire {name[net]};\n  assign {name[net]} = {expression};\n")
            names[side] = name
        for key in sorted(pairs):
            gold_net, gate_net = pairs[key]
            handle.write(f"  assign \\diff:{key}  = {names['gold'][gold_net]} ^ {names['gate'][gate_net]};\n")
        handle.write("endmodule\n")
    return len(inputs)


def aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        for _ in range(int(header[3])):
            handle.readline()
        return [int(handle.readline()) for _ in range(int(header[4]))]


# the keys of the pairs that differ
def prove(gold, gate, pairs, out):
    inputs = write_miter(gold, gate, pairs, out + ".v")
    print(f"prove: miter of {inputs} inputs and {len(pairs)} outputs in {out}.v")
    with open(out + "_yosys.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", f"read_verilog {out}.v; hierarchy -top miter; aigmap; "
                        f"write_aiger -map {out}.map {out}.aig"], check=True, stdout=log, stderr=log)
    order = {}
    with open(out + ".map") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = fields[3][len("diff:"):]
    with open(out + "_abc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", f"read_aiger {out}.aig; strash; fraig -C 5000; write_aiger {out}_fraig.aig"],
                       check=True, stdout=log, stderr=log)
    literals = aiger_outputs(out + "_fraig.aig")
    left = [index for index, literal in enumerate(literals) if literal != 0]
    print(f"prove: fraig leaves {len(left)} of {len(literals)} outputs open")
    if not left:
        return []
    commands = "; ".join(f"read_aiger {out}_fraig.aig; cone -O {index}; sat" for index in left)
    result = subprocess.run(["yosys-abc", "-c", commands], check=True, capture_output=True, text=True).stdout
    with open(out + "_sat.log", "w") as log:
        log.write(result)
    answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE)", result, re.M)
    if len(answers) != len(left):
        sys.exit(f"prove: {len(answers)} answers from SAT for {len(left)} outputs")
    return sorted(order[index] for index, answer in zip(left, answers) if answer == "SATISFIABLE")


def endpoint_pairs(gold, gate):
    gold_points = gold.endpoints()
    gate_points = gate.endpoints()
    common = gold_points.keys() & gate_points.keys()
    pairs = {key: (gold_points[key], gate_points[key]) for key in common}
    return pairs, sorted(gold_points.keys() - common), sorted(gate_points.keys() - common)


def command_changed(arguments):
    library = Library(arguments.platform)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    match_unnamed(old, new)
    pairs, removed, added = endpoint_pairs(old, new)
    differ = prove(old, new, pairs, arguments.out.rsplit(".", 1)[0])
    with open(arguments.out, "w") as handle:
        handle.write("# registers of the change: new ones, and existing ones whose input function differs\n")
        for key in added:
            handle.write(f"new {key}\n")
        for key in removed:
            handle.write(f"removed {key}\n")
        for key in differ:
            handle.write(f"changed {key}\n")
        for cell, name in sorted(new.alias.items()):
            handle.write(f"alias {cell} {name}\n")
    print(f"changed: {len(added)} new, {len(removed)} removed and {len(differ)} changed of {len(pairs)} endpoints")
    for key in added:
        print("  new " + key)
    for key in removed:
        print("  removed " + key)
    for key in differ:
        print("  changed " + key)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def new_net(net):
    return "eco_net_" + net.replace("\\", "").strip("_")


def command_plan(arguments):
    library = Library(arguments.platform)
    new = Netlist(arguments.new, library)
    final = Netlist(arguments.final, library)
    new.alias = aliases(arguments.changes, "new")
    final.alias = {name: name for name in aliases(arguments.changes, "old").values()}
    final_cells = {register_name(c): c for c in final.cells}
    new_registers = {register_name(c) if c not in new.alias else new.alias[c]: c for c in new.cells if new.is_register(c)}
    targets = []
    for kind, key in read_changes(arguments.changes):
        _, register, pin = key.split(":")
        if pin != "D" or register not in new_registers:
            sys.exit(f"plan: endpoint {key} is not a register input")
        targets.append((kind, register, new_registers[register]))
    created = {register for kind, register, cell in targets if kind == "new"}

    # where each cone is wanted: at its register, or for a new one among the registers of its scope
    def anchor(register):
        if register in final_cells:
            cell = final.cells[final_cells[register]]
            return (cell["x"], cell["y"])
        scope = register
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            near = [final.cells[c] for r, c in final_cells.items() if r.startswith(scope + ".") and final.is_register(c)]
            if near:
                return (sum(c["x"] for c in near) // len(near), sum(c["y"] for c in near) // len(near))
        sys.exit(f"plan: no place for {register}")

    # the net of the database that a source of the new netlist names: a register output, or a port past its buffers
    def source_net(net):
        kind, name = new.source_key(net).split(":", 1)
        if kind == "port":
            port_net = final.ports[name][1]
            while True:
                loads = [c for c, p in final.loads[port_net] if c != "port"]
                if len(loads) != 1 or not final.master(loads[0]).startswith(("BUF", "HB")):
                    return port_net
                port_net = final.cells[loads[0]]["pins"]["Y"][1]
        register, pin = name.rsplit(":", 1)
        if register in created:
            return new_net(net)
        if register not in final_cells:
            sys.exit(f"plan: source {name} has no cell in the final database")
        return final.cells[final_cells[register]]["pins"][pin][1]

    # cones of the new netlist, buffers passed through
    def through_buffers(net):
        while True:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or not new.master(driver[0]).startswith(("BUF", "HB")):
                return net
            net = new.cells[driver[0]]["pins"]["A"][1]
    plain = set()
    cone_nets = set()
    for kind, register, cell in targets:
        d_net = new.cells[cell]["pins"]["D"][1]
        plain |= new.cone(d_net)
        cone_nets.add(d_net)
        for member in new.cone(d_net):
            cone_nets.update(n for io, n in new.cells[member]["pins"].values() if io == "OUTPUT")

    # cut candidates: nets of the database of the same simulated value, nearest to the cone's register first,
    # leaving out scan links, hold chains and the clock tree
    final_values = signatures(final, list(final.driver), "plan")
    by_value = defaultdict(list)
    for net, value in final_values.items():
        driver = final.driver.get(net)
        if driver is None or driver[0] == "port" or not final.is_logic(driver[0]):
            continue
        loads = final.loads.get(net, [])
        if final.master(driver[0]).startswith(("HB", "CKINV")) or not loads:
            continue
        if all(cell == "port" or pin in ("SI", "CLK") for cell, pin in loads):
            continue
        by_value[value].append(net)
    new_values = signatures(new, list(cone_nets), "plan")
    home = {}
    for kind, register, cell in targets:
        for member in new.cone(new.cells[cell]["pins"]["D"][1]):
            home.setdefault(member, anchor(register))
    candidates = {}
    for net in cone_nets:
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or not new.is_logic(driver[0]) or net != through_buffers(net):
            continue
        found = by_value.get(new_values[net], [])
        if found:
            place = home[driver[0]]
            candidates[net] = min(found, key=lambda n: distance(place, (final.cells[final.driver[n][0]]["x"], final.cells[final.driver[n][0]]["y"])))
    pairs = {f"cut:{net}": (net, candidates[net]) for net in candidates}
    differ = set(prove(new, final, pairs, arguments.out.rsplit(".", 1)[0] + "_cuts")) if pairs else set()
    proven = {net: candidates[net] for net in candidates if f"cut:{net}" not in differ}
    print(f"plan: {len(candidates)} cut candidates, {len(proven)} proven equal")

    # walk back from each register input, cutting at every proven net
    mapped = {}
    copied = {}
    cuts = []
    for kind, register, cell in targets:
        stack = [new.cells[cell]["pins"]["D"][1]]
        while stack:
            net = stack.pop()
            if net in mapped:
                continue
            source = through_buffers(net)
            driver = new.driver.get(source)
            if driver is None or driver[0] == "port" or not new.is_logic(driver[0]):
                mapped[net] = source_net(source)
            elif source in proven:
                mapped[net] = proven[source]
                cuts.append((source, proven[source], register))
            else:
                mapped[net] = new_net(source)
                copied[driver[0]] = register
                stack.extend(new.input_nets(driver[0]))
    for kind, register, cell in targets:
        if kind == "new":
            mapped.setdefault(new.cells[cell]["pins"]["QN"][1], new_net(new.cells[cell]["pins"]["QN"][1]))

    with open(arguments.out, "w") as handle:
        handle.write("# flop, cell: name master pin=net; reconnect: cell pin=net. Nets of the database by name, new nets eco_net_*\n")
        for kind, register, cell in targets:
            if kind == "new":
                pins = new.cells[cell]["pins"]
                clock = new.driver.get(pins["CLK"][1])
                if clock is None or clock[0] != "port":
                    sys.exit(f"plan: {cell} is not clocked from a port")
                domain = clock[1]
                # DFFHQNx<n> becomes the scan flop SDFHx<n> of the same flavour, as flow/scan_swap.tcl does, with
                # the same D and the same inverting output
                match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", new.master(cell))
                if not match:
                    sys.exit(f"plan: {cell} ({new.master(cell)}) has no scan equivalent")
                master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
                handle.write(f"flop {cell} {master} D={mapped[pins['D'][1]]} QN={mapped[pins['QN'][1]]} clock={domain}\n")
        for cell in sorted(copied):
            pins = " ".join(f"{p}={mapped[n] if io == 'INPUT' else new_net(n)}"
                            for p, (io, n) in sorted(new.cells[cell]["pins"].items()) if n != "-")
            handle.write(f"cell eco_{cell.replace(chr(92), '').strip('_')} {new.master(cell)} {pins}\n")
        for kind, register, cell in targets:
            if kind == "changed":
                handle.write(f"reconnect {final_cells[register]} D={mapped[new.cells[cell]['pins']['D'][1]]}\n")
        for net, cut, register in cuts:
            handle.write(f"# cut {net} of the new netlist is {cut} of the database ({register})\n")
    flops = len(created)
    skipped = sum(1 for c in plain if new.master(c).startswith(("BUF", "HB")))
    print(f"plan: a plain copy of the cones is {len(plain)} gates ({skipped} of them buffers) and {flops} flops")
    print(f"plan: after {len(cuts)} cuts {len(copied)} gates and {flops} flops")
    by_register = defaultdict(int)
    for cell, register in copied.items():
        by_register[register] += 1
    for register, count in sorted(by_register.items()):
        print(f"  {register}: {count} gates")


def command_prove(arguments):
    library = Library(arguments.platform)
    gold = Netlist(arguments.gold, library)
    gate = Netlist(arguments.gate, library)
    gold.alias = aliases(arguments.changes, "new")
    gate.alias = {name: name for name in aliases(arguments.changes, "old").values()}
    pairs, gold_only, gate_only = endpoint_pairs(gold, gate)
    for key in gold_only:
        print(f"prove: {key} only in {arguments.gold}")
    for key in gate_only:
        print(f"prove: {key} only in {arguments.gate}")
    if arguments.only:
        wanted = {fields[1] for fields in read_changes(arguments.changes)}
        pairs = {key: pair for key, pair in pairs.items() if key in wanted}
    differ = prove(gold, gate, pairs, arguments.out)
    print(f"prove: {len(pairs) - len(differ)} of {len(pairs)} endpoints equal")
    for key in differ:
        print("  differs: " + key)
    if differ or gold_only or gate_only:
        sys.exit(1)


# what the patch changed in the database
def command_compare(arguments):
    library = Library(arguments.platform)
    before = Netlist(arguments.before, library)
    after = Netlist(arguments.after, library)

    def fill(netlist, cell):
        return re.match(r"(FILLER|DECAP)", netlist.master(cell)) is not None
    added = [c for c in after.cells if c not in before.cells and not fill(after, c)]
    removed = [c for c in before.cells if c not in after.cells and not fill(before, c)]
    fills_added = sum(1 for c in after.cells if c not in before.cells and fill(after, c))
    fills_removed = sum(1 for c in before.cells if c not in after.cells and fill(before, c))
    common = [c for c in before.cells if c in after.cells]
    resized = [c for c in common if before.master(c) != after.master(c)]
    moved = [c for c in common if any(before.cells[c][k] != after.cells[c][k] for k in ("x", "y", "orient"))]

    def pins_by_net(netlist):
        nets = defaultdict(set)
        for name, cell in netlist.cells.items():
            for pin, (io, net) in cell["pins"].items():
                if net != "-":
                    nets[net].add((name, pin))
        for name, (io, net) in netlist.ports.items():
            if net != "-":
                nets[net].add(("port", name))
        return nets
    before_nets = pins_by_net(before)
    after_nets = pins_by_net(after)
    changed = sorted(n for n in before_nets.keys() & after_nets.keys() if before_nets[n] != after_nets[n])
    new_nets = sorted(after_nets.keys() - before_nets.keys())
    gone = sorted(before_nets.keys() - after_nets.keys())
    with open(arguments.out, "w") as handle:
        handle.write("# nets whose pins changed, to be routed again: kind net pins\n")
        for kind, nets, pins in (("new", new_nets, after_nets), ("changed", changed, after_nets), ("removed", gone, before_nets)):
            for net in nets:
                handle.write(f"{kind} {net} {len(pins[net])}\n")
    print(f"compare: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    print(f"compare: {fills_added} fill cells added and {fills_removed} removed")
    print(f"compare: nets {len(new_nets)} new, {len(changed)} with other pins, {len(gone)} removed, in {arguments.out}")
    for cell in resized + moved:
        print("  " + cell)
    if resized or moved:
        sys.exit(1)


# The proofs rest on the cell functions read here from Liberty. Each one used is proven against Yosys's own
# reading of the same Liberty cell.
def command_cells(arguments):
    library = Library(arguments.platform)
    masters = set()
    for path in arguments.dumps:
        netlist = Netlist(path, library)
        masters |= {cell["master"] for cell in netlist.cells.values() if library.combinational(cell["master"])}
    script = []
    with open(arguments.out + ".v", "w") as handle:
        for master in sorted(masters):
            functions = library.functions[master]
            inputs = sorted({pin for expression in functions.values() for kind, pin in walk(expression.tree) if kind == "pin"})
            names = {pin: pin for pin in inputs}
            ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in sorted(functions)])
            handle.write(f"module read_{master} ({ports});\n")
            for pin, expression in sorted(functions.items()):
                handle.write(f"  assign {pin} = {expression.verilog(names)};\n")
            handle.write("endmodule\n")
            script.append(f"miter -equiv -flatten -make_outputs {master} read_{master} miter_{master}")
            script.append(f"sat -verify -prove trigger 0 miter_{master}")
    paths = sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    with open(arguments.out + ".ys", "w") as handle:
        for path in paths:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {arguments.out}.v\n")
        handle.write("\n".join(script) + "\n")
    with open(arguments.out + ".log", "w") as log:
        result = subprocess.run(["yosys", "-q", arguments.out + ".ys"], stdout=log, stderr=log)
    if result.returncode:
        sys.exit(f"cells: a cell function differs from Yosys's reading, see {arguments.out}.log")
    print(f"cells: {len(masters)} cell functions equal to Yosys's reading of the Liberty files")


def walk(node):
    kind, body = node
    if kind in ("pin", "const"):
        return [node]
    return [leaf for term in body for leaf in walk(term)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("changed", help="registers of the change, between two synthesized netlists")
    step.add_argument("old")
    step.add_argument("new")
    step.add_argument("out")
    step.set_defaults(run=command_changed)
    step = commands.add_parser("plan", help="cells and connections of the patch")
    step.add_argument("new")
    step.add_argument("final")
    step.add_argument("changes")
    step.add_argument("out")
    step.set_defaults(run=command_plan)
    step = commands.add_parser("prove", help="equivalence of the patched database with the new netlist")
    step.add_argument("gold")
    step.add_argument("gate")
    step.add_argument("changes")
    step.add_argument("out")
    step.add_argument("--only", action="store_true")
    step.set_defaults(run=command_prove)
    step = commands.add_parser("cells", help="cell functions against Yosys's reading of them")
    step.add_argument("out")
    step.add_argument("dumps", nargs="+")
    step.set_defaults(run=command_cells)
    step = commands.add_parser("compare", help="cells and nets that the patch changed")
    step.add_argument("before")
    step.add_argument("after")
    step.add_argument("out")
    step.set_defaults(run=command_compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

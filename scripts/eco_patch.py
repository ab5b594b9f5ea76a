#!/usr/bin/env python3
# usage: eco_patch.py --new NEW.v --start START.v --def START.def --lib LIB ... --out PATCH.tcl --report REPORT.txt
#
# Pins of registers, clock gates, macros and output ports are matched by
# name. A pin has changed where its net's signature differs: the value over
# random words given to register and macro outputs and input ports, with
# scan_en and test_mode at 0. Its cone is copied from NEW.v down to nets that
# the start already carries. Signatures only choose the patch; equivalence
# proves the result.

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

WORDS = 2048  # random bits per signature
MASK = (1 << WORDS) - 1

CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
# pins that are not compared: clocks, and the scan path of scan flops
IGNORED_PINS = {"CLK", "clk", "SI", "SE"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
TIES = {"TIELO": 0, "TIEHI": 1}


def fail(message):
    print(f"FAIL eco-patch: {message}")
    sys.exit(1)



def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                i = pin_start
                while depth and i < len(body):
                    if body[i] == "{":
                        depth += 1
                    elif body[i] == "}":
                        depth -= 1
                    i += 1
                pin_body = body[pin_start:i]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression):
    """Liberty boolean expression to compiled Python over the pin values v[...]:
    inversion binds first, then XOR, then AND (also by juxtaposition), then OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        fail(f"unread function {expression!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expr()
            if take() != ")":
                fail(f"unbalanced function {expression!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            fail(f"unread function {expression!r}")
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def unary():
        if peek() == "!":
            take()
            return f"(M^{unary()})"
        return primary()

    def xor_expr():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result}^{unary()})"
        return result

    def and_expr():
        result = xor_expr()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return result
            result = f"({result}&{xor_expr()})"

    def or_expr():
        result = and_expr()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{and_expr()})"
        return result

    source = or_expr()
    if position[0] != len(tokens):
        fail(f"unread function {expression!r}")
    return compile(source, expression, "eval")



TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}      # bit name -> direction
        self.insts = {}      # name -> (master, {pin: net})
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
                if head == "assign":
                    fail(f"{path}: assign statements are not read")
                if head == "module" or head == "wire":
                    continue
                if head == "endmodule" and len(tokens) > 1:
                    self.instance(tokens[1:])
                continue
            if head in ("input", "output", "inout"):
                width = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    width = (msb, lsb)
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
                continue
            self.instance(tokens)

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(":
            fail(f"{self.path}: unread statement at {master} {name}")
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                assert tokens[i + 2] == "("
                j = i + 3
                depth = 1
                expr = []
                while depth:
                    if tokens[j] == "(":
                        depth += 1
                    elif tokens[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expr.append(tokens[j])
                    j += 1
                nets = self.nets_of(expr)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for k, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - k}]"] = net
                i = j + 1
            else:
                i += 1
        self.insts[name] = (master, pins)

    @staticmethod
    def nets_of(expr):
        if not expr:
            return [None]
        if expr[0] == "{":
            items = []
            current = []
            for token in expr[1:-1]:
                if token == ",":
                    items.append(current)
                    current = []
                else:
                    current.append(token)
            items.append(current)
            return [Netlist.one_net(item) for item in items]
        return [Netlist.one_net(expr)]

    @staticmethod
    def one_net(item):
        name = item[0].lstrip("\\")
        if re.match(r"\d+'", name):
            value = name.split("'")[1][1:]
            return f"'const{int(value, 2) if value in ('0', '1') else value}"
        if len(item) == 4 and item[1] == "[":
            name = f"{name}[{item[2]}]"
        elif len(item) != 1:
            fail(f"unread net expression {' '.join(item)}")
        return name



def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WORDS)


class Evaluator:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}     # net -> (inst, pin)
        self.loads = {}      # net -> [(inst, pin)]
        self.value = {}
        self.compiled = {}
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = CONSTANT_PORTS.get(port, None)
                if self.value[port] is None:
                    self.value[port] = leaf_word("port " + port)
                else:
                    self.value[port] = MASK if self.value[port] else 0
        self.value["'const0"] = 0
        self.value["'const1"] = MASK

    def pins_of(self, master):
        if master not in self.liberty:
            if SEQUENTIAL.match(master):
                return None
            fail(f"cell {master} has no Liberty view")
        return self.liberty[master]

    def is_output(self, master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        if master.startswith("ICG"):
            return pin == "GCLK"
        if SEQUENTIAL.match(master):
            return pin in ("Q", "QN")
        pins = self.pins_of(master)
        if pin not in pins:
            fail(f"cell {master} has no pin {pin}")
        return pins[pin][0] == "output"

    def sequential_value(self, inst, master, pin):
        if master.startswith("fakeram"):
            return leaf_word(f"macro {inst} {pin}")
        if master.startswith("ICG"):
            return leaf_word(f"gated clock {inst}")
        state = leaf_word(f"register {inst}")
        return MASK ^ state if pin == "QN" else state

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        on_stack = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                # an undriven net (a floating input) gets its own word
                self.value[current] = leaf_word("undriven " + current)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master, pins = self.netlist.insts[inst]
            base = re.sub(r"x[0-9p]+.*$", "", master)
            if base in TIES:
                self.value[current] = MASK if TIES[base] else 0
                stack.pop()
                continue
            if SEQUENTIAL.match(master):
                self.value[current] = self.sequential_value(inst, master, pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if not self.is_output(master, p)]
            waiting = [n for p, n in inputs if n is not None and n not in self.value]
            if waiting:
                if current in on_stack:
                    fail(f"{self.netlist.path}: combinational loop through {current}")
                on_stack.add(current)
                stack.extend(waiting)
                continue
            on_stack.discard(current)
            function = self.pins_of(master)[pin][1]
            if function is None:
                fail(f"cell {master} pin {pin} has no function")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            v = {p: self.value[n] if n is not None else 0 for p, n in inputs}
            self.value[current] = eval(self.compiled[key], {"M": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.value[net]

    def endpoints(self):
        """(instance, pin) -> net for every compared data pin, and ports."""
        points = {}
        for name, (master, pins) in self.netlist.insts.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin) or pin in IGNORED_PINS:
                    continue
                points[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def read_def_places(path):
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports (glob) that the layout adds, such as scan outputs")
    parser.add_argument("--spares", action="append", default=[],
                        help="instances (glob) of the start that take no part in the function")
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    new = Netlist(args.new)
    start = Netlist(args.start)
    # Unused spare cells, whose outputs are open, and their tie nets are
    # neither compared nor reused. A spare that an earlier ECO took drives
    # logic and counts as logic.
    probe = Evaluator(start, liberty)
    candidates = {n for n in start.insts if any(fnmatch.fnmatchcase(n, p) for p in args.spares)}
    def outputs(name):
        master, pins = start.insts[name]
        return [net for pin, net in pins.items() if net is not None and probe.is_output(master, pin)]
    # a spare is used when its output reaches logic, a port or a used spare
    used = set()
    changed = True
    while changed:
        changed = False
        for name in candidates - used:
            for net in outputs(name):
                loads = {inst for inst, _ in probe.loads.get(net, [])}
                if net in start.ports or loads - (candidates - used):
                    used.add(name)
                    changed = True
                    break
    spares = sorted(candidates - used)
    for name in spares:
        del start.insts[name]
    places = read_def_places(args.def_file)
    new_eval = Evaluator(new, liberty)
    start_eval = Evaluator(start, liberty)

    def registers(netlist):
        return {n for n, (m, _) in netlist.insts.items() if SEQUENTIAL.match(m)}

    only_new = registers(new) - registers(start)
    only_start = registers(start) - registers(new)
    if only_new or only_start:
        fail(f"registers in one netlist only: new {sorted(only_new)[:5]}, start {sorted(only_start)[:5]}")
    for port in set(new.ports) ^ set(start.ports):
        fail(f"port {port} is in one netlist only")

    new_points = new_eval.endpoints()
    start_points = start_eval.endpoints()
    changed = []
    ignored = [key for key in new_points
               if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], p) for p in args.ignore_port)]
    for key in ignored:
        del new_points[key]
    for key, net in sorted(new_points.items()):
        if key not in start_points:
            fail(f"pin {key[0]}/{key[1]} is connected in the new netlist only")
        if new_eval.net(net) != start_eval.net(start_points[key]):
            changed.append(key)

    # every net of the start netlist by signature, the driven ones
    by_signature = {}
    for net in start_eval.driver:
        by_signature.setdefault(start_eval.net(net), []).append(net)
    for port, direction in start.ports.items():
        if direction == "input" and port not in CONSTANT_PORTS:
            by_signature.setdefault(start_eval.net(port), []).insert(0, port)

    clock_nets = set()
    for name, (master, pins) in start.insts.items():
        for pin, net in pins.items():
            if pin in ("CLK", "clk") or (master.startswith("ICG") and pin == "GCLK"):
                clock_nets.add(net)

    def place_of(inst):
        return places.get(inst)

    def choose(candidates, near):
        # an input port keeps its one buffer, so its own net is taken only
        # where no cell drives that signal
        usable = [c for c in candidates if c not in clock_nets]
        driven = [c for c in usable if c in start_eval.driver]
        if driven:
            usable = driven
        if not usable:
            return None
        if near is None:
            return usable[0]

        def distance(net):
            driver = start_eval.driver.get(net)
            where = place_of(driver[0]) if driver else None
            if where is None:
                return 0
            return abs(where[0] - near[0]) + abs(where[1] - near[1])
        return min(usable, key=distance)

    reconnects = []   # (inst, pin, net or new net)
    added = []        # (name, master, {pin: net})
    new_nets = []
    made = {}         # new-netlist net -> net in the patched database
    reused = {}

    def realise(net, near):
        if net in made:
            return made[net]
        signature = new_eval.net(net)
        candidates = by_signature.get(signature, [])
        chosen = choose(candidates, near)
        if chosen is not None:
            made[net] = chosen
            reused[net] = chosen
            return chosen
        if signature == 0 or signature == MASK:
            fail(f"net {net} is constant and no tie net of that value is in the start netlist")
        inst, out_pin = new_eval.driver[net]
        master, pins = new.insts[inst]
        if SEQUENTIAL.match(master):
            fail(f"net {net} comes from register {inst}, whose output the start netlist does not carry")
        index = len(added)
        cell = f"{args.prefix}cell_{index}"
        out_net = f"{args.prefix}net_{index}"
        made[net] = out_net
        new_nets.append(out_net)
        connections = {out_pin: out_net}
        added.append((cell, master, connections))
        for pin, source in pins.items():
            if pin == out_pin or source is None:
                continue
            connections[pin] = realise(source, near)
        return out_net

    for inst, pin in changed:
        near = place_of(inst) if inst != "port" else None
        net = new_points[(inst, pin)]
        target = realise(net, near)
        reconnects.append((inst, pin, target))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"#   new netlist   {args.new}\n#   start netlist {args.start}\n")
        out.write("# Do not edit: make writes it again when its inputs change.\n")
        out.write(f"set ::eco_changed {len(changed)}\n")
        out.write("set ::eco_new_nets [list " + " ".join(tcl(n) for n in new_nets) + "]\n")
        out.write("set ::eco_new_cells [list \\\n")
        for cell, master, connections in added:
            pins = " ".join(f"{tcl(p)} {tcl(n)}" for p, n in sorted(connections.items()))
            out.write(f"  [list {tcl(cell)} {master} [list {pins}]] \\\n")
        out.write("]\n")
        out.write("set ::eco_reconnects [list \\\n")
        for inst, pin, net in reconnects:
            out.write(f"  [list {tcl(inst)} {tcl(pin)} {tcl(net)}] \\\n")
        out.write("]\n")

    with open(args.report, "w") as report:
        report.write(f"eco patch from {args.new} onto {args.start}\n")
        report.write(f"compared pins: {len(new_points)}; changed: {len(changed)}\n")
        report.write(f"output ports left out: {len(ignored)} ({', '.join(args.ignore_port)})\n")
        report.write(f"spare cells left out: {len(spares)} ({', '.join(args.spares)})\n")
        for inst, pin in changed:
            old_net = start_points[(inst, pin)]
            report.write(f"  changed {inst}/{pin}: start net {old_net}\n")
        report.write(f"reused nets of the start netlist: {len(reused)}\n")
        for net, chosen in sorted(reused.items()):
            report.write(f"  new-netlist net {net} -> start net {chosen}\n")
        report.write(f"cells to add: {len(added)}\n")
        for cell, master, connections in added:
            report.write(f"  {cell} {master} " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        report.write(f"pins to reconnect: {len(reconnects)}\n")
        for inst, pin, net in reconnects:
            report.write(f"  {inst}/{pin} -> {net}\n")
    print(f"eco-patch: {len(changed)} changed pins, {len(added)} cells to add, {len(reused)} nets reused")


if __name__ == "__main__":
    main()

"""Registers and outputs whose logic cone differs between two synthesized netlists of the design.

usage: cones.py LIBERTY BASE_NETLIST CHANGED_NETLIST

Both netlists are simulated with the same random values on every register output, memory output and input port,
and each register's next state (its D pin) and each output port is compared by name. The patterns are drawn with
bit probabilities from 1/64 to 63/64, so that wide decodes (a register address, a state) are met too. A
register or output whose values differ has a changed cone; a register that only the changed netlist has is new.
For each one the registers and ports in its cone are listed, which is where a metal fix has to reach. This gives
the patch's targets; the patch itself is written by hand in the change's plan and proved by the equivalence check.
"""
import random
import re
import sys

SEGMENT = 32768
PROBABILITIES = (1, 2, 3, 4, 6, 8, 12, 16)
PATTERNS = SEGMENT * len(PROBABILITIES)
MASK = (1 << PATTERNS) - 1


def random_word():
    """One bit per pattern; each segment draws its bits with its own probability of a one."""
    word = 0
    for index, kind in enumerate(PROBABILITIES):
        def draw():
            return random.getrandbits(SEGMENT)
        if kind == 1:
            bits = draw()
        elif kind in (2, 3):
            bits = draw() & draw() if kind == 2 else draw() | draw()
        elif kind in (4, 6):
            bits = draw() & draw() & draw() & draw() if kind == 4 else draw() | draw() | draw() | draw()
        elif kind in (8, 12):
            bits = 0 if kind == 8 else (1 << SEGMENT) - 1
            for _ in range(6):
                bits = bits & draw() if kind == 8 else bits | draw()
        else:
            bits = draw() & draw() & draw()
        word |= bits << (index * SEGMENT)
    return word


def read_liberty(path):
    """Output pin functions of every cell: {cell: {pin: expression}}, and the cells that are sequential."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        i = match.end() - 1
        start = i
        while True:
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
                if depth == 0:
                    break
            i += 1
        body = text[start:i]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("pin (")[0].split('pin("')[0])
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            if function and direction and direction.group(1) == "output":
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    return functions, sequential


def compile_expression(text):
    """A Liberty function as a Python expression over a dict v of 64-bit words."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^()*+']|\s+", text)
    out = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        operand = token[0].isalpha() or token[0] == "_" or token in ("(", "0", "1")
        if operand and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
            previous_operand = False
            continue
        if token == "'":
            out[-1] = f"(~{out[-1]})"
            previous_operand = True
            continue
        if token in ("*",):
            out.append("&")
        elif token in ("+",):
            out.append("|")
        elif token[0].isalpha() or token[0] == "_":
            out.append(f"v['{token}']")
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "M")
        else:
            out.append(token)
        previous_operand = token not in ("&", "|", "^", "(", "*", "+")
    return compile(f"({''.join(out)}) & M", text, "eval")


def read_netlist(path):
    text = open(path).read()
    top = text[text.index("module"):]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", top, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", top, re.M):
        assigns[match.group(1).replace(" ", "")] = match.group(2).replace(" ", "")
    outputs = []
    for match in re.finditer(r"^\s*output\s*(\[(\d+):(\d+)\])?\s*([^;]+);", top, re.M):
        for port in match.group(4).split(","):
            port = port.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                outputs += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                outputs.append(port)
    return instances, assigns, outputs


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, functions, sequential):
        self.instances, self.assigns, self.outputs = read_netlist(path)
        self.driver = {}
        self.registers = {}
        for cell, name, pins in self.instances:
            short = cell
            if short in sequential or short not in functions:
                for pin, net in pins.items():
                    if pin in ("Q", "Q_N") or pin.startswith("dout"):
                        self.driver[net] = ("source", f"{name}/{pin}")
                if short in sequential and "D" in pins:
                    self.registers[register_name(name)] = pins["D"]
                continue
            for pin, expression in functions[short].items():
                if pin in pins:
                    self.driver[pins[pin]] = ("gate", cell, name, pins)
        self.compiled = {}

    def evaluate(self, net, values, sources, functions):
        if net in values:
            return values[net]
        if net in self.assigns:
            result = self.evaluate(self.assigns[net], values, sources, functions)
        elif net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = MASK
        elif net not in self.driver:
            result = sources("port " + net)
        elif self.driver[net][0] == "source":
            result = sources("register " + register_name(self.driver[net][1]))
        else:
            _, cell, name, pins = self.driver[net]
            output = next(pin for pin, expression in functions[cell].items() if pins.get(pin) == net)
            code = self.compiled.setdefault((cell, output), compile_expression(functions[cell][output]))
            inputs = {pin: self.evaluate(other, values, sources, functions)
                      for pin, other in pins.items() if pin not in functions[cell]}
            result = eval(code, {"M": MASK}, {"v": inputs})
        values[net] = result
        return result

    def support(self, net, functions, seen=None):
        """Registers and ports in the cone of a net."""
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigns:
                stack.append(self.assigns[net])
            elif net.startswith("1'"):
                continue
            elif net not in self.driver:
                found.add("port " + net)
            elif self.driver[net][0] == "source":
                found.add("register " + register_name(self.driver[net][1]))
            else:
                _, cell, name, pins = self.driver[net]
                stack.extend(other for pin, other in pins.items() if pin not in functions[cell])
        return found


def main():
    liberty, base_path, changed_path = sys.argv[1:]
    functions, sequential = read_liberty(liberty)
    base = Netlist(base_path, functions, sequential)
    changed = Netlist(changed_path, functions, sequential)
    sys.setrecursionlimit(100000)

    words = {}

    def sources(key):
        if key not in words:
            words[key] = random_word()
        return words[key]

    random.seed(1)
    points = [("register", name) for name in sorted(changed.registers)] + \
             [("output", name) for name in sorted(set(changed.outputs) & set(base.outputs))]
    signatures = {}
    for design_name, design in (("base", base), ("changed", changed)):
        values = {}
        for kind, name in points:
            net = design.registers.get(name) if kind == "register" else name
            if net is not None:
                signatures[(design_name, kind, name)] = design.evaluate(net, values, sources, functions)

    new = [name for kind, name in points if kind == "register" and name not in base.registers]
    removed = sorted(set(base.registers) - set(changed.registers))
    changed_points = [(kind, name) for kind, name in points
                      if not (kind == "register" and name in new)
                      and signatures.get(("base", kind, name)) != signatures.get(("changed", kind, name))]
    print(f"cones: {len(changed.registers)} registers and {len(points) - len(changed.registers)} outputs compared, "
          f"{PATTERNS} random patterns")
    for name in new:
        support = sorted(changed.support(changed.registers[name], functions))
        print(f"new register {name}: {len(support)} sources: {' '.join(support)}")
    for kind, name in changed_points:
        net = changed.registers[name] if kind == "register" else name
        support = sorted(changed.support(net, functions))
        differ = bin(signatures[("base", kind, name)] ^ signatures[("changed", kind, name)]).count("1")
        print(f"changed {kind} {name}: differs in {differ} patterns; {len(support)} sources: {' '.join(support)}")
    for name in removed:
        print(f"removed register {name}")
    if not new and not changed_points:
        print("cones: no cone differs")


main()

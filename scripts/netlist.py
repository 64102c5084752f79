# ============================================================================
# netlist.py : flat gate-level netlist and Liberty pin reader
# ============================================================================
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            heads = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body))
            for index, head in enumerate(heads):
                stop = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                group = body[head.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", group)
                if direction is None or direction.group(1) == "internal":
                    continue
                pins[head.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if function:
                    functions[head.group(1)] = function.group(1).replace(" ", "")
            cells[match.group(1)] = {"pins": pins, "functions": functions}
    return cells


def transfer(cell):
    """(input, output, inverting) of a cell that only buffers or inverts."""
    if cell is None:
        return None
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "")
    stripped = function.replace("(", "").replace(")", "")
    if stripped == inputs[0]:
        return inputs[0], outputs[0], False
    if stripped in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0], True
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances, ports and nets of one flat module."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.pins_of = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self._read(path)

    def _read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                self._declare(head, tokens[1:])
            elif head in ("module", "endmodule", "wire", "supply0", "supply1", "assign"):
                if head == "assign":
                    raise ValueError("assign statements are not read: %s" % statement.strip()[:80])
                if head == "endmodule" and len(tokens) > 1:
                    self._instance(tokens[1:])
            else:
                self._instance(tokens)

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            if width is None:
                self.ports[plain(name)] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports["%s[%d]" % (plain(name), bit)] = direction
        for name, port_direction in self.ports.items():
            if port_direction == "input":
                self.driver[name] = ("PORT", name)

    def _instance(self, tokens):
        master, name = tokens[0], plain(tokens[1])
        cell = self.cells.get(master)
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            index = start
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            nets = self._nets(tokens[start:index])
            connections[pin] = nets
            direction = cell["pins"].get(pin) if cell else None
            for bit, net in enumerate(nets):
                if net is None:
                    continue
                key = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                self.pins_of[net].append((name, key))
                if direction == "output":
                    self.driver[net] = (name, key)
                else:
                    self.loads[net].append((name, key))
        self.instances[name] = (master, {pin: nets[0] if len(nets) == 1 else nets
                                         for pin, nets in connections.items()})

    @staticmethod
    def _nets(tokens):
        tokens = [token for token in tokens if token not in ("{", "}")]
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if "'" in token:
                nets.append(None)
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                name = "%s[%s]" % (name, tokens[index + 2])
                index += 3
            nets.append(name)
            index += 1
        return nets

    def is_output(self, net):
        return self.ports.get(net) == "output"

# Gate-level netlist reader

import re

STATEMENT = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s+|[^()])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+)", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule", re.M | re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_terms(text):
    text = text.strip()
    if not text.startswith("{"):
        return [net_name(text)] if text else []
    terms = []
    for part in re.findall(r"\\\S+|[^,\s{}]+", text[1:-1]):
        terms.append(net_name(part))
    return terms


# Read the port directions of the cell models
def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            pins = {}
            for direction, _, _, _, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    pin = pin.strip().split("=")[0].strip()
                    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", pin):
                        pins[pin] = direction
            directions[name] = pins
    return directions


# One flat module with its ports, instances and net drivers
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"\bmodule\s+(\S+)\s*\([^;]*;", text)
        if header is None:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        body = text[header.end():]
        body = body[:body.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                match = DECLARATION.match(statement)
                msb, lsb, names = match.group(3), match.group(4), match.group(5)
                for port in names.split(","):
                    port = net_name(port)
                    self.ports[port] = (word, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            if word == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.assigns[net_name(target)] = net_name(source)
                continue
            if word in ("wire", "reg", "inout") or word.startswith(")"):
                continue
            match = STATEMENT.match(statement)
            if match is None:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, instance, connections = match.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[pin] = split_terms(expression)
            self.instances[net_name(instance)] = (cell, pins)

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    # Map each net to the instance pin bit that drives it
    def index_drivers(self, directions, key=lambda cell: cell):
        self.drivers = {}
        for instance, (cell, pins) in self.instances.items():
            cell_pins = directions.get(key(cell))
            if cell_pins is None:
                continue
            for pin, terms in pins.items():
                if cell_pins.get(pin) != "output":
                    continue
                width = len(terms)
                for position, term in enumerate(terms):
                    self.drivers[term] = (instance, pin, width - 1 - position)

    def source(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def pin_net(self, instance, pin, bit=0):
        terms = self.instances[instance][1].get(pin)
        if not terms:
            return None
        return terms[len(terms) - 1 - bit]

import re

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def bits(expression):
    """The single-bit nets of a pin expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for direction, high, low, port in PORT.findall(text):
            width = int(high) - int(low) + 1 if high else 0
            self.ports[port] = (direction, width)
        body = text[text.index(");") + 2:]
        for master, name, pins in STATEMENT.findall(body):
            if master in KEYWORDS:
                continue
            name = name.strip()
            connections = {}
            for pin, expression in PIN.findall(pins):
                nets = bits(expression)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            self.instances[name] = (master, connections)

    def port_bits(self, port):
        direction, width = self.ports[port]
        return [port] if width == 0 else [f"{port}[{index}]" for index in range(width)]

    def index(self, outputs):
        """Connects nets to their loads, given a function that tells a master's output pins."""
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if outputs(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def read_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        modules[match.group(1)] = Module(match.group(1), match.group(0))
    return modules

import re
import subprocess
import sys
from dataclasses import dataclass, field

# Output pins of the kit's cells.
KIT_OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Kit cells that pass a clock on, with the pin that takes it.
CLOCK_INPUTS = {"BUF": "A", "HB": "A", "INV": "A", "CKINVDC": "A", "ICG": "CLK"}


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)   # name: (direction, width)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)  # assign left = right


def plain(name):
    """An escaped identifier without its backslash and closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def _statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    escaped = False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(char)


def read(paths):
    modules = {}
    module = None
    for path in paths if isinstance(paths, (list, tuple)) else [paths]:
        with open(path) as stream:
            text = stream.read()
        for statement in _statements(text):
            statement = re.sub(r"^endmodule\s*", "", statement)
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "module":
                module = Module(re.match(r"module\s+(\S+?)\s*[(#]", statement + "(")[1])
                modules[module.name] = module
            elif words[0] in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                for name in match[4].split(","):
                    module.ports[plain(name)] = (match[1], width)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                module.aliases[plain(left)] = plain(right)
            elif words[0] in ("wire", "reg", "supply0", "supply1", "timeunit", "timeprecision"):
                continue
            elif module is not None and "(" in statement:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    continue
                pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match[3])}
                module.instances.append(Instance(match[1], plain(match[2]), pins))
    return modules


def connection_bits(expression, width):
    """The nets of a port connection, bit 0 first: a net, a bus, a part-select or a concatenation."""
    expression = expression.strip()
    parts = [expression]
    if expression.startswith("{") and expression.endswith("}"):
        parts = [""]
        escaped = False
        for char in expression[1:-1] + " ":
            if char == "," and not escaped:
                parts.append("")
                continue
            escaped = (escaped and not char.isspace()) or char == "\\"
            parts[-1] += char
    nets = []
    for part in parts:
        part = plain(part)
        selected = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", part)
        literal = re.fullmatch(r"(\d+)'b([01xz]+)", part)
        if selected:
            high, low = int(selected[2]), int(selected[3])
            step = -1 if high >= low else 1
            nets += [f"{selected[1]}[{index}]" for index in range(high, low + step, step)]
        elif literal:
            nets += [f"1'b{value}" for value in literal[2].rjust(int(literal[1]), "0")]
        elif len(parts) == 1 and width > 1 and not part.endswith("]"):
            nets += [f"{part}[{index}]" for index in range(width - 1, -1, -1)]
        else:
            nets.append(part)
    return nets[::-1] if len(nets) == width else None


def kind(master):
    """Cell family of a kit master, as BUF in BUFx4_ASAP7_75t_R."""
    match = re.match(r"([A-Z]+?)(?:\d+|x)", master)
    return match[1] if match else master


def kit_outputs(module):
    """Output pins by master, for the kit cells of a module."""
    return {instance.master: [pin for pin in instance.pins if pin in KIT_OUTPUT_PINS] for instance in module.instances}


class Connectivity:
    """Drivers and loads of every net in one module. outputs maps a master to its output pins."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                if pin in outputs.get(instance.master, ()):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def clock_root(self, net):
        """The input port that a clock net comes from, through buffers, inverters and clock gates, or None."""
        net = self.resolve(net)
        for _ in range(1000):
            if self.module.ports.get(net, ("",))[0] == "input":
                return net
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            pin = CLOCK_INPUTS.get(kind(instance.master))
            if pin is None or pin not in instance.pins:
                return None
            net = self.resolve(instance.pins[pin])
        return None

    def clock_cells(self, port):
        """Buffers, inverters and clock gates of the tree that starts at an input port."""
        found = []
        nets = [self.resolve(port)]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                if CLOCK_INPUTS.get(kind(instance.master)) != pin:
                    continue
                found.append(instance)
                for output, out_net in instance.pins.items():
                    out_net = self.resolve(out_net)
                    if output != pin and self.driver.get(out_net, (None,))[0] is instance and out_net not in seen:
                        seen.add(out_net)
                        nets.append(out_net)
        return found


LIBERTY = [f"build/lib/{group}_{vt}_SS.lib" for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ") for vt in ("LVT", "RVT", "SLVT")]

# Yosys builds no model for a cell that its Liberty describes by a state table, which is how the kit
# gives its clock gates. This one opens while the clock is low, as the cell does.
ICG_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def kit_models(masters, work):
    """Verilog models of the kit cells in use: Yosys reads them from Liberty, the clock gates are written here."""
    kit = sorted(name for name in masters if "_ASAP7_" in name)
    gates = [name for name in kit if kind(name) == "ICG"]
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in LIBERTY)
                      + "select " + " ".join(name for name in kit if name not in gates) + "\n"
                      + f"write_verilog -noattr -selected {work / 'cells.v'}\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
    (work / "gates.v").write_text("".join(ICG_MODEL.format(name=name) for name in gates))
    modules = read([work / "cells.v", work / "gates.v"])
    missing = [name for name in kit if name not in modules]
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    return modules

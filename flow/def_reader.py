import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)


@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    spacing_by_width: list = field(default_factory=list)

    def spacing_to(self, width):
        """Spacing that a wire of this width needs to its neighbours, by the layer's table."""
        spacing = self.spacing
        for least_width, table_spacing in self.spacing_by_width:
            if width >= least_width:
                spacing = max(spacing, table_spacing)
        return spacing


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.vias = {}
        self.manufacturing_grid = 0.0

    def read(self, path):
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[0] == "MANUFACTURINGGRID":
                self.manufacturing_grid = float(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._read_layer(words[1], lines, index)
            elif words[0] == "MACRO":
                index = self._read_macro(words[1], lines, index)
            elif words[0] == "VIA":
                layers = set()
                while index < len(lines) and lines[index].split()[:2] != ["END", words[1]]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layers.add(inner[1])
                    index += 1
                self.vias[words[1]] = layers

    def _read_layer(self, name, lines, index):
        layer = Layer(name, "")
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words[0] == "PITCH":
                layer.pitch = float(words[1])
            elif words[0] == "WIDTH" and len(words) == 2:
                layer.width = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2:
                layer.spacing = float(words[1])
            elif words[0] == "WIDTH" and len(words) == 3 and all(re.fullmatch(r"[\d.]+", word) for word in words[1:]):
                layer.spacing_by_width.append((float(words[1]), float(words[2])))
        self.layers[name] = layer
        return index

    def _read_macro(self, name, lines, index):
        macro = Macro(name, 0.0, 0.0, "")
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                macro.pins[words[1]] = pin
            elif pin is not None and words[:2] == ["END", pin["name"]]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "OBS":
                pin = None
        self.macros[name] = macro
        return index


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    shapes: list = field(default_factory=list)


@dataclass
class Wire:
    layer: str
    width: int
    points: list
    via: str = ""


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    wires: list = field(default_factory=list)


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def _wires(tokens):
    """Wires of a ROUTED part: layer, width for special nets, points with '*' and vias."""
    wires = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            current = Wire(tokens[index + 1], 0, [])
            wires.append(current)
            index += 2
            if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                current.width = int(tokens[index])
                index += 1
        elif current is None:
            index += 1
        elif token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                current = None
                index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = current.points[-1] if current.points else (0, 0)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            current.points.append((x, y))
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("VIRTUAL", "TAPER"):
            index += 1
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
        else:
            current.via = token
            index += 1
    return wires


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = re.search(r"DIEAREA (.*?);", text).group(1)
        values = [int(value) for value in re.findall(r"-?\d+", area)]
        xs, ys = values[0::2], values[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, _ = match.groups()
            self.rows.append((name, site, int(x), int(y), orient, int(count_x), int(step_x)))
        self.tracks = []
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.*?) ;", text, re.M):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks.append((layer, axis, int(start), int(count), int(step)))
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_nets = {}
        self.nets = {}
        self.vias = {}
        for section in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
            if match:
                tokens = match.group(1).replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
                getattr(self, "_read_" + section.lower())(tokens)

    def _read_vias(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            layers = set()
            for index, token in enumerate(statement):
                if token == "LAYERS":
                    layers.update(statement[index + 1:index + 4])
                elif token in ("RECT", "POLYGON"):
                    layers.add(statement[index + 1])
            self.vias[statement[1]] = layers

    def _read_components(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            component = Component(statement[1], statement[2])
            for index, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.status = token
                    component.x, component.y = int(statement[index + 2]), int(statement[index + 3])
                    component.orient = statement[index + 5]
                elif token == "UNPLACED":
                    component.status = token
            self.components[component.name] = component

    def _read_pins(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            pin = Pin(statement[1], "")
            layer = None
            index = 2
            while index < len(statement):
                token = statement[index]
                if token == "NET":
                    pin.net = statement[index + 1]
                elif token == "DIRECTION":
                    pin.direction = statement[index + 1]
                elif token == "USE":
                    pin.use = statement[index + 1]
                elif token == "LAYER":
                    layer = statement[index + 1]
                    numbers = [int(value) for value in statement[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                    pin.shapes.append((layer, *numbers))
                elif token in ("PLACED", "FIXED", "COVER"):
                    pin.status = token
                    pin.x, pin.y = int(statement[index + 2]), int(statement[index + 3])
                    pin.orient = statement[index + 5]
                index += 1
            self.pins[pin.name] = pin

    def _read_blockages(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            kind = statement[1]
            layer = statement[2] if kind == "LAYER" else None
            numbers = [int(value) for value in statement if re.fullmatch(r"-?\d+", value)]
            for index in range(0, len(numbers) - 3, 4):
                self.blockages.append((kind, layer, *numbers[index:index + 4]))

    def _read_specialnets(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            net = Net(statement[1])
            net.wires = _wires(statement)
            self.special_nets[net.name] = net

    def _read_nets(self, tokens):
        for statement in _statements(tokens):
            if not statement or statement[0] != "-":
                continue
            net = Net(statement[1])
            index = 2
            while index < len(statement) and statement[index] == "(":
                net.connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            net.wires = _wires(statement[index:])
            self.nets[net.name] = net


def oriented_box(component, macro, units):
    """Box of a placed component in database units."""
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_edge(orient, unoriented_edge):
    """Edge of a macro on which pins that lie on the given edge in R0 end up."""
    flip_x = {"N": False, "S": True, "FN": True, "FS": False}
    flip_y = {"N": False, "S": True, "FN": False, "FS": True}
    if orient not in flip_x:
        return None
    if unoriented_edge in ("west", "east"):
        swap = flip_x[orient]
        return {"west": "east", "east": "west"}[unoriented_edge] if swap else unoriented_edge
    swap = flip_y[orient]
    return {"south": "north", "north": "south"}[unoriented_edge] if swap else unoriented_edge

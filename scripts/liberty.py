# Liberty reader

import re
from bisect import bisect_right

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)

# Table variables under the names used here
AXES = {
    "input_net_transition": "slew",
    "input_transition_time": "slew",
    "total_output_net_capacitance": "load",
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.args and group.args[0] == name:
                return group
        return None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def blank(match):
    return re.sub(r"[^\n]", " ", match.group())


def parse(path):
    text = open(path).read()

    # Keep every offset, so that an error can name its line
    text = COMMENT.sub(blank, text).replace("\\\n", " \n")
    breaks = [match.start() for match in re.finditer("\n", text)]
    tokens = [(match.group(), bisect_right(breaks, match.start()) + 1) for match in TOKEN.finditer(text)]

    def line_of(index):
        return tokens[min(index, len(tokens) - 1)][1] if tokens else 1

    def fail(index, message):
        raise LibertyError(f"{path}, line {line_of(index)}: {message}")

    def word(index):
        if index >= len(tokens):
            fail(index, "file ends inside a group")
        return tokens[index][0]

    root = Group("file", [], 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        name = word(index)
        if name == "}":
            if len(stack) == 1:
                fail(index, "closing brace without a group")
            stack.pop()
            index += 1
            continue
        following = word(index + 1)

        # Read a simple attribute
        # The SRAM models end some attributes with the line and no semicolon.
        if following == ":":
            line = line_of(index)
            index += 2
            value = []
            while word(index) != ";" and not (value and line_of(index) > line):
                if word(index) in "{}":
                    fail(index, f"attribute {name} has no value")
                value.append(unquote(word(index)))
                index += 1
            stack[-1].attributes[name] = " ".join(value)
            if word(index) == ";":
                index += 1
            continue

        if following != "(":
            fail(index, f"expected ':' or '(' after {name}")

        # Read the arguments of a group or a complex attribute
        index += 2
        args = []
        while word(index) != ")":
            if word(index) != ",":
                args.append(unquote(word(index)))
            index += 1
        index += 1
        if index < len(tokens) and word(index) == "{":
            group = Group(name, args, line_of(index))
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            if index < len(tokens) and word(index) == ";":
                index += 1
    if len(stack) != 1:
        fail(len(tokens), f"group {stack[-1].kind} is not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library, found {len(libraries)}")
    return libraries[0]


def numbers(args):
    return [float(value) for text in args for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def lookup(self, **point):
        """Interpolate bilinearly inside the table, and never beyond its last index."""
        for axis, index in self.axes:
            if axis not in point:
                raise LibertyError(f"no {axis} given for the table")
            if not index[0] <= point[axis] <= index[-1]:
                raise LibertyError(
                    f"{axis} {point[axis]:g} lies outside the table's {index[0]:g} to {index[-1]:g}")
        if not self.axes:
            return self.values[0][0]
        weights = []
        for axis, index in self.axes:
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            low = min(bisect_right(index, point[axis]) - 1, len(index) - 2)
            share = (point[axis] - index[low]) / (index[low + 1] - index[low])
            weights.append([(low, 1.0 - share), (low + 1, share)])
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [values[0] for values in self.values]
            return sum(weight * row[position] for position, weight in weights[0])
        return sum(first_weight * second_weight * self.values[row][column]
                   for row, first_weight in weights[0] for column, second_weight in weights[1])


def table(library, group):
    """Return a group's lookup table with its axes named slew and load."""
    if "values" not in group.complex:
        raise LibertyError(f"{group.kind} at line {group.line} has no values")
    values = [numbers([row]) for row in group.complex["values"][0]]
    template = None
    if group.args and group.args[0] != "scalar":
        for kind in ("lu_table_template", "power_lut_template"):
            template = template or library.get(kind, group.args[0])
        if template is None:
            raise LibertyError(f"{group.kind} at line {group.line}: no template {group.args[0]}")
    axes = []
    for position in (1, 2):
        variable = template.attributes.get(f"variable_{position}") if template else None
        if variable is None:
            continue
        if variable not in AXES:
            raise LibertyError(f"{group.kind} at line {group.line}: unknown variable {variable}")
        index = group.complex.get(f"index_{position}") or template.complex.get(f"index_{position}")
        if not index:
            raise LibertyError(f"{group.kind} at line {group.line}: no index_{position}")
        axes.append((AXES[variable], numbers(index[0])))
    if len(axes) == 2 and (len(values) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in values)):
        raise LibertyError(f"{group.kind} at line {group.line}: values do not fit the index")
    return Table(axes, values)


def cells(library):
    return {group.args[0]: group for group in library.all("cell")}


class Pin:
    def __init__(self, group, direction=None):
        self.direction = direction or group.attributes.get("direction", "")
        self.clock = group.attributes.get("clock") == "true"
        self.function = group.attributes.get("function")


def pins(cell):
    """Return each pin by name, a bus under its own name."""
    found = {}
    for group in cell.all("pin"):
        for name in group.args:
            found[name] = Pin(group)
    for bus in cell.all("bus"):
        members = bus.all("pin")
        direction = bus.attributes.get("direction") or next(
            (pin.attributes["direction"] for pin in members if "direction" in pin.attributes), "")
        for name in bus.args:
            found[name] = Pin(members[0] if members else bus, direction)
    return found

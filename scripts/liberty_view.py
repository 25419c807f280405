import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    at = 0
    found = []
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise LibertyError(f"{path} line {line}: cannot read '{text[at:at + 20]}'")
        word = match.group(0)
        at = match.end()
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        found.append((word, match.start()))
    return found


def read(path):
    """The library group of a Liberty file, with every group and attribute kept."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    words = tokens(text, path)
    position = 0

    def fail(message):
        line = text.count("\n", 0, words[min(position, len(words) - 1)][1]) + 1 if words else 0
        raise LibertyError(f"{path} line {line}: {message}")

    def take():
        nonlocal position
        if position >= len(words):
            fail("the file ends inside a group")
        position += 1
        return words[position - 1][0]

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        values = []
        if take() != "(":
            fail("expected (")
        while True:
            word = take()
            if word == ")":
                return values
            if word != ",":
                values.append(unquote(word))

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            name = word
            word = take()
            if word == ":":
                value = take()
                if take() != ";":
                    fail(f"attribute {name} does not end with ;")
                group.attributes.setdefault(name, []).append(unquote(value))
            elif word == "(":
                nonlocal position
                position -= 1
                values = arguments()
                following = take()
                if following == "{":
                    group.groups.append(body(Group(name, values)))
                elif following == ";":
                    group.attributes.setdefault(name, []).append(values)
                else:
                    position -= 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                fail(f"unexpected '{word}' after {name}")

    if take() != "library":
        fail("no library group")
    library = Group("library", arguments())
    if take() != "{":
        fail("expected {")
    body(library)
    if position != len(words):
        fail("text after the library group")
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    try:
        return [float(word) for word in re.split(r"[\s,]+", value.strip()) if word]
    except ValueError:
        raise LibertyError(f"not a list of numbers: {value[:40]}")


def interpolate(axis, x):
    """Index below x and the weight of the one above, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return at, (x - axis[at]) / (axis[at + 1] - axis[at])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        if group.names and group.names[0] != "scalar" and template is None:
            raise LibertyError(f"no template {group.names[0]}")
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.get(f"index_{number}") or template.get(f"index_{number}")
            if index is None:
                raise LibertyError(f"template {group.names[0]} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index))
        values = group.attributes.get("values")
        rows = [numbers(row) for row in values[0]] if values and isinstance(values[0], list) else []
        if not rows:
            raise LibertyError(f"a {group.kind} table without values")
        if len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise LibertyError(f"a {group.kind} table of the wrong size")
        elif len(self.axes) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != len(self.axes[0]):
                raise LibertyError(f"a {group.kind} table of the wrong size")
            rows = [[value] for value in rows]
        self.rows = rows

    def at(self, values):
        """The table's value where each variable takes the value given by name."""
        for variable in self.variables:
            if variable not in values:
                raise LibertyError(f"no value given for {variable}")
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return along(self.axes[0], [row[0] for row in self.rows], values[self.variables[0]])
        inner = [along(self.axes[1], row, values[self.variables[1]]) for row in self.rows]
        return along(self.axes[0], inner, values[self.variables[0]])


def along(axis, column, x):
    if len(axis) == 1:
        return column[0]
    at, weight = interpolate(axis, x)
    return column[at] * (1 - weight) + column[at + 1] * weight


def templates(library):
    return {group.names[0]: group for group in library.groups if group.kind.endswith("_template") and group.names}


def pins(cell):
    """Every pin of a cell, those inside bus groups too, by name."""
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                found[name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                for name in pin.names:
                    found[name] = pin
    return found

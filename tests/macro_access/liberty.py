import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or (group.args and group.args[0] == name)):
                yield group

    def one(self, kind, name=None):
        found = list(self.find(kind, name))
        if len(found) != 1:
            raise KeyError(f"{len(found)} {kind} groups named {name} in {self.kind} {self.args}")
        return found[0]


def _strip(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            if i < len(tokens) and tokens[i] == ";":
                i += 1
            continue
        name = token
        if tokens[i + 1] == ":":
            stack[-1].attributes[name] = _strip(tokens[i + 2])
            i += 3
            if i < len(tokens) and tokens[i] == ";":
                i += 1
            continue
        if tokens[i + 1] != "(":
            raise ValueError(f"unexpected token {token!r} after {tokens[max(0, i - 5):i]}")
        args = []
        i += 2
        while tokens[i] != ")":
            if tokens[i] != ",":
                args.append(_strip(tokens[i]))
            i += 1
        i += 1
        if i < len(tokens) and tokens[i] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            i += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            if i < len(tokens) and tokens[i] == ";":
                i += 1
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table, in one or two indices, read from a Liberty group and its template."""

    def __init__(self, group, library):
        values = group.complex["values"]
        self.rows = [numbers(row) for row in values[0]]
        template = None
        if group.args and group.args[0] != "scalar":
            template = next(library.find("lu_table_template", group.args[0]),
                            next(library.find("power_lut_template", group.args[0]), None))
        self.index = []
        self.variables = []
        for n in (1, 2):
            key = f"index_{n}"
            if key in group.complex:
                self.index.append(numbers(group.complex[key][0][0]))
            elif template is not None and key in template.complex:
                self.index.append(numbers(template.complex[key][0][0]))
            if template is not None and f"variable_{n}" in template.attributes:
                self.variables.append(template.attributes[f"variable_{n}"])
        if len(self.index) == 1 and len(self.rows) == 1:
            self.rows = [[value] for value in self.rows[0]]

    def lookup(self, x, y=None):
        if not self.index:
            return self.rows[0][0]
        if len(self.index) == 1:
            return _interpolate(self.index[0], [row[0] for row in self.rows], x)
        column = [_interpolate(self.index[1], row, y) for row in self.rows]
        return _interpolate(self.index[0], column, x)


def _interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[k - 1], axis[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (x - x0) / (x1 - x0)

"""A small Liberty reader: groups, attributes and table lookup, for the cell measures."""

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.name == name)]

    def child(self, kind, name=None):
        found = self.children(kind, name)
        if len(found) != 1:
            raise KeyError(f"{self.kind} {self.name}: {len(found)} groups {kind} {name or ''}")
        return found[0]

    def value(self, key, default=None):
        return self.attributes.get(key, default)


def read(path, cells=None):
    """The library group of a file; with cells, only those cells' groups are kept."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0
    stack = []
    root = None
    skip = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            if skip:
                skip -= 1
            else:
                done = stack.pop()
                if not stack:
                    root = done
            position += 1
            continue
        # name ( args ) { | name ( args ) ; | name : value ;
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            if not skip and stack:
                stack[-1].attributes[word] = value.strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [a.strip('"') for a in tokens[position + 2:end] if a != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                if skip or (cells is not None and word == "cell" and args[0] not in cells):
                    skip += 1
                else:
                    group = Group(word, args[0] if args else "")
                    if stack:
                        stack[-1].groups.append(group)
                    stack.append(group)
                position = end + 2
            else:
                if not skip and stack:
                    stack[-1].attributes.setdefault(word, args)
                position = end + (2 if after == ";" else 1)
            continue
        position += 1
    return root


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(x) for x in re.split(r"[,\s]+", text.replace("\\", " ").strip()) if x]


def table(group):
    """(index_1, index_2, rows) of a table group; a scalar gives one point."""
    values = group.attributes["values"]
    rows = [numbers(row) for row in values]
    first = numbers(group.attributes["index_1"]) if "index_1" in group.attributes else [0.0]
    second = numbers(group.attributes["index_2"]) if "index_2" in group.attributes else None
    if second is None:
        rows = [[v] for v in (rows[0] if len(rows) == 1 else [r[0] for r in rows])]
        if len(rows) != len(first):
            rows = [[rows[0][0]]] * len(first)
    return first, second or [0.0], rows


def _weights(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])


def lookup(group, x, y=0.0):
    """Bilinear interpolation, extrapolated linearly past the edges."""
    first, second, rows = table(group)
    i0, i1, a = _weights(first, x)
    j0, j1, b = _weights(second, y)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * b
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * b
    return top + (bottom - top) * a


def cells(paths, names):
    found = {}
    for path in paths:
        library = read(path, set(names))
        for cell in library.children("cell"):
            found.setdefault(cell.name, cell)
    missing = sorted(set(names) - set(found))
    if missing:
        raise KeyError(f"cells not found in the Liberty files: {', '.join(missing)}")
    return found

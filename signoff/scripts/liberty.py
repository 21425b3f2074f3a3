import gzip
import itertools
import pathlib
import re


class LibertyError(Exception):
    pass


# FUNCTION STRINGS
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        name, constant, symbol = match.groups()
        if symbol and symbol not in "!'*&+|^()":
            raise LibertyError(f"unexpected '{symbol}' in function \"{text}\"")
        found.append(("name", name) if name else ("const", constant) if constant else ("op", symbol))
        position = match.end()
    return found


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokens(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.any()
        if self.index != len(self.tokens):
            raise LibertyError(f"cannot read function \"{self.text}\"")
        return tree

    def any(self):
        terms = [self.all()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.all())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def all(self):
        factors = [self.xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                break
            factors.append(self.xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor(self):
        terms = [self.unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", int(value))
        if (kind, value) == ("op", "("):
            tree = self.any()
            if self.take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in \"{self.text}\"")
            return tree
        raise LibertyError(f"cannot read function \"{self.text}\"")


def parse_function(text):
    return Parser(text).parse()


def names(tree):
    kind, value = tree
    if kind == "name":
        return {value}
    if kind == "const":
        return set()
    if kind == "not":
        return names(value)
    return set().union(*(names(v) for v in value))


def evaluate(tree, values):
    kind, value = tree
    if kind == "name":
        return values[value]
    if kind == "const":
        return value
    if kind == "not":
        return 1 - evaluate(value, values)
    results = [evaluate(v, values) for v in value]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def verilog(tree):
    kind, value = tree
    if kind == "name":
        return value
    if kind == "const":
        return f"1'b{value}"
    if kind == "not":
        return f"~{verilog(value)}"
    joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joint.join(verilog(v) for v in value) + ")"


# LIBRARY GROUPS
def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise LibertyError(f"no Liberty file at {path}")
    data = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
    return data.replace("\\\n", " ")


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
STATETABLE = re.compile(r'^\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name: {direction, function, state_function}
        self.states = []        # ff and latch groups
        self.statetable = None
        self.gating = None

    @property
    def inputs(self):
        return [p for p, a in self.pins.items() if a.get("direction") == "input"]

    @property
    def outputs(self):
        return [p for p, a in self.pins.items() if a.get("direction") == "output"]


def read_cells(paths, wanted=None):
    """Cells of the Liberty files with their logic, kept only where wanted names them."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            table = STATETABLE.match(line)
            group = GROUP.match(line)
            if table and cell is not None:
                inputs, node = table.groups()
                cell.statetable = {"inputs": inputs.split(), "node": node.strip(), "rows": None}
                stack.append(("statetable", None))
                if "table" in line:
                    rows = re.search(r'table\s*:\s*"([^"]*)"', line)
                    if rows:
                        cell.statetable["rows"] = rows.group(1)
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument) if wanted is None or argument in wanted else None
                    if cell is not None:
                        cells[argument] = cell
                elif cell is not None and kind in ("pin",) and len(stack) == 3:
                    for name in argument.split(","):
                        cell.pins.setdefault(name.strip().strip('"'), {})
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    variables = [v.strip().strip('"') for v in argument.split(",")]
                    cell.states.append({"kind": kind, "variables": variables})
                if line.rstrip().endswith("}") and line.count("{") == line.count("}"):
                    stack.pop()
                continue
            closing = line.count("}") - line.count("{")
            attribute = ATTRIBUTE.match(line)
            if cell is not None and attribute and closing <= 0:
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                where = stack[-1][0] if stack else None
                if where == "pin" and len(stack) == 3:
                    for name in stack[-1][1].split(","):
                        if key in ("direction", "function", "state_function", "internal_node"):
                            cell.pins[name.strip().strip('"')][key] = value
                elif where in ("ff", "latch") and len(stack) == 3:
                    cell.states[-1][key] = value
                elif where == "statetable" and key == "table":
                    cell.statetable["rows"] = value
                elif where == "cell" and key == "clock_gating_integrated_cell":
                    cell.gating = value
            for _ in range(max(closing, 0)):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                popped = stack.pop()
                if popped[0] == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            raise LibertyError(f"{path}: unbalanced braces at the end")
    return cells


# STATE TABLES
def statetable_function(cell):
    """Next value of a level-sensitive state table as the sum of all its prime implicants,
    which keeps a known output where an unknown input cannot change it."""
    table = cell.statetable
    if not table["rows"]:
        raise LibertyError(f"{cell.name}: state table without rows")
    inputs, node = table["inputs"], table["node"]
    variables = inputs + [node]
    rows = []
    for row in table["rows"].split(","):
        fields = [f.split() for f in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError(f"{cell.name}: cannot read state table row \"{row.strip()}\"")
        for value in fields[0] + fields[1]:
            if value not in ("L", "H", "-"):
                raise LibertyError(f"{cell.name}: state table value {value} is not level-sensitive")
        if fields[2][0] not in ("L", "H", "N"):
            raise LibertyError(f"{cell.name}: state table result {fields[2][0]} is not modelled")
        rows.append((fields[0] + fields[1], fields[2][0]))

    def next_value(point):
        for pattern, result in rows:
            if all(p == "-" or (p == "H") == bool(v) for p, v in zip(pattern, point)):
                return point[-1] if result == "N" else int(result == "H")
        raise LibertyError(f"{cell.name}: state table leaves {dict(zip(variables, point))} open")

    ones = {point for point in itertools.product((0, 1), repeat=len(variables)) if next_value(point)}
    implicants = []
    for cube in itertools.product((0, 1, None), repeat=len(variables)):
        covered = [p for p in itertools.product((0, 1), repeat=len(variables))
                   if all(c is None or c == v for c, v in zip(cube, p))]
        if all(p in ones for p in covered):
            implicants.append(cube)
    primes = [c for c in implicants
              if not any(o != c and all(a is None or a == b for a, b in zip(o, c)) for o in implicants)]
    if not primes:
        return ("const", 0)
    terms = []
    for cube in primes:
        factors = [("name", v) if c else ("not", ("name", v)) for v, c in zip(variables, cube) if c is not None]
        terms.append(factors[0] if len(factors) == 1 else ("and", factors) if factors else ("const", 1))
    return terms[0] if len(terms) == 1 else ("or", terms)

import re

TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|(\n)|([^\s(){}:;,"]+))', re.S)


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

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
            return
        position = match.end()
        comment, string, punctuation, continuation, newline, word = match.groups()
        if comment or continuation:
            line += (comment or continuation).count("\n")
        elif newline:
            yield line, "\n"
            line += 1
        elif string:
            yield line, string
        else:
            yield line, punctuation or word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read(path):
    with open(path) as file:
        stream = list(tokens(file.read()))
    index = 0

    def next_token(skip_newlines=True):
        nonlocal index
        while index < len(stream) and skip_newlines and stream[index][1] == "\n":
            index += 1
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        index += 1
        return stream[index - 1]

    def body(group):
        while True:
            line, word = next_token()
            if word == "}":
                return
            if word in "(){}:;,":
                raise LibertyError(f"{path} line {line}: unexpected {word!r}")
            _, mark = next_token()
            if mark == ":":
                values = []
                while True:
                    _, value = next_token(skip_newlines=False)
                    if value in (";", "\n"):
                        break
                    values.append(unquote(value))
                group.attributes[word] = " ".join(values)
            elif mark == "(":
                args = []
                while True:
                    _, value = next_token()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(unquote(value))
                _, after = next_token(skip_newlines=False)
                if after == "{":
                    child = Group(word, args, line)
                    body(child)
                    group.groups.append(child)
                elif after in (";", "\n"):
                    group.complex.setdefault(word, []).append(args)
                else:
                    raise LibertyError(f"{path} line {line}: {word}(...) followed by {after!r}")
            else:
                raise LibertyError(f"{path} line {line}: {word} followed by {mark!r}")

    line, word = next_token()
    _, mark = next_token()
    if word != "library" or mark != "(":
        raise LibertyError(f"{path}: no library group")
    args = []
    while True:
        _, value = next_token()
        if value == ")":
            break
        args.append(unquote(value))
    _, brace = next_token()
    if brace != "{":
        raise LibertyError(f"{path}: no library group")
    library = Group("library", args, line)
    body(library)
    rest = [word for _, word in stream[index:] if word != "\n"]
    if rest:
        raise LibertyError(f"{path}: text after the library group: {rest[:5]}")
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def pins(cell):
    """Every pin of the cell, bus members included, by name."""
    found = {}
    for group in cell.find("pin"):
        found[group.name()] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            found[group.name()] = group
    return found


def table(timing, kind):
    """(loads, values) of a one-index table, or None."""
    groups = timing.find(kind)
    if not groups:
        return None
    group = groups[0]
    values = numbers(group.complex.get("values", [[]])[0])
    loads = numbers(group.complex["index_1"][0]) if "index_1" in group.complex else [0.0]
    if len(values) != len(loads):
        raise LibertyError(f"line {group.line}: {kind} has {len(values)} values for {len(loads)} loads")
    return loads, values


def single_cell(path):
    library = read(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    return library, cells[0]

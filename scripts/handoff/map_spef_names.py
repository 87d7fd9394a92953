import argparse
import os
import re
import sys

ESCAPE = "\\"
INDEX = re.compile(r"\*\d+")
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
BODY_KEYWORDS = {"*D_NET", "*CONN", "*CAP", "*RES", "*END"}


class MapError(Exception):
    pass


def split_name(name, divider):
    """Characters of a name with their escape flags, the divider read as '/'."""
    characters = []
    escaped = []
    position = 0
    while position < len(name):
        character = name[position]
        if character == ESCAPE and position + 1 < len(name):
            characters.append(name[position + 1])
            escaped.append(True)
            position += 2
            continue
        characters.append("/" if character == divider else character)
        escaped.append(False)
        position += 1
    return "".join(characters), escaped


def slash_pattern(plain, escaped):
    return tuple(index for index, character in enumerate(plain) if character == "/" and escaped[index])


class Database:
    def __init__(self, path):
        self.design = None
        self.patterns = {}
        self.ambiguous = set()
        with open(path) as names:
            for line in names:
                kind, _, name = line.rstrip("\n").partition(" ")
                if kind == "design":
                    self.design = name
                    continue
                if kind not in ("net", "inst", "port") or not name:
                    raise MapError(f"{path}: cannot read the line '{line.rstrip()}'")
                plain, escaped = split_name(name, None)
                pattern = slash_pattern(plain, escaped)
                if self.patterns.setdefault(plain, pattern) != pattern:
                    self.ambiguous.add(plain)
        if self.design is None or not self.patterns:
            raise MapError(f"{path} holds no design or no names")


# Sign-off extracts a copy of the database in which every escaped '/' has
# been made plain, and writes '|' as the divider. Our database stores the
# clock tree nets and buffers of gated clocks (clknet_*, clkbuf_*) with '\/',
# so OpenSTA cannot find them under sign-off's names. Each name is written
# with '/' as the divider and with its '/' escaped where the database escapes
# it. Every other character keeps the escaping of the input.
class Mapper:
    def __init__(self, database, divider, delimiter):
        self.database = database
        self.divider = divider
        self.delimiter = delimiter
        self.unmapped = []
        self.rewritten = 0
        self.names = 0

    def name(self, name, number):
        if INDEX.fullmatch(name):
            return name
        plain, escaped = split_name(name, self.divider)
        self.names += 1
        pattern = self.database.patterns.get(plain)
        if pattern is None:
            self.unmapped.append(f"line {number}: {name} matches no net, instance or port")
            return name
        if plain in self.database.ambiguous:
            self.unmapped.append(f"line {number}: {name} matches names that differ in their '/'")
            return name
        result = []
        for index, character in enumerate(plain):
            escape = index in pattern if character == "/" else escaped[index]
            result.append(ESCAPE + character if escape else character)
        mapped = "".join(result)
        if mapped != name:
            self.rewritten += 1
        return mapped

    def node(self, node, number):
        position = 0
        while position < len(node):
            if node[position] == ESCAPE:
                position += 2
                continue
            if node[position] == self.delimiter:
                return self.name(node[:position], number) + node[position:]
            position += 1
        return self.name(node, number)


def convert(source, target, database):
    header = {}
    mapper = None
    section = "header"
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                out.write(line)
                continue
            keyword = words[0]

            # HEADER
            if section == "header":
                if keyword in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    if header.get("*DESIGN") != f'"{database.design}"':
                        raise MapError(f"{source} is of design {header.get('*DESIGN')}, the database of {database.design}")
                    if "*DIVIDER" not in header or "*DELIMITER" not in header:
                        raise MapError(f"{source} has no *DIVIDER or *DELIMITER")
                    mapper = Mapper(database, header["*DIVIDER"], header["*DELIMITER"])
                    section = keyword
                elif keyword not in HEADER_KEYWORDS:
                    raise MapError(f"{source} line {number}: {keyword} is not read by this script")
                else:
                    header[keyword] = " ".join(words[1:])
                    if keyword == "*DIVIDER":
                        line = "*DIVIDER /\n"
                    out.write(line)
                    continue

            # NAME MAP
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                out.write(line)
                continue
            if keyword == "*D_NET":
                section = "body"
            if section == "*NAME_MAP":
                if len(words) != 2 or not INDEX.fullmatch(keyword):
                    raise MapError(f"{source} line {number}: cannot read the name map entry '{line.rstrip()}'")
                out.write(f"{keyword} {mapper.name(words[1], number)}\n")
                continue

            # PORTS AND NETS
            mapped = list(words)
            if section == "*PORTS":
                mapped[0] = mapper.name(keyword, number)
            elif keyword in ("*P", "*I"):
                mapped[1] = mapper.node(words[1], number)
            elif keyword[0].isdigit():
                mapped[1:-1] = [mapper.node(word, number) for word in words[1:-1]]
            elif keyword == "*D_NET":
                mapped[1] = mapper.name(words[1], number)
            elif keyword not in BODY_KEYWORDS:
                raise MapError(f"{source} line {number}: {keyword} is not read by this script")
            out.write(line if mapped == words else " ".join(mapped) + "\n")

    if mapper is None:
        raise MapError(f"{source} holds no name map and no net")
    return mapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    partial = options.target + ".partial"
    try:
        database = Database(options.names)
        mapper = convert(options.source, partial, database)
    except (OSError, MapError) as error:
        print(f"SPEF MAP FAIL: {error}")
        if os.path.exists(partial):
            os.remove(partial)
        return 1

    if mapper.unmapped:
        for text in mapper.unmapped[:20]:
            print(f"  {text}")
        print(f"SPEF MAP FAIL: {options.source}: {len(mapper.unmapped)} of its names cannot be mapped to the database")
        os.remove(partial)
        return 1
    os.replace(partial, options.target)
    print(f"names found in the database: {mapper.names}, rewritten to its escaped '/': {mapper.rewritten}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

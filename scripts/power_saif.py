#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = plain(tokens[position + 1])
            instances = []
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                statement = tokens[position:end]
                position = end + 1
                if statement and statement[0] not in KEYWORDS:
                    instances.append(parse_instance(statement))
            modules[name] = instances
    return modules


def parse_instance(statement):
    cell = plain(statement[0])
    index = 1
    if statement[index] == "#":
        depth = 0
        while True:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    name = plain(statement[index])
    connections = []
    index += 2
    while index < len(statement):
        if statement[index] != ".":
            index += 1
            continue
        pin = plain(statement[index + 1])
        index += 3
        depth = 1
        expression = []
        while depth:
            token = statement[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if not depth:
                    break
            expression.append(token)
            index += 1
        index += 1
        connections.append((pin, bits(expression)))
    return cell, name, connections


def bits(expression):
    # one net name (or None for a constant) a bit, most significant first
    result = []
    index = 0
    inside = [token for token in expression if token not in "{}"]
    while index < len(inside):
        token = inside[index]
        if token == ",":
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            result.extend([None] * width)
            index += 1
            continue
        net = plain(token)
        if index + 1 < len(inside) and inside[index + 1] == "[":
            net = "%s[%s]" % (net, inside[index + 2])
            index += 4
        else:
            index += 1
        result.append(net)
    return result


def read_saif(path):
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    header = {}
    scopes = {}
    stack = []
    path_names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword in ("DURATION", "TIMESCALE", "DIVIDER"):
                end = tokens.index(")", index)
                header[keyword] = " ".join(tokens[index + 2:end])
                index = end + 1
                continue
            if keyword == "INSTANCE":
                path_names.append(unescape(tokens[index + 2]))
                stack.append("INSTANCE")
                index += 3
                continue
            if keyword in ("NET", "PORT"):
                stack.append(keyword)
                index += 2
                continue
            if stack and stack[-1] in ("NET", "PORT"):
                name = unescape(keyword)
                values = {}
                index += 2
                while tokens[index] == "(":
                    values[tokens[index + 1]] = tokens[index + 2]
                    index += 4
                scopes.setdefault(tuple(path_names), {})[name] = values
                index += 1
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ")":
            if stack:
                if stack.pop() == "INSTANCE":
                    path_names.pop()
            index += 1
            continue
        index += 1
    return header, scopes


def durations(values):
    return " ".join("(%s %s)" % (key, values[key]) for key in ("T0", "T1", "TX", "TC") if key in values)


def held(values):
    level = "T1" if int(values.get("T1", 0)) > int(values.get("T0", 0)) else "T0"
    result = {"T0": "0", "T1": "0", "TX": "0", "TC": "0"}
    result[level] = str(int(values.get("T0", 0)) + int(values.get("T1", 0)) + int(values.get("TX", 0)))
    return result


# The simulator's file names the nets under each module's scope, and the
# router's reader gives activity to cell pins only, so each net's figures are
# written again onto the pins of the cells on it.
def write_scope(out, modules, module, scope, nets_by_scope, counts, clocked_only=False):
    nets = nets_by_scope.get(scope, {})
    for cell, name, connections in modules[module]:
        if cell in modules:
            out.write("(INSTANCE %s\n" % saif_name(name))
            write_scope(out, modules, cell, scope + (name,), nets_by_scope, counts, clocked_only)
            out.write(")\n")
            continue
        if clocked_only and "CLK" not in (pin for pin, _ in connections):
            continue
        rows = []
        for pin, connected in connections:
            width = len(connected)
            for bit, net in enumerate(connected):
                if net is None:
                    continue
                values = nets.get(net)
                if values is None:
                    counts["missing"] += 1
                    continue
                pin_name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - bit)
                if clocked_only and pin != "CLK":
                    values = held(values)
                rows.append("(%s %s)" % (saif_name(pin_name), durations(values)))
        if rows:
            counts["pins"] += len(rows)
            out.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (saif_name(name), "\n".join(rows)))


def write_file(path, header, scope, modules, top, nets_by_scope, counts, clocked_only):
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write("(TIMESCALE %s)\n(DURATION %s)\n" % (header["TIMESCALE"], header["DURATION"]))
        for name in scope:
            out.write("(INSTANCE %s\n" % saif_name(name))
        if not clocked_only:
            ports = nets_by_scope[scope]
            out.write("(NET\n%s\n)\n" % "\n".join("(%s %s)" % (saif_name(net), durations(values))
                                                 for net, values in sorted(ports.items())))
        write_scope(out, modules, top, scope, nets_by_scope, counts, clocked_only)
        out.write(")\n" * len(scope))
        out.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the activity file, a/b")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--held", help="second file: every pin of a clocked cell but its clock held at its level")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    header, nets_by_scope = read_saif(arguments.saif)
    scope = tuple(arguments.scope.split("/"))
    if scope not in nets_by_scope:
        sys.exit("%s: no nets under %s" % (arguments.saif, arguments.scope))
    counts = {"pins": 0, "missing": 0}
    write_file(arguments.out, header, scope, modules, arguments.top, nets_by_scope, counts, False)
    if arguments.held:
        write_file(arguments.held, header, scope, modules, arguments.top, nets_by_scope, {"pins": 0, "missing": 0}, True)
    print("activity: %d cell pins from %s, %d connections without a net in it" % (counts["pins"], arguments.saif,
                                                                                  counts["missing"]))
    if counts["missing"]:
        sys.exit(1)


if __name__ == "__main__":
    main()

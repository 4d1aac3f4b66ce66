#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

FACTOR = 1.12
TOLERANCE = 1e-6
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
DELAY_CORNER = "slow_1p08V_125C"
BANNED_DELAY_CELLS = 2
DELAY_FAMILY = re.compile(r"sg13g2_dlygate\w+")
REPOSITORY = Path(__file__).resolve().parent.parent


class KitError(Exception):
    pass


def installed_kit(pdk_root, flow_home):
    # the cells come from the flow platform's copy, which the layout and sign-off read
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2"
    sources = {f"lib/sg13g2_stdcell_{corner}.lib": platform / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    sources["lef/sg13g2_stdcell.lef"] = platform / "lef" / "sg13g2_stdcell.lef"
    sources["lef/sg13g2_tech.lef"] = platform / "lef" / "sg13g2_tech.lef"
    sources["setRC.tcl"] = platform / "setRC.tcl"
    sources["rcx_patterns.rules"] = (platform / "rcx_patterns.rules").resolve()
    for path in sources.values():
        if not path.is_file():
            raise KitError(f"missing kit file {path}")
    return sources


def scaled(text):
    value = float(text) * FACTOR
    if "e" not in text.lower():
        return f"{value:.9g}"
    mantissa, exponent = f"{value:.8e}".split("e")
    result = mantissa.rstrip("0").rstrip(".") + "e" + exponent
    return result.upper() if "E" in text else result


def is_scaled(original, derived):
    expected = float(original) * FACTOR
    return abs(float(derived) - expected) <= TOLERANCE * abs(expected)


# liberty reader

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{};]', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_GROUP = re.compile(r"(\w+)\s*\((.*)\)\s*$", re.S)
LIBERTY_SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\s*$", re.S)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Group:
    def __init__(self, kind, name, start, parent):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.parent = parent
        self.children = []
        self.attributes = {}

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_statement(group, statement):
    simple = LIBERTY_SIMPLE.match(statement)
    complex_attribute = LIBERTY_GROUP.match(statement)
    if simple:
        group.attributes[simple.group(1)] = simple.group(2).strip('"')
    elif complex_attribute:
        group.attributes[complex_attribute.group(1)] = complex_attribute.group(2)


def parse_liberty(text):
    root = Group("", "", 0, None)
    group = root
    boundary = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0] in '/"':
            continue
        statement = LIBERTY_COMMENT.sub(" ", text[boundary:match.start()]).strip()
        if token == "{":
            header = LIBERTY_GROUP.match(statement)
            if not header:
                raise KitError(f"unreadable Liberty group at offset {match.start()}")
            child = Group(header.group(1), header.group(2).strip().strip('"'), boundary, group)
            group.children.append(child)
            group = child
        elif token == "}":
            if statement:
                read_statement(group, statement)
            if group.parent is None:
                raise KitError(f"unbalanced Liberty brace at offset {match.start()}")
            group.end = match.end()
            group = group.parent
        elif statement:
            read_statement(group, statement)
        boundary = match.end()
    libraries = root.find("library")
    if group is not root or len(libraries) != 1:
        raise KitError("Liberty file does not hold exactly one closed library group")
    return libraries[0]


def liberty_cells(library):
    return {cell.name: cell for cell in library.find("cell")}


def without_groups(text, groups):
    pieces = []
    position = 0
    for group in sorted(groups, key=lambda item: item.start):
        pieces.append(text[position:group.start])
        position = group.end
    pieces.append(text[position:])
    return "".join(pieces)


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def scan_pins(cell):
    tests = cell.find("test_cell")
    registers = cell.find("ff") + cell.find("ff_bank")
    if not tests or not registers:
        return None
    types = {pin.name: pin.attributes.get("signal_type") for pin in tests[0].find("pin")}
    enables = sorted(pin for pin, kind in types.items() if kind == "test_scan_enable")
    data = sorted(pin for pin, kind in types.items() if kind == "test_scan_in")
    next_state = registers[0].attributes.get("next_state", "")
    if not enables or not data:
        return None
    if not all(re.search(rf"\b{pin}\b", next_state) for pin in enables + data):
        return None
    return enables, data


def output_limit(cell):
    return max(float(pin.attributes.get("max_capacitance", 0)) for pin in cell.find("pin") if pin.attributes.get("direction") == "output")


def is_buffer(cell):
    pins = cell.find("pin")
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0].attributes.get("function", "").strip("() ")
    return function == inputs[0].name and "three_state" not in outputs[0].attributes


def table_values(table):
    return [float(number) for number in NUMBER.findall(table.attributes.get("values", "").replace("\\", " "))]


def delay_tables(cell):
    return [table for pin in cell.find("pin") for timing in pin.find("timing") for table in timing.find("cell_rise") + timing.find("cell_fall")]


def intrinsic_delay(cell):
    tables = [table_values(table) for table in delay_tables(cell)]
    if not tables or not all(tables):
        raise KitError(f"{cell.name} has no delay tables")
    return sum(values[0] for values in tables) / len(tables)


def mean_delay(cell):
    values = [value for table in delay_tables(cell) for value in table_values(table)]
    return sum(values) / len(values)


def banned_cells(sources):
    libraries = {corner: parse_liberty(sources[f"lib/sg13g2_stdcell_{corner}.lib"].read_text()) for corner in CORNERS}
    banned = {}

    # drive-1 scan flip-flops
    scan_sets = {}
    for corner, library in libraries.items():
        found = {}
        for name, cell in liberty_cells(library).items():
            pins = scan_pins(cell)
            if pins and drive_strength(name) == 1:
                found[name] = pins
        scan_sets[corner] = found
    if len({tuple(sorted(found)) for found in scan_sets.values()}) != 1:
        raise KitError("the corners disagree on the drive-1 scan flip-flops")

    # the name's drive must agree with the output load limit
    cells = liberty_cells(libraries[CORNERS[0]])
    for name in scan_sets[CORNERS[0]]:
        footprint = cells[name].attributes.get("cell_footprint")
        twins = [other for other in cells if other != name and footprint and cells[other].attributes.get("cell_footprint") == footprint]
        if any(output_limit(cells[other]) <= output_limit(cells[name]) for other in twins):
            raise KitError(f"{name} is not the weakest cell of footprint {footprint}")
    for name, (enables, data) in sorted(scan_sets[CORNERS[0]].items()):
        banned[name] = f"scan flip-flop of drive 1 (scan enable {','.join(enables)}, scan data {','.join(data)})"
    if not banned:
        raise KitError("no drive-1 scan flip-flop found")

    # shortest delay cells at the slow corner
    cells = liberty_cells(libraries[DELAY_CORNER])
    delays = {}
    averages = {}
    for name, cell in cells.items():
        if DELAY_FAMILY.fullmatch(name):
            if not is_buffer(cell):
                raise KitError(f"delay cell {name} is not a buffer")
            delays[name] = intrinsic_delay(cell)
            averages[name] = mean_delay(cell)
    if len(delays) <= BANNED_DELAY_CELLS:
        raise KitError(f"only {len(delays)} delay cells found")

    # the ranking must not depend on the operating point
    ranked = sorted(delays, key=delays.get)
    if ranked != sorted(averages, key=averages.get):
        raise KitError("delay cells rank differently at the smallest load and over the whole table")
    for name in ranked[:BANNED_DELAY_CELLS]:
        banned[name] = f"delay cell, {DELAY_CORNER} delay {delays[name]:.4f} ns at the smallest slew and load"
    kept_delays = {name: round(delays[name], 4) for name in ranked[BANNED_DELAY_CELLS:]}
    return banned, kept_delays


# liberty and cell views

def derive_liberty(text, banned):
    library = parse_liberty(text)
    removed = [cell for name, cell in liberty_cells(library).items() if name in banned]
    return without_groups(text, removed)


def check_liberty(source_text, derived_text, banned):
    misses = []
    source = liberty_cells(parse_liberty(source_text))
    derived = liberty_cells(parse_liberty(derived_text))
    for name in sorted(set(derived) & set(banned)):
        misses.append(f"banned cell {name} is present")
    for name in sorted(set(source) - set(banned) - set(derived)):
        misses.append(f"cell {name} is missing")
    for name in sorted(set(derived) - set(source)):
        misses.append(f"cell {name} is not in the kit")
    for name in sorted(set(derived) & set(source) - set(banned)):
        if derived_text[derived[name].start:derived[name].end] != source_text[source[name].start:source[name].end]:
            misses.append(f"cell {name} differs from the kit")
    if not misses:
        removed = [cell for name, cell in source.items() if name in banned]
        if without_groups(source_text, removed) != derived_text:
            misses.append("text outside the cells differs from the kit")
    return misses


LEF_MACRO = re.compile(r"^MACRO\s+(\S+)[ \t]*\n.*?^END\s+\1[ \t]*\n(?:[ \t]*\n)?", re.M | re.S)


def lef_macros(text):
    return {match.group(1): match for match in LEF_MACRO.finditer(text)}


def derive_cell_lef(text, banned):
    return LEF_MACRO.sub(lambda match: "" if match.group(1) in banned else match.group(0), text)


def check_cell_lef(source_text, derived_text, banned):
    misses = []
    source = lef_macros(source_text)
    derived = lef_macros(derived_text)
    for name in sorted(set(derived) & set(banned)):
        misses.append(f"banned cell {name} is present")
    for name in sorted(set(source) - set(banned) - set(derived)):
        misses.append(f"cell {name} is missing")
    for name in sorted(set(derived) - set(source)):
        misses.append(f"cell {name} is not in the kit")
    for name in sorted(set(derived) & set(source) - set(banned)):
        if derived[name].group(0) != source[name].group(0):
            misses.append(f"cell {name} differs from the kit")
    if not misses and derive_cell_lef(source_text, banned) != derived_text:
        misses.append("text outside the cells differs from the kit")
    return misses


# technology LEF

LEF_LAYER = re.compile(r"^LAYER\s+(\S+)[ \t]*\n(.*?)^END\s+\1\b", re.M | re.S)
LEF_CAPACITANCE = re.compile(r"^([ \t]*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)", re.M)
LEF_RESISTANCE = re.compile(r"^[ \t]*RESISTANCE\s+RPERSQ\s+(\S+)", re.M)


def routing_layers(text):
    return [match.group(1) for match in LEF_LAYER.finditer(text) if re.search(r"^\s*TYPE\s+ROUTING\b", match.group(2), re.M)]


def tech_layer_values(text):
    layers = {}
    for match in LEF_LAYER.finditer(text):
        values = {entry.group(2).split()[-1]: entry.group(3) for entry in LEF_CAPACITANCE.finditer(match.group(2))}
        resistance = LEF_RESISTANCE.search(match.group(2))
        values["RPERSQ"] = resistance.group(1) if resistance else None
        layers[match.group(1)] = values
    return layers


def derive_tech_lef(text):
    layers = tech_layer_values(text)
    missing = [layer for layer in SCALED_LAYERS if not {"CPERSQDIST", "EDGECAPACITANCE"} <= set(layers.get(layer, {}))]
    if missing:
        raise KitError(f"technology LEF lacks area or edge capacitance on {', '.join(missing)}")

    def layer(match):
        if match.group(1) not in SCALED_LAYERS:
            return match.group(0)
        return LEF_CAPACITANCE.sub(lambda entry: entry.group(1) + scaled(entry.group(3)), match.group(0))

    return LEF_LAYER.sub(layer, text)


def check_tech_lef(source_text, derived_text):
    misses = []
    source = tech_layer_values(source_text)
    derived = tech_layer_values(derived_text)
    if list(source) != list(derived):
        return ["layer list differs from the kit"]
    for layer, values in source.items():
        for key, original in values.items():
            value = derived[layer].get(key)
            if value is None or original is None:
                if value != original:
                    misses.append(f"{layer} {key} is {value}, kit {original}")
            elif key != "RPERSQ" and layer in SCALED_LAYERS:
                if not is_scaled(original, value):
                    misses.append(f"{layer} {key} is {value}, expected {original} x {FACTOR}")
            elif float(value) != float(original):
                misses.append(f"{layer} {key} is {value}, kit {original}")
    masked = [LEF_CAPACITANCE.sub(r"\1#", text) for text in (source_text, derived_text)]
    if masked[0] != masked[1]:
        misses.append("text other than the layer capacitances differs from the kit")
    return misses


# layer RC for the flow

RC_COMMAND = re.compile(r"^[ \t]*(set_layer_rc|set_wire_rc)\b.*$", re.M)
RC_CAPACITANCE = re.compile(r"(-capacitance\s+)(\S+)")


def rc_option(line, option):
    words = line.split()
    return words[words.index(option) + 1] if option in words else None


def rc_target(line):
    words = line.split()
    if words[0] == "set_wire_rc":
        return "wire " + " ".join(word for word in words if word in ("-signal", "-clock"))
    layer = rc_option(line, "-layer")
    return f"layer {layer}" if layer else f"via {rc_option(line, '-via')}"


# the signal and clock wire values are a blend of the routing layers, all of which take the factor
def rc_is_scaled(line):
    if line.split()[0] == "set_wire_rc":
        return True
    return rc_option(line, "-layer") in SCALED_LAYERS


def derive_layer_rc(text):
    layers = {rc_option(match.group(0), "-layer") for match in RC_COMMAND.finditer(text) if rc_option(match.group(0), "-capacitance")}
    missing = [layer for layer in SCALED_LAYERS if layer not in layers]
    if missing:
        raise KitError(f"layer RC lacks a capacitance on {', '.join(missing)}")

    def command(match):
        if not rc_is_scaled(match.group(0)):
            return match.group(0)
        return RC_CAPACITANCE.sub(lambda entry: entry.group(1) + scaled(entry.group(2)), match.group(0))

    return RC_COMMAND.sub(command, text)


def check_layer_rc(source_text, derived_text):
    misses = []
    source = [match.group(0) for match in RC_COMMAND.finditer(source_text)]
    derived = [match.group(0) for match in RC_COMMAND.finditer(derived_text)]
    if [rc_target(line) for line in source] != [rc_target(line) for line in derived]:
        return ["RC commands differ from the kit"]
    for original, line in zip(source, derived):
        target = rc_target(line)
        if rc_option(line, "-resistance") != rc_option(original, "-resistance"):
            misses.append(f"{target} resistance is {rc_option(line, '-resistance')}, kit {rc_option(original, '-resistance')}")
        capacitance = rc_option(line, "-capacitance")
        expected = rc_option(original, "-capacitance")
        if (capacitance is None) != (expected is None):
            misses.append(f"{target} capacitance is {capacitance}, kit {expected}")
        elif capacitance is not None and rc_is_scaled(original):
            if not is_scaled(expected, capacitance):
                misses.append(f"{target} capacitance is {capacitance}, expected {expected} x {FACTOR}")
        elif capacitance != expected:
            misses.append(f"{target} capacitance is {capacitance}, kit {expected}")
    if RC_COMMAND.sub("", source_text) != RC_COMMAND.sub("", derived_text):
        misses.append("text other than the RC commands differs from the kit")
    return misses


# extraction rules

RULES_PATTERN = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")


def rules_levels(tech_text):
    return {index + 1: name for index, name in enumerate(routing_layers(tech_text))}


def rules_rows(text, levels):
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != len(levels):
        raise KitError("extraction rules and technology LEF disagree on the routing layer count")
    pattern = None
    in_table = False
    for number, line in enumerate(text.splitlines(keepends=True)):
        header = RULES_PATTERN.match(line)
        if header:
            pattern = (levels[int(header.group(1))], header.group(2), line.strip())
        elif line.startswith("DIST "):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and line.strip():
            yield number, line, pattern
            continue
        yield number, line, None


# a pattern belongs to the layer of its wire, so Metal1 to Metal5 wires under a top metal take the
# factor, and top metal wires over them keep their values; RESOVER tables hold resistance only
def rules_is_scaled(pattern):
    return pattern[0] in SCALED_LAYERS and pattern[1] != "RESOVER"


def derive_rules(text, levels):
    lines = []
    for number, line, pattern in rules_rows(text, levels):
        if pattern and rules_is_scaled(pattern):
            pieces = re.split(r"(\s+)", line)
            fields = [index for index, piece in enumerate(pieces) if piece and not piece.isspace()]
            if len(fields) != 4:
                raise KitError(f"extraction rules line {number + 1} has not four fields")
            for index in fields[1:3]:
                pieces[index] = scaled(pieces[index])
            line = "".join(pieces)
        lines.append(line)
    return "".join(lines)


def check_rules(source_text, derived_text, levels):
    misses = []
    source = list(rules_rows(source_text, levels))
    derived = list(rules_rows(derived_text, levels))
    if len(source) != len(derived):
        return ["line count differs from the kit"]
    for (number, original, pattern), (_, line, derived_pattern) in zip(source, derived):
        if pattern != derived_pattern:
            misses.append(f"line {number + 1} is out of place")
        elif pattern is None:
            if line != original:
                misses.append(f"line {number + 1} differs from the kit")
        else:
            kit_fields = original.split()
            fields = line.split()
            scaled_columns = (1, 2) if rules_is_scaled(pattern) else ()
            if len(fields) != len(kit_fields):
                misses.append(f"line {number + 1} has {len(fields)} fields, kit {len(kit_fields)}")
                continue
            for column, (value, expected) in enumerate(zip(fields, kit_fields)):
                if column in scaled_columns:
                    good = is_scaled(expected, value)
                else:
                    good = float(value) == float(expected)
                if not good:
                    misses.append(f"line {number + 1} ({pattern[2]}, {pattern[0]}) field {column + 1} is {value}, kit {expected}")
        if len(misses) > 20:
            misses.append("further lines not listed")
            break
    return misses


# derivation and check

def outside(path, roots):
    resolved = path.resolve()
    return all(resolved != root and root not in resolved.parents for root in roots)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def derive(out, sources, kit_roots):
    if not outside(out, {REPOSITORY} | kit_roots):
        raise KitError(f"{out} lies inside the repository or the installed kit")
    banned, kept_delays = banned_cells(sources)
    tech_text = sources["lef/sg13g2_tech.lef"].read_text()
    levels = rules_levels(tech_text)

    derived = {}
    for corner in CORNERS:
        name = f"lib/sg13g2_stdcell_{corner}.lib"
        derived[name] = (derive_liberty(sources[name].read_text(), banned), "banned cells removed")
    derived["lef/sg13g2_stdcell.lef"] = (derive_cell_lef(sources["lef/sg13g2_stdcell.lef"].read_text(), banned), "banned cells removed")
    derived["lef/sg13g2_tech.lef"] = (derive_tech_lef(tech_text), f"CPERSQDIST and EDGECAPACITANCE of {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} x {FACTOR}")
    derived["setRC.tcl"] = (derive_layer_rc(sources["setRC.tcl"].read_text()), f"capacitance of {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} and of the signal and clock wire x {FACTOR}")
    derived["rcx_patterns.rules"] = (derive_rules(sources["rcx_patterns.rules"].read_text(), levels), f"coupling and fringe of every pattern whose wire is on {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} x {FACTOR}")

    files = []
    for name, (text, change) in derived.items():
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        files.append({"file": name, "source": str(sources[name]), "change": change, "sha256": digest(path)})
    manifest = {
        "factor": FACTOR,
        "scaled_layers": list(SCALED_LAYERS),
        "banned_cells": banned,
        "remaining_delay_cells": kept_delays,
        "files": files,
        "unchanged": "SRAM Liberty and LEF, resistances, vias, layers above Metal5",
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"derived {len(files)} files in {out}")
    for name, reason in banned.items():
        print(f"banned {name}: {reason}")


def check(out, sources):
    misses = []
    manifest_path = out / "manifest.json"
    if not manifest_path.is_file():
        raise KitError(f"no manifest in {out}")
    manifest = json.loads(manifest_path.read_text())
    banned, _ = banned_cells(sources)
    if sorted(manifest.get("banned_cells", {})) != sorted(banned):
        misses.append(("manifest.json", f"banned cells {sorted(manifest.get('banned_cells', {}))}, kit gives {sorted(banned)}"))
    listed = {entry["file"]: entry for entry in manifest.get("files", [])}
    if sorted(listed) != sorted(sources):
        misses.append(("manifest.json", f"lists {sorted(listed)}"))
    tech_text = sources["lef/sg13g2_tech.lef"].read_text()

    for name, source in sources.items():
        path = out / name
        if not path.is_file():
            misses.append((name, "missing"))
            continue
        if name in listed and listed[name]["sha256"] != digest(path):
            misses.append((name, "changed since the manifest was written"))
        source_text = source.read_text()
        derived_text = path.read_text()
        if name.startswith("lib/"):
            found = check_liberty(source_text, derived_text, banned)
            found += [f"banned name {cell} occurs in the text" for cell in banned if re.search(rf"\b{cell}\b", derived_text)]
        elif name == "lef/sg13g2_stdcell.lef":
            found = check_cell_lef(source_text, derived_text, banned)
            found += [f"banned name {cell} occurs in the text" for cell in banned if re.search(rf"\b{cell}\b", derived_text)]
        elif name == "lef/sg13g2_tech.lef":
            found = check_tech_lef(source_text, derived_text)
        elif name == "setRC.tcl":
            found = check_layer_rc(source_text, derived_text)
        else:
            found = check_rules(source_text, derived_text, rules_levels(tech_text))
        misses += [(name, text) for text in found]

    for name, text in misses:
        print(f"miss: {name}: {text}")
    if misses:
        print(f"kit check failed in {out}, misses: {len(misses)}")
        return 1
    print(f"kit check passed: {len(sources)} files in {out}, {len(banned)} banned cells absent, capacitances x {FACTOR}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derive the updated SG13G2 kit from the installed one, or check a derived kit.")
    parser.add_argument("out", type=Path, help="folder of the derived kit")
    parser.add_argument("--check", action="store_true", help="check the derived kit against the installed one")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    try:
        sources = installed_kit(arguments.pdk_root, arguments.flow_home)
        if arguments.check:
            return check(arguments.out, sources)
        kit_roots = {Path(arguments.pdk_root, "ihp-sg13g2").resolve(), Path(arguments.flow_home, "platforms", "ihp-sg13g2").resolve()}
        derive(arguments.out, sources, kit_roots | {source.parent for source in sources.values()})
        return 0
    except (KitError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

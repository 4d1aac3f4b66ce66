#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path


class CensusError(Exception):
    pass


Component = collections.namedtuple("Component", "master x y orient")
Design = collections.namedtuple("Design", "path kind name masters components")

FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_")
# spare cells stay as the spare stage left them
SPARE_PREFIX = "spare_"
CELL_PREFIX = "sg13g2_"


# DEF: the COMPONENTS section, with its declared count and the file's closing line
def read_def(path):
    name = None
    declared = None
    statements = []
    pending = ""
    section = False
    last = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            last = stripped
            if section:
                if stripped.startswith("END COMPONENTS"):
                    if pending.strip():
                        raise CensusError(f"{path}: unterminated component: {pending.strip()[:80]}")
                    section = False
                    continue
                pending += " " + stripped
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    statements.append(statement.split())
                continue
            match = re.match(r"^DESIGN\s+(\S+)\s*;", stripped)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
            if match:
                declared = int(match.group(1))
                section = True
    if name is None:
        raise CensusError(f"{path}: no DESIGN line")
    if declared is None:
        raise CensusError(f"{path}: no COMPONENTS section")
    if section:
        raise CensusError(f"{path}: no END COMPONENTS")
    if not re.match(r"^END\s+DESIGN\b", last):
        raise CensusError(f"{path}: does not end with END DESIGN, so it may be cut short")
    if len(statements) != declared:
        raise CensusError(f"{path}: COMPONENTS declares {declared}, {len(statements)} found")

    components = {}
    for tokens in statements:
        if len(tokens) < 3 or tokens[0] != "-":
            raise CensusError(f"{path}: component not understood: {' '.join(tokens)[:80]}")
        instance, master = tokens[1], tokens[2]
        x = y = orient = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                place = tokens[index + 1:index + 6]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise CensusError(f"{path}: placement of {instance} not understood")
                x, y, orient = int(place[1]), int(place[2]), place[4]
        if instance in components:
            raise CensusError(f"{path}: component {instance} appears twice")
        components[instance] = Component(master, x, y, orient)
    masters = collections.Counter(component.master for component in components.values())
    return Design(path, "def", name, masters, components)


VERILOG_SKIPPED = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*|\x00\d+)\s*\((.*)\)$", re.DOTALL)


# flat structural Verilog: one module, whose statements are declarations, assigns and instances
def read_verilog(path):
    text = Path(path).read_text()

    # escaped names may hold any character but white space, so they are set aside first
    escaped = []

    def set_aside(match):
        escaped.append(match.group(0))
        return f"\x00{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", set_aside, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)

    parts = re.split(r"\bendmodule\b", text)
    if parts[-1].strip():
        raise CensusError(f"{path}: text after the last endmodule, or no endmodule: the file may be cut short")
    modules = [part for part in parts[:-1] if part.strip()]
    if len(modules) != 1:
        raise CensusError(f"{path}: {len(modules)} modules, the census takes a flat netlist of one")

    name = None
    masters = collections.Counter()
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            match = re.match(r"^module\s+([A-Za-z_][\w$]*|\x00\d+)", statement)
            if not match:
                raise CensusError(f"{path}: module header not understood")
            name = match.group(1)
            continue
        if word in VERILOG_SKIPPED:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CensusError(f"{path}: statement not understood: {statement[:80]}")
        masters[match.group(1)] += 1
    if name is None:
        raise CensusError(f"{path}: no module header")
    return Design(path, "netlist", name, masters, None)


def read_design(path):
    if not Path(path).is_file():
        raise CensusError(f"{path}: no such file")
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise CensusError(f"{path}: neither .def nor .v")


def read_manifest(path):
    try:
        manifest = json.loads(Path(path).read_text())
        banned = manifest["banned_cells"]
    except (OSError, ValueError, KeyError) as error:
        raise CensusError(f"{path}: no list of banned cells ({error})")
    if not banned:
        raise CensusError(f"{path}: the list of banned cells is empty")
    return manifest


# Each banned flip-flop takes its drive-2 twin, each banned delay cell one of the delay cells that the update keeps.
def twins(manifest):
    kept_delay_cells = set(manifest.get("remaining_delay_cells", {}))
    result = {}
    for master, reason in manifest["banned_cells"].items():
        if reason.startswith("delay cell"):
            if not kept_delay_cells:
                raise CensusError(f"banned delay cell {master}, and the manifest keeps no delay cell")
            result[master] = kept_delay_cells
        else:
            result[master] = {re.sub(r"_1$", "_2", master)}
    return result


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def banned(arguments):
    manifest = read_manifest(arguments.manifest)
    masters = sorted(manifest["banned_cells"])
    designs = [read_design(path) for path in arguments.inputs]

    # a file whose design places another file's design of the same kind is the top; the chip is the top's own
    # cells and every placed partition
    rows = [(design.name, design.kind, {master: design.masters[master] for master in masters}) for design in designs]
    for kind in ("def", "netlist"):
        of_kind = {design.name: design for design in designs if design.kind == kind}
        for top in of_kind.values():
            partitions = {name: top.masters[name] for name in of_kind if name != top.name and top.masters[name]}
            if not partitions:
                continue
            counts = {master: top.masters[master] + sum(placed * of_kind[name].masters[master] for name, placed in partitions.items())
                      for master in masters}
            rows.append(("chip", kind, counts))

    if arguments.none:
        expected = {name: {master: 0 for master in masters} for name, _, _ in rows}
    else:
        try:
            expected = json.loads(Path(arguments.expected).read_text())
        except (OSError, ValueError) as error:
            raise CensusError(f"{arguments.expected}: expected counts not readable ({error})")

    misses = []
    for level, entry in expected.items():
        unknown = sorted(set(entry) - set(masters))
        if unknown:
            misses.append(f"{level}: expected counts for {' '.join(unknown)}, which the manifest does not ban")
        if not any(row[0] == level for row in rows):
            misses.append(f"{level}: no input gives this level")

    width = max(len(short(master)) for master in masters)
    lines = [f"{'level':<9} {'source':<8} " + " ".join(f"{short(master):>{width}}" for master in masters) + "  result"]
    for level, kind, counts in rows:
        wanted = expected.get(level)
        failed = False
        for master in masters:
            if wanted is None or master not in wanted:
                misses.append(f"{level} {kind}: no expected count for {master}")
                failed = True
            elif counts[master] != wanted[master]:
                misses.append(f"{level} {kind}: {master} {counts[master]}, expected {wanted[master]}")
                failed = True
        lines.append(f"{level:<9} {kind:<8} " + " ".join(f"{counts[master]:>{width}}" for master in masters)
                     + ("  FAIL" if failed else "  ok"))
    lines += [f"banned: {miss}" for miss in misses]
    if misses:
        lines.append(f"banned: FAIL, {len(misses)} mismatches")
    else:
        lines.append("banned: pass, " + ("no banned instance" if arguments.none else f"counts as in {arguments.expected}"))
    return lines, not misses


def cell_widths(path):
    widths = {}
    for name, width in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY", Path(path).read_text(), re.M | re.S):
        widths[name] = float(width)
    if not widths:
        raise CensusError(f"{path}: no cell sizes")
    return widths


# A twin is swapped in place when its input pins stay where the banned cell's
# were: a mirrored twin (S, FN) grows to the west by the width it gains. A
# swapped cell that moved is part of its swap and is listed apart.
def classify(frozen, eco, twin_masters, widths, units):
    counted = ("added", "removed", "resized", "moved")
    counts = dict.fromkeys(counted + ("swapped", "swapped_and_moved", "macros_changed"), 0)
    changed = []
    standard = 0

    def location(component):
        return "" if component is None else f"{component.x},{component.y},{component.orient}"

    def kind_of(master):
        if FILL_MASTERS.match(master):
            return "fill"
        return "cell" if master.startswith(CELL_PREFIX) else "macro"

    for name in sorted(set(frozen.components) | set(eco.components)):
        before = frozen.components.get(name)
        after = eco.components.get(name)
        kinds = {kind_of(component.master) for component in (before, after) if component}
        if kinds == {"fill"}:
            continue
        if "macro" in kinds:
            if before != after:
                counts["macros_changed"] += 1
                changed.append((name, "macro_changed", before, after))
            continue
        if before and kind_of(before.master) == "cell":
            standard += 1
        if before is None or kind_of(before.master) != "cell":
            change = "added"
        elif after is None or kind_of(after.master) != "cell":
            change = "removed"
        else:
            moved = (before.x, before.y, before.orient) != (after.x, after.y, after.orient)
            if before.master == after.master:
                change = "moved" if moved else None
            elif after.master in twin_masters.get(before.master, ()):
                growth = 0
                if before.orient in ("S", "FN"):
                    if before.master not in widths or after.master not in widths:
                        raise CensusError(f"no cell size for {before.master} or {after.master}")
                    growth = round((widths[after.master] - widths[before.master]) * units)
                in_place = (after.x, after.y, after.orient) == (before.x - growth, before.y, before.orient)
                change = "swapped" if in_place else "swapped_and_moved"
            else:
                change = "resized"
        if change is None:
            continue
        counts[change] += 1
        if change not in ("swapped", "swapped_and_moved"):
            changed.append((name, change, before, after))
    total = sum(counts[kind] for kind in counted)
    rows = [(name, change, before.master if before else "", after.master if after else "", location(before), location(after))
            for name, change, before, after in changed]
    return standard, counts, total, rows


def changes(arguments):
    manifest = read_manifest(arguments.manifest)
    frozen = read_design(arguments.frozen)
    eco = read_design(arguments.eco)
    for design in (frozen, eco):
        if design.kind != "def":
            raise CensusError(f"{design.path}: changes are counted from a DEF")
    if frozen.name != eco.name:
        raise CensusError(f"{arguments.eco}: design {eco.name}, the frozen one is {frozen.name}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(arguments.frozen).read_text(), re.M)
    if not units:
        raise CensusError(f"{arguments.frozen}: no distance units")
    standard, counts, total, rows = classify(frozen, eco, twins(manifest), cell_widths(arguments.cell_lef), int(units.group(1)))
    if standard == 0:
        raise CensusError(f"{arguments.frozen}: no standard-cell instance")

    limit = arguments.limit * standard
    share = total / standard
    spares = sum(1 for name in frozen.components if name.startswith(SPARE_PREFIX))
    spares_changed = sum(1 for row in rows if row[0].startswith(SPARE_PREFIX))
    within = total <= limit and counts["macros_changed"] == 0 and spares_changed == 0
    summary = (f"changes: {frozen.name}: {total} of {standard} standard-cell instances changed beyond the swaps "
               f"({100 * share:.2f}%), limit {100 * arguments.limit:g}% ({limit:.0f}): added {counts['added']}, "
               f"removed {counts['removed']}, resized {counts['resized']}, moved {counts['moved']}; "
               f"swapped and legalized to another site {counts['swapped_and_moved']}, part of their swaps; "
               f"{counts['swapped']} swapped in place; macros changed {counts['macros_changed']}; "
               f"spare cells changed {spares_changed} of {spares}")
    if counts["macros_changed"]:
        verdict = f"changes: {frozen.name}: FAIL, {counts['macros_changed']} macros added, removed or moved"
    elif spares_changed:
        verdict = f"changes: {frozen.name}: FAIL, {spares_changed} spare cells added, removed, resized or moved"
    elif total > limit:
        verdict = f"changes: {frozen.name}: FAIL, {total} instances changed beyond the swaps, above the limit of {limit:.0f}"
    else:
        verdict = f"changes: {frozen.name}: pass, {total} instances changed beyond the swaps, within the limit of {limit:.0f}"

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w") as out:
        out.write(summary + "\n")
        out.write("instance\tchange\tfrozen_master\teco_master\tfrozen_location\teco_location\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    return [summary, verdict], within


# Room for each twin in a frozen layout: the sites that the twin gains, on the
# side where it grows, hold no other standard cell. Fill counts as free, and
# macros and their keep-outs are not read.
def room(arguments):
    manifest = read_manifest(arguments.manifest)
    design = read_design(arguments.def_file)
    if design.kind != "def":
        raise CensusError(f"{arguments.def_file}: room needs a DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(arguments.def_file).read_text(), re.M)
    if not units:
        raise CensusError(f"{arguments.def_file}: no distance units")
    units = int(units.group(1))
    widths = cell_widths(arguments.cell_lef)
    twin_masters = twins(manifest)

    rows = collections.defaultdict(list)
    for name, component in design.components.items():
        if component.x is None or FILL_MASTERS.match(component.master) or component.master not in widths:
            continue
        rows[component.y].append((component.x, component.x + round(widths[component.master] * units), name))
    for cells in rows.values():
        cells.sort()

    banned_names = [name for name, component in design.components.items() if component.master in twin_masters]
    crowded = []
    for name in sorted(banned_names):
        component = design.components[name]
        if component.x is None:
            raise CensusError(f"{arguments.def_file}: {name} is not placed")
        missing = [master for master in twin_masters[component.master] | {component.master} if master not in widths]
        if missing:
            raise CensusError(f"{arguments.cell_lef}: no size for {', '.join(sorted(missing))}")
        width = round(widths[component.master] * units)
        gain = max(round(widths[twin] * units) - width for twin in twin_masters[component.master])
        if gain <= 0:
            continue
        if component.orient in ("S", "FN"):
            span = (component.x - gain, component.x)
        else:
            span = (component.x + width, component.x + width + gain)
        for x0, x1, other in rows[component.y]:
            if other != name and x0 < span[1] and x1 > span[0]:
                crowded.append((name, other))
                break
    lines = [f"room: {design.name} {len(banned_names)} banned cells, {len(crowded)} without room for their twins"]
    lines += [f"room: {name} is crowded by {other}" for name, other in crowded[:20]]
    if len(crowded) > 20:
        lines.append(f"room: and {len(crowded) - 20} more")
    return lines, not crowded


def main():
    parser = argparse.ArgumentParser(description="Banned cells and changed instances of the kit-update ECO.")
    modes = parser.add_subparsers(dest="mode", required=True)
    census = modes.add_parser("banned", help="count banned instances by master in DEF or Verilog files")
    census.add_argument("--manifest", required=True)
    expected = census.add_mutually_exclusive_group(required=True)
    expected.add_argument("--expected", help="JSON of expected counts by level and master")
    expected.add_argument("--none", action="store_true", help="expect no banned instance anywhere")
    census.add_argument("--report")
    census.add_argument("inputs", nargs="+")
    compare = modes.add_parser("changes", help="compare the frozen and the ECO DEF of one level")
    compare.add_argument("--manifest", required=True)
    compare.add_argument("--frozen", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--limit", type=float, default=0.05)
    compare.add_argument("--report", required=True)
    compare.add_argument("--cell-lef", required=True, help="cell LEF with the sizes of the banned cells and their twins")
    spare = modes.add_parser("room", help="check that a frozen layout leaves room beside each banned cell for its twin")
    spare.add_argument("--manifest", required=True)
    spare.add_argument("--cell-lef", required=True, help="cell LEF with the sizes of every standard cell")
    spare.add_argument("--report")
    spare.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "banned":
            lines, passed = banned(arguments)
            if arguments.report:
                Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
                Path(arguments.report).write_text("\n".join(lines) + "\n")
        elif arguments.mode == "room":
            lines, passed = room(arguments)
            if arguments.report:
                Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
                Path(arguments.report).write_text("\n".join(lines) + "\n")
        else:
            lines, passed = changes(arguments)
    except CensusError as error:
        print(f"{arguments.mode}: cannot read {error}")
        return 1
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_census import CensusError, read_def  # noqa: E402


class RecordError(Exception):
    pass


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def heading(text, mark="="):
    return f"{text}\n{mark * len(text)}\n"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise RecordError(f"{path}: no sign-off report, so the run did not finish")
    return json.loads(path.read_text())


# a run's figures belong to a layout only if the run read that layout's DEF
def check_run_layout(run, report, def_path):
    if sha256(def_path) not in report.get("inputs", {}).values():
        raise RecordError(f"{run}: the sign-off run did not read {def_path} as it stands, so its figures are of another layout")


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def count(value):
    return f"{value:,}"


# instance census

LAYOUT_PREFIXES = [
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|cts)|_clock_buffer_\d+$")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("timing and electrical repair", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|repair)\d")),
    ("port buffers", re.compile(r"^(input|output)|^scan_out_\d+_driver$")),
]
CENSUS_ROWS = ["logic cells from synthesis"] + [name for name, _ in LAYOUT_PREFIXES] + [
    "tie cells added by the layout flow", "other cells added by the layout flow", "logic cells placed",
    "synthesized cells no longer placed", "antenna diodes", "fill cells", "decap cells", "tap cells", "memories", "partitions",
    "all placed instances"]
ADDED_ROWS = [name for name, _ in LAYOUT_PREFIXES] + ["tie cells added by the layout flow", "other cells added by the layout flow"]


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[:2] == ["END", master]:
                master = None
    return classes


def netlist_instances(path):
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) != "module":
            names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        raise RecordError(f"{path}: no instances found")
    return names


def level_census(def_path, synth_path, classes, memory, partition):
    design = read_def(def_path)
    synthesized = netlist_instances(synth_path)
    counts = dict.fromkeys(CENSUS_ROWS, 0)
    for instance, component in design.components.items():
        master = component.master
        kind = classes.get(master)
        if master == memory:
            counts["memories"] += 1
        elif master == partition:
            counts["partitions"] += 1
        elif kind is None:
            raise RecordError(f"{def_path}: {instance} is of {master}, which no LEF file describes")
        elif kind == "CORE SPACER":
            counts["decap cells" if "decap" in master else "fill cells"] += 1
        elif kind == "CORE WELLTAP":
            counts["tap cells"] += 1
        elif kind == "CORE ANTENNACELL":
            counts["antenna diodes"] += 1
        elif kind.startswith("CORE"):
            name = instance.replace("\\", "")
            if name in synthesized:
                counts["logic cells from synthesis"] += 1
            elif re.match(r"^sg13g2_tie(hi|lo)$", master):
                counts["tie cells added by the layout flow"] += 1
            else:
                label = next((label for label, pattern in LAYOUT_PREFIXES if pattern.search(name)),
                             "other cells added by the layout flow")
                counts[label] += 1
        else:
            raise RecordError(f"{def_path}: {instance} is of {master}, class {kind}, which the census has no row for")
    counts["logic cells placed"] = counts["logic cells from synthesis"] + sum(counts[label] for label in ADDED_ROWS)
    synthesized_cells = sum(1 for master in synthesized.values() if master not in (memory, partition))
    counts["synthesized cells no longer placed"] = synthesized_cells - counts["logic cells from synthesis"]
    counts["all placed instances"] = len(design.components)
    return counts


def census(arguments):
    classes = lef_classes(arguments.lef)
    levels = {}
    for entry in arguments.level:
        name, def_path, synth_path = entry.split(":")
        levels[name] = level_census(def_path, synth_path, classes, arguments.memory, arguments.partition)

    columns = []
    for entry in arguments.chip:
        top, partition = entry.split("=")
        chip = {}
        placed = levels[top]["partitions"]
        for row in CENSUS_ROWS:
            chip[row] = levels[top][row] + placed * levels[partition][row]
        chip["partitions"] = 0
        chip["all placed instances"] = levels[top]["all placed instances"] - placed + placed * levels[partition]["all placed instances"]
        columns.append((partition, levels[partition]))
        columns.append((top, levels[top]))
        columns.append((f"chip ({top} + {placed} x {partition})", chip))

    rows = [[row] + [count(values[row]) for _, values in columns] for row in CENSUS_ROWS]
    if arguments.estimate:
        estimates = dict(entry.split("=") for entry in arguments.estimate)
        base = [("chip" if name.startswith("chip") else name.removesuffix("_eco")) for name, _ in columns]
        rows.append(["specification's estimate of logic cells"] + [count(int(estimates[key])) if key in estimates else "" for key in base])
    text = heading("Placed instances")
    text += "\nEach level is counted in its final DEF. A logic cell is from synthesis where its instance name is in the\n"
    text += "level's synthesized netlist. The other logic cells were added by the layout flow and are sorted by the\n"
    text += "prefix that the flow gives their names. The chip holds the top's own instances and every placed partition.\n\n"
    text += list_table("", ["Kind"] + [f"``{name}``" if "chip" not in name else name for name, _ in columns], rows)
    Path(arguments.out).write_text(text)
    for name, values in columns:
        print(f"census: {name}: {values['logic cells placed']:,} logic cells placed, {values['all placed instances']:,} instances")


# power and static drop

DROP = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (\S+)")


def rail_drop(run, report, rail):
    items = {item["name"]: item for item in report["checks"].get("ir", {}).get("items", [])}
    item = items.get(f"drop/{rail}")
    log = Path(run) / "ir" / f"{rail}.log"
    worst_log = None
    if log.is_file():
        match = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+) V", log.read_text())
        if match:
            worst_log = float(match.group(1)) * 1000
    if item is None:
        return None
    match = DROP.match(item["text"])
    if not match:
        raise RecordError(f"{run}: drop of {rail} not understood: {item['text']}")
    percent, limit, millivolts, where = float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)
    if worst_log is not None and abs(worst_log - millivolts) > 0.005:
        raise RecordError(f"{run}: {rail} drop {millivolts} mV in the report but {worst_log:.3f} mV in {log}")
    return {"percent": percent, "limit": limit, "millivolts": millivolts, "where": where, "status": item["status"]}


def level_power(run, report):
    table = Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        raise RecordError(f"{table}: no power table")
    own = 0.0
    with open(table) as source:
        next(source)
        for line in source:
            fields = line.rstrip("\n").split("\t")
            own += float(fields[5])
    items = {item["name"]: item["text"] for item in report["checks"].get("power", {}).get("items", [])}
    condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    return own * 1000, condition.groups() if condition else ("?", "?", "?")


def power(arguments):
    rows = []
    drops = {}
    missing = []
    for entry in arguments.run:
        name, run, def_path, group = entry.split(":")
        report = signoff_report(run)
        check_run_layout(run, report, def_path)
        figures = report["figures"]
        own, (workload, mode, corner) = level_power(run, report)
        folder = Path(run).resolve()
        row = [f"``{name}``", f"``{folder.parent.name}/{folder.name}``", report["verdict"], number(own, 2)]
        row.append(number(figures["power_mw"], 2) if "power_mw" in figures else "missing")
        if "power_mw" not in figures:
            missing.append(f"{name}: power")
        for rail in ("VDD", "VSS"):
            drop = rail_drop(run, report, rail)
            if drop is None:
                row.append("missing")
                missing.append(f"{name}: {rail} drop")
                continue
            row.append(f"{drop['millivolts']:.3f} mV, {drop['percent']:.3f}% at ``{drop['where']}``")
            drops.setdefault(group, {}).setdefault(rail, []).append((name, drop))
        rows.append(row)
        print(f"power: {name}: {own:.2f} mW own, {row[4]} mW by the sign-off, VDD {row[5]}, VSS {row[6]}".replace("``", ""))

    text = heading("Power and static drop")
    text += f"\nPower is the sign-off's, on its workload run ({workload}, mode {mode}, corner {corner}). A level's own power\n"
    text += "is the sum of its instances. The sign-off's figure for the top adds each partition at the power of the\n"
    text += "partition's own run. The drops are static, each rail fed at the level's own pins, as the sign-off gives them.\n\n"
    text += list_table("", ["Level", "Run", "Verdict", "Own power (mW)", "Sign-off power (mW)", "VDD drop", "VSS drop"], rows)

    # a partition's drop adds to the top's, because the top feeds the partition's pins
    sums = []
    for group, rails in drops.items():
        for rail, entries in rails.items():
            total = sum(drop["percent"] for _, drop in entries)
            limit = sum(drop["limit"] for _, drop in entries)
            sums.append([group, rail, " + ".join(f"``{name}`` {drop['percent']:.3f}%" for name, drop in entries),
                         f"{total:.3f}%", f"{limit:g}%"])
    text += "\n" + list_table("", ["Layouts", "Rail", "Levels", "Sum", "Sum of the levels' limits"], sums)
    if missing:
        text += "\nMissing from the sign-off's reports: " + ", ".join(missing) + ".\n"
    Path(arguments.out).write_text(text)
    if missing:
        raise RecordError("missing figures: " + ", ".join(missing))


# worst paths and memory clocks

def read_timing(folder):
    paths, memories, agreement = [], [], {}
    for table in sorted(Path(folder).glob("*.tsv")):
        mode, corner = table.stem.split("_", 1)
        lines = table.read_text().splitlines()
        if not lines or lines[-1] != "end":
            raise RecordError(f"{table}: cut short, the session did not finish")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "path":
                paths.append({"mode": mode, "corner": corner, "side": fields[1], "rank": int(fields[2]), "role": fields[3],
                              "slack": float(fields[4]), "own": float(fields[5]), "start": fields[6], "end": fields[7],
                              "cells": float(fields[8]), "wires": float(fields[9]), "launch": float(fields[10]),
                              "capture": float(fields[11]), "skew": float(fields[12]), "external": float(fields[13]),
                              "check": float(fields[14]), "dominant": fields[15]})
            elif fields[0] == "memory":
                memories.append({"corner": corner, "name": fields[1], "arrival": float(fields[2]), "registers": int(fields[3]),
                                 "own_mean": float(fields[4]), "lead": float(fields[5]), "level_lead": float(fields[6]),
                                 "write_setup": fields[7], "write_hold": fields[8], "read_setup": fields[9], "read_hold": fields[10],
                                 "read_by_port": [entry.split() for entry in fields[11].split(",")]})
            elif fields[0] == "agreement":
                agreement[(mode, corner)] = float(fields[1])
    return paths, memories, agreement


def slack(value):
    return "none" if value == "none" else f"{float(value):+.3f}"


CORNER_ORDER = {"slow": 0, "typ": 1, "fast": 2}
MODE_ORDER = {"func": 0, "shift": 1}


def timing(arguments):
    memory_rows = []
    for entry in arguments.layout:
        name, folder, run, def_path = entry.split(":")
        report = signoff_report(run)
        check_run_layout(run, report, def_path)
        paths, memories, agreement = read_timing(folder)
        expected = {(mode, corner) for mode in arguments.modes for corner in arguments.corners}
        if set(agreement) != expected:
            raise RecordError(f"{folder}: sessions missing for {sorted(expected - set(agreement))}")

        text = heading(f"Worst paths of {name}")
        text += f"\nThe paths are the sign-off's five worst endpoints for each check, corner and mode (run ``{Path(run).name}``),\n"
        text += "with the sign-off's slack. Each was timed again on the same layout, wires and constraints to split it into\n"
        text += "its terms, and that timing is within "
        text += f"{max(agreement.values()) * 1000:.1f} ps of the sign-off's slack on every path. Cells and wires are the data path\n"
        text += "from the startpoint, skew is what the launch and capture clocks take from the slack (late launch or early\n"
        text += "capture for setup, the reverse for hold, less the common-path pessimism), port is the external budget of a port\n"
        text += "path, and the check time is what the endpoint's own setup or hold time takes. The largest term is the one\n"
        text += "that takes most from the slack. For hold the data path gives the slack, so there it is the skew, the check\n"
        text += "time or the uncertainty. At a partition's pin the partition's clock tree and logic lie inside its timing\n"
        text += "view, in the cell delay and the check time, so the skew there compares the partition's clock pin with the\n"
        text += "top's register. Times are in ns.\n"
        for side, title in (("max", "Setup"), ("min", "Hold")):
            rows = []
            chosen = sorted((path for path in paths if path["side"] == side),
                            key=lambda path: (CORNER_ORDER[path["corner"]], MODE_ORDER[path["mode"]], path["rank"]))
            for path in chosen:
                rows.append([path["corner"], path["mode"], path["role"], f"{path['slack']:+.3f}", f"``{path['start']}``",
                             f"``{path['end']}``", f"{path['cells']:.3f}", f"{path['wires']:.3f}", f"{path['skew']:+.3f}",
                             f"{path['external']:.3f}", f"{path['check']:+.3f}", path["dominant"]])
            text += "\n" + heading(title, "-") + "\n"
            text += list_table("", ["Corner", "Mode", "Check", "Slack", "Startpoint", "Endpoint", "Cells", "Wires", "Skew",
                                    "Port", "Check time", "Largest term"], rows)
        Path(arguments.out_dir, f"worst_paths_{name}.rst").write_text(text)
        print(f"timing: {name}: {len(paths)} paths, within {max(agreement.values()) * 1000:.1f} ps of the sign-off")

        by_memory = {}
        for memory in memories:
            by_memory.setdefault(memory["name"], {})[memory["corner"]] = memory
        for memory_name, corners in sorted(by_memory.items()):
            slow, fast = corners.get("slow"), corners.get("fast")
            if slow is None or fast is None:
                raise RecordError(f"{folder}: {memory_name} lacks the slow or the fast corner")
            memory_rows.append([f"``{name}``", f"``{memory_name}``", f"{slow['arrival']:.3f}", count(slow["registers"]),
                                f"{slow['own_mean']:.3f}", f"{slow['lead']:.3f}", f"{fast['lead']:.3f}"]
                               + [slack(slow["write_setup"]), " / ".join(f"{port} {slack(value)}" for port, value in slow["read_by_port"])]
                               + [slack(value) for value in (slow["write_hold"], fast["write_hold"], slow["read_hold"], fast["read_hold"])])

    text = heading("Memory clocks")
    text += "\nClock arrivals are midway between the early and the late arrival of the rising edge, in mode func. A memory's\n"
    text += "own registers are those that launch into its inputs or capture its read data. The lead is their mean arrival\n"
    text += "less the memory's latest clock pin. Input paths end at the memory's addresses, enables and write data, read\n"
    text += "paths start at its clock pins (port A and port B) and run through the read data. Slacks are in ns.\n\n"
    text += list_table("", ["Level", "Memory", "Clock, slow", "Own registers", "Their mean, slow", "Lead, slow", "Lead, fast",
                            "Input setup, slow", "Read setup by port, slow", "Input hold, slow", "Input hold, fast",
                            "Read hold, slow", "Read hold, fast"], memory_rows)
    Path(arguments.out_dir, "memory_clocks.rst").write_text(text)
    leads = [float(row[5]) for row in memory_rows]
    if leads:
        print(f"timing: memory leads at the slow corner {min(leads):.3f} to {max(leads):.3f} ns, median {statistics.median(leads):.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("census")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--level", action="append", required=True, help="NAME:DEF:SYNTHESIZED_NETLIST")
    command.add_argument("--chip", action="append", default=[], help="TOP=PARTITION")
    command.add_argument("--memory", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--estimate", action="append", default=[], help="LEVEL=CELLS, LEVEL being a level or chip")
    command.add_argument("--out", required=True)

    command = commands.add_parser("power")
    command.add_argument("--run", action="append", required=True, help="NAME:RUN_FOLDER:DEF:GROUP")
    command.add_argument("--out", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--layout", action="append", required=True, help="NAME:TIMING_FOLDER:RUN_FOLDER:DEF")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--out-dir", required=True)

    arguments = parser.parse_args()
    try:
        {"census": census, "power": power, "timing": timing}[arguments.command](arguments)
    except (RecordError, CensusError) as error:
        print(f"records: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

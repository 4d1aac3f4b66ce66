#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_saif import read_modules, read_saif

GROUPS = ("clock", "register", "logic", "memory")
GROUP_TITLES = ("Clock", "Registers", "Logic", "Memories")
CONFIGURATION_TITLES = {"frozen": "frozen", "eco": "kit-update ECO"}
CASE_TITLES = {"workload": "workload", "dense": "densest case", "whole_run": "workload, whole run"}

# units of the partition by instance name, the first match wins
UNITS = (
    ("u_loop.u_score", "whitening datapath"),
    ("u_loop.u_update", "whitening datapath"),
    ("u_loop", "class loop and its memories"),
    ("u_classifier", "classifier"),
    ("u_line_store", "line store"),
    ("u_diff", "difference former"),
    ("u_compare", "compare"),
    ("u_config", "configuration"),
    ("u_input", "input, reset and position pipeline"),
    ("u_reset", "input, reset and position pipeline"),
    ("valid_stage", "input, reset and position pipeline"),
    ("line_start_stage", "input, reset and position pipeline"),
    ("region_stage", "input, reset and position pipeline"),
    ("group_stage", "input, reset and position pipeline"),
    ("line_tag_stage", "input, reset and position pipeline"),
    ("rows_valid_stage", "input, reset and position pipeline"),
    ("spare", "spare cells"),
)
UNIT_ORDER = ("classifier", "line store", "difference former", "class loop and its memories", "whitening datapath",
              "compare", "configuration", "input, reset and position pipeline", "spare cells", "scan outputs")

# output ports of the partition by name
PORT_UNITS = (
    ("event_", "compare"),
    ("cfg_", "configuration"),
    ("out_prev", "line store"),
    ("scan_out", "scan outputs"),
)


def named_unit(name):
    for prefix, unit in UNITS:
        if name == prefix or (name.startswith(prefix) and name[len(prefix)] in "._[$"):
            return unit
    return None


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def output_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


class Level:
    """connectivity of one module of the netlist"""

    def __init__(self, instances, outputs, output_ports):
        self.instances = {name: (cell, connections) for cell, name, connections in instances}
        self.drives = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_nets = {}
        for cell, name, connections in instances:
            nets = {}
            for pin, connected in connections:
                width = len(connected)
                for bit, net in enumerate(connected):
                    if net is None:
                        continue
                    pin_name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - bit)
                    nets[pin_name] = net
                    if pin in outputs.get(cell, ()):
                        self.drives[name].append(net)
                    else:
                        self.loads[net].append((name, pin_name))
            self.pin_nets[name] = nets
        for port in output_ports:
            self.loads[port].append((None, port))

    def reached(self, name, stop, memo, visiting):
        # weights of what the instance's outputs reach, through instances that stop() lets pass
        if name in memo:
            return memo[name]
        visiting.add(name)
        weights = defaultdict(float)
        for net in self.drives.get(name, ()):
            for load, pin in self.loads.get(net, ()):
                if load is None:
                    weights[("port", pin)] += 1.0
                elif stop(load) or load in visiting:
                    weights[("instance", load)] += 1.0
                else:
                    for key, weight in self.reached(load, stop, memo, visiting).items():
                        weights[key] += weight
        visiting.discard(name)
        total = sum(weights.values())
        result = {key: weight / total for key, weight in weights.items()} if total else {}
        memo[name] = result
        return result


def unit_weights(level):
    weights = {}
    memo = {}
    for name in level.instances:
        unit = named_unit(name)
        if unit:
            weights[name] = {unit: 1.0}
    for name in level.instances:
        if name in weights:
            continue
        share = defaultdict(float)
        for (kind, target), weight in level.reached(name, lambda load: named_unit(load) is not None, memo, set()).items():
            unit = port_unit(target) if kind == "port" else named_unit(target)
            share[unit or "unassigned"] += weight
        weights[name] = dict(share) if share else {"unassigned": 1.0}
    return weights


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    return rows


def level_of(instance, partitions):
    head, _, rest = instance.partition("/")
    if rest and head in partitions:
        return head, rest
    return "top", instance


def sums(rows, partitions):
    levels = defaultdict(lambda: defaultdict(float))
    for instance, row in rows.items():
        level, _ = level_of(instance, partitions)
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        figures = levels[level]
        figures[row["group"]] += internal + switching + leakage
        figures["leakage"] += leakage
        figures["internal"] += internal
        figures["switching"] += switching
        figures["total"] += internal + switching + leakage
    return {level: {key: value * 1e3 for key, value in figures.items()} for level, figures in levels.items()}


def voltage(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    sys.exit("%s: no nom_voltage" % path)


def corner_name(path):
    match = re.search(r"(slow|typ|fast)_[0-9p]+V_m?[0-9]+C", os.path.basename(path))
    return match.group(0) if match else os.path.basename(path)


def holds(level, scope_nets):
    # clock edges and edges without a change of the output, per clocked cell
    result = {}
    for name, nets in level.pin_nets.items():
        clock = nets.get("CLK")
        output = nets.get("Q") or nets.get("Q_N")
        if clock is None or output is None:
            continue
        clock_values = scope_nets.get(clock)
        output_values = scope_nets.get(output)
        if clock_values is None or output_values is None:
            continue
        edges = int(clock_values.get("TC", 0)) // 2
        changes = min(int(output_values.get("TC", 0)), edges)
        result[name] = (edges, edges - changes)
    return result


def gating_estimate(level, rows, prefix, hold_counts):
    registers = {name: row for name, row in rows.items() if row["group"] == "register"}
    clock_cells = {name for name, row in rows.items() if row["group"] == "clock"}
    counts = [hold_counts[name[len(prefix):]] for name in registers if name[len(prefix):] in hold_counts]
    edges = sum(count[0] for count in counts)
    held = sum(count[1] for count in counts)
    never = sum(1 for count in counts if count[0] and count[1] == count[0])

    def fraction(name):
        count = hold_counts.get(name)
        if not count or not count[0]:
            return 0.0
        return count[1] / count[0]

    clock_pin = sum(float(row["clock_pin_internal_w"] or 0) for row in registers.values()) * 1e3
    clock_pin_saved = sum(float(row["clock_pin_internal_w"] or 0) * fraction(name[len(prefix):])
                          for name, row in registers.items()) * 1e3
    memo = {}
    tree = 0.0
    tree_saved = 0.0
    for name in clock_cells:
        row = rows[name]
        power = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        local = name[len(prefix):]
        sinks = level.reached(local, lambda load: prefix + load not in clock_cells, memo, set())
        share = sum(weight * fraction(target) for (kind, target), weight in sinks.items()
                    if kind == "instance" and prefix + target in registers)
        tree += power
        tree_saved += power * share
    return {"registers": len(registers), "edges": edges, "held_edges": held, "never_change": never,
            "clock_pin_mw": clock_pin, "clock_pin_saved_mw": clock_pin_saved,
            "tree_mw": tree, "tree_saved_mw": tree_saved}


def unit_sums(rows, prefix, weights):
    units = defaultdict(lambda: defaultdict(float))
    for instance, row in rows.items():
        if not instance.startswith(prefix):
            continue
        local = instance[len(prefix):]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        for unit, weight in weights.get(local, {"unassigned": 1.0}).items():
            figures = units[unit]
            figures[row["group"]] += weight * (internal + switching + leakage) * 1e3
            figures["leakage"] += weight * leakage * 1e3
            figures["total"] += weight * (internal + switching + leakage) * 1e3
    return units


def mean(dicts):
    keys = set()
    for item in dicts:
        keys |= set(item)
    return {key: sum(item.get(key, 0.0) for item in dicts) / len(dicts) for key in keys}


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        for cell in row[1:]:
            lines.append(("     - %s" % cell).rstrip())
    return "\n".join(lines) + "\n"


def mw(value):
    return "%.2f" % value


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--configurations", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=cell Liberty")
    parser.add_argument("--cell-liberty", nargs="+", required=True)
    parser.add_argument("--netlists", action="append", required=True, help="CONFIGURATION=TOP,PARTITION")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    corners = {}
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        corners[corner] = (corner_name(path), voltage(path))
    outputs = output_pins(arguments.cell_liberty)
    netlists = {}
    for item in arguments.netlists:
        configuration, paths = item.split("=", 1)
        netlists[configuration] = paths.split(",")
    partitions = arguments.partitions

    summary = {"corners": {corner: {"name": name, "volts": volts} for corner, (name, volts) in corners.items()},
               "runs": {}}
    for configuration in arguments.configurations:
        modules = read_modules(netlists[configuration])
        top_ports = modules_outputs(netlists[configuration][0], "wdet_top")
        tap_ports = modules_outputs(netlists[configuration][1], "wdet_tap")
        levels = {"top": Level(modules["wdet_top"], outputs, top_ports),
                  "wdet_tap": Level(modules["wdet_tap"], outputs, tap_ports)}
        weights = unit_weights(levels["wdet_tap"])
        for case in arguments.cases:
            folder = os.path.join(arguments.power, configuration, case)
            _, nets = read_saif(os.path.join(folder, "activity.saif"))
            scope = next(key for key in nets if key[-1] == "dut")
            hold_counts = {"top": holds(levels["top"], nets[scope])}
            for partition in partitions:
                hold_counts[partition] = holds(levels["wdet_tap"], nets[scope + (partition,)])
            window = dict(line.split() for line in open(os.path.join(folder, "window.txt")))
            run = {"window_ns": [float(window["start"]), float(window["end"])],
                   "rtl_bench": bench_verdict(os.path.join(folder, "window.log")),
                   "netlist_failures": count_errors(os.path.join(folder, "simulation.log")),
                   "corners": {}}
            for corner in arguments.corners:
                rows = read_table(os.path.join(folder, "%s.tsv" % corner))
                levels_power = sums(rows, partitions)
                figures = {"levels": levels_power}
                figures["units"] = {partition: unit_sums(rows, partition + "/", weights) for partition in partitions}
                figures["gating"] = {"top": gating_estimate(levels["top"], {name: row for name, row in rows.items()
                                                                           if "/" not in name}, "", hold_counts["top"])}
                for partition in partitions:
                    prefix = partition + "/"
                    figures["gating"][partition] = gating_estimate(
                        levels["wdet_tap"], {name: row for name, row in rows.items() if name.startswith(prefix)},
                        prefix, hold_counts[partition])
                run["corners"][corner] = figures
            summary["runs"]["%s/%s" % (configuration, case)] = run

    whole = os.path.join(arguments.power, "frozen", "whole_run")
    reconcile = {}
    if os.path.isdir(whole):
        reconcile["flat"] = sums(read_table(os.path.join(whole, "typ.tsv")), partitions)
        reconcile["alone"] = sums(read_table(os.path.join(whole, "tap0_typ.tsv")), [])["top"]
    signoff = {}
    for name in ("wdet_tap", "wdet_top", "wdet_tap_eco", "wdet_top_eco"):
        path = os.path.join(arguments.signoff, name, "report.json")
        if os.path.exists(path):
            with open(path) as handle:
                report = json.load(handle)
            figures = report.get("figures", {})
            signoff[name] = {key: figures.get(key) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                               "combinational_power_mw", "macro_power_mw",
                                                               "leakage_power_mw")}
    summary["reconcile"] = reconcile
    summary["signoff"] = signoff

    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1, default=float)
    with open(arguments.out, "w") as handle:
        handle.write(render(summary, arguments, corners, partitions))
    print("power: tables in %s, figures in %s" % (arguments.out, arguments.summary))


def modules_outputs(path, module):
    with open(path) as handle:
        text = handle.read()
    start = text.index("module %s" % module)
    end = text.index("endmodule", start)
    ports = []
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text[start:end], flags=re.M):
        names = [name.strip().lstrip("\\") for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append("%s[%d]" % (name, bit))
            else:
                ports.append(name)
    return ports


def bench_verdict(path):
    verdict = "none"
    failures = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("BENCH "):
                verdict = line.split()[1]
            match = re.match(r"summary: (\d+) failures in the bench", line)
            if match:
                failures = int(match.group(1))
    return {"verdict": verdict, "failures": failures}


def count_errors(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("ERROR:"))


def render(summary, arguments, corners, partitions):
    out = []
    runs = summary["runs"]

    rows = []
    for key, run in runs.items():
        configuration, case = key.split("/")
        for corner in arguments.corners:
            levels = run["corners"][corner]["levels"]
            taps = [levels[partition]["total"] for partition in partitions]
            chip = sum(level["total"] for level in levels.values())
            volts = corners[corner][1]
            rows.append([CONFIGURATION_TITLES[configuration], CASE_TITLES[case], corners[corner][0],
                         mw(sum(taps) / len(taps)), mw(max(taps)), mw(levels["top"]["total"]), mw(chip),
                         "%.1f" % (chip / volts)])
    out.append(list_table("Power by level (mW) and the chip's mean supply current (mA)",
                          ["Chip", "Activity", "Corner", "Partition, mean", "Partition, highest", "Top alone",
                           "Chip", "Chip current"], rows))

    rows = []
    for key, run in runs.items():
        configuration, case = key.split("/")
        for corner in arguments.corners:
            levels = run["corners"][corner]["levels"]
            partition = mean([levels[name] for name in partitions])
            chip = {key: sum(level.get(key, 0.0) for level in levels.values())
                    for key in set().union(*levels.values())}
            for title, figures in (("partition, mean", partition), ("top alone", levels["top"]), ("chip", chip)):
                rows.append([CONFIGURATION_TITLES[configuration], CASE_TITLES[case], corners[corner][0], title] +
                            [mw(figures.get(group, 0.0)) for group in GROUPS] +
                            ["%.3f" % figures.get("leakage", 0.0), mw(figures.get("total", 0.0))])
    out.append(list_table("Power split as the sign-off splits it (mW); each group includes its leakage",
                          ["Chip", "Activity", "Corner", "Level"] + list(GROUP_TITLES) + ["Leakage", "Total"], rows))

    rows = []
    for key, run in runs.items():
        configuration, case = key.split("/")
        for corner in arguments.corners:
            levels = run["corners"][corner]["levels"]
            volts = corners[corner][1]
            taps = [levels[partition]["total"] / volts for partition in partitions]
            chip = sum(level["total"] for level in levels.values()) / volts
            rows.append([CONFIGURATION_TITLES[configuration], CASE_TITLES[case], corners[corner][0], "%.2f" % volts,
                         "%.1f" % (sum(taps) / len(taps)), "%.1f" % max(taps),
                         "%.1f" % (levels["top"]["total"] / volts), "%.1f" % chip])
    out.append(list_table("Mean current per rail (mA), VDD and VSS alike",
                          ["Chip", "Activity", "Corner", "Volts", "Partition VDD, mean", "Partition VDD, highest",
                           "Top's own cells", "Chip VDD at the top's pins"], rows))

    for configuration in arguments.configurations:
        for corner in arguments.corners:
            cases = [case for case in arguments.cases if "%s/%s" % (configuration, case) in runs]
            units = {case: runs["%s/%s" % (configuration, case)]["corners"][corner]["units"] for case in cases}
            names = sorted(set().union(*[set(units[case][partition]) for case in cases for partition in partitions]),
                           key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER))
            means = {case: {unit: mean([units[case][partition].get(unit, {}) for partition in partitions])
                            for unit in names} for case in cases}
            rows = []
            for unit in names:
                if max(means[case][unit].get("total", 0.0) for case in cases) < 0.005:
                    continue
                first = means[cases[0]][unit]
                rows.append([unit] + [mw(first.get(group, 0.0)) for group in GROUPS] +
                            ["%.3f" % first.get("leakage", 0.0)] +
                            [mw(means[case][unit].get("total", 0.0)) for case in cases])
            rows.append(["partition"] + [""] * 5 +
                        [mw(sum(figures.get("total", 0.0) for figures in means[case].values())) for case in cases])
            out.append(list_table("Partition by unit (mW, mean of the four), %s, %s; the split is the %s's" % (
                CONFIGURATION_TITLES[configuration], corners[corner][0], CASE_TITLES[cases[0]]),
                ["Unit"] + list(GROUP_TITLES) + ["Leakage"] + ["Total, %s" % CASE_TITLES[case] for case in cases],
                rows))

    rows = []
    for key, run in runs.items():
        configuration, case = key.split("/")
        for corner in arguments.corners:
            gating = run["corners"][corner]["gating"]
            levels = run["corners"][corner]["levels"]
            for title, names in (("partition, mean", partitions), ("top alone", ["top"])):
                figures = mean([gating[name] for name in names])
                level_total = sum(levels[name]["total"] for name in names) / len(names)
                saved = figures["clock_pin_saved_mw"] + figures["tree_saved_mw"]
                rows.append([CONFIGURATION_TITLES[configuration], CASE_TITLES[case], corners[corner][0], title,
                             "%d" % figures["registers"],
                             "%.1f%%" % (100.0 * figures["held_edges"] / figures["edges"] if figures["edges"] else 0.0),
                             "%d" % figures["never_change"],
                             mw(figures["clock_pin_mw"]), mw(figures["clock_pin_saved_mw"]),
                             mw(figures["tree_mw"]), mw(figures["tree_saved_mw"]), mw(saved),
                             "%.1f%%" % (100.0 * saved / level_total)])
    out.append(list_table("Clock edges on registers that hold, and what ideal gating of them could save (mW)",
                          ["Chip", "Activity", "Corner", "Level", "Registers", "Edges with Q held",
                           "Registers never changing", "Register clock pins", "of it in held edges",
                           "Clock tree", "of it to held edges", "Estimate", "Share of the level"], rows))

    reconcile = summary.get("reconcile")
    if reconcile:
        rows = []
        alone = reconcile["alone"]
        flat = reconcile["flat"]
        signoff = summary["signoff"].get("wdet_tap", {})
        if signoff.get("power_mw") is not None:
            rows.append(["sign-off, partition alone, whole run"] +
                        [mw(signoff[key]) for key in ("clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw", "macro_power_mw")] +
                        ["%.3f" % signoff["leakage_power_mw"], mw(signoff["power_mw"])])
        rows.append(["partition alone (u_tap0), whole run"] + [mw(alone.get(group, 0.0)) for group in GROUPS] +
                    ["%.3f" % alone.get("leakage", 0.0), mw(alone["total"])])
        rows.append(["u_tap0 in the chip, whole run"] + [mw(flat["u_tap0"].get(group, 0.0)) for group in GROUPS] +
                    ["%.3f" % flat["u_tap0"].get("leakage", 0.0), mw(flat["u_tap0"]["total"])])
        window = runs.get("frozen/workload")
        if window:
            levels = window["corners"]["typ"]["levels"]
            rows.append(["u_tap0 in the chip, stream window"] + [mw(levels["u_tap0"].get(group, 0.0)) for group in GROUPS] +
                        ["%.3f" % levels["u_tap0"].get("leakage", 0.0), mw(levels["u_tap0"]["total"])])
        top_signoff = summary["signoff"].get("wdet_top", {})
        if top_signoff.get("power_mw") is not None and signoff.get("power_mw") is not None:
            count = len(partitions)
            rows.append(["sign-off, top's own cells, whole run"] +
                        [mw(top_signoff[key]) for key in ("clock_power_mw", "sequential_power_mw",
                                                           "combinational_power_mw")] +
                        [mw(top_signoff["macro_power_mw"] - count * signoff["power_mw"]),
                         "%.3f" % (top_signoff["leakage_power_mw"]),
                         mw(top_signoff["power_mw"] - count * signoff["power_mw"])])
        rows.append(["top alone in the chip, whole run"] + [mw(flat["top"].get(group, 0.0)) for group in GROUPS] +
                    ["%.3f" % flat["top"].get("leakage", 0.0), mw(flat["top"]["total"])])
        if top_signoff.get("power_mw") is not None:
            rows.append(["sign-off, top with four partitions of the partition's run", "", "", "", "", "",
                         mw(top_signoff["power_mw"])])
        rows.append(["chip, whole run", "", "", "", "", "",
                     mw(sum(level["total"] for level in flat.values()))])
        if window:
            rows.append(["chip, stream window", "", "", "", "", "",
                         mw(sum(level["total"] for level in levels.values()))])
        out.append(list_table("The typical corner's workload figure against the sign-off's (frozen chip, mW)",
                              ["Figure"] + list(GROUP_TITLES) + ["Leakage", "Total"], rows))

    lines = ["Runs and their checks::", ""]
    for key, run in runs.items():
        lines.append("    %-16s window %.1f to %.1f ns, RTL bench %s (%s failures), netlist bench %d failures "
                     "to the window's end" % (key, run["window_ns"][0], run["window_ns"][1], run["rtl_bench"]["verdict"],
                                              run["rtl_bench"]["failures"], run["netlist_failures"]))
    out.append("\n".join(lines) + "\n")
    return "\n".join(out)


if __name__ == "__main__":
    main()

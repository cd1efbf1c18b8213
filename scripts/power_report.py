#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import sys
import tomllib

from gate_activity import read_log as gate_activity_log

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_COLUMNS = ["instance", "master", "unit", "kind", "origin", "net_class", "clock_source"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
STAGES = ["floorplan", "grid", "scan_swap", "place_initial", "scan_stitch", "place_global", "place_repair",
          "place_detail", "cts", "route", "route_detail"]
KIND_ORDER = ["SRAM macros", "clock tree", "clock gates", "registers", "synthesized logic"]


def fail(message):
    sys.exit(f"power_report: {message}")


def read_table(path, columns, exact):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, "rb") as table:
        table.seek(0, os.SEEK_END)
        if table.tell() and (table.seek(-1, os.SEEK_END), table.read(1))[1] != b"\n":
            fail(f"{path}: the last line is cut off")
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if exact and header != columns:
            fail(f"{path}: columns {header}, expected {columns}")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    for row in read_table(path, INSTANCE_COLUMNS, exact=True):
        try:
            values = [float(row[column]) * 1e3 for column in INSTANCE_COLUMNS[2:]]
        except ValueError:
            fail(f"{path}: {row['instance']} has a figure that is no number")
        if abs(sum(values[:3]) - values[3]) > 1e-6 + 1e-6 * abs(values[3]):
            fail(f"{path}: {row['instance']} total {values[3]} is not the sum of its parts")
        if row["instance"] in power:
            fail(f"{path}: {row['instance']} stands twice")
        power[row["instance"]] = {"cell": row["cell"], "internal": values[0], "switching": values[1],
                                  "leakage": values[2], "liberty": values[3]}
    return power


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_macro_power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as limits:
        macros = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    if not macros:
        fail(f"{path}: no [power.macro_mw] table")
    return macros


def print_table(title, header, rows, total=None):
    rows = [[f"{value:.2f}" if isinstance(value, float) else str(value) for value in row] for row in rows]
    if total is not None:
        rows.append([f"{value:.2f}" if isinstance(value, float) else str(value) for value in total])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if i == 0 else value.rjust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--cells", required=True, help="cells.tsv of cell_origin.py on the same layout")
    parser.add_argument("--limits", required=True, help="the limits file with [power.macro_mw]")
    parser.add_argument("--activity", help="the workload log of gate_activity.py, for the gates' open cycles")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    figures = read_figures(arguments.report)
    macro_mw = read_macro_power(arguments.limits)
    cells = {row["instance"]: row for row in read_table(arguments.cells, CELL_COLUMNS, exact=False)}

    only_power = sorted(set(power) - set(cells))
    only_cells = sorted(set(cells) - set(power))
    if only_power or only_cells:
        fail(f"{len(only_power)} instances lack a cell row ({', '.join(only_power[:3])}) and "
             f"{len(only_cells)} cells lack a power row ({', '.join(only_cells[:3])})")
    for name, entry in power.items():
        if entry["cell"] != cells[name]["master"]:
            fail(f"{name} is {entry['cell']} in the power table and {cells[name]['master']} in the layout")
        entry["fixed"] = macro_mw.get(entry["cell"], 0.0)
        entry["total"] = entry["liberty"] + entry["fixed"]
        entry.update({key: cells[name][key] for key in ("unit", "kind", "origin", "net_class", "clock_source")})

    liberty = sum(entry["liberty"] for entry in power.values())
    fixed = sum(entry["fixed"] for entry in power.values())
    total = liberty + fixed
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"the instances add up to {total:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")

    print("SIGN-OFF FIGURES (mW)")
    for name in FIGURES:
        print(f"{name:24s} {figures[name]:9.3f}")
    print(f"Liberty part {liberty:.2f} mW, fixed macro part {fixed:.2f} mW, total {total:.2f} mW")

    def sums(entries):
        return [sum(entry[key] for entry in entries) for key in ("internal", "switching", "leakage", "liberty",
                                                                  "fixed", "total")]

    # BY UNIT
    units = collections.defaultdict(list)
    for entry in power.values():
        units[entry["unit"]].append(entry)
    rows = []
    for unit in sorted(units, key=lambda unit: -sum(entry["total"] for entry in units[unit])):
        values = sums(units[unit])
        rows.append([unit, len(units[unit])] + values + [share(values[5], total)])
    print_table("POWER BY UNIT (mW)", ["unit", "cells", "internal", "switching", "leakage", "Liberty", "fixed",
                                       "total", "share"], rows, ["all", len(power)] + sums(power.values()) + [""])

    # BY KIND
    kinds = collections.defaultdict(list)
    for entry in power.values():
        kinds[entry["kind"]].append(entry)
    order = [kind for kind in KIND_ORDER if kind in kinds] + sorted(kind for kind in kinds if kind not in KIND_ORDER)
    rows = []
    for kind in order:
        values = sums(kinds[kind])
        rows.append([kind, len(kinds[kind])] + values + [share(values[5], total)])
    print_table("POWER BY KIND (mW)", ["kind", "cells", "internal", "switching", "leakage", "Liberty", "fixed",
                                       "total", "share"], rows, ["all", len(power)] + sums(power.values()) + [""])

    # UNIT BY KIND
    shown = [kind for kind in order if sum(entry["total"] for entry in kinds[kind]) >= 0.05]
    rows = []
    for unit in sorted(units, key=lambda unit: -sum(entry["total"] for entry in units[unit])):
        row = [unit]
        for kind in shown:
            row.append(sum(entry["total"] for entry in units[unit] if entry["kind"] == kind))
        rows.append(row + [sum(entry["total"] for entry in units[unit] if entry["kind"] not in shown)])
    print_table("POWER BY UNIT AND KIND (mW, fixed macro part in)", ["unit"] + shown + ["rest"], rows)

    # SRAM BANKS
    rows = []
    groups = collections.defaultdict(float)
    for name in sorted(name for name, entry in power.items() if entry["kind"] == "SRAM macros"):
        entry = power[name]
        rows.append([name, entry["internal"], entry["switching"], entry["leakage"], entry["liberty"], entry["fixed"],
                     entry["total"]])
        groups[entry["unit"].split("[")[0]] += entry["total"]
    print_table("SRAM MACROS (mW; the table gives each macro whole, not each port)",
                ["macro", "internal", "switching", "leakage", "Liberty", "fixed", "total"], rows)
    for group in sorted(groups):
        print(f"{group}: {groups[group]:.2f} mW")

    # ADDED CELLS
    added = [entry for entry in power.values() if entry["origin"] not in ("synthesis",)
             and entry["kind"] not in ("SRAM macros",)]
    rows = []
    stages = sorted({entry["origin"] for entry in added},
                    key=lambda stage: (STAGES.index(stage) if stage in STAGES else len(STAGES), stage))
    classes = collections.defaultdict(list)
    for entry in added:
        classes[entry["net_class"]].append(entry)
    for name in sorted(classes, key=lambda name: (-sum(entry["total"] for entry in classes[name]), name)):
        rows.append([name, len(classes[name]), sum(entry["total"] for entry in classes[name])]
                    + [sum(entry["total"] for entry in classes[name] if entry["origin"] == stage) for stage in stages])
    print_table("POWER OF CELLS ADDED IN THE LAYOUT, BY NET CLASS AND STAGE (mW)",
                ["class", "cells", "total"] + stages, rows)

    # CLOCK GATING
    registers = [entry for entry in power.values() if entry["kind"] == "registers"]
    for entry in registers:
        if not entry["clock_source"]:
            fail(f"a register of {entry['unit']} has no clock source in {arguments.cells}")
    gated = [entry for entry in registers if entry["clock_source"].startswith("gate ")]
    other = [entry for entry in registers if not entry["clock_source"].startswith(("gate ", "port "))]
    print(f"\nREGISTER CLOCK PINS BEHIND A CLOCK GATE: {len(gated)} of {len(registers)} "
          f"({share(len(gated), len(registers))}); {len(other)} reach neither a gate nor a port")
    rows = []
    for unit in sorted({entry["unit"] for entry in registers}):
        mine = [entry for entry in registers if entry["unit"] == unit]
        free = [entry for entry in mine if not entry["clock_source"].startswith("gate ")]
        tree = sum(entry["total"] for entry in power.values() if entry["unit"] == unit and entry["kind"] == "clock tree")
        rows.append([unit, len(mine), len(mine) - len(free), len(free), sum(entry["total"] for entry in mine),
                     sum(entry["total"] for entry in free), tree])
    rows.sort(key=lambda row: -row[5])
    print_table("REGISTERS BY UNIT (mW)", ["unit", "registers", "gated", "ungated", "register mW",
                                           "ungated register mW", "clock tree mW"], rows,
                ["all", len(registers), len(gated), len(registers) - len(gated),
                 sum(entry["total"] for entry in registers),
                 sum(entry["total"] for entry in registers if not entry["clock_source"].startswith("gate ")),
                 sum(entry["total"] for entry in power.values() if entry["kind"] == "clock tree")])
    sources = collections.Counter(entry["clock_source"] for entry in registers
                                  if not entry["clock_source"].startswith("gate "))
    for source, count in sources.most_common():
        print(f"ungated registers clocked from {source}: {count}")

    if arguments.activity:
        gate_activity(arguments.activity, registers, power)


def gate_activity(path, registers, power):
    """Weighs each gate's registers by the share of the run's core cycles in which it was open."""
    run, gates, _, _ = gate_activity_log(path)
    cycles = run["cycles"]
    layout_gates = {name for name, entry in power.items() if entry["kind"] == "clock gates"}
    rtl_name = {name: name.replace("/", ".").removesuffix(".u_gate") for name in layout_gates}
    unknown = sorted(set(rtl_name.values()) ^ set(gates))
    if unknown:
        fail(f"the layout's clock gates and the simulated ones differ: {', '.join(unknown[:4])}")
    behind = collections.defaultdict(list)
    for entry in registers:
        source = entry["clock_source"]
        behind[source.split(" ", 1)[1] if source.startswith("gate ") else None].append(entry)
    rows = []
    delivered = 0.0
    for gate in sorted(layout_gates, key=lambda gate: (-len(behind[gate]), rtl_name[gate])):
        counts = gates[rtl_name[gate]]
        fraction = counts["open"] / cycles
        delivered += fraction * len(behind[gate])
        if behind[gate]:
            rows.append([rtl_name[gate], len(behind[gate]), f"{100 * fraction:.1f}",
                         sum(entry["total"] for entry in behind[gate])])
    delivered += len(behind[None])
    rows.append(["(no gate)", len(behind[None]), "100.0", sum(entry["total"] for entry in behind[None])])
    print_table("REGISTERS BY CLOCK GATE, WITH THE GATE'S OPEN SHARE OF THE WORKLOAD RUN",
                ["gate", "registers", "open %", "register mW"], rows)
    print(f"registers see {100 * delivered / len(registers):.1f}% of the run's clock edges on average "
          f"({cycles} core cycles)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

UNIT = re.compile(r"^(u_[a-z_]+|(?:frame|map|log)_banks\[\d+\])(?:[./]|$)")
LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
VERILOG_OTHER = re.compile(r"^((input|output|inout|wire|assign)\s.*;|\.\w+\(.*\),?|\);)$")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

# Cells that a net class takes by name before any tracing.
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_")
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_")
# A net counts as high-fanout from this many synthesized loads on. The bound is
# this record's own choice, not a setting of the flow.
HIGH_FANOUT = 16

CLASSES = [
    "clock tree", "hold repair", "scan enable", "reset and test mode", "correlator column broadcast",
    "correlator window", "port buffers", "other high-fanout nets", "data path repair", "tie cells",
    "antenna buffers", "antenna diodes", "taps", "fill and decap",
]


def fail(message):
    sys.exit(f"cell_origin: {message}")


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = None
        pin = None
        pin_depth = None
        with open_input(path) as library:
            for number, line in enumerate(library, 1):
                text = line.split("/*")[0] if "*/" in line else line
                opened = text.count("{")
                closed = text.count("}")
                group = LIBERTY_GROUP.match(text) if opened else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell" and cell is None:
                        cell = {"name": name, "area": None, "pins": {}, "sequential": False,
                                "gate": False, "functions": {}, "clock_pins": set()}
                        cell_depth = depth + 1
                    elif cell is not None and kind in ("pin", "bus") and depth == cell_depth:
                        pin = re.sub(r"\[.*$", "", name)
                        pin_depth = depth + 1
                        cell["pins"].setdefault(pin, None)
                    elif cell is not None and kind in ("ff", "latch", "statetable") and depth == cell_depth:
                        cell["sequential"] = True
                elif cell is not None and (attribute := LIBERTY_ATTRIBUTE.match(text)):
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == cell_depth and key == "area":
                        cell["area"] = float(value)
                    elif depth == cell_depth and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif pin is not None and depth == pin_depth:
                        if key == "direction" and cell["pins"][pin] is None:
                            cell["pins"][pin] = value
                        elif key == "function":
                            cell["functions"][pin] = value
                        elif key == "clock" and value == "true":
                            cell["clock_pins"].add(pin)
                depth += opened - closed
                if depth < 0:
                    fail(f"{path}:{number}: unbalanced braces")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    if cell["area"] is None:
                        fail(f"{path}: cell {cell['name']} has no area")
                    cells[cell["name"]] = cell
                    cell = None
        if depth != 0:
            fail(f"{path}: the file ends inside a group")
    if not cells:
        fail("no Liberty cell read")
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["outputs"] = outputs
        cell["inputs"] = inputs
        function = cell["functions"].get(outputs[0], "") if len(outputs) == 1 else ""
        cell["repeater"] = (len(inputs) == 1 and not cell["sequential"] and not cell["gate"]
                            and function.replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})",
                                                               f"(!{inputs[0]})"))
    return cells


def read_lef_sizes(paths, cells):
    """Adds the cells that only a LEF describes, such as taps, with their drawn area."""
    for path in paths:
        macro = None
        with open_input(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro is not None and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    if macro not in cells:
                        cells[macro] = {"name": macro, "area": float(fields[1]) * float(fields[3]), "pins": {},
                                        "sequential": False, "gate": False, "functions": {}, "clock_pins": set(),
                                        "outputs": [], "inputs": [], "repeater": False}
                    macro = None
    return cells


# NETLISTS
def read_synthesized(path):
    modules = {}
    module = None
    in_header = False
    with open_input(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if in_header:
                in_header = not stripped.endswith(");")
            elif (match := VERILOG_MODULE.match(line)):
                module = match.group(1)
                modules[module] = []
                in_header = not stripped.endswith(");")
            elif stripped == "endmodule":
                module = None
            elif not stripped or (stripped.startswith("/*") and stripped.endswith("*/")):
                pass
            elif module is None:
                fail(f"{path}:{number}: a line outside any module: {stripped[:80]}")
            elif (match := VERILOG_INSTANCE.match(line)) and match.group(1) not in VERILOG_KEYWORDS:
                modules[module].append((match.group(1), unescape(match.group(2))))
            elif not (VERILOG_OTHER.match(stripped)):
                fail(f"{path}:{number}: unparsed line {stripped[:80]}")
    if not modules:
        fail(f"{path}: no module")
    children = {child for cells in modules.values() for child, _ in cells if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
    cells = {}

    def expand(name, prefix):
        for master, instance in modules[name]:
            if master in modules:
                expand(master, f"{prefix}{instance}/")
            else:
                cells[prefix + instance] = master

    expand(tops[0], "")
    return cells


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    declared = {}
    ended = set()
    with open_input(path) as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "NETS"):
                    if (match := re.match(rf"{name} (\d+) ;$", stripped)):
                        section = name
                        declared[name] = int(match.group(1))
                continue
            if stripped == f"END {section}":
                if statement:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                found = len(components) if section == "COMPONENTS" else len(nets)
                if found != declared[section]:
                    fail(f"{path}: {section} declares {declared[section]} entries and holds {found}")
                ended.add(section)
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                fail(f"{path}:{number}: unparsed {section} line {text[:80]}")
            head = text[2:].split(" + ")[0].rstrip(" ;")
            if section == "COMPONENTS":
                fields = head.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: unparsed component {text[:80]}")
                components[unescape(fields[0])] = fields[1]
            else:
                name = head.split()[0]
                pins = [(unescape(instance), unescape(pin)) for instance, pin in DEF_PIN.findall(head)]
                nets[unescape(name)] = pins
    if ended != {"COMPONENTS", "NETS"}:
        fail(f"{path}: the file ends before the end of its COMPONENTS and NETS sections")
    return components, nets


def read_stage(path):
    cells = {}
    with open_input(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the last line is cut off")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unparsed line {line.rstrip()}")
            cells[unescape(fields[0])] = fields[1]
    if not cells:
        fail(f"{path}: no cell")
    return cells


# CONNECTIVITY
class Design:
    def __init__(self, components, nets, library):
        self.master = components
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        missing = sorted({master for master in components.values() if master not in library})
        if missing:
            fail(f"no Liberty cell for {', '.join(missing[:5])}")
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                cell = library[self.master_of(instance)]
                direction = cell["pins"].get(re.sub(r"\[.*$", "", pin))
                if direction is None:
                    fail(f"net {net}: {instance} ({cell['name']}) has no pin {pin}")
                self.pin_net[(instance, pin)] = net
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.ports = {net for net, pins in nets.items() if any(instance == "PIN" for instance, _ in pins)}

    def master_of(self, instance):
        if instance not in self.master:
            fail(f"a net names {instance}, which is no component")
        return self.master[instance]

    def cell(self, instance):
        return self.library[self.master_of(instance)]

    def output_nets(self, instance):
        return [self.pin_net[(instance, pin)] for pin in self.cell(instance)["outputs"]
                if (instance, pin) in self.pin_net]

    def input_nets(self, instance):
        return [self.pin_net[(instance, pin)] for pin in self.cell(instance)["inputs"]
                if (instance, pin) in self.pin_net]


# CLOCK NETWORK
def trace_clocks(design):
    """Follows every clock pin back through buffers and inverters to a gate, a port or other logic."""
    network = set()
    source = {}
    for instance, master in design.master.items():
        cell = design.library[master]
        if not cell["clock_pins"]:
            continue
        for pin in sorted(cell["clock_pins"]):
            net = design.pin_net.get((instance, pin))
            seen = set()
            origin = "unconnected"
            while net is not None:
                if net in seen:
                    fail(f"clock trace from {instance}/{pin} loops at {net}")
                seen.add(net)
                driver = design.driver.get(net)
                if driver is None:
                    origin = f"port {net}" if net in design.ports else f"undriven {net}"
                    break
                upstream = design.cell(driver[0])
                if upstream["gate"]:
                    origin = f"gate {driver[0]}"
                    break
                if not upstream["repeater"]:
                    origin = f"logic {driver[0]}"
                    break
                network.add(driver[0])
                inputs = design.input_nets(driver[0])
                net = inputs[0] if inputs else None
            source[(instance, pin)] = origin
    return network, source


# UNITS
def assign_units(design):
    """A cell without a unit in its name takes the unit that most of the named cells in its fan-out
    cone belong to; with no such cell in the cone, that of its fan-in cone."""
    named = {instance: unit_of(instance) for instance in design.master}

    def terminal(instance, pin):
        cell = design.cell(instance)
        # Scan data pins and the SRAMs' data pins give no vote: the chains cross
        # units, and the logic ahead of an SRAM belongs to the unit that
        # computes its inputs. Its clock pins vote for its bank.
        if pin == "SCD" or (cell["name"].startswith("sky130_sram_") and pin not in cell["clock_pins"]):
            return True, None
        if cell["sequential"] or cell["gate"] or not cell["outputs"] or named[instance] is not None:
            return True, named[instance]
        return False, None

    def cone(instance, memo, step):
        # Depth first without recursion, each cell's votes after all of its neighbours'.
        stack = [(instance, False)]
        entered = set()
        while stack:
            current, ready = stack.pop()
            if current in memo or (not ready and current in entered):
                continue
            neighbours = step(current)
            if not ready:
                entered.add(current)
                stack.append((current, True))
                stack.extend((other, False) for other, stop, _ in neighbours if not stop and other not in memo)
                continue
            tally = collections.Counter()
            for other, stop, unit in neighbours:
                if stop:
                    if unit is not None:
                        tally[unit] += 1
                else:
                    tally.update(memo.get(other, {}))
            memo[current] = normalise(tally)
        return memo[instance]

    def fan_out(instance):
        return [(load, *terminal(load, pin)) for net in design.output_nets(instance)
                for load, pin in design.loads.get(net, [])]

    def fan_in(instance):
        neighbours = []
        for net in design.input_nets(instance):
            driver = design.driver.get(net)
            if driver is not None:
                upstream = driver[0]
                stop = named[upstream] is not None or design.cell(upstream)["sequential"]
                neighbours.append((upstream, stop, named[upstream]))
        return neighbours

    forward = {}
    backward = {}
    units = {}
    shares = {}
    for instance, master in design.master.items():
        if named[instance] is not None or PHYSICAL.match(master):
            units[instance] = named[instance] or "(physical)"
            shares[instance] = 1.0
            continue
        tally = cone(instance, forward, fan_out)
        if not tally:
            tally = cone(instance, backward, fan_in)
        if not tally and DIODE.match(master):
            nets = design.input_nets(instance)
            driver = design.driver.get(nets[0]) if nets else None
            if driver is not None and named[driver[0]] is not None:
                tally = {named[driver[0]]: 1.0}
            elif driver is not None:
                tally = cone(driver[0], forward, fan_out) or cone(driver[0], backward, fan_in)
        if not tally:
            units[instance] = "(ports and scan paths)"
            shares[instance] = 1.0
            continue
        unit, share = max(tally.items(), key=lambda item: (item[1], item[0]))
        # Cells that serve many units alike, such as the clock root's buffers,
        # are kept apart rather than given to the largest one.
        units[instance] = unit if share >= 0.5 else "(shared)"
        shares[instance] = share
    return units, shares


def normalise(tally):
    total = sum(tally.values())
    return {unit: count / total for unit, count in tally.items()} if total else {}


# NET CLASSES
def root_of(design, instance, synthesized):
    """Walks up from an added cell through other added cells to the net of the synthesized cell or
    port that it serves."""
    seen = {instance}
    current = instance
    while True:
        inputs = design.input_nets(current)
        if not inputs:
            return None, None
        net = inputs[0]
        driver = design.driver.get(net)
        if driver is None:
            return net, None
        if driver[0] in synthesized or driver[0] in seen:
            return net, driver[0]
        seen.add(driver[0])
        current = driver[0]


def tree_fanout(design, net, synthesized, limit=100000):
    count = 0
    stack = [net]
    seen = set()
    while stack and count < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, _ in design.loads.get(current, []):
            if load in synthesized:
                count += 1
            else:
                stack.extend(design.output_nets(load))
    return count


def net_class(design, instance, synthesized, clock_network):
    master = design.master[instance]
    if PHYSICAL.match(master):
        return "taps" if "tapvpwrvgnd" in master else "fill and decap", ""
    if TIE.match(master):
        return "tie cells", ""
    if DIODE.match(master):
        nets = design.input_nets(instance)
        return "antenna diodes", nets[0] if nets else ""
    if instance in clock_network:
        return "clock tree", ""
    leaf = instance.split("/")[-1]
    if re.match(r"ant(buf|load)\d+$", leaf):
        net, _ = root_of(design, instance, synthesized)
        return "antenna buffers", net or ""
    if leaf.startswith("remap"):
        net, _ = root_of(design, instance, synthesized)
        return "data path repair", net or ""
    if leaf.startswith("hold"):
        net, _ = root_of(design, instance, synthesized)
        return "hold repair", net or ""
    net, driver = root_of(design, instance, synthesized)
    if net is None:
        return "data path repair", ""
    label = f"{net} {driver or ''}".lower()
    if net == "scan_en":
        return "scan enable", net
    if net in ("rst_n", "axi_rst_n", "test_mode") or re.search(r"reset|(^|[._])rst", label):
        return "reset and test mode", net
    if re.search(r"u_correlator\.column_bus", label):
        return "correlator column broadcast", net
    if re.search(r"u_correlator\S*window", label):
        return "correlator window", net
    if re.match(r"(input|output)\d+$", leaf):
        return "port buffers", net
    if tree_fanout(design, net, synthesized, HIGH_FANOUT + 1) > HIGH_FANOUT:
        return "other high-fanout nets", net
    return "data path repair", net


def kind_of(design, instance, synthesized, clock_network):
    cell = design.cell(instance)
    master = cell["name"]
    if re.match(r"sky130_sram_", master):
        return "SRAM macros"
    if cell["gate"]:
        return "clock gates"
    if cell["sequential"]:
        return "registers"
    if instance in clock_network:
        return "clock tree"
    if PHYSICAL.match(master):
        return "taps, fill and decap"
    if TIE.match(master):
        return "tie cells"
    if DIODE.match(master):
        return "antenna diodes"
    if instance in synthesized:
        return "synthesized logic"
    return f"added: {name_group(instance)}"


def name_group(instance):
    """The name that a layout step gives its cells, without hierarchy and numbers. Cells named after
    another cell, such as the tie cells that repair splits per load, are grouped together."""
    leaf = instance.split("/")[-1]
    if (match := re.fullmatch(r"([A-Za-z]+(?:_[A-Za-z]+)*)_?\d+", leaf)):
        return match.group(1)
    if re.search(r"_tree\d*$", leaf):
        return "GATE_tree"
    if leaf.startswith("clkbuf_"):
        return re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf).group(0)
    if re.fullmatch(r"[A-Za-z]+(?:_[A-Za-z]+)*", leaf):
        return leaf
    return "CELL_NAME_N"


# REPORT
def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}", file=out)
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                        for i, (value, width) in enumerate(zip(row, widths))), file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="for cells that no Liberty has")
    parser.add_argument("--stage", action="append", default=[], help="NAME=CELLS.tsv, in flow order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_lef_sizes(arguments.lef, read_liberty(arguments.liberty))
    synthesized = read_synthesized(arguments.synth)
    components, nets = read_def(arguments.layout)
    design = Design(components, nets, library)
    stages = []
    for item in arguments.stage:
        name, _, path = item.partition("=")
        if not path:
            fail(f"--stage {item} is not NAME=PATH")
        stages.append((name, read_stage(path)))

    missing = sorted(set(synthesized) - set(components))
    clock_network, clock_source = trace_clocks(design)
    units, shares = assign_units(design)

    # ORIGIN BY STAGE
    # A cell comes from the first stage whose database holds its name. A
    # synthesized cell's size changes are charged to the stage that made them.
    origin = {instance: "synthesis" if instance in synthesized else None for instance in components}
    removed = collections.Counter()
    removed_area = collections.defaultdict(float)
    changed = collections.defaultdict(float)
    changed_count = collections.Counter()
    previous = synthesized
    for name, cells in stages:
        for instance, master in cells.items():
            if instance in origin and origin[instance] is None:
                origin[instance] = name
        for instance in synthesized:
            if instance in previous and instance not in cells:
                removed[name] += 1
                removed_area[name] += library[synthesized[instance]]["area"]
            elif instance in components and instance in previous and instance in cells \
                    and previous[instance] != cells[instance]:
                changed[name] += library[cells[instance]]["area"] - library[previous[instance]]["area"]
                changed_count[name] += 1
        previous = cells
    last = stages[-1][0] if stages else "synthesis"
    differing = [instance for instance in components if instance in previous and previous[instance] != components[instance]]
    missing_from_last = [instance for instance in components if stages and instance not in previous]
    if differing or missing_from_last:
        fail(f"the DEF differs from the {last} database in {len(differing) + len(missing_from_last)} cells")
    for instance, stage in origin.items():
        if stage is None:
            origin[instance] = "layout"

    # CELLS TABLE
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    for instance in sorted(components):
        master = components[instance]
        cell = library[master]
        if instance in synthesized:
            net_kind, root = "synthesized", ""
        else:
            net_kind, root = net_class(design, instance, synthesized, clock_network)
        clock = ""
        if cell["clock_pins"]:
            clock = ";".join(clock_source.get((instance, pin), "unconnected") for pin in sorted(cell["clock_pins"]))
        rows.append({"instance": instance, "master": master, "area_um2": f"{cell['area']:.4f}",
                     "unit": units[instance], "unit_share": f"{shares[instance]:.2f}",
                     "kind": kind_of(design, instance, synthesized, clock_network),
                     "origin": origin[instance], "net_class": net_kind, "root_net": root, "clock_source": clock,
                     "synthesized_master": synthesized.get(instance, "")})
    with open(os.path.join(arguments.out, "cells.tsv"), "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    with open(os.path.join(arguments.out, "cell_origin.txt"), "w") as out:
        logic = [row for row in rows if row["kind"] != "taps, fill and decap"]
        taps = [row for row in rows if row["net_class"] == "taps"]
        fill = [row for row in rows if row["net_class"] == "fill and decap"]
        macros = [row for row in rows if row["kind"] == "SRAM macros"]
        added = [row for row in logic if row["origin"] != "synthesis" and row["kind"] != "SRAM macros"]
        print(f"synthesized cells {len(synthesized)}, of them in the layout {len(synthesized) - len(missing)}, "
              f"removed {len(missing)}", file=out)
        print(f"layout cells without taps, fill and macros {len(logic) - len(macros)}, added {len(added)}, "
              f"taps {len(taps)}, fill and decap {len(fill)}, macros {len(macros)}", file=out)
        area = sum(float(row["area_um2"]) for row in logic + taps if row["kind"] != "SRAM macros")
        tap_area = sum(float(row["area_um2"]) for row in taps)
        print(f"cell area with taps, without fill, decap and macros {area:.0f} um2, without taps too "
              f"{area - tap_area:.0f} um2", file=out)

        by_class = collections.defaultdict(lambda: [0, 0.0])
        by_stage_class = collections.defaultdict(lambda: [0, 0.0])
        by_unit_class = collections.defaultdict(lambda: [0, 0.0])
        for row in added + [row for row in rows if row["origin"] != "synthesis" and row["net_class"] in
                            ("taps", "fill and decap")]:
            for key, store in ((row["net_class"], by_class), ((row["origin"], row["net_class"]), by_stage_class),
                               ((row["unit"], row["net_class"]), by_unit_class)):
                store[key][0] += 1
                store[key][1] += float(row["area_um2"])
        table("Added cells by net class", ["class", "cells", "area um2"],
              [[name, by_class[name][0], f"{by_class[name][1]:.0f}"] for name in CLASSES if name in by_class], out)

        stage_names = [name for name, _ in stages] + ["layout"]
        present = [name for name in stage_names if any(key[0] == name for key in by_stage_class)]
        table("Added cells by stage and net class (count, and the area of all)", ["class"] + present,
              [[name] + [by_stage_class[(stage, name)][0] for stage in present]
               for name in CLASSES if name in by_class]
              + [["area um2 without fill"] + [f"{sum(by_stage_class[(stage, name)][1] for name in CLASSES[:-1]):.0f}"
                                              for stage in present]], out)

        by_name = collections.Counter((name_group(row["instance"]), row["origin"]) for row in added)
        names = sorted({key[0] for key in by_name}, key=lambda name: (-sum(by_name[(name, stage)] for stage in present), name))
        table("Added cells by name and stage (count)", ["name"] + present,
              [[name] + [by_name[(name, stage)] for stage in present] for name in names], out)

        units_seen = sorted({key[0] for key in by_unit_class if key[0] != "(physical)"})
        shown = [name for name in CLASSES if name in by_class and name not in ("taps", "fill and decap")]
        table("Added cells by unit and net class (count, and the area of all)", ["unit"] + shown + ["all", "area um2"],
              [[unit] + [by_unit_class[(unit, name)][0] for name in shown]
               + [sum(by_unit_class[(unit, name)][0] for name in shown),
                  f"{sum(by_unit_class[(unit, name)][1] for name in shown):.0f}"] for unit in units_seen], out)

        # AREA BY ORIGIN
        synthesized_area = sum(library[synthesized[row["instance"]]]["area"] for row in logic
                               if row["origin"] == "synthesis" and row["kind"] != "SRAM macros")
        area_rows = [["synthesized cells at their synthesized size", f"{synthesized_area:.0f}"]]
        for name, _ in stages:
            if changed_count[name]:
                area_rows.append([f"size changes of synthesized cells at {name} ({changed_count[name]} cells)",
                                  f"{changed[name]:+.0f}"])
        for name in CLASSES:
            if name in by_class and name != "fill and decap":
                area_rows.append([f"added: {name}", f"{by_class[name][1]:.0f}"])
        total = synthesized_area + sum(changed.values()) + sum(by_class[name][1] for name in by_class
                                                                if name != "fill and decap")
        area_rows.append(["total", f"{total:.0f}"])
        table("Cell area by origin (slow Liberty, taps in, fill, decap and macros out)",
              ["origin", "area um2"], area_rows, out)
        if abs(total - area) > 1.0:
            fail(f"the area split adds up to {total:.0f} um2, the cells to {area:.0f} um2")

        removed_rows = [[name, removed[name], f"{removed_area[name]:.0f}"] for name, _ in stages if removed[name]]
        if removed_rows:
            table("Synthesized cells that a stage removed (not in the total above)", ["stage", "cells", "area um2"],
                  removed_rows, out)

    with open(os.path.join(arguments.out, "cell_origin.txt")) as out:
        sys.stdout.write(out.read())


if __name__ == "__main__":
    main()

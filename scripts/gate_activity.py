#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIELD = r"(\w+) (\d+)"
LINE = re.compile(r"^POWER (run|gate|sram) ?(\S*) ((?:\w+ \d+ ?)+)$")
RUN_FIELDS = {"cycles", "frame_cycles", "frames", "words", "first_start", "last_word"}
GATE_FIELDS = {"open", "cycles", "unknown", "frame_open", "frame_cycles"}
SRAM_FIELDS = {"port0_reads", "port0_writes", "port1_reads", "cycles", "frame_port0", "frame_port1", "frame_cycles"}
PASS = "BENCH PASS"


def fail(message):
    sys.exit(f"gate_activity: {message}")


def instance_name(path, suffix):
    # The bench's own levels and the counter's instance come off the name.
    parts = path.split(".")
    if len(parts) < 3 or parts[1] != "dut" or parts[-1] != suffix:
        fail(f"unexpected counter path {path}")
    return ".".join(parts[2:-1])


def read_log(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    run = None
    gates = {}
    srams = {}
    figure = None
    passed = False
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line == PASS:
                passed = True
            elif line.startswith("BENCH FAIL"):
                fail(f"{path}:{number}: the bench failed")
            elif line.startswith("FIGURE frame_cycles "):
                figure = int(line.split()[2])
            if not line.startswith("POWER"):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line}")
            kind, where, text = match.groups()
            fields = {key: int(value) for key, value in re.findall(FIELD, text)}
            wanted = {"run": RUN_FIELDS, "gate": GATE_FIELDS, "sram": SRAM_FIELDS}[kind]
            if set(fields) != wanted:
                fail(f"{path}:{number}: fields {sorted(fields)}, expected {sorted(wanted)}")
            if kind == "run":
                run = fields
            elif kind == "gate":
                gates[instance_name(where, "u_power_gate")] = fields
            else:
                srams[instance_name(where, "u_power_sram")] = fields
    if not passed:
        fail(f"{path}: no {PASS} line")
    if run is None or not gates or not srams:
        fail(f"{path}: the run, gate or SRAM counts are missing")
    if figure is None:
        fail(f"{path}: no FIGURE frame_cycles line")
    return run, gates, srams, figure


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--gates", type=int, help="the number of clock gates that the design must have")
    parser.add_argument("--srams", type=int, help="the number of SRAM macros that the design must have")
    arguments = parser.parse_args()

    run, gates, srams, frame_cycles = read_log(arguments.log)
    if arguments.gates is not None and len(gates) != arguments.gates:
        fail(f"{len(gates)} clock gates counted, {arguments.gates} expected")
    if arguments.srams is not None and len(srams) != arguments.srams:
        fail(f"{len(srams)} SRAM macros counted, {arguments.srams} expected")
    cycles = run["cycles"]
    window = run["frame_cycles"]

    print("WORKLOAD RUN")
    print(f"core clock cycles {cycles}, frames started {run['frames']}, position words {run['words']}")
    print(f"first frame start at cycle {run['first_start']}, last position word at cycle {run['last_word']}")
    print(f"frame window {window} cycles, {percent(window, cycles)}% of the run")
    print(f"steady frame period {frame_cycles} cycles; {run['frames']} periods are {run['frames'] * frame_cycles} "
          f"cycles, {percent(run['frames'] * frame_cycles, cycles)}% of the run")

    print("\nCLOCK GATES (open: enable or test_enable high at the gate's clock edge)")
    rows = []
    for name in sorted(gates, key=lambda name: (-gates[name]["open"], name)):
        gate = gates[name]
        rows.append([name, gate["open"], gate["cycles"], cycles, percent(gate["open"], cycles),
                     gate["frame_open"], percent(gate["frame_open"], window), gate["unknown"]])
    print_table(["gate", "open", "input cycles", "run cycles", "open %", "open in window", "window %", "unknown"],
                rows)
    total_open = sum(gate["open"] for gate in gates.values())
    print(f"{len(gates)} gates, mean open {percent(total_open, cycles * len(gates))}% of the run")

    print("\nSRAM PORTS (accessed: csb low at the port's clock edge)")
    rows = []
    for name in sorted(srams):
        sram = srams[name]
        port0 = sram["port0_reads"] + sram["port0_writes"]
        rows.append([name, sram["port0_reads"], sram["port0_writes"], percent(port0, sram["cycles"]),
                     percent(sram["frame_port0"], sram["frame_cycles"]), sram["port1_reads"],
                     percent(sram["port1_reads"], sram["cycles"]),
                     percent(sram["frame_port1"], sram["frame_cycles"])])
    print_table(["macro", "port 0 reads", "port 0 writes", "port 0 %", "port 0 window %", "port 1 reads",
                 "port 1 %", "port 1 window %"], rows)


if __name__ == "__main__":
    main()

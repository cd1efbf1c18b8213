import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")


def net_name(text):
    # An escaped name keeps one space behind it, which ends it in Verilog.
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances.append((cell, name, pins, match.span(3)))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = len(instances) - 1

    # Output cell of the chain, then back through buffers and inverter pairs
    # to its last flop.
    port = f"scan_out[{args.chain}]"
    if port not in driver:
        sys.exit(f"nothing drives {port}")
    output = driver[port]
    net = instances[output][2].get("A")
    last = None
    inverted = False
    while net in driver:
        cell, name, pins, _ = instances[driver[net]]
        if SCAN_FLOP.match(cell):
            last = driver[net]
            break
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            sys.exit(f"{port} is reached through {cell} {name}, not a buffer or an inverter")
        net = pins.get("A")
    if last is None:
        sys.exit(f"no scan flop found behind {port}")
    if inverted:
        sys.exit(f"{port} takes the inverse of its last flop")

    cell, name, pins, _ = instances[last]
    shift_input = pins["SCD"]
    start, end = instances[output][3]
    body = text[start:end]
    edited = PIN.sub(lambda m: f".A({shift_input})" if m.group(1) == "A" else m.group(0), body)
    with open(args.output, "w") as out:
        out.write(text[:start] + edited + text[end:])
    print(f"{port} now taken from {shift_input.strip()}, the shift input of {name.strip()}, "
          f"which leaves that flop out of chain {args.chain}")


if __name__ == "__main__":
    main()

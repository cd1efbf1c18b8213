#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    paths = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                if current is not None:
                    sys.exit(f"{path}:{number}: a path starts before the last one ended")
                current = {"start": line.split()[1], "end": None, "group": None, "stages": [],
                           "launched": False, "arrived": False, "line": number}
                continue
            if current is None:
                if line.strip():
                    sys.exit(f"{path}:{number}: a line outside any path: {line.rstrip()}")
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line:
                current["arrived"] = True
            elif (match := SLACK.match(line)):
                if current["end"] is None or not current["arrived"]:
                    sys.exit(f"{path}:{current['line']}: a path without an endpoint or arrival")
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = None
            elif not current["arrived"] and (match := POINT.match(line)):
                delay, pin, cell = float(match.group(2)), match.group(5), match.group(6)
                if not current["launched"]:
                    # The launch clock's tree ends at the startpoint's clock pin.
                    if pin == current["start"] or pin.startswith(current["start"] + "/"):
                        current["launched"] = True
                    continue
                current["stages"].append((delay, pin, cell))
    if current is not None:
        sys.exit(f"{path}: the last path has no slack line")
    if not paths:
        sys.exit(f"{path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--stages", type=int, default=3)
    arguments = parser.parse_args()
    paths = sorted(parse(arguments.report), key=lambda path: path["slack"])
    for path in paths[:arguments.count]:
        print(f"{path['slack']:+.3f} ns  {path['start']} -> {path['end']} ({path['group']})")
        stages = sorted(path["stages"], reverse=True)[:arguments.stages]
        total = sum(stage[0] for stage in path["stages"])
        shown = ", ".join(f"{pin} {cell.replace('sky130_fd_sc_hd__', '')} {delay:.3f}" for delay, pin, cell in stages)
        print(f"    {len(path['stages'])} stages, {total:.3f} ns; largest: {shown}")


if __name__ == "__main__":
    main()

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    args = parser.parse_args()

    path = os.path.join(args.folder, "report.json")
    report = {}
    if os.path.isfile(path):
        report = json.load(open(path))
    verdict = report.get("verdict", "no report")
    print(f"verdict {verdict}, exit {args.status}, {args.seconds} s")
    if report.get("why"):
        print(f"why: {report['why']}")

    counted = report.get("counted", {})
    comparison = report.get("comparison", {})
    if comparison:
        stores = counted.get("stores", ["?", "?"])
        print(f"compare points {comparison.get('compare_points_compared')} of "
              f"{comparison.get('compare_points_comparable')}, outputs {counted.get('outputs_compared')}, "
              f"macro pins {counted.get('box_pins_compared')}, registers {stores[0]} in the RTL "
              f"and {stores[1]} in the netlist, differences {comparison.get('differences_found')}")
    for difference in comparison.get("differences", [])[:8]:
        print(f"difference at {difference.get('golden')} (netlist {difference.get('candidate')}), "
              f"frame {difference.get('frames')}")
    for assumption in report.get("assumes", []):
        print(f"assumed: {assumption}")

    # An undecided or refused job fails like a difference.
    passed = args.status == 0 and verdict == "EQUIVALENT"
    print("EQUIVALENCE PASS" if passed else "EQUIVALENCE FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

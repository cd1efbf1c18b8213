import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    args = parser.parse_args()

    path = os.path.join(args.folder, "report.json")
    report = json.load(open(path)) if os.path.isfile(path) else {}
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
              f"box pins {counted.get('box_pins_compared')}, registers {stores[0]} in the RTL "
              f"and {stores[1]} in the mutant")

    # With black boxes the checker marks no trace complete, and a difference
    # may then rest on registers paired by name alone, in a state that no run
    # from the reset need reach.
    differences = comparison.get("differences", [])
    traced = any(difference.get("witness_complete") for difference in differences)
    for difference in differences[:4]:
        trace = "with a trace" if difference.get("witness_complete") else "no complete trace"
        print(f"difference at {difference.get('golden')}, frame {difference.get('frames')}, {trace}")
    for assumption in report.get("assumes", []):
        print(f"assumed: {assumption}")

    if args.status == 0 and verdict == "EQUIVALENT":
        print(f"MUTANT PROOF PASS {args.name}: equivalent")
        sys.exit(0)
    if args.status == 1 and verdict == "NOT-EQUIVALENT":
        how = "with a trace" if traced else "by the pairing of registers, with no complete trace"
        print(f"MUTANT PROOF FAIL {args.name}: not equivalent {how}")
    elif args.status == 2 and verdict == "INCONCLUSIVE":
        print(f"MUTANT PROOF FAIL {args.name}: undecided")
    else:
        print(f"MUTANT PROOF FAIL {args.name}: the check did not run to a verdict")
    sys.exit(1)


if __name__ == "__main__":
    main()

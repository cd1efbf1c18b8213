import argparse
import json
import os
import re
import shutil
import string
import sys


def remove_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The removed outputs stay as nets, since their drivers stay.
    body_start = header.start(1) + len(kept)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\b(\s*(?:wire\b)?\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"no output declaration of {port} in {top}")
        wire = re.compile(r"^\s*wire\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda m: m.group(1) + "wire " + re.sub(r"^\s*wire\b\s*", "", m.group(2)) + port + ";",
                                   body, count=1)
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--template", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    if not os.path.isfile(args.netlist):
        sys.exit(f"no netlist {args.netlist}")
    missing = [library for library in args.library if not os.path.isfile(library)]
    if missing or not args.library:
        sys.exit(f"missing libraries: {' '.join(missing) or 'none given'}")

    # The job refuses links and inputs beside it, so the folder is the real
    # path and every input lies one folder below it.
    folder = os.path.realpath(args.folder)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs)
    names = []
    for library in args.library:
        name = os.path.basename(library)
        shutil.copyfile(os.path.realpath(library), os.path.join(inputs, name))
        names.append(f"'inputs/{name}'")

    netlist = open(args.netlist).read()
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        out.write(remove_ports(netlist, top, args.remove_port))

    constants = []
    for item in args.constant:
        port, value = item.split("=")
        constants.append(f"{port}: {value}")
    job = string.Template(open(args.template).read()).substitute(
        top=top,
        libraries=", ".join(names),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        constants=", ".join(constants),
        threads=args.threads,
        budget=args.budget,
    )
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write(job)
    print(f"netlist {args.netlist} against the RTL, top {top}, clocks {' '.join(clocks)}, "
          f"held {' '.join(args.constant) or 'nothing'}, outputs left out {' '.join(args.remove_port) or 'none'}")
    print(f"job in {folder}")


if __name__ == "__main__":
    main()

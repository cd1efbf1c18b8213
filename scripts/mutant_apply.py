import argparse
import os
import re
import shutil
import sys


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(?:/(.*?)/\s+)?s(.)(.*)$", line)
        if match is None:
            sys.exit(f"{path}:{number}: expected FILE [/ANCHOR/] s/PATTERN/REPLACEMENT/")
        name, anchor, delimiter, rest = match.groups()
        parts = rest.split(delimiter)
        if len(parts) != 3 or parts[2]:
            sys.exit(f"{path}:{number}: expected FILE [/ANCHOR/] s{delimiter}PATTERN{delimiter}REPLACEMENT{delimiter}")
        rules.append((number, name, anchor, parts[0], parts[1]))
    if not rules:
        sys.exit(f"{path}: no rule")
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    rules = [(path, rule) for path in args.rules for rule in read_rules(path)]

    if os.path.isdir(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    copies = {}
    for source in args.sources:
        copy = os.path.join(args.output, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies[source] = copy

    # Each rule acts on exactly one line, so that a rule which an RTL edit has
    # moved away from its line stops the run instead of proving the RTL. An
    # anchor narrows a rule to the first match after the one line that the
    # anchor matches, such as an instance's header.
    for path, (number, name, anchor, pattern, replacement) in rules:
        if name not in copies:
            sys.exit(f"{path}:{number}: {name} is not among the sources")
        lines = open(copies[name]).read().split("\n")
        first = 0
        if anchor is not None:
            anchors = [index for index, line in enumerate(lines) if re.search(anchor, line)]
            if len(anchors) != 1:
                sys.exit(f"{path}:{number}: the anchor matches {len(anchors)} lines of {name}, not one")
            first = anchors[0] + 1
        expression = re.compile(pattern)
        hits = [index for index, line in enumerate(lines) if index >= first and expression.search(line)]
        if anchor is not None:
            hits = hits[:1]
        if len(hits) != 1:
            sys.exit(f"{path}:{number}: the pattern matches {len(hits)} lines of {name}, not one")
        index = hits[0]
        changed = expression.sub(replacement.replace("\\n", "\n"), lines[index], count=1)
        if changed == lines[index]:
            sys.exit(f"{path}:{number}: the rule leaves line {index + 1} of {name} as it was")
        print(f"{name}:{index + 1}: {lines[index].strip()}")
        print(f"{' ' * len(name)}  -> {' / '.join(part.strip() for part in changed.split(chr(10)))}")
        lines[index] = changed
        with open(copies[name], "w") as out:
            out.write("\n".join(lines))

    # The copies keep the order of the sources.
    with open(os.path.join(args.output, "files.txt"), "w") as out:
        out.write("\n".join(copies[source] for source in args.sources) + "\n")


if __name__ == "__main__":
    main()

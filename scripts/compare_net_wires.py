"""Compares the entries of named nets, connections and routes, in two DEF files."""

import argparse
import sys


def net_entries(path, names):
    entries = {}
    inside = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else None
                if current:
                    entries[current] = []
            if current:
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()

    before = net_entries(args.before, set(args.nets))
    after = net_entries(args.after, set(args.nets))
    failed = 0
    for name in args.nets:
        if name not in before or name not in after:
            print(f"FAIL: net {name} is missing from {args.before if name not in before else args.after}")
            failed += 1
            continue
        segments = sum(1 for line in before[name] if "ROUTED" in line or line.lstrip().startswith("NEW "))
        if before[name] == after[name]:
            print(f"PASS: net {name} is unchanged, {len(before[name])} lines and {segments} wire and via segments")
            continue
        differing = [index for index, (first, second) in enumerate(zip(before[name], after[name])) if first != second]
        first = differing[0] if differing else min(len(before[name]), len(after[name]))
        print(f"FAIL: net {name} differs from line {first + 1} of its entry ({len(before[name])} lines before, {len(after[name])} after)")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

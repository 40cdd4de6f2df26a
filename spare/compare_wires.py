#!/usr/bin/env python3
"""Compare the wiring of every net between two dumps of spare/wires.tcl.

Every net of the first dump must be in the second with the same wiring, line for line. Nets that only the second
has must be the new nets named in --new (the tie nets), each of them routed. Anything else, an empty or unreadable
dump included, fails with exit status 1.
"""
import argparse
import sys


def read_dump(path):
    nets = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            line = line.rstrip("\n")
            if "\t" not in line:
                raise SystemExit(f"compare wires: {path}:{number}: no tab after the net's name")
            name, wiring = line.split("\t", 1)
            if not name or name in nets:
                raise SystemExit(f"compare wires: {path}:{number}: empty or repeated net name {name!r}")
            nets[name] = wiring
    if not nets:
        raise SystemExit(f"compare wires: {path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="dump of the start database")
    parser.add_argument("--after", required=True, help="dump of the database after the stage")
    parser.add_argument("--new", required=True, help="file with the names of the nets that the stage adds, one a line")
    args = parser.parse_args()

    before = read_dump(args.before)
    after = read_dump(args.after)
    with open(args.new) as names:
        new = [name.strip() for name in names if name.strip()]

    missing = sorted(name for name in before if name not in after)
    changed = sorted(name for name in before if name in after and after[name] != before[name])
    added = sorted(name for name in after if name not in before)
    unexpected = sorted(set(added) - set(new))
    absent = sorted(set(new) - set(added))
    unrouted = sorted(name for name in new if name in after and not after[name].startswith("path "))

    print(f"compare wires: {len(before)} nets before, {len(after)} after; {len(changed)} changed, "
          f"{len(missing)} missing, {len(added)} added ({len(new)} expected), {len(unrouted)} new nets unrouted")
    for label, names in (("changed", changed), ("missing", missing), ("added but not expected", unexpected),
                         ("expected but not added", absent), ("new but unrouted", unrouted)):
        for name in names[:20]:
            print(f"compare wires: {label}: {name}")
        if len(names) > 20:
            print(f"compare wires: {label}: {len(names) - 20} more")
    if missing or changed or unexpected or absent or unrouted:
        print("COMPARE WIRES FAIL")
        return 1
    print("COMPARE WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

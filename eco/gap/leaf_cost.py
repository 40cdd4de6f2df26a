#!/usr/bin/env python3
"""Compare clock arrival and slew at the sinks of the leaves that gained a spare flop (eco/gap/leaf_cost.tcl)."""
import argparse
import sys


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise SystemExit(f"leaf cost: {path}:{number}: four fields expected")
            table[(words[0], words[1])] = (float(words[2]), float(words[3]))
    if not table:
        raise SystemExit(f"leaf cost: {path} holds no sink")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    before = read_table(args.before)
    after = read_table(args.after)
    lost = sorted(set(before) - set(after))
    if lost:
        print(f"leaf cost: sinks of release 1.5 missing in release 1.6: {lost}")
        return 1
    for leaf in sorted({net for net, _ in after}):
        old = [key for key in before if key[0] == leaf]
        new = [key for key in after if key[0] == leaf and key not in before]
        if not old or len(new) != 1:
            print(f"leaf cost: {leaf}: {len(old)} sinks before and {len(new)} new sinks, one expected")
            return 1
        shifts = [1000 * (after[key][0] - before[key][0]) for key in old]
        slews = [1000 * (after[key][1] - before[key][1]) for key in old]
        mean = sum(after[key][0] for key in old) / len(old)
        added = after[new[0]]
        print(f"leaf cost: {args.corner} {leaf}: {len(old)} sinks, arrival change {min(shifts):+.1f} to "
              f"{max(shifts):+.1f} ps, slew change {min(slews):+.1f} to {max(slews):+.1f} ps; new sink "
              f"{new[0][1]} at {added[0]:.4f} ns ({1000 * (added[0] - mean):+.1f} ps from the old sinks' mean), "
              f"slew {1000 * added[1]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the wiring of every net between release 1.5 and release 1.6 (dumps of spare/wires.tcl).

Every net of the first dump must be in the second. Its wiring may differ only if the ECO stage lists it in
--changed. The nets that only the second dump has must be the mapping's new nets, each of them routed. Anything
else, an empty or unreadable dump or list included, fails with exit status 1.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "spare"))
from compare_wires import read_dump  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="dump of release 1.5's final database")
    parser.add_argument("--after", required=True, help="dump of release 1.6's final database")
    parser.add_argument("--changed", required=True, help="nets that the ECO stage rerouted or unwired, one a line")
    parser.add_argument("--new", required=True, help="the spare mapping (eco/gap/mapping.json), for its new nets")
    args = parser.parse_args()

    before = read_dump(args.before)
    after = read_dump(args.after)
    with open(args.changed) as names:
        listed = {name.strip() for name in names if name.strip()}
    with open(args.new) as mapping:
        new = set(json.load(mapping)["new_nets"])
    if not listed or not new:
        print("compare changed: the list of changed nets or of new nets is empty")
        return 1

    missing = sorted(name for name in before if name not in after)
    changed = sorted(name for name in before if name in after and after[name] != before[name])
    unlisted = sorted(set(changed) - listed)
    added = sorted(name for name in after if name not in before)
    unexpected = sorted(set(added) - new)
    absent = sorted(new - set(added))
    unrouted = sorted(name for name in new if name in after and not after[name].startswith("path "))
    unknown = sorted(name for name in listed - new if name not in before)
    kept = sorted(name for name in listed if name in before and name in after and after[name] == before[name])

    print(f"compare changed: {len(before)} nets before, {len(after)} after; {len(changed)} changed "
          f"({len(listed - new)} existing nets listed), {len(missing)} missing, {len(added)} added "
          f"({len(new)} expected), {len(unrouted)} new nets unrouted")
    for name in changed:
        print(f"compare changed: changed as listed: {name}" if name in listed else f"compare changed: changed: {name}")
    for label, names in (("missing", missing), ("changed but not listed", unlisted),
                         ("added but not expected", unexpected), ("expected but not added", absent),
                         ("new but unrouted", unrouted), ("listed but in neither dump", unknown),
                         ("listed but unchanged", kept)):
        for name in names[:20]:
            print(f"compare changed: {label}: {name}")
        if len(names) > 20:
            print(f"compare changed: {label}: {len(names) - 20} more")
    if missing or unlisted or unexpected or absent or unrouted or unknown:
        print("COMPARE CHANGED FAIL")
        return 1
    print("COMPARE CHANGED PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

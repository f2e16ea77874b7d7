#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Pin shapes of two block LEF views compared
# ============================================================================

import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        body = match.group(2)
        kept = [line.strip() for line in body.splitlines()
                if not line.strip().startswith("ANTENNA")]
        found[match.group(1)] = "\n".join(kept)
    if not found:
        raise SystemExit(f"lef_pins: no PIN in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF views, antenna figures aside.")
    parser.add_argument("earlier")
    parser.add_argument("later")
    args = parser.parse_args()

    earlier = pins(args.earlier)
    later = pins(args.later)
    missing = sorted(set(earlier) - set(later))
    added = sorted(set(later) - set(earlier))
    changed = sorted(name for name in set(earlier) & set(later) if earlier[name] != later[name])
    for name in missing:
        print(f"missing {name}")
    for name in added:
        print(f"added   {name}")
    for name in changed:
        print(f"changed {name}")
    same = len(earlier) - len(missing) - len(changed)
    print(f"lef_pins: {same} of {len(earlier)} pins the same in direction, use, layer and shape")
    return 1 if missing or added or changed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_density.py
# Density markers of the kit's deck against the chip's duties
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

# TopMetal2 carries no shape of the block; the chip's rails and fill bring it
# to its density (integration notes, section 7)
CHIP_RULES = {"TM2.c"}


def main():
    parser = argparse.ArgumentParser(description="Fail on any density marker that the block itself must clear")
    parser.add_argument("report", help="lyrdb of the kit's density deck")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL  density report unreadable: {error}")
    if root.find("categories") is None or root.find("items") is None:
        sys.exit("FAIL  density report has no categories or items")

    rules = [category.findtext("name") for category in root.find("categories").iter("category")]
    if not rules:
        sys.exit("FAIL  density report lists no rule")

    counts = {}
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

    for rule in sorted(counts):
        status = "chip " if rule in CHIP_RULES else "FAIL "
        print(f"{status} {rule}: {counts[rule]} marker(s)")
    missed = sorted(rule for rule in counts if rule not in CHIP_RULES)
    print(f"{len(rules)} rule categories in the report, {sum(counts.values())} markers, "
          f"{len(missed)} rules missed by the block")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

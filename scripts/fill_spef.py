#!/usr/bin/env python3
# ============================================================================
# fill_spef.py
# Routed SPEF with the floating fill's capacitance added
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

FILL_PREFIX = "fill_"
CAP_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(?:(\S+)\s+)?([-+0-9.eE]+)\s*$")


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_spef(path):
    """Name map, and for every net its total and its capacitor lines."""
    names = {}
    nets = {}
    with open(path) as spef:
        lines = spef.read().split("\n")

    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        index += 1
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.strip():
            break
        index += 1

    net = None
    section = None
    for number, line in enumerate(lines[index:], start=index + 1):
        if line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1])
            nets[net] = {"total": float(words[2]), "caps": []}
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "cap" and line.strip():
            match = CAP_LINE.match(line)
            if not match:
                raise SpefError(f"{path}:{number}: unreadable capacitor line: {line}")
            _, first, second, value = match.groups()
            nets[net]["caps"].append((first, second, float(value)))
    if not nets:
        raise SpefError(f"{path}: no net")
    return names, nets


def node_net(node, names, owners):
    """Net of a node: *N:K is an inner node of net *N, a bare name a port,
    and *I:PIN a cell pin, found through the nets whose lists hold it."""
    if node in owners:
        return owners[node]
    head = node.split(":")[0]
    if not node.startswith("*"):
        return head
    return names.get(head)


# ----------------------------------------------------------------------------
# Share of the grounded capacitance that floating fill keeps
# ----------------------------------------------------------------------------

def floating_share(path):
    # A floating piece F couples to signal net S by C(S,F) and to all else by
    # C(F) - C(S,F), so S sees the two in series. Couplings to other pieces
    # count as ground, which errs towards a larger share.
    names, nets = read_spef(path)
    owners = {}
    for net, data in nets.items():
        for first, _, _ in data["caps"]:
            owners.setdefault(first, net)

    grounded = 0.0
    floating = 0.0
    pieces = 0
    for net, data in nets.items():
        if not net.startswith(FILL_PREFIX):
            continue
        pieces += 1
        total = data["total"]
        couplings = defaultdict(float)
        for _, second, value in data["caps"]:
            if second is None:
                continue
            other = node_net(second, names, owners)
            if other is None:
                raise SpefError(f"{path}: node {second} of no known net")
            if not other.startswith(FILL_PREFIX):
                couplings[other] += value
        for value in couplings.values():
            grounded += value
            floating += value * (total - value) / total
    if pieces == 0 or grounded == 0.0:
        raise SpefError(f"{path}: no fill net with a coupling to a signal net")
    return floating / grounded, pieces, grounded


# ----------------------------------------------------------------------------
# Scaled SPEF
# ----------------------------------------------------------------------------

def scale_spef(without_path, with_path, share, scale_path, out_path):
    _, without = read_spef(without_path)
    _, grounded = read_spef(with_path)
    missing = sorted(set(without) ^ set(grounded))
    if missing:
        raise SpefError(f"{len(missing)} nets in only one of the two extractions, first {missing[0]}")
    _, scaled = read_spef(scale_path)
    missing = sorted(set(scaled) - set(without))
    if missing:
        raise SpefError(f"{len(missing)} nets of {scale_path} not in the extractions, first {missing[0]}")

    # Another extractor may leave out nets that join nothing but a port
    # (pix_tdata[14] and others), so only nets of the scaled SPEF must match
    left_out = sorted(set(without) - set(scaled))
    if left_out:
        print(f"fill_spef: {len(left_out)} nets of the extractions are not in {scale_path}, first {left_out[0]}")

    factors = {}
    for net, data in without.items():
        if data["total"] > 0.0:
            factors[net] = 1.0 + share * (grounded[net]["total"] / data["total"] - 1.0)
        else:
            factors[net] = 1.0

    # Every capacitor of a net, coupling or ground, scales by the net's factor
    names = {}
    net = None
    section = None
    with open(scale_path) as source, open(out_path, "w") as out:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif in_map and line.strip():
                in_map = False

            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                words[2] = f"{float(words[2]) * factors[net]:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factors[net]:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)

    before = sum(data["total"] for data in scaled.values())
    after = sum(data["total"] * factors[net] for net, data in scaled.items())
    ordered = sorted(factors.values())
    return before, after, ordered


def main():
    parser = argparse.ArgumentParser(description="Scale each net of a routed SPEF for floating metal fill.")
    parser.add_argument("--without", required=True, help="extraction without fill")
    parser.add_argument("--with", dest="grounded", required=True, help="extraction with the fill grounded")
    parser.add_argument("--sample", help="extraction with a window of fill pieces as nets of their own")
    parser.add_argument("--share", type=float, help="share of the grounded increase, in place of --sample")
    parser.add_argument("--scale", help="SPEF to scale, by default the one of --without")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.share is None:
            if not args.sample:
                print("fill_spef: FAIL: give --sample or --share")
                return 1
            share, pieces, coupled = floating_share(args.sample)
            print(f"fill_spef: {pieces} sampled pieces couple {coupled * 1000:.1f} fF to signal nets; "
                  f"floating they keep {share:.3f} of it")
        else:
            share = args.share
        before, after, ordered = scale_spef(args.without, args.grounded, share, args.scale or args.without, args.out)
    except (OSError, SpefError) as error:
        print(f"fill_spef: FAIL: {error}")
        return 1

    def quantile(q):
        return ordered[min(len(ordered) - 1, int(q * len(ordered)))]

    print(f"fill_spef: share {share:.3f}; net capacitance {before:.1f} pF without fill, {after:.1f} pF with it "
          f"(+{100 * (after / before - 1):.1f}%)")
    print(f"fill_spef: factor per net: median {quantile(0.5):.3f}, 90% {quantile(0.9):.3f}, "
          f"99% {quantile(0.99):.3f}, largest {ordered[-1]:.3f}")
    print(f"fill_spef: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

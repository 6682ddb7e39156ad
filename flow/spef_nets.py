#!/usr/bin/env python3
"""Trunk nets of a SPEF

Without --into, copies a SPEF with only the nets whose names match a pattern. With --into, copies the SPEF named
there with each matching net's block taken from the source instead, so that one file holds every net.
"""
import argparse
import re
import sys


def split_spef(path):
    """Header text and the list of (net name, block text) of a SPEF"""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n*D_NET")
    if start < 0:
        sys.exit(f"spef_nets: no *D_NET in {path}")
    header, body = text[:start + 1], text[start + 1:]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", header, re.M))
    blocks = []
    for block in re.split(r"(?m)^(?=\*D_NET )", body):
        if not block.startswith("*D_NET"):
            continue
        key = block.split()[1]
        blocks.append((names.get(key, key), block))
    return header, names, blocks


def main():
    parser = argparse.ArgumentParser(description="Copy the nets of a SPEF whose names match a pattern")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--into", help="SPEF whose matching nets are replaced by the source's")
    args = parser.parse_args()
    pattern = re.compile(args.pattern)

    header, names, blocks = split_spef(args.source)
    kept = {name: block for name, block in blocks if pattern.fullmatch(name)}
    if not kept:
        sys.exit(f"spef_nets: no net of {args.source} matches {args.pattern}")

    if args.into is None:
        with open(args.target, "w") as handle:
            handle.write(header + "".join(kept.values()))
        print(f"spef_nets: {len(kept)} nets written to {args.target}")
        return

    # Net names are written out in both files, since the blocks move between them without their name maps
    into_header, into_names, into_blocks = split_spef(args.into)
    if names or into_names:
        sys.exit("spef_nets: a name map is present, so blocks cannot move between the files")
    replaced = set()
    out = []
    for name, block in into_blocks:
        if pattern.fullmatch(name):
            if name not in kept:
                sys.exit(f"spef_nets: {name} of {args.into} is missing from {args.source}")
            out.append(kept[name])
            replaced.add(name)
        else:
            out.append(block)
    missing = sorted(set(kept) - replaced)
    if missing:
        sys.exit(f"spef_nets: {len(missing)} nets of {args.source} are missing from {args.into}: {missing[:5]}")
    with open(args.target, "w") as handle:
        handle.write(into_header + "".join(out))
    print(f"spef_nets: {len(replaced)} of {len(out)} nets taken from {args.source} into {args.target}")


if __name__ == "__main__":
    main()

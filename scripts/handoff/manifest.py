#!/usr/bin/env python3
"""Generates the hand-off manifest: every file of the hand-off folder with its size, SHA-256 and the commit."""

import argparse
import hashlib
import os
import re
import sys

TILE_CHAINS = 4
TOP_CHAINS = 32

# Views that the hand-off must hold, by level
EXPECTED = {
    "road_tile": [
        "road_tile.gds",
        "road_tile.lef",
        "road_tile_slow.lib",
        "road_tile_typical.lib",
        "road_tile_fast.lib",
        "road_tile.v",
        "road_tile.spef",
        "road_tile.sdc",
        "constraints/road_tile/func.sdc",
        "constraints/road_tile/shift.sdc",
        "constraints/road_tile/capture.sdc",
        "road_tile.chains",
    ],
    "road_matcher": [
        "road_matcher.gds",
        "road_matcher.lef",
        "road_matcher_slow.lib",
        "road_matcher_typical.lib",
        "road_matcher_fast.lib",
        "road_matcher.v",
        "road_matcher.spef",
        "road_matcher.sdc",
        "constraints/road_matcher/func.sdc",
        "constraints/road_matcher/shift.sdc",
        "constraints/road_matcher/capture.sdc",
        "constraints/road_matcher/bist.sdc",
        "road_matcher.chains",
    ],
}

CHAIN_COUNTS = {"road_tile/road_tile.chains": TILE_CHAINS, "road_matcher/road_matcher.chains": TOP_CHAINS}

HEADER = """\
# Hand-off manifest of road_matcher and its tile road_tile
# Written by scripts/handoff/manifest.py (make handoff). Do not edit.
# commit {commit}
#
# Parasitics: one extraction corner a level, the flow's own (OpenRCX with the
# platform's rules, written once as 6_final.spef). Sign-off extracts its own.
# The mode SDC files source each other by paths relative to their level's
# folder, so they are read from there.{external}
#
# bytes        sha256                                                            file
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Files that an SDC sources, in the order it names them
def sourced(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)", line)
            if match:
                found.append(match.group(1))
    return found


# A chain description must hold every chain, each with its length and end
def chain_problems(path, count):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"length": None, "end": False}
            elif words[0] == "length" and current is not None:
                chains[current]["length"] = int(words[1])
            elif words[0] == "end" and current is not None:
                chains[current]["end"] = True
                current = None
    problems = []
    for chain in range(count):
        entry = chains.get(chain)
        if entry is None:
            problems.append(f"chain {chain} is missing")
        elif not entry["length"] or not entry["end"]:
            problems.append(f"chain {chain} has no length or no end")
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        problems.append(f"chains {extra} are not expected")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder, such as build/handoff")
    parser.add_argument("--commit", required=True, help="git commit of the views, 40 hex digits, -dirty if changed")
    parser.add_argument("--out", help="manifest file (default: HANDOFF/MANIFEST.txt)")
    args = parser.parse_args()

    out = args.out or os.path.join(args.handoff, "MANIFEST.txt")
    failures = []

    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", args.commit):
        failures.append(f"commit '{args.commit}' is not a full git hash")
    if not os.path.isdir(args.handoff):
        print(f"manifest: FAIL  no hand-off folder {args.handoff}")
        return 1

    # Expected views, and whatever their SDC files source
    external = []
    for level, names in EXPECTED.items():
        queue = list(names)
        seen = set()
        while queue:
            name = queue.pop(0)
            if name in seen:
                continue
            seen.add(name)
            path = os.path.join(args.handoff, level, name)
            if not os.path.isfile(path):
                failures.append(f"{level}/{name} is missing")
                continue
            if os.path.getsize(path) == 0:
                failures.append(f"{level}/{name} is empty")
                continue
            if name.endswith(".sdc") and name.startswith("constraints/"):
                for target in sourced(path):
                    if os.path.isabs(target):
                        if target not in external:
                            external.append(target)
                    else:
                        queue.append(target)
            if f"{level}/{name}" in CHAIN_COUNTS:
                for problem in chain_problems(path, CHAIN_COUNTS[f"{level}/{name}"]):
                    failures.append(f"{level}/{name}: {problem}")

    # Every file of the folder, the manifest itself aside
    entries = []
    for root, folders, files in os.walk(args.handoff):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(out):
                continue
            relative = os.path.relpath(path, args.handoff)
            entries.append((os.path.getsize(path), sha256(path), relative))

    note = ""
    if external:
        note = "\n# They also source files outside the hand-off, which the reader must provide:\n" + "\n".join(
            f"#   {target}" for target in external
        )
    with open(out, "w") as handle:
        handle.write(HEADER.format(commit=args.commit, external=note))
        for size, digest, relative in entries:
            handle.write(f"{size:>12}  {digest}  {relative}\n")
        if failures:
            handle.write("#\n# INCOMPLETE: this hand-off misses expected views\n")
            for failure in failures:
                handle.write(f"#   {failure}\n")

    print(f"manifest: {len(entries)} files listed in {out}")
    for failure in failures:
        print(f"manifest: FAIL  {failure}")
    if failures:
        return 1
    print("manifest: PASS  every expected view is present")
    return 0


if __name__ == "__main__":
    sys.exit(main())

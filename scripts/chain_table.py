#!/usr/bin/env python3
"""Chain tables of doc/test.rst from the scan chain descriptions"""

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RTL = ROOT / "rtl/top/road_matcher.sv"
TILE_RTL = ROOT / "rtl/tile/road_tile.sv"
TOP_CHAINS = 32
TILE_CHAINS = 4
SHIFT_MHZ = 100
LENGTH_PCT = 2

# Units under 8% of a segment's flops go unnamed. At 10%, tile chain 2
# would lose window_calc, which holds 9.5% of it.
MAIN_UNIT_SHARE = 0.08

HEADER_KEYS = ("scan_in", "scan_out", "length", "lockups", "inversions")
COUNT_KEYS = ("length", "lockups", "inversions")

INSTANCE = re.compile(
    r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?\b(u_\w+)\s*\(")


class ParseError(Exception):
    pass


# Description files
def read_element(words, where):
    kind = words[1] if len(words) > 1 else ""
    if kind in ("flop", "lockup") and len(words) == 5:
        position = words[0]
        if (kind == "flop" and not position.isdigit()) or (kind == "lockup" and position != "-"):
            raise ParseError(f"{where}: bad position {position!r} for a {kind}")
        return {"kind": kind, "position": position, "name": words[2]}
    if kind == "block" and len(words) == 6 and words[4] == "chain" and words[5].isdigit():
        match = re.fullmatch(r"(\d+)-(\d+)", words[0])
        if not match or int(match.group(2)) < int(match.group(1)):
            raise ParseError(f"{where}: bad position range {words[0]!r}")
        return {"kind": kind, "first": int(match.group(1)), "last": int(match.group(2)),
                "name": words[2], "block_chain": int(words[5])}
    raise ParseError(f"{where}: unknown line {' '.join(words)!r}")


def check_chain(chain, where):
    missing = [key for key in HEADER_KEYS if key not in chain]
    if missing:
        raise ParseError(f"{where}: chain {chain['chain']} has no {', '.join(missing)}")

    flops = [item for item in chain["elements"] if item["kind"] == "flop"]
    blocks = [item for item in chain["elements"] if item["kind"] == "block"]
    lockups = [item for item in chain["elements"] if item["kind"] == "lockup"]
    held = len(flops) + sum(block["last"] - block["first"] + 1 for block in blocks)
    if held != chain["length"]:
        raise ParseError(f"{where}: chain {chain['chain']} has length {chain['length']}, "
                         f"but its elements hold {held} flops")
    if len(lockups) != chain["lockups"]:
        raise ParseError(f"{where}: chain {chain['chain']} has {chain['lockups']} lockups, "
                         f"but {len(lockups)} lockup elements")

    count = 0
    for item in chain["elements"]:
        if item["kind"] == "flop":
            if int(item["position"]) != count + 1:
                raise ParseError(f"{where}: chain {chain['chain']} has flop {item['name']} "
                                 f"at position {item['position']}, after {count}")
            count += 1
        elif item["kind"] == "block":
            if item["first"] != count + 1:
                raise ParseError(f"{where}: chain {chain['chain']} enters {item['name']} "
                                 f"at position {item['first']}, after {count}")
            count = item["last"]


def read_chains(path, expected):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise ParseError(f"{path}: not a text file")

    chains = []
    chain = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "chain":
            if chain is not None:
                raise ParseError(f"{where}: chain {chain['chain']} has no end")
            if len(words) != 2 or words[1] != str(len(chains)):
                raise ParseError(f"{where}: expected 'chain {len(chains)}', found {line.strip()!r}")
            chain = {"chain": len(chains), "elements": []}
        elif chain is None:
            raise ParseError(f"{where}: {line.strip()!r} outside a chain")
        elif key in HEADER_KEYS:
            if len(words) != 2 or key in chain or chain["elements"]:
                raise ParseError(f"{where}: unexpected {line.strip()!r}")
            value = words[1]
            if key in COUNT_KEYS:
                if not value.isdigit():
                    raise ParseError(f"{where}: {key} {value!r} is not a count")
                value = int(value)
            chain[key] = value
        elif key == "end":
            if len(words) != 1:
                raise ParseError(f"{where}: unknown line {line.strip()!r}")
            check_chain(chain, where)
            chains.append(chain)
            chain = None
        else:
            chain["elements"].append(read_element(words, where))

    if chain is not None:
        raise ParseError(f"{path}: chain {chain['chain']} has no end")
    if len(chains) != expected:
        raise ParseError(f"{path}: {len(chains)} chains, expected {expected}")
    return chains


# Units
def instance_modules(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    return {instance: module for module, instance in INSTANCE.findall(text)}


def unit(name, modules):
    instance = re.split(r"[/.]", name, maxsplit=1)[0]
    if not instance.startswith("u_"):
        return "glue"
    return modules.get(instance) or re.sub(r"(_\d+|\\?\[\d+\\?\])+$", "", instance[2:])


def main_units(chain, modules):
    counts = collections.Counter(unit(item["name"], modules)
                                 for item in chain["elements"] if item["kind"] == "flop")
    ranked = sorted(counts.items(), key=lambda entry: (-entry[1], entry[0]))
    total = sum(counts.values())
    names = [name for name, count in ranked if count >= MAIN_UNIT_SHARE * total]
    return ", ".join(names or [name for name, _ in ranked[:1]])


def own_flops(chain):
    return sum(1 for item in chain["elements"] if item["kind"] == "flop")


# Top chains into the tiles
def tile_entries(top, tile):
    entries = {}
    for chain in top:
        blocks = [item for item in chain["elements"] if item["kind"] == "block"]
        if len(blocks) != 1:
            raise ParseError(f"top chain {chain['chain']} enters {len(blocks)} tiles, expected one")
        block = blocks[0]
        match = re.search(r"(\d+)\D*$", block["name"])
        if not match:
            raise ParseError(f"top chain {chain['chain']}: no tile number in {block['name']}")
        index = block["block_chain"]
        if index >= len(tile):
            raise ParseError(f"top chain {chain['chain']} enters {block['name']} chain {index}, "
                             f"and the tile has {len(tile)}")
        span = block["last"] - block["first"] + 1
        if span != tile[index]["length"]:
            raise ParseError(f"top chain {chain['chain']} takes {span} flops through {block['name']} "
                             f"chain {index}, which holds {tile[index]['length']}")
        entries[chain["chain"]] = (int(match.group(1)), index)

    entered = collections.Counter(entries.values())
    tiles = sorted({number for number, _ in entered})
    for number in tiles:
        for index in range(len(tile)):
            if entered[number, index] != 1:
                raise ParseError(f"tile {number} chain {index} is entered {entered[number, index]} times")
    return entries


# Output
def table(headers, rows):
    widths = [max(len(text) for text in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()
    return [rule, line(headers), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="description of road_matcher's chains (make top-chains)")
    parser.add_argument("tile", help="description of road_tile's chains (make tile-chains)")
    args = parser.parse_args()

    try:
        top = read_chains(args.top, TOP_CHAINS)
        tile = read_chains(args.tile, TILE_CHAINS)
        entries = tile_entries(top, tile)
        top_modules = instance_modules(TOP_RTL)
        tile_modules = instance_modules(TILE_RTL)
    except ParseError as error:
        sys.exit(f"chain_table: {error}")

    top_rows = [[str(chain["chain"]), chain["scan_in"], chain["scan_out"], f"{own_flops(chain):,}",
                 main_units(chain, top_modules), "{}, {}".format(*entries[chain["chain"]]),
                 f"{chain['length']:,}", f"{chain['lockups']:,}"] for chain in top]
    tile_rows = [[str(chain["chain"]), f"{chain['length']:,}", f"{chain['lockups']:,}",
                  main_units(chain, tile_modules)] for chain in tile]

    lengths = [chain["length"] for chain in top]
    longest, shortest = max(lengths), min(lengths)
    totals = (
        f"In all, the chains hold {sum(lengths):,} scan flops "
        f"({sum(map(own_flops, top)):,} of the top's own and "
        f"{sum(chain['length'] for chain in tile):,} in each tile), "
        f"{sum(chain['lockups'] for chain in top):,} lockup latches in the top and "
        f"{sum(chain['lockups'] for chain in tile):,} in each tile. The longest chain sets the "
        f"shift: a load (and the unload of the previous pattern) takes {longest:,} cycles, "
        f"{longest / SHIFT_MHZ:.2f} us at {SHIFT_MHZ} MHz. The lengths are within "
        f"{100 * (longest - shortest) / shortest:.2f}% of each other, against the "
        f"specification's {LENGTH_PCT}%.")

    output = [f".. Generated by scripts/chain_table.py from {args.top} and {args.tile}", ""]
    output += table(["chain", "in", "out", "top flops", "top segment, main units", "tile, ch.",
                     "length", "lockups"], top_rows)
    output += [""]
    output += table(["tile chain", "length", "lockups", "main units"], tile_rows)
    output += ["", textwrap.fill(totals, width=80)]
    print("\n".join(output))


if __name__ == "__main__":
    main()

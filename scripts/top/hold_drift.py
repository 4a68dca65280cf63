#!/usr/bin/env python3
"""Change of hold slack between two stages of one build, split by cause.

Reads two tables of scripts/top/hold_endpoints.tcl (an earlier stage and a
later one, same corner and mode) and prints, for the endpoints in both,
how the slack moved and how much of that came from the data path, the
capture clock and the launch clock, then the later stage's worst
endpoints with the same split. Exits with 1 if a table cannot be read or
the two share no endpoint.
"""
import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                values = {key: float(row[key]) for key in
                          ("slack_ps", "arrival_ps", "required_ps", "capture_clock_ps", "launch_clock_ps")}
            except (KeyError, ValueError) as error:
                sys.exit(f"hold_drift: {path}: unreadable line {row}: {error}")
            values["data_ps"] = values["arrival_ps"] - values["launch_clock_ps"]
            values["startpoint"] = row["startpoint"]
            rows[row["endpoint"]] = values
    return rows


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return " ".join(f"{name} {pick(q):+.1f}" for name, q in
                    (("min", 0), ("p10", 0.1), ("median", 0.5), ("p90", 0.9), ("max", 1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--worst", type=int, default=25)
    args = parser.parse_args()
    earlier, later = read(args.earlier), read(args.later)
    common = sorted(set(earlier) & set(later))
    print(f"endpoints: {len(earlier)} earlier, {len(later)} later, {len(common)} in both")
    if not common:
        sys.exit("hold_drift: the tables share no endpoint")
    for key, name in (("slack_ps", "slack"), ("data_ps", "data path"),
                      ("capture_clock_ps", "capture clock"), ("launch_clock_ps", "launch clock")):
        print(f"change of {name:13s} (ps): {quantiles([later[e][key] - earlier[e][key] for e in common])}")
    print(f"\nworst {args.worst} of the later stage (ps; change from the earlier stage in brackets)")
    print("slack (change)  data (change)  capture (change)  launch (change)  endpoint <- startpoint")
    for end in sorted(later, key=lambda e: later[e]["slack_ps"])[:args.worst]:
        row = later[end]
        before = earlier.get(end)
        change = (lambda key: f"({row[key] - before[key]:+6.1f})") if before else (lambda key: "(   new)")
        print(f"{row['slack_ps']:+6.1f} {change('slack_ps')}  {row['data_ps']:6.1f} {change('data_ps')}  "
              f"{row['capture_clock_ps']:6.1f} {change('capture_clock_ps')}  "
              f"{row['launch_clock_ps']:6.1f} {change('launch_clock_ps')}  {end} <- {row['startpoint']}")


if __name__ == "__main__":
    main()

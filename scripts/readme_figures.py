#!/usr/bin/env python3
"""Rewrites the figures block of README.md from the figure files that scripts/figures.py writes."""

import argparse
import datetime
import os
import re
import subprocess
import sys

BEGIN = "<!-- figures: begin -->"
END = "<!-- figures: end -->"
REQUIRED = ("target", "specification", "measured", "verdict", "run")
OPTIONAL = ("source", "source_date", "commit")


class BadInput(Exception):
    pass


def read_figure(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise BadInput(f"{path}: cannot read it ({error.strerror})")
    fields = {}
    figures = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "FIGURE":
            match = re.fullmatch(r"\S+ ([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?)", value)
            if not match:
                raise BadInput(f"{path}:{number}: unreadable figure '{line}'")
            figures += 1
        elif key not in REQUIRED + OPTIONAL:
            raise BadInput(f"{path}:{number}: unknown line '{line}'")
        elif key in fields:
            raise BadInput(f"{path}:{number}: '{key}' given twice")
        else:
            fields[key] = value
    missing = [key for key in REQUIRED if not fields.get(key)]
    if not figures:
        missing.insert(0, "FIGURE")
    if missing:
        raise BadInput(f"{path}: no {', '.join(missing)}")
    if fields["verdict"] not in ("pass", "miss"):
        raise BadInput(f"{path}: verdict '{fields['verdict']}' is neither pass nor miss")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    fields["date"] = f"{stamp:%Y-%m-%d %H:%M} UTC"
    return fields


def current_head():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def table(rows):
    head = None
    lines = ["| target | specification | measured | run |", "|---|---|---|---|"]
    for fields in rows:
        if "commit" in fields:
            commit = f"commit {fields['commit']}"
        else:
            head = head or current_head()
            commit = f"commit {head} (current HEAD, not recorded with the figure)"
        measured = fields["measured"] if fields["verdict"] == "pass" else f"{fields['measured']} (miss)"
        run = f"`{fields['run']}`, {commit}, {fields['date']}"
        if "source" in fields:
            run += f", from {os.path.basename(fields['source'])}"
            if "source_date" in fields:
                run += f" of {fields['source_date']}"
        cells = [fields["target"], fields["specification"], measured, run]
        lines.append("| " + " | ".join(cell.replace("|", "\\|") for cell in cells) + " |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readme", help="the README whose figures block is rewritten; without it the table is printed")
    parser.add_argument("--fail-on-miss", action="store_true", help="exit with 3 when a figure misses its specification")
    parser.add_argument("--manifest", help="a file naming one figure file a line")
    parser.add_argument("figures", nargs="*")
    args = parser.parse_args()

    paths = list(args.figures)
    if args.manifest:
        try:
            with open(args.manifest) as handle:
                paths += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"readme_figures: cannot read the manifest {args.manifest} ({error.strerror})", file=sys.stderr)
            return 1
    if not paths:
        print("readme_figures: no figure files given", file=sys.stderr)
        return 1

    # Every input is read before the README is touched.
    rows = []
    errors = []
    for path in paths:
        try:
            rows.append(read_figure(path))
        except BadInput as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"readme_figures: {error}", file=sys.stderr)
        if args.readme:
            print(f"readme_figures: {args.readme} left as it was", file=sys.stderr)
        return 1

    misses = [fields["target"] for fields in rows if fields["verdict"] == "miss"]
    if not args.readme:
        print("\n".join(table(rows)))
        return 3 if misses and args.fail_on_miss else 0

    try:
        with open(args.readme) as handle:
            text = handle.read()
    except OSError as error:
        print(f"readme_figures: cannot read {args.readme} ({error.strerror})", file=sys.stderr)
        return 1
    lines = text.split("\n")
    begins = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        print(f"readme_figures: {args.readme} needs one '{BEGIN}' line followed by one '{END}' line", file=sys.stderr)
        return 1

    lines[begins[0] + 1:ends[0]] = table(rows)
    temporary = f"{args.readme}.figures"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.readme)
    print(f"readme_figures: {len(rows)} figures written to {args.readme}"
          + (f", missing the specification: {', '.join(misses)}" if misses else ""))
    return 3 if misses and args.fail_on_miss else 0


if __name__ == "__main__":
    sys.exit(main())

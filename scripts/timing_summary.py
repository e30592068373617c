#!/usr/bin/env python3
"""Table of flat timing against each level alone, from the sessions' figures."""

import argparse
import json
import os
import sys

CHECKS = (("setup", "ss"), ("hold", "ff"))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    return figures


def read_endpoints(path):
    slacks = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                slack, name = line.split(maxsplit=1)
                name = name.strip()
                slacks[name] = min(float(slack), slacks.get(name, float("inf")))
    return slacks


def worst(figures, check, suffixes):
    values = [figures[f"{check}_wns_{suffix}"] for suffix in suffixes if f"{check}_wns_{suffix}" in figures]
    return min(values) if values else None


def cell(value, window=None):
    if value is None:
        return "-" if window is None else f">{window:+.0f}"
    return "0" if value == 0 else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="whole sign-off report of tile_column")
    args = parser.parse_args()

    partition = {}
    if os.path.exists(args.partition):
        with open(args.partition) as handle:
            partition = json.load(handle).get("figures", {})
    else:
        print(f"note: {args.partition} is missing, so the partition alone is not compared")

    header = ("mode", "check", "flat WNS", "flat TNS", "partition", "boundary", "top",
              "top alone", "partition alone")
    rows = []
    for mode in args.modes:
        for check, corner in CHECKS:
            flat_path = os.path.join(args.timing, "flat", f"{mode}_{corner}", "figures.txt")
            abstract_path = os.path.join(args.timing, "abstract", f"{mode}_{corner}", "figures.txt")
            if not os.path.exists(flat_path):
                print(f"FAIL no figures in {flat_path}")
                return 1
            flat = read_figures(flat_path)
            if f"{check}_wns" not in flat:
                print(f"FAIL no {check} figure in {flat_path}")
                return 1
            abstract = read_figures(abstract_path) if os.path.exists(abstract_path) else {}
            inside = [f"u_column{index}_internal" for index in range(4)]
            alone = partition.get(f"{check}_slack_{mode}_{corner.upper()}_ns")
            window = flat.get("window")
            rows.append((mode, f"{check} {corner.upper()}", cell(flat[f"{check}_wns"]), cell(flat[f"{check}_tns"]),
                         cell(worst(flat, check, inside), window), cell(worst(flat, check, ["boundary"]), window),
                         cell(worst(flat, check, ["top"]), window), cell(abstract.get(f"{check}_wns")),
                         cell(None if alone is None else alone * 1000.0)))

    # Endpoints at the top that both views time within the window
    shared_header = ("mode", "check", "endpoints", "mean flat - abstract", "largest loss", "endpoint")
    shared_rows = []
    for mode in args.modes:
        for check, corner in CHECKS:
            flat = read_endpoints(os.path.join(args.timing, "flat", f"{mode}_{corner}", f"endpoints_{check}.txt"))
            abstract = read_endpoints(os.path.join(args.timing, "abstract", f"{mode}_{corner}", f"endpoints_{check}.txt"))
            names = sorted(set(flat) & set(abstract))
            if not names:
                shared_rows.append((mode, f"{check} {corner.upper()}", "0", "-", "-", "-"))
                continue
            differences = {name: flat[name] - abstract[name] for name in names}
            loss = min(names, key=lambda name: differences[name])
            shared_rows.append((mode, f"{check} {corner.upper()}", str(len(names)),
                                f"{sum(differences.values()) / len(names):+.1f}", f"{differences[loss]:+.1f}", loss))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print("Worst slack in ps; partition, boundary and top are the flat paths inside a partition copy,")
    print("across its boundary and at the top alone; '>' gives the session's window where no path lies within it,")
    print("and '-' a figure that is missing.")
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print()
    print("Flat slack minus the abstract's at the top's endpoints that both time, in ps")
    widths = [max(len(str(row[column])) for row in shared_rows + [shared_header]) for column in range(len(shared_header))]
    print("  ".join(text.ljust(width) for text, width in zip(shared_header, widths)))
    for row in shared_rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

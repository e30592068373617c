#!/usr/bin/env python3
"""Input hold margin of tile_column from flat timing against the partition alone."""

import argparse
import csv
import json
import statistics
import sys
from collections import defaultdict

GROUPS = ("recon", "pred", "filter", "edge", "cfg", "status", "rst", "scan")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, copies):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if reader.fieldnames != ["port", "copy", "slack_ps", "hold_cells_ps", "endpoint"]:
                fail(f"{path}: header {reader.fieldnames} not understood")
            rows = {}
            for number, row in enumerate(reader, start=2):
                if None in row or None in row.values():
                    fail(f"{path}:{number}: line not understood")
                if row["slack_ps"] in ("untimed", "unloaded"):
                    continue
                try:
                    slack = float(row["slack_ps"])
                    cells = float(row["hold_cells_ps"])
                except ValueError:
                    fail(f"{path}:{number}: figures not understood")
                if copies and row["copy"] not in copies:
                    fail(f"{path}:{number}: copy {row['copy']} is no partition")
                rows[(row["port"], row["copy"])] = (slack, cells)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no timed input")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="table of the partition alone")
    parser.add_argument("--flat", required=True, help="table of the flat timing")
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--flow-report", required=True, help="the flow's final report of the partition")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the partition")
    parser.add_argument("--margin", type=float, required=True, help="margin the layouts were built with, ps")
    arguments = parser.parse_args()

    flow_hold = None
    try:
        with open(arguments.flow_report) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] == "hold_wns_ff_ps":
                    flow_hold = float(fields[1])
    except (OSError, ValueError) as error:
        fail(f"{arguments.flow_report}: {error}")
    if flow_hold is None:
        fail(f"{arguments.flow_report}: no hold_wns_ff_ps")
    try:
        with open(arguments.signoff) as stream:
            signoff_hold = 1000.0 * json.load(stream)["figures"]["hold_slack_func_FF_ns"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{arguments.signoff}: no hold_slack_func_FF_ns ({error})")

    alone = read_table(arguments.partition, None)
    flat = read_table(arguments.flat, arguments.copies)

    # Loss of each input: the partition's own slack against its budget, less
    # the flat slack without the top's hold cells in front of the pin
    groups = defaultdict(list)
    for (port, copy), (slack, cells) in flat.items():
        if (port, "") not in alone:
            fail(f"{port} is timed flat in {copy} but not in the partition alone")
        group = port.split("_")[0].rstrip("0123456789")
        if group not in GROUPS:
            fail(f"{port}: port group {group} unknown")
        own = alone[(port, "")][0]
        bare = slack - cells
        groups[group].append((own - bare, bare, slack, cells, port, copy))

    print(f"input hold at FF, layouts built with an input hold margin of {arguments.margin:g} ps")
    print(f"{'group':8} {'inputs':>7} {'loss max':>9} {'median':>7} {'flat min':>9} {'bare min':>9} {'top cells':>10}")
    worst = None
    for group in GROUPS:
        rows = groups.get(group)
        if not rows:
            continue
        losses = [row[0] for row in rows]
        padded = sum(1 for row in rows if row[3] > 0)
        print(f"{group:8} {len(rows):7d} {max(losses):9.1f} {statistics.median(losses):7.1f} "
              f"{min(row[2] for row in rows):9.1f} {min(row[1] for row in rows):9.1f} {padded:10d}")
        top = max(rows)
        if worst is None or top[0] > worst[0]:
            worst = top
    session_hold = min(slack for slack, _ in alone.values())
    session_offset = max(0.0, flow_hold - session_hold)
    signoff_offset = max(0.0, flow_hold - signoff_hold)
    margin = max(0.0, worst[0]) + session_offset + signoff_offset
    print(f"largest loss {worst[0]:.1f} ps at {worst[5]}/{worst[4]}")
    print(f"flow's finished-layout hold {flow_hold:.1f} ps, the partition session's {session_hold:.1f} ps, "
          f"sign-off's {signoff_hold:.1f} ps")
    print(f"derived input hold margin {margin:.1f} ps (loss {max(0.0, worst[0]):.1f}, session offset "
          f"{session_offset:.1f}, sign-off offset {signoff_offset:.1f}), built with {arguments.margin:g} ps")
    if margin > arguments.margin + 0.05:
        fail(f"the derived margin {margin:.1f} ps exceeds the margin of {arguments.margin:g} ps the layout was built with")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of a level at TT by class of cell, from the sign-off run's per-instance power."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SRAM = re.compile(r"^fakeram")
FILL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
TOLERANCE_PCT = 0.5

# Power classes of the cell classes that scripts/cell_classes.tcl names
POWER_CLASS = {
    "clock_gates": "clock",
    "clock_tree": "clock",
    "flops": "registers",
    "hold": "hold",
    "repair": "repair",
    "ports": "ports",
    "rebuilt": "logic",
}
ROWS = (
    ("clock", "clock network"),
    ("registers", "registers"),
    ("hold", "hold cells"),
    ("repair", "repair buffers"),
    ("ports", "port buffers"),
    ("logic", "other logic"),
    ("fill", "taps and fill"),
    ("srams", "SRAMs"),
    ("partitions", "partitions"),
)
MACROS = ("srams", "partitions")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def row(label, values):
    print(f"{label:<40}" + "".join(f"{value:>10}" for value in values))


def some(names):
    return ", ".join(names[:5])


def tcl_rules(text, name, path):
    """The class and regular expressions of a block `set NAME { class {patterns} ... }`."""
    block = re.search(rf"^set {name} \{{\n(.*?)^\}}", text, re.M | re.S)
    if not block:
        fail(f"{path}: no block {name}")
        return {}
    rules = {}
    for line in block[1].splitlines():
        words = re.fullmatch(r"\s*(\w+)\s+\{?([^{}]*?)\}?\s*", line)
        if not words:
            fail(f"{path}: the line '{line.strip()}' of {name} is not a class and its patterns")
            continue
        try:
            rules[words[1]] = [re.compile(pattern) for pattern in words[2].split()]
        except re.error as error:
            fail(f"{path}: a pattern of {words[1]} in {name} does not compile ({error})")
        if words[1] not in POWER_CLASS:
            fail(f"{path}: the class {words[1]} of {name} has no power class here")
    if not rules:
        fail(f"{path}: the block {name} is empty")
    return rules


def stated_power(path):
    """Power of each macro copy in mW that the sign-off configuration states, over its includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    stated = {}
    for other in [included] if isinstance(included, str) else included:
        stated |= stated_power(other)
    return stated | config.get("power", {}).get("macro_mw", {})


def read_report(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
        return None
    with open(path) as handle:
        return json.load(handle)


def read_instances(path):
    """Rows of (instance, cell, internal, switching, leakage, total), in watts."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        found = " ".join(lines[0].split("\t")) if lines else ""
        fail(f"{path}: the header is '{found}', not '{' '.join(HEADER)}'")
        return []
    rows, unparsed = [], []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]]
            if len(fields) != len(HEADER) or not all(map(math.isfinite, values)):
                raise ValueError
        except ValueError:
            unparsed.append(f"line {number} '{line[:80]}'")
            continue
        rows.append((fields[0], fields[1], *values))
    if unparsed:
        fail(f"{path}: {len(unparsed)} lines could not be parsed, such as {some(unparsed)}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="folder of the level's sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--classes", required=True, help="the cell class script, whose name rules are used")
    parser.add_argument("--instances", help="per-instance power, by default RUN/power/instances.tsv")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened partition and the folder of its own sign-off run")
    args = parser.parse_args()
    level = args.level
    instances_path = args.instances or os.path.join(args.run, "power", "instances.tsv")

    with open(args.classes) as handle:
        text = handle.read()
    master_rules = tcl_rules(text, "master_names", args.classes)
    name_rules = tcl_rules(text, "added_names", args.classes)

    # The sign-off adds to the timer's figure each SRAM's stated power from the
    # configuration, and counts each partition copy with the power of its own run
    if not os.path.exists(args.config):
        fail(f"{args.config} is missing")
        return 1
    stated = stated_power(args.config)
    partitions = {}
    for entry in args.partition:
        cell, _, run = entry.partition("=")
        report = read_report(os.path.join(run, "report.json"))
        if report and "power_mw" in report["figures"]:
            partitions[cell] = report["figures"]["power_mw"]
        elif report:
            fail(f"{run}/report.json gives no power_mw for {cell}")
    stated |= partitions

    report = read_report(os.path.join(args.run, "report.json"))
    if not os.path.exists(instances_path):
        fail(f"{instances_path} is missing")
    if failures:
        return 1
    figures = report["figures"]
    rows = read_instances(instances_path)

    # Macros and fill by cell, registers and clock gates by master, added cells by name
    def power_class(instance, cell):
        if cell in partitions:
            return "partitions"
        if SRAM.search(cell):
            return "srams"
        if not STANDARD_CELL.search(cell):
            return None
        if FILL.search(cell):
            return "fill"
        for name, patterns in master_rules.items():
            if any(pattern.search(cell) for pattern in patterns):
                return POWER_CLASS[name]
        found = "logic"
        for name, patterns in name_rules.items():
            if any(pattern.search(instance) for pattern in patterns):
                found = POWER_CLASS[name]
        return found

    sums = {key: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for key, _ in ROWS}
    unknown = []
    for instance, cell, *watts in rows:
        key = power_class(instance, cell)
        if key is None:
            unknown.append(f"{instance} ({cell})")
            continue
        total = sums[key]
        total[0] += 1
        for index, value in enumerate(watts, 1):
            total[index] += value * 1e3
        total[5] += stated.get(cell, 0.0)
    if unknown:
        fail(f"{level}: {len(unknown)} instances of no class, such as {some(unknown)}")

    def add(keys):
        return [sum(sums[key][index] for key in keys) for index in range(6)]

    logic = add([key for key, _ in ROWS if key not in MACROS])
    whole = add([key for key, _ in ROWS])
    grand = whole[4] + whole[5]

    def columns(values):
        total = values[4] + values[5]
        share = f"{100 * total / grand:.1f}" if grand > 0 else "-"
        return [values[0], *(f"{value:.3f}" for value in values[1:]), f"{total:.3f}", share]

    print(f"power of {level} at TT by class (mW), from {instances_path}")
    power_item = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                       if item["name"] == "total"), None)
    if power_item:
        print(f"sign-off: {power_item}")
    row("class", ["cells", "internal", "switching", "leakage", "instances", "stated", "total", "percent"])
    for key, label in ROWS:
        if key == "partitions" and not partitions:
            continue
        row(label, columns(sums[key]))
    print()
    macros = add(MACROS)
    row("logic, all but SRAMs and partitions", columns(logic))
    row("SRAMs and partitions", columns(macros))
    row("total", columns(whole))

    # Totals against report.json
    print()
    print("totals of report.json (mW)")
    row("figure", ["report", "here", "percent"])
    for name, here in (("power_mw", grand), ("macro_power_mw", macros[4] + macros[5])):
        if name not in figures:
            fail(f"{level}: report.json gives no {name}")
            continue
        given = figures[name]
        apart = 100 * (here - given) / given if given else math.inf
        row(name, [f"{given:.3f}", f"{here:.3f}", f"{round(apart, 2) + 0.0:+.2f}"])
        if name == "power_mw" and not abs(apart) <= TOLERANCE_PCT:
            fail(f"{level}: the instances give {here:.3f} mW, report.json's power_mw is {given:.3f} mW ({apart:+.2f}%)")

    print()
    print("clock arrival of report.json, mean over the level's own registers (ps)")
    row("clock", ["SS", "FF"])
    clocks = sorted({match[1] for name in figures if (match := re.fullmatch(r"clock_arrival_(\w+)_func_SS_ns", name))})
    for clock in ["clk"] + [clock for clock in clocks if clock != "clk"]:
        names = [f"clock_arrival_{clock}_func_{corner}_ns" for corner in ("SS", "FF")]
        if not all(name in figures for name in names):
            fail(f"{level}: report.json gives no {' or '.join(name for name in names if name not in figures)}")
            continue
        row(clock, [f"{1000 * figures[name]:.1f}" for name in names])
    if partitions:
        print(f"The {level} figure counts only the registers of {level} itself, not those inside {', '.join(partitions)},")
        print("and times them from the clock port of the top.")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

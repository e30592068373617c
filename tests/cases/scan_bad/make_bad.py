#!/usr/bin/env python3
"""Bad copies of a partition netlist for the scan shift check, and their expected failures"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402

CUT_CHAIN = 5
SWAP_CHAINS = (9, 20)
ENABLE_CHAIN = 13
CLOCK_CHAIN = 26
FALLING_CHAIN = 17
MIXED_CHAIN = 22
PIN_CHAIN = 30


def chain_flops(module, outputs):
    """Scan flops of each chain, from scan_in to scan_out"""
    drivers = scan_shift.drivers_of(module, outputs)
    chains = []
    for chain in range(len(module.bits("scan_out"))):
        flops = []
        net = f"scan_out[{chain}]"
        while drivers[net][0] != "port":
            instance, pin, _ = drivers[net]
            if scan_shift.is_scan_flop(instance.cell):
                flops.append(instance)
                net = scan_shift.connection(instance, "SI")
            else:
                net = scan_shift.connection(instance, "A")
        chains.append(flops[::-1])
    return chains


def instance_span(text, name):
    """Start and end of an instance statement in the netlist text"""
    match = re.search(r"^[ \t]*\w+[ \t]+(?:" + re.escape("\\" + name + " ") + "|" + re.escape(name) + r")\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"make_bad: no instance {name}")
    return match.start(), text.index(";", match.end())


def pin_text(text, name, pin):
    """Statement span of an instance and the text inside one of its pin connections"""
    start, end = instance_span(text, name)
    found = re.findall(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if len(found) != 1:
        raise SystemExit(f"make_bad: {name} has no single {pin} pin")
    return start, end, found[0]


def set_pin(text, name, pin, value):
    start, end, _ = pin_text(text, name, pin)
    statement = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({value})", text[start:end])
    return text[:start] + statement + text[end:]


def write_case(folder, name, text, expected):
    run = folder / name
    run.mkdir(parents=True, exist_ok=True)
    if text is not None:
        (run / "final.v").write_text(text)
    (run / "expected.txt").write_text("\n".join(expected) + "\n")


def make(netlist, folder):
    text = Path(netlist).read_text()
    module = scan_shift.read_netlist(netlist)["tile_column"]
    outputs = scan_shift.output_pins(scan_shift.default_cells(), scan_shift.model_files(), {})
    chains = chain_flops(module, outputs)
    cases = []

    # A chain cut in its middle: one SI tied low
    flop = chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2]
    write_case(folder, "cut", set_pin(text, flop.name, "SI", "1'b0"),
               [rf"scan trace: chain {CUT_CHAIN}: net 1'b0 has no driver"])
    cases.append("cut")

    # Two scan cells swap their scan inputs between chains, at different depths
    first, second = SWAP_CHAINS
    flop_first = chains[first][100]
    flop_second = chains[second][200]
    net_first = pin_text(text, flop_first.name, "SI")[2]
    net_second = pin_text(text, flop_second.name, "SI")[2]
    swap = set_pin(text, flop_first.name, "SI", net_second)
    swap = set_pin(swap, flop_second.name, "SI", net_first)
    write_case(folder, "swap", swap, [
        rf"scan trace: chain {first}: reaches input scan_in\[{second}\]",
        rf"scan trace: chain {second}: reaches input scan_in\[{first}\]",
    ])
    cases.append("swap")

    # A chain on two clocks: one flop clocked from a data input
    flop = chains[MIXED_CHAIN][len(chains[MIXED_CHAIN]) // 4]
    write_case(folder, "two_clocks", set_pin(text, flop.name, "CLK", "edge_rsp_valid"),
               [rf"scan trace: chain {MIXED_CHAIN}: flops on clk, edge_rsp_valid"])
    cases.append("two_clocks")

    # A flop without clock
    flop = chains[CLOCK_CHAIN][len(chains[CLOCK_CHAIN]) // 3]
    write_case(folder, "clock", set_pin(text, flop.name, "CLK", "1'b0"),
               [rf"scan trace: chain {CLOCK_CHAIN}: flops on 1'b0, clk"])
    cases.append("clock")

    # A flop left in functional mode, which the trace can't see
    flop = chains[ENABLE_CHAIN][len(chains[ENABLE_CHAIN]) // 3]
    write_case(folder, "enable", set_pin(text, flop.name, "SE", "1'b0"), [rf"failed chains: {ENABLE_CHAIN}"])
    cases.append("enable")

    # A flop on the falling edge shifts together with the flop before it, so the chain
    # reads one cycle short with known values
    chain = chains[FALLING_CHAIN]
    flop = chain[2 * len(chain) // 3]
    start, _, clock = pin_text(text, flop.name, "CLK")
    falling = set_pin(text, flop.name, "CLK", "scan_bad_falling_clock")
    falling = (falling[:start] + " wire scan_bad_falling_clock;\n INVx1_ASAP7_75t_R scan_bad_clock_inverter "
               f"(.A({clock}),\n    .Y(scan_bad_falling_clock));\n" + falling[start:])
    write_case(folder, "falling_edge", falling, [
        rf"\s*{FALLING_CHAIN}\s+clk\s+{len(chain)}\s+(yes|no)\s+\d+\s+{len(chain) - 1}( inv)?\s+FAIL from cycle \d+, scan_out [01]",
        rf"failed chains: {FALLING_CHAIN}",
    ])
    cases.append("falling_edge")

    # A pin that no cell model has: the simulator refuses the netlist
    flop = chains[PIN_CHAIN][0]
    start, end, net = pin_text(text, flop.name, "SE")
    statement = text[start:end].replace(f".SE({net})", f".SCAN_ENABLE({net})")
    write_case(folder, "unknown_pin", text[:start] + statement + text[end:],
               [r"scan judge: the simulation ended with status [1-9][0-9]* .*"])
    cases.append("unknown_pin")

    # No netlist at all
    write_case(folder, "missing", None, [r"scan prepare: netlist .*/missing/final.v is missing"])
    cases.append("missing")

    (folder / "cases.txt").write_text("\n".join(cases) + "\n")
    print(f"make_bad: {len(cases)} cases in {folder}")


def expect(run):
    """Every expected line must appear in the check's log"""
    run = Path(run)
    log = (run / "check.log").read_text().splitlines() if (run / "check.log").is_file() else []
    found = []
    missing = []
    for pattern in (run / "expected.txt").read_text().splitlines():
        lines = [line for line in log if re.fullmatch(pattern, line)]
        if lines:
            found.append(lines[0].strip())
        elif pattern:
            missing.append(pattern)
    for pattern in missing:
        print(f"make_bad: no line of {run / 'check.log'} matches {pattern}")
    if not missing:
        print(" | ".join(found))
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", metavar="RUN", help="compare the check's log of one case with its expectation")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()
    if arguments.expect:
        return expect(arguments.expect)
    if not arguments.netlist or not arguments.folder:
        parser.error("give NETLIST and FOLDER, or --expect RUN")
    make(arguments.netlist, Path(arguments.folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())

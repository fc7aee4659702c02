#!/usr/bin/env python3
"""Writes a copy of a gate netlist with three scan faults and the fault lines the check must print."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from scan_shift import read_netlist, trace_chains  # noqa: E402

BYPASS_CHAIN, BYPASS_POSITION = 2, 100
SCAN_ENABLE_CHAIN, SCAN_ENABLE_POSITION = 5, 300
DOMAIN_CHAIN, DOMAIN_POSITION = 8, 50


def pin_pattern(instance, pin):
    name = r"\\?" + re.escape(instance)
    return re.compile(r"(\s" + name + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))")


def connection(text, instance, pin):
    match = pin_pattern(instance, pin).search(text)
    if not match:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return match.group(2)


def rewire(text, instance, pin, net):
    text, count = pin_pattern(instance, pin).subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains, _, faults = trace_chains(read_netlist(args.netlist))
    if faults:
        raise SystemExit("the source netlist has scan faults of its own: " + faults[0])
    text = Path(args.netlist).read_text()
    expected = []

    # flop bypassed: its successor shifts from its predecessor, and it from a tie-off
    flops = chains[BYPASS_CHAIN][0]
    skipped, successor = flops[BYPASS_POSITION], flops[BYPASS_POSITION + 1]
    text = rewire(text, successor, "SCD", connection(text, skipped, "SCD"))
    text = rewire(text, skipped, "SCD", "1'b0")
    expected.append(f"scan flops on no chain: {skipped}")

    # scan enable tied low, which only the shift shows
    flops = chains[SCAN_ENABLE_CHAIN][0]
    text = rewire(text, flops[SCAN_ENABLE_POSITION], "SCE", "1'b0")
    expected.append(f"chain {SCAN_ENABLE_CHAIN}: scan_out[{SCAN_ENABLE_CHAIN}] is")

    # ring chain flop clocked from the core clock tree
    flops = chains[DOMAIN_CHAIN][0]
    core_clock = connection(text, chains[0][0][0], "CLK")
    text = rewire(text, flops[DOMAIN_POSITION], "CLK", core_clock)
    expected.append(f"chain {DOMAIN_CHAIN}: 1 flops outside ring_clk, first {flops[DOMAIN_POSITION]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "planted.v").write_text(text)
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print("\n".join(expected))


if __name__ == "__main__":
    main()

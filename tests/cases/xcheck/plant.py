#!/usr/bin/env python3
"""Writes a copy of a gate netlist whose lbl_valid flop never resets, and the line the check must print."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from scan_shift import FLOP, INVERTER, REPEATER, read_netlist  # noqa: E402

PORT = "lbl_valid"


def port_flop(netlist, port):
    """The flop behind an output port, past buffers."""
    net = netlist.net(port)
    for _ in range(20):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance = drivers[0][0]
        master, pins = netlist.instances[instance]
        if FLOP.match(master):
            return instance
        if not (REPEATER.match(master) or INVERTER.match(master)):
            break
        net = netlist.net(pins["A"][0])
    raise SystemExit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flop = port_flop(read_netlist(args.netlist), PORT)
    pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?\.RESET_B\()([^)]*)(\))")
    text, count = pattern.subn(lambda m: m.group(1) + "1'b1" + m.group(3), Path(args.netlist).read_text(), count=1)
    if count != 1:
        raise SystemExit(f"no RESET_B pin on {flop}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "planted.v").write_text(text)
    expected = f"{PORT} unknown from core cycle 1,"
    (out / "expected.txt").write_text(expected + "\n")
    print(f"{flop}: RESET_B tied high")
    print(expected)


if __name__ == "__main__":
    main()

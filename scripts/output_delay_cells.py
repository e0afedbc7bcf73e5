#!/usr/bin/env python3
"""Counts the cells between each response pad and its register in a routed netlist: the hold delay cells,
buffers and the scan-out multiplexer, traced back through the multiplexer's functional input."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N"}
PASS_INPUTS = {"sg13g2_mux2": "A0", "sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_dlygate": "A"}


def read_netlist(path):
    drivers = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(open(path).read()):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    return cells, drivers


def trace(cells, drivers, pad):
    master, connections = cells[pad]
    net = connections.get("c2p")
    chain = []
    while True:
        name = drivers.get(net)
        if name is None:
            raise RuntimeError(f"{pad}: net {net} has no driver in the netlist")
        cell, pins = cells[name]
        kind = next((prefix for prefix in PASS_INPUTS if cell.startswith(prefix)), None)
        if kind is None:
            return chain, name, cell
        chain.append((name, cell))
        net = pins[PASS_INPUTS[kind]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    cells, drivers = read_netlist(arguments.netlist)
    pads = sorted(name for name, (master, _) in cells.items()
                  if master.startswith("sg13g2_IOPadOut") and re.match(r"pad_rsp_(data_\d+|valid|first)$", name))
    if len(pads) != 18:
        sys.exit(f"output_delay_cells: {len(pads)} response data pads, expected 18")
    total = 0
    for pad in pads:
        chain, register, master = trace(cells, drivers, pad)
        if not re.match(r"sg13g2_s?df", master):
            sys.exit(f"output_delay_cells: {pad} is driven from {register} ({master}), not from a register")
        delays = [cell for _, cell in chain if cell.startswith("sg13g2_dlygate")]
        total += len(delays)
        print(f"{pad:18} {len(delays)} delay cells ({' '.join(delays) or 'none'}), "
              f"{len(chain) - len(delays)} other, from {register}")
    print(f"output_delay_cells: {total} delay cells on {len(pads)} response outputs")


if __name__ == "__main__":
    main()

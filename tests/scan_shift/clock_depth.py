#!/usr/bin/env python3
"""For each scan chain of a netlist, the clock depth (cells from the clock port to a flop's CLK pin) of each capture
flop less that of the flop before it in the chain; a report for reading zero-delay shift failures, not a check.
usage: tests/scan_shift/clock_depth.py NETLIST"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402


def main():
    cells, loads = chains.read_netlist(sys.argv[1])
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = name

    def depth(flop):
        net = cells[flop][1].get("CLK")
        count = 0
        while net in driver and count < 60:
            pins = cells[driver[net]][1]
            count += 1
            net = pins.get("A", pins.get("CLK"))
        return count

    def order(chain):
        net = "scan_in[%d]" % chain
        flops = []
        while True:
            steps = chains.follow(net, cells, loads)
            if len(steps) != 1:
                raise SystemExit("chain %d: %d scan loads after %d flops" % (chain, len(steps), len(flops)))
            target = steps[0][0]
            if target.startswith("scan_out"):
                return flops
            flops.append(target)
            net = cells[target][1].get("QN")

    for chain in range(16):
        depths = [depth(flop) for flop in order(chain)]
        steps = [depths[i] - depths[i - 1] for i in range(1, len(depths))]
        worst = max(steps)
        print("chain %2d: capture deeper than launch by at most %d cells (%d links), %d links by 4 or more"
              % (chain, worst, steps.count(worst), sum(1 for step in steps if step >= 4)))


if __name__ == "__main__":
    main()

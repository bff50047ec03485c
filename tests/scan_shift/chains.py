#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from scan_in to scan_out and prints their lengths and polarities."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def follow(net, cells, loads, depth=0):
    """Scan-path loads of a net: (instance, inversions on the way), through buffers and inverters."""
    found = []
    # the depth only stops a loop of buffers; hold repair puts up to seven cells on one scan link
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if pin == "SI" and master.startswith("SDFH"):
            found.append((name, 0))
        elif pin == "A" and depth < 32 and re.match(r"(BUF|INV|HB)", master):
            inversion = 1 if master.startswith("INV") else 0
            output = pins.get("Y")
            if output is None:
                continue
            if re.fullmatch(r"scan_out\[\d+\]", output):
                found.append((output, inversion))
                continue
            for target, more in follow(output, cells, loads, depth + 1):
                found.append((target, inversion ^ more))
    return found


def trace(chain, cells, loads):
    net = "scan_in[%d]" % chain
    length = 0
    polarity = 0
    seen = set()
    while True:
        steps = follow(net, cells, loads)
        if len(steps) != 1:
            where = "scan_in[%d]" % chain if length == 0 else net
            return None, "chain %d: %d scan loads after %d flops (net %s)" % (chain, len(steps), length, where)
        target, inversion = steps[0]
        polarity ^= inversion
        if target.startswith("scan_out["):
            if target != "scan_out[%d]" % chain:
                return None, "chain %d ends at %s" % (chain, target)
            return (length, polarity), None
        if target in seen:
            return None, "chain %d loops at %s" % (chain, target)
        seen.add(target)
        length += 1
        polarity ^= 1
        net = cells[target][1].get("QN")
        if net is None:
            return None, "chain %d: %s has no QN net" % (chain, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="file for the bench's +length, +polarity and +trace_faults arguments")
    arguments = parser.parse_args()
    cells, loads = read_netlist(arguments.netlist)
    flops = sum(1 for master, pins in cells.values() if master.startswith("SDFH"))
    failed = 0
    plusargs = []
    for chain in range(arguments.chains):
        result, problem = trace(chain, cells, loads)
        if problem:
            print("BROKEN " + problem)
            failed += 1
            # the bench still shifts a broken chain, with the length that an even cut would give
            length = (chain + 1) * flops // arguments.chains - chain * flops // arguments.chains
            polarity = length % 2
        else:
            length, polarity = result
            print("chain %2d: %4d flops, %s" % (chain, length, "inverting" if polarity else "non-inverting"))
        plusargs += ["+length%d=%d" % (chain, length), "+polarity%d=%d" % (chain, polarity)]
    traced = sum(int(argument.split("=")[1]) for argument in plusargs if argument.startswith("+length"))
    print("%d scan flops in the netlist, %d on traced chains, %d broken chains" % (flops, traced, failed))
    faults = failed + (traced != flops)
    plusargs.append("+trace_faults=%d" % faults)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

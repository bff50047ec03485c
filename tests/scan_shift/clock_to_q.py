#!/usr/bin/env python3
"""Copies a gate netlist for simulation with a clock-to-Q delay on the output of every flop and latch."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\()(.*?)(\);)", re.S | re.M)
OUTPUT = re.compile(r"\.(QN?)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_")


def delay_outputs(module, delay, first):
    wires = []
    assigns = []

    def rename(pin):
        net = pin.group(2)
        if not net:
            return pin.group(0)
        wire = "clock_to_q_%d" % (first + len(wires))
        wires.append("  wire %s;\n" % wire)
        assigns.append("  assign #(%g) %s = %s;\n" % (delay, net + " ", wire))
        return ".%s(%s)" % (pin.group(1), wire)

    def instance(match):
        indent, master, name, body, end = match.groups()
        if not SEQUENTIAL.match(master):
            return match.group(0)
        return indent + master + name + OUTPUT.sub(rename, body) + end

    module = INSTANCE.sub(instance, module)
    if not wires:
        return module, 0
    header = re.search(r"\bmodule\b.*?;\n", module, re.S).end()
    end = module.rindex("endmodule")
    return module[:header] + "".join(wires) + module[header:end] + "".join(assigns) + module[end:], len(wires)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--delay", type=float, default=0.05, help="clock-to-Q delay in ns")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    # the cell models and the clock tree have no delay, so with a zero clock-to-Q a flop whose clock passes
    # through more gates than its launch flop's takes the new data of the same edge. Any delay above zero puts
    # every launch after every capture, and it must stay below half the shift period.
    modules = []
    delayed = 0
    for module in re.split(r"(?<=\bendmodule\b)", text):
        module, count = delay_outputs(module, arguments.delay, delayed + 1)
        modules.append(module)
        delayed += count
    if delayed == 0:
        print("clock-to-Q: no flop or latch output in %s" % arguments.netlist, file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("".join(modules))
    print("clock-to-Q delay of %g ns on %d flop and latch outputs" % (arguments.delay, delayed))
    return 0


if __name__ == "__main__":
    sys.exit(main())

R26 far clock sinks moved at the tree
=====================================

The clock-pin slew misses of R21 and R25 come from registers that lie over 30 um from
their leaf buffer, and the ECO stage moves them only after the route, at the price of a
second route of the die. R26 tried the same move (``repair_far_clock_sinks 30 15 15`` of
flow/scripts/clock_sinks.tcl) in the tree stage's hook, after the branch balancing and
before the scan chains are stitched again by leaf and before timing repair. It reran the
tree and global-route stages from R25's placed database, in a scratch work tree at
ba1af2f with that change, at 2 threads beside R25's route.

The first trial counted the SRAMs as sinks. Measured from their origin, the eight upper
SRAMs lay over 30 um from their clock branch buffer and went onto copies of it at their
origin, far from their clock pins. The global-route hold repair then met -378.8 ps at
their write data pins, and the trial was stopped. SRAMs are now left out (b48e0fd).

.. list-table:: Second trial, SRAMs left out, against R25
   :header-rows: 1

   * - figure
     - R25
     - R26
   * - sinks over 30 um moved, leaf copies
     - none at the tree
     - 296, 52
   * - setup after the tree and its repair
     - -16.4 ps, 11 endpoints
     - -4.8 ps, 1 endpoint
   * - hold after the tree and its repair
     - -24.3 ps
     - -27.2 ps
   * - global route overflow
     - 0 after 9 extra iterations
     - 0 after 9 extra iterations, 1,545,690 um
   * - setup after global route, new estimate
     - -18.8 ps, TNS -73.9 ps
     - -8.8 ps, TNS -31.2 ps
   * - hold after the stage's repair
     - +3.0 ps
     - -104.9 ps (scan path into ``g_slice[0].u_slice.g_bank[3].u_read``)
   * - hold after the slew and hold hook
     - +3.0 ps
     - -35.5 ps, 285 more hold buffers

The worst hold path runs from an ALU return register on the register tree to a read
register of slice 0, bank 3, whose clock gate hangs from ``clkbuf_leaf_102_clk``, the
leaf at the end of the 80 um wire from ``delaybuf_52_clk`` that also delays the SRAM
clocks of R25. On placement parasitics the path read -17.2 ps after the tree, with 89 ps
on that wire. The move helps setup but leaves more hold to repair than the stage could
do, so it was not taken into the flow. Not run: detailed routing and sign-off of R26.

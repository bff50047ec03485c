R29 release run
===============

R29 is ``make signoff`` from a clean checkout of 597b102, with the locked limits in place,
at the fixed 14 threads of the target. It is the run of release 1.0. The RTL is that of
W19 (33987a8); the flow differs from R25's in the ECO stage, whose threshold voltage swaps
now slow cells on hold misses and take setup to +20 ps (R28), in the ECO's form (swaps
only, the default now), and in the global-route hook, which repairs slew with a 20% margin.
The whole target took 3 h 28 min: synthesis 2 min, floorplan 1, placement 16, tree 9,
global routing 25, detailed routing 1 h 41 min, the ECO and the final stage about 14, and
the checks with the project's own scripts 36.

The placed and tree databases are byte for byte those of R25, which ran the same stages at
the same thread count. Global routing is the same up to the hook.

.. code-block:: text

   global route post: before                 setup -18.8 ps, hold +3.0 ps, slew over: 125 pins
   [INFO RSZ-0034] Found 171 slew violations.      (with the 20% margin)
   [INFO RSZ-0038] Inserted 194 buffers in 151 nets.
   global route post: after hold repair      setup -18.8 ps, TNS -170.4 ps, hold +3.0 ps, slew over: 0 pins

The router converged to 0 violations in its 6th iteration, in 1 h 40 min at a peak of
40.0 GB: 34,769 violations after the 0th iteration (26 min), 5,294 after the 1st (35 min),
3,413 after the 2nd (20 min), 71 after the 3rd (11 min), then 10, 10 and 0.

.. code-block:: text

   eco: before                 worst slack max -56.1   min -12.2   tns max -2698.3
   eco: setup pass 0, 669 failing endpoints, 1936 cells to SLVT
   eco: setup pass 1, 2 failing endpoints, 8 cells to SLVT
   eco: hold pass 0, 227 failing endpoints, 217 cells slowed
   eco: hold pass 1, 184 failing endpoints, 7 cells slowed
   eco: 1944 cells to SLVT, 224 cells slowed, SLVT share 11.25%
   eco: after                  worst slack max 20.1    min -8.9    tns max 0.0

Sign-off ends in **SIGNOFF OPEN**: 25 checks pass, and slack, clocks and electrical are
open, each on its row of signoff/pending. Not applicable: frozen, antenna, rebuilt, levels,
faults and record (which wrote runs/signoff.csv).

.. list-table:: Sign-off, R25 against R29
   :header-rows: 1

   * - figure
     - R25 (ba1af2f, in parts)
     - R29 (597b102, make signoff)
   * - setup at SS, TT, FF, func mode
     - -4.6 ps (2 endpoints), +58.7 ps, +93.2 ps
     - +9.3 ps, +77.0 ps, +102.2 ps
   * - setup, shift mode at SS
     - +6,620.1 ps
     - +6,626.0 ps
   * - hold at FF, both modes
     - -19.6 ps, 50 endpoints
     - -8.9 ps, 13 endpoints (52.5 ps in all)
   * - hold at SS, TT
     - +4.6 ps, +3.8 ps
     - +11.7 ps, +1.6 ps
   * - slew pins over 320 ps at SS, TT, FF
     - 162, 98, 101 (worst 386 ps at SS)
     - 14, 4, 3 (worst 361 ps at SS)
   * - clock-pin slew at TT
     - 142.1 ps, 90 pins
     - 135.3 ps, 86 pins
   * - port skew at SS, TT, FF (at most 50 ps)
     - 40.3 ps at the worst corner
     - 33.1, 36.2, 38.4 ps
   * - IR drop VDD, VSS
     - 1.16%, 1.11%
     - 1.15%, 1.09%
   * - power at TT, workload
     - 144.2 mW
     - 144.4 mW
   * - wire, vias
     - 1.350 m
     - 1.348 m, 1,071,621
   * - cells final, SLVT share
     - 83,844, 10.36%
     - 84,020, 11.25%
   * - utilization at the start, final
     - 47.17%, 50.20%
     - 47.17%, 50.26%
   * - routing, DRC, LVS
     - pass
     - pass (0 violations, 0 shorts, 0 opens)

Setup is met at every corner. The hold misses are all write data pins of the slice 0,
bank 1 SRAM (worst ``u_alu_return.u_result.g_group[3].data_reg[29]`` to ``wd_in[125]``),
whose clock branch hangs from ``clkbuf_leaf_102_clk``; that leaf sits at the end of an
80 um wire from the tree's ``delaybuf_52_clk``, and its input reads 322 ps of slew at FF,
one of the three slew pins there. The other slew pins are the select nets of the texture
request output register, which rise past the limit once routed despite the margin. The
clock-pin slew misses are registers under clock gates far from their leaf (R30).

Hold cells by the end of their chains (tests/targets/hold_buffers.tcl): 3,231 on the tree
stage's database (scan links 1,325, port inputs 937, macro pins 60, other 909; R21 3,325,
R12 6,808 by the repair's line) and 3,955 on the final one (scan 1,487, port 1,036, macro
97, other 1,335), after the 726 and 9 of global routing.

The project's own scripts pass on the final database and netlist: scan shift through all
16 chains of 1,047 to 1,058 flops with 0 errors, four-state on the RTL and the netlist, and
the targets (outline as planned, starting utilization 47.17%, SLVT 11.25% of 84,020 cells,
every port on its edge and layer, port registers within -26.6 to +33.1 ps of the mean
clock latency at SS, read slack +535.5 to +719.9 ps with every bank single-cycle).

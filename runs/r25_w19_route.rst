R25 W19 with the output move, routed
====================================

R25 is the first detailed route of the W19 RTL with the texture request output register at
its pins. Synthesis to global routing ran in the main working tree at 0b0b145 at 14
threads. The flow content of those stages equals that of ba1af2f, apart from the
global-route hook below. The run then moved to a clone at ba1af2f for the route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 69,772 cells
   * - floorplan
     - 1 min
     -
   * - placement
     - 16 min
     - 517 output registers and 5,058 cells moved beside their pins
   * - clock tree and repair
     - 10 min
     - setup -16.4 ps (11 endpoints), hold -24.3 ps on ``tex_ret_data`` after 34 hold
       buffers, by the repair's own table
   * - global route and repair
     - 24 min
     - overflow 0 after 9 extra iterations, 1,529,885 um; setup -18.8 ps (4 endpoints,
       TNS -73.9 ps) and hold +3.0 ps after 726 hold buffers, in a new session on the
       stage's database

The placed, tree and global-route figures equal R24's (79b3d1f at 4 threads) to the
picosecond, apart from hold after global routing (+3.0 against -7.0 ps).

Slew after global routing
-------------------------

The stage's own ``repair_design`` ended with no slew miss, but after its setup and hold
repair 125 pins were over 320 ps. The worst are the clock gate enables of the request
queue's second entry, on a net from a buffer that the placer had inserted (``wire28413``,
76 fF of wire from x = 174 to 295 um), and the scan enable pins of the ALU return's
third component behind a BUFx16f whose own input arrives slow:

.. code-block:: text

   u_tex_request.g_entry[1].u_data.g_group[14].u_gate.u_icg/ENA  320.00  759.99 -439.99 (VIOLATED)
   place17016/A                          320.00  608.52 -288.52 (VIOLATED)
   g_collector[1].u_collector.g_source[0].g_component[2].u_source.g_group[1].data_reg[27]$_DFF_P_/SE  320.00  410.38  -90.38 (VIOLATED)

A hook after the stage (flow/scripts/grt_post.tcl, ba1af2f) repairs slew and then hold
once more, with incremental global routing after each. On R25 it ran in a session of its
own on the stage's database, which then took the stage database's place:

.. list-table:: Global-route parasitics, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew pins over
   * - after the stage
     - -18.8
     - -73.9
     - +3.0
     - 125 (worst 760 ps)
   * - after the slew repair (6 buffers on 8 nets)
     - -18.8
     - -123.3
     - +3.0
     - 3
   * - after the hold repair (5 hold buffers)
     - -18.8
     - -123.3
     - +3.0
     - 3

The 3 pins left are the outputs of the scan-out port buffers of chains 2, 14 and 15 (up
to 338 ps), which repair_design does not resize.

Detailed route
--------------

The route stage now runs the router with jemalloc preloaded (f5d083a), as the ECO route
already did. It ran at 14 threads, from 22:36 to 00:17, beside two runs of 2 threads, and
converged to 0 violations in eight iterations and 1 h 38 min (the stage with fill 1 h 41
min), against R21's 4 h 33 min without jemalloc on the same die and thread count.

.. list-table::
   :header-rows: 1

   * - iteration
     - R25 elapsed
     - R25 violations after it
     - R21 elapsed
     - R21 violations after it
   * - pin access
     - 1 min 16 s
     -
     - 4 to 6 min
     -
   * - 0th optimization
     - 26 min
     - 35,014
     - 66 min
     - 33,241
   * - 1st optimization
     - 36 min
     - 5,591
     - 87 min
     - 5,055
   * - 2nd optimization
     - 22 min
     - 3,677
     - 59 min
     - 3,189
   * - 3rd optimization
     - 11 min
     - 156
     - 32 min
     - 46
   * - 4th to 7th
     - 3 min
     - 6, 2, 2, 0
     - 29 min
     - 10, 10, 0

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 19:28:06, elapsed time = 01:37:58, memory = 6558.17 (MB), peak = 40072.67 (MB)
   Maximum resident set size (kbytes): 41034412

The CPU time fell from 55 h 43 min to 19 h 28 min for the same work, so most of R21's time
went to the C library's allocator, whose per-thread heaps the router's threads had
contended for (R13 saw the same waits with fewer heaps). The peak fell from 47.2 to
40.1 GB, and the memory now comes back inside each pass (6 to 34 GB within one, 4 to 7 GB
between passes). The whole flow from synthesis to a converged route now takes about
2 h 35 min at 14 threads, against about 6 h for R21.

ECO and sign-off
----------------

The ECO stage ran in R21's form (``make -f flow/flow.mk flow-eco ECO_REPAIR=0``, cc22920):
threshold voltage swaps alone on the route stage's wires. By its own extraction it took
setup from -62.0 to +0.9 ps with 1,159 cells to SLVT (10.36% of cells), while hold went from
-13.2 to -19.6 ps, since it slows a cell only where 20 ps of setup stay. The final stage
took 6 min, and ``make signoff-checks JOBS=10`` 28 min for the sign-off command.

.. code-block:: text

   SIGNOFF OPEN quickstep_rf (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.004618 ns (at least 0), tex_ret_data[303] to u_tex_return.ret_data[303]$_DFF_P_/D; 2 of 36430 endpoints miss, by 0.005001 ns in all
   fail hold/func/FF: -0.019606 ns (at least 0), u_alu_return.g_entry[1].g_component[0].u_data.g_group[3].data_reg[16]$_DFF_P_/QN to g_slice[0].u_slice.g_bank[1].u_sram.u_macro/wd_in[112]; 50 of 36430 endpoints miss, by 0.1942 ns in all
   fail slew/func/TT: 142.05 ps (at most 60), u_alu_return.g_entry[0].g_component[2].u_data.g_group[2].data_reg[22]$_DFF_P_/CLK; 90 of 16903 pins over
   fail slew/func/SS: 162 pins over; worst u_tex_request.u_port/_1902_/B 0.3858 ns (at most 0.32)

.. list-table:: Sign-off, R21 against R25
   :header-rows: 1

   * - class
     - R21 (8a098c9)
     - R25
   * - setup at SS, func mode
     - -100.3 ps, 492 endpoints
     - -4.6 ps, 2 endpoints (``tex_ret_data`` inputs)
   * - setup at TT and FF
     - -20.1 ps at TT
     - +58.7 and +93.2 ps
   * - hold at FF, both modes
     - -22.5 ps, 121 endpoints (``tex_ret_data``)
     - -19.6 ps, 50 endpoints (SRAM write data)
   * - hold at SS and TT
     - -5.7 ps at TT
     - +4.6 and +3.8 ps
   * - port skew
     - 104.5 ps
     - 40.3 ps (at most 50), passed
   * - clock-pin slew at TT
     - 122.6 ps, 43 pins
     - 142.1 ps, 90 pins
   * - slew at SS
     - 148 pins, worst 388 ps
     - 162 pins, worst 386 ps
   * - routing, DRC, LVS
     - pass
     - pass
   * - static IR drop
     - 0.94%
     - 1.16% (VDD), 1.11% (VSS)
   * - power at TT
     - 141.2 mW
     - 144.2 mW
   * - wire
     - 1.314 m
     - 1.350 m

The W19 request bus with the output move closed the texture request port: no
``tex_req_ready`` or ``tex_req_data`` path misses at any corner. The two setup misses are
``tex_ret_data`` inputs into the texture return register.

The hold misses moved to the SRAM write data pins. On the worst path the macro of slice 0,
bank 1 is clocked 98 ps after the launching register of the ALU return, since the leaf that
drives its two-buffer branch (``clkbuf_leaf_102_clk``) sits at the end of a long wire: the
tree builder's ``delaybuf_52_clk`` at (109.1, 125.6) drives six leaves between x = 49 and
62 um, and the wire to ``clkbuf_leaf_102_clk`` at (62.3, 92.6) adds 127 ps routed (89 ps on
placement parasitics). The fakeram needs 50 ps of hold, and the path already carries three
hold buffers from global routing, where it was met; routed, the threshold-voltage-only
ECO cannot add more.

.. code-block:: text

   6   54.9736    0.0097    0.0169    0.1279 ^ delaybuf_52_clk/Y (BUFx12f_ASAP7_75t_L)
   6   12.1184    0.0170    0.1269    0.2548 ^ clkbuf_leaf_102_clk/Y (BUFx12f_ASAP7_75t_L)
   1   19.0695    0.0072    0.0164    0.2712 ^ sram_clock_buffer_1_0/Y (BUFx12f_ASAP7_75t_L)
   1   25.5744    0.0198    0.0401    0.3112 ^ sram_clock_buffer_1_1/Y (BUFx12f_ASAP7_75t_L)
                  0.0175    0.0045    0.3158 ^ g_slice[0].u_slice.g_bank[1].u_sram.u_macro/clk (fakeram_256x128)

Of the 162 slew pins at SS, 56 are inside the moved output register's muxes
(``u_tex_request.u_port``), on the select nets of the transfer and hold muxes, and most
others are clock gate inputs. At global routing, with the hook, 3 pins were over. The
clock-pin slew misses are registers far from their leaf buffer (295 over 30 um at the tree),
which the ECO stage's repair moves.

The project's own checks passed on the final database and netlist: scan shift through all
16 chains with 0 errors, four-state on the RTL and the netlist, and the targets (starting
utilization 47.17%, final 50.20%, SLVT 10.36% of 83,828 cells, ports and pin plan, read
slack +536.9 to +723.8 ps with every bank single-cycle). The project's clock report at FF
gives gate-group skew up to 42.3 ps and the SRAMs' arrivals spread over 85.5 ps (209.2 to
294.8 ps).

Default ECO stage on R25's route
--------------------------------

The default ECO stage (``flow-eco``, repair and a route of the changed nets) ran on a copy
of R25's routed database at ba1af2f, 14 threads, its router held for 27 minutes while the
sign-off above ran. By its own timing (changed nets timed without their wire):

.. code-block:: text

   eco route: before
   worst slack max -62.0
   worst slack min -13.2
   clock sinks: 304 registers over 30 um from their leaf, 304 moved, 58 leaf copies
   [INFO RSZ-0038] Inserted 34 buffers in 38 nets.
   eco route: after repair
   worst slack max 0.2
   worst slack min -13.2
   eco route: 24038 cells beside new or resized cells, 32585 nets on them
   eco route: 32625 nets to route again

The hold repair stopped at -13.2 ps on ``tex_ret_data`` inputs (``ret_data[53]``), whose
setup leaves no room. The far-sink move counted the eight upper SRAMs, measured from their
origin, and put them on copies of their clock branch buffer at that origin, far from their
clock pins; SRAMs are now left out (b48e0fd).

The route's 0th iteration ended with 46,037 violations and its 1st with 4,441 (40 min).
Then, as in R23, the router stopped in its 2nd iteration on a register beside the repair's
cells, although every net within 3 um of them had been stripped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[1\].u_slice.g_bank\[2\].u_read.g_group\[1\].data_reg\[21\]$_DFF_P_/SI does not have access point
   Error: eco_route.tcl, 5 DRT-1231

A retry on the same routed database, with the SRAM fix (296 sinks moved, 50 copies,
32,728 nets stripped) and with every stored access point cleared before the router
(741d258), ran the 0th iteration in 28 min (44,634 violations) and the 1st in 41 min
(3,989, peak 40.4 GB), and stopped in the 2nd with DRT-1231 on the same pin. Pin access
run afresh finds no access point there either, so stale access points are not the
cause, and the clearing was taken out again. No cell within 2 um of that register in its
row or the rows beside it was added, moved or resized by the repair; only fill cells were
removed there (compared between the route stage's fill database and the repair's
output). The cause is not found.

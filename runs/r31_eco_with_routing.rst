R31 ECO stage with routing on the release route
===============================================

R31 runs the reworked ECO stage with routing (``ECO_REPAIR=1``, c12830a) on a route of the
release design. The stages up to detailed routing ran from a clean checkout of 448478c at
the fixed 14 threads (``make -f flow/flow.mk FLOW_CORES=14`` flow-synth to flow-route);
their inputs are those of 597b102, and every figure they printed equals R29's (global
routing: setup -18.8 ps, hold +3.0 ps after its hook; the router's violations 34,769,
5,294, 3,413, 71, 10, 10, 0; route 14:19 to 17:07 for all stages). The checkout then
moved to c12830a, which changes only the ECO scripts, and ran
``make -f flow/flow.mk FLOW_CORES=14 ECO_REPAIR=1 flow-eco flow-final`` and
``make signoff-checks``. This is therefore not ``make signoff`` from a clean checkout of
c12830a.

The repair
----------

The ECO's form of R23 and R25 ran the setup repair, which resized cells all over the die,
and stripped every net within 3 um of a changed cell, some 32,000 nets; its route stopped
with DRT-1231 in the 2nd iteration after 70 minutes. The new form repairs only what the
threshold voltage stage cannot reach, and strips only the changed nets:

.. code-block:: text

   eco route: before            worst slack max -56.1   min -12.2   tns max -2698.3
   clock wires: delaynet_52_clk 79.8 um, clkbuf_leaf_102_clk_half added
   clock wires: delaynet_52_clk 66.8 um, clkbuf_leaf_2_clk_half added
   clock wires: delaynet_52_clk 55.1 um, clkbuf_leaf_1_clk_half added
   clock wires: delaynet_52_clk 66.9 um, clkbuf_leaf_0_clk_half added
   clock wires: 4 buffers on clock wires over 50 um and 300 ps
   clock sinks: 296 registers over 30 um from their leaf, 296 moved, 52 leaf copies
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 25 nets.
   [INFO RSZ-0046] Found 370 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 323 hold buffers.
   eco route: after repair      worst slack max -101.5  min -10.2   tns max -8203.6
   eco route: 400 new or resized cells, 868 nets to route again

By the repair's own timing, setup fell from -56.1 to -101.5 ps. The worst paths (read from
the repair's database with the routed parasitics, 355 endpoints under 0) run from
``u_alu_return.rd_ptr[5]`` to the write data of the slice 0 SRAMs of banks 1 and 3, whose
clock now comes through ``clkbuf_leaf_102_clk_half``; they pass three to four hold
buffers each. Every net that the repair changes is timed without its wire
(EST-0027) until the extraction after the route, and that includes the clock nets of the
half-way buffers and of the leaf copies: the SRAM clock through ``clkbuf_leaf_102_clk`` is
timed as if its wire were gone, so it reads early, which takes setup away from its write
data and gives hold to it. The hold repair worked on those clocks. A clock edit and a hold
repair in one round are therefore judged on a clock that the route does not keep; the
cleaner order is the clock edits, their route and extraction, then slew and hold.

The hold repair stopped at -10.2 ps on ``tex_ret_data`` inputs (``ret_data[53]``), whose
setup leaves no room, as in R25.

The route
---------

The first attempt read the repair's database (868 nets without wire). Its 0th iteration
covered the whole die in 27 minutes with 4,930 violations, its 1st took 31 minutes to
1,726 violations at a peak of 40.3 GB, and five minutes into its 2nd iteration it stopped
on the very pin of R25's two attempts, which this repair did not touch either:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4930.
   [INFO DRT-0199]   Number of violations = 1726.
   [INFO DRT-0267] cpu time = 06:48:41, elapsed time = 00:31:07, memory = 5879.50 (MB), peak = 40275.47 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_slice\[1\].u_slice.g_bank\[2\].u_read.g_group\[1\].data_reg\[21\]$_DFF_P_/SI does not have access point

So DRT-1231 does not come from the number of stripped nets (32,000 in R25, 868 here): the
same pin loses its access whenever the route runs again on this placement. The stage's
remedy then ran as written (flow.mk, eco_access.tcl):

.. code-block:: text

   eco access: g_slice\[1\].u_slice.g_bank\[2\].u_read.g_group\[1\].data_reg\[21\]$_DFF_P_/SI, 22 cells within 1.0 um
   eco access: 57 nets stripped

and the second attempt started at 18:25 from that database. That attempt was stopped by hand
at 80% of its 2nd iteration when the session closed; the next session started it again
from the same database (``eco_access.odb``, 20:24, same 14 threads), and the run went on
from there to sign-off. Each attempt repeats the 0th and 1st iterations, about an hour.

The route to the end
--------------------

The second attempt gave the same figures as before (5,207 and 1,736 violations), then at
90% of its 2nd iteration, further than the hand stop, DRT-1231 came on another register's
scan input, which no step of the ECO had touched either:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatch.u_out.g_group\[10\].data_reg\[22\]$_DFF_P_/SI does not have access point
   eco access: u_dispatch.u_out.g_group\[10\].data_reg\[22\]$_DFF_P_/SI, 26 cells within 1.0 um
   eco access: 42 nets stripped

Both pins are the SI pin of an SDFHx1. Pin access itself reports no pin without access
point in any attempt (``#stdCellPinNoAp = 0`` of 306,649), and the repair moved no cell
of the route database (0 changed locations; the first pin's neighbours keep their
location, orientation and master); the error comes up only inside the
search-and-repair iterations, where the router rips up nets that the ECO did not change.
Why those pins lose their access there is not traced.

The third attempt converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5306.
   [INFO DRT-0267] cpu time = 06:36:35, elapsed time = 00:30:40, memory = 5893.21 (MB), peak = 40247.33 (MB)
   [INFO DRT-0199]   Number of violations = 1733.
   [INFO DRT-0267] cpu time = 06:21:36, elapsed time = 00:29:06, memory = 5918.16 (MB), peak = 40247.33 (MB)
   [INFO DRT-0199]   Number of violations = 1659.
   [INFO DRT-0267] cpu time = 02:45:02, elapsed time = 00:13:18, memory = 4465.77 (MB), peak = 40247.33 (MB)
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0267] cpu time = 02:22:47, elapsed time = 00:11:42, memory = 4165.52 (MB), peak = 40247.33 (MB)
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:10:20, elapsed time = 01:26:40, memory = 3665.32 (MB), peak = 40247.33 (MB)

So the ECO route of this form does reach 0 violations, in 1 h 27 min and at a peak of
40.2 GB, once no pin stops it; with the two stops the stage took 2 h 48 min from the
second attempt (20:24 to 23:12).

Extraction and threshold voltage ECO
------------------------------------

The extraction of the routed wires showed what the repair had not seen. The threshold
voltage stage's own figures (``5_5_eco.log``):

.. code-block:: text

   eco: before
   worst slack max -143.0
   worst slack min -50.6
   tns max -6298.0
   scan_in_buffer_1/A                    320.00  452.33 -132.33 (VIOLATED)
   hold29547/Y                           320.00  449.95 -129.95 (VIOLATED)
   u_tex_request.u_port/_3060_/A         320.00  443.65 -123.65 (VIOLATED)
   u_tex_request.u_port/wire29491/Y       23.04   25.14   -2.10 (VIOLATED)
   eco: setup pass 0, 833 failing endpoints, 2331 cells to SLVT
   eco: hold pass 0, 197 failing endpoints, 131 cells slowed
   eco: 2354 cells to SLVT, 133 cells slowed, SLVT share 11.71%
   eco: after
   worst slack max 1.9
   worst slack min -50.6
   tns max 0.0

The worst hold path (the same at sign-off) runs into a register that the repair had moved
to a leaf copy: the copy sits by its far registers at the end of a long wire from the gate
group's buffer, which the repair timed without wire.

.. code-block:: text

   clkbuf_0_u_alu_return.g_entry[1].g_component[0].u_data.g_group[1].gclk/Y          17.4  282.3
   clkbuf_2_0__f_u_alu_return.g_entry[1].g_component[0].u_data.g_group[1].gclk_far27/Y 75.5  357.8
   u_alu_return.g_entry[1].g_component[0].u_data.g_group[1].data_reg[3]$_DFF_P_/CLK   0.8  358.5
   (launch: u_tex_return.ret_data[508] at 224.0, one hold buffer, arrival 317.7)
   -50.6   slack (VIOLATED)

By the same timing (the routed database before the threshold voltage stage, routed SPEF,
fast corner), 197 endpoints miss hold: 129 in ``u_tex_return`` (scan inputs into far-sink
registers, and ``ret_data`` inputs at -11 ps, as before the ECO), 54 in the slices (scan
inputs of slice 0 bank 1 at -27 ps, write data of the slice 0 bank 0 SRAM at -13 ps), 13
in ``u_alu_return``, 1 in a collector. The slice 0 bank 1 SRAM, R29's hold miss, now has
+21.5 ps on its write data: its half-way clock buffer brought its clock earlier. The slew
over the limit is on the repair's own slew buffers (``wire29491`` to ``wire29502``), sized
for select nets that it timed without wire.

Sign-off
--------

``make signoff-checks`` on the final database (build of the run, not ``make signoff``):

.. code-block:: text

   OPEN  slack        29 of 36 items passed
   OPEN  electrical   5 of 13 items passed
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 65.846 ps (at most 60), g_slice[1].u_slice.read_done[1]$_SDFF_PN0_/CLK; 2 of 16903 pins over
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN quickstep_rf (not signed off): 25 passed; open: slack, clocks, electrical

The project's own scripts in the same target passed on the final netlist and database:
scan shift (1,218 shifts, 0 errors), four-state on RTL and netlist (0 cycles with an
unknown value), and the targets script (worst read slack positive in all 16 banks).

The leaf copies did what they were for: clock-pin slew fell from 135.3 ps on 86 pins to
65.8 ps on 2 pins (``g_slice[1].u_slice.read_done[1]``, not a far-sink register). They
did it by moving the long wire in front of a copy of the leaf buffer, where it adds
latency to the far registers that nothing balanced.

.. list-table:: R29 against R31 by class
   :header-rows: 1

   * - class
     - R29 (597b102)
     - R31
   * - setup SS (func)
     - +9.3 ps
     - -10.0 ps on 4 endpoints (``rst_n`` to ``u_tex_request.u_port/u_register/q[486]``)
   * - hold FF
     - -8.9 ps on 13 endpoints
     - -50.6 ps on 70 endpoints
   * - hold SS, TT
     - met
     - -30.0 ps on 6, -27.2 ps on 8 (slice 0 bank 3 to bank 1 scan input)
   * - slew SS
     - 14 pins, worst 361 ps
     - 25 pins, worst 452 ps (``scan_in_buffer_1/A``)
   * - capacitance
     - met
     - 1 pin, 24.6 to 25.1 fF of 23.04 (``wire29491/Y``)
   * - clock-pin slew TT
     - 135.3 ps on 86 pins
     - 65.8 ps on 2 pins
   * - routing, DRC, LVS, IR drop
     - pass
     - pass

R31 is worse than R29 in every timing class but clock-pin slew: its clock edits and its slew buffers were
made on a timing that did not see their wires. Its database is not taken; R29 stays the
release.

Open
----

- The ECO repair times a net that it changes without wire. Trials on R29's route, repair
  only, not routed (eco_repair.tcl at 7f6587e with these edits, 8 threads):

  - A global route and its estimate of every net, then the SPEF over it: the SPEF drops
    the estimate (1,407 drivers without parasitics, as with the SPEF alone), and a hold
    repair annotates the nets that it changes. ``repair_design`` stops in that state with
    EST-0104 (inconsistent parasitics state), and so does the hold repair once the
    half-way clock buffers have been made through odb; with the hold repair first, it
    inserted 13 hold buffers and stopped (RSZ-0064) at -10.2 ps on
    ``u_tex_return.ret_data[53]/D``, an input port path that already carries two hold
    buffers and that sign-off did not report in R29. Its figures: hold -12.2 to -10.2 ps
    by its own timing; 184 new or resized cells, 365 nets to route. Not routed, since it
    would leave R29's misses where they are.
  - ``insert_buffer`` in place of the odb edit of the half-way clock buffers stops with
    SIGFPE in the detailed placer's ``legalCellPos``.
  - The ECO's own hold view and sign-off's differ on the input port paths of
    ``tex_ret_data`` (-10.2 ps here, met at sign-off in R29); which of the two constraints
    sets is right for those ports is not traced.
- Far-sink copies on the routed database are off by default from now on
  (``ECO_FAR_SINKS=1`` turns them on). They cut clock-pin slew to 65.8 ps on 2 pins, so
  the fix serves; what it lacks is the latency of the far registers, which a copy driven
  from the gate group's buffer by a long wire cannot keep. A copy with its latency
  balanced against its group (placed half way, or a smaller copy with a delay of its own
  subtracted elsewhere) is the next form, on a timing that sees its wire.
- DRT-1231 on SI pins inside search and repair: two pins in R31, and the first of them twice in R25; each stop
  costs an hour.

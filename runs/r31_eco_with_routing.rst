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

and the second attempt started at 18:25 from that database. Each attempt repeats the 0th
and 1st iterations, about an hour. The second attempt ended its 0th iteration with 5,207
violations and its 1st with 1,736, and at 19:35 its 2nd iteration stood at 50% with 1,707
violations and no DRT-1231, past the point (40%) where the first attempt had stopped.
The route had not ended when the session closed, so this record has no routed result, no
extraction, no threshold voltage ECO and no sign-off figure of R31.

Open
----

- Stripping the wires around the pin let the router past the point of the first stop, but
  the second attempt is not recorded to its end.
- The repair's clocks: the half-way buffers and the leaf copies should be routed and
  extracted before the slew and hold repair works on them (see above).
- The hold repair inserted buffers on write-data paths of the slice 0 SRAMs whose setup
  its own timing then read at -102.3 ps; with a setup margin it would leave them.
- A route of the same placement that gets past this pin at once would save an hour an
  attempt: the pin's cell and its neighbours, and why the full route reaches it while an
  incremental one does not, are not traced.

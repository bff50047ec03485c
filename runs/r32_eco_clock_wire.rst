R32 ECO with routing: one clock wire split, stopped
===================================================

R32 runs the ECO stage with routing in its narrowed form (97ba3d4, ``ECO_REPAIR=1``) on
R29's routed database, the same database that R31 started from (the stages to route of
R31, whose figures equal R29's). It ran in a clone of 97ba3d4 with that build copied in
(``make -f flow/flow.mk FLOW_CORES=14 ECO_REPAIR=1 flow-eco``); it is not a clean run.

Why this form
-------------

R31 (runs/r31_eco_with_routing.rst) showed that the repair times every net that it
changes without wire, and that its far-sink copies, slew buffers and hold buffers made
sign-off worse. Its half-way clock buffer on ``clkbuf_leaf_102_clk`` did what it was for:
the write data of the slice 0 bank 1 SRAM, R29's hold miss, had +21.5 ps. On R29's route
the ECO's own timing gives that miss as sign-off does:

.. code-block:: text

   g_slice[0].u_slice.g_bank[1].u_sram.u_macro/wd_in[125] (fakeram_256x128)  367.44  358.48   -8.96 (VIOLATED)

The setup slack at the same pins is +2.7 ps at SS (``wd_in[105]``), and an earlier SRAM
clock takes it away, so the threshold voltage stage has to give it back, as it did in R31
(-143.0 to +1.9 ps by its own timing). The hold paths that the SRAM launches have
+152.5 ps, so an earlier launch leaves them met. The narrowed form therefore splits only
the clock wire whose buffer input is over the 320 ps limit, and repairs neither slew nor
hold (``ECO_SLEW=1`` and ``ECO_HOLD=1`` turn them on):

.. code-block:: text

   eco route: before
   worst slack max -56.1
   worst slack min -12.2
   clock wires: delaynet_52_clk 79.8 um, clkbuf_leaf_102_clk_half added
   clock wires: 1 buffers on clock wires over 50 um and 320 ps
   eco route: after repair
   worst slack max -102.1
   worst slack min -67.3
   eco route: 1 new or resized cells, 2 nets to route again

The figures after the repair are those of the two halves without wire (EST-0027), which
read the SRAM clock 114 ps early; a global-route estimate of every net gives 62 ps.

The route
---------

With 2 nets to route, the router still covered the die in each iteration and found
violations in wiring that the ECO had not touched, and stopped with DRT-1231 on the very
pin of R25 and of R31's first attempt:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1586.
   [INFO DRT-0267] cpu time = 06:30:22, elapsed time = 00:30:10, memory = 5957.50 (MB), peak = 40256.09 (MB)
   [INFO DRT-0199]   Number of violations = 1572.
   [INFO DRT-0267] cpu time = 06:29:31, elapsed time = 00:30:02, memory = 6032.58 (MB), peak = 40256.09 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_slice\[1\].u_slice.g_bank\[2\].u_read.g_group\[1\].data_reg\[21\]$_DFF_P_/SI does not have access point

The stage's remedy stripped 57 nets around it and started the second attempt at 01:38;
it was stopped by hand at 01:45, since R31's attempts show that a second pin stops it
again at the end of its 2nd iteration and the third attempt needs another 1 h 27 min,
which the session did not have. R32 has no routed result and no sign-off figure.

What it decided
---------------

- DRT-1231 and the 1,500 violations after the 0th iteration do not come from what the ECO
  changes: 2 nets here, 868 in R31, 32,000 in R25, the same pin each time. Reading R29's
  route back and routing it again finds about 1,500 violations in wiring that the first
  route ended clean. The next step is the route stage run on R29's database with no
  change at all, to see the same, and then to find what differs between the route's own
  end state and the database that it wrote (fill cells, patches, or pin access on the
  reloaded design).
- Until then each ECO with routing on this placement costs about 3 h 30 min (three
  attempts), which is more than a sign-off run can hold.

R21 release run without the port move
=====================================

``make signoff`` ran in a fresh clone at commit 8a098c9, with an empty ``HOME``, at 14
flow threads. The RTL is that of review W18 (7329c8b): the texture request queue's output
register and its second select register for ``valid_port``, ``popped`` and the read
pointer. The port move is off, so every register stays where the placer puts it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 69,378 cells
   * - placement, ideal clock
     - 28 min
     - WNS -212.1 ps, TNS -66.0 ns, 48% utilization
   * - clock tree and repair
     - 10 min
     - WNS -110.8 ps over 1,206 endpoints; hold -19.4 ps after 3,325 hold buffers, by the
       repair's own table
   * - global route
     - 10 min
     - overflow 0 after 9 extra iterations, 1,486,850 um
   * - repair on global-route parasitics
     - 36 min
     - setup -126.6 to -107.4 ps, 2,339 to 1,503 endpoints; hold -32.4 ps after 1,044 more
       hold buffers, by the repair's own table

Placement
---------

All but two of the failing endpoints at placement are on ``tex_req_ready``'s tree to the
output register's 517 selects, or on the outputs of that register. With no move, the tree
reaches the worst select through six buffers:

.. code-block:: text

   failing setup endpoints at slow by unit (count, worst slack):
     port -> u_tex_request                               517   -212.1
     u_tex_request -> port                                42    -87.6
     port -> port                                          1    -22.1
     u_intake -> u_scoreboard                              1     -0.8

   tex_req_ready (in)                                             688.5
   input588/Y (BUFx12_ASAP7_75t_R)                                753.9
   place23585/Y (BUFx6f_ASAP7_75t_L)                              799.2
   place23584/Y (BUFx10_ASAP7_75t_L)                              831.6
   wire24121/Y (BUFx16f_ASAP7_75t_R)                              892.1
   u_tex_request.u_port/place23583/Y (BUFx6f_ASAP7_75t_L)         967.8
   u_tex_request.u_port/place23572/Y (BUFx3_ASAP7_75t_L)  26 loads 1040.7
   u_tex_request.u_port/_2644_/Y (AND2x2_ASAP7_75t_R)            1136.3
   u_tex_request.u_port/_2645_/Y (AO21x1_ASAP7_75t_SL)           1158.4
   slack (VIOLATED)                                               -212.1

The W18 register is met here: ``valid_port`` is no longer among the failing endpoints.

Clock tree
----------

The project's clock report on the tree's database (placement parasitics):

.. code-block:: text

   PASS port registers within 50.0 ps of the mean clock latency at slow (0 outside, -15.2 to +47.9 ps)
   PASS port registers within 50.0 ps of the mean clock latency at fast (0 outside, -13.0 to +44.4 ps)
   clock latency of the flops: min 370.2 ps, max 435.1 ps, spread 65.0 ps      (slow)

R16 had 195 port registers outside the window at SS and 514 at FF on its global-route
database. With the TT libraries and placement parasitics no register clock pin is over
60 ps (R20's tree had 4, all on one balance buffer). Hold cells at the tree by the end of
their chains (tests/targets/hold_buffers.tcl):

.. list-table::
   :header-rows: 1

   * - class
     - R12
     - R16
     - R21
   * - scan links
     - 8,200
     - 1,360
     - 1,195
   * - port inputs
     - 1,342
     - 1,064
     - 926
   * - macros
     - 106
     - 0
     - 0
   * - other
     - 429
     - 939
     - 1,204
   * - all, by the repair's line
     - 6,808
     - 2,109
     - 3,325

R12's classes were counted by another method.

Global route
------------

Global routing needed 9 extra iterations, against none in R16, and ended with no
overflow. The repair on its parasitics then took setup from -126.6 to -107.4 ps:

.. code-block:: text

   Total          8430045       2281272           27.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1486850 um
       final |       3 |     337 |       36 |      0 |    56 |    +0.0% | -107.376 |   -31122.3 |   -59392.5 |   1503 | u_tex_request.u_port/q\[504\]$_DFF_P_/D
       final |       0 |    1044 |            0 |    +0.2% | -32.411 | -855.038 | u_tex_return.ret_data[369]$_DFF_P_/D

.. image:: ../doc/images/global_route_r21.png

R21's database after global routing and its repair (make picture).

Detailed route
--------------

The router ran alone on the machine from 04:25, at 14 threads, to its own end
(``-droute_end_iter 64``). Pin access took 4 minutes. The memory lines of its 0th pass:

.. list-table::
   :header-rows: 1

   * - share of the die
     - elapsed
     - memory
     - violations so far
   * - 10%
     - 3 min
     - 18.4 GB
     - 0
   * - 30%
     - 11 min
     - 32.8 GB
     - 7,892
   * - 50%
     - 21 min
     - 33.6 GB
     - 13,917
   * - 70%
     - 34 min
     - 36.8 GB
     - 14,647
   * - 90%
     - 52 min
     - 39.8 GB
     - 20,532
   * - 100%
     - 65 min
     - 38.8 GB (peak 42.3 GB)
     - 33,241

As in R12 and R13, the memory follows the share of the die that has been routed, not the
thread count. Most of the violations are on M2, the layer of pin access:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    396      0    488      0     66      0     36      0
   EOL                  0      0   1579      0    460      0    173      0     41      0      4      0      8
   Metal Spacing      721      0    855      0   2293      0    525      0    394      0     24      0      8
   Recheck             27      0   4349      0   2862      0    880      0    292      0     55      0      2
   Short                0      1   2904    143   1180     23    343     50    447     25    204      0     19
   eolKeepOut           0      0   8859      0   1524      0    765      0    180      0     12      0     24
   Total wire length = 1316220 um.
   Total number of vias = 1065986.

The 1st pass began at 05:40, and the run was stopped at 06:35 at 60% of it (18,397
violations so far), since the session was ending.

Detailed route, resumed
-----------------------

The route stage ran again in the same clone, on the same global-route database, at the
same 14 threads (``make -f flow/flow.mk flow-route FLOW_CORES=14``), alone on the machine,
from 07:25 to 12:08. Its 0th pass repeated the first attempt's to the violation (33,241).
Pin access took 6 minutes, against 4 in the first attempt. The router's own iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - elapsed
     - violations after it
     - peak memory so far
   * - 0th optimization
     - 66 min
     - 33,241
     - 43.2 GB
   * - 1st optimization
     - 87 min
     - 5,055
     - 47.2 GB
   * - 2nd optimization
     - 59 min
     - 3,189
     - 47.2 GB
   * - 3rd optimization
     - 32 min
     - 46
     - 47.2 GB
   * - 4th, guides tiles
     - 10 min
     - 10
     - 47.2 GB
   * - 5th, guides tiles
     - 2 min
     - 10
     - 47.2 GB
   * - 6th, stubborn tiles
     - 17 min
     - 0
     - 47.2 GB

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
       elapsed time = 00:16:35, memory = 38948.15 (MB).
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 55:43:05, elapsed time = 04:32:49, memory = 38948.16 (MB), peak = 47157.14 (MB)
   Total wire length = 1313998 um.

The router converged in seven iterations and 4 h 33 min, and the stage, with fill, took
4 h 43 min (maximum resident set 48.3 GB by ``time -v``). The first three passes rip up the
whole die and take 3 h 32 min of it; the later ones work only on tiles with violations.
The 1st pass needed 47.2 GB, more than the machine's 47 GB of memory. A 12 GB swap file
was added to the machine (outside the repository) at 09:13 as a guard against the kernel
stopping the run; the log does not say how much of it was used.

Where the memory goes: pin access ends at 1.9 GB, track assignment at 3.6 GB and the
preparation at 3.9 GB; the 0th pass then rises to 18.4 GB within its first 10% and 30.2 GB
by 20%, and does not fall between passes (38.9 GB after the 0th and after the 2nd). The
peak is therefore in the router's passes over the die, and the memory it takes there is
not handed back between them. One trial with ``MALLOC_ARENA_MAX=4`` (the C library's
limit on its per-thread heaps) was stopped after 8 minutes, at 20,000 of 58,950 pin
access groups, against 3 min 38 s for all of them in the first attempt: the threads then
wait on the heaps' locks (690% of CPU at 14 threads). The cause of the growth inside a pass
is not found. A wider M5 and M6 strap pitch (fewer via stacks from M2 to M5 in the router's way),
was not changed or tried in this run.

ECO on the routed database
--------------------------

The ECO stage (``flow-eco``, 13 min) extracted the routed wires and swapped threshold
voltages only, so that no wire moved. Its own figures, on its extraction (sign-off's figures
follow below):

.. code-block:: text

   eco: before
   worst slack max -121.4
   worst slack min -32.2
   tns max -70051.2
   eco: setup pass 0, 1812 failing endpoints, 3002 cells to SLVT
   eco: setup pass 1, 492 failing endpoints, 5 cells to SLVT
   eco: setup pass 2, 492 failing endpoints, 0 cells to SLVT
   eco: hold pass 0, 268 failing endpoints, 0 cells slowed
   eco: 3007 cells to SLVT, 0 cells slowed, SLVT share 10.77%
   eco: after
   worst slack max -95.9
   worst slack min -32.2
   tns max -31062.0

The swaps took setup from -121.4 to -95.9 ps and left 492 endpoints failing, none of which
a faster cell could still help. No hold endpoint had a cell that could be slowed with
20 ps of setup left on it, so hold stayed at -32.2 ps. The slew report listed 164 pins
over 320 ps before and 165 after, the worst 388 ps on buffers of the placer
(``place20174``).

Sign-off
--------

``make signoff-checks JOBS=10`` ran on the final database from 12:33 to 13:30. The run's
output, with the notes that name the tool's method and the pending rows' texts left out:

.. code-block:: text

   PASS  size         2 of 2 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        15 of 15 items passed, 87 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  crossings    2 of 2 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  macros       7 of 7 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 641 s
   OPEN  electrical   7 of 13 items passed, 642 s
           fail slew/func/SS: 148 pins over; worst place20174/A 0.3883 ns (at most 0.32)
           fail slew/func/TT: 59 pins over; worst _073405_/A2 0.3575 ns (at most 0.32)
           fail slew/func/FF: 84 pins over; worst _073405_/A2 0.3772 ns (at most 0.32)
           (the same three in shift mode)
   OPEN  slack        29 of 36 items passed, 647 s
           fail setup/func/SS: -0.10027 ns (at least 0), tex_req_ready to u_tex_request.u_port/q[504]$_DFF_P_/D; 492 of 36430 endpoints miss, by 32.92 ns in all
           fail output_setup/func/SS: -0.050344 ns (at least 0), u_tex_request.u_port/q[209]$_DFF_P_/QN to tex_req_data[209]; 10 of 2104 endpoints miss, by 0.2054 ns in all
           fail setup/func/TT: -0.020057 ns (at least 0), tex_req_ready to u_tex_request.u_port/q[311]$_DFF_P_/D; 168 of 36430 endpoints miss, by 1.412 ns in all
           fail hold/func/TT: -0.005679 ns (at least 0), tex_ret_data[487] to u_tex_return.ret_data[487]$_DFF_P_/D; 8 of 36430 endpoints miss, by 0.03052 ns in all
           fail hold/func/FF: -0.022468 ns (at least 0), tex_ret_data[369] to u_tex_return.ret_data[369]$_DFF_P_/D; 121 of 36430 endpoints miss, by 0.8521 ns in all
           (hold in shift mode the same as in func mode)
   PASS  corners      11 of 11 items passed, 647 s
   FAIL  lvs          7 of 8 items passed, 660 s
           fail pending/*: nothing fails under the pending row quickstep_rf:lvs: remove the row
   PASS  power        3 of 3 items passed, 889 s
   PASS  rtl          6 of 6 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1251 s
   PASS  ir           2 of 2 items passed, 1458 s
   FAIL  routing      5 of 6 items passed, 2272 s
           fail pending/*: nothing fails under the pending row quickstep_rf:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2432 s
           fail pending/*: nothing fails under the pending row quickstep_rf:drc: remove the row
   PASS  exceptions   3 of 3 items passed, 3360 s
   OPEN  clocks       5 of 10 items passed, 3362 s
           fail port_skew/func/SS/clk: 0.10448 ns (at most 0.05), u_tex_return.ret_data[369]$_DFF_P_/CLK at 0.4731, mean 0.3686; 238 of 3302 port registers over
           fail slew/func/TT: 122.55 ps (at most 60), u_tex_request.g_entry[1].u_data.g_group[2].data_reg[10]$_DFF_P_/CLK; 43 of 16903 pins over
           fail port_skew/func/TT/clk: 0.099386 ns (at most 0.05), u_tex_return.ret_data[369]$_DFF_P_/CLK at 0.3798, mean 0.2804; 220 of 3302 port registers over
           fail port_skew/func/FF/clk: 0.097609 ns (at most 0.05), u_tex_return.ret_data[369]$_DFF_P_/CLK at 0.3297, mean 0.2321; 226 of 3302 port registers over
           fail slew/shift/TT: 122.55 ps (at most 60), u_tex_request.g_entry[1].u_data.g_group[2].data_reg[10]$_DFF_P_/CLK; 43 of 16903 pins over
   PASS  constrained  19 of 19 items passed, 3362 s
   PASS  sdc          20 of 20 items passed, 3370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL quickstep_rf (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock line read N/A in the clone, which has no locked copy beside it.

Routing, DRC and LVS now pass every item of their own: their only failure is that the
pending rows of commit 8a098c9 still list them, and the tool asks for the rows to be
removed. Neither the 25 shapes missing from R12's GDS nor R12's VDD and VSS shorts are
reported any more; DRC ran on 157 of the die's 782 windows, as the tool chooses them. The
rows are removed on main after this run. Setup at SS reads -100.3 ps by sign-off against
-95.9 ps by the ECO's own extraction, on the same ``tex_req_ready`` tree.

The clock check disagrees with the project's clock report at the tree: that report read
every port register within 50 ps of the mean arrival and no clock pin over 60 ps at TT on
placement parasitics, while sign-off on the routed database finds 238 port registers over
at SS, the worst the texture return register ``ret_data[369]`` 104 ps after the mean. It
is also the endpoint of the worst hold miss (``tex_ret_data[369]``, -22.5 ps at FF): a
late capture clock eats the hold margin of an input path.

The hold report at FF shows where the arrival comes from: the register's leaf buffer
``clkbuf_leaf_34_clk_regs`` drives 13 loads and 35.4 fF, and takes 102 ps, with 111 ps of
slew at the register's clock pin. By tests/targets/leaf_distance.tcl, its other eleven
registers and its dummy load lie within 8 um of it at the west edge (x = 2 to 10 um), and
``ret_data[369]`` lies 68 um away, at x = 69 um. Over the whole tree, 202 of 16,979
registers lie more than 30 um from the buffer that clocks them, on 46 leaf nets: all but 4
of them are data registers of the texture request entries behind their gates' buffers,
the registers of the clock-pin slew misses. The report gives the same numbers on the tree
stage's database (4_cts.odb) as on the final one, so these sinks were far from their
buffers when the tree was built; the project's clock report on placement parasitics read
their slew as under 60 ps, and the routed wires do not.

.. code-block:: text

   leaf nets 2006, sinks 16979, sinks over 30 um from their leaf buffer 202 on 46 nets
     71.55 u_tex_request.g_entry[0].u_data.g_group[4].data_reg[28] clkbuf_2_3__f_u_tex_request.g_entry[0].u_data.g_group[4].gclk
     67.77 u_tex_return.ret_data[369] clkbuf_leaf_34_clk_regs
   of them in u_tex_return: 4

Sign-off checks again, with the stale rows removed
--------------------------------------------------

The sign-off checks ran a second time on the same databases, in a clone of commit 3171715
(whose flow, RTL, constraints and sign-off configuration equal 8a098c9's; only records and
the pending rows differ), from 13:23 to 14:19:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 640 s
   OPEN  electrical   7 of 13 items passed, 719 s
   OPEN  slack        29 of 36 items passed, 724 s
   PASS  routing      5 of 5 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  exceptions   3 of 3 items passed, 3206 s
   OPEN  clocks       5 of 10 items passed, 3208 s
   PASS  constrained  19 of 19 items passed, 3208 s
   PASS  sdc          20 of 20 items passed, 3212 s
   SIGNOFF OPEN quickstep_rf (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other group passed as in the first run, with the same figures in the open ones.

Own scripts
-----------

The project's own scripts ran after the sign-off command, on the final database and
netlist:

.. code-block:: text

   16903 scan flops in the netlist, 16903 on traced chains, 0 broken chains
   ERROR chain 9 after 1058 shifts: scan_out 1, expected 0
   ERROR chain 9: output known after 1057 shifts, the chain has 1058 flops
   1218 shifts at 100 MHz, 160 bits checked per chain, 78 errors
   SCAN FAIL
   FOUR-STATE PASS   (RTL, and the final netlist)
   PASS final outline equals the floorplan's (die (0.0, 0.0, 332.64, 222.48), core (1.08, 1.08, 331.56, 221.4))
   PASS starting utilization 47.08% for 47% (from 46.5 to 47.5)
   final utilization 49.93%
   PASS SLVT share 10.77% of 83536 cells (at most 28%)
   PASS every port on the edge and layer of its prefix (3245 ports, 0 deviations)
   PASS pin order, regions and pitch of the pin plan (26 groups, 0 deviations)
   clock latency of the flops: min 344.3 ps, max 473.1 ps, spread 128.8 ps
   FAIL port registers within 50.0 ps of the mean clock latency at slow (238 outside, -24.0 to +104.5 ps)
   FAIL port registers within 50.0 ps of the mean clock latency at fast (226 outside, -18.8 to +97.6 ps)
   PASS slice 1 bank 3: read slack +621.8 ps (the least of the 16 banks; the greatest +726.3 ps)
   PASS worst read slack positive and single-cycle in every bank (0 of 16 missed)
   TARGETS FAIL: clock_slow clock_fast

On the routed parasitics the project's clock report now agrees with sign-off's port skew
(238 registers outside at SS). The scan shift test fails: chain 9 of the final netlist delivers its pattern one shift
early, as if one of its 1,058 flops passed its input straight through; the other 15
chains shift clean. The test simulates the netlist with the kit's zero-delay cell models,
where a flop whose clock passes through more buffers than its predecessor's can take the
new value in the same edge. A later trace of chain 9 with a probe on each of its 1,058 flops found the link: flop 927
(``u_alu_return.g_entry[2].g_component[0].u_data.g_group[2].data_reg[23]``) drives the
scan input of flop 928 (``u_tex_request.u_port/q[232]``) by a wire alone, and the capture
flop's clock passes 14 zero-delay cells against the launch flop's 9, so that in the
simulator's event order flop 928 takes the bit that flop 927 launches on the same edge.
Counting gate evaluations on every link of the 16 chains, this is the only link with no
margin; the deeper links of chains 3, 4, 7 and 8 have one or two hold buffers on their
scan input. Sign-off gives this link a shift-mode hold slack of +45.4 ps at SS, +38.4 ps
at TT and +34.2 ps at FF. It is a race of the zero-delay simulation, not a fault of the
chain. The test now gives every flop output a clock-to-Q delay of 50 ps in simulation
(tests/scan_shift/clock_to_q.py) and passes on this netlist with 0 errors; a netlist with
one chain flop clocked on the falling edge still fails it with exactly the old symptom.

Not run and open
----------------

- Time: with about 80 minutes of placement, tree and global routing, 4 h 43 min of route
  stage, 13 minutes of ECO, 12 minutes of final stage and over 50 minutes of sign-off, a
  complete ``make signoff`` of this design takes longer than one working session of this
  project; R21 was run in two parts on the same clone, split after global routing.
- Router memory: 47.2 GB at the peak of the 1st pass, more than the machine has.
- Setup on ``tex_req_ready``'s tree: -107.4 ps after global-route repair. The fix is the
  output register's selects beside the ready pin (R22: -178.6 ps placed with the tree
  built after the move), but the output move left global routing with overflow in R18 and
  R20, so the floorplan of the west column must change first.
- Hold at FF on the texture return inputs: -32.4 ps after global-route repair, by the
  repair's own table (R16: -13.8 ps).

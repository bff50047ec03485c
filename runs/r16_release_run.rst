R16 release run with the read pointer copies
============================================

``make signoff`` ran in a fresh clone at commit 1e6b7fd, with the locked limits copied in
and an empty ``HOME``, at 14 flow threads. The RTL holds the read pointer of the texture
request queue in 16 copies, one for each group of 32 request pins (review W15), and the
port register move of R15 is off. Everything else is R15's flow: timing repair at global
route, the router to its own end, leaf buffers moved to their registers, scan links drawn
again by clock leaf, and the ECO stage of threshold voltage swaps.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 64,687 cells, 16,952 flops (R15: 64,672 and 16,907)
   * - global placement
     - 19 min
     - no port move
   * - placement, ideal clock
     - 3 min
     - WNS -196.5 ps, TNS -40.6 ns, 486 failing endpoints (R15 -347.3 ps, -110.9 ns)
   * - clock tree and repair
     - 27 min
     - WNS -107.9 ps over 227 endpoints after setup repair; hold -3.5 ps after 2,109
       hold buffers, by the repair's own table (it aims at a 10 ps margin)
   * - global route
     - 7 min
     - overflow 0, 1,522,021 um
   * - repair on global-route parasitics
     - 56 min
     - setup -222.1 to -114.2 ps, 2,489 to 222 endpoints; hold -56.3 to -13.8 ps after
       2,122 more hold buffers
   * - detailed route, first pass
     - 68 min
     - 35,787 violations, peak 43.0 GB; stopped in the second pass

Placement
---------

The read pointer copies did what they were for. The worst output path now starts at a
copy that drives 32 multiplexers through one buffer, and the time goes on the far side of
the multiplexer:

.. code-block:: text

   u_tex_request.read_copy[45]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)            68.4
   place23115/Y (BUFx10_ASAP7_75t_L)       fanout 32  29.1 fF               117.3
   _80680_/Y (OA222x2_ASAP7_75t_R)                                         204.2
   _80681_/Y (INVx1_ASAP7_75t_R)           16.5 fF   263.4 ps slew          414.5
   tex_req_data[506] (out)                                                516.5
   data required time                                                     320.0
   slack (VIOLATED)                                                      -196.5

   failing setup endpoints at slow by unit (count, worst slack):
     u_tex_request -> port                               436   -196.5
     port -> u_tex_request                                50   -172.8

The queue entries are placed beside their data sources, not their pins. Of the 1,584
entry flops, the median lies 113 um and the 90th percentile 206 um from the west
edge, so every output carries 100 to 200 um of wire after its entry, against a budget of
320 ps from the clock. The second group, ``tex_req_ready`` to the pointer copies, runs
through the pop condition before the fan-out to the 48 copy flops, since synthesis
merged the ready with the pop into one enable.

Clock tree
----------

.. code-block:: text

   cts: 15 leaf buffers moved to their registers
   scan: chain links across clock leaves, 13140 before and 2787 after
       final |     109 |    3209 |       99 |      0 |    72 |    +0.1% | -107.900 | ... | 227 | u_tex_request.read_copy\[4\]$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2109 hold buffers.

tests/targets/hold_buffers.tcl counts the hold cells in the tree stage's database by the
end of their chain. It finds 3,363 cells named by hold repair (3,360 HB4 delay cells and
3 BUFx2), more than the 2,109 of the repair's own line, which counts insertions:

.. list-table::
   :header-rows: 1

   * - class
     - R12 tree
     - R16 tree
   * - scan shift paths (the chain ends at a scan input alone)
     - 8,200
     - 1,360
   * - port inputs (the chain starts at an input port)
     - 1,342
     - 1,064
   * - macro pins
     - 106
     - 0
   * - other
     - 429
     - 939

On the placed database, which has no hold cells, the script reports none and exits with
status 1. R12's classes were counted by another method on R12's database, which no longer exists,
so only the scan class, which fell from 8,200 to 1,360 with the scan links drawn by clock
leaf, compares with confidence.

Global route
------------

.. code-block:: text

   M3             1770819        807025           45.57%             0 /  0 /  0
   Total          8429680       2332159           27.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1522021 um
       final |     125 |    1645 |      161 |      0 |   113 |    +0.1% | -114.202 | ... | 222 | tex_req_data[503]

The repair on global-route parasitics met neither setup nor hold. Setup stopped at
-114.2 ps on the texture request outputs, whose wire from the entries it cannot shorten.
Hold stopped at -13.8 ps, where the repair aims at +10 ps, on the texture return register's inputs
(``u_tex_return.ret_data[266]``), after 1,820 iterations over 1,356 endpoints that began
at -56.3 ps on the scan inputs of the texture write register. The route was started all the same, since
this run is the release attempt and its route, ECO and sign-off figures are the ones
missing from every run since R12.

.. code-block:: text

       final |       0 |    2122 |            0 |    +0.4% | -13.778 | -239.475 | u_tex_return.ret_data[266]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0009] Clock clk slack -114.087

.. image:: ../doc/images/global_route_r16.png

R16's global-route database after its repair (make picture), placed with no port move.
The texture queue's entry flops lie spread across the die, a median 113 um from the west
edge.

Texture return input
--------------------

One ``tex_ret_data`` bit, bit 232, shows how the return inputs stand on R16's global-route
database, timed with the flow's constraints on global-route parasitics in one session per
corner (tests/targets/session.tcl). R12's figures are from its routed database.

.. code-block:: text

   register at (139.2, 187.7), pin at (0.0, 174.9), distance 152.0 um

   SS setup                                                          time
     clock of the reference register (u_decode.count_q[190])        478.0
     tex_ret_data[232] (in), after 650 ps                          1129.9
     hold29766/Y (BUFx2_ASAP7_75t_R)                       31.1    1161.0
     hold26969/Y (HB4xp67_ASAP7_75t_R)                    106.4    1267.4
     hold29767/Y (BUFx2_ASAP7_75t_R)                       37.7    1305.1
     input735/Y (BUFx2_ASAP7_75t_L)                        30.2    1335.2
     place24103/Y (BUFx3_ASAP7_75t_L)      24.3 fF          48.1    1383.3
     u_tex_return.ret_data[232]$_DFF_P_/D                           1412.3
     clkbuf_leaf_37_clk_regs/Y             16.4 fF         140.0    1457.6
     capture clock at the register                                  1459.5
     slack                                                            -7.9

   FF hold
     clock of the reference register (u_scoreboard.entry_busy[2])   256.9
     three hold cells                                                69.0
     u_tex_return.ret_data[232]$_DFF_P_/D                            385.3
     clkbuf_leaf_37_clk_regs/Y                             145.7     370.5
     capture clock at the register                                   373.0
     slack                                                             2.3

.. list-table::
   :header-rows: 1

   * - ``tex_ret_data[232]``
     - R12, routed
     - R16, global route
   * - register to pin
     - 39.3 um
     - 152.0 um
   * - SS setup slack
     - +106.6 ps
     - -7.9 ps
   * - FF hold slack
     - -21.5 ps
     - +2.3 ps
   * - capture clock against the reference register
     - 72 ps late, through a 172.7 um leaf net
     - 116.1 ps late at FF, 18.5 ps early at SS; the leaf buffer takes 145.7 ps at FF

Hold is met here only with three hold cells on the input, which cost 175 ps of the setup
time at SS, and the register stands 152 um from its pin because no move took it there. The
cause in both runs is the leaf of the capture register: one buffer drives registers far
apart, so its wire alone delays the capture clock by 140 ps, while the port budget is
taken from the reference register's arrival. The leaf move of the tree stage moved 15
leaf buffers in R16 and did not reach this one. Registers at their pins on one short leaf
would need no hold cells on these inputs.

Port register clock arrivals
----------------------------

tests/targets/clock_report.tcl on the same database, one session per corner, failed the
window of 50 ps around the mean clock arrival of the flops at both corners (R12 routed: none
outside, -28.9 to +32.4 ps at SS):

.. code-block:: text

   corner slow, parasitics: global-route estimate
   clock latency mean over the flops: 443.0 ps
   clock latency of the port registers: min 409.5 ps (-33.5), max 514.9 ps (+71.9), spread 105.4 ps
   port registers outside the mean +- 50.0 ps: 195
       +71.9 ps   514.9 ps  FAIL   u_tex_request.g_entry[0].u_data.g_group[7].data_reg[5]$_DFF_P_/CLK
   corner fast, parasitics: global-route estimate
   clock latency of the port registers: min 257.6 ps (-19.4), max 354.3 ps (+77.3), spread 96.6 ps
   port registers outside the mean +- 50.0 ps: 514

The late registers sit behind the clock gates of the texture queue's entries and of the
texture write register, whose gated branches reach registers spread across the die, since
neither is placed at its pins.

Detailed route
--------------

The router's first pass took 68 minutes at 14 threads, and its memory rose while the
pass went on, from 18.6 GB at a tenth of the die to 40.2 GB at nine tenths, with a peak of
43.0 GB. The memory follows the share of the die routed, as R13 found: the router keeps
every routed region's data until the pass ends.

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:03:22, memory = 18598.04 (MB).
       Completing 50% with 14890 violations.
       elapsed time = 00:22:21, memory = 33378.96 (MB).
       Completing 100% with 26820 violations.
       elapsed time = 01:08:17, memory = 39340.88 (MB).
   [INFO DRT-0199]   Number of violations = 35787.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3059    140   1291     17    414     73    575     25    232     10     27
   eolKeepOut           0   9549      0   1518      0    912      0    162      0     36      0      6
   [INFO DRT-0267] cpu time = 13:59:40, elapsed time = 01:08:27, memory = 38971.91 (MB), peak = 42976.75 (MB)

The run was stopped eight minutes into the router's second pass. Two more passes over the
whole die at about an hour each, the later passes, the ECO stage, the final stage and the
sign-off run could not end within the time left for this run, and the machine was needed
for R18, which places the next texture queue. So R16 gives no route, ECO, DRC, LVS or
sign-off figure, and no router convergence figure beyond the first pass.

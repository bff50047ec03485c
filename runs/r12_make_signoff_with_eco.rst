R12 make signoff from a clean checkout, with the ECO stage
==========================================================

``make signoff FLOW_CORES=10 JOBS=10`` ran in a fresh clone at commit e5ea075, with an empty
``HOME``, from synthesis to GDS and then through ``make signoff-checks``. The RTL is the
frozen one of b59bc56. Before the checks began, the clone was moved to 75873fe, which
changes no flow file: it drops the ``record`` row from signoff/pending and adds a review
note. The run began at 01:48 and its own scripts ended at about 05:20.

Flow stages
-----------

Every stage up to the clock tree gave the same database as R11 (the clock-tree log's
balance and repair lines are equal line for line, 6,808 hold buffers included).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis to detailed placement
     - 15 min
     - 2.1 GB
     - 67,720 cells, 46.95% at the start
   * - clock tree
     - 8 min
     - 2.3 GB
     - -329.3 ps setup after the tree and repair (placement parasitics)
   * - global route
     - 6 min
     - 3.7 GB
     - overflow 0
   * - detailed route, one pass
     - 37 min
     - 43.0 GB
     - 32,038 router violations
   * - ECO repair (flow/scripts/eco.tcl)
     - 6 min
     - below 6 GB
     - see below
   * - ECO route, two passes (flow/scripts/eco_route.tcl)
     - 83 min
     - 44.7 GB
     - 32,305 after the first pass, 4,596 after the second
   * - final report and GDS
     - 6 min
     - 4.6 GB
     - 6_final.odb, .gds, .v, .spef
   * - signoff-checks
     - about 50 min
     -
     - see below

The ECO repair read the routed wires' parasitics (flow extraction, both corners):

.. code-block:: text

   eco: before
   worst slack max -174.7
   worst slack min -37.5
   tns max -49271.6
   [INFO RSZ-0034] Found 81 slew violations.
   [INFO RSZ-0038] Inserted 80 buffers in 81 nets.
   [INFO RSZ-0094] Found 1415 endpoints with setup violations.
       final |       0 |     471 |        1 |      0 |    16 |    +0.0% | -151.366 |   -27890.5 |    -2407.9 |     22 | u_tex_request.u_head.g_group\[2\].u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1568 endpoints with hold violations.
       final |       0 |    1510 |            0 |    +0.4% | -28.830 | -2830.637 | u_tex_return.ret_data[119]$_DFF_P_/D
   eco: 2039 cells new, resized or moved; 4188 nets rerouted

Setup repair left 22 endpoints of 1,415; hold repair left the texture return inputs,
whose setup at SS leaves no room for delay. The ECO route then routed every signal net
again, and its own extraction after the route read:

.. code-block:: text

   eco: after
   worst slack max -211.0
   worst slack min -26.4
   tns max -14294.9
   place18087/A                          320.00  698.54 -378.54 (VIOLATED)

The new wires differ from those that the repair was made on, so that some slews and the
worst path came out worse than the repair left them (review W12).

Two ways of keeping the wires of untouched nets were tried first on R11's database and
failed (review W11): with the repair's guides on every net, the router's first pass laid
new wires over the old ones (1.6 million violations at 30%) and was stopped by the
kernel at 49 GB; with the guides of wired nets removed, the same count and 46 GB. Three
allocator settings were also tried for the router's memory on that database:
``MALLOC_ARENA_MAX=2`` made pin access four times slower, and jemalloc left the first
pass at 27 GB after five minutes, as without it. The router keeps every worker of a batch
of a quarter of the die until the batch ends, so that its memory follows the die and the
routed shapes, not the thread count.

Sign-off
--------

``signoff run signoff/quickstep_rf.toml -j 10 --record``, both modes, SS, TT and FF, on the
final database:

.. code-block:: text

   SIGNOFF OPEN quickstep_rf (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that is not open or not applicable passed: design, bench, coverage, mutants,
size, structure, placement, grid, equiv, macros, gatesim, crossings, parasitics, corners,
rtl, power, ir, sdc, constrained, exceptions, goals. ``lock`` was not applicable in the
clone, which has no locked copy beside it; ``signoff run --only lock`` in the working
checkout passed (2 of 2). ``record`` wrote 27 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - R11
     - R12
   * - setup, func, SS
     - -179.3 ps, 1,561 endpoints, -49.5 ns
     - -211.0 ps, 300 endpoints, -14.29 ns
   * - setup, func, TT / FF
     - -69.3 / -8.7 ps
     - -80.8 ps (21) / -18.5 ps (9)
   * - hold, both modes, SS / TT / FF
     - -26.4 / -27.9 / -35.7 ps
     - met / -1.9 ps (13) / -21.5 ps (148)
   * - setup, shift
     - met
     - met
   * - slew over 0.32 ns at SS / TT / FF
     - 273 / 106 / 142 pins, worst 0.489 ns
     - 110 / 39 / 21 pins, worst 0.699 ns; capacitance over on 17 pins
   * - clock-pin slew at TT
     - 110.3 ps, 66 pins
     - 107.9 ps, 61 pins
   * - port skew, SS / TT / FF
     - 32.8 / 42.2 / 49.7 ps
     - 32.4 / 41.9 / 49.3 ps (at most 50)
   * - routing violations by sign-off
     - 3,815
     - 52,632, of which 40,364 minimum-area and 9,049 corner-spacing (review W13)
   * - shorts (routing check / LVS)
     - 340 / 221
     - 308 / 191
   * - DRC, 157 of 782 windows
     - 6 rules
     - 13 rules; 25 shapes missing from the GDS
   * - power, IR drop VDD / VSS
     - 141.7 mW, 1.72% / 1.38%
     - 141.9 mW, 1.72% (12 mV) / 1.39%

The worst setup path is now from the head's bookkeeping register
``u_tex_request.move_extra_taken`` to a head data register, and then ``tex_req_ready`` to
the head's gate enables (-80.8 ps at TT, review W10). Hold at FF misses on the
``tex_ret_data`` inputs.

The routing check's note names the cause of the new minimum-area and corner misses:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

eco_route.tcl extracted before it wrote the database. The order is fixed after this run;
the fix has not been run.

Own scripts on the final database and netlist, all passing:

.. code-block:: text

   1224 shifts at 100 MHz, 160 bits checked per chain, 0 errors
   SCAN PASS
   FOUR-STATE PASS   (RTL, and the final netlist)
   PASS starting utilization 46.95% for 47% (from 46.5 to 47.5)
   final utilization 50.78%
   PASS SLVT share 6.83% of 88831 cells (at most 28%)
   PASS every port on the edge and layer of its prefix (3245 ports, 0 deviations)
   PASS pin order, regions and pitch of the pin plan (26 groups, 0 deviations)

The routed picture is doc/images/routed_r12.png (cells without fill, from 6_final.odb).

With the pending rows rewritten for R12, ``signoff run --only slack,electrical,clocks,lvs``
on R12's databases (``-D results=``) reported slack, electrical and lvs OPEN under their
new rows. Its clocks check was cut short by the 25-minute limit given to that command, so
the new clocks row was not checked by a run.

Collector count by synthesis and workload
=========================================

The RTL of commit a1db0f4, with the three-entry texture request queue and the in-flight
table of 1 + C + 6 entries, was synthesized by the flow at COLLECTORS = 1, 2 and 3, and the
workload test was run at each count. R12 gave 67,720 cells at COLLECTORS = 2 on the frozen
RTL of b59bc56, before those two changes. Nothing in the RTL was changed for these runs.
The parameter reaches synthesis through the flow's ``VERILOG_TOP_PARAMS``, which the slang
frontend passes on as ``-G COLLECTORS=C``:

.. code-block:: text

   make -f flow/flow.mk FLOW_WORK=$PWD/build/synth_cC FLOW_CORES=1 flow-synth \
     FLOW_ARGS="VERILOG_TOP_PARAMS='COLLECTORS C'"

The counts are those of ``synth_stat.txt``. The cells column includes the 16 macros, as in
the flow's own stage figures, and the standard cells column leaves them out. COLLECTORS = 2
gave the same 64,672 cells with FLOW_CORES=1 and 2.

.. list-table::
   :header-rows: 1

   * - COLLECTORS
     - cells
     - standard cells
     - flops
     - clock gates
     - standard-cell area
   * - 1
     - 59,590
     - 59,574
     - 15,198
     - 384
     - 8,327.9 um2
   * - 2
     - 64,672
     - 64,656
     - 16,907
     - 432
     - 9,484.9 um2
   * - 3
     - 70,870
     - 70,854
     - 18,622
     - 480
     - 10,545.2 um2

Each collector adds about 1,710 flops and 48 clock gates. The second collector adds 5,082
cells and the third 6,198. At COLLECTORS = 2 the current RTL lies 3,048 cells below R12. The
in-flight table shrank from 12 entries to 9 in that time, and the texture request queue was
rebuilt with three entries.

The same runs on c08b36d, whose RTL differs only in the tag fill's busy check (one term of
one compare), gave 59,596, 64,250 and 73,062 cells. Flat synthesis therefore moves by up to
2,192 cells (3%) on a change that small, and a step between counts is known only to about
that much. Flat synthesis gives no count by unit.

Workload by collector count
---------------------------

The bench takes its collector count as a localparam, and its top instance takes the RTL
default. ``tests/sizing/workload.sh C SEED...`` therefore builds a copy of the bench in
build/sizing/ with both set to C, and runs ``+test=workload`` once for each
``+verilator+seed+N``. At C = 2 the copy behaves as the bench itself, and seed 1, the
bench's sign-off seed, gives the sign-off figure. Every figure below was the same on
c08b36d, and the C = 2 row again on 1e6b7fd, whose read pointer copies change no cycle
of the queue. All figures are per kilocycle, against 500 operations, 250 texture requests and
250 returns.

.. code-block:: text

   tests/sizing/workload.sh 1 $(seq 1 9)
   tests/sizing/workload.sh 2 $(seq 1 20)
   tests/sizing/workload.sh 3 $(seq 1 9)

   collectors 2 seed 1 ops_per_kcycle 520.6 tex_req_per_kcycle 262.5 tex_ret_per_kcycle 256.0 BENCH PASS
   collectors 2 seed 3 ops_per_kcycle 499.0 tex_req_per_kcycle 249.5 tex_ret_per_kcycle 249.5 BENCH PASS
   collectors 2 seed 19 ops_per_kcycle 495.9 tex_req_per_kcycle 250.0 tex_ret_per_kcycle 254.1 BENCH PASS

.. list-table::
   :header-rows: 1

   * - COLLECTORS
     - seeds
     - operations, least / median / greatest
     - texture requests
     - texture returns
   * - 1
     - 1 to 9
     - 316.2 / 317.9 / 319.1
     - 158.1 to 159.8
     - 155.5 to 160.9
   * - 2
     - 1 to 20
     - 495.9 / 505.8 / 520.6
     - 249.5 to 262.5
     - 243.8 to 258.5
   * - 3
     - 1 to 9
     - 531.0 / 540.5 / 547.9
     - 265.5 to 274.4
     - 258.8 to 274.0

The bench prints these figures but does not hold them to the rate, so every run ends with
BENCH PASS. The rates are judged against the specification's limits by the sign-off
command, which runs seed 1 only.

At C = 2 two of the 20 seeds fall below 500 operations: seed 3 (499.0) and seed 19
(495.9). The texture requests fall below 250 at seeds 3 and 4 (249.5), and the returns at
seeds 6, 9, 17, 18 and 20 (243.8 to 248.4). The window holds 240 operations, so 500
operations a kilocycle is 480 cycles, and seed 19 takes 484.

Cause of the spread
-------------------

The workload sets the ALU and texture ready probabilities to 128 of 128 and no intake gaps,
so the seed changes only the texture round trip of each request, drawn from 8 to 40 cycles.
With that round trip fixed in a copy of the case, every seed gives the same figure:

.. code-block:: text

   mkdir -p build/sizing/fixed_delay && cp tests/cases/workload_* build/sizing/fixed_delay/
   sed -i -e 's/^00000008 /00000018 /' -e 's/^00000028 /00000018 /' \
     build/sizing/fixed_delay/workload_parameters.hex
   build/sizing/c2/obj/bench +verilator+seed+S +test=workload +period_ns=1 \
     +cases=build/sizing/fixed_delay

.. list-table::
   :header-rows: 1

   * - texture round trip
     - seeds
     - operations
   * - 8 to 40 cycles, drawn per request
     - 1 to 20
     - 495.9 to 520.6
   * - 24 cycles
     - 1, 3, 19
     - 506.3 at each
   * - 8 cycles
     - 1
     - 501.0
   * - 40 cycles
     - 1
     - 502.1

A texture return cannot be held off and wins its bank, so a collector whose read meets it
retries in a later cycle. How the returns fall against the reads of the two collectors
decides how often reads retry. The median seed lies only 1.2% over 500, so a few cycles of
retries in the 480-cycle window decide whether a seed meets the rate. Seed 1 gives the
greatest figure of the 20.

Choice and size estimate
------------------------

The requirement is one three-source operation every two cycles (500 a kilocycle) with one
texture request and return every four. C = 1 gives at most one operation every three
cycles and reaches 318, so it is out. C = 3 meets every rate at every seed tried, with at
least 31 operations to spare, for 6,198 more cells. C = 2 meets the operation rate at 18 of
20 seeds and at the sign-off seed, for the fewest cells of the two counts that come near
the rate. C = 2 is kept, with the margin open as design review W1.

The requirement's 50,000 cells was an estimate. At the current RTL and C = 2 synthesis
gives 64,656 standard cells, 29% over it. The placer starts from about the synthesized
count, and the fixed outline adds 10,422 taps and end caps. R12 grew from 67,704
synthesized standard cells to 88,831 routed logic cells (taps, end caps and fill not
counted) through repair, the clock tree and hold buffers. At the same ratio the routed
block at the current RTL holds about 85,000 logic cells. The corrected size is therefore
about 65,000 cells after synthesis and about 85,000 routed, both at C = 2. The routed
figure is scaled from R12, since no flow run was made on this RTL beyond synthesis. No
cell was added or removed to approach 50,000.

The output register of the texture queue (review W16) added 5,129 cells: synthesis gives
69,816 at f80bb5e (run R18) against 64,687 at 1e6b7fd (run R16), 2,183 of them in the
register's own module, whose 517 selects and the two next values in front of them replace
the and-or level of the entries. At R12's ratio the routed block at f80bb5e holds about
92,000 logic cells, so the corrected size at the current RTL is about 70,000 cells after
synthesis and about 92,000 routed.

The second select register of review W18 (``valid_port``, ``popped`` and the read pointer)
let synthesis drop 438 cells: 69,378 at 7329c8b (runs R21 and R22) against 69,816 at
f80bb5e. The estimate of about 70,000 after synthesis and 92,000 routed stands.

Not run
-------

- Floorplan, placement or any later stage at any collector count.
- Synthesis with the module boundaries kept (R07's method), so no count by unit.
- The other bench tests at C = 1 and 3, and the sign-off command at any count.

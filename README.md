# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 69,756 cells after synthesis and 84,020 after
routing (run R29).

![Routed layout, run R29](doc/images/routed_r29.png)

Run R29 after detailed routing (fill cells left out of the picture): four component
slices, each a pair of macro columns facing its channel, the control spine between slices
1 and 2, the west column under the texture pins with the texture request output register
beside them, and the north band under the ALU pins.

## Targets and results

Release 1.0 is the design of commit 597b102, signed off by run R29: `make signoff` from a
clean checkout of that commit, with the locked limits in place (runs/r29_release_run.rst,
doc/release_1.0.rst). The block is **not signed off**. Sign-off ends in **SIGNOFF OPEN**:
25 checks pass, routing, DRC, LVS, IR drop and setup at every corner among them, and three
stay open by small margins, each on its row of signoff/pending: hold at FF (-8.9 ps on 13
SRAM write data pins), signal slew (14 pins at SS) and clock-pin slew (135.3 ps at TT on
86 registers). Later commits change documents, run records and the open items of
signoff/pending, and fold the ECO script's two slack procedures into one, which gives the
same ECO database byte for byte on R29's route. Commits from c12830a on also rework the
ECO stage with routing (`ECO_REPAIR=1`), which `make signoff` does not run; its run R31
routed and signed off worse than R29 and is not taken, and R32 (its narrowed form at
97ba3d4) was stopped by DRT-1231 before a sign-off figure (see Open). From 597b102 up to
13424ac no commit changes the RTL, the constraints or a step that `make signoff` runs,
but for 448478c, whose ECO script writes R29's ECO database byte for byte; the figures
below are R29's and were not run again at the head.

Bench, coverage and mutant figures come from `make test` at commit 672501a, whose RTL
R29 implements unchanged. Layout figures come from R29 at 597b102.

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | make test, bench workload (R29 sign-off the same) | 672501a |
| texture requests per kilocycle | >= 250 | 262.5 | make test, bench workload | 672501a |
| texture returns per kilocycle | >= 250 | 256.0 | make test, bench workload | 672501a |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | make test, bench latency | 672501a |
| texture return latency | <= 4 cycles | 3 (each bank 3) | make test, bench latency | 672501a |
| mutants caught | 85%, control 70% | 29 of 30, 19 of 20 (2 more proved equivalent); the survivors are listed under Open | make test | 672501a |
| line and branch coverage | 90% | 100% (409 lines), 100% (148 branches) | make test | 672501a |
| utilization at the start, outline 1.5:1 | 47% | 47.17% at the start, 50.26% final; core 330.48 x 220.32 um, die 332.64 x 222.48 um | R29, own script | 597b102 |
| SLVT share | <= 28% of cells | 11.25% of 84,020 cells | R29 final, own script | 597b102 |
| cells | about 50,000 | 69,756 synthesized, 62,896 logic cells without buffers and ties, 84,020 final | R29 | 597b102 |
| setup at SS, func mode | >= 0 | +9.3 ps; +77.0 ps at TT, +102.2 ps at FF | R29 sign-off | 597b102 |
| hold at FF, both modes | >= 0 | -8.9 ps, 13 endpoints, all SRAM write data pins of slice 0, bank 1; +11.7 ps at SS, +1.6 ps at TT | R29 sign-off | 597b102 |
| setup, shift mode | >= 0 | met, +6,626.0 ps at SS | R29 sign-off | 597b102 |
| port registers within 50 ps of the mean clock latency | 0 outside | met: port skew 33.1 ps at SS, 36.2 ps at TT, 38.4 ps at FF | R29 sign-off | 597b102 |
| read slack from each macro to its read register | > 0, one cycle | +535.5 to +719.9 ps, every bank single-cycle | R29 final, own script | 597b102 |
| slew | <= 320 ps | 14 pins over at SS, worst 361 ps, on the select nets of the texture request output register; 4 at TT, 3 at FF; capacitance met | R29 sign-off | 597b102 |
| clock-pin slew at TT | <= 60 ps | 135.3 ps, 86 of 16,903 pins over (registers under clock gates far from their leaf buffers) | R29 sign-off | 597b102 |
| global route overflow | 0 | 0 after 9 extra iterations | R29 | 597b102 |
| detailed route | no violation | 0 after the router's 6th iteration, 1 h 40 min at 14 threads with jemalloc, peak 40.0 GB | R29 | 597b102 |
| DRC, LVS | clean | drc and lvs pass every item | R29 sign-off | 597b102 |
| static IR drop, bumps on M9 | <= 2% per rail | VDD 1.15% (8.1 mV), VSS 1.09% at 144.4 mW | R29 sign-off | 597b102 |
| scan shift through all 16 chains | pass | pass, 0 errors on 16 chains of 1,047 to 1,058 flops (with a 50 ps clock-to-Q in simulation) | R29 final netlist, own script | 597b102 |
| four-state: no unknown control output after reset | pass | pass on the RTL and the final netlist | R29, own script | 597b102 |

The workload over simulator seeds 1 to 20 at the current RTL gave 495.9 to 520.6
operations per kilocycle (median 505.8); seeds 3 (499.0) and 19 (495.9) fall below 500
(review W1). The sign-off figure is the fixed seed's.

## Status

Closed: the specification, the interface and the review table; the Murphi models of the
tag protocol and of the pipeline; the RTL at full size (frozen at b59bc56, then changed by
W10, W2, W14, W15, W16, W17, W18 and W19), with the outline above (Quickstep-RF
specification, section RTL freeze); the reference model and the self-checking bench with
its 12 runs, full coverage and the mutant bars; the texture request queue's own bench
(tests/tex_request, 10 cases, run by `make test`); constraints of both modes; the flow
from synthesis to GDS with the team's floorplan, pins, grid to M9, scan stitching by
placement and again by clock leaf after the tree, clock tree with balanced branches, leaf
buffers moved to their registers and the SRAM clocks hung on the register tree, timing
repair at global route with a slew (20% margin) and hold repair after it, the router with
jemalloc, and the ECO stage of threshold voltage swaps for setup and hold on the routed
wires; `make signoff` end to end from a clean checkout in one session (R29, 3 h 28 min);
the sign-off checks that pass on R29: lock, design, bench, coverage, mutants, size,
structure, placement, grid, equivalence, macros, gatesim, crossings, parasitics, corners,
RTL, power, IR drop, sdc, constrained, exceptions, goals, routing, DRC and LVS; the own
scripts four-state, targets and scan shift on R29's final netlist; the hand-off views of R29
(LEF, Liberty and SPEF at each corner, GDS, netlist, SDC of both modes), read back by the
installed tools, with the hand-off SDC within 0.8 ps of the project's constraints
(runs/views_r29.rst).

RTL changes since R12, each a row of doc/design_review.rst:
- W10: the texture request queue reads its entries through a registered read pointer.
- W2: the ALU in-flight table holds 1 + C + 6 = 9 entries, with an assertion at
  allocation.
- W14: the tag fill skips a busy tag.
- W15: the read pointer in 16 copies (R16's RTL), removed again by W16.
- W16: an output register drives `tex_req_data` and `tex_req_tag` straight from its
  flops, with two entries behind it, and `tex_req_ready` selects last between its next
  values for a transfer and for a hold, in a kept module (`qs_select_register`).
- W17: the output register keeps its request in a cycle with `tex_req_ready` high and
  the port disabled; the queue bench's case `port_enable_low` failed before the fix.
- W18: `valid_port`, `popped` and the read pointer are a second kept select register,
  since synthesis had put the select five cells ahead of `valid_port` (R20: -167.2 ps
  after the tree).
- W19: one 512-bit request bus reaches the texture request output register, with the
  transfer and hold muxes in a kept module around the select register, so that the
  output move meets one bus in the west column instead of two; equivalent cycle for
  cycle, with an assertion that an empty-queue load never meets a waiting entry being
  taken.

What the runs since R25 show (runs/r27_tree_trial_far_sinks_clock_layers.rst,
runs/r28_threshold_voltage_eco_fixes.rst, runs/r29_release_run.rst,
runs/r30_tree_cluster_diameter.rst):
- The ECO's hold step had never slowed a cell: its slack procedures started from 1.0 in a
  timer that works in picoseconds, so every trial swap was taken back. Fixed, with setup
  swaps to +20 ps that leave cells of little hold slack alone, it took R25's route from
  -4.6 ps setup and -19.6 ps hold at sign-off to -0.4 and -5.8 ps (R28), and R29 from
  -56.1 / -12.2 ps to +20.1 / -8.9 ps by its own timing.
- The global-route hook's slew margin of 20% left 14 slew pins after routing at SS
  against R25's 162.
- `set_routing_layers -clock M4-M7` changed no route guide of the installed global router
  (R27), so clock nets still route mostly on M2 and M3.
- Far registers moved to copies of their leaf at the tree come late on global-route
  parasitics (R27: 7,227 setup endpoints at the start of the stage's repair against
  1,229). Smaller sink clusters reach only the ungated tree, while 291 of the 296 far
  registers hang below clock gates (R30).
- R21 to R25: W19 with the output move closed the texture request port; jemalloc took the
  route from 4 h 33 min to 1 h 40 min; the tree builder's far registers and the long wire
  from `delaybuf_52_clk` were found (runs/r25_w19_route.rst).

Open (each stands in signoff/pending or the design review with its figure):
- Hold at FF: -8.9 ps on 13 write data pins of the slice 0, bank 1 SRAM (R29). Its clock
  branch hangs from `clkbuf_leaf_102_clk`, at the end of an 80 um wire from the tree
  builder's `delaybuf_52_clk`; met at global routing (+3.0 ps), lost in routing. The
  hold buffers that remain needed can only be added with a route of the changed nets.
- Slew: 14 pins over 320 ps at SS (worst 361 ps), all on the select nets of the texture
  request output register, and the input of `clkbuf_leaf_102_clk` at FF (322 ps) (R29).
- Clock-pin slew: 135.3 ps at TT on 86 pins (R29). 291 registers under clock gates lie
  over 30 um from their leaf buffer, in gate groups of 32 whose registers are spread;
  every gate is an ICGx1. A stronger gate with a second leaf at the far registers, or gate
  groups formed from placement, is the next fix; moving the registers to leaf copies at
  the tree (R26, R27) and smaller clusters (R30) did not serve; leaf copies on the routed
  database cut it to 65.8 ps on 2 pins (R31) but added up to 75 ps of latency that
  nothing balanced, so hold failed.
- The ECO stage with routing (`ECO_REPAIR=1`) stopped three times with DRT-1231 on a
  register pin that its repair did not touch (R23, R25 twice). Its reworked form
  (c12830a) repairs only long clock wires, far clock sinks, slew and hold, strips only the
  changed nets, and, where the route stops with DRT-1231, strips the wires on and around
  the named cells and starts the route again. R31 ran it on a route of the release design
  to the end (runs/r31_eco_with_routing.rst): 4 half-way clock buffers, 52 leaf copies for
  296 far registers, 21 slew and 323 hold buffers; DRT-1231 stopped the route twice, on
  the SI pins of two registers that no step had touched, and the third attempt reached 0
  violations (1 h 27 min, peak 40.2 GB). Its leaf copies cut clock-pin slew to 65.8 ps
  on 2 pins, but its sign-off is worse than R29's in every other timing class (hold
  -50.6 ps at FF on 70 endpoints, setup -10.0 ps at SS, 25 slew pins, worst 452 ps),
  because the repair times every net that it changes without its wire: the leaf copies sit
  at the end of long wires that add up to 75 ps of clock latency to the far registers,
  and the slew buffers were sized for no wire. Far-sink copies on the routed database are
  now off unless `ECO_FAR_SINKS=1`. A global-route estimate under the SPEF was tried and
  stops `repair_design` with EST-0104. From 97ba3d4 the stage only splits clock wires
  whose buffer input is over the 320 ps limit (slew and hold repair on request). R32
  (runs/r32_eco_clock_wire.rst) ran it on R29's route: one half-way buffer on
  `clkbuf_leaf_102_clk`, 2 nets to route, yet the router found 1,586 violations after its
  0th iteration and stopped with DRT-1231 on R25's pin again, so these stops do not come
  from the ECO's changes; stopped by hand, no sign-off figure. It is not the default;
  `make signoff` runs the threshold voltage ECO.
- The global router ignores the clock layer range (R27), so the tree's wire estimate on M5
  and its routed wires on M2 and M3 differ (127 ps against 89 ps on the wire above the
  SRAM branch in R25).
- The cell count is well above the requirement's 50,000 (review W8); the corrected
  estimate is about 70,000 synthesized and 92,000 routed (runs/sizing_collectors.rst).
- The throughput margin is thin (review W1, figures above).
- Surviving mutants of `make test` at the W19 RTL, both equivalent at the block's ports
  under the interface specification, so no block test within it can catch them (review W2
  and W19). Mutant 14 inverts a tag bit that the output register keeps while
  `tex_req_ready` is high without a pop, which changes `tex_req_tag` only while
  `tex_req_valid` is low; the queue bench's case `port_enable_low` catches it. Mutant 111,
  the fill compare of entry 6 of the ALU in-flight table, changes only that entry's fields
  while it is free.
- `port_enable` gates only the queue's pop. In the block it is low with the queue out of
  reset only at the first edge of a reset, so a queue that pops regardless differs at the
  ports only while `tex_req_valid` is low. The queue bench's case `port_enable_low` is its
  only test (review W17).
- The tree builder of the output move (flow/scripts/output_registers.tcl) repeats the
  buffer and centre steps of cts_post.tcl and clock_leaves.tcl, as `duplicates` lists.
  They were not folded into one place, since each change to them means a new run from
  placement or the tree. The ECO's clock_sinks.tcl repeats the driver lookup of
  output_registers.tcl and clock_balance.tcl in the same way.

## Use

Tools: the `signoff` command (the sign-off checks; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), jemalloc (Debian's
libjemalloc2, preloaded for the detailed router where it is installed; without it the route
stage takes about three times as long), Verilator, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), Python 3, and rumur for the protocol
models.

| command | does |
| --- | --- |
| `make ci` | the test command: `make test`, the flow through global and detailed placement, `signoff run --early` on the placed database and the floorplan check, run side by side |
| `make test` | the function checks alone: the texture request queue's own bench, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | a clean rebuild to GDS with the ECO stage of threshold voltage swaps (`ECO_REPAIR=1` on `make -f flow/flow.mk flow-eco` adds the repair with a second route), then `make signoff-checks`: the full `signoff run` in both modes and at every corner, the scan shift simulation and the four-state check on the final netlist, the four-state check on the RTL, and the target scripts of tests/targets |
| `make -C flow synth floorplan place cts grt route eco final` | the flow by stage, each from the previous database |
| `make views` | the hand-off views of the final database: LEF, netlist, SDC, Liberty and SPEF at each corner, GDS |
| `make feed-points` | the supply feed table of the sign-off configuration, from the floorplan |
| `make vectors` | regenerates the bench cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make four-state`, `make scan-netlist scan-shift` | the reset check on the RTL (or `NETLIST=`) and the scan shift simulation |
| `make picture` | renders a database to a PNG |

The documents in doc/ are the Quickstep-RF specification, the interface specification,
the design review and the integration notes. runs/ holds the run table and records.

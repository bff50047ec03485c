# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 69,772 cells after synthesis at the current RTL
(review W19), 69,378 at the RTL of run R21 (commit 8a098c9).

![Routed layout, run R21](doc/images/routed_r21.png)

Run R21 after detailed routing (current RTL, commit 8a098c9; fill cells left out of the
picture): four component slices, each a pair of macro columns facing its channel, the
control spine between slices 1 and 2, the west column under the texture pins and the
north band under the ALU pins.

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. Run R21 is
`make signoff` from a clean checkout at commit 8a098c9, the current flow and RTL, run in
two parts on the same clone: synthesis to global routing, then, in a later session, the
route stage from the global-route database, the ECO, the final stage and the sign-off
checks (runs/r21_release_run.rst). The route converged to 0 violations. Its sign-off
checks, run again at commit 3171715 (same flow, RTL and configuration, stale pending rows
removed), end in **SIGNOFF OPEN**: 24 checks pass, routing, DRC and LVS among them, and
slack, clocks and electrical are open. The project's scan shift test, corrected for a race
of its zero-delay simulation, passes on R21's final netlist.

The layout figures are those of the RTL before review W19, which changes the texture
request queue's structure and nothing it does, cycle for cycle; W19 has been placed
(run R24) but not routed. Bench, coverage and mutant figures come from `make test` at
commit 672501a (the W19 RTL of 33987a8). Layout figures name their run; R12 is the last
complete run on the frozen RTL. Run R23, the ECO stage with routing on R21's route, has
not reached sign-off (runs/r23_eco_with_routing.rst).

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | make test, bench workload | 672501a |
| texture requests per kilocycle | >= 250 | 262.5 | make test, bench workload | 672501a |
| texture returns per kilocycle | >= 250 | 256.0 | make test, bench workload | 672501a |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | make test, bench latency | 672501a |
| texture return latency | <= 4 cycles | 3 (each bank 3) | make test, bench latency | 672501a |
| mutants caught | 85%, control 70% | 29 of 30, 19 of 20 (2 more proved equivalent); the survivors are listed under Open | make test | 672501a |
| line and branch coverage | 90% | 100% (409 lines), 100% (148 branches) | make test | 672501a |
| utilization at the start, outline 1.5:1 | 47% | 47.08% at the start, 49.93% final; core 330.48 x 220.32 um, die 332.64 x 222.48 um | R21, own script | 8a098c9 |
| SLVT share | <= 28% of cells | 10.77% of 83,536 cells | R21 final, own script | 8a098c9 |
| cells | about 50,000 | 69,378 synthesized, 83,536 after global-route repair (R21); 69,772 synthesized and 83,817 after global-route repair at the W19 RTL (R24, 79b3d1f) | R21, R24 | 8a098c9, 79b3d1f |
| setup at SS, func mode | >= 0 | -100.3 ps, 492 of 36,430 endpoints (`tex_req_ready` to the output register's selects); output setup -50.3 ps (10); -20.1 ps at TT (168) | R21 sign-off | 8a098c9 |
| hold at FF, both modes | >= 0 | -22.5 ps, 121 endpoints, on the texture return inputs; -5.7 ps at TT (8) | R21 sign-off | 8a098c9 |
| setup, shift mode | >= 0 | met, +6,647.9 ps at SS | R21 sign-off | 8a098c9 |
| port registers within 50 ps of the mean clock latency | 0 outside | 238 of 3,302 over at SS (worst 104.5 ps), 220 at TT, 226 at FF; the tree stage's own reading on placement parasitics had 0 | R21 sign-off | 8a098c9 |
| read slack from each macro to its read register | > 0, one cycle | +621.8 to +726.3 ps, every bank single-cycle | R21 final, own script | 8a098c9 |
| slew | <= 320 ps | 148 pins over at SS, worst 388 ps; 59 at TT, 84 at FF; capacitance met | R21 sign-off | 8a098c9 |
| clock-pin slew at TT | <= 60 ps | 122.6 ps, 43 of 16,903 pins over (registers far from their leaf buffers) | R21 sign-off | 8a098c9 |
| port skew against the mean clock arrival | at most 50 ps by the sign-off limits | 104.5 ps at SS, 99.4 at TT, 97.6 at FF | R21 sign-off | 8a098c9 |
| global route overflow | 0 | 0 after 9 extra iterations | R21 | 8a098c9 |
| detailed route | no violation | 0 after the router's 7th iteration (4 h 33 min at 14 threads, peak 47.2 GB; 33,241 after the 0th, 5,055 after the 1st, 3,189 after the 2nd, 46 after the 3rd); R12 4,596 after two passes | R21 | 8a098c9 |
| DRC, LVS | clean | drc and lvs pass every item (DRC on 157 of 782 windows) | R21 sign-off (checks at 3171715) | 8a098c9 |
| static IR drop, bumps on M9 | <= 2% per rail | VDD 0.94% (6.6 mV), VSS 0.88% at 141.2 mW | R21 sign-off | 8a098c9 |
| scan shift through all 16 chains | pass | pass, 0 errors on 16 chains of 1,047 to 1,058 flops (with a 50 ps clock-to-Q in simulation; at zero delay chain 9 raced on one link) | R21 final netlist, own script at 0971c05 | 8a098c9 |
| four-state: no unknown control output after reset | pass | pass on the RTL and the final netlist | R21, own script | 8a098c9 |

The workload over simulator seeds 1 to 20 at the current RTL gave 495.9 to 520.6
operations per kilocycle (median 505.8); seeds 3 (499.0) and 19 (495.9) fall below 500
(review W1). The sign-off figure is the fixed seed's.

## Status

Closed: the specification, the interface and the review table; the Murphi models of the
tag protocol and of the pipeline; the RTL at full size (frozen at b59bc56, then changed by
W10, W2, W14, W15, W16, W17 and W18), with the outline above (Quickstep-RF specification, section RTL freeze);
the reference model and the self-checking bench with its 12 runs, full coverage and the
mutant bars; the texture request queue's own bench (tests/tex_request, 10 cases, run by
`make test`); constraints of both modes; the flow from synthesis to GDS with the team's
floorplan, pins, grid to M9, scan stitching by placement and again by clock leaf after
the tree, clock tree with balanced branches, leaf buffers moved to their registers and the
SRAM clocks hung on the register tree, timing repair at global route, and the ECO stage
(far clock sinks, slew, setup and hold repaired on the routed wires with the changed nets
routed again, then threshold voltage swaps; not yet run to its end, R23); `make signoff` end to end from a clean
checkout on the frozen RTL (R12) and on the current RTL (R21, in two parts, split after
global routing); the sign-off checks that pass on R21: design, bench, coverage, mutants,
size, structure, placement, grid, equivalence, macros, gatesim, crossings, parasitics,
corners, RTL, power, IR drop, sdc, constrained, exceptions, goals, and the items of
routing, DRC and LVS; the own scripts four-state, targets and scan shift on R21's
final netlist; the hand-off views of R21, with the shift SDC equal to the project's shift
constraints at every corner (runs/views_r21.rst).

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

What the runs since R16 show (runs/r20_release_run_output_move.rst,
runs/r21_release_run.rst):
- R20 moved the texture request output registers to their pins. The outputs were met,
  but global routing could not clear the west column (13,978 overflow after 15 extra
  iterations, 12,700 of it within 40 um of the west edge), and the run was stopped. R18
  had ended the same way.
- In R20 `remove_buffers`, given 61 names inside the placement hook, removed 18,865
  buffers. The tree buffers are now taken out in the database. R19's loss had the same
  cause (30,700 buffers removed).
- R24 ran the W19 RTL with the move, which now takes the register's muxes along, to
  global routing: 0 overflow after 9 extra iterations, none of the congestion near the
  west edge, and -18.8 ps setup (4 endpoints) and -7.0 ps hold after the global-route
  repair, against R21's -107.4 ps. The worst path is now the bank arbiter's `lane_sel`
  into the moved register. The move is the flow's default again
  (runs/r24_w19_output_move.rst).
- R23 ran the new ECO stage on R21's route: the repair took routed setup from -121.4 to
  -100.7 ps (every endpoint but `tex_req_ready`'s), moved 210 far clock sinks and cut
  slew misses from 164 to 37 pins by its own timing, but its route did not end in the
  session (runs/r23_eco_with_routing.rst).
- R22 placed the W18 RTL with the move and with `tex_req_ready`'s tree built after it
  (22 leaves under 4 branches): -178.6 ps against R20's -642.0 ps.
- R21, without the move, reached global routing with no overflow. Its setup miss is
  `tex_req_ready`'s tree to the 517 selects of the output register (six buffers to the
  worst select at placement): -107.4 ps after global-route repair.
- R21's route converged to 0 violations in seven router iterations (4 h 33 min at 14
  threads, 47.2 GB at the peak); the ECO's threshold voltage swaps took routed setup from
  -121.4 to -95.9 ps by its own extraction, -100.3 ps by sign-off.
- R21's port skew and clock-pin slew misses come from 202 registers that lie over 30 um
  from their leaf buffers, already at the tree (tests/targets/leaf_distance.tcl); the
  worst hold endpoint, `ret_data[369]`, is one of them, 68 um from its leaf.
- On R21's tree, every port register lies within 50 ps of the mean clock arrival at SS and
  FF, and no register clock pin is over 60 ps at TT, on placement parasitics; routed,
  neither holds. Hold cells at
  the tree: 3,325 (scan 1,195, port inputs 926, macros 0, other 1,204), against R12's
  6,808.

Open (each stands in signoff/pending or the design review with its figure):
- Setup on the texture request port: -100.3 ps at SS by sign-off in R21, on
  `tex_req_ready`'s tree to the output register's selects. The fix is W19 with the
  output move, now the default; R24 reached global routing with it at -18.8 ps, and its
  route, ECO and sign-off are the next run.
- Hold at FF on the texture return inputs: -22.5 ps (121 endpoints) in R21; R23's repair
  left -30.7 ps there, since those inputs' setup leaves no room, and R24 had -7.0 ps at
  global route.
- Slew: 148 pins over 320 ps at SS in R21 (worst 388 ps). The ECO stage now repairs slew
  on the routed parasitics (R23: 164 to 37 pins by its own timing), not yet through
  sign-off; R24 at global route has slew misses on four clock gate enables of the queue's
  second entry (up to 760 ps) and on scan enable pins.
- Clocks: port skew 104.5 ps at SS (238 port registers over 50 ps) and clock-pin slew
  122.6 ps on 43 pins in R21, from registers far from their leaf buffers at the tree. The
  ECO stage now moves such registers to a nearer leaf or a copy of their leaf (R23: 210
  moved, 40 copies), not yet through sign-off.
- Time and memory: a complete `make signoff` takes longer than one working session
  (route stage 4 h 43 min at 14 threads), and the router needs 47.2 GB at its peak.
- The ECO stage with routing (R23) has not run to its end. Its first route stopped in
  the router's 2nd iteration with DRT-1231 after 2 h 12 min (0th iteration 58 min, 1st
  64 min, 1,888 violations left); the router's 0th iteration goes over the whole die
  even when every wire is kept. The second attempt strips the nets beside new cells too.
- Release 1.0: not made; the release bars of the sign-off command allow nothing open.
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
  They were not folded into one place. The ECO's clock_sinks.tcl repeats the driver
  lookup of output_registers.tcl and clock_balance.tcl in the same way.

## Use

Tools: the `signoff` command (the sign-off checks; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), Verilator, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), Python 3, and rumur for the protocol
models.

| command | does |
| --- | --- |
| `make ci` | the test command: `make test`, the flow through global and detailed placement, `signoff run --early` on the placed database and the floorplan check, run side by side |
| `make test` | the function checks alone: the texture request queue's own bench, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | a clean rebuild to GDS with the ECO stage, then `make signoff-checks`: the full `signoff run` in both modes and at every corner, the scan shift simulation and the four-state check on the final netlist, the four-state check on the RTL, and the target scripts of tests/targets |
| `make -C flow synth floorplan place cts grt route eco final` | the flow by stage, each from the previous database |
| `make views` | the hand-off views of the final database: LEF, netlist, SDC, Liberty and SPEF at each corner, GDS |
| `make feed-points` | the supply feed table of the sign-off configuration, from the floorplan |
| `make vectors` | regenerates the bench cases from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make four-state`, `make scan-netlist scan-shift` | the reset check on the RTL (or `NETLIST=`) and the scan shift simulation |
| `make picture` | renders a database to a PNG |

The documents in doc/ are the Quickstep-RF specification, the interface specification,
the design review and the integration notes. runs/ holds the run table and records.

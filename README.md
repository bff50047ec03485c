# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 69,772 cells after synthesis at the current RTL
(review W19), 69,378 at the RTL of run R21 (commit 8a098c9).

![Routed layout, run R25](doc/images/routed_r25.png)

Run R25 after detailed routing (W19 RTL, route at commit ba1af2f; fill cells left out of
the picture): four component slices, each a pair of macro columns facing its channel, the
control spine between slices 1 and 2, the west column under the texture pins with the
texture request output register beside them, and the north band under the ALU pins.

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. Run R25 is the
current RTL (review W19) with the texture request output register at its pins: synthesis
to global routing at 0b0b145, the route stage at ba1af2f (the same flow, with the
global-route slew hook applied to the stage's database in a session of its own), the ECO
in its threshold-voltage-only form (`ECO_REPAIR=0`), the final stage and
`make signoff-checks` (runs/r25_w19_route.rst). It is not a `make signoff` from a clean
checkout. The route converged to 0 violations in 1 h 38 min. Sign-off ends in
**SIGNOFF OPEN**: 24 checks pass, routing, DRC, LVS and IR drop among them, and slack,
clocks and electrical are open with small margins (setup -4.6 ps on 2 endpoints, hold
-19.6 ps on 50, clock-pin slew and signal slew). The default ECO stage, which repairs
slew, hold and far clock sinks on the routed wires, has not yet been through sign-off.

Bench, coverage and mutant figures come from `make test` at commit 672501a (the W19
RTL). Layout figures name their run; R21 is the last complete run on the RTL before W19.

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | make test, bench workload | 672501a |
| texture requests per kilocycle | >= 250 | 262.5 | make test, bench workload | 672501a |
| texture returns per kilocycle | >= 250 | 256.0 | make test, bench workload | 672501a |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | make test, bench latency | 672501a |
| texture return latency | <= 4 cycles | 3 (each bank 3) | make test, bench latency | 672501a |
| mutants caught | 85%, control 70% | 29 of 30, 19 of 20 (2 more proved equivalent); the survivors are listed under Open | make test | 672501a |
| line and branch coverage | 90% | 100% (409 lines), 100% (148 branches) | make test | 672501a |
| utilization at the start, outline 1.5:1 | 47% | 47.17% at the start, 50.20% final; core 330.48 x 220.32 um, die 332.64 x 222.48 um | R25, own script | ba1af2f |
| SLVT share | <= 28% of cells | 10.36% of 83,828 cells | R25 final, own script | ba1af2f |
| cells | about 50,000 | 69,772 synthesized, 83,844 final (R25); 69,378 and 83,536 at the RTL before W19 (R21) | R25, R21 | ba1af2f, 8a098c9 |
| setup at SS, func mode | >= 0 | -4.6 ps, 2 of 36,430 endpoints (`tex_ret_data` inputs into the texture return register); +58.7 ps at TT, +93.2 ps at FF | R25 sign-off | ba1af2f |
| hold at FF, both modes | >= 0 | -19.6 ps, 50 endpoints, on SRAM write data pins; +4.6 ps at SS, +3.8 ps at TT | R25 sign-off | ba1af2f |
| setup, shift mode | >= 0 | met, +6,620.1 ps at SS | R25 sign-off | ba1af2f |
| port registers within 50 ps of the mean clock latency | 0 outside | met: port skew 40.3 ps | R25 sign-off | ba1af2f |
| read slack from each macro to its read register | > 0, one cycle | +536.9 to +723.8 ps, every bank single-cycle | R25 final, own script | ba1af2f |
| slew | <= 320 ps | 162 pins over at SS, worst 386 ps (56 inside the moved output register); 98 at TT, 101 at FF; capacitance met | R25 sign-off | ba1af2f |
| clock-pin slew at TT | <= 60 ps | 142.1 ps, 90 of 16,903 pins over (registers far from their leaf buffers) | R25 sign-off | ba1af2f |
| port skew against the mean clock arrival | at most 50 ps by the sign-off limits | 40.3 ps (R21: 104.5 ps at SS) | R25 sign-off | ba1af2f |
| global route overflow | 0 | 0 after 9 extra iterations | R25 | 0b0b145 |
| detailed route | no violation | 0 after the router's 8th iteration (1 h 38 min at 14 threads with jemalloc, peak 40.1 GB; 35,014 after the 0th, 5,591 after the 1st, 3,677 after the 2nd); R21 took 4 h 33 min without jemalloc | R25 | ba1af2f |
| DRC, LVS | clean | drc and lvs pass every item (DRC on 157 of 782 windows) | R25 sign-off | ba1af2f |
| static IR drop, bumps on M9 | <= 2% per rail | VDD 1.16% (8.1 mV), VSS 1.11% at 144.2 mW | R25 sign-off | ba1af2f |
| scan shift through all 16 chains | pass | pass, 0 errors on 16 chains of 1,047 to 1,058 flops (with a 50 ps clock-to-Q in simulation) | R25 final netlist, own script | ba1af2f |
| four-state: no unknown control output after reset | pass | pass on the RTL and the final netlist | R25, own script | ba1af2f |

The workload over simulator seeds 1 to 20 at the current RTL gave 495.9 to 520.6
operations per kilocycle (median 505.8); seeds 3 (499.0) and 19 (495.9) fall below 500
(review W1). The sign-off figure is the fixed seed's.

## Status

Closed: the specification, the interface and the review table; the Murphi models of the
tag protocol and of the pipeline; the RTL at full size (frozen at b59bc56, then changed by
W10, W2, W14, W15, W16, W17, W18 and W19), with the outline above (Quickstep-RF specification, section RTL freeze);
the reference model and the self-checking bench with its 12 runs, full coverage and the
mutant bars; the texture request queue's own bench (tests/tex_request, 10 cases, run by
`make test`); constraints of both modes; the flow from synthesis to GDS with the team's
floorplan, pins, grid to M9, scan stitching by placement and again by clock leaf after
the tree, clock tree with balanced branches, leaf buffers moved to their registers and the
SRAM clocks hung on the register tree, timing repair at global route with a slew and hold repair after it, the router with jemalloc, and the ECO stage
(far clock sinks, slew, setup and hold repaired on the routed wires with the changed nets
routed again, then threshold voltage swaps; its route stops with DRT-1231, so only its threshold-voltage-only form has reached sign-off); `make signoff` end to end from a clean
checkout on the frozen RTL (R12) and on the RTL before W19 (R21, in two parts, split after
global routing); the W19 RTL routed and signed off in parts (R25); the sign-off checks that pass on R25: design, bench, coverage, mutants,
size, structure, placement, grid, equivalence, macros, gatesim, crossings, parasitics,
corners, RTL, power, IR drop, sdc, constrained, exceptions, goals, routing, DRC and
LVS; the own scripts four-state, targets and scan shift on R25's
final netlist; the hand-off views of R25, read back by the installed tools, with the
hand-off SDC within 0.8 ps of the project's constraints at every corner
(runs/views_r25.rst).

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

What the runs since R21 show (runs/r25_w19_route.rst, runs/r24_w19_output_move.rst,
runs/r23_eco_with_routing.rst):
- R25 routed the W19 RTL with the output move and reached sign-off with setup -4.6 ps at
  SS (R21: -100.3 ps) and port skew 40.3 ps (R21: 104.5 ps). No `tex_req_*` path misses
  at any corner.
- With jemalloc preloaded, the router took 1 h 38 min and 40.1 GB at 14 threads on R25,
  against 4 h 33 min and 47.2 GB on R21, for about the same work (CPU time 19 h 28 min
  against 55 h 43 min). Synthesis to a converged route now takes about 2 h 35 min.
- The global-route stage's own setup and hold repair left 125 pins over the slew limit
  that its repair_design had cleared (up to 760 ps on the request queue's clock gate
  enables). A hook now repairs slew and then hold after it: 3 pins left (R25).
- Routed, slew rose again to 162 pins at SS, and hold at FF to -19.6 ps on SRAM write
  data, with the ECO in its threshold-voltage-only form. The default ECO stage repairs
  both on the routed wires and moves far clock sinks; its run on R25's route had not
  reached sign-off when these figures were written.
- R24 and R25 place the W19 RTL identically up to global routing, whatever the thread
  count (4 and 14).
- R23 ran the ECO stage on R21's route: the repair took routed setup from -121.4 to
  -100.7 ps and moved 210 far clock sinks, but its route did not end in that session.
- R21's route converged to 0 violations in seven router iterations; its port skew and
  clock-pin slew misses come from registers that lie over 30 um from their leaf buffers,
  already at the tree (tests/targets/leaf_distance.tcl). Hold cells at the tree: 3,325
  (scan 1,195, port inputs 926, macros 0, other 1,204), against R12's 6,808.
- R20 (the move with two request buses) overflowed in the west column at global
  routing; W19's single bus removed that congestion.

Open (each stands in signoff/pending or the design review with its figure):
- Setup at SS: -4.6 ps on 2 `tex_ret_data` inputs into the texture return register
  (R25 sign-off).
- Hold at FF: -19.6 ps on 50 endpoints, SRAM write data pins whose macro clock branch
  hangs from a leaf at the end of a long wire (R25 sign-off); the threshold-voltage-only
  ECO made it worse (-13.2 to -19.6 ps by its own timing). The default ECO stage repairs
  hold on the routed wires, not yet through sign-off.
- Slew: 162 pins over 320 ps at SS (worst 386 ps), 56 of them on the select nets inside
  the moved output register (R25 sign-off). The default ECO stage repairs slew on the
  routed wires, not yet through sign-off.
- Clock-pin slew: 142.1 ps at TT on 90 pins, from registers far from their leaf buffers
  (R25 sign-off). The default ECO stage moves them (304 moved on R25's route by its own
  count), not yet through sign-off. That ECO run also moved the eight upper SRAMs onto
  copies of their branch buffer, since it measured them from their origin; SRAMs are now
  left out (b48e0fd). Moving far sinks at the tree instead was tried outside the flow:
  setup after the tree improved from -16.4 to -4.8 ps, but global-route hold repair then
  met -127 ps on scan paths into the read registers behind the long leaf wire below.
- The tree builder's delay buffer `delaybuf_52_clk` drives six leaves up to 80 um away;
  the routed wire to `clkbuf_leaf_102_clk` adds 127 ps, and the SRAM clock branch of
  slice 0 bank 1 and the read registers of that region hang from it (R25).
- Time: a complete `make signoff` (about 55 min to global route, 1 h 41 min of route,
  the ECO with a second route of the die, the final stage and 30 min of checks) has not
  yet been run in one session with the faster router.
- The ECO stage with routing has not yet reached sign-off. On R25's route its repair
  reached +0.2 ps setup by its own timing, but its route stopped in the router's 2nd
  iteration with DRT-1231 on a register pin beside the repair's cells, as in R23. A
  retry with the stored access points cleared stopped on the same pin. The repair placed
  no cell beside that register, and the cause is not found.
- The ECO route reroutes the whole die (about as long as the route stage). A route of
  only the changed nets, with every other net held as special wiring, was tried on
  small designs outside the repository: 3 to 4.5 times faster where the change is
  local, no faster where it spreads over the die as on this block; it is not in the flow.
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
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), jemalloc (Debian's
libjemalloc2, preloaded for the detailed router where it is installed; without it the route
stage takes about three times as long), Verilator, Icarus Verilog,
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

# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 69,816 cells after synthesis at the current RTL
(run R18, RTL of f80bb5e), and 64,687 at the RTL of run R16 (1e6b7fd).

![Routed layout, run R12](doc/images/routed_r12.png)

Final database of run R12 (frozen RTL of b59bc56), cells without fill: four component
slices, each a pair of macro columns facing its channel, the control spine between slices
1 and 2, the west column under the texture pins and the north band under the ALU pins. No
later run has reached a routed database. The latest layouts are R16's global route
(doc/images/global_route_r16.png) and R18's placement (doc/images/placed_r18.png).

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. The last complete
`make signoff`, run R12 at commit e5ea075 on the frozen RTL, ended in SIGNOFF OPEN with
routing, drc, lvs, slack, clocks and electrical open (runs/r12_make_signoff_with_eco.rst).
Run R16 is `make signoff` from a clean checkout at commit 1e6b7fd. It passed placement,
the clock tree and global routing without overflow, and was stopped in the router's
second pass, since the route, ECO and sign-off could not end in the time left
(runs/r16_release_run.rst). No detailed-route, ECO, DRC, LVS or sign-off figure of an RTL
after the freeze exists.

The RTL in this checkout is newer than R16's: the texture request queue has an output
register at its pins (review W16, W17). It passes `make test` with the same bench figures,
and runs R17 to R19 placed it (runs/r17_output_register_placement.rst,
runs/r18_output_registers_at_pins.rst); it has not been routed.

Bench, coverage and mutant figures come from `make test`, at 1e6b7fd (R16's RTL) and at
f80bb5e (the current RTL, run in the worktree of that commit), which gave the same bench
figures. Layout figures name their run. Routed and sign-off figures are still R12's, on
the frozen RTL.

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | make test, bench workload | 1e6b7fd, f80bb5e |
| texture requests per kilocycle | >= 250 | 262.5 | make test, bench workload | 1e6b7fd, f80bb5e |
| texture returns per kilocycle | >= 250 | 256.0 | make test, bench workload | 1e6b7fd, f80bb5e |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | make test, bench latency | 1e6b7fd, f80bb5e |
| texture return latency | <= 4 cycles | 3 (each bank 3) | make test, bench latency | 1e6b7fd, f80bb5e |
| mutants caught | 85%, control 70% | 30 of 30, 20 of 20 (29 of 30 and 20 of 20 at 1e6b7fd) | make test | f80bb5e |
| line and branch coverage | 90% | 100% (419 lines), 100% (160 branches) | make test | f80bb5e |
| utilization at the start, outline 1.5:1 | 47% | 46.95%, core 330.48 x 220.32 um, die 332.64 x 222.48 um | R12, own script | e5ea075 |
| SLVT share | <= 28% of cells | 6.83% of 88,831 cells | R12 final, own script | e5ea075 |
| cells | about 50,000 | 69,816 synthesized (current RTL); 64,687 synthesized and 80,033 after global-route repair in R16; 88,831 in R12's final database | R18, R16, R12 | f80bb5e, 1e6b7fd, e5ea075 |
| setup at SS, func mode | >= 0 | -196.5 ps placed, -107.9 ps after the tree, -114.2 ps after global-route repair (222 endpoints, texture request outputs); R12 routed -211.0 / -80.8 / -18.5 ps at SS / TT / FF | R16, R12 sign-off | 1e6b7fd, e5ea075 |
| hold at FF, both modes | >= 0 | -13.8 ps after global-route repair, by the repair's own table (it aims at a 10 ps margin); R12 routed -21.5 ps, 148 endpoints on the texture return inputs | R16, R12 sign-off | 1e6b7fd, e5ea075 |
| setup, shift mode | >= 0 | met | R12 sign-off | e5ea075 |
| port registers within 50 ps of the mean clock latency | 0 outside | 195 outside at SS (+71.9 ps worst), 514 at FF on global-route parasitics; R12 routed 0 outside, -28.9 to +32.4 ps (SS) | R16 global route, R12 final, own script | 1e6b7fd, e5ea075 |
| read slack from each macro to its read register | > 0, one cycle | +552.9 to +699.8 ps, every bank single-cycle | R12 final, own script | e5ea075 |
| slew | <= 320 ps | 110 pins over at SS, worst 699 ps; capacitance over on 17 pins | R12 sign-off | e5ea075 |
| clock-pin slew at TT | <= 60 ps | 107.9 ps, 61 of 16,995 pins over | R12 sign-off | e5ea075 |
| port skew against the mean clock arrival | within 5% or 30 ps | 49.3 ps (FF), met | R12 sign-off | e5ea075 |
| global route overflow | 0 | 0 | R16 | 1e6b7fd |
| detailed route | no violation | 35,787 after the router's first pass (68 min, peak 43.0 GB), run stopped in the second; R12 4,596 after two passes | R16, R12 | 1e6b7fd, e5ea075 |
| DRC, LVS | clean | 13 rules on 157 of 782 windows; 191 shorts | R12 sign-off | e5ea075 |
| static IR drop, bumps on M9 | <= 2% per rail | VDD 1.72% (12 mV), VSS 1.39% at 141.9 mW | R12 sign-off | e5ea075 |
| scan shift through all 16 chains | pass | pass | R12 final netlist, own script | e5ea075 |
| four-state: no unknown control output after reset | pass | pass on the RTL and the final netlist | R12, own script | e5ea075 |

## Status

Closed: the specification, the interface and the review table; the Murphi models of the
tag protocol and of the pipeline; the RTL at full size (frozen at b59bc56, then changed by
W10, W2, W14, W15, W16 and W17), with the outline above (doc/plan.rst, RTL freeze); the reference
model and the self-checking bench with its 12 runs, full coverage and the mutant bars;
the texture request queue's own bench (tests/tex_request, 10 cases, run by `make test`);
constraints of both modes; the flow from synthesis to GDS with the team's floorplan, pins,
grid to M9, scan stitching by placement and again by clock leaf after the tree, clock tree
with balanced branches, leaf buffers moved to their registers and the SRAM clocks hung on
the register tree, timing repair at global route, and the ECO stage (threshold voltage
swaps on the routed wires); `make signoff` end to end from a clean checkout on the frozen
RTL (R12); the sign-off checks that passed on R12: design, bench, coverage, mutants, size,
structure, placement, grid, equivalence, macros, gatesim, crossings, parasitics, corners,
RTL, power, IR drop, sdc, constrained, exceptions and goals; the own scripts (scan shift,
four-state, targets, hold cells by class).

RTL changes since R12, each a row of doc/design_review.rst:
- W10: the texture request queue reads three entries through a registered read pointer,
  so `tex_req_ready` reaches only the pointer, the port copy of the valid and a pop flag.
- W2: the ALU in-flight table holds 1 + C + 6 = 9 entries, with an assertion at
  allocation.
- W14: the tag fill skips a busy tag.
- W15: the read pointer is held in 16 copies, one for each group of 32 request pins, with
  an assertion that they agree. R16 placed at -196.5 ps against R15's -347.3 ps. This is
  R16's RTL.
- W16: an output register drives `tex_req_data` and `tex_req_tag` straight from its
  flops, with two entries behind it, and `tex_req_ready` selects last between its next
  values for a transfer and for a hold; the copies of W15 are gone. The register is a
  module of its own (`qs_select_register`) so that synthesis keeps the select last.
- W17: the output register keeps its request in a cycle with `tex_req_ready` high and
  the port disabled; a review of the changed queue against the specification alone found
  the fault, and the queue bench's case `port_enable_low` failed before the fix.

What R16 shows (runs/r16_release_run.rst):
- The texture request outputs are the binding setup miss. The 1,584 queue entry flops
  are placed beside their data sources (median 113 um from the west edge), so each
  output carries 100 to 200 um of wire after its entry against a 320 ps budget.
- Hold cells at the tree fell from R12's 6,808 to 2,109 by the repair's count; by the
  end of their chains 1,360 are on scan links (R12 8,200), 1,064 on port inputs and 939
  elsewhere.
- The router's first pass over the die takes 68 minutes at 14 threads and 43.0 GB,
  growing with the share of the die routed.

What the placements of the output register show:
- R17, with the old port move: -522.8 ps placed, since the move reached only 290 of the
  517 output flops and left their select gates inward.
- R18, with `PORT_MOVE=outputs` (each output register found back through any buffers and
  moved to its pin with its select gates): no `tex_req_data` output and no collector path
  fails at placement; all 530 failing endpoints are on `tex_req_ready`'s tree to the 517
  selects (-448.7 ps placed, -314.2 ps after the tree's repair), which the placer built
  before the move. Its global route was still in overflow iterations when it was stopped.
- R19: R18 with a step that was to strip the placement buffers from that tree after the
  move. It passed cell objects to `remove_buffers`, which takes names, so that every
  buffer of the design was removed (30,700), and placed at -2,008 ps; the step was taken
  back.

Open (each stands in signoff/pending or the design review with its figure):
- Setup on the texture request port: -114.2 ps after global-route repair in R16 on the
  outputs, and on the current RTL the `tex_req_ready` tree to the output register's
  selects (R18, R19). The port moves are off by default (`PORT_MOVE`), so `make signoff`
  places the current RTL with no move, which no run has tried.
- Hold at FF on the texture return and write register inputs (-13.8 ps after
  global-route repair in R16, by the repair's own table; R12 routed -21.5 ps).
- Detailed routing to convergence, the ECO stage inside `make signoff`, DRC and LVS
  (R12: 4,596 router violations, 13 DRC rules, 191 shorts, 25 shapes missing from the
  GDS), slew and clock-pin slew: no run of the current RTL has reached them.
- The texture return inputs: on R16's global-route database the register of
  `tex_ret_data[232]` stands 152 um from its pin, with -7.9 ps setup at SS and +2.3 ps
  hold at FF bought with three hold cells, because its clock leaf buffer takes 140 ps on a
  long wire (R12 routed: 39.3 um, +106.6 ps, -21.5 ps). Not yet on a routed database.
- Port register clock arrivals: on R16's global-route database 195 port registers at SS
  and 514 at FF lie more than 50 ps from the mean (worst +71.9 and +77.3 ps), behind the
  gates of the texture queue entries and the texture write register; R12 had none.
- The hand-off views and the floorplan note on a final database of the current RTL.
- Release 1.0: no `make signoff` of the current RTL has finished (R16 was stopped in
  routing).
- The cell count is well above the requirement's 50,000 (review W8); the corrected
  estimate is about 70,000 synthesized and 92,000 routed at the current RTL, of which the
  queue's output register (W16) adds 5,129 synthesized cells (runs/sizing_collectors.rst).
- The throughput margin is thin: over seeds 1 to 20 at COLLECTORS = 2 the workload gave
  495.9 to 520.6 operations per kilocycle (median 505.8) at 1e6b7fd as at 1870c7a, and
  seeds 3 (499.0) and 19 (495.9) fall below 500 (review W1). The sign-off figure is the
  fixed seed's 520.6.
- Hand-off views: `make views` and `make views-check` were built and read back on R12's
  database; the SDC comparison at TT and FF and the shift mode's 18,944 unconstrained
  endpoints are open (runs/views_r12.rst). The hand-off SDC's per-corner arrivals have not
  been run.
- Weaknesses of the queue bench: `port_enable` has no effect inside the queue beyond the
  pop (an equivalent mutant). Two writes with one free place are now covered by the
  cases `one_free_place` and `producers` and a bench check on the free places.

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

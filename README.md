# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 64,672 cells after synthesis, 16,907 flops (run R15,
RTL of 1870c7a).

![Routed layout, run R12](doc/images/routed_r12.png)

Final database of run R12, cells without fill: four component slices, each a pair of
macro columns facing its channel, the control spine between slices 1 and 2, the west
column under the texture pins and the north band under the ALU pins.

## Targets and results

The design is **not signed off**. Run R12 is `make signoff` from a clean checkout at commit
e5ea075 (RTL of b59bc56, the frozen RTL), through the ECO stage to GDS and the full
`signoff run` in both modes at SS, TT and FF. It ended in SIGNOFF OPEN: 21 checks passed,
and routing, drc, lvs, slack, clocks and electrical are open, each in signoff/pending with
its figure (runs/r12_make_signoff_with_eco.rst, runs/r12_signoff_verdict.txt). Its
figures are recorded in runs/signoff.csv. The locked limits were compared by
`signoff run --only lock` in this checkout (passed), since the clean clone had no locked
copy beside it.

Release 1.0 has not been made. The RTL changed after R12 (the texture request queue with a
registered read pointer, the ALU in-flight table sized to its bound, and the tag fill that
skips a busy tag; design review W10, W2 and W14), and the one `make signoff` run of the new
RTL, R15 at commit 7a9aa3d, stopped in global routing with 19 overflows in the west column
(runs/r15_release_attempt_port_moves.rst). The layout rows below are therefore still R12's,
on the frozen RTL of b59bc56, and no layout figure of the current RTL is routed.

Bench figures come from `make test` at commit 2737845 (frozen RTL) and again at 1870c7a
(current RTL), which gave the same throughput and latencies. Mutants and coverage at
1870c7a: 29 of 30 mutants and 19 of 20 controls caught, 413 of 413 lines and 137 of 137
branches covered. Layout figures come from R12 (flow of e5ea075).

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | bench workload | 2737845 |
| texture requests per kilocycle | >= 250 | 262.5 | bench workload | 2737845 |
| texture returns per kilocycle | >= 250 | 256.0 | bench workload | 2737845 |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | bench latency | 2737845 |
| texture return latency | <= 4 cycles | 3 (each bank 3) | bench latency | 2737845 |
| mutants caught | 85%, control 70% | 29 of 30, 19 of 20 | make test | 1870c7a |
| line and branch coverage | 90% | 100% (413 lines), 100% (137 branches) | make test | 1870c7a |
| utilization at the start, outline 1.5:1 | 47% | 46.95%, core 330.48 x 220.32 um, die 332.64 x 222.48 um | R12, own script | e5ea075 |
| SLVT share | <= 28% of cells | 6.83% of 88,831 cells | R12 final, own script | e5ea075 |
| cells | about 50,000 | 64,672 synthesized (R15, RTL of 1870c7a); 67,720 synthesized and 88,831 in the final database on the frozen RTL | R15, R12 | 7a9aa3d, e5ea075 |
| setup, func mode, routed (SS / TT / FF) | >= 0 | -211.0 / -80.8 / -18.5 ps; 300 endpoints and -14.29 ns at SS | R12 sign-off | e5ea075 |
| hold, both modes, routed (SS / TT / FF) | >= 0 | met / -1.9 / -21.5 ps; 148 endpoints at FF, on the texture return inputs | R12 sign-off | e5ea075 |
| setup, shift mode | >= 0 | met | R12 sign-off | e5ea075 |
| port registers within 50 ps of the mean clock latency | 0 outside | 0 outside, -28.9 to +32.4 ps (SS) | R12 final, own script | e5ea075 |
| read slack from each macro to its read register | > 0, one cycle | +552.9 to +699.8 ps, every bank single-cycle | R12 final, own script | e5ea075 |
| slew | <= 320 ps | 110 pins over at SS, worst 699 ps; capacitance over on 17 pins | R12 sign-off | e5ea075 |
| clock-pin slew at TT | <= 60 ps | 107.9 ps, 61 of 16,995 pins over | R12 sign-off | e5ea075 |
| port skew against the mean clock arrival | within 5% or 30 ps | 49.3 ps (FF), met | R12 sign-off | e5ea075 |
| global route overflow | 0 | 0 | R12 | e5ea075 |
| detailed route | no violation | 4,596 by the router after the ECO route's two passes; 52,632 by sign-off, 49,413 of them from lost patch wires | R12 | e5ea075 |
| DRC, LVS | clean | 13 rules on 157 of 782 windows; 191 shorts | R12 sign-off | e5ea075 |
| static IR drop, bumps on M9 | <= 2% per rail | VDD 1.72% (12 mV), VSS 1.39% at 141.9 mW | R12 sign-off | e5ea075 |
| scan shift through all 16 chains | pass | pass | R12 final netlist, own script | e5ea075 |
| four-state: no unknown control output after reset | pass | pass on the RTL and the final netlist | R12, own script | e5ea075 |

## Status

Closed: the specification, the interface and the review table; the Murphi models of the
tag protocol and of the pipeline; the RTL at full size (frozen at b59bc56, then changed by W10, W2 and W14), with
the outline above (doc/plan.rst, RTL freeze); the reference model and the self-checking
bench with its 12 runs, full coverage and the mutant bars; constraints of both modes;
the flow from synthesis to GDS with the team's floorplan, pins, grid to M9, scan
stitching by placement, clock tree with balanced branches and the SRAM clocks hung on
the register tree, and the ECO stage (threshold voltage swaps on the routed wires);
`make signoff` end to end from a clean checkout on the frozen RTL (R12); the sign-off checks that passed on
R12: design, bench, coverage, mutants, size, structure, placement, grid, equivalence,
macros, gatesim, crossings, parasitics, corners, RTL, power, IR drop, sdc, constrained,
exceptions and goals; the own scripts (scan shift, four-state, targets).

Changed since R12, not yet carried through a routed run:
- RTL: the texture request queue (W10), whose `tex_req_ready` now reaches only the read
  pointer's three registers; the ALU in-flight table of 1 + C + 6 = 9 entries with an
  assertion at allocation (W2); the tag fill that skips a busy tag (W14). A unit testbench
  of the queue stands in tests/tex_request (Icarus, 7 cases); it is not yet called by
  `make test`.
- Flow: timing repair at global route is on again; the router runs to its own end; leaf
  clock buffers more than 10 um from their registers move to them; the scan links are
  drawn again by clock leaf before hold repair; parasitics are estimated again before the
  tree stage's repair. In R15 these gave -100.1 ps setup after the tree (R12 -329.3 ps)
  and 2,830 hold buffers (R12 6,808).
- The ECO stage is now threshold voltage swaps only on the routed parasitics, so no wire
  moves (R14 on R12's database: WNS -211.0 to -192.8 ps, TNS -14.29 to -3.33 ns). It has
  not yet run inside `make signoff`.

Open (each stands in signoff/pending or the design review with its figure):
- Port registers beside their pins. Moving the registers and the cells that serve one port
  alone after global placement (7a9aa3d) congests the west column: 19 overflows in global
  routing (R15). The output multiplexers of `tex_req_data` were still left behind, and
  placement read -347.3 ps on 518 of those outputs. Trials with no move and with the
  registers alone were started from R15's floorplan and have no result yet.
- Routing, DRC, LVS, slack, clocks and electrical as in R12 below; none has been rerun on
  the current RTL.
- Setup at SS in R12: -211.0 ps over 300 endpoints on the texture request queue's head,
  the path the W10 change removes.
- Hold at FF on the `tex_ret_data` inputs in R12 (-21.5 ps, 148 endpoints).
- Detailed routing does not converge within a run in R12: a router pass over this die
  takes 25 to 30 minutes and 40 to 45 GB, and the memory is live router data (R13).
- Clock-pin slew at TT in R12: 107.9 ps on 61 pins whose leaf buffers stood about 39 um
  from their sinks; the leaf move addresses this and has not been routed.
- The cell count is well above the requirement's 50,000 (review W8); the corrected
  estimate is about 65,000 synthesized and 85,000 routed (runs/sizing_collectors.rst).
- The throughput margin is thin: over seeds 1 to 20 at COLLECTORS = 2 the workload gave
  495.9 to 520.6 operations per kilocycle (median 505.8), and seeds 3 (499.0) and 19
  (495.9) fall below 500 (review W1). The sign-off figure is the fixed seed's 520.6.
- Hand-off views: `make views` and `make views-check` were built and read back on R12's
  database; the SDC comparison at TT and FF and the shift mode's 18,944 unconstrained
  endpoints are open (runs/views_r12.rst). The hand-off SDC now takes the reference
  register's early and late arrivals; that change has not been run.
- Weaknesses of the queue testbench: `port_enable` has no effect inside the queue (an
  equivalent mutant), and no bench check covers two writes into a queue with one free
  place, which the arbiter rule prevents.

## Use

Tools: the `signoff` command (the sign-off checks; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), Verilator, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), Python 3, and rumur for the protocol
models.

| command | does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement, `signoff run --early` on the placed database and the floorplan check, run side by side |
| `make test` | the function checks alone |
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

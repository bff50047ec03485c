# Quickstep-RF

Quickstep-RF is the pixel shader register file of one shader cluster: 32 resident quads,
each with up to 32 vec4 FP32 registers, held in 16 `fakeram_256x128` macros in four
banks. It collects up to three 512-bit sources for each decoded operation and hands them
to the ALU on a 1,536-bit bus, writes ALU results and out-of-order texture returns back,
sends texture coordinates to the shared texture unit, and forwards results and returned
texels to the operations that wait for them. It is one flat block in ASAP7 at 1.0 GHz with
`COLLECTORS` = 2 operand collectors: 67,720 cells after synthesis, 16,995 flops.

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

Bench, coverage and mutant figures come from `make test` at commit 2737845, which holds
the frozen RTL; R12's sign-off passed the same checks with the same bench figures. Layout
figures come from R12 (flow of e5ea075).

| target | limit | result | run | commit |
| --- | --- | --- | --- | --- |
| operations per kilocycle, workload at ALU latency 6 | >= 500 | 520.6 | bench workload | 2737845 |
| texture requests per kilocycle | >= 250 | 262.5 | bench workload | 2737845 |
| texture returns per kilocycle | >= 250 | 256.0 | bench workload | 2737845 |
| operation latency, every bank | <= 6 cycles | 6 (each bank 6) | bench latency | 2737845 |
| texture return latency | <= 4 cycles | 3 (each bank 3) | bench latency | 2737845 |
| mutants caught | 85%, control 70% | 28 of 30, 20 of 20 | make test | 2737845 |
| line and branch coverage | 90% | 100% (415 lines), 100% (138 branches) | make test | 2737845 |
| utilization at the start, outline 1.5:1 | 47% | 46.95%, core 330.48 x 220.32 um, die 332.64 x 222.48 um | R12, own script | e5ea075 |
| SLVT share | <= 28% of cells | 6.83% of 88,831 cells | R12 final, own script | e5ea075 |
| cells | about 50,000 | 67,720 synthesized, 88,831 in the final database | R12 | e5ea075 |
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
tag protocol and of the pipeline; the RTL at full size, frozen at the RTL of b59bc56 with
the outline above (doc/plan.rst, RTL freeze); the reference model and the self-checking
bench with its 12 runs, full coverage and the mutant bars; constraints of both modes;
the flow from synthesis to GDS with the team's floorplan, pins, grid to M9, scan
stitching by placement, clock tree with balanced branches and the SRAM clocks hung on
the register tree, and the ECO stage (repair on the routed wires, then a new route);
`make signoff` end to end from a clean checkout (R12); the sign-off checks that pass on
R12: design, bench, coverage, mutants, size, structure, placement, grid, equivalence,
macros, gatesim, crossings, parasitics, corners, RTL, power, IR drop, sdc, constrained,
exceptions and goals; the own scripts (scan shift, four-state, targets).

Open (each stands in signoff/pending or the design review with its figure):
- Setup at SS: -211.0 ps over 300 endpoints, on the texture request queue's head: its
  bookkeeping to the head data registers, and `tex_req_ready` to the head's gate enables,
  whose 650 ps input budget leaves 133 ps for 338 ps of logic and wire (review W10). It
  needs an RTL change after the freeze; a clock-only remedy was tried and gains 13 ps.
- Hold at FF on the `tex_ret_data` inputs (-21.5 ps, 148 endpoints), whose setup at SS
  leaves no room for hold delay.
- Detailed routing does not converge within a run: a router pass over this die takes 25
  to 30 minutes and 40 to 45 GB whatever the thread count, and R12 ends after two passes
  of the ECO route with 4,596 violations, 191 shorts in LVS and 13 DRC rules (review W11).
- The ECO stage's new route moved wires after its repair: 110 slew misses at SS and more
  setup endpoints than the repair left (review W12).
- R12's ECO route extracted parasitics before writing its database, which dropped the
  router's patch wires: 40,364 minimum-area and 9,049 corner-spacing misses by sign-off.
  The order is fixed in flow/scripts/eco_route.tcl; the fix has not been run (review W13).
- Clock-pin slew at TT: 107.9 ps on 61 pins of gated branches whose registers lie far apart.
- The cell count is well above the requirement's 50,000 (review W8).
- The throughput margin is thin: bench seeds 1 to 9 gave 499.0 to 520.6 operations per
  kilocycle before the skid register (review W1).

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

Quickstep-RF release 1.0
========================

Release 1.0 is the Quickstep-RF register file slice of commit 597b102: the RTL of design
review row W19 (33987a8), its reference model, testbench and texture request queue bench,
the constraints of the functional and shift modes, the flow from synthesis to GDS with the
ECO stage of threshold voltage swaps, the sign-off configuration and the hand-off view
scripts. Commits after 597b102 change documents, run records and the open items of
signoff/pending, and fold the two slack procedures of the ECO script (flow/scripts/eco.tcl)
into one. Run on R29's routed database, the folded script wrote the same ECO database and
constraints byte for byte, so a ``make signoff`` at any of these commits rebuilds the same
layout.

Its sign-off is run R29, ``make signoff`` from a clean checkout of 597b102 with the locked
limits in place, at 14 threads in 3 h 28 min (runs/r29_release_run.rst). The verdict is
**SIGNOFF OPEN**, so the block is not signed off. Function, layout and power pass: bench,
coverage and mutants, equivalence, gate simulation, routing, DRC, LVS, IR drop (1.15% on
VDD), power (144.4 mW at TT) and setup at every corner (+9.3 ps at SS). The project's own
scripts pass: scan shift on all 16 chains, four-state on the RTL and the netlist, and the
floorplan targets.

.. list-table:: Open items of release 1.0
   :header-rows: 1

   * - check
     - figure in R29
     - cause
   * - slack, hold at FF
     - -8.9 ps on 13 write data pins of the slice 0, bank 1 SRAM
     - the SRAM's clock branch hangs from a leaf at the end of an 80 um tree wire, longer
       once routed than estimated; hold buffers would need a second route
   * - electrical, slew
     - 14 pins over 320 ps at SS (worst 361 ps), 4 at TT, 3 at FF
     - select nets of the texture request output register, over the limit once routed
       despite a 20% margin at global routing
   * - clocks, clock-pin slew at TT
     - 135.3 ps on 86 of 16,903 clock pins (limit 60 ps)
     - registers under ICGx1 clock gates lying over 30 um from their leaf buffer

Chip integration reads the ports, budgets, scan chains, supply and these open items in the
integration notes, and the macro placement, pin plan, grid and clock tree in the floorplan
note, both generated from R29's final database. The hand-off views (GDS, abstract LEF,
netlist, Liberty, SPEF and SDC of each mode at SS, TT and FF) are built by ``make views``
from the final database and are not kept in the repository.

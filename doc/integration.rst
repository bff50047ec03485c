Quickstep-RF integration notes
==============================

Quickstep-RF is the pixel shader register file of one shader cluster, a
flat ASAP7 block with one clock at 1.0 GHz and 16 ``fakeram_256x128``
macros. The chip carries 40 identical instances, one per cluster. Each
instance sits between its cluster's operation stream on the south edge, its
ALU on the north edge and the texture unit on the west edge. The
ports and their protocols are specified in the Quickstep-RF interface
specification, and the design in the Quickstep-RF specification. These
notes state what the chip must provide and what it receives. The outline,
the macro placement and the pin order are given in the Quickstep-RF
floorplan note.

The tables are written by ``make floorplan-note`` from the final database
and the sign-off reports of the run that each title names, and figures of
the layout stand only in them.

Placement and pins
------------------

The block is placed unrotated, with its long edge facing the ALU. Pins on
the north and south edges are on M5 and those on the west and east edges on
M4, in the margin between core and die.

.. include:: floorplan_tables.rst
   :start-after: .. begin pin-edges
   :end-before: .. end pin-edges

On the north edge, component *c* of the three sources of ``alu_opd_data``
and of ``alu_res_data`` lies above slice *c*, bit by bit, x at the west end
and w at the east end, and the control pins lie in the middle, above the
spine. The ALU's own component slices should face the same pins. The west
edge takes the request pins in its southern half and the return pins in its
northern half. The operation stream and ``clk`` are centred on the spine on
the south edge, with ``rst_n`` alone at the west end. The scan pins are on
the east edge. The full order is given in the Quickstep-RF specification,
section Pins, and the placed positions in the floorplan note, section Pins.

Ports and budgets
-----------------

Every port is timed against ``clk``, in both modes. The delays are the
neighbour's share of the cycle, counted from the mean clock arrival at the
block's flops, which is the arrival at ``clk`` plus the block's insertion
delay (section Clock below). The chip clocks the neighbouring registers to
match. The block's share is the period less the delay and the 30 ps setup
uncertainty. The same budgets are given to sign-off in the sign-off
configuration (its ``timing.port`` tables), which also states the
neighbours that the block assumes: every input driven by a
``BUFx4_ASAP7_75t_R`` or a register of that strength, and every output
driving at most 4 fF (an input buffer and about 20 um of wire). Minimum
delays are 0 ps, and hold is closed at FF with 8 ps of uncertainty.

.. include:: integration_tables.rst
   :start-after: .. begin ports
   :end-before: .. end ports

In functional mode ``scan_en`` is held low and timed as a static input, and
the scan data ports get half the period, since they carry nothing. In shift
mode the functional ports keep their budgets and the scan ports get 3.0 ns
at each end.

``alu_opd_ready`` enables the clock gates of the output stage, and
``tex_req_ready`` selects the next value of the queue's output register, so
the neighbour must drive them within its budget in every cycle. Either may
change in any cycle. ``alu_res_ctrl`` indexes a table before its register,
within the same 400 ps as the other inputs.

Obligations of the neighbours
-----------------------------

The ALU returns exactly one result for every bundle taken, at least one
cycle after the transfer, at most one a cycle and in any order. A result is
not held back, since the block reserves room for it before the bundle
leaves, and ``alu_res_ctrl`` returns ``alu_opd_ctrl[19:0]`` of its bundle
unchanged. The rated throughput of one three-source operation every two
cycles holds for an ALU latency of at most 6 cycles, with sources in
distinct banks, destinations and sample coordinates spread evenly over the
four banks and ``COLLECTORS`` of 2 or 3, and the block is correct at any
latency.

The texture unit answers every request with one or more returns carrying its
tag. Their masks are disjoint, together cover all four components, and none
is empty. A return may come from one cycle after its request, in any order
across tags, at most one a cycle, and is not held back. The rated rate of one
request and return every four cycles holds when the last return of a request
arrives within 122 cycles of the request, since each of the 32 tags is held
from decode to its last return. ``tex_req_ready`` may change in any cycle,
and a request is held, not repeated, while it is low.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in functional mode and at
100 MHz for scan shift, and enters at the middle of the south edge. The
chip drives it from its own tree, and the block's Liberty views leave the
source latency to the chip. The registers on port paths, the macros among
them, must lie within 50 ps of the mean arrival at every corner, and the
tables give how far they lie.

.. include:: floorplan_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

Reset
-----

``rst_n`` is synchronous and active low. It must come from a register on
``clk`` beside the west end of the south edge and arrive at the pin within
50 ps of the mean clock arrival, because it gates ``tex_req_valid``,
``alu_opd_valid`` and ``op_ready`` combinationally. These are the only
combinational paths from an input to an output. No transfer happens at an
edge at which ``rst_n`` is low or was low at the edge before. The ALU and
the texture unit must be reset by the same cluster reset in the same cycle,
since the block owes them nothing and expects nothing from them across a
reset. A reset of one cycle is allowed, and an operation may be offered in
the first cycle after it.

Scan
----

The block is fully scanned in 16 chains, from ``scan_in[k]`` to
``scan_out[k]`` on the east edge, each through the *k*-th of 16 horizontal
bands from the south. ``scan_en`` is the scan enable of every scan flop and
the test enable of every clock gate, so all gated clocks run while
shifting. It must be low in functional operation. Shift runs at 100 MHz,
with 3.0 ns for the chip's scan routing at each end.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The scan flop ``SDFHx1`` has only an inverted output, so a chain with an
even number of flops delivers its input unchanged and one with an odd number
inverts it. The lengths may change by a few flops with each run, so the test
program takes them from the delivered netlist. Each chain ends on a register
with a synchronous reset, so in functional mode every ``scan_out`` is known
once the block has been reset. The macros are not scanned, may be written
while shifting, and hold undefined values afterwards, so a reset follows
every scan session.

Supply
------

The block has one supply, VDD, and one ground, VSS. Its supply pins are its
M9 straps, and the chip grid lands on every one of them. M8 and M9 carry the
chip's power grid over the whole block, so the chip's grid must meet the
block's M8 and M9 straps at their width and pitch.

.. include:: floorplan_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

The supply enters at the chip's bumps, which land on the M9 straps. Until
the chip's bump map is given, the sign-off configuration feeds the grid at
the points of its ``power`` table, written by ``make feed-points`` from the
floorplan database for the bump array assumed in the Quickstep-RF
specification, section Supply feed. The static IR drop inside the block,
from those points to the cells and macros, is held to 2% of the supply on
each rail, with 3 mW for each macro at full activity. That is the block's
share. The drop in the bumps, the package and the board adds to it and must
be budgeted by the chip.

.. include:: integration_tables.rst
   :start-after: .. begin feed
   :end-before: .. end feed

.. include:: floorplan_tables.rst
   :start-after: .. begin ir
   :end-before: .. end ir

.. include:: floorplan_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

Routing layers and blockages
----------------------------

Signals are routed on M2 to M7 inside the block, M1 being used only within
the cells. The whole block is a routing blockage on M1 to M7 for the chip,
and the abstract LEF of the hand-off obstructs those layers over the whole
outline. M8 and M9 hold nothing but the power grid, so the chip routes no
signal over the block and keeps its own grid there.

.. include:: integration_tables.rst
   :start-after: .. begin layers
   :end-before: .. end layers

Instances on the chip
---------------------

The 40 instances are copies of one hardened block, with one GDS, one LEF,
one netlist and one Liberty view per corner. They share no logic and no
signal. Each has its own clock and reset pins, its own ALU and operation
stream, its own texture request and return ports with their own 32 tags, and
its own 16 scan chains, which the chip's scan routing connects. They share
the chip's clock tree, power grid and bumps. Each instance connects to the
texture unit of its cluster, which must send every return to the port that
issued its tag. The chip must balance its clock tree so that every
instance's ``clk`` meets the budgets of its own neighbours. Each instance
sits at its own offset from the bump array, so the IR figures hold for the
analysed placement only and are to be checked again for each placement once
the bump map is given. The chip's power for the register files is 40 times
the power of one instance under the workload.

Hand-off
--------

``make views`` writes the hand-off views from the final database: the GDS,
the abstract LEF, the netlist with the scan chains and the SDC from the
typical session, and Liberty and SPEF at the slow, typical and fast
corners. Figures that rest on the typical-only macro model are estimates.

The shift-mode SDC holds ``scan_en`` at 1 on the SE pins of the scan flops,
not on the port. The kit's ICG model gives its rising CLK to GCLK arc no
condition and its falling arc the condition ``(ENA) + (!ENA * SE)``, so
OpenSTA with the stock libraries drops the rising arc while SE is held at 1,
and every register behind a clock gate loses its clock. A chip-level shift
analysis with those libraries must hold the enable the same way, with the
gates' ENA and SE checks disabled as the SDC does.

The block is not signed off. Every open item of the sign-off stands in
signoff/pending with its figure and run.

.. include:: integration_tables.rst
   :start-after: .. begin pending
   :end-before: .. end pending

The rows refer to the Quickstep-RF design review, rows W10 to W13, for
their causes.

R14 threshold voltage ECO on R12's routed database
==================================================

The ECO stage now changes only threshold voltages (flow/scripts/eco.tcl). The LVT, RVT and
SLVT variants of a cell differ only in their implant layers, so a swap keeps every wire as
routed. It was tried on R12's final routed database (5_route.odb, R12's own ECO output) at
4 threads, with the routed wires extracted in a session of its own
(flow/scripts/eco_extract.tcl), since extraction drops the router's patch wires.

The first trial crashed in the timing engine: the cells were swapped while the failing paths
were still being walked. The second swapped 715 cells, and its own report after the swaps
read -1,241.1 ps. The same database read in a new session with the same parasitics gave
-192.8 ps: a swap drops the parasitics of the nets on the cell. The script now reads the
parasitics again after each round of swaps, and the third trial reports the same worst slack
in its own session as a new session does.

.. code-block:: text

   eco: before
   worst slack max -211.0
   worst slack min -26.4
   tns max -14294.9
   eco: setup pass 0, 300 failing endpoints, 713 cells to SLVT
   eco: setup pass 1, 24 failing endpoints, 2 cells to SLVT
   eco: setup pass 2, 23 failing endpoints, 0 cells to SLVT
   eco: hold pass 0, 239 failing endpoints, 0 cells slowed
   eco: 715 cells to SLVT, 0 cells slowed, SLVT share 7.64%
   eco: after
   worst slack max -192.8
   worst slack min -26.4
   tns max -3334.3

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, func mode)
     - before
     - after
   * - worst setup slack, SS
     - -211.0 ps
     - -192.8 ps
   * - total negative slack, SS
     - -14.29 ns
     - -3.33 ns
   * - failing setup endpoints
     - 300
     - 23
   * - worst hold slack, FF
     - -26.4 ps
     - -26.4 ps
   * - SLVT share of cells
     - 6.83%
     - 7.64%

The 23 endpoints left are the texture queue head's gate enables of the frozen RTL (review
W10), which no swap can mend. The hold pass slowed no cell: every trial swap on the 239 hold
paths was undone by the 20 ps setup guard or found no slower variant. Which of the two
applied was not traced, so the hold part of the script is unproven. The database of this trial was not signed off; it served only to judge the script.

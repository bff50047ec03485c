R25 W19 with the output move, routed
====================================

R25 is the first detailed route of the W19 RTL with the texture request output register at
its pins. Synthesis to global routing ran in the main working tree at 0b0b145 at 14
threads. The flow content of those stages equals that of ba1af2f, apart from the
global-route hook below. The run then moved to a clone at ba1af2f for the route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 69,772 cells
   * - floorplan
     - 1 min
     -
   * - placement
     - 16 min
     - 517 output registers and 5,058 cells moved beside their pins
   * - clock tree and repair
     - 10 min
     - setup -16.4 ps (11 endpoints), hold -24.3 ps on ``tex_ret_data`` after 34 hold
       buffers, by the repair's own table
   * - global route and repair
     - 24 min
     - overflow 0 after 9 extra iterations, 1,529,885 um; setup -18.8 ps (4 endpoints,
       TNS -73.9 ps) and hold +3.0 ps after 726 hold buffers, in a new session on the
       stage's database

The placed, tree and global-route figures equal R24's (79b3d1f at 4 threads) to the
picosecond, apart from hold after global routing (+3.0 against -7.0 ps).

Slew after global routing
-------------------------

The stage's own ``repair_design`` ended with no slew miss, but after its setup and hold
repair 125 pins were over 320 ps. The worst are the clock gate enables of the request
queue's second entry, on a net from a buffer that the placer had inserted (``wire28413``,
76 fF of wire from x = 174 to 295 um), and the scan enable pins of the ALU return's
third component behind a BUFx16f whose own input arrives slow:

.. code-block:: text

   u_tex_request.g_entry[1].u_data.g_group[14].u_gate.u_icg/ENA  320.00  759.99 -439.99 (VIOLATED)
   place17016/A                          320.00  608.52 -288.52 (VIOLATED)
   g_collector[1].u_collector.g_source[0].g_component[2].u_source.g_group[1].data_reg[27]$_DFF_P_/SE  320.00  410.38  -90.38 (VIOLATED)

A hook after the stage (flow/scripts/grt_post.tcl, ba1af2f) repairs slew and then hold
once more, with incremental global routing after each. On R25 it ran in a session of its
own on the stage's database, which then took the stage database's place:

.. list-table:: Global-route parasitics, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew pins over
   * - after the stage
     - -18.8
     - -73.9
     - +3.0
     - 125 (worst 760 ps)
   * - after the slew repair (6 buffers on 8 nets)
     - -18.8
     - -123.3
     - +3.0
     - 3
   * - after the hold repair (5 hold buffers)
     - -18.8
     - -123.3
     - +3.0
     - 3

The 3 pins left are the outputs of the scan-out port buffers of chains 2, 14 and 15 (up
to 338 ps), which repair_design does not resize.

Detailed route
--------------

The route stage now runs the router with jemalloc preloaded (f5d083a), as the ECO route
already did. It ran at 14 threads, from 22:36 to 00:17, beside two runs of 2 threads, and
converged to 0 violations in eight iterations and 1 h 38 min (the stage with fill 1 h 41
min), against R21's 4 h 33 min without jemalloc on the same die and thread count.

.. list-table::
   :header-rows: 1

   * - iteration
     - R25 elapsed
     - R25 violations after it
     - R21 elapsed
     - R21 violations after it
   * - pin access
     - 1 min 16 s
     -
     - 4 to 6 min
     -
   * - 0th optimization
     - 26 min
     - 35,014
     - 66 min
     - 33,241
   * - 1st optimization
     - 36 min
     - 5,591
     - 87 min
     - 5,055
   * - 2nd optimization
     - 22 min
     - 3,677
     - 59 min
     - 3,189
   * - 3rd optimization
     - 11 min
     - 156
     - 32 min
     - 46
   * - 4th to 7th
     - 3 min
     - 6, 2, 2, 0
     - 29 min
     - 10, 10, 0

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 19:28:06, elapsed time = 01:37:58, memory = 6558.17 (MB), peak = 40072.67 (MB)
   Maximum resident set size (kbytes): 41034412

The CPU time fell from 55 h 43 min to 19 h 28 min for the same work, so most of R21's time
went to the C library's allocator, whose per-thread heaps the router's threads had
contended for (R13 saw the same waits with fewer heaps). The peak fell from 47.2 to
40.1 GB, and the memory now comes back inside each pass (6 to 34 GB within one, 4 to 7 GB
between passes). The whole flow from synthesis to a converged route now takes about
2 h 35 min at 14 threads, against about 6 h for R21.

R13 router memory and routing after a change
============================================

Two questions decided how the route and ECO stages are built: why one pass of the detailed
router over this die takes 40 to 45 GB, and whether the router can route only the nets that
an ECO has touched.

Memory
------

The route stage was run again on R12's global-route database at 10 threads, with the C
library told to return every allocation above 1 MB to the system at once
(``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_`` at 1048576). It was stopped a fifth
of the way through the first pass. The memory lines of the two logs agree:

.. list-table::
   :header-rows: 1

   * - point in the first pass
     - R12
     - with the thresholds
   * - after pin access and track assignment
     - 3,951 MB
     - 3,820 MB
   * - 10% of the workers
     - 17,621 MB
     - 17,752 MB
   * - 20% of the workers
     - 29,733 MB
     - 29,703 MB

The memory is therefore held by live router data, not by freed memory that the allocator
keeps. In R12 it rose to 30 GB in the first fifth of the pass and to 39.6 GB by its end,
with a peak of 42.0 GB, and it was not given back between passes. Memory does not
depend on the thread count (R11). The power grid's via stacks are fixed shapes, read once with
the design (3.9 GB in all with pin access), so they do not cause the peak. The M5 and M6 strap
pitch was left as it is: with IR drop at 1.72% of the 2% limit (R12), a wider pitch has little
room, and it would not change the worker memory.

Routing after a change
----------------------

The flow's own example design (gcd on this platform) was routed, 20 buffers were inserted on
nets with three or more loads, and the router was run again, once in the same session as the
first route (as the flow's antenna repair does) and once in a new session on the routed
database with its wires kept.

.. list-table::
   :header-rows: 1

   * - run
     - 0th pass
     - violations after passes 0, 1, 2, 3
   * - first route
     - 10 s
     - 63, 9, 8, 0
   * - same session, after the buffers
     - 11 s
     - 97, 11, 9, 0
   * - new session, wires kept
     - 12 s
     - 82, 9, 5, 0

Both second routes take as long as the first and pass through the same counts: this router
(OpenROAD 26Q2) works over the whole die on every run, and has no option to route only some
nets. On this die every further run would cost the first passes again (70 to 80 minutes, R12).
The route stage therefore runs the router once, to its own end, and the ECO stage changes
only threshold voltages, whose variants share one layout (R14).

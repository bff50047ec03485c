R30 tree with smaller sink clusters
===================================

The clock-pin slew misses of R21, R25 and R29 come from registers over 30 um from their
leaf buffer. R30 asked whether the tree builder's own clustering can remove them: it reran
the tree stage from R25's placed database at 597b102 with ``CTS_CLUSTER_DIAMETER = 20`` and
``CTS_CLUSTER_SIZE = 10`` on make's command line, at 1 thread beside R29's route. The builder
chose size 10 and diameter 50 for itself in R25.

A count of the registers over 30 um from the buffer that drives them, on the tree stage's
database, splits them by whether a clock gate sits above the leaf:

.. list-table:: Registers over 30 um from their leaf, after the tree
   :header-rows: 1

   * - figure
     - R25
     - R30
   * - ungated leaves, registers on them, over 30 um
     - 578, 4,007, 5
     - 732, 4,007, 9
   * - gated leaves, registers on them, over 30 um (leaves with one)
     - 1,664, 13,312, 291 (61)
     - 1,664, 13,312, 291 (61)
   * - setup after the tree and its repair
     - -16.4 ps
     - -2.3 ps
   * - hold after the tree and its repair
     - -24.3 ps, 34 hold buffers
     - -45.9 ps on ``tex_ret_data`` inputs, 2 hold buffers
   * - branch balancing buffers
     - 630
     - 842

The cluster settings reach only the ungated register tree. Every far register but a few
hangs below one of the 416 clock gates (all ICGx1), whose 32-register groups the builder
clusters the same way with or without the settings, and 61 of their leaves keep a register
over 30 um away. The fix has to act below the gates: a stronger gate for a spread group
with a second leaf at its far registers (R27 drove such copies from the leaf's own input
net, and a moved register's clock came 330 ps after the tree's late end on global-route
parasitics), or gate groups formed from placement.

Not run: global routing and later stages of R30.

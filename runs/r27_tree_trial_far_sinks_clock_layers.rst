R27 far clock sinks at the tree with clock nets on M4 and above
================================================================

R27 repeated R26's move of far clock sinks in the tree stage's hook (``repair_far_clock_sinks
30 15 15`` after the branch balancing), and added two changes for the global-route stage: a
hook before it with ``set_routing_layers -clock M4-M7``, so that clock nets would route on
the layers that the tree's wire estimate assumes, and a slew margin of 20% in the slew repair
of the hook after it. It ran the tree and global-route stages from R25's placed database in a
scratch work tree at cc6b3e6 with those changes, at 12 threads.

The clock layer range had no effect. Global routing of the tree stage's database with and
without it, in two sessions of their own, gave the same wire length (1,547,317 um), the same
route guides for all 3,671 clock nets (M2 36,961 boxes, M3 18,253, M4 9,066, M5 3,254) and
the same slack to the picosecond, so the range was not applied to the clock nets. The hook
was dropped.

.. list-table:: Against R25, which has no far-sink move
   :header-rows: 1

   * - figure
     - R25
     - R27
   * - registers over 30 um from their leaf, moved; leaf copies
     - none at the tree
     - 296, 52
   * - setup after the tree and its repair
     - -16.4 ps
     - -16.4 ps
   * - hold after the tree and its repair, hold buffers
     - -24.3 ps, 34
     - -24.3 ps, 329
   * - global route overflow, wire
     - 0, 1,529,885 um
     - 0, 1,547,317 um
   * - setup at the start of the stage's repair
     - -244.2 ps, 1,229 endpoints, endpoint TNS -31.3 ns
     - -403.4 ps, 7,227 endpoints, endpoint TNS -828.2 ns

On global-route parasitics a moved register can come late. A register of the ALU return moved
onto a leaf copy (``..g_group[1].gclk_far17``) reaches 799.5 ps of clock latency, where the
tree's late end on placement parasitics was 470.5 ps, and six times as many endpoints miss
setup as in R25. The worst path before any repair (-446.7 ps, from
``g_collector[0].u_collector.settled`` into a clock gate enable) does not pass a moved
register. On placement parasitics, with the tree's M5 estimate, the move showed no such
loss. The repair had reached -202.2 ps after 40 of its iterations
when the run was stopped. The far-sink move stays out of the tree stage.

Not run: the rest of the global-route stage, detailed routing and sign-off of R27.

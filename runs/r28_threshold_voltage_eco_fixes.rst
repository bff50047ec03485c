R28 threshold voltage ECO on R25's route, fixed
===============================================

The ECO stage in its threshold-voltage-only form (flow/scripts/eco.tcl) took R25's routed
setup from -62.0 to +0.9 ps by its own timing, but its hold step, which slows cells on hold
misses where setup allows, never slowed a cell: ``eco: hold pass 0, ... 0 cells slowed`` in
every run since e1dc25d. Its two slack procedures started their search for the worst slack
from 1.0, a nanosecond in intent, while the timer works in picoseconds, so every cell read
at most 1.0 ps of setup slack and each trial swap was taken back at once. The setup swaps,
which know nothing of hold, took R25's hold at the SRAM write data from -13.2 to -19.6 ps.

R28 ran the stage three times on a copy of R25's routed database (before its ECO), each
followed by the final stage and ``signoff run --only timing``, in a scratch work tree at 3
threads:

- e1: swaps until +10 ps of setup slack, the procedures unchanged;
- e2: as e1, and cells with less than 15 ps of hold slack kept out of the setup swaps.
  With the procedures' bug every cell read under 15 ps, so no cell was swapped, which showed
  the bug;
- e3: the procedures start from 1e9, swaps until +20 ps, and cells with less than 15 ps of
  hold slack kept out of the setup swaps (597b102).

.. list-table:: Sign-off timing on R25's route
   :header-rows: 1

   * - figure
     - R25 (ECO of ba1af2f)
     - e1
     - e3
   * - cells to SLVT, cells slowed, SLVT share
     - 1,159, 0, 10.36%
     - 1,809, 0, 11.14%
     - 2,385, 193, 11.81%
   * - setup and hold by the ECO's own timing
     - +0.9 ps, -19.6 ps
     - +11.2 ps, -19.6 ps
     - +13.9 ps, -11.1 ps
   * - setup at SS, func mode
     - -4.6 ps, 2 endpoints
     - -0.4 ps, 1 endpoint
     - -0.4 ps, 1 endpoint
   * - hold at FF, both modes
     - -19.6 ps, 50 endpoints
     - -19.6 ps, 60 endpoints
     - -5.8 ps, 7 endpoints (17.5 ps in all)
   * - slew pins over 320 ps at SS, TT, FF
     - 162, 98, 101
     - 163, 98, 108
     - 161, 95, 110

The one setup miss left runs from ``rst_n`` to ``u_tex_request.u_port/u_register/q[492]``,
through the reset's buffer tree and two long wires into the west column (146 and 190 ps).
Every cell on it is SLVT already, so the swaps cannot reach it. Sign-off reads it 14 ps
worse than the ECO's session. The cause of that difference was not traced. The hold
misses left are SRAM write data pins of slice 0, bank 1, behind the long clock wire of
R25's tree. The threshold voltage swaps leave every wire in place, so slew is as routed.

Not run: the clocks, layout and function groups of sign-off on these databases.

R33 layout with the bank loss hold and the macro check derates
===============================================================

R33 is ``make signoff`` from a clean checkout of 36221ab at the fixed 14 threads of the
target. Its RTL adds W20 (decode holds samples and coordinate operations after 32 cycles in
a row in which an access loses its bank to a texture write) and its constraints add W21
(the macro's setup and hold checks take 10%, 55 ps each). The flow differs from R29's
only in the ECO stage with routing, which ``make signoff`` does not run, and in the ECO
script's fold of its two slack procedures (448478c), which wrote R29's ECO database byte
for byte. The whole target took 4 h 9 min: synthesis 2
min, floorplan 1, placement 12, tree 7, global routing 44, detailed routing 1 h 46 min,
extraction and the ECO 21, the final stage 8, and the checks with the project's own
scripts 49. A trial from R33's placement ran beside the first hour of detailed routing.

The router converged in its 4th iteration, at a peak of 41.1 GB: 35,821 violations after
the 0th iteration, 6,185, 4,310, 132 and 0.

Global routing
--------------

The stage's own repair ended at -12.2 ps setup and -9.9 ps hold, but the hook's first
report after it read -140.3 ps, and the hook's slew and hold repairs left it there.

.. code-block:: text

   global route post: before                 setup -140.3 ps, hold -11.4 ps, TNS -4,141.9 ps
   [INFO RSZ-0034] Found 160 slew violations.
   [INFO RSZ-0038] Inserted 201 buffers in 148 nets.
   global route post: after hold repair      setup -140.0 ps, hold -11.4 ps, TNS -3,817.6 ps
   clkbuf_leaf_103_clk/A                 320.00  488.31 -168.31 (VIOLATED)

Every setup miss is a ``tex_ret_data`` input. On bit 333 the port's reference register
is at 447.9 ps at SS and 238.5 ps at FF, and the texture return register at 449.3 ps and
334.9 ps, so the capture clock is 96 ps late at FF against the port's timing. The hold
repair for that put six hold cells into the input path (400 ps at SS). Against the mean
latency of all registers (418.8 ps at SS, 261.4 ps at FF), the 512 texture return
registers lie +37.0 ps (median) to +90.7 ps late at SS and +39.3 to +75.2 ps at FF, while
the request output registers lie within -29.3 to +5.3 ps. The register behind bit 333
hangs from a balance buffer (``clock_balance_0_22925090``) that the balance after the tree
gave its branch. That balance runs on the tree's wire estimate, M5 at 19 ohm/um, while the
global router laid R33's 3,422 clock nets mostly on M2 (46 ohm/um) and M3 (36 ohm/um):

.. code-block:: text

   clock route guides by layer (um):  M1 27,560  M2 57,547  M3 35,347  M4 19,230
                                      M5 12,947  M6 1,708   M7 256

The nine slew pins over 400 ps are all loads of ``clknet_3_0_0_clk``: its driver
``clkbuf_3_0_0_clk`` stands at (109, 130) and its ten loads spread over 67 by 67 um, since
the leaf buffers are moved to their registers after the tree.

Trial: the tree on an M3 estimate
---------------------------------

R33's placed database went through the tree and global routing again at 4 threads with
``set_wire_rc -clock -layer M3``. The tree's late end rose from 460.9 to 554.9 ps, the
balance took 1,223 buffers against 456 with its fourth round still inserting, hold after
the tree's repair stood at -83.3 ps against -18.3, and global routing's repair was at
-113.0 ps with 2,342 failing endpoints after 90 iterations (R33: -12.2 ps and 2 at its
end). It was stopped there and is not taken.

ECO
---

.. code-block:: text

   eco: before                 worst slack max -163.3   min -23.3   tns max -7141.0
   eco: setup pass 0, 772 failing endpoints, 2571 cells to SLVT
   eco: setup pass 3, 59 failing endpoints, 0 cells to SLVT
   eco: hold pass 0, 447 failing endpoints, 458 cells slowed
   eco: 2586 cells to SLVT, 515 cells slowed, SLVT share 11.95%
   eco: after                  worst slack max -23.5    min -19.2   tns max -187.9

Sign-off
--------

``make signoff`` ended in **SIGNOFF OPEN**: 25 checks pass, and slack, clocks and
electrical are open under the pending rows of 36221ab, which covered those checks whole.
``signoff run --record`` from e77c2d5 on the same databases, with the pending rows narrowed
to the items below, gave the same verdict with every failing item under its row, and wrote
runs/signoff.csv (29 figures).

.. code-block:: text

   fail setup/func/SS: -0.036504 ns (at least 0), tex_ret_data[289] to u_tex_return.ret_data[289]$_DFF_P_/D; 34 of 36442 endpoints miss
   fail hold/func/FF: -0.012742 ns (at least 0), u_alu_return.u_result.g_group[2].data_reg[10]$_DFF_P_/QN to g_slice[0].u_slice.g_bank[0].u_sram.u_macro/wd_in[74]; 61 of 36442 endpoints miss
   fail port_skew/func/SS/clk: 0.091506 ns (at most 0.05), u_tex_return.ret_data[366]$_DFF_P_/CLK at 0.4737, mean 0.3822; 112 of 3301 port registers over
   fail slew/func/TT: 87.513 ps (at most 60), u_tex_request.g_entry[0].u_data.g_group[9].data_reg[9]$_DFF_P_/CLK; 19 of 16909 pins over
   fail slew/func/SS: 13 pins over; worst clkbuf_leaf_103_clk/A 0.4802 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _80185_/Y 24.07 fF (at most 23.04)

.. list-table:: Sign-off, R29 against R33
   :header-rows: 1

   * - figure
     - R29 (597b102)
     - R33 (36221ab)
   * - setup at SS, TT, FF, func mode
     - +9.3 ps, +77.0 ps, +102.2 ps
     - -36.5 ps (34 endpoints), +82.5 ps, +124.1 ps
   * - setup, shift mode at SS
     - +6,626.0 ps
     - +6,654.1 ps
   * - hold at FF, both modes (macro hold 50 ps in R29, 55 ps in R33)
     - -8.9 ps, 13 endpoints
     - -12.7 ps, 61 endpoints
   * - hold at SS, TT
     - +11.7 ps, +1.6 ps
     - +7.6 ps, +9.3 ps
   * - slew pins over 320 ps at SS, TT, FF
     - 14, 4, 3 (worst 361 ps at SS)
     - 13, 11, 43 (worst 480 ps at SS)
   * - capacitance
     - met
     - 1 pin, 24.07 to 24.32 fF
   * - clock-pin slew at TT
     - 135.3 ps, 86 pins
     - 87.5 ps, 19 pins
   * - port skew at SS, TT, FF (at most 50 ps)
     - 33.1, 36.2, 38.4 ps
     - 91.5, 77.7, 71.2 ps
   * - IR drop
     - VDD 1.15%
     - 1.21% (8.5 mV)
   * - power at TT, workload
     - 144.4 mW
     - 144.4 mW
   * - wire, vias
     - 1.348 m, 1,071,621
     - 1.339 m, 1,090,148
   * - cells synthesized, placed at the end
     - 69,756, 84,020
     - 68,223, 86,106
   * - utilization final
     - 50.26%
     - 50.44%
   * - routing, DRC, LVS
     - pass
     - pass (0 violations)

The setup miss and the port skew have one cause, the texture return registers' late clock
once routed, and R29 met both on the same flow. Of the 61 hold misses, 52 are write data
and address pins of nine SRAMs under the 55 ps check (32 on slice 0, banks 0 and 1) and
9 are texture return inputs. The slew misses come from one clock net and
the select nets of the texture request output register, and the capacitance pin drives
one bit of the request bus into that register. Each has its row in signoff/pending.

The project's own scripts on the final database and netlist: four-state passes on the RTL
and the netlist; the targets pass (outline as planned, starting utilization 47.06%, SLVT
11.95% of 86,106 cells, every port on its edge and layer, read slack +480.7 to +676.6 ps
with every bank single-cycle) but for the port registers' latency (-38.0 to +91.5 ps at
SS, -26.6 to +71.2 ps at FF, against 50 ps), as sign-off's port skew. The scan shift run
inside ``make signoff`` failed: its chain tracer followed at most six buffers on a link,
and R33's hold repair put seven on some scan links, so it called 8 chains broken and
their simulation found 271 errors. With the tracer following up to 32 buffers (5756d07),
all 16 chains of 1,050 to 1,058 flops trace, and the shift passes with 0 errors.

Not run: the hand-off views of R33 (``make views``).

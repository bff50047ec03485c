Hand-off views of R12
=====================

``make -j2 views VIEWS_RESULTS=/var/cache/qsrf/r12/build/flow/results/asap7/quickstep_rf/base``
built the hand-off views from R12's final database (6_final.odb) in 6 min 13 s, each
OpenROAD session on one thread and below 2.0 GB. ``make -j2 views-check`` then read every
view back with the installed tools. The views are written to build/views and are not
committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - GDS
     - quickstep_rf.gds
     - the flow's 6_final.gds of the same results folder, copied
   * - abstract
     - quickstep_rf.lef
     - write_abstract_lef, with the blockages replaced by M1 to M7 over the outline and
       the M8 straps added to the VDD and VSS pins
   * - netlist
     - quickstep_rf.v
     - write_verilog without the physical-only cells
   * - parasitics
     - quickstep_rf_{slow,typical,fast}.spef
     - extract_parasitics with the platform's RCX rules, one session per corner
   * - timing model
     - quickstep_rf_{slow,typical,fast}.lib
     - write_timing_model, one session per corner, from the corner's functional SDC
       without set_driving_cell
   * - constraints
     - quickstep_rf_{func,shift}_{slow,typical,fast}.sdc
     - write_sdc after constraints/func.sdc or constraints/shift.sdc, one session per
       mode and corner

The flow's SDC refers its port delays to one register's clock pin (``-reference_pin``),
which ``at_mean_arrival`` chooses as the one nearest the mean clock arrival while the SDC
is read. The hand-off SDC gives the delays as numbers instead. Each -max delay takes that
register's late clock arrival at the corner and each -min delay its early one, added to an
input delay and taken from an output delay. A delay given for both sides is split in two.
No file outside the repository is sourced.

.. list-table:: Reference registers and their clock arrivals (ps)
   :header-rows: 1

   * - corner
     - func, early / late
     - func, mean of all registers
     - shift, early / late
     - Liberty clock tree path, min / max
   * - SS
     - 377.3 / 442.3
     - 409.7
     - 366.7 / 428.0
     - 293.8 / 422.7
   * - TT
     - 280.4 / 326.3
     - 306.8
     - 272.6 / 317.0
     - 238.5 / 340.8
   * - FF
     - 248.2 / 285.7
     - 250.8
     - 224.2 / 260.2
     - 207.0 / 298.6

The functional reference is
g_collector[1].u_collector.g_source[0].g_component[2].u_source.g_group[3].data_reg[14] at
SS and TT and u_tex_request.g_slot[0].g_component[0].u_data.g_group[2].data_reg[13] at FF.
The shift reference is u_scoreboard.tag_phys[3] at SS and TT and
u_scoreboard.tag_phys[283] at FF.

Read-back
---------

OpenROAD read the tech LEF, the abstract and the three Liberty models. KLayout
($PYTHON_EXE) read the GDS. OpenSTA (``sta``) read the netlist, the corner's SPEF and each
hand-off SDC, and reported the worst slacks, the port paths and check_setup.

.. code-block:: text

   views-check: quickstep_rf is 332.640 by 222.480 um, class BLOCK
   views-check: 2103 pins on the north M5
   views-check: 68 pins on the south M5
   views-check: 33 pins on the east M4
   views-check: 1041 pins on the west M4
   views-check: 7 blockages, outline blocked on M1 M2 M3 M4 M5 M6 M7
   views-check: quickstep_rf_slow has 3247 ports, arcs hold 1108 setup 1108 combinational 3 {Reg Clk to Q} 2104 ...
   views-check: build/views/quickstep_rf.gds: top cells quickstep_rf, 256 cells, database unit 0.00025 um
   views-check: 42 layers, 40191839 shapes
   views-check: bounding box 0.000 0.000 332.640 222.480 um, abstract 332.64 by 222.48 um

The supply pins are VDD and VSS with 46 M9 straps each and 30 and 31 M8 straps. The
three Liberty models have the same 3,247 ports as the abstract (3,245 signal pins and the
two supplies).

.. list-table:: Hand-off SDC against the flow's SDC, OpenSTA on the netlist and SPEF (ps)
   :header-rows: 1

   * - mode, corner
     - setup, flow SDC
     - setup, hand-off
     - hold, flow SDC
     - hold, hand-off
     - unconstrained
     - unmatched
   * - func, SS
     - -211.0
     - -211.0
     - 14.3
     - 14.3
     - 0
     - 0
   * - func, TT
     - -76.3
     - -56.7
     - -4.2
     - 10.8
     - 0
     - 0
   * - func, FF
     - -34.4
     - -0.0
     - -6.0
     - -3.9
     - 0
     - 0
   * - shift, SS
     - 6654.0
     - 6646.5
     - 14.3
     - 14.3
     - 18,944
     - 0
   * - shift, TT
     -
     - 6731.7
     -
     - 15.2
     - 18,944
     - 0
   * - shift, FF
     -
     - 6776.3
     -
     - 1.4
     - 18,944
     - 0

In the functional mode at SS, the worst input path is -160.2 ps of setup and the worst
output path 10.7 ps.

Open items
----------

The hand-off SDC agrees with the flow's at SS but not at TT and FF, where it is up to
34 ps more optimistic in setup and 15 ps in hold. The cause has not been found. The
mean arrival differs from the reference register's early and late arrivals by a few
picoseconds only, so the port delays alone do not explain the difference, and the SDC
must not be handed off until it is.

In the shift mode both SDCs leave 18,944 endpoints unconstrained (13,824 scan inputs,
3,072 data pins and the functional outputs), so ``make views-check`` fails there. At
u_tex_return.tw_valid, OpenSTA finds no path through the SI pin, which is driven by a
hold buffer. The cause is still open and lies in the shift constraints or the netlist,
since the flow's own shift SDC gives the same count.

Each check failed once on a bad input: an abstract with one pin moved off its edge and
an M8 blockage (2 faults), a truncated abstract (ODB-0292), a GDS with a second top cell,
and a functional SDC without op_ready's output delay and with a port that does not
exist (1 unconstrained endpoint, 1 unmatched pattern).

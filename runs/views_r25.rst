Hand-off views of R25
=====================

``make views views-check VIEWS_DB=<R25 results>/6_final.odb`` built the hand-off views from
R25's final database (route at ba1af2f, ECO with threshold voltage swaps only) and read
them back, at commit 351eb1a, one openroad session at a time, in 35 minutes beside other
runs. The views are written to build/views and are not committed. How each view is
written is in runs/views_r12.rst, and the shift SDC's scan enable case in
runs/views_r21.rst; nothing in either has changed.

Read-back
---------

.. code-block:: text

   views-check: quickstep_rf is 332.640 by 222.480 um, class BLOCK
   views-check: supply pin VSS with shapes M9 46 M8 31
   views-check: supply pin VDD with shapes M9 46 M8 30
   views-check: 2103 pins on the north M5
   views-check: 68 pins on the south M5
   views-check: 33 pins on the east M4
   views-check: 1041 pins on the west M4
   views-check: 7 blockages, outline blocked on M1 M2 M3 M4 M5 M6 M7
   views-check: quickstep_rf_slow has 3247 ports, arcs hold 1108 setup 1108 combinational 3 {Reg Clk to Q} 2104 {min clock tree path} 1 {max clock tree path} 1
   views-check: build/views/quickstep_rf.gds: top cells quickstep_rf, 237 cells, database unit 0.00025 um
   views-check: 42 layers, 40260003 shapes
   views-check: bounding box 0.000 0.000 332.640 222.480 um, abstract 332.64 by 222.48 um

The typical and fast Liberty models have the same 3,247 ports and arcs as the slow one.

.. list-table:: Hand-off SDC against the flow's SDC, OpenSTA on the netlist and SPEF without derates (ps)
   :header-rows: 1

   * - mode, corner
     - setup, flow SDC
     - setup, hand-off
     - hold, flow SDC
     - hold, hand-off
     - unconstrained
   * - func, SS
     - 0.9
     - 0.9
     - -3.1
     - -3.1
     - 0
   * - func, TT
     - 73.2
     - 72.4
     - -9.0
     - -8.3
     - 0
   * - func, FF
     - 105.8
     - 105.8
     - -19.6
     - -19.6
     - 0
   * - shift, SS
     - 6,613.3
     - 6,613.3
     - -3.1
     - -3.1
     - 0
   * - shift, TT
     - 6,682.6
     - 6,683.4
     - -9.0
     - -8.3
     - 0
   * - shift, FF
     - 6,726.5
     - 6,726.5
     - -19.6
     - -19.6
     - 0

At TT the two differ by 0.7 to 0.8 ps, within the check's 1 ps; at SS and FF they are
equal. The cause of the TT difference was not looked into. The sign-off command's own
timing, with its 5% derates, reads -4.6 ps setup at SS and -19.6 ps hold at FF on the same
layout (runs/r25_w19_route.rst).

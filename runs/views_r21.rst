Hand-off views of R21
=====================

``make -j2 views`` built the hand-off views from R21's final database (6_final.odb of
commit 8a098c9, after the converged route and the ECO stage) in 13 minutes, beside the
sign-off checks; ``make -j2 views-check`` then read them back in 10 minutes. The views
are written to build/views of the run's clone and are not committed. How each view is
written is in runs/views_r12.rst; nothing in it has changed.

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
   views-check: build/views/quickstep_rf.gds: top cells quickstep_rf, 231 cells, database unit 0.00025 um
   views-check: 42 layers, 40119744 shapes
   views-check: bounding box 0.000 0.000 332.640 222.480 um, abstract 332.64 by 222.48 um

The typical and fast Liberty models have the same 3,247 ports and arcs as the slow one.

.. list-table:: Hand-off SDC against the flow's SDC, OpenSTA on the netlist and SPEF (ps)
   :header-rows: 1

   * - mode, corner
     - setup, flow SDC
     - setup, hand-off
     - hold, flow SDC
     - hold, hand-off
     - unconstrained
   * - func, SS
     - -95.9
     - -95.9
     - 12.4
     - 12.4
     - 0
   * - func, TT
     - -10.2
     - -10.2
     - -10.8
     - -10.8
     - 0
   * - func, FF
     - 34.0
     - 34.0
     - -32.2
     - -32.2
     - 0
   * - shift, SS
     - 6,653.6
     - not compared
     - 25.0
     - not compared
     - 17,920
   * - shift, TT
     - 6,702.1
     - not compared
     - -0.7
     - not compared
     - 17,920
   * - shift, FF
     - 6,731.5
     - not run
     - -20.7
     - not run
     - not run

In functional mode the hand-off SDC gives the flow SDC's worst setup and hold at all three
corners, with no endpoint unconstrained (on R12 only SS was compared). These slacks come
from OpenSTA with its own reading of the views' SPEF and differ from sign-off's (-100.3 ps
setup at SS, -22.5 ps hold at FF).

Shift mode
----------

The 17,920 unconstrained endpoints of the shift SDC were the flow's own: the project's
shift constraints read on the same netlist and SPEF leave the same endpoints
unconstrained. The kit's ICGx1 gives its falling CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)`` and its rising arc none, and with SE held at 1 OpenSTA drops the
rising arc, so that the 416 clock gates pass no clock edge and their registers are
untimed. Sign-off reads its own copy of the libraries without that condition. The
hand-off SDC now holds ``scan_en`` at 1 on the SE pins of the 16,903 scan flops rather
than on the port, leaves the gates' SE to the timer with their ENA and SE checks
disabled, and stops with an error if a gate's SE is still held at 1. The mean clock
arrival is measured with the gates open, so the shift delays now refer to the same
register as the functional ones (mean 368.6 ps at SS, against 371.8 ps before). The
reference for ``views-check`` is the project's shift constraints read with the gates'
SE held at 0 and their ENA checks off, so that it times the same registers. At commit
f652efd, on R21's views:

.. list-table:: Shift SDC after the change, OpenSTA on the netlist and SPEF (ps)
   :header-rows: 1

   * - corner
     - setup, flow constraints
     - setup, hand-off
     - hold, flow constraints
     - hold, hand-off
     - unconstrained, both
   * - SS
     - 6,643.5
     - 6,643.5
     - 12.4
     - 12.4
     - 0
   * - TT
     - 6,693.4
     - 6,693.4
     - -10.8
     - -10.8
     - 0
   * - FF
     - 6,720.2
     - 6,720.2
     - -32.2
     - -32.2
     - 0

``make -j2 views-check`` passes on these views. The shift hold misses at TT and FF are now
those of functional mode, on the ``tex_ret_data`` inputs that sign-off reports. The check
failed, as it should, on a copy of the views whose shift SDC lacked the scan enable case
(setup 6,164.1 against 6,643.5 ps) and on R21's earlier shift SDC (17,920 unconstrained).
The shift SDC is now 2.7 MB, with 16,903 case lines and 832 disabled arcs. A chip-level
run with the kit's libraries that holds ``scan_en`` by a case on the port meets the same
clock gate condition.

Before the change
-----------------

- The shift mode's hand-off SDC leaves 17,920 endpoints unconstrained at SS and TT
  (13,312 scan inputs, 3,072 data pins and 1,536 output ports by the log's list), and ``views-check`` fails on it; the comparison at FF was
  not run, since make stopped at the first two failures. On R12 it was 18,944.

R23 ECO with routing on R21's route
===================================

R23 runs the new ECO stage of commit 6a9bc65 on R21's routed database. R21 stopped at
SIGNOFF OPEN with setup, hold, slew, port skew and clock-pin slew open, and its ECO could
only swap threshold voltages, since it routed nothing. The new stage repairs on the
parasitics of the routed wires, routes the changed nets again and then swaps threshold
voltages on a new extraction (flow/scripts/eco_repair.tcl, eco_route.tcl, eco.tcl). It
starts from R21's route stage output (5_3_fillcell.odb, before R21's own ECO) and reuses
R21's extraction of it, since the wires are the same. The run used a clone at 856ce1e with
the stage's scripts as committed in 6a9bc65, 12 threads, beside other work.

Repair
------

Far clock sinks (flow/scripts/clock_sinks.tcl): 210 registers lay more than 30 um from
their leaf buffer. Each went to the nearest leaf under the same clock gate whose output
arrives within 15 ps of its own leaf's, or, with none within 15 um, to a copy of its leaf
at the registers' centre (40 copies). The repairs then ran on the routed parasitics, with
the changed nets timed without their wire (EST-0027), because the estimator refuses to
mix its own values with a SPEF (EST-0104) and the database holds no global routes
(EST-0005).

.. code-block:: text

   clock sinks: 210 registers over 30 um from their leaf, 210 moved, 40 leaf copies
   [INFO RSZ-0038] Inserted 26 buffers in 27 nets.
   [INFO RSZ-0051] Resized 329 instances: 58 up, 0 up match, 0 down, 271 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 392 hold buffers.

.. list-table:: Slow-corner setup and fast-corner hold by the repair's own timing (ps)
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS (ns)
     - hold WNS
     - slew pins over
   * - before (R21 routed, before its ECO)
     - -121.4
     - -70.1
     - -32.2
     - 164
   * - after repair
     - -100.7
     - -33.6
     - -30.7
     - 37

``tex_req_ready``'s input delay was eased by 200 ps during the setup repair alone: in a
first trial the repair spent over 1,000 iterations on its 494 endpoints without gain
(WNS stayed at -89.0 ps), because the tree crosses some 400 um from the pin at the
south-west corner to a register spread over x = 1.7 to 236 um. All other setup endpoints
were repaired. The hold repair stopped at -30.7 ps on the ``tex_ret_data`` inputs, whose
setup leaves no room. The first trial also showed that moving the far sinks makes the
input path of ``ret_data[369]`` fail setup by 122.5 ps: its input had been met only
because its clock came 104 ps late.

Route
-----

The first route stripped only the changed nets (1,583) and kept every other wire. Its log,
with jemalloc preloaded:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - violations after
     - memory
   * - pin access
     - 2 min 41 s (4 min 45 s without jemalloc)
     -
     - peak 1.7 GB (5.2 GB without); 2.8 GB at the start of routing (7.1 GB without)
   * - 0th iteration
     - 58 min
     - 7,603
     - peak 39.6 GB
   * - 1st iteration
     - 64 min
     - 1,888
     - 5.5 GB after it
   * - 2nd iteration
     - stopped after 7 min
     - DRT-1231
     -

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[2\].u_slice.g_bank\[0\].u_read.g_group\[2\].data_reg\[29\]$_DFF_P_/D does not have access point

The router's 0th iteration goes over the whole die even when every wire is kept, so the
ECO route costs as much as two passes of the full route. Without jemalloc, memory rose by
about 3 GB a minute in the 0th iteration, to 36 GB at 13%, and that trial was stopped;
with it, memory came back between tiles (39.6 GB at the peak, against R21's 47.2 GB for
the full route). The repair now also strips every net on a cell within 3 um of a new or
resized cell: 30,495 cells, 36,398 nets in all. That route started at 18:48 and had not
ended when this record was written.

Open
----

- The route of the second attempt, the extraction, the threshold voltage swaps, the final
  stage and the sign-off checks of R23 are not run to their end; no sign-off figure of
  R23 exists.
- The setup miss on ``tex_req_ready`` is untouched by the ECO: it needs the output
  register and its muxes at the west pins (W19 and run R24).

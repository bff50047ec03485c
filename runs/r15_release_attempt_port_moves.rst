R15 release attempt with the port registers and their cones at the pins
========================================================================

``make signoff`` ran in a fresh clone at commit 7a9aa3d, with the locked limits copied in
and an empty ``HOME``, at 14 flow threads. The RTL is that of 1870c7a (texture request
queue with a registered read pointer, ALU in-flight table of 1 + C + 6 entries, tag fill
that skips a busy tag). The run stopped in global routing with overflow, so no detailed
route, ECO, GDS or sign-off figure comes from it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min
     - 1_synth
   * - global placement and port register move
     - 12 min
     - 9,344 cells moved beside their pins (registers and the cells that serve one port alone)
   * - placement, ideal clock
     - 2 min
     - WNS -347.3 ps, TNS -110.9 ns, hold -1.6 ps
   * - clock tree and repair
     - 12.5 min
     - WNS -100.1 ps after setup repair, 2,830 hold buffers
   * - global route
     - 1 h 47 min
     - overflow 19 after 7 rounds of 30 congestion iterations, GRT-0116

Placement
---------

All 518 failing endpoints of u_tex_request at placement are ``tex_req_data`` outputs.
The worst path runs from one read-pointer register through three levels of placement
buffers to 400 output multiplexers along the west edge:

.. code-block:: text

   u_tex_request.read_select[0]$_SDFFE_PN1P_/QN (SDFHx4_ASAP7_75t_L)     52.0
   place24322/Y (BUFx2_ASAP7_75t_L)    fanout 11  34.2 fF  219.8 ps slew  307.4
   _74572_/Y (OA222x2_ASAP7_75t_R)     28.4 fF                            485.1
   tex_req_data[392] (out)                                                667.3
   data required time                                                     320.0
   slack (VIOLATED)                                                      -347.3

The multiplexer still drives 28 fF, so it was not moved with its registers: the search
stops four cells from the port, and the placer's buffers between the multiplexer and the
pin use up that depth.

Clock tree
----------

.. code-block:: text

   cts: 36 leaf buffers moved to their registers
   scan: 23 buffers without a load removed
   scan: chain links across clock leaves, 12800 before and 2677 after
   [INFO RSZ-0032] Inserted 2830 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - R12
     - R15
   * - setup WNS at SS (placement parasitics)
     - -329.3 ps
     - -100.1 ps
   * - hold buffers
     - 6,808
     - 2,830
   * - worst hold after repair (FF)
     - not recorded
     - -29.0 ps (u_tex_return.ret_data[117])

The tree stage's hold buffers fell by 58%. The scan links drawn by clock leaf and the
port registers at their pins act together here, and this run does not separate them.

Global route
------------

Every overflow lies in the west column between x = 17 and 33 um, in horizontal
congestion among the texture queue entries' data nets and their gated clocks:

.. code-block:: text

   srcs: ... net:u_tex_request.g_entry\[0\].u_data.d\[57\] net:u_tex_request.g_entry\[2\].u_data.d\[110\]
   comment: capacity:6 usage:7 overflow:1
   bbox = (22.2300, 34.7700) - (22.8000, 35.3400) on Layer -

   M4   1364784   409653   30.02%   1 / 0 / 1
   M6   1201503   320370   26.66%   1 / 0 / 15
   M7   1216934   213525   17.55%   0 / 1 / 3
   [ERROR GRT-0116] Global routing finished with congestion.

.. image:: ../doc/images/placed_r15.png

R15's placed database (make picture): the texture queue's cells packed into the column
left of the first macro pair, under the west pins.

Three texture queue entries of about 450 bits each, their multiplexers and buffers, were
stacked inwards from 1,041 west pins over a column a few tens of microns wide. R12, with
the same outline and no move, routed globally with no overflow in 6 minutes. The move in
this form is not used for a release. Two trials from R15's floorplan followed, one with
no port move and one that moves the registers alone; at 7 threads each.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS
     - after the tree
     - global route
     - after global-route repair
   * - no port move
     - -290.0 ps
     - -104.7 ps, 3,370 hold buffers
     - overflow 0 in 41 min
     - WNS -326.1 ps at tex_req_data[495], hold -83.8 ps, 206 hold buffers
   * - registers moved alone
     - not read
     - not read
     - still in hold repair at the session's end (-167.0 ps)
     - not reached

Without the move the block routes globally, but the read pointer's fan-out to about 450
``tex_req_data`` multiplexers along the west edge still misses the 320 ps output budget.
Neither placement closes it, and the next step is in the RTL: a copy of the read pointer
for each group of pins, or registered outputs.

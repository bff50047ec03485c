R20 release run with the texture request outputs at their pins
==============================================================

``make signoff`` ran in a fresh clone at commit 3d0111e, with an empty ``HOME``, at 14
flow threads. The RTL is that of f80bb5e (output register of W16 and W17). The flow moves
the texture request output registers to their pins with their selects (``PORT_MOVE``
now defaulting to ``outputs``, limited to the ``tex_*`` outputs), and then takes the
buffers out of ``tex_req_ready``'s tree so that the resize step builds it again. It was
stopped in global routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 69,816 cells
   * - global placement with the move
     - 27 min
     - 517 output registers found, 3,632 cells moved; ``Removed 18865 buffers``
   * - resize and detailed placement
     - 4 min
     - 3,723 buffers inserted; WNS -642.0 ps, TNS -78.4 ns
   * - clock tree and repair
     - 25 min
     - WNS -167.2 ps over 884 endpoints, worst ``u_tex_request.valid_port``; hold -14.8 ps
       after 2,993 hold buffers, by the repair's own table
   * - global route
     - 38 min, stopped
     - extra iteration 16 of 30; overflow 20,100, 16,980 and 13,978 at iterations 5, 10
       and 15

Placement
---------

The buffer step handed ``remove_buffers`` the 61 names of the tree's buffers. Inside the
placement hook that command removed 18,865 buffers, every buffer that timing-driven
placement had inserted, although the same call on a placed database in a session of its
own removed the 61. The resize step then inserted 3,723 buffers for slew alone. The
outputs were met, as in R18, but ``tex_req_ready`` reached its loads down a chain of
eleven buffers along the west column:

.. code-block:: text

   failing setup endpoints at slow by unit (count, worst slack):
     port -> u_tex_request                               423   -642.0
     u_dispatch -> u_tex_request                          37    -87.5
     u_tex_request -> port                                 1    -60.7
     u_arbiter -> u_tex_request                            6    -42.9

   tex_req_ready (in)                       fanout 8            683.9
   load_slew27952/Y (BUFx16f_ASAP7_75t_R)   fanout 53           741.9
   ... nine more BUFx16f, each with about 52 loads ...
   load_slew27942/Y (BUFx16f_ASAP7_75t_R)                      1313.6
   _104567_/Y (AND3x1_ASAP7_75t_R)                             1419.0
   _104671_/Y (NOR2x1_ASAP7_75t_R)                             1439.1
   _104672_/Y (OR3x1_ASAP7_75t_R)                              1486.3
   _104673_/Y (OA211x2_ASAP7_75t_R)                            1542.3
   _104676_/Y (OA21x2_ASAP7_75t_R)                             1582.4
   u_tex_request.valid_port$_DFF_P_/D                          1582.5
   slack (VIOLATED)                                            -642.0

The tree's repair took the chain apart, and what was left is the logic after the pin:
synthesis had put the select of ``valid_port`` five cells before its data input (269 ps at
SS), which no tree can meet in the 256 ps from the pin. That is review W18, fixed in the
RTL of 7329c8b by a second kept select register.

.. code-block:: text

       final |       2 |    1408 |       37 |      0 |    21 |    +0.0% | -167.183 |    -2425.8 |   -34470.2 |    884 | u_tex_request.valid_port$_DFF_P_/D
       final |       1 |    2993 |            0 |    +0.8% | -14.794 | -450.623 | u_tex_return.ret_data[44]$_DFF_P_/D

On the tree's database with the TT libraries and placement parasitics, 4 register clock
pins are over the 60 ps clock-pin limit, all on one balance buffer
(``clock_balance_0_12428078``, BUFx4 with 5 loads, 97.4 ps). R12's 61 pins on the gate
groups do not recur at this stage, after the leaf buffers were moved to their registers.

Global route
------------

Global routing entered its extra iterations at once, as R18 did. The congestion reports
place nearly all of the overflow within 40 um of the west edge, on the nets of the output
register (``u_tex_request.u_port/net*``) and on their neighbours:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - overflow, whole die
     - within 20 um of the west edge
     - 20 to 40 um from it
   * - 5
     - 20,100
     - 2,829
     - 8,864
   * - 10
     - 16,980
     - 3,693
     - 10,720
   * - 15
     - 13,978
     - 3,444
     - 9,259

At that rate the 30 iterations could not end at zero, and the flow stops on any overflow
(GRT-0116), so the run was stopped at iteration 16. Every output register and its select
cone now sit beside the pins, so that the 512 bits of both entries and both write ports run
east to west into a 16 um column that also carries the texture return. With the R18 run,
this is the second global route of the output move to end in overflow there, and the move
is off again by default (commit 8a098c9). Run R21 is the release run without it.

Placement with the W18 RTL and the tree built after the move (R22)
-------------------------------------------------------------------

R22 placed commit be9c21d at 4 threads beside R20's global route: the RTL of W18, the move
of R20, the tree's buffers taken out in the database (61, with the port buffer kept), and
the tree built by the move itself, 22 leaves of at most 24 loads under 4 branches for each
net of the tree. Global routing was not run.

.. code-block:: text

   output registers: 517 found, 3630 cells moved beside their pins
   output registers: tex_req_ready reaches moved cells through 63 buffers and inverters, 61 buffers taken out, 2 inverters moved to its pin
   output registers: net587 drives 517 moved loads through 4 branches and 22 leaves
   output registers: u_tex_request.u_port/_1034_ drives 517 moved loads through 4 branches and 22 leaves

   failing setup endpoints at slow by unit (count, worst slack):
     port -> u_tex_request                               497   -178.6
     u_dispatch -> u_tex_request                          10   -107.6
     u_arbiter -> u_tex_request                           12    -88.1
     u_tex_request -> port                                 1    -34.5

Placement improved from -642.0 to -178.6 ps (TNS -35.8 ns). The worst endpoint is now the
new select register ``u_state`` (``valid_port``), which the placer put away from the pin:
an INVx2 inside it drives 146 ps of wire and two wire buffers another 163 ps. Its three
flops would go beside ``tex_req_ready`` with the output registers, but the move as a whole
stays off until its congestion in the west column is solved.

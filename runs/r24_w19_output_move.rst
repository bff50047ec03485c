R24 W19 with the output move, to global route
=============================================

R21's one setup miss is ``tex_req_ready`` to the 517 selects of the texture request
output register: the pin sits at the south-west corner and the placer spread the
register over x = 1.7 to 236 um and y = 62 to 178 um, so the tree from the pin crossed
some 400 um (-100.3 ps at SS by sign-off). The output move (``PORT_MOVE=outputs``) puts
the register at its pins, but in R18 and R20 global routing then overflowed in the west
column, where two 512-bit buses ran in. Review W19 leaves one bus, and commit 79b3d1f lets
the move take the gates that serve the register alone up to four deep, so that the
transfer and hold muxes of W19 move with it.

R24 ran commit 79b3d1f with ``PORT_MOVE=outputs`` from synthesis to global routing at 4
threads, beside R23's route.

.. code-block:: text

   output registers: 517 found, 5058 cells moved beside their pins
   output registers: tex_req_ready reaches moved cells through 40 buffers and inverters, 37 buffers taken out, 3 inverters moved to its pin
   output registers: net587 drives 517 moved loads through 4 branches and 22 leaves
   output registers: u_tex_request.u_port/u_register/_1025_ drives 512 moved loads through 4 branches and 22 leaves

   [INFO GRT-0096] Final congestion report:
   Total          8430111       2348384           27.86%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:06:40

.. list-table:: Setup at SS and hold at FF (ps) by stage, R20 and R21 for comparison
   :header-rows: 1

   * - stage
     - R20 (W18, move)
     - R21 (W18, no move)
     - R24 (W19, move)
   * - placement, ideal clock
     - -642.0
     - -212.1
     - -240.3 (304 port paths into the queue, 186 from dispatch)
   * - after the tree and its repair
     - -167.2
     - -110.8
     - -16.4 (11 endpoints); hold -24.3
   * - global route
     - 13,978 overflow at extra iteration 15, stopped
     - 0 overflow after 9 extra iterations
     - 0 overflow after 9 extra iterations; congestion at extra iteration 5 in 41 gcells,
       none within 40 um of the west edge (R20: 20,100)
   * - after global-route repair
     - not reached
     - -107.4
     - -18.8 setup (4 endpoints, TNS -73.9 ps), -7.0 hold, 726 hold buffers

The worst path at global route no longer starts at ``tex_req_ready``: it runs from the
bank arbiter's ``lane_sel`` through the write port's select into the moved register
(u_arbiter to ``u_tex_request.u_port/u_register/q[135]``, with 150 ps of buffers on
``lane_sel``), and the hold misses are on the ``tex_ret_data`` inputs (-7.0 ps). Slew
at global route is over the limit on four clock gate enables of the queue's second entry
(up to 760 ps) and on scan enable pins (about 410 ps). The placed database passes the
project's floorplan check.

.. image:: ../doc/images/global_route_r24.png

R24's global-route database (``make picture``; cells only, no wires): the texture
request output register and its muxes fill the west column below the return pins, at
the lower left, beside the ``tex_req_*`` pins.

Not run: detailed routing, the ECO and sign-off of this placement, which take longer
than the rest of the session.

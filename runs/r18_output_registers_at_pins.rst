R18 output registers moved to their pins
========================================

R17 left most of the texture queue's output register and all of its select gates inward.
Commit 55659b9 adds a second move, ``PORT_MOVE=outputs`` (flow/scripts/output_registers.tcl):
from each output pin it goes back through any number of buffers and inverters to the last
register, and moves that register to its pin with the cells passed and the gates in front
of its data input that serve it alone. Input registers stay where the placer put them. The
RTL is that of f80bb5e (the output register of review W16 with the fix of W17). The run
went from synthesis through the clock tree and global route at 14 threads, from the
worktree of that commit, with nothing else on the machine but short reports.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 69,816 cells, 2,183 of them in the output register's module (R16 64,687)
   * - global placement and move
     - 23 min, 2,085 output registers found, 11,472 cells moved beside their pins
   * - placement, ideal clock
     - WNS -448.7 ps, TNS -168.1 ns, 530 failing endpoints

.. code-block:: text

   failing endpoints (first 3000): 530
     u_tex_request 529
     tex_req_valid 1

   tex_req_ready (in)                                                     653.7
   input587/Y (BUFx12_ASAP7_75t_R)                32.8 fF                 695.7
   place23715/Y (BUFx6f_ASAP7_75t_L)                        115.8         811.6
   u_tex_request.u_port/_2181_/Y (INVx13_ASAP7_75t_L)                     863.5
   u_tex_request.u_port/place22717/Y (BUFx6f_ASAP7_75t_L)   110.6        1015.4
   u_tex_request.u_port/place22707/Y (BUFx10_ASAP7_75t_L)   100.3        1174.8
   u_tex_request.u_port/wire26193/Y (BUFx16f_ASAP7_75t_R)   fanout 37    1291.3
   u_tex_request.u_port/_2759_/Y (AO21x1_ASAP7_75t_SL)                   1394.4
   u_tex_request.u_port/q[258]$_DFF_P_/D                                 1394.6
   slack (VIOLATED)                                                      -448.7

No ``tex_req_data`` output fails any more, nor any collector path: the registers stand at
their pins and their select gates with them. Every failing endpoint is now on the tree
from ``tex_req_ready`` to the 517 select gates. The placer built that tree before the
move, for the selects where they then stood, and the move left its buffers and its
inverter behind, so the tree runs from the pin into the die and back to the west column,
with about 100 ps of wire on each of four of its levels.

.. code-block:: text

   cts: 11 leaf buffers moved to their registers
   scan: chain links across clock leaves, 12647 before and 2745 after
       final |      13 |    2237 |      119 |      0 |   177 |    +0.1% | -314.222 | ... | 1278 | u_tex_request.u_port/q\[393\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3030 hold buffers.

The tree stage's repair took the ready tree from -448.7 to -314.2 ps and left 1,278
failing endpoints, all at the output register. Global routing then ran its extra
iterations to remove overflow for about 30 minutes (R16's global route took 7 minutes
in all), a sign of
congestion from the 11,472 cells moved to the pins, among them the ALU output registers
and their selects under the north band. The run was stopped at extra iteration 12 of 30,
so its overflow is not known.

.. image:: ../doc/images/placed_r18.png

R18's placed database (make picture): the ALU output registers and their selects packed
into four dense bands under the north pins, one above each slice, and the texture
request's output register in the west column.

R19 repeated R18's placement from its floorplan, at 4 threads, with one more step in the
move (commit 3afd534): the placement buffers of every input tree that ends on moved cells
were to be removed, and its inverters moved to the pin, so that the resize step would
buffer ``tex_req_ready``'s tree again for the selects at the pins. The step matched only
names that begin with ``place``, and it handed ``remove_buffers`` the result of
``get_cells`` where that command takes names. ``remove_buffers`` looks its argument up with
``get_cells`` again, finds nothing (STA-0349) and then strips every buffer of the design:
its log reads ``Removed 30700 buffers``. The resize step then inserted 9,538 buffers (+6.2%
area), and placement read -2,008.0 ps with 3,000 and more failing endpoints across the
dispatch, the ALU return and the collectors. The step was taken back (commit 93b8a62).

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS
     - failing endpoints at placement
     - after the tree
   * - R16, entries read through pointer copies, no move
     - -196.5 ps
     - 486
     - -107.9 ps
   * - R17, output register, old port move
     - -522.8 ps
     - 1,841
     - not run
   * - R18, output register, ``PORT_MOVE=outputs``
     - -448.7 ps
     - 530, all on the ``tex_req_ready`` tree
     - -314.2 ps
   * - R19, R18 with the faulty tree step
     - -2,008.0 ps
     - 3,000 and more
     - not run

The output register placed at its pins removes the output misses, which is what it was
for. What is left is the select tree of 517 gates along 100 um of the west edge, which
must be built after the move, for example by moving the output registers before the
placer's timing-driven buffering, or by rebuilding that one net's buffers after the move
with the resizer, and the congestion that the ALU output moves add under the north band.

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

R19_TEXT

R17 placement of the texture queue with an output register
===========================================================

R16 showed that the texture request outputs miss their budget on the wire from the queue
entries to the west pins, since the 1,584 entry flops are placed beside their data sources.
Commit 6abb4f8 gives the queue an output register (review W16): 517 flops drive
``tex_req_data`` and ``tex_req_tag`` with no logic after them, two entries stand behind
it, and ``tex_req_ready`` selects last between the next values for a transfer and for a
hold. The register is a module of its own with ``keep_hierarchy``, since flat synthesis
folded the hold into a load enable. This run took that RTL through synthesis and
placement, with the port register move on (``PORT_MOVE=1``), at 4 threads beside R16's
router. It was not carried further.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 69,794 cells, 2,183 of them in the output register's module (R16 64,687)
   * - global placement and port move
     - 23 min, 8,289 cells moved beside their pins (R15 9,344)
   * - placement, ideal clock
     - WNS -522.8 ps, TNS -219.0 ns, hold -0.3 ps

.. code-block:: text

   failing endpoints (first 3000): 1841
     u_tex_request 543      (tex_req_ready to the output register)
     tex_req_data 478
     g_collector 772        (texture return register to the collector sources)

   tex_req_ready (in)                                                     652.8
   u_tex_request.u_port/wire24358/Y (BUFx16f_ASAP7_75t_R)  27.0 fF       872.4
   u_tex_request.u_port/wire24357/Y (BUFx16f_ASAP7_75t_R)  40.4 fF      1003.9
   u_tex_request.u_port/_2305_/Y (AO21x2_ASAP7_75t_R)                   1285.6
   wire24147/Y (BUFx12f_ASAP7_75t_R)                                     1456.6
   u_tex_request.u_port/q[463]$_DFF_P_/D                                 1469.5
   slack (VIOLATED)                                                      -522.8

   u_tex_request.u_port/q[436]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)            114.3
   u_tex_request.u_port/wire25765/Y (BUFx12f_ASAP7_75t_R)                 291.7
   u_tex_request.u_port/_1746_/Y (INVx1_ASAP7_75t_R)                      325.9
   wire5910/Y (BUFx16f_ASAP7_75t_R)                                       574.7
   tex_req_data[436] (out)                                                575.4
   slack (VIOLATED)                                                      -255.4

The output register reached its pins only in part. After the move 290 of its 517 flops
stand within 20 um of the west edge, and 227 are further in, up to 268 um (the flop of
``tex_req_data[436]`` among them). Between each of those flops and its pin the placer had
put the flop's output inverter and placement buffers, and the move's search, four cells
deep from the pin, ended before it reached the flop. The register's 1,552 select gates
were left where the placer had put them, median 137 um from the edge, beside the two next
values, so both the ``tex_req_ready`` tree and the wire from each select gate to its flop
cross most of the die. The move still took the texture return register and its cone to
the west edge, which lengthens the return's forwarding paths to the collectors (772
failing collector source endpoints, none in R16).

The result judges the port move, not the output register. The register needs its select
gate and its flop placed together at the pin. Next, the move must pass through buffers and
inverters without counting them against its depth, take each output register's single
select gate along, and leave the texture return register's forwarding cone in place. The
queue's RTL change stands on its own tests (``make test`` at f80bb5e: bench figures
unchanged, 30 of 30 mutants, lines and branches 100%).

Top placement with wider strips
===============================

The fixes of the record "Placement of the top after the reset change" went into one run (top 4):
14 um side strips (die 148.042 um by 761.670 um, 5.15:1), the handshake flops on the early reset
alone, a separate logic-reset copy for each core port, and the scan inputs held low in the
functional modes. The eight reset copies were first merged back into one flop by synthesis, since
they were written as one vector register. Written as eight registers and kept by the synthesis
script, they stay apart.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Hold (ps)
   * - top 2 (10 um strips)
     - -366.5
     - -52.45
     - 659
     - +4.12
   * - top 4 (14 um strips, reset copies)
     - -241.1
     - -0.41
     - 4
     - +4.53
   * - top 5 (wake-ready copy)
     - -216.4
     - -0.37
     - 4
     - +4.68

The core ports now place beside their pins, and all but four endpoints meet. Two of them are the
wake-ready loop of core ports 0 and 4, the ports farthest from the wake stores in the north strip::

    Startpoint: g_port[4].u_port.queue_ready_copy$_SDFF_PN0_
    Endpoint: g_port[4].u_port.queue_ready_copy$_SDFF_PN0_
       136.2 v place24407/Y (BUFx12f_ASAP7_75t_SL)
       501.7 v place24404/Y (BUFx12f_ASAP7_75t_SL)
       672.8 v _88732_/Y (AND2x6_ASAP7_75t_SL)
       989.8 v place21482/Y (BUFx12f_ASAP7_75t_SL)
                            -216.4   slack (VIOLATED)

The path leaves the port for the north strip and comes back within the cycle, about 740 ps of wire.
Top 5 gave the wake store its own copy of the ready register, which moved the worst path from
-241 ps to -216 ps but did not break the loop: the port's next-ready logic still depends on a
value that crosses to the north strip and back. The fix is in the RTL: the wake store must offer
its head from a register that does not depend on the same cycle's ready, and the port must decide
its ready from its own registers alone (a two-entry buffer at each end, one cycle of flight in each
direction). The other two failing endpoints are 9 ps (``core4_rsp_valid``) and 5.5 ps (a reset
copy), within the allowance.

Placed top 5: 64,566 cells beside the slices and SRAMs (taps excluded), 52,197 at synthesis, SLVT
0.31%. ``scripts/check_floorplan qm_top`` passes on top 5 (utilization 0.50 beside the slices, every pin side, keep-out and chain). Not run: clock tree, routing, power, IR.

The top on the changed core port
================================

Top 37 is the first top on the core port of run record 29. It was built from synthesis on 9da594c,
on the views of slice 14 with its third ECO, with six threads, through placement and the tree. Timing is at SS for setup and FF for
hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 33 (core port of e8ae359)
     - Top 37
   * - Cells synthesized
     - 55,032
     - 60,261
   * - Setup after placement (ps, TNS ns)
     - -0.4, top 31
     - -59.4, -2.07
   * - Setup after the tree (ps, TNS ns)
     - -31.0, -0.08
     - -87.3, -4.02
   * - Hold after the tree (ps, TNS ns)
     - -81.1
     - -12.6, -0.08
   * - Hold buffers after the tree
     - 3,897
     - 3,173
   * - Design area after placement (um2)
     - 95,314
     - 95,785

Hold after the tree improved by 68 ps. The buffer entries, which take the request pins directly,
were top 33's worst hold endpoints, and their clock gates now open on registers alone.

Setup got worse on other paths. The 40 worst after the tree all run from a slice's east response
lane into a port's slot data or output register, and the worst after placement shows why:

.. code-block:: text

    u_slice3/rsp_east_token[36]            y = 584.6 um (slice 3)
    flight_repeater_1676 ... 1674          y = 577 to 188 um
    _055148_ (INVx8)                       x = 137.5, y = 185.2 um (beside port 4)
    flight_repeater_1673 ... 1671          y = 187 to 577 um
    core7_rsp_token[36]                    y = 650 um (port 7)
                                   -59.4   slack (VIOLATED)

Synthesis now feeds port 4 the lane bit itself (``east_token[228]``) and the other east ports an
inverted copy from one shared inverter, which the placer set beside port 4, where the bit's only
other load is. Port 7, level with slice 3, then takes the bit from slice 3 down to port 4 and the
inverted copy back up, about 800 ps of flight.

Each core port mapped on its own
--------------------------------

Top 38 (d95c9d1) reads the RTL with its hierarchy kept and maps each core port on its own
(``synth_separate``), so that no gate serves two ports. The rest of the design is flattened before
mapping as before, and the ports after it. Registers that drive a port's outputs now take the
port's own names (``g_port[7].u_port.rsp_token[36]`` for ``core7_rsp_token[36]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 37 (flat mapping)
     - Top 38 (ports mapped alone)
   * - Cells synthesized
     - 60,261
     - 61,063
   * - Cell area synthesized (um2)
     - 10,086.3
     - 9,889.7
   * - Setup after placement (ps, TNS ns)
     - -59.4, -2.07
     - +0.7, 0
   * - Hold after placement (ps)
     - -8.1
     - -10.5
   * - Setup after the tree (ps, TNS ns)
     - -87.3, -4.02
     - -58.0, -0.18
   * - Hold after the tree (ps, TNS ns)
     - -12.6, -0.08
     - -17.7, -0.13

Top 38's worst paths after the tree are flights again, as top 33's were (-31.0 ps at
``u_slice3/req_valid[4]``): port 4's request bus to slice 3 (-58.0 ps from ``bus_valid[3]``) and
port 4's drain status to ``status_stage_quiet`` through an AND4 whose input flight has 406.7 ps of
slew at the register. Hold after the tree is -17.7 ps against top 33's -81.1 ps.

Top 37's route stage was stopped in its first route's extra iterations to free the machine, since
top 38 supersedes it.

``.ci/run`` in a fresh clone of d95c9d1 gave 7 passed and 1 failed: the pin-depth check found one
pin path one cell over its limit.

.. code-block:: text

    FAIL core1_req_valid passes 5 cells before a register, over 4
    check_pin_depth: 1 failures

Mapped on its own, port 1 had put ``req_valid`` at the leaves of the AND tree that compares the
tail slot with the head (``req_valid & rst_n & head_is_tail``), since the mapper sees every input
of the module arrive at once. 690368b keeps the register part of each head take as a wire of its
own, so that ``req_valid`` meets it at the last gate. The synthesized top then has 61,044 cells
(9,887.2 um2), the check passes, and ``.ci/run`` in a fresh clone of 690368b gave 8 passed and 0
failed. Top 38's databases come from d95c9d1's netlist, which differs from it in port 1's head take
only.

Top 38's route stage (on d95c9d1, eight threads) found no overflow on any layer in its first global
route, with 2,203,257 um of wire against top 33's 2,350,433 um and 10 tracks of overflow. Its
electrical repair reports many nets with one pin (RSZ-0104), such as
``g_port[3].u_port.head_slot_if_busy[3]``: bits of the port's kept outcome wires that nothing reads.

Not run
-------

Top 38's repair rounds on the route (still running when this record was written), a detailed route,
and any check of the changed port on a routed top.

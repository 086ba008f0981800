First placement of the top and the reset change
===============================================

``qm_top`` placed on a die of 140.042 um by 751.95 um with the four slices from their placed
abstracts, south to north, 10 um channels and a 55 um north strip. The die is taller than the
planned 700 um because the slice height follows its measured area at 52%. Placed cells: 69,618,
50.4% of the area beside the slices.

Setup at SS missed by 0.81 ns, all on paths from ``rst_n`` to the core-port outputs::

    Startpoint: rst_n (input port)
    Endpoint: core2_req_ready (output port clocked by clk)
                      937.5  937.5   max_delay
                     -330.0  607.5   output external delay
                            -1353.4   data arrival time
                             -745.9   slack (VIOLATED)

    worst slack max -811.63
    tns max -348659.47

The interface asked ``req_ready``, ``rsp_valid`` and ``wake_valid`` to fall within the cycle in which
``rst_n`` falls, so the RTL gated them with the asynchronously asserted synchronized reset. From the
synchronizer in the north strip to the southern core ports that path needs 1.35 ns against 0.61 ns,
and the review found the same fault (R3-11). The slice's ``rst_n`` input, with about 5,300 loads,
was also its tightest port path.

Fix: the reset synchronizers became two plain flops, the top registers the synchronized reset once
more for its logic, each slice registers its ``rst_n`` input, and the core-port handshake flops reset
one edge before the logic behind them. The interface now states that the ports close from the
fourth ``clk`` edge after ``rst_n`` falls. Hold at FF was +4.15 ps. The rerun is recorded with the
timing closure of the top.

First placement of the slice
============================

``qm_slice`` placed on a core of 120.042 um by 169.29 um, the width given by the 140 um die less the
two 10 um side strips, and the height computed from the synthesized area at 52% utilization
(cells, taps and macros over the core). The plan's first cut was 152 um, which gave 58% with the
measured area. The placed utilization is 53.7%.

Setup at SS with scan flops, clock gates, 5% OCV, 10% on the SRAM views and 28 ps of uncertainty,
with ideal clocks::

    worst slack max 5.04
    tns max 0.00
    Startpoint: g_queue[5].u_queue.following_select[1]$_SDFFE_PN1P_

Hold at FF: worst slack +4.4 ps. No slew, capacitance or fanout violation. Scan: 16 chains of 326
to 331 flops, one clock. ``signoff run --early`` on the placed database passes every check that it
runs (lock, placement taps, sdc, constrained, exceptions).

The run went from synthesis to detailed placement in 3 min 32 s on six threads, and ``make ci-flow``
(through global placement with its checks) in 2 min 24 s.

Not checked in this run: clock tree, routing, extraction, power and IR.

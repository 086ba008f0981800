First synthesis of both levels
==============================

The first full synthesis of ``qm_slice`` at ``INPUT_QUEUE_DEPTH`` 4 counted 19,832 cells, and after
the RTL settled 20,878 (5,291 flops, all swapped for SDFH scan flops at the floorplan, 56 ICGs and
the 12 SRAMs). The planned size is 21,000 cells a slice, so we keep the depth at 4. A depth of 5
would add about 640 flops of queue storage per slice and move the count away from the plan.

``qm_top`` with the slice as a macro counted 52,211 cells (12,926 flops, 152 ICGs). The reorder
buffers make up most of it: 8,448 data flops, and about two cells a bit to select one of the four
lanes of a side and to read the head slot. The planned 18,000 was an estimate that did not count the
lane selection. We correct the planned size with the count, as the plan foresees, and record the
pooled reorder buffer (four slots per slice) as the next step if the side strips do not place.

From ``build/qm_slice/reports/synth_stat.txt``::

    21181  9774.46 cells
     5262 1.53E+03   DFFHQNx1_ASAP7_75t_L
       56   14.697   ICGx1_ASAP7_75t_R
        8  5.5E+03   fakeram_256x64
        4  1.1E+03   fakeregfile_128x64

(That listing is of an intermediate netlist with 21,181 cells.) ABC maps to LVT only. SLVT cells
come only from timing repair, 0.03% of the slice and 0.6% of the top at placement, against the
limit of 32%.

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Latest
     - Planned
   * - ``qm_slice``
     - 19,832
     - 20,878
     - 21,000
   * - ``qm_top``
     - 52,211
     - 52,209
     - 18,000 (estimate)

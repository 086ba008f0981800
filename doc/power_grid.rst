Jesi-QM bumps and power grid
============================

Supply reaches Jesi-QM only through the package bumps over the block. The top carries it from the
bumps on M9 and M8 down through M7 and M6 to the M5 supply pins of the four slices, and each slice
carries it on to its cells and SRAMs. The grid is written in ``flow/pdn_qm_top.tcl`` and
``flow/pdn_qm_slice.tcl``, run by ``flow/pdn.tcl``, with the values set in ``flow/config/``. Every
position and count below is what the power-grid stage (``make qm_top-pdn``, ``make qm_slice-pdn``)
builds from those settings. We read them from the power-grid databases of both levels, built from
the committed scripts.

The outline is not frozen, so the bump count and every position that depends on the die size will
change with it. The bump table and the figures in this note must be regenerated from the final
floorplan.

Bumps
-----

The bumps sit on a 50 um grid (``bump_pitch`` in the top's settings) whose origin is the outline's
lower-left corner. Bump (i, j) is at (50i, 50j) um. It is VDD where i + j is even and VSS where it
is odd, so each column and each row alternates between the two nets.

The present outline is 149.842 um by 824.580 um. It follows from the slice abstract (110.042 um by
184.950 um), the 19.9 um side strips, the 10 um channels and the 54 um north strip, and the top's
floorplan stage reports it as follows:

.. code-block:: text

    floorplan: slice 110.042 x 184.950 um, die 149.842 x 824.580 um

The outline gives three bump
columns at x = 0, 50 and 100 um and seventeen rows at y = 0 to 800 um, 51 bumps in all, 26 VDD and
25 VSS. The east edge lies 49.8 um beyond the last column and the north edge 24.6 um beyond the
last row. The west column and the south row lie on the outline. They count as
the block's, and the chip's bump plan must count them the same way.

Every bump with its position and net is listed in the Jesi-QM bump table, which
``doc/bump_table.tcl`` generates from the top's outline settings and the slice abstract. It must be
run again whenever the outline changes. The slice abstract of any stage gives the outline, so the
placed one is enough:

.. code-block:: text

    make build/qm_slice/views/qm_slice.lef VIEW_STAGE=7_detail_place
    tclsh doc/bump_table.tcl > doc/bumps.rst

Grid of the top
---------------

.. list-table:: Straps of ``qm_top`` (``flow/pdn_qm_top.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Pairs
     - Extent
   * - M9
     - vertical
     - 1.6
     - 2.0
     - 50 (``bump_pitch``)
     - 0.5
     - 3
     - full height, one pair under each bump column
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 25 (half ``bump_pitch``)
     - 0.5
     - 31
     - full width, a pair under each bump row and one midway
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 16.0
     - 2.0
     - 10
     - full height, over the slices too
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - 141
     - full width, over the slices too
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - 5 full height, 23 in each channel and in the north strip
     - side strips, channels and north strip, cut at the slices

M1 and M2 carry 0.018 um rails on the cell rows outside the slices, 0.54 um apart per net.

Offsets are measured from the core's lower-left corner (0.54 um inside the outline) to the centre of
the first strap. In each pair the VSS strap comes first and the VDD strap follows at the spacing, so
the M9 pair of column i covers x = 50i + 0.24 to 50i + 1.84 um (VSS) and 50i + 3.84 to 50i + 5.44 um
(VDD). The M8 pair under row j covers y = 50j + 0.24 to 50j + 1.84 um (VSS) and 50j + 3.44 to
50j + 5.04 um (VDD), and the midway pair the same 25 um higher. A bump therefore stands over both
straps of its column and its row, within 5.5 um of its centre. The package connects it to the strap
of its net. M9 is the top's supply pin layer (``supply_pin_layer``), so the abstract of ``qm_top``
shows VDD and VSS as the three M9 pairs.

Vias are placed at every crossing of two straps of one net, from M1 to M9. Those from M6 to M7 and
from M8 to M9 take the rule deck's cut spacing (a cut pitch of 0.078 um and 0.114 um). The two wake
SRAMs take supply on their M4 pins, which the top's M5 straps cross.

Over the slices the top uses M6 and M7 sparingly, since the request buses and response lanes run
there. The M7 pairs cover 6.8% of the M7 width and the M6 pairs 10.7% of the M6 width.

Grid of the slice
-----------------

.. list-table:: Straps of ``qm_slice`` (``flow/pdn_qm_slice.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Pairs
     - Extent
   * - M5
     - vertical
     - 0.12 (``strap_width``)
     - 0.072 (``strap_spacing``)
     - 2.7 (``strap_pitch``)
     - 0.3
     - 44
     - full height, to the outline

M1 and M2 carry 0.018 um rails on the cell rows, 0.54 um apart per net, as at the top.

The M5 straps connect down to the M2 rails and to the M4 supply pins of the twelve SRAMs. They
stand 2.7 um apart, because at 5.4 um a row between state SRAMs 0 and 1 is reached by one strap
only and drops 0.85% at its far end (run record "First full pass").

Slice supply pins
~~~~~~~~~~~~~~~~~

The M5 straps are the slice's supply pins (``supply_pin_layer`` M5). They run from the south edge
to the north edge, so each pin is 184.95 um long.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Centres, from the slice's west edge (um)
   * - ``VSS``
     - M5
     - 44
     - 0.12
     - 0.84 + 2.7k, k = 0 to 43
   * - ``VDD``
     - M5
     - 44
     - 0.12
     - 1.032 + 2.7k, k = 0 to 43

The slice uses no layer above M5. Its signal pins on the north edge stand between the straps, at
least 0.1 um clear of each, and the floorplan check fails on any pin that a strap of its layer
crosses.

Supply to the slice centres
---------------------------

The short side spans only three bump columns. The slices stand between x = 19.90 and 129.94 um,
with their centres at x = 74.92 um and y = 93.0, 288.0, 482.9 and 677.9 um, so no column passes
over a slice centre, and the current reaches the centres through the straps alone. A centre lies
about 20 um from the M9 pair of the middle column and about 26 um from that of the east column.

Current from a bump takes this path:

#. It enters the M9 strap of its net under the bump's column.
#. It spreads along the M8 pairs, which cross the whole width every 25 um. No point of a slice is
   more than 12.5 um from an M8 pair.
#. It drops to M7 at each crossing and spreads along the M7 pairs, 16 um apart.
#. It drops to M6, whose pairs stand every 5.4 um.
#. It enters the slice's M5 pins at every crossing of an M6 strap and a slice strap of the same net.
#. Inside the slice it runs along the M5 straps to the M2 and M1 rails and the SRAM pins.

We counted the crossings on the top's power-grid database. Over slice 0, 32 M6 pairs, 8 M7 pairs
and 7 M8 pairs give, per net, 1,408 vias from M5 to M6, 256 from M6 to M7, 56 from M7 to M8 and 14
from M8 to M9.

The east strip holds core ports 4 to 7 and lies 30 to 48 um east of the last M9 pair. It is fed
along M8 from the west alone, which makes it the part of the top farthest from a bump.

IR budget
---------

The specification's limit is 3% static drop per rail at 1.25 times the peak-workload power. Static
drop scales with current, so that is 2.4% at peak power. The levels' drops add, so the limit is
shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - At 0.7 V
     - From
     - To
   * - ``qm_top``
     - 1.8%
     - 12.6 mV
     - the bumps
     - the slice M5 pins and the top's own cells and SRAMs
   * - ``qm_slice``
     - 0.6%
     - 4.2 mV
     - its M5 pins
     - its cells and SRAMs
   * - sum
     - 2.4%
     - 16.8 mV
     - the bumps
     - every cell

Each level's share is its ``ir_drop_pct`` in its locked limits file, which the sign-off command
judges. The top takes the larger share, because its current travels tens of micrometres on M8 and
M7 from a bump column, while inside a slice the M5 straps are 2.7 um apart.

Peak workloads
~~~~~~~~~~~~~~

The grid must be sized for the larger of the two workloads of the specification. The functional
workload is the bench run ``+test=workload``, with every port issuing one operation a cycle. The
memory BIST workload is the bench run ``+test=bist``, with all 50 SRAMs accessed every cycle. SRAM
power is taken from the specification's figures (1.5 mW for a 256x64, 2.0 mW for a 128x64 and
1.2 mW for a 64x64, each accessed every cycle), scaled by the access rate. The kit's SRAM models
are abstract and typical only, so every power and IR figure here is an estimate.

Power and IR figures
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Power
     - Worst static drop
     - Share
     - Source
   * - slice 17, two ECO rounds
     - functional
     - 75.85 mW
     - 0.32% (2.25 mV), worst rail
     - 0.6%
     - sign-off run (run record "Slice 17: the ECO's clock edits held to the clock slew target")
   * - slice 17, two ECO rounds
     - memory BIST, slice
     - 71.11 mW
     - 0.32% (2.24 mV), worst rail
     - 0.6%
     - ``signoff run --only power,ir`` with ``signoff/qm_slice.bist.toml`` (same run record)
   * - none
     - functional, top
     - not run
     - not run
     - 1.8%
     - the top is not routed
   * - none
     - memory BIST, top
     - not run
     - not run
     - 1.8%
     - the top is not routed

The slice figures are for slice 0 at the workload's power, without the factor 1.25, which the
shares already contain. Slice 17 meets its share with 0.28% to spare.

Open
----

- No IR or power figure exists for the top, because the top is not routed. The top's share of
  1.8% is unmeasured.
- The memory BIST workload is measured at the slice only. It takes about 5 mW less than the
  functional workload, with the same worst drop, so the functional workload sizes the slice's grid.
  At the top it is not run.
- The plan's first-cut estimate for M6 (2.7 mV) assumed straps 1 um wide every 10 um per net, fed
  60 um apart. The grid as built feeds M6 from M7 every 16 um with narrower straps. No analysis of
  the top has checked it.
- The bump table, the pin positions and the via counts follow the present outline and must be
  regenerated when it is frozen.

Placement of the top after the reset change
===========================================

The slice was rebuilt from the synchronous-reset RTL first::

    worst slack max 22.45
    tns max 0.00
    worst slack min 4.32

Its worst path is the ``rsp_east_valid`` flop to its output (287 ps against the 600 ps output
budget), and the worst register-to-register path is the BIST compare at +50 ps. No SLVT cell.

The top then missed by far more than the 47 ps that the milestone allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - top 1
     - keep-out around the slices 2 um, density 0.70
     - -505.1
     - -63.9
     - 722
   * - top 2
     - keep-out 1 um, density 0.80
     - -366.5
     - -52.5
     - 659
   * - top 3 (scratch, not adopted)
     - routability mode off, early buffers removed
     - -417.0
     - -64.4
     - 750

Run 1's worst path starts at a reorder slot's lane select of core port 0 and ends at its head
pointer, and travels from y = 196 um to 631 um, back to 224 um and up to 711 um through BUFx12 and
BUFx16 stages of up to 224 ps each. The cause is the floorplan: with the keep-out the side strips
were 7.5 um wide, and one core port synthesizes to about 915 um2, so the ports needed 75 to 80% of
the strip area. Ports 2, 3, 6 and 7 were placed mostly in the north strip, far from their pins. The
placer's routability mode also inflated cells by 37% (``GPL-1012``) and spread them further.

What still failed in run 2:

- reorder-buffer selects of ports 3 and 7, still about 1,100 flops each in the north strip, down
  to -357 ps
- wake output flops, for example ``core6_wake_chan`` at -366 ps, behind a buffer that placement
  inserted early at y = 30 um
- the logic reset: synthesis merged the top's reset register into one flop, which drove the
  whole top and the core ports' handshake flops (-227 ps into ``core0_rsp_valid``)
- ``scan_in`` into ``u_slice0``, -177 ps, because the slice's timing view has a setup arc on its
  scan inputs that no functional mode disables

Fixes for the next run: the handshake flops reset on the early reset alone, each core port gets
its own copy of the logic reset, which synthesis keeps apart, the side strips widen from 10 um to
14 um (the die from 140 um to 148 um, still about 5:1), and the functional modes hold the scan
inputs low by case analysis, since the chip ties them low outside scan test. The result is in the
record "Top placement with wider strips".

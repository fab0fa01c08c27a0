First routed layout
===================

RTL of commit 282cba4, flow scripts of commit ce48a30, ``make`` from synthesis
to GDS in one build (27.7 minutes on a shared machine, 8 router threads).

The clock enters at the east edge, three feed buffers carry it to the middle
of the strip, and a spine drives eight taps 38 um apart. The 48 entry clock
gates have a tap of their own, fed one stage ahead of the spine, and each
SRAM clock pin has its own buffer on the register tree.

.. list-table:: Slack in ps (flow's own timing, extracted after routing)
   :header-rows: 1

   * - Point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - After the tree
     - +0.6
     - +17.2
     - +80.8
     - +9.3
   * - After global route
     - -12.4
     - +24.8
     - +72.2
     - +10.2
   * - After detailed route
     - -31.3
     - +21.0
     - +50.4
     - -9.2
   * - After the ECO
     - -35.2
     - +31.0
     - +46.7
     - +9.2

.. code-block:: text

   router violations 0
   overflow 0 on M2 to M7 (M4 45%, M6 42% used at most)
   skew 38.4 ps at SS, 45.9 ps at FF (scripts/check_skew.py, limit 80)
   cells 85,865, SLVT 966 (1.13%)
   scan 16 of 16 chains shift, 473 to 474 flops each

The first attempt stopped in detailed routing with DRT-0073: 344 pins of the
four macros on the south core edge had no access point, because the macros sat
between M4 tracks. The floorplan now moves each macro row onto the M4 track
grid (commit 229fa90).

Setup loses about 30 ps from the tree to detailed routing, as extraction
replaces the estimates, and the ECO, which repairs hold first, takes another
4 ps. The worst paths are the writeback bypass and entry gate enables in the
bank. Hold at FF needed about 3,400 buffers over the three repairs.

.. image:: pictures/routed-1-congestion.png

The congestion picture shows the bank zone (centre) and the channels between
the macro columns (west) as the busiest areas; the bank's M5 and M7 straps on
bit-slice boundaries did not cause overflow.

Unchecked here: clock slew at TT and the port buffers, which the sign-off run
judges (run 05).

Placement after the copy engine was restructured
================================================

Commit 229fa90 (RTL of 282cba4 with the macro pins on tracks), placed by
``make place`` in a build of its own. Ideal clocks, SS corner.

.. code-block:: text

   die       0 0 307.800 76.950 um (307.800 x 76.950)
   core      1.080 1.080 306.720 75.870 um (305.640 x 74.790)
   cells     9530.0 um2 (7580 flops at scan size)
   macros    1021.4 um2 (10)
   start utilization 46.16 %
   worst setup slack 8.8
   total negative setup slack 0.0

Placed timing at SS now meets the period, so the trial netlist's target (worst
slack within 56 ps) is reached. The bypass from ``exe_wb_name`` and the entry
gate enables are the closest paths in the bank.

The macros are now placed so that their M4 pin centres fall on M4 tracks. In
the first routed trial the router found no access point for 344 macro pins
(DRT-0073), because the macros sat exactly on the core edge, between tracks.

.. image:: pictures/placed-2.png

Not checked here: hold, the shift mode and routing; see run 04.

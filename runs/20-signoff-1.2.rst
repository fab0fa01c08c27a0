Run 20: release 1.2 by ECO, its layout and full sign-off (--record)
==================================================================

What was run
------------

A clean clone of main, ``build/`` linked to a new folder under /var/cache
that held a copy of the 1.1 layout folder (``build/flow``) of main's build,
which ``make NUM_CORES=4 gds`` had rebuilt from an empty folder at 09:25 to
09:52 UTC the same day (``final.def`` 0f18709e, ``synth.v`` 984cfb2e, the
database of release 1.1). Every stage's stamp matched, so no 1.1 stage ran
again. Then, at fe4194a::

   make NUM_CORES=14 signoff

It made the patched sources (``make eco-sources``: ``eco/rtl.patch``,
``eco/model.patch``, ``eco/bench.patch``, ``eco/xprop.patch``), synthesized
the patched RTL (``build/eco/synth/synth.v``, 69,042 cells by synthesis's
own count, one register more than 1.1), ran the ECO stage on 1.1's final
database and merged the GDS, then started both sign-offs side by side at
7 threads each.

The ECO stage took under two minutes (``flow/overflow_eco.tcl``; report
``build/eco/layout/reports/overflow_eco.rpt``). It gave the same
``final.def`` (1fb115a3) as two earlier runs of the stage in other build
folders that day.

.. code-block:: text

   cells added:
     ctl.log_overflow$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R  at (250.236, 23.220) R0, 1.41 um from its pins' centre, 13 fillers removed
     ctl.eco_overflow_inv           INVx1_ASAP7_75t_R   at (250.236, 22.140) R0, 0.43 um from its pins' centre, 2 fillers removed
     ctl.eco_overflow_set           AO21x1_ASAP7_75t_R  at (279.612, 23.220) R0, 0.17 um from its pins' centre, 4 fillers removed
     ctl.eco_overflow_next          OA21x2_ASAP7_75t_R  at (257.580, 22.950) MX, 0.08 um from its pins' centre, 4 fillers removed
     ctl.eco_read_30                AO21x1_ASAP7_75t_R  at (295.164, 24.300) R0, 0.10 um from its pins' centre, 4 fillers removed
     hold at ctl.log_overflow$_SDFFE_PP0P_/D on estimated wires: 74.2 ps
     hold at ctl.log_overflow$_SDFFE_PP0P_/SI on estimated wires: 21.9 ps
     hold at ctl.log_valid$_SDFFE_PP0P_/SI on estimated wires: 20.9 ps
     hold at ctl.rdata_q[30]$_DFFE_PP_/D on estimated wires: 40.3 ps
   hold buffers added: 0
   nets routed again: 14
   router violations 0

Seven fillers fill the rests of the runs that the cells took (prefix
``ECO_FILLER_``). The flow's worst slacks on the extracted wires are the
same before and after the ECO (setup +23.0 ps at SS, hold +18.1 ps at FF);
the paths through the pins that it touched are in ``doc/plan.rst``.

.. image:: pictures/layout-units-1.2.png

The out-of-memory stop
----------------------

Release 1.1's sign-off (``signoff/prf.toml``) ran to its end: SIGNOFF PASS,
28 passed, with every recorded figure equal to ``runs/signoff.csv`` (the
file did not change). Release 1.2's (``signoff/prf_eco.toml``) was stopped
about 15 minutes in by the kernel's out-of-memory killer (exit 137; a
10.4 GB sign-off process, with the other run's on the same 47 GB), after
lock, size, structure, placement, grid, design, crossings and equivalence
had passed. The make then ran the own checks of both; those of 1.2 failed
on the drop check, which had no drop figures to read.

Release 1.2's sign-off was run again alone, in the same checkout and on the
same build, with the command that the make runs::

   signoff run signoff/prf_eco.toml -j 14 --record --out build/signoff/eco

Two sign-offs side by side need more memory than this machine has, so the
``signoff`` target now runs them one after the other, each on all the
threads (a later commit than this run's), and ``DEVELOPERS.md`` says so. The
same commit runs the differential run against 1.1 even where an earlier own
check of 1.2 fails; in this run it did not start.

Outcome
-------

The run of release 1.2 alone started at 14:36 UTC. Its figures follow once
it ends; until then release 1.2 is not signed off.

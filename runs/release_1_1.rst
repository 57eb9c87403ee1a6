Release 1.1
===========

Release 1.1 is cut from the routed databases of one build in a clean
clone of commit ``0cf1bd5``. The build began empty, with ``build`` a link
to an empty folder, and one call, ``make signoff SIGNOFF_FLAGS="--record
-j 8"``, rebuilt both levels from RTL to GDS on 8 threads, wrote the
hand-off views, ran the sign-off command on the plane and then on the top,
and ran the project's own checks. The call began at 01:08 and the top's
sign-off ended at 03:24 (UTC, from the run's log times).

Release runs
------------

The release runs were made on the same build. The first,
``signoff run signoff/mcw_plane.toml --release -j 8`` in the clean clone
brought to commit ``1acf107`` (documents and records only), ran from 03:37
to 04:09 and gave SIGNOFF PASS on 28 checks, ``record`` included (18
figures within 2% of ``runs/signoff.csv``). The clean clone stands apart
from the locked limits, so ``lock`` was not applicable there.

Both levels were then run again from a clone of commit ``96082fe``
(documents and records only since ``0cf1bd5``) where the sign-off command
finds the locked limits, with ``build`` linked to the same build, one run
at a time: the top from 04:31 to 05:42 and the plane from 05:48 to
06:25, each ``--release -j 8``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mcw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcw_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpts are in ``signoff/excerpts/mcw_top_release.txt`` and
``signoff/excerpts/mcw_plane_release.txt``. Each release run read
every figure of its report (100 at the top, 92 in the plane) as the
record run did, but the bench time, which follows the load of the
machine (top 44 s against 47 s, plane 47 s against 49 s).

Release 1.0 (``runs/release_1_0.rst``) had failed on three items: the
plane's ``port_buffers``, the top's port skew at SS and the flat skew.
The changes since are in ``runs/plane_port_buffers.rst`` and
``runs/top_route_6.rst``.

Sign-off
--------

The plane gives SIGNOFF PASS on all 27 checks: setup +1.1 ps at SS, hold
+5.5 ps at FF, IR 0.230% on VDD and 0.223% on VSS, 74.34 mW, coverage 334
of 334 lines and 103 of 104 branches, mutants 30 of 30 and 20 of 20, and
every port behind a buffer (``signoff/excerpts/mcw_plane.txt``).

::

    PASS  electrical   13 of 13 items passed, 376 s
    PASS  slack        36 of 36 items passed, 382 s
    SIGNOFF PASS mcw_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top gives SIGNOFF PASS on all 28 checks, ``levels`` included: setup
+34.9 ps at SS and hold +6.6 ps at FF over 42 slack items, port skew
39.8 ps at SS, 40.9 ps at TT and 46.6 ps at FF against 47 ps, IR 1.93% on
VDD and 2.04% on VSS, 351.8 mW, coverage 760 of 760 lines and 276 of 277
branches, mutants 29 of 30 and 18 of 20, DRC and LVS clean
(``signoff/excerpts/mcw_top.txt``).

::

    PASS  slack        42 of 42 items passed, 2027 s
    PASS  clocks       16 of 16 items passed, 2831 s
    PASS  ir           2 of 2 items passed, 3127 s
    PASS  routing      6 of 6 items passed, 4165 s
    PASS  drc          3 of 3 items passed, 4275 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clean clone, which has no locked limits
beside it to compare; the release runs above compared them. ``record``
wrote the figures of both runs to ``runs/signoff.csv``, which is
committed.

Own checks
----------

The own checks of the same call pass 6 of 6
(``signoff/excerpts/own_checks.txt``): the flat timing across both levels
with the 49 SRAM clock pins counted (setup +9.0 ps at SS, hold +5.4 ps at
FF, insertion 576.5 ps, skew 80.6 ps at SS and 65.4 ps at FF,
``signoff/excerpts/flat_timing.txt``), scan shift through the plane's 8
chains and the top's 41, the four-state check after reset, the reset
paths, and the targets (plane utilization 53.0% at the floorplan, no SLVT
cells, 31,658 instances in a plane and 39,297 at the top, no netlist or
DEF naming the withdrawn macro). The call ended at 03:35 with exit status
0. ``make views`` wrote and checked the eleven views of each level in the
same call.

Figures
-------

The table of targets against these runs is in the README. Instance
counts by stage and hold cells by cause are in ``runs/hold_cells.rst``,
the clock figures in ``runs/top_route_6.rst``, the row-read slacks of the
memory banks in ``doc/memory_shapes.rst``.

What failed or went unchecked
-----------------------------

* The top's port skew at FF, 46.6 ps against 47 ps, passes by 0.4 ps; the
  plane's setup at SS passes by 1.1 ps.
* CI ran on a clean clone of ``0cf1bd5`` with an empty HOME beside the
  sign-off run and passed 10 of 10 in about 24 minutes.

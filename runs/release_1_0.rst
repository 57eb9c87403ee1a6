Release 1.0
===========

Release 1.0 is cut from the routed databases of one build in a clean clone.
The build began empty at commit ``a32ee28`` with ``make signoff``, which
rebuilt both levels from RTL to GDS and wrote the hand-off views. That
first call ran no sign-off, because the command refuses ``--record``
together with ``--release``. The clone was then brought to commit
``4a78801``, which changes only the plane's port bars in its sign-off
configuration and the pending list, and ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` found every stage up to date and ran the
sign-off command on the plane, then on the top, then the project's own
checks. No ``--release`` run followed, since the whole runs took the time
left and both levels had open items, which a release run fails.

Sign-off
--------

The plane gives SIGNOFF FAIL on one item of 27: ``port_buffers``. 63
inputs meet logic with no buffer between, the ``dest_enable`` pins first
among them. Each of those drives its register's D pin straight from the
pin. With the inputs' earliest arrival now taken from the top, they lost
the hold cells that used to stand there, and the flow's port-buffer rule
still lets a port meet a register. Everything else passes: setup +2.8 ps
at SS, hold +6.0 ps at FF, IR 0.229% on VDD and 0.223% on VSS, 74.37 mW,
coverage 334 of 334 lines and 103 of 104 branches, mutants 30 of 30 and
20 of 20, and the port bars with the earliest input arrivals (``sdc``).

::

    FAIL  electrical   12 of 13 items passed, 274 s
            fail port_buffers: 63 ports meet logic with no buffer or pad between: dest_enable[0], dest_enable[10], dest_enable[11], dest_enable[12], dest_enable[13] and 58 more
    PASS  slack        36 of 36 items passed, 280 s
    SIGNOFF FAIL mcw_plane (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top gives SIGNOFF FAIL: 26 checks pass, one item of ``clocks`` is
open and ``levels`` fails. The open item is the port skew at SS, 53.4 ps
against 47 ps, on two of the spray's south data registers behind its
south clock gate (45.0 ps at TT and 42.2 ps at FF pass); it stands in the
pending list. ``levels`` fails because the plane's run failed. Setup is
+5.5 ps at SS and hold +5.2 ps at FF over 42 slack items, the static drop
1.93% on VDD and 2.04% on VSS, the writer draws 352.1 mW in the workload
run, coverage is 760 of 760 lines and 276 of 277 branches, and every port
has its buffer.

::

    OPEN  clocks       15 of 16 items passed, 3090 s
            fail port_skew/func/SS/clk: 0.053375 ns (at most 0.047), u_spray.south_data[101]$_DFF_P_/CLK at 0.5547, mean 0.5013; 2 of 1170 port registers over
    PASS  slack        42 of 42 items passed, 2262 s
    PASS  ir           2 of 2 items passed, 3465 s
    PASS  routing      6 of 6 items passed, 4763 s
    PASS  drc          3 of 3 items passed, 4797 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mcw_plane: .../signoff/mcw_plane/report.json says FAIL
    SIGNOFF FAIL mcw_top (not signed off): 26 passed; failed: levels; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks
----------

The own checks of the same build ran in the first ``make signoff`` call:
5 of 6 pass. The flat timing fails on the skew across both levels, 115.1 ps
at SS against 100 ps (65.3 ps at FF), with setup +1.5 ps at SS, hold
+5.3 ps at FF and insertion 592.7 ps, SRAM clock pins counted. Scan shift
through every chain, the four-state check, the reset paths and the targets
pass (``signoff/excerpts/own_checks.txt``). ``make views`` wrote and
checked the eleven views of each level.

Figures
-------

The table of targets against these runs is in the README. Instance
counts by stage are in ``runs/hold_cells.rst``, the clock figures in
``runs/top_route_5.rst``.

What failed or went unchecked
-----------------------------

* The plane's ``port_buffers`` and the top's port skew fail, each in the
  pending list with its figure and cause, and the flat skew misses its
  limit. No ``--release`` run was made.
* CI ran on a clean clone of ``4a78801`` beside the sign-off run and
  passed 10 of 10.

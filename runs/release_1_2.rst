Release 1.2
===========

Release 1.2 is cut from the routed databases of one build in a clean
clone of commit ``6e2de05``, whose top was then redone from its ECO stage
at commit ``4871d2c``. The clone stood beside the locked limits, and its
build began empty, with ``build`` a link to an empty folder. One call,
``make signoff SIGNOFF_FLAGS="--record -j 8"``, rebuilt both levels from
RTL to GDS on 8 threads, wrote the hand-off views, ran the sign-off
command on the plane and then on the top, and ran the project's own
checks. The call began at 16:39 and ended at 18:08 (UTC, from the run's
log), with exit status 2, from the top's sign-off. The testbench is
release 1.1's, which ``lock`` compares with the locked copy at both
levels.

The routed DEFs of this build are byte for byte those of trial 6 of the
run record Clock across both levels in release 1.2, which was built
stage by stage from the same commit on 8 threads.

Commit ``9beffc0`` then changed the top's ECO only (the late corridor
leaves at FF, run record Port timing, The top's port skew). The clone was
brought to commit ``4871d2c``, which adds that change and documents, and
``make gds-top views`` redid the top's ECO, final and GDS stages and the
top's views. Every other stage kept its stamp, since its inputs had not
changed. The top's DEF of that call is byte for byte that of trial 7,
whose ``--only clocks`` run had read the port skew within the limit. On
it, ``signoff run signoff/mcw_top.toml --record -j 8`` ran from 18:21 to
19:13, and ``make own-checks`` after it.

Sign-off
--------

The plane gives SIGNOFF PASS on 28 checks, ``lock`` among them: setup
+5.9 ps at SS (``out_tready`` into ``u_reader.stage_data[364]``), hold
+7.7 ps at FF, IR 0.19% on VDD and 0.17% on VSS, 53.66 mW as sign-off
states it (20.66 mW drawn), coverage 334 of 334 lines and 103 of 104
branches, mutants 30 of 30 and 20 of 20
(``signoff/excerpts/release_1_2/mcw_plane.txt``). The plane did not change
at ``4871d2c``, so this run stands for it.

::

    PASS  slack        36 of 36 items passed, 119 s
    PASS  power        3 of 3 items passed, 624 s
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS mcw_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the build of ``6e2de05`` the top gave SIGNOFF FAIL on one item of 29
checks: its port registers stood 50.9 ps after their mean at FF
(``u_credit_decoder.word[38]``, 17 of 1,169 registers over 47 ps)
(``signoff/excerpts/release_1_2/mcw_top_6e2de05.txt``)::

    FAIL  clocks       15 of 16 items passed, 1834 s
            fail port_skew/func/FF/clk: 0.050942 ns (at most 0.047), u_credit_decoder.word[38]$_DFF_P_/CLK at 0.3553, mean 0.3043; 17 of 1169 port registers over
    SIGNOFF FAIL mcw_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

With the top of ``4871d2c`` it gives SIGNOFF PASS on 29 checks, ``lock``
and ``levels`` among them: setup +32.0 ps at SS and hold +8.4 ps at FF, port
skew 27.0 ps at SS, 19.6 ps at TT and 36.3 ps at FF against 47 ps, IR
1.42% on VDD and 1.48% on VSS, 255.3 mW as sign-off states it (108.3 mW drawn by the writer),
coverage 760 of 760 lines and 276 of 277 branches, mutants 30 of 30 and 18 of 20 (survivors 91 and 104, as in release 1.1), DRC and
LVS clean (``signoff/excerpts/release_1_2/mcw_top.txt``).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1223 s
    PASS  clocks       16 of 16 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 2184 s
    PASS  drc          3 of 3 items passed, 2732 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mcw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the figures of each run to ``runs/signoff.csv``, which is
committed: the plane's from the first call, the top's from the second. The
five worst setup paths at SS and hold paths at FF of each level are in
``signoff/excerpts/release_1_2/worst_paths.txt``.

Own checks
----------

The own checks of the first call passed 8 of 8, and those run after the
top's second sign-off pass 8 of 8
(``signoff/excerpts/release_1_2/own_checks.txt``): the flat timing across
both levels with the 49 SRAM clock pins counted (setup +4.4 ps at SS, hold
+6.5 ps at FF, insertion 591.7 ps, skew 97.0 ps at SS and 73.3 ps at FF,
``signoff/excerpts/release_1_2/flat_timing.txt``), scan shift through the
plane's 8 chains and the top's 41, the four-state check after reset, the
reset paths, the targets (plane utilization 53.0% at the floorplan, no
SLVT cells, 31,639 instances in a plane and 39,182 at the top, no netlist
or DEF naming the withdrawn macro), the SRAM clock gates of both routed
netlists (16 of 16) and the SRAM read data after idle cycles (12 of 12
runs). ``make views`` wrote and checked the eleven views of each level in
each call.

Release runs
------------

The plane's release run was made on the same build, from the clone
brought to commit ``3ec1b97`` (documents and records only since
``4871d2c``), beside the locked limits:
``signoff run signoff/mcw_plane.toml --release -j 8`` gave SIGNOFF PASS on
29 checks, ``lock`` and ``record`` among them (18 figures within their
bounds of ``runs/signoff.csv``,
``signoff/excerpts/release_1_2/mcw_plane_release.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcw_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made. It takes about 50 minutes on this
build, and the top's record run above is its sign-off until it is made.

What failed or went unchecked
-----------------------------

* The top was not rebuilt from an empty build at ``4871d2c``. Its stages
  before the ECO are those of the clean build of ``6e2de05``, which the
  stamps found unchanged, and the plane is that build's.
* Setup at SS across both levels is +4.4 ps, under release 1.1's +9.0 ps,
  and the block's standard cells are 165,738 against the target of
  150,000. Both stay open (README, Release 1.2, and ``signoff/pending``).
* The top's port report (``ports.txt``) is not part of ``make signoff``,
  which builds the top's GDS without it. It was made afterwards with
  ``make final-top`` on the same build: setup +29.2 ps at SS and hold
  +8.7 ps at FF.
* Hold cells by cause were not counted again on this build.

Spare cells
===========

Both levels now carry spare cells, so that a later functional change can
be made in the metal layers alone. ``flow/spare_cells.tcl`` places them in
each level's place stage, after global placement and scan stitching and
before repair and legalization, and ``checks/spare_cells.py`` counts them
(``make spare-cells``). Every run below started from release 1.1's
floorplans and used 3 threads. The runs without spares are the same
stages of commit ``9da405b`` on the same floorplans, also on 3 threads,
and they reproduce release 1.1's instance counts exactly. The runs with
spares are of commit ``aae8120`` unless named as trials.

Mix
---

We took the mix from the synthesized netlists of release 1.1's build,
each level counted once, since a change in metal is made in one level's
layout at a time. Each cell was sorted by its master:

* scan flops: ``DFFH`` (swapped to ``SDFH`` after the floorplan),
* inverters: ``INV``,
* NAND: ``NAND`` and ``AND``,
* NOR: ``NOR`` and ``OR``,
* mux-like: ``AO``, ``OA``, ``AOI``, ``OAI``, ``A2O1A1``, ``O2A1O1``,
  ``MAJ``, ``XOR``, ``XNOR``, ``FA`` and ``HA``,
* left out: clock gates, ties and the reset synchronizers' flops with a
  clear (330 cells).

Nine cells of a cluster are shared out by these counts, with the largest
remainders rounded up. Synthesis places almost no buffers (17 in both
netlists), while repair adds thousands, so each cluster takes one buffer
on top of the nine.

.. list-table::
   :header-rows: 1

   * - kind
     - plane
     - top
     - share
     - per cluster
     - master
   * - scan flop
     - 6,822
     - 6,191
     - 28.9%
     - 2
     - ``SDFHx1_ASAP7_75t_L``
   * - inverter
     - 3,979
     - 5,988
     - 22.2%
     - 2
     - ``INVx1_ASAP7_75t_R``
   * - NAND
     - 2,627
     - 1,253
     - 8.6%
     - 1
     - ``NAND2x1_ASAP7_75t_R``
   * - NOR
     - 2,468
     - 1,084
     - 7.9%
     - 1
     - ``NOR2x1_ASAP7_75t_R``
   * - mux-like
     - 10,721
     - 3,824
     - 32.4%
     - 3
     - ``AO22x1_ASAP7_75t_R``
   * - buffer
     - 8
     - 9
     -
     - 1
     - ``BUFx2_ASAP7_75t_R``
   * - ties
     -
     -
     -
     - 1 + 1
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``

Each master is the drive most used for its kind in release 1.1's routed
netlists. The gates take the last Vt flavour of ``SYNTH_VT`` (RVT) and
the flops the first (LVT), as the flow assigns them. The kit's LVT and RVT
libraries have no mux. AO22 stands in for one, with the select and its
complement on A2 and B2, the complement from a spare inverter. AOI22
would invert the data.

A cluster is 12 cells, 5.7 um of row in two rows of about 2.9 um. A
``TIEHIx1`` drives the NOR inputs and a ``TIELOx1`` every other input, so
that the series stack of each gate is off. Outputs are left open. Gates,
ties and the tie nets are dont_touch, so repair keeps them. The flops are
not, since the tree builder must reconnect their clock pins, which the
database refuses on a dont_touch cell.

Spare flops hang on ``clk`` at both levels. The tree builder balances
them with the design's registers, and a flop put to use needs new wires
only on its data pins. A trial with their clock pins tied low at the top
failed the layout check of the place stage, once for each of the 126
flops::

    CHECK constraints: FAIL Warning: There are 126 unclocked register/latch pins.
    CHECK constraints: FAIL   spare_0_0_flop0/CLK
    CHECK layout: 127 failures

The early sign-off did not object to either choice (see Sign-off below).

Placement
---------

Each level's core is cut into a grid of boxes, and each box takes one
cluster at the free place nearest its middle. A place is free when both
rows are there and it is clear of the macro halos (2 um), hard
blockages, the fences and the areas that the caller names. A box with
less than an eighth of its lattice free takes a cluster only three
quarters of a box or more from every other. The clusters are placed at
PLACED and legalized with the design's cells.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - box (um)
     - clusters
     - kept free besides macros and fences
   * - plane
     - 7 x 7
     - 21.3 x 21.3
     - 35
     - none
   * - top
     - 13 x 13
     - 30.8 x 30.2
     - 61
     - row channel, strip gap, the column channel's ends and 15 um of
       corridor on either side

The top's soft blockage over the column channel stays open to spares, as
it is to repair buffers, since the segmenter's oldest-id registers end up
there after the tree stage. The row channel and the strip gap beside the
reassembly SRAM are closed by the tree stage, and the column channel's
ends are the corridors' most congested places. In two trials with
clusters at those ends, the south corridor's horizontal overflow at
placement rose from 12 gcells to 37 and 62, most of it at x = 60 to 70 um
and 230 to 240 um, and no spare net was among its sources. With the ends
kept free it reads 11.

Figures
-------

From ``checks/spare_cells.py`` on each level's placed DEF, and on the
plane's DEF after the tree stage. The design's standard cells leave out
fillers, taps and decaps. The spare ties count as spares.

.. list-table::
   :header-rows: 1

   * - figure
     - plane, placed
     - plane, after the tree
     - top, placed
     - top, after the tree
   * - spare cells (flops, inverters, NAND, NOR, AO22, buffers)
     - 350 (70, 70, 35, 35, 105, 35)
     - 350
     - 610 (122, 122, 61, 61, 183, 61)
     - 610
   * - spare ties
     - 70
     - 70
     - 122
     - 122
   * - the design's standard cells
     - 28,781
     - 30,753
     - 29,083
     - 35,319
   * - spares with ties, share of those
     - 1.46%
     - 1.37%
     - 2.52%
     - 2.07%
   * - farthest flop from a spare flop (um)
     - 21.4
     - 21.3
     - 79.8
     - 45.1
   * - from a spare inverter
     - 22.5
     - 22.0
     - 83.5
     - 46.2
   * - from a spare NAND
     - 22.7
     - 22.2
     - 82.0
     - 46.2
   * - from a spare NOR
     - 23.6
     - 23.2
     - 82.5
     - 48.4
   * - from a spare AO22
     - 21.7
     - 21.7
     - 81.0
     - 45.3
   * - from a spare buffer
     - 22.5
     - 22.5
     - 85.0
     - 45.5

Against release 1.1's routed counts, the plane's 420 spare instances are
1.33% of 31,658 and the top's 732 are 1.86% of 39,297. The
block holds 2,412 spare instances (four planes and the top), which
are left out of its standard-cell count. At the top the spares take a
larger share, because its cells are spread thinly over long corridors
and channels, and the grid is set by distance, not by cell count.

At placement, the top's farthest flops are the segmenter's oldest-id
registers, which the placer puts into the row channel beside the trunk's
tap. The tree stage closes that channel and moves them out. After the
tree, the farthest are the spray's write-bus registers inside the south
fence, which no spare may enter.

Effect on the stages
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - plane placement: WNS, TNS at SS (ps)
     - -2.1, -6.6
     - -5.3, -89.6
   * - plane tree stage: setup WNS, TNS at SS (ps)
     - -46.9, -27,605
     - -38.3, -25,510
   * - plane tree stage: hold WNS at SS, FF (ps)
     - +15.7, +6.5
     - +22.3, +6.0
   * - plane tree: sinks, buffers, levels
     - 6,833, 395, 10
     - 6,903, 383, 9
   * - plane tree: mean register insertion at SS, FF (ps)
     - 291.4, 169.6
     - 257.5, 152.8
   * - plane after the tree: the design's cells (hold cells)
     - 30,825 (1,287)
     - 30,753 (1,123)
   * - top placement: WNS, TNS at SS (ps)
     - -12.7, -76.4
     - -12.3, -64.1
   * - top placement: horizontal overflow, north, south, elsewhere (gcells)
     - 13, 12, 209
     - 6, 11, 204
   * - top tree stage: setup WNS, TNS at SS (ps)
     - -87.0, -404.3
     - -46.0, -3,493
   * - top tree stage: hold WNS at SS, FF (ps)
     - +16.7, +7.6
     - +21.6, +4.8
   * - top tree: levels, buffers of the top's own tree
     - 11, 479
     - 14, 526
   * - top tree: corridor leaves
     - 5
     - 8
   * - top tree: spread of the top's registers and planes at SS, FF (ps)
     - 102.8, 63.1
     - 117.4, 78.2
   * - top after the tree: the design's cells (hold cells)
     - 33,075 (2,115)
     - 35,319 (3,232)

The plane's tree builder took the 70 spare flops as sinks and built one
level fewer, which put its registers 34 ps earlier at SS. The plane's
views and the top's matching of the levels follow that in a full build,
which was not run. Every spare cell came through the tree stage with its
master and its ties, and every spare flop hangs on a leaf of the tree.
The worse placement figures of the plane are estimates before the tree,
and the tree stage reads better with spares than without.

The top's tree stage
~~~~~~~~~~~~~~~~~~~~

The top's tree came out differently in each run with spares, and hold
repair after it added 631 to 1,117 cells more than without spares. The
trials, all from release 1.1's plane views:

.. list-table::
   :header-rows: 1

   * - run
     - spare flops' clock
     - own tree: levels, buffers
     - corridor leaves
     - hold cells after the tree
     - spread at SS, FF (ps)
     - setup TNS at SS (ps)
   * - without spares
     -
     - 11, 479
     - 5
     - 2,115
     - 102.8, 63.1
     - -404
   * - trial 1, 63 clusters, column channel ends open
     - ``clk``
     - 16, 532
     - 8
     - 2,746
     - 115.3, 69.3
     - -267
   * - trial 2, 61 clusters
     - tied low, with the layout check told to pass them
     - 9, 423
     - 5
     - 2,858
     - 101.7, 73.4
     - -3,277
   * - committed, 61 clusters
     - ``clk``
     - 14, 526
     - 8
     - 3,232
     - 117.4, 78.2
     - -3,493

The worst setup path of every run is the planes' ``scan_en`` pins, which
the flow times at the functional clock and sign-off does not (run record
Plane port buffers). In the committed run the next are plane outputs at
the east edge, 40 ps short against 18 ps without spares.

In the committed run, the ends of the spread are design registers, not
spares: the earliest is a credit word on a corridor leaf (406.9 ps at SS,
against 422.9 ps without spares), the latest ``u_group_lookup.i3_id[1]``
(524.3 ps). The spare flops stand between 410.9 and 505.9 ps. The 28
spare flops in the east corridors joined the corridor sinks (85 and 90
registers, against 69 and 74), so the corridors took eight leaves, whose
delay buffers left them 65 to 86 ps ahead of the mean against 57 to 80 ps
without spares. Trial 2, with no spare flop on the clock, moved the tree
and the hold repair about as much, so the stage reacts to the changed
placement as a whole, and the spares' own share was not separated. The
top's port skew and flat skew were 0.4 ps and 19.4 ps inside their limits
in release 1.1, and whether the committed top keeps them is known only
after route, ECO and sign-off, which were not run. Keeping spare flops out
of the east corridors' clusters would give the corridor leaves back their
release grouping, but it was not tried.

Sign-off, early
---------------

``signoff run signoff/NAME.toml --early`` on each placed DEF, with spares
(``--out /var/cache/mcw/wt_spare_early_plane`` and
``/var/cache/mcw/wt_spare_early_top``) and without. The runs with
spares gave::

    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  constrained  19 of 19 items passed, 134 s
    PASS  sdc          20 of 20 items passed, 136 s
    figures: timed_endpoints=30214 exceptions=1 excepted_endpoints=0
    SIGNOFF PARTIAL mcw_plane (not signed off): 4 passed; not applicable: lock; ...

::

    PASS  placement    2 of 2 items passed, 17 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 104 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 108 s
    figures: timed_endpoints=34358 exceptions=9 excepted_endpoints=340 max_delays_ns=18.94
    SIGNOFF PARTIAL mcw_top (not signed off): 4 passed; not applicable: lock; ...

Both levels give SIGNOFF PARTIAL with 4 checks passed, with and without
spares, and the same number of timed endpoints, since a tied data pin
times no path. ``lock`` is not applicable in this clone, which has no
locked limits beside it. DEFs with the spare flops' clock pins moved onto
the low tie passed the same four checks at both levels.

Checks
------

* ``checks/scan_chains.py`` (scan shift) and ``checks/check_floorplan.py``
  (CI's plane placement check) leave spare flops out of the flops that
  must be on a chain. Without that change the placement check failed on
  70 spare flops in no chain. Scan shift passed on the plane's placed
  netlist with spares, 8 chains (70 spare flops counted apart), and on
  the top's placed netlist with the planes' placed netlists under it, 41
  chains (402 spare flops counted apart).
* ``checks/targets.py`` counts the spares apart from each level's
  instances. It passed on both placed DEFs (plane 28,781 instances and
  420 spares, top 29,083 and 732).
* ``checks/reset_paths.py`` needed no change and passed on the top's
  placed netlist with spares: the spares touch no reset net.
* ``checks/hold_cells.tcl`` counts only cells named ``hold<N>``, and a
  spare flop's tied data pin ends no hold path, so it needed no change.
  ``checks/flat_timing.tcl`` counts the spare flops among the clock sinks
  of both levels, as they are on the tree. Neither was run, since both
  need routed levels.
* The plane's equivalence check (CI) proved the placed netlist with
  spares equal to the RTL (``Verdict: EQUIVALENT (exit 0)``).
* ``checks/spare_cells.py`` failed on its bad input as it must, on both
  faults, and on a missing DEF::

      spare_cells: FAIL no spare buffer
      spare_cells: FAIL spare_0_0_nand0 pin B is not tied, it is open
      spare_cells: spare_case FAIL, 2 faults

  Only the two new cases of ``checks/bad_inputs.sh`` were run, not the
  whole script.

What was not run
----------------

* Route, ECO, finish and views at either level, and the whole sign-off
  of either level. Its ``structure``, ``equiv``, ``rtl`` and ``frozen``
  checks have not yet seen a netlist with spares. Spare gates have
  constant outputs, which ``structure`` may need listed under
  ``[[allow]]``.
* The top was placed and its tree built with release 1.1's plane views,
  whose plane holds no spares.
* The flat timing and the hold-cell count, which need routed levels.
* CI in a clean clone.
* The tree stage's scan reordering counts each spare flop as a run of
  one flop in its log line, which at the top reads 165 runs of 6,313
  flops for 43 runs of 6,191. The runs themselves are not changed.

Release 1.2
-----------

In the release build (commit ``6e2de05``, whose top's ECO was redone at
``4871d2c`` without touching a spare cell) the top's spare flops stand in
the west strip only, beside the top's own registers. Placed in the
channels and along the east edge, far from any register, their clock
leaves came out 80 to 115 ps after the mean on routed wires, and the
ECO's late-branch moves for them never settled (run record Clock across
both levels in release 1.2, trial 5). The other spare kinds keep every
cluster. ``make spare-cells`` on the final DEFs of that build gives:

.. list-table::
   :header-rows: 1

   * - figure
     - plane
     - top
   * - spare cells (flops, inverters, NAND, NOR, AO22, buffers)
     - 350 (70, 70, 35, 35, 105, 35)
     - 530 (42, 122, 61, 61, 183, 61)
   * - spare ties
     - 70
     - 122
   * - the design's standard cells
     - 31,639
     - 39,182
   * - spares with ties, share of those
     - 1.33%
     - 1.66%
   * - inputs not tied
     - 0
     - 0
   * - farthest flop from a spare flop (um)
     - 21.1
     - 369.6 (``cell_sent[1]``)
   * - from a spare inverter, NAND, NOR, AO22, buffer (um)
     - 21.8, 21.8, 23.6, 21.9, 22.2
     - 46.2, 46.8, 47.0, 46.1, 46.7

The block holds 2,332 spare instances (four planes and the top), left out
of its 165,738 standard cells. A metal-only change that needs a flop at
the east end of a corridor must bring its wires about 370 um from the
strip, which costs a few hundred picoseconds of wire on data pins that
the corridor registers do not have to spare. Such a change is better made
with gates only there, or in the strip.

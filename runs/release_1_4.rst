Release 1.4
===========

Release 1.4 is a new layout of both levels with release 1.3's RTL and
testbench. Only the clock stages of the flow changed. Release 1.3 had
failed the specification's clock insertion and skew at SS in the flat
timing across both levels (632.5 ps and 116.1 ps, against 600 ps and
100 ps). That flat-timing check, unchanged, is the test that failed
before the change.

Cause
-----

The run record of release 1.3, Clock across both levels, gives the
cause. The plane's SRAM clock stage moves each SRAM's clock gate nearer
the tree's root. The moves hung eight gates and their wire on
``clkbuf_1_0__f_clk``, a BUFx6f one level below the plane's root, which
the tree builder had sized for its own three loads. It then drove
59.6 fF with a 136 ps slew, and the credit counters below it took the
clock about 45 ps after the plane registers' mean. The top balances its
registers to the plane's view, which gives the registers' mean and not
that branch. The top also matched its levels before it hung its corridor
branches on the trunk's tap, so the tap's final load was not part of the
match. A third fault showed up in the two trials of release 1.3 alone.
The top placed its trunk and corridor buffers FIRM on the nearest site
without looking for a free one, and a corridor leaf landed on a placed
cell.

Changes
-------

All changes are in the flow's clock stages, at commit ``cc462e3``.

* ``flow/clock_moves.tcl``, new. When a clock pin moves to a net nearer
  the root, the net's driver is sized for the load that the move leaves
  on it. The driver takes the smallest buffer from its own size up (BUFx6f,
  BUFx8, BUFx10, BUFx12, BUFx12f, BUFx16f, BUFx24) that keeps every
  other register within 3 ps of its arrival before the moves, at SS and
  FF, earlier or later. If no size does, the move and the sizing are
  taken back. The SRAMs, and the sinks below the cell that moves, are
  left out of that figure. A kept driver (the top's trunk) keeps its
  size.
* ``flow/plane/sram_clocks.tcl`` moves the SRAM clock gates through that
  procedure, and keeps the 60 ps limit on an SRAM's lead. It reports
  each SRAM's lead once all the moves stand, and how far the registers
  moved.
* ``flow/top/late_leaves.tcl`` moves the top's late branches through
  that procedure too. In the tree stage the moves run on estimated wires
  throughout. In the ECO stage the late branches are found on the
  extracted wires and the moves are judged on placement estimates. The
  extracted wires are read again afterwards. A driver whose size changed
  is legalized, and its input net is routed again.
* ``flow/top/cts.tcl`` builds the corridor branches before it matches
  the levels. The top's mean at the match leaves out the corridor
  registers, whose leaf delays are set after the match. The trunk and
  corridor cells go on the nearest free site within three rows, and
  every placed cell counts as taken. The top's register tree is built of
  BUFx16f and BUFx12 alone (see Intermediate builds).

No ECO script or patch was retired. The ECO stages of both levels run in
this layout as in release 1.3. In this build the judge turned down every
late-branch move: one leaf of the spray in the tree stage, and that leaf
and one of the group lookup in each of the ECO's two rounds. Those
branches stay more than 30 ps after the top registers' mean on the
routed wires, within the flat timing's limits.

Intermediate builds
-------------------

All of these ran in the working tree, one after another, from the build
of ``ca4cbf5``, which gave release 1.3's figures again to the tenth of a
picosecond (632.5 ps and 116.1 ps). Each was judged on the flat timing
(``make flat-timing``) or on ``signoff run ... --only slack``.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - plane 1
     - SRAM moves sized against lateness alone
     - plane registers within 18 ps of each other once routed (61.6 ps
       before), but the sizes took the queue registers 4.7 ps earlier.
       The registers' mean fell by 3.6 ps, and the port budgets count
       from that mean
   * - plane 2 (kept)
     - sized against any shift over 3 ps, either way
     - four SRAMs of eleven lead the registers by 31 to 45 ps, and the
       other seven stay on their leaves. The registers' mean is unchanged
       at the tree stage. The plane's ``--only slack`` run gives setup
       +4.8 ps and hold +7.4 ps
   * - top 1
     - corridor branches before the match, free sites
     - stopped at the tree stage: the match had marked the corridor
       leaves as kept, and their delays could not be inserted. The leaves
       are now marked with the other trunk cells after their delays
   * - top 2
     - as top 1, mended
     - planes matched (plane registers 576.6 to 594.6 ps flat), skew
       94.3 ps, but insertion 632.4 ps at
       ``u_reg_port.g_plane[3].g_counter[6].count[1]``. The re-placed top
       (the plane's view had changed) built a tree 22 ps later than
       release 1.3's (545.5 ps mean before the match, against 523.8 ps).
       The ECO's unsized late-gate move also hung the spray's south gate
       (630 registers) on the BUFx6f net above those counters
   * - top 3
     - ECO moves sized as well
     - the judge turned down the south gate's move, but the ECO then moved six of
       its leaves onto the gate's own net, one round at a time. Flat
       insertion rose to 670.8 ps at ``u_spray.south_data[164]``, with a
       skew of 132.7 ps
   * - top 4 (kept)
     - the top's tree of BUFx16f and BUFx12 only
     - 493.7 ps mean after the tree (541.1 ps before). The judge turned
       down every late-branch move (see Changes). Flat timing passes: insertion 583.6 ps, skew
       85.2 ps at SS, 74.7 ps at FF. The top's ``--only slack`` run gives
       setup +5.1 ps and hold +11.6 ps

Top 3 shows a weakness that the release keeps. The ECO judges each
move on placement estimates, against a reference that is taken again in
each round, so moves made round by round can drift further than the 3 ps
that each one is held to. They can also differ from the routed result.
In the release build the ECO made no such move.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran at commit ``cc462e3``
from 20:18 to 21:18 (UTC) on 8 threads. Since the last intermediate
build of each level, ``cc462e3`` had changed comments in the clock
scripts. For the plane it had also added one rule to the judge, which
leaves out the sinks below the moving cell. For an SRAM gate that sink
is the SRAM, which the judge already left out. The stamps count these
files, so the call redid the clock stages of both levels and the top's
ECO. Each gave the same database, so no later stage ran again. The call
then wrote the hand-off views, ran the sign-off command on the plane and
then on the top, and ran the own checks. The
build had begun empty at ``ca4cbf5`` in the same working tree. It was not
remade from an empty folder at ``cc462e3``.

The plane gives SIGNOFF PASS on 28 checks: setup +4.8 ps at SS (``rst_n``
into ``u_window.u_credits.overflow[0]``), output setup +18.7 ps, hold
+7.4 ps at FF, port skew 7.8 ps, IR 0.13% on VDD and 0.12% on VSS,
53.6 mW as sign-off states it, coverage 347 of 347 lines and 107 of 108
branches, and mutants 30 of 30 and 20 of 20
(``signoff/excerpts/release_1_4/mcw_plane.txt``).

The top gives SIGNOFF PASS on 29 checks, ``levels`` among them. Its
figures are setup +5.1 ps at SS (``plane0_tready`` into ``u_plane0``;
+33.6 ps in release 1.3), hold +11.6 ps at FF, port skew 26.2, 23.1 and
20.2 ps at SS, TT and FF against 47 ps, register clock slew 51.5 ps at
TT against 60 ps, IR 1.34% on VDD and 1.41% on VSS, and 256.6 mW as
sign-off states it. Coverage is 773 of 773 lines and 280 of 281 branches,
and the mutants 30 of 30 and 18 of 20, the survivors being 91 and 104 as
before (``signoff/excerpts/release_1_4/mcw_top.txt``).

The own checks pass 8 of 8 (``signoff/excerpts/release_1_4/own_checks.txt``).
The flat timing gives setup +12.8 ps at SS and hold +0.8 ps at FF. Hold
at FF ends at the segmenter's first ingress registers
(``u_segmenter.i0_data``). Insertion and skew are in the next table
(``signoff/excerpts/release_1_4/flat_timing.txt``).

.. list-table::
   :header-rows: 1

   * - figure, flat timing
     - limit
     - release 1.3
     - release 1.4
   * - latest sink at SS
     - 600 ps
     - 632.5 (plane credit counter)
     - 583.6 (``u_spray.south_data[226]``)
   * - earliest sink at SS
     -
     - 516.5 (top register)
     - 498.4 (``u_plane1/u_writer.g_cell_bank[7]`` SRAM)
   * - skew at SS, FF
     - 100 ps
     - 116.1, 67.1
     - 85.2, 74.7
   * - plane registers at SS
     -
     - 570.9 to 632.5
     - 536.8 to 555.0
   * - top registers at SS
     -
     - 516.5 to 580.0
     - 520.4 to 583.6

``make targets`` counts 31,485 instances in a plane and 41,788 at the
top, 167,728 in all (release 1.3: 165,496). The top's ECO stage added
5,210 cells, against 3,404 in release 1.3. ``make power-split`` on the
sign-off runs gives 20.6 mW drawn by a plane and 109.6 mW by the writer
(27.0 mW by the top's own instances). ``make spare-cells`` counts 420
spare cells in each plane and 652 at the top, as before.

On the same build, ``signoff run signoff/mcw_top.toml --release -j 8``
(21:50 to 22:25) gave SIGNOFF PASS on 30 checks, and ``signoff run
signoff/mcw_plane.toml --release -j 8`` (22:25 to 22:43) on 29. ``lock``
and ``record`` are among them, and ``record`` matched 19 of the top's
figures with those that the record run wrote
(``signoff/excerpts/release_1_4/mcw_top_release.txt``,
``signoff/excerpts/release_1_4/mcw_plane_release.txt``). The runs began
at commit ``f0a5a56`` and at a later commit whose changes are documents
only.

CI, from a clean clone of ``f0a5a56`` with an empty HOME, passed 10 of
10 in about 11 minutes.

Release 1.4's figures in the README, the integration notes and the
review table come from this run.

What failed or went unchecked
-----------------------------

* Block standard cells: 167,728 against 150,000, listed in
  ``signoff/pending``.
* Seven of the plane's eleven SRAMs do not reach the flow's 30 ps lead
  on the registers, because no driver size would keep the other
  registers within 3 ps. The flow's limit of 60 ps at most holds for all
  eleven, and both levels' slack passes.
* The ECO's sized moves are judged on placement estimates, against a
  reference that is taken again in each round (top 3 above). In this
  build the judge turned every move down, and two late branches stay
  more than 30 ps after the mean on the routed wires.
* Thin margins: top setup +5.1 ps at SS, hold across both levels +0.8 ps
  at FF, and plane setup +4.8 ps.
* The intermediate builds were made in the working tree and are
  described here. Their changes are not kept as scripts, except those
  that ``cc462e3`` carries.

Release 1.3
===========

Release 1.3 carries three repairs of release 1.2's RTL, found by cases
worked at the top's ports on commit ``1c8e9ea``, and a new layout of both
levels. Nothing else changed in the RTL, the constraints or the flow.

Faults and repairs
------------------

* A read of ``GROUP_LO`` acknowledged across a core reset returned 0. The
  core's read-data register had the core reset in its clock-gate enable,
  so a reset between ``done`` and the register domain's ``finish``
  reloaded it from reset-state decode. It now loads only at ``done``.
* With both resets overlapping, a write held by the core reset was
  replaced by the values that the host drove during its own reset. The
  capture registers had the register-port reset in their enable and were
  reloaded from the port while the core could still start on them. They
  now load only at ``launch``.
* After ``CREDIT_INIT``, a core reset refunded the credit of cells picked
  before the command into the cleared counters. Each cell in a plane's
  reader now carries a flag that its credit was spent since the last
  ``cr_init``, set at the pick from the credit bank's cleared strobe and
  dropped in any cycle of ``cr_init``. The refund counts flagged cells
  only.

The other clock-gate enables with a reset term were read for the same
pattern (a register without a reset whose data another domain or a later
stage can still take) and kept. The reasons are in commit ``e3c0435`` and
in review rows R45 to R47.

Tests
-----

Five directed cases were added to existing runs of the testbench (the
sign-off command allows twelve runs, and the bench has twelve). The first
three failed on the RTL of ``1c8e9ea``, and all pass on ``e3c0435``, in
Verilator and in the four-state simulator. The two refund sweeps were
written against the repaired reader and were seen to fail on scratch
mutations of it, made outside the repository: flags ignored, flags never
set, and each of the five refund terms held at 0 for one destination in
one plane.

.. list-table::
   :header-rows: 1

   * - case (run)
     - on ``1c8e9ea``
     - on ``e3c0435``
   * - read across a core reset, 16 falls of ``rst_n`` from 10 to 34 ns
       after the request (``core_reset``)
     - 10 reads acknowledged with 0, falls from 14.8 to 29.2 ns
     - 16 reads return 0x93ED7F4D
   * - held write with both resets overlapping, request flop falling
       0.4 ns after the third ``clk`` edge (``reg_reset``)
     - ``DEST_ENABLE_LO`` 0x1FCA0242, ``DEST_ENABLE_HI`` 0xFFFFFFFF
     - 0xFFFFFFFF and 0x5EE7AF15
   * - three cells a plane picked before ``CREDIT_INIT``, then a core reset
       (``core_reset``)
     - 12 cells sent without credit, three a plane
     - none sent
   * - cells picked before and after ``CREDIT_INIT`` in one reset, in 17
       trials that put a refundable cell in each of the five places of
       every plane's reader (``core_reset``)
     - not run on the old RTL
     - every plane sends exactly its refunded cells
   * - cells for all 64 destinations with credit 3 each, a core reset at
       15 points after the cells (``core_reset``)
     - not run on the old RTL
     - every plane sends exactly 3 cells to each destination

The first sign-off run of this build, on the bench of ``3021663``, left
two mutants of the refund alive at the top (``read_pending &&
issue_refundable`` at 0 for destination 11 of ``u_plane3``, and the
capture entry 0 term for one destination of ``u_plane1``): the mutant
check unrolls the loop over destinations, and the cases then used one
destination each. The sweep over all 64 destinations followed, and
``signoff run signoff/mcw_top.toml --only mutants`` on the bench of
``8410e2e`` catches 30 of 30 and 18 of 20, the survivors being 91 and 104
of the slot queue, which ``make mutant-proofs`` proves equal.

The twelve runs took 35.2 s summed on this machine with the final bench
(12.8 s of wall time on four threads, on a loaded machine), against
27.9 s before the cases.

Layout
------

The layout is a new run, not an ECO on release 1.2's databases. The
build began empty (``build`` linked to an empty folder) in the working
tree at commit ``e3c0435``, and ``make final-plane views-plane gds-top
views`` rebuilt both levels from RTL to GDS on 8 threads, ECO stages
included, in about 25 minutes. The plane's ports are unchanged, so the
floorplans and the flow's settings are release 1.2's. Every script of
release 1.2's ECO stages is still part of the flow, so no ECO script or
patch was retired.

The flow's final figures (extracted wires, the flow's own report):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - cells
   * - plane, release 1.2
     - -13.3 ps, port report +1.8 ps
     - +8.6 ps
     - 31,639
   * - plane, release 1.3
     - -3.2 ps (``st_free``, an output timed from the earlier clock
       arrival of its reference pin), port report -0.2 ps
     - +8.6 ps
     - 31,413
   * - top, release 1.3
     - +6.1 ps
     - +8.3 ps
     - 39,844

Sign-off
--------

Two record runs were made on this build. The first, at commit
``3021663``, passed at both levels, and its top left the two refund
mutants above alive. The second, at commit ``8410e2e`` with the final
testbench, is release 1.3's: ``make signoff SIGNOFF_FLAGS="--record -j
8"`` found every stage up to date, ran the sign-off command on the plane
and then on the top, and ran the project's own checks.

The plane gives SIGNOFF PASS on 28 checks: setup +4.1 ps at SS
(``st_select[0]`` into ``st_oldest_bits[7]``), hold +8.4 ps at FF, IR
0.15% on VDD and 0.13% on VSS, 53.6 mW as sign-off states it, coverage 347
of 347 lines and 107 of 108 branches, mutants 30 of 30 and 20 of 20
(``signoff/excerpts/release_1_3/mcw_plane.txt``)::

    PASS  bench        15 of 15 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1445 s
    SIGNOFF PASS mcw_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top gives SIGNOFF PASS on 29 checks, ``levels`` among them: setup
+33.6 ps at SS (``plane0_tready`` into ``u_plane0``), hold +7.7 ps at FF
(``reg_addr[8]`` into the capture register), port skew 40.5, 16.7 and
18.9 ps at SS, TT and FF against 47 ps, IR 1.33% on VDD and 1.41% on VSS,
255.4 mW as sign-off states it, coverage 773 of 773 lines and 280 of 281
branches (the plane's ``else`` at ``rtl/mcw_plane.sv`` line 300, as
before), mutants 30 of 30 and 18 of 20, the survivors being 91 and 104
(``signoff/excerpts/release_1_3/mcw_top.txt``)::

    PASS  bench        16 of 16 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 2048 s
    PASS  mutants      2 of 2 items passed, 1739 s
    SIGNOFF PASS mcw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote both runs' figures to ``runs/signoff.csv``. The layout
figures equal those of the first record run, since the build is the same.
CI, from a clean clone of ``8410e2e`` with an empty HOME, passed 10 of 10
in about 18 minutes, beside the top's sign-off on the same machine.

Own checks
----------

The own checks pass 7 of 8 (``signoff/excerpts/release_1_3/own_checks.txt``).
The flat timing across both levels fails two of its limits at SS, and
reads setup +10.9 ps at SS and hold +6.9 ps at FF
(``signoff/excerpts/release_1_3/flat_timing.txt``)::

    flat_timing: FAIL insertion at SS is 632.5 ps, over 600.0
    flat_timing: FAIL skew at SS is 116.1 ps, over 100.0

Scan shift through the plane's 8 chains and the top's 41, the four-state
check after reset, the reset paths, the targets (31,413 instances in a
plane and 39,844 at the top, no SLVT cells, no netlist or DEF naming the
withdrawn macro), the SRAM clock gates of both routed netlists (16 of 16)
and the SRAM read data after idle cycles (12 of 12 runs) pass. ``make
power-split`` on the sign-off runs gives 20.6 mW drawn by a plane and
108.4 mW by the writer (26.0 mW by the top's own instances), and ``make
spare-cells`` 420 spare cells in each plane and 652 at the top.

Clock across both levels
------------------------

The flat timing reads the latest sink at 632.5 ps and the skew at
116.1 ps at SS, against the specification's 600 ps and 100 ps (release
1.2: 591.7 ps and 97.0 ps). The latest sinks are the credit counters of
``u_plane2``. Their clock passes ``u_plane2/clkbuf_1_0__f_clk``, a BUFx6f
one level below the plane's root that the tree builder sized for its own
loads. The SRAM clock moves of the tree stage then hang SRAM clock gates on
its net (11 loads in all), and in the flat timing it drives 59.6 fF with a 136 ps slew
(75.9 ps), and the leaf buffer after it takes 79.6 ps::

     11   59.56  135.92   75.94  489.26 ^ u_plane2/clkbuf_1_0__f_clk/Y (BUFx6f_ASAP7_75t_L)
      1   11.46   27.97   79.61  568.87 ^ u_plane2/clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)

The other level-one buffer of the same plane, a BUFx12 with five loads,
reads a 30 ps slew. The plane's registers in the flat timing spread over
61.6 ps at SS (570.9 to 632.5 ps), against 49.5 ps in release 1.2, and
the top balances its registers to the plane's view, which does not see the
slow branch.

Two trials were run in a copy of this build, each from the plane's tree
stage through the top's views, and judged by the flat timing only. Both
need the top's trunk and corridor buffers left movable for detailed
placement: with the new plane views, corridor leaf ``clk_corridor_north_1``
landed on an occupied site, and the tree stage stopped at its placement
check (one overlap), since those buffers are placed FIRM without a search
for a free site. That is a fault of the flow that this release's build
did not meet.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 1.3
     - trial 1
     - trial 2
   * - change in the plane's SRAM clock stage
     - 
     - the driver of each net that took a moved gate swapped to BUFx16f
       after the moves
     - the same swap made with each move, and the move judged with it
   * - latest sink
     - 632.5
     - 581.6
     - 576.1
   * - earliest sink
     - 516.5 (top register)
     - 478.9 (plane SRAM, three levels up)
     - 452.6 (top register)
   * - skew
     - 116.1
     - 102.7
     - 123.5
   * - setup, hold at FF
     - +10.9, +6.9
     - +15.7, +6.2
     - -12.4, +6.5

Trial 1 brings the insertion under 600 ps, and its skew is then set by an
SRAM that moved three levels and leads by more than the 60 ps that the
stage allows once its driver is strong. Trial 2 keeps the SRAMs within
their lead, but the top then balanced its registers 20 to 50 ps ahead of
the planes, and the skew grew. Neither trial is part of the release, and
neither was signed off. The next step is to judge the SRAM lead and the
top's balance on the flat timing of the trial 2 plane, and to place the
trunk buffers on free sites.

What failed or went unchecked
-----------------------------

* The flat timing misses insertion (632.5 ps) and skew (116.1 ps) at SS.
  Both are listed in ``signoff/pending`` and the README.
* The block's standard cells are 165,496 against 150,000, as in release
  1.2.
* The plane's release run (``signoff run signoff/mcw_plane.toml
  --release -j 8`` at commit ``cb72546`` on this build) gives SIGNOFF PASS
  on 29 checks, ``lock`` and ``record`` among them (18 figures within their
  bounds, ``signoff/excerpts/release_1_3/mcw_plane_release.txt``). The
  top's release run was not made, and its record run above is its
  sign-off.
* Port skew at SS is 40.5 ps (a core reset copy before the mean), within
  sign-off's 47 ps but above release 1.2's 27.0 ps. Setup across both
  levels rose to +10.9 ps, above release 1.1's +9.0 ps.
* The new cases ran with seed 1 only. The refund sweeps depend on the
  pick timing of this RTL: a change to the pipeline may need their reset
  offsets moved to keep every place of the reader hit.
* The trials were made outside the repository and are described here, not
  committed as scripts.

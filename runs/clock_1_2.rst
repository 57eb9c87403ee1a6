Clock across both levels in release 1.2
=======================================

The first clean build of release 1.2's work (commit ``fb7f64b``, with the
SRAM clock gates, the SRAM clocks moved ahead of the plane's registers, the
spare cells and the die cap) passed sign-off at both levels, but the flat
timing across both levels failed two of its limits at SS::

    flat_timing: SS plane SRAMs latest u_plane2/u_writer.g_cell_bank[0].u_bank.u_macro/clk 547.1, earliest u_plane1/u_writer.g_cell_bank[8].u_bank.u_macro/clk 459.1
    flat_timing: SS plane flops latest u_plane2/u_writer.free_map[31]$_SDFFE_PP1P_/CLK 608.3, earliest u_plane1/u_writer.input_bitmap[54]$_DFF_P_/CLK 565.5
    flat_timing: FAIL insertion at SS is 608.3 ps, over 600.0
    flat_timing: FAIL skew at SS is 149.2 ps, over 100.0

The top's port skew at SS was 44.2 ps (``cell_sent[2]`` before the mean),
over release 1.1's 39.8 ps, and the flat setup at SS +6.4 ps, under
release 1.1's +9.0 ps.

Causes
------

* The plane's SRAM clocks. The flow moves each SRAM's clock gate one level
  nearer the root until the macro takes the clock 30 ps before the
  registers' mean. With the capped die, two cell banks needed three levels
  and came out 97 ps ahead (187.3 ps against a mean of 284.3 ps), on a net
  one level below the root. They set the earliest sink of the writer.
* The same moves hang long wires on nets near the root. The plane's flops
  spread over 43 ps at SS in the flat timing, against 19 ps in release
  1.1, and the latest stood 32 ps later.
* The top's corridor leaves are built 60 to 80 ps ahead of the mean for
  the wire that routing adds. Routing added less to south leaf 0, whose
  registers stayed about 45 ps early and held the earliest port register.

Fixes and trials
----------------

Every trial ran from the stages of the build above, on 8 threads, and each
was judged on the flow's reports and the flat timing of its routed
databases.

.. list-table:: Trials, in order
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - A move that leaves the SRAM more than 60 ps ahead is taken back
       (``c574d22``).
     - Every SRAM two levels up, 30 to 55 ps ahead. The plane's ECO changed
       no cell, and its inner paths read -0.6 ps at SS in ``ports.txt``,
       since the router's worst ends were outputs whose budgets it reads
       27 ps tight (run record Port timing).
   * - 2
     - The plane's ECO closes every setup end within reach, 10 ps in hand.
     - Plane +1.1 ps at SS in ``ports.txt``. Flat timing with the top of
       ``fb7f64b``: insertion 596.8 ps, skew 106.2 ps, earliest
       ``u_segmenter.held[0]`` on south corridor leaf 0 at 490.6 ps.
   * - 3
     - The top's ECO delays corridor leaves over 30 ps early at SS in every
       round of its late-branch moves.
     - Some leaves took three buffers, and the ECO added 8,947 cells.
   * - 4
     - Early corridor leaves delayed once, after the late branches settle;
       the plane's hold repair stops at its margin (run record Plane
       cells).
     - The late-branch moves never settled in eight rounds. A move onto
       ``clknet_3_0__f_clk`` raised the mean of the top's registers by
       32 ps, and later moves reached the root. ECO 9,019 cells, setup
       -66.4 ps in the flow.
   * - 5
     - No move onto the first four levels of the core tree.
     - Settled in six rounds, but the top's registers spread over 208.5 ps
       at SS. The late leaves were those of spare flops in the channels and
       along the east edge, 80 to 115 ps after the mean.
   * - 6
     - The top's spare flops stand in the west strip only (commit
       ``6e2de05``, built clean as release 1.2's candidate).
     - Settled in two rounds. Corridor leaves north 0 (41.7 ps early) and
       south 0 (54.5 ps) took one delay buffer each. ECO 2,899 cells,
       top registers 468.5 to 539.5 ps at SS after it. Sign-off failed the
       top's port skew at FF: 50.9 ps at ``u_credit_decoder.word[38]``,
       against 47 ps.
   * - 7
     - Corridor leaves more than 10 ps after the mean at FF on the flow's
       extraction, and no more than 25 ps before it at SS, lose the last
       buffer of their delay chain (``9beffc0``, release 1.2).
     - South leaves 2 and 3 (27.7 and 21.9 ps late at FF, 13.6 and 23.5 ps
       early at SS) lost one buffer each. Port skew in sign-off 27.0 ps at
       SS, 19.6 ps at TT and 36.3 ps at FF.

.. list-table:: Flat timing across both levels, SS and FF, in ps
   :header-rows: 1

   * - figure
     - release 1.1
     - build of ``fb7f64b``
     - trial 6
     - trial 7 (release 1.2)
   * - insertion, latest sink at SS
     - 576.5
     - 608.3
     - 591.7
     - 591.7
   * - earliest sink at SS
     - 495.9
     - 459.1
     - 497.6
     - 494.7
   * - skew at SS, FF
     - 80.6, 65.4
     - 149.2, 90.5
     - 94.1, 73.3
     - 97.0, 73.3
   * - setup at SS
     - +9.0
     - +6.4
     - +4.4
     - +4.4
   * - hold at FF
     - +5.4
     - +6.8
     - +6.5
     - +6.5

Trial 6 is the clean build of commit ``6e2de05``, which gave the same
databases byte for byte, and trial 7 the same build with the top's ECO and
later stages redone at commit ``9beffc0`` (run record Release 1.2).

What is left
------------

* Flat setup at SS is +4.4 ps, under release 1.1's +9.0 ps. The worst
  paths are inside the planes (``st_oldest_id`` and the bitmap bank's read
  into ``u_window.insert_drops``), which the plane's ECO repairs with 10 ps
  in hand but does not reach. The target stays open.
* The latest plane flop stands 8.3 ps inside the 600 ps limit, and the
  skew 3.0 ps inside its 100 ps, now from the credit decoder at SS. Both depend on
  the plane's tree and the SRAM moves, and a change to the plane's
  placement can move them by tens of picoseconds, as the die cap did.
* The top's spare flops are all in the west strip, so the furthest
  register from a spare flop is 369.6 um away (``cell_sent[1]``, east end
  of the south corridor). A metal-only change there needs a longer wire to
  reach one.

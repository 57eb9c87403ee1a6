Plane cells
===========

The writer places the plane (``mcw_plane``) four times, so every standard
cell in the plane's layout counts four times in the block. The build of
commit ``fb7f64b`` has 33,216 standard cells in a plane, not counting fillers,
taps, spare cells and SRAMs. That is 1,558 more than release 1.1. We
traced the added cells to the stage and the repair that adds them and
tried the causes in turn. One change is kept: hold repair on global
routes and in the ECO now repairs up to its margin and pads nothing
beyond it. This saves 803 cells a plane (3,212 in the block). In
sign-off's slack check the plane reads setup +6.3 ps at SS and hold
+6.7 ps at FF, against +5.7 ps and +6.7 ps before. The goals are +1.1 ps
and +5.5 ps.

All trials start from the placement of that build and run on
4 threads. Trial T0 reruns the unchanged flow from that placement. Its
tree, routed and final DEFs are byte for byte those of that
build, so the sign-off of that build holds for T0. Cells are counted as
``make stage-cells`` counts them. The script of this commit stops at the
spare cells, so a newer version that counts them apart was used. Port
figures come from ``ports.txt``, which gives the design's worst setup at
SS and worst hold at FF, timed as sign-off times them.

Where the cells come from
-------------------------

The table gives T0's cells by origin at each stage.

.. list-table:: Plane standard cells by origin, T0 (build of ``fb7f64b``)
   :header-rows: 1

   * - origin
     - placement
     - clock tree
     - route
     - ECO and final
   * - synthesized cells (four units)
     - 26,599
     - 23,723
     - 23,482
     - 23,482
   * - repair logic
     - 301
     - 2,644
     - 3,234
     - 3,234
   * - repair inverters
     - 849
     - 2,138
     - 2,173
     - 2,173
   * - repair buffers
     - 1,063
     - 1,347
     - 1,263
     - 1,263
   * - port buffers
     -
     - 414
     - 414
     - 414
   * - clock tree buffers
     -
     - 335
     - 335
     - 335
   * - hold cells
     -
     - 1,003
     - 2,315
     - 2,315
   * - total
     - 28,812
     - 31,604
     - 33,216
     - 33,216

The repair at the tree stage rebuilds 3,214 cones of logic. It replaces
about 2,900 synthesized cells with 3,900 repair cells and still ends at
-74.3 ps at SS in its own timing. On global routes the repair adds 590
more cells of logic, and the hold repair adds 1,312 hold cells, although
no end misses the 3 ps hold margin there::

    FLOW timing global route FF: setup WNS 43.6 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
    FLOW timing global route, repaired FF: setup WNS 60.5 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps

``make hold-cells-plane`` on T0 places 1,179 of the 2,315 hold cells behind
input ports. Those cells follow the ports' earliest arrivals, and they
are needed. Another 988 sit on paths whose clocks part at the root. Only
36 pad SRAM inputs, against 528 in release 1.1, since the SRAM clocks now
lead the registers.

Hold padding on global routes
-----------------------------

With a positive margin, the router's hold repair also pads ends that
already meet the margin but that it judges narrow for coupling and
variation. It spends up to 0.6% of the area on them (its message is
quoted in the tools notes, section Hold repair to the margin). On T0's
global routes this took 1,310 cells for 1,466 ends. Sign-off does not ask
for that padding. It checks hold on extracted wires, with the 8 ps hold
uncertainty of the SDC.

Hold repair on global routes now stops at 8 ps, and the ECO stops at
8.5 ps. Ends that meet these margins get no cell. Extracted wires read
hold up to 8 ps worse than global routes at FF, so the ECO now adds most
of the hold cells after the tree stage (T8)::

    FLOW timing global route, repaired FF: setup WNS 60.5 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
    FLOW timing before the ECO FF: setup WNS 61.2 ps, TNS 0.0 ps, hold WNS -0.2 ps, TNS -0.3 ps
    FLOW ECO added: 476 hold BUFx2_ASAP7_75t_R
    FLOW timing final FF: setup WNS 61.2 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps

After the tree stage, the route and ECO stages add 509 hold cells in
place of 1,312. The tree is T0's, and the logic and buffers come out in
the same numbers.

.. list-table:: Hold cells by endpoint, ``make hold-cells-plane``, chains / cells
   :header-rows: 1

   * - endpoint
     - T0
     - T8
   * - scan SI
     - 374 / 530
     - 294 / 301
   * - functional D
     - 1,076 / 1,748
     - 743 / 1,210
   * - SRAM input
     - 36 / 36
     - 0 / 0
   * - output port
     - 1 / 1
     - 1 / 1
   * - total
     - 1,487 / 2,315
     - 1,038 / 1,512

The cells behind input ports fall only from 1,179 to 1,113, since those
are real misses. The cells on paths whose clocks part at the root fall
from 988 to 323.

Port budgets at the tree stage
------------------------------

The tree stage reads the SDC before the SRAM clock gates move up the
tree. At that point ``u_window.u_queue.g_entry[47].slot[5]`` is the
register nearest the mean, at 284.3 ps at SS, and the port budgets count
from it. Each gate that moves hangs on an upper tree net and loads it.
After the moves the registers' mean is 304.4 ps, and the reference
register is 21 ps later than the mean, at 325 ps (351.7 ps late). The
repair therefore timed every input 25 ps short of the budget that
sign-off reads. The stage's own report gives ``out_tready`` into
``u_reader.held[1]`` at -74.3 ps. Timed afresh on the same database, the
path reads -49.8 ps.

Reading the SDC after the SRAM gates move (T1) saves 598 cells. Setup in
``ports.txt`` then falls to -4.7 ps at ``u_window.u_credits.overflow[0]``,
where T0 read +4.6 ps. In T2 the same end is reached from ``rst_n``. The
extra repair that the stale reference caused had also covered the reset
path into the credit counters. The later stages leave it open because
the router times output ports against the reference register's early
clock arrival, with reconvergence credit, while sign-off uses the late
arrival. The router therefore reads the outputs about 28 ps short (T0's
worst output is at -9.0 ps in the final report and at +19.5 ps in
``ports.txt``), and its repair stops at these ports. Setup repair that
goes on to the ends within reach brought T1 to +2.2 ps (T2). Together
with the hold change it gave -4.7 ps, or -1.6 ps with a higher area
price in the ECO (T4, T5). The change is not kept. It needs the router
to time outputs as sign-off does, or more margin on the reset path.

SRAM clock gates and the tree
-----------------------------

In the estimates of the tree stage, moving the SRAM gates made the
registers' mean 20 ps later at SS. It also spread the registers from
12 ps to 37 ps, with a tenth of them 25 to 30 ps late. In the routed
plane a group of about 1,000 registers (744 of ``u_window.u_queue``'s
slots and the 256 bits of ``u_writer.free_map``) still take the clock
about 20 ps after the rest (274.6 to 307.4 ps at SS, median 281.2 ps).
Setup TNS after the tree went from -43,291 ps to -76,118 ps with the
moves, although most of that came from the stale port reference above.
Nothing was changed here. Placing each moved gate near its new driver,
so that the long wire is on the SRAM side, would be the next trial.

Results
-------

.. list-table:: Plane standard cells by origin, T0 and T8
   :header-rows: 1

   * - origin
     - placement
     - clock tree
     - route, T0 / T8
     - ECO and final, T0 / T8
   * - synthesized cells
     - 26,599
     - 23,723
     - 23,482 / 23,482
     - 23,482 / 23,482
   * - repair logic
     - 301
     - 2,644
     - 3,234 / 3,234
     - 3,234 / 3,234
   * - repair inverters
     - 849
     - 2,138
     - 2,173 / 2,173
     - 2,173 / 2,173
   * - repair buffers
     - 1,063
     - 1,347
     - 1,263 / 1,263
     - 1,263 / 1,263
   * - port and clock tree buffers
     -
     - 749
     - 749 / 749
     - 749 / 749
   * - hold cells
     -
     - 1,003
     - 2,315 / 1,036
     - 2,315 / 1,512
   * - total
     - 28,812
     - 31,604
     - 33,216 / 31,937
     - 33,216 / 32,413

.. list-table:: Timing, T0 and T8, in ps
   :header-rows: 1

   * - figure
     - T0
     - T8
   * - flow final report, setup at SS
     - -9.0 (``st_free``)
     - -9.0 (``st_free``)
   * - flow final report, hold at FF
     - +7.3
     - +8.6
   * - ``ports.txt``, design setup at SS
     - +4.6
     - +5.1
   * - ``ports.txt``, design hold at FF
     - +7.9
     - +7.8
   * - sign-off ``--only slack,electrical``, setup at SS
     - +5.7 (sign-off of the ``fb7f64b`` build)
     - +6.3
   * - sign-off, hold at FF
     - +6.7
     - +6.7
   * - sign-off, hold at SS
     - +14.6
     - +14.5
   * - sign-off electrical
     - pass
     - pass, 13 of 13 items

The slack check passed 36 of 36 items on T8, in both modes. The committed
scripts were run again, from the floorplan after the hooks changed and
from the route stage after a comment changed, and gave T8's placed,
tree, routed and final DEFs byte for byte.

Trials
------

.. list-table:: Trials, final standard cells and ``ports.txt`` in ps
   :header-rows: 1

   * - trial
     - change
     - cells
     - hold cells
     - setup at SS
     - hold at FF
   * - T0
     - none
     - 33,216
     - 2,315
     - +4.6
     - +7.9
   * - T1
     - SDC read after the SRAM gates move
     - 32,618
     - 2,363
     - -4.7
     - +9.4
   * - T2
     - T1, setup repair on global routes goes on to ends within reach
     - 32,605
     - 2,355
     - +2.2
     - +9.9
   * - T3
     - T2, the same at the tree stage
     - 33,485
     - 2,371
     - +0.1
     - +7.7
   * - T4
     - T2, hold repair stops at 8 ps and 7.5 ps
     - 31,275
     - 1,037
     - -4.7
     - +7.7
   * - T5
     - T4, area price 10 in the ECO
     - 31,432
     - 1,040
     - -1.6
     - +7.8
   * - T6
     - T0's tree, hold as T4, setup as T5
     - 32,209
     - 1,308
     - +4.4
     - +6.8
   * - T7
     - T6, ECO hold margin 8.5 ps
     - 32,429
     - 1,528
     - +4.3
     - +8.5
   * - T8
     - T0's tree, hold repair stops at 8 ps and 8.5 ps
     - 32,413
     - 1,512
     - +5.1
     - +7.8

T7 passed the slack check at +5.6 ps and +6.6 ps. On T0's tree, setup
repair past the worst end and the higher ECO price changed no cell on
global routes and gave no setup gain (T7 against T8), so neither is kept.
T6's hold at FF in ``ports.txt`` was 1.3 ps over the 5.5 ps goal, and
sign-off read T0's hold 1.2 ps under ``ports.txt``, so T6 was not taken.

Not checked
-----------

* The whole sign-off was not run on T8, only slack and electrical. DRC,
  equivalence, gate-level simulation, clocks, the own checks and flat
  timing over the top were not run, and the top was not rebuilt on the
  new plane's views.
* Each setting was run once. Setup at SS in ``ports.txt`` moved by
  6.9 ps between two trials that differed only in hold repair (T2 and
  T4), so a difference of a few picoseconds between two trials is
  within that noise.
* ``make hold-cells-plane`` reads hold at FF 5.4 ps on T8 and 5.8 ps on
  T0, where sign-off reads 6.7 ps on both. Its own figure on T8 is under
  the 5.5 ps goal. Why the two disagree was not traced.
* The ECO pads hold with ``BUFx2`` cells, because the kit's delay cells
  are barred outside hold repair on global routes. Freeing them for the
  ECO's hold repair alone might save more cells, but was not tried.
* The hooks file is an input of the top's stages as well, so the top's
  next build reruns from its floorplan. Its commands did not change, and
  that rerun was not made.
* Neither the router's timing of output ports nor the SRAM gates' load
  on the tree is fixed. Both stay as causes of repair that sign-off does
  not need.

Power and cells of release 1.1
==============================

Release 1.1 of the writer draws 351.8 mW in the workload run at TT as
sign-off states it. The 49 SRAMs dominate that figure twice over, by their
own views and by the 3 mW that the locked limits add for each of them
(``power.macro_mw``, which the IR check uses). The block places 165,929
standard cells, 12,740 of them hold cells and 15,711 plain buffers. We
split each level's power by kind of instance, counted the cells of each
level at every layout stage, and list the causes that can be recovered.

Every figure comes from the build of commit ``0cf1bd5`` that release 1.1
was cut from, and from the release sign-off runs on that build
(``signoff run --release`` at both levels, run record Release 1.1). The
record runs of the same build hold the same power tables and activity,
byte for byte. The figures were made with two targets of the project:

* ``make power-split`` with ``POWER_PLANE_RUN`` and ``POWER_TOP_RUN`` set
  to the output folders of the two release runs,
* ``make stage-cells`` with ``STAGE_CELLS_BUILD`` set to the release build
  and the same two runs for the power of the plain buffers.

Both pass on these inputs and fail on their cases under ``tests/cases``
(``checks/bad_inputs.sh``, sections Power split and Cells by stage). Hold
cells by cause were not counted again. They are the release 1.1 tables of
the run record Hold cells by cause, whose totals equal the ``hold<N>``
cells of this build (1,982 in a plane, 4,812 at the top).

Power as stated and as drawn
----------------------------

Sign-off's ``power_mw`` is the level's power table at the workload's
activity plus the allowance of each SRAM from the level's locked limits.
The top's table holds each plane as one instance with no power, and
sign-off counts each plane with the ``power_mw`` of the plane's own run,
so the writer's figure holds four plane allowances as well. The script
takes the planes' figures from the plane's run in the same way and checks
both sums to within 0.01 mW::

    power_split: PASS mcw_plane power_mw less its table, 11 SRAM allowances: 33.000 mW against 33.000 mW
    power_split: PASS mcw_top power_mw less its table, 5 SRAM allowances and 4 x mcw_plane: 312.379 mW against 312.379 mW
    power_split: mcw_top with 4 x mcw_plane: as sign-off states it 351.828 mW, as the block draws it 204.828 mW, allowance 147.000 mW for 49 SRAMs
    power_split: PASS mcw_top power_mw less the block's tables, 49 SRAM allowances: 147.000 mW against 147.000 mW

.. list-table:: Power in mW, release sign-off runs of release 1.1
   :header-rows: 1

   * - level
     - as sign-off states it
     - as the instances draw it
     - SRAM allowance
   * - one plane (plane's run)
     - 74.3
     - 41.3
     - 33.0 (11 x 3)
   * - top's own instances (top's run)
     -
     - 39.4
     - 15.0 (5 x 3)
   * - writer, four planes and the top (top's run)
     - 351.8
     - 204.8
     - 147.0 (49 x 3)

Power by kind
-------------

The script gives every instance of a table one kind, by the name that
the flow gave it and then by its cell, and fails on any instance that no
rule takes:

* SRAMs by their cell, each with an allowance in the limits,
* hold cells by hold repair's names (``hold<N>``), port buffers
  (``port_buffer_<N>``) and clock tree buffers by the tree builder's names
  (``clkbuf_*``) and those of the top's own trunk (``clk_trunk_*``,
  ``clk_tap``, ``clk_branch_*``, ``clk_plane*``, ``clk_corridor_*``,
  ``clk_delay_*``), each of which must be a buffer or inverter,
* clock gates (``ICG*``), flops (``DFF*``, ``SDF*``) and tie cells by cell,
* plain buffers, which are every other ``BUF*`` or delay cell,
* logic, the kit's inverters and gates named family by family,
* fillers and taps, which must draw nothing.

The top's 10,991 plain buffers are 10,981 ``BUF*`` cells and 10 delay
cells that repair added under its own names. Six of the ``BUF*`` cells
drive the scan outputs.

An SRAM's clock energy is the toggle rate of its ``clk`` pin in the
activity file times half the sum of the rise and fall energy of that pin
in the macro's Liberty view. Every view gives 1.345 pJ each way and the
pin toggles 2.13e9 times a second, so each macro draws 2.862 mW of clock
energy. That is at most 0.015 mW under its internal power in the table.
The rest of its internal power and the switching at its pins are counted
as pins and other.

.. list-table:: Power by kind in mW, release sign-off runs of release 1.1
   :header-rows: 1

   * - kind
     - one plane
     - top's own
     - writer
     - share of the writer
   * - SRAM clock energy
     - 31.479
     - 14.309
     - 140.223
     - 68.5%
   * - SRAM pins and other
     - 0.472
     - 0.027
     - 1.916
     - 0.9%
   * - SRAM leakage
     - 1.418
     - 0.644
     - 6.316
     - 3.1%
   * - flops
     - 3.007
     - 7.183
     - 19.209
     - 9.4%
   * - clock tree buffers
     - 2.183
     - 3.265
     - 11.998
     - 5.9%
   * - clock gates
     - 0.181
     - 0.106
     - 0.831
     - 0.4%
   * - plain buffers
     - 0.499
     - 9.669
     - 11.667
     - 5.7%
   * - hold cells
     - 0.117
     - 1.056
     - 1.525
     - 0.7%
   * - port buffers
     - 0.150
     - 0.715
     - 1.314
     - 0.6%
   * - logic
     - 1.839
     - 2.475
     - 9.829
     - 4.8%
   * - tie cells, fillers and taps
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 41.345
     - 39.448
     - 204.828
     - 100%

The SRAMs draw 148.5 mW of the writer's 204.8 mW (72.5%), and 140.2 mW
of that (68.5% of the writer) is their clock energy. With the allowance
they make 295.5 mW of the 351.8 mW that sign-off states. At the top the
plain buffers come second to the SRAMs, with a quarter of the top's own
power.

SRAM enables
------------

The views charge a macro its clock energy on every edge of ``clk``,
whether the macro is enabled or not. A clock gate in front of each SRAM,
enabled by the macro's chip enable (the RTL of commit ``dd9c7c6``), lets
the clock through only in enabled cycles, so the clock energy scales with
the duty of ``ce_in`` in the workload run. The duties below come from the
activity of each level's own run. The writer takes each plane at the
plane's run, as sign-off does.

.. list-table:: SRAM enables in the workload run, release sign-off runs of release 1.1
   :header-rows: 1

   * - level
     - SRAMs
     - count
     - ``ce_in`` duty
     - clock energy each, now and gated (mW)
   * - plane
     - payload and check banks (``u_writer.g_cell_bank[0]`` to ``[8]``)
     - 9
     - 0.390
     - 2.862, 1.117
   * - plane
     - bitmap and header banks (``u_writer.u_bitmap_bank``, ``u_writer.u_header_bank``)
     - 2
     - 0.212
     - 2.862, 0.605
   * - top
     - group table bank 0 (``u_group_lookup.g_bank[0]``)
     - 1
     - 0.084
     - 2.862, 0.242
   * - top
     - group table banks 1 to 3
     - 3
     - 0.000
     - 2.862, 0.000
   * - top
     - reassembly state (``u_spray.u_reassembly``)
     - 1
     - 0.083
     - 2.862, 0.239

.. list-table:: Estimated gain of gated SRAM clocks, in mW
   :header-rows: 1

   * - level
     - SRAM clock energy
     - less with gated clocks
     - drawn, now and estimated
     - as sign-off states it, now and estimated
   * - one plane
     - 31.5
     - 20.2
     - 41.3, 21.1
     - 74.3, 54.1
   * - top's own
     - 14.3
     - 13.8
     - 39.4, 25.6
     -
   * - writer
     - 140.2
     - 94.7
     - 204.8, 110.1
     - 351.8, 257.1

The allowance of 147 mW stays as it is. The 49 new gates would draw about
0.04 mW at the mean power of each level's present gates, which the
estimate leaves out. Group table banks 1 to 3 are never enabled in the
workload run, so the gates would remove their whole clock energy. Traffic
that looks up groups in those banks would lower the top's gain.

A real macro's clock energy falls with its enable, because its internal
clock runs only in enabled cycles. The gain measured with these views is
therefore larger than the gain on silicon, where the macro itself saves
part of what the gate saves here.

Cells by stage
--------------

The synthesized netlist is flat, and each cell is counted under the unit
that begins its name (``u_window.*`` and so on). Cells without a unit are
the level's own logic. The synthesis column counts the SRAMs and planes,
as the synthesis report and the run record Hold cells by cause do. Each
later column counts the COMPONENTS of that stage's DEF without fillers,
taps, SRAMs and planes. A cell that keeps its synthesis name is counted
under its unit, and the rest by the names that the flow gives them:

* repair logic, repair inverters and repair buffers by repair's names
  (``rebuffer<N>``, ``load_slew<N>``, ``max_length<N>``, ``wire<N>``,
  ``remap<N>``), split by cell,
* port buffers, clock tree buffers, hold cells and the top's scan output
  buffers (``scan_out<N>_buffer``), as in Power by kind,
* tie cells that the flow adds (two at the top, named after their flops).

The final DEF holds the same cells as the ECO stage's at both levels.

.. list-table:: Plane standard cells by stage, release 1.1 build
   :header-rows: 1

   * - origin
     - synthesis
     - placement
     - clock tree
     - route
     - ECO and final
   * - ``u_window``
     - 12,072
     - 11,977
     - 10,780
     - 10,760
     - 10,760
   * - ``u_reader``
     - 7,680
     - 7,306
     - 6,652
     - 6,612
     - 6,612
   * - ``u_writer``
     - 4,313
     - 4,275
     - 4,045
     - 4,038
     - 4,038
   * - plane's own logic
     - 2,836
     - 2,726
     - 2,496
     - 2,495
     - 2,495
   * - SRAMs
     - 11
     -
     -
     -
     -
   * - repair logic
     -
     - 430
     - 2,300
     - 2,424
     - 2,424
   * - repair inverters
     -
     - 950
     - 1,288
     - 1,361
     - 1,361
   * - repair buffers
     -
     - 1,186
     - 1,171
     - 1,176
     - 1,180
   * - port buffers
     -
     -
     - 411
     - 411
     - 411
   * - clock tree buffers
     -
     -
     - 395
     - 395
     - 395
   * - hold cells
     -
     -
     - 1,287
     - 1,947
     - 1,982
   * - total
     - 26,912
     - 28,850
     - 30,825
     - 31,619
     - 31,658

.. list-table:: Top standard cells by stage, release 1.1 build
   :header-rows: 1

   * - origin
     - synthesis
     - placement
     - clock tree
     - route
     - ECO and final
   * - ``u_reg_port``
     - 6,985
     - 6,725
     - 5,255
     - 5,246
     - 5,246
   * - ``u_segmenter``
     - 4,214
     - 4,197
     - 4,141
     - 4,141
     - 4,141
   * - ``u_group_lookup``
     - 2,549
     - 2,549
     - 2,525
     - 2,525
     - 2,525
   * - ``u_spray``
     - 2,485
     - 2,484
     - 2,419
     - 2,419
     - 2,419
   * - top's own logic
     - 1,871
     - 1,857
     - 1,746
     - 1,745
     - 1,745
   * - ``u_credit_decoder``
     - 280
     - 280
     - 264
     - 264
     - 264
   * - reset synchronizers
     - 19
     - 19
     - 19
     - 19
     - 19
   * - SRAMs and planes
     - 9
     -
     -
     -
     -
   * - repair logic
     -
     - 367
     - 1,786
     - 1,806
     - 1,806
   * - repair inverters
     -
     - 122
     - 3,524
     - 3,523
     - 3,527
   * - repair buffers
     -
     - 10,474
     - 7,473
     - 10,985
     - 10,985
   * - scan output buffers
     -
     - 7
     - 6
     - 6
     - 6
   * - port buffers
     -
     -
     - 1,261
     - 1,261
     - 1,261
   * - clock tree buffers
     -
     -
     - 539
     - 539
     - 539
   * - hold cells
     -
     -
     - 2,115
     - 2,183
     - 4,812
   * - tie cells of the flow
     -
     - 2
     - 2
     - 2
     - 2
   * - total
     - 18,412
     - 29,083
     - 33,075
     - 36,664
     - 39,297

The flops (6,822 in a plane, 6,195 at the top) and clock gates (275 and
48) come from synthesis and keep their count at every stage. Repair at
the clock tree stage took out about 3,000 of the top's buffers and put in
3,400 inverters, and repair on the global routes put 3,512 plain buffers
back.

The block's 165,929 standard cells are the final DEFs' COMPONENTS without
fillers and taps (313,464 in a plane, 1,371,530 at the top), the SRAMs
and the four planes, counted four times for the plane: 4 x 31,658 +
39,297. Neither DEF holds a spare or decap cell, by name or by cell. The
power tables give the same count, since the writer's kinds in Power by
kind hold 165,929 standard cells.

Plain buffers by net
--------------------

``make stage-cells`` traces each plain buffer up through buffers and
inverters to the first pin that is neither, and down the same way to the
pins it drives. Its class is the first that fits:

* corridor write buses, when the trace starts at a write-bus register
  (``u_spray.north_*``, ``u_spray.south_*``), whose pins are in the
  planes,
* the split of the write bus in the strip, when the buffer drives a D pin
  of those registers,
* plane output streams and plane status, when the trace starts at a plane
  output pin (``out_*`` and the rest),
* ingress, scan and other inputs of the level, when it starts at an input
  port,
* outputs of the level, other plane inputs and other nets, by the pins
  the buffer drives.

.. list-table:: Top plain buffers by the net they drive, release 1.1 build, power from the top's release run
   :header-rows: 1

   * - net class
     - placement
     - clock tree
     - route
     - ECO and final
     - final, mW
   * - write buses, corridor registers to plane pins
     - 3,401
     - 1,951
     - 3,958
     - 3,958
     - 2.901
   * - write buses, strip to corridor registers
     - 2,835
     - 2,634
     - 3,006
     - 3,006
     - 4.467
   * - plane output streams
     - 1,556
     - 1,322
     - 1,850
     - 1,850
     - 1.915
   * - plane status and scan out
     - 595
     - 341
     - 522
     - 522
     - 0.033
   * - ingress
     - 0
     - 0
     - 7
     - 7
     - 0.009
   * - scan
     - 503
     - 373
     - 402
     - 402
     - 0.010
   * - other top inputs and outputs
     - 34
     - 27
     - 32
     - 32
     - 0.042
   * - other plane inputs (destination mask, credits)
     - 758
     - 258
     - 541
     - 541
     - 0.129
   * - other
     - 799
     - 573
     - 673
     - 673
     - 0.162
   * - total
     - 10,481
     - 7,479
     - 10,991
     - 10,991
     - 9.669

The two write-bus classes hold 6,964 of the top's plain buffers and
7.4 mW. The routed repair on the corridor buses accounts for 2,007 of the
buffers that the route stage added. Counted from each write-bus register
to each plane pin, its own output inverter included, a bit passes:

.. list-table:: Repeaters on the corridor write buses, release 1.1 build
   :header-rows: 1

   * - plane
     - placement, mean and most
     - final, mean and most
   * - ``u_plane0``
     - 1.4, 4
     - 1.8, 5
   * - ``u_plane1``
     - 3.7, 7
     - 4.8, 8
   * - ``u_plane2``
     - 1.5, 4
     - 1.9, 5
   * - ``u_plane3``
     - 3.6, 7
     - 5.1, 10

The ten buffers of the run record Top placement (``south_data[394]`` to
plane 3) were on the first placement, before the write-bus registers were
fenced. Release 1.1's placement has at most seven repeaters on any bit,
and its routed top at most ten.

The plane's 1,180 plain buffers draw 0.5 mW, 827 of them on its inner
nets and 248 on its scan nets.

Hold cells by cause
-------------------

From the run record Hold cells by cause, release 1.1 tables (``make
hold-cells`` on a build of ``0cf1bd5`` beside the release build, with the
same final figures), chains / hold cells:

.. list-table::
   :header-rows: 1

   * - endpoint
     - plane
     - top
   * - scan SI
     - 475 / 560
     - 230 / 269
   * - functional D
     - 846 / 892
     - 2,422 / 4,401
   * - SRAM input
     - 420 / 528
     - 101 / 103
   * - output port
     - 0 / 0
     - 2 / 6
   * - plane input
     -
     - 33 / 33
   * - other
     - 2 / 2
     - 0 / 0
   * - total
     - 1,743 / 1,982
     - 2,788 / 4,812

.. list-table::
   :header-rows: 1

   * - clock paths part at
     - plane
     - top
   * - two or more levels up (clock spread)
     - 276 / 288
     - 1,610 / 1,990
   * - the root or the clock pin
     - 817 / 1,008
     - 5 / 15
   * - launch at an input port
     - 650 / 686
     - 1,135 / 2,763
   * - inside a plane
     -
     - 38 / 44

The writer's 12,740 hold cells draw 1.5 mW (0.7%), so they are a matter of
cells and area more than of power.

Candidates for recovery
-----------------------

* SRAM clock energy, 140.2 mW of the 204.8 mW that the writer draws.
  Gated SRAM clocks are estimated to save 94.7 mW with these views, 20.2
  mW in each plane and 13.8 mW at the top, and less on silicon.
* The top's plain buffers, 10,991 cells and 9.7 mW. The write bus is split
  in the strip toward both corridors from one register per bit
  (``u_group_lookup.i3_data`` and ``i3_bitmap``), which takes 3,006
  buffers and 4.5 mW. The run record Top placement, section Open, names a
  placement guide for these buffers or a copy of the register for each
  row, at each end of the logic lane. The copy is an RTL change. The
  corridor buses to the far planes (1 and 3) carry about five repeaters a
  bit, and the output streams hold 1,850 buffers, nearly all of them on
  planes 0 and 2, whose streams run through the column channel and a
  corridor.
* Hold cells at the top behind input ports (2,763), which follow the 0 ps
  minimum delay of the chip's budget on the inputs and stay while it
  does, and on paths whose clocks part two or more levels up (1,990),
  which follow the top's clock spread. In each plane 528 cells pad SRAM
  inputs, 2,112 in the block. These recover cells, not power.

The clock tree buffers (12.0 mW) and the flops (19.2 mW) come next in
power after the SRAMs. No cause to recover was looked for in them.

Not checked
-----------

* The gain of gated SRAM clocks is an estimate from the enable duties,
  not a run.
* Each plane counts with the plane's own workload run, as sign-off counts
  it, not with the activity of the four planes in the top's run.
* The activity comes from a run without cell delays (sign-off's note), so
  glitch power is left out, and the SRAM views are typical only.
* The net classes follow buffers and inverters only. A buffer on a net
  that logic splits further on is classed by the pins up to that logic.
* The hold causes were not counted again on this build.

Release 1.2
-----------

The figures after recovery follow from the release 1.2 build.

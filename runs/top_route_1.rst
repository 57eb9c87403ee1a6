Top route 1: plane trunk, channel blockages and the first routed top
===================================================================

The top went from its placement through the clock tree, repair at SS and
FF, global and detailed routing, fill and the GDS merge, on one frozen set
of plane views (LEF, SS, TT and FF Liberty and the GDS of the routed plane)
and 8 threads. The stages after placement take five to seven minutes.
Figures are at SS for setup and at both corners for hold, from the flow's
own reports on extracted wires unless a line says otherwise.

Clock tree
----------

The clock tree is built in two parts that meet only at the ``clk`` pin.

* The top's own clock net (5,784 sinks, 5 of them SRAMs, behind 44 clock
  gates) is built by the stock tree builder, with the four plane clock pins
  taken off the net first. The gated branches are then balanced with the rest
  (seven of the gates drive over 500 registers each), and the SRAMs are
  sinks of the register tree, as in the plane.
* The planes get a trunk of 11 ``BUFx12_ASAP7_75t_L``, fixed on the rows.
  It runs east along the die edge to the logic lane, up the lane to the row
  channel and east along it to a tap at (229.6, 195.5) um. The tap drives one buffer
  halfway to each column of planes, and each of these a buffer 3 um from
  each of its two plane pins, so the four branches are equal. The trunk's
  nets are given M6 and M7 and a rule of double width and spacing.
* The two parts are matched at SS on the mean register arrival. The plane's
  registers count with the view's insertion at the pin's slew, the midpoint
  of its early and late clock tree paths. The earlier part gets ``BUFx4``
  delay cells at its root until the means differ by less than one cell.

::

    FLOW levels before matching: top registers 450.3 ps, plane registers 505.4 ps
    FLOW levels after 2 delay buffers: top registers 500.1 ps, plane registers 504.6 ps
    FLOW clock levels final SS: top registers 485.7 to 514.5 ps (mean 497.0), planes 499.6 to 500.8 ps, spread 28.8 ps
    FLOW clock levels final FF: top registers 288.0 to 315.9 ps (mean 299.7), planes 310.0 to 310.8 ps, spread 27.9 ps

The spread is without derates. With them, the latest register at SS is
549 ps behind the ``clk`` pin (``u_spray.south_data[308]``), within the
600 ps bound. These are the last run's figures, and the runs before it
spread by 29 to 40 ps. The tree builder places each clock gate about 250 ps ahead
of its registers, so the gate enables lose that much. The north
write-bus gate missed setup by 97 ps after the tree, and repair closed it.

Congestion
----------

The first global route after the tree left 1,976 tracks of overflow in 701
gcells, almost all at the row channel's west mouth:

.. list-table::
   :header-rows: 1

   * - area (um)
     - direction
     - gcells
   * - strip gap beside the reassembly SRAM, x 60 to 80, y 180 to 220
     - vertical
     - 496
   * - over the reassembly SRAM, x 40 to 60, y 180 to 220
     - horizontal
     - 120
   * - plane corners in the corridors
     - both
     - 50

The placement's repair buffers had gathered in the empty rows of the
channel mouth (x 62 to 72, y 192 to 198). From there each drove an ingress
bit about 90 um up or down the 9 um gap, and the wires into them crossed the
SRAM on M6, its only free east-west layer:

::

    net13594  load_slew13594 (72.3, 193.3) -> rebuffer7786 (66.7, 104.0)
    net8412   rebuffer8412 (63.8, 194.4)   -> rebuffer15903 (61.2, 286.2)

The tree stage now puts hard placement blockages over the whole row channel
and over the gap beside the reassembly SRAM. The cells there move out
before the tree is built, and the trunk's cells are placed fixed. After
that every global route ended without overflow. Between 15 and 70 gcell
edges still exceed the capacity less the 25% adjustment, by 15 to 80 tracks
in all, and the router reports free tracks on every one of them.
The blockages are made soft again before the stage ends, since the channel's
taps and end caps stand under them and the placement check refuses that.

SRAM stack
----------

Detailed routing reached no violation after six passes, but three markers
stayed through every later pass and every reroute of their nets:

::

    violation type: Metal Spacing
      srcs: net:_2871_ inst:u_group_lookup.g_bank\[0\].u_bank.u_macro
      bbox = (21.7760, 153.5040) - (21.8000, 153.5520) on Layer M4

The four group-table banks are stacked edge to edge, and ``rd_out[0]`` of
each bank sits 48 nm above its lower edge, next to the M4 obstruction of the
bank below. The router counts these among the cells, but
sign-off's routing check allows no marker. With a gap of 0.54 um (two rows)
between the banks, in a scratch copy of the floorplan, the route came out
clean. The floorplan's stacking of the banks must leave that gap. Every run
below but the first was made with it.

Repairs
-------

* On global routes the repair buffered 10,615 nets that run over the planes
  against crosstalk (10,986 buffers), which no limit asks for.
  ``set_signoff_parts -noise_cures 0`` turns that off from the tree on.
* The port buffers are kept from repair by dont_touch, and hold repair then
  adds no buffer behind them. The ingress bits went from their port buffer
  straight into a register and missed hold by up to 25 ps at FF. The buffers
  are now free while hold is repaired.
* Global routes read hold about 70 ps worse than the extracted wires. Hold
  repair on them took 8,808 buffers, twelve of them on ``credit2_data[1]``,
  which then missed setup by 50 ps with 141 ps of hold slack left at FF.
  Global routes now get setup repair only.
* The top's rows are under a tenth full, and the repair stopped short at the
  default price of area, with ``INVx2`` on plane 0's output bus.
  ``set_opt_config -area_per_period 20`` took TNS from -2,089 to -529 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - markers
     - cells (hold buffers)
   * - committed floorplan, crosstalk buffers on (at detailed route)
     - -21.9
     - -2,277
     - +32.1 / +10.1
     - 3
     - not counted
   * - bank gap, crosstalk buffers off
     - -68.3
     - -3,414
     - +34.1 / +11.9
     - 0
     - 51,738 (20,734)
   * - no hold repair on global routes
     - -71.6
     - -2,089
     - +28.6 / +10.1
     - 0
     - 48,154 (17,150)
   * - area price 20
     - -59.0
     - -529
     - +28.6 / +11.3
     - 0
     - 48,105 (16,287)
   * - trunk nets renamed, 554 port buffers
     - -47.5
     - -97.2
     - +21.5 / +10.5
     - 0
     - 45,534 (16,415)

Cells exclude taps and fill, and include the 665 cells of the clock tree.
FF setup has at least 126 ps in every run.

Setup misses
------------

After the last run four endpoints miss at SS, all of them port crossings
whose length the floorplan sets:

::

    plane0_tready (in)            959.9
    u_plane0/out_tready          1145.5   required 1098.0, slack -47.5
    u_plane2/out_tready                   slack -42.7
    scan_en (in)                  632.1
    u_plane1/scan_en              999.6   required  995.1, slack -4.5
    u_plane3/scan_en                      slack -2.5

* ``out_tready`` of planes 0 and 2 sits 52 um from the plane's inner edge,
  so its port at the corridor end is about 295 um away, and the path takes
  about 185 ps against the 150 ps of the budget.
* ``scan_en`` enters at the south-west corner and reaches planes 1 and 3
  at their outer edge, over 500 um away, in 367 ps against 300.
* In the runs before, plane 0 and 2 output buses also missed by up to
  45 ps. They leave the plane with a 107 ps slew and take the column
  channel and the corridor, about 330 um. In the last run the worst of
  them met with 7.5 ps.

Sign-off
--------

``--only slack,electrical,clocks`` on the second run:

::

    FAIL  electrical   12 of 13 items passed, 912 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_rst_n, scan_in[40]
    FAIL  slack        40 of 42 items passed, 913 s
            fail setup/func/SS: -0.18432 ns (at least 0), plane2_tready to u_plane2/out_tready; 22 of 14996 endpoints miss, by 0.9908 ns in all
            fail setup/func/TT: -0.017792 ns (at least 0), plane2_tready to u_plane2/out_tready; 1 of 14996 endpoints miss, by 0.01779 ns in all
    PASS  clocks       16 of 16 items passed, 1580 s

Sign-off read the plane pins 105 ps early, because the trunk's nets were
named like their buffers. The parasitics reader took each node
``clk_trunk_1:40`` for a pin of the cell ``clk_trunk_1`` and left the nets
with no wire. The trunk's nets and the delay cells' nets now have names of
their own. The port check counts a scan input or a reset pin as logic, so a
port now needs a buffer unless it meets only buffers, inverters, ties,
macros and register D pins. The same groups on the last run:

::

    PASS  electrical   13 of 13 items passed, 839 s
    FAIL  slack        41 of 42 items passed, 840 s
            fail setup/func/SS: -0.060501 ns (at least 0), plane0_tready to u_plane0/out_tready; 2 of 14996 endpoints miss, by 0.1074 ns in all
    PASS  clocks       16 of 16 items passed, 1428 s
    figures: period_ns=0.94 setup_slack_ns=-0.060501 hold_slack_ns=0.010816

.. list-table:: Last run, sign-off figures
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - -60.5
     - +20.5
   * - TT
     - +83.8
     - +17.7
   * - FF
     - +163.5
     - +10.8

Sign-off reads the worst path 13 ps worse than the flow's final report,
and ``scan_en`` of planes 1 and 3 as met. Hold passed at every corner in
both runs. Its clock figures, which count the top's own registers alone,
are 498 ps of latency, 41 ps of skew, 27 ps of port skew and 39 ps of
clock slew at TT.

Open
----

* The floorplan must leave 0.54 um between the stacked group-table banks.
* ``reg_addr[1:0]`` drive nothing and read as unconstrained endpoints once
  their input delay counts from a register's clock pin. The tree stage
  leaves them out of its endpoint check and names them. The constraints
  should set no delay on them.
* The misses on ``out_tready`` of planes 0 and 2 and on ``scan_en`` of
  planes 1 and 3 need their pins or budgets moved, not repair.
* Hold took about 16,000 buffers. The worst ends before repair were the
  ingress inputs and scan paths between registers of different gated
  branches, where 5% derates on about 500 ps of unshared tree cost up to
  50 ps.
* The router writes every segment of the ruled clock nets, the trunk's and
  the tree's own, at the default width. Whether their wider spacing holds
  was not checked.
* The whole sign-off run of the top was not made. Layout, decks, power and
  the other groups are unchecked.

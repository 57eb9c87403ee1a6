Top route 5: the corridor registers' clock and the port skew
============================================================

The routed top of commit ``3653261`` failed one sign-off item: the credit
decoder's word registers at the east ends of the corridors took the clock
50.2 ps after the port registers' mean at SS (53.9 ps at FF), against
47 ps. These runs moved those registers, and every other top register in
the east halves of the corridors, off the tree builder's tree. All runs
used 8 threads. The plane under the top was the one of the hold work in
``runs/hold_cells.rst``.

Cause
-----

The top's registers sit in the west strip, the row channel and the two
corridors. The tree builder reached the corridors through branch points
that legalization pushed into the column channel between the planes, so a
branch to the south corridor ran up the channel to y = 122 um and back
down to y = 29 um. Its last net was 220 um long on M6 and M7, against about
130 um placed, and the routed branch took the clock 60 ps later than the
tree stage had estimated. The credit words at the corridor ends hung on
such branches in every earlier route, and whichever registers were left
on them were the latest of the top::

    PIN u_segmenter.oldest_id[7]$_SDFF_PP0_ 491.6 ps at the tree stage, 551.8 ps routed (SS, mean of early and late)
    clknet_10_0__f_clk {'M6': 49.8, 'M7': 170.5} total 220.6 um

A lead of 20 ps, with which the top had been matched ahead of the planes,
also counted against the port skew, since the planes' clock pins are port
registers of the top.

Runs
----

* Run 1: the credit words alone on a branch from the trunk's tap, east
  along the row channel and up and down the strip east of the planes. The
  branch read within 3 ps of its estimate once routed. With the trunk on
  BUFx12 and the lead of 20 ps, a top register stood 622.7 ps from the
  clock pin with the late derate, and the plane outputs missed setup by
  57.5 ps.
* Run 2: the trunk driven by BUFx16f, which brought the plane pins 40 ps
  earlier (259.7 ps to 219.4 ps at SS, early arrival). The flat timing gave
  setup +1.5 ps and hold +6.6 ps, but skew 102.1 ps at SS against 100 ps:
  the branch above was now the latest of the top.
* Run 3: leaves more than 25 ps late on global routes moved one level up,
  three rounds. One branch read 83 ps late on global routes, moved three
  times, and hold then missed by 160 ps. The run was stopped and the
  moves dropped.
* Run 4: every top register in the corridors east of the middle of the
  west planes (71 north, 88 south) taken off the clock net before the tree
  is built, and hung on seven corridor leaves fed from the tap through the
  column channel, each balanced on the top registers' mean with delay
  buffers. The tree builder's own tree shrank from about 480 ps to 337 ps,
  and the top was matched to the planes with no lead. Routed, the corridor
  leaves took the clock 41 to 60 ps later than their estimate, while the
  mean moved only 10 ps.
* Run 5: the corridor leaves balanced 40 ps ahead of the mean. The flat
  timing gave skew 84.2 ps at SS and 80.4 ps at FF and insertion 579.6 ps,
  but setup -3.0 ps on plane 2's ``out_tready`` path and -2.6 ps on a
  credit input, whose nine hold cells stood behind a capture clock 42 ps
  after the mean at FF. The credit words still stood 34.3 ps after the mean
  at SS, 45.8 ps at TT and 51.0 ps at FF: the long legs are mostly wire,
  which does not speed up at FF as the cells do.
* Release run (built from commit ``a32ee28``): the corridor leaves
  balanced 70 ps ahead of the mean, six leaves at 58 to 81 ps ahead on the
  estimate. Routed, the credit words stand 18 ps before the port
  registers' mean at SS and 16 ps after it at FF, within the 47 ps at every
  corner. The top's own tree then showed a branch of the same kind
  elsewhere: the spray's south data registers, behind the spray's south
  clock gate in the west half of the south corridor, took the clock 40 ps
  later than estimated (553.2 ps to 592.8 ps, late arrival at SS), spread
  over every level of the gated branch. Two of them are port registers at
  the ends of scan chains, 63.7 ps after the mean at SS and 51.3 ps at TT.
  The late-leaf move at the tree stage did not touch them, because it
  moves a leaf's parent only when that parent hangs on a buffer, and above
  these leaves stands the clock gate.

::

    FLOW corridor leaf clk_corridor_north_0 after 4 delay buffers: -81.2 ps from the mean
    FLOW corridor leaf clk_corridor_south_1 after 4 delay buffers: -62.5 ps from the mean
    FLOW clock levels final SS: top registers 448.3 to 556.2 ps (mean 500.2), planes 529.1 to 531.5 ps, spread 107.9 ps
    port_groups: SS over u_spray.south_data[101]$_DFF_P_/CLK +63.7 ps
    flat_timing: FAIL skew at SS is 115.1 ps, over 100.0

Port skew by group
------------------

Largest distance of each group from the port registers' mean, in ps, by
``make port-groups`` (a register's arrival is the mean of its early and
late arrival; a plane counts as its clock pin plus the view's insertion).

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - 3653261 SS
     - 3653261 TT
     - 3653261 FF
     - release SS
     - release TT
     - release FF
   * - ingress
     - 1,082
     - -14.9
     - -12.3
     - -10.9
     - +10.9
     - -9.3
     - -12.7
   * - plane stream (``cell_sent``)
     - 4
     - +45.8
     - +48.3
     - +49.1
     - +30.0
     - +25.1
     - +26.0
   * - credits
     - 68
     - +47.8
     - +49.6
     - +50.0
     - -43.8
     - -19.8
     - +25.5
   * - reset copies
     - 6
     - +45.7
     - +37.3
     - +40.0
     - -42.5
     - +24.9
     - +25.6
   * - scan
     - 10 to 11
     - +26.5
     - +23.4
     - +22.0
     - +63.7
     - +51.3
     - +44.5
   * - planes
     - 4
     - +26.3
     - +31.0
     - +34.5
     - +38.9
     - +37.2
     - +35.9
   * - register port (``reg_clk``)
     - 82
     - +6.2
     - +4.8
     - +3.9
     - -2.0
     - +2.0
     - +2.8

The script finds 1,174 or 1,175 port registers on ``clk``, where sign-off
counts 1,170. Its figures differ from sign-off's by a few ps either way:
47.8 ps against 50.2 ps at SS for the credit words of ``3653261``, 63.7 ps
against 53.4 ps for the spray's south registers of the release build. The
reasons were not looked into, so sign-off's figure is the one that counts.
In the top's sign-off of the release build only the port skew at SS
fails, on those two registers (53.4 ps); TT and FF pass.

Flat timing of the release build
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``3653261``
     - release
   * - setup at SS, ps
     - +3.1
     - +1.5
   * - hold at FF, ps
     - +9.5
     - +5.3
   * - insertion at SS, latest and earliest sink, ps
     - 578.9, 514.3 (SRAMs counted)
     - 592.7 (``u_spray.south_data[93]``), 477.6 (``u_credit_decoder.cr_dest_a[5]``)
   * - skew at SS and FF, ps
     - 64.7, 66.5
     - 115.1, 65.3

The skew at SS misses the 100 ps limit. Its two ends are the gated branch
above and a corridor leaf, which stands 15 ps earlier than the rest of
the top at SS since the corridor legs are mostly wire.

Not done
--------

* The skew across both levels (115.1 ps at SS) and the port skew of the
  spray's gated south registers stay open. The next step is a late-leaf
  move that also lifts the leaves below a clock gate, and a corridor aim
  split by corner, or the spray's south registers taken onto the corridor
  leaves with their clock gate.
* The 70 ps aim rests on the routing of run 5. The estimate at the tree
  stage still leaves out the coupling of the long M6 and M7 legs in the
  corridors, so a change of floorplan or of the corridor buses needs the
  aim measured again.

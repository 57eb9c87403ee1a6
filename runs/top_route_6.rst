Top route 6: clock gates, late branches on routed wires, and the flat skew
=========================================================================

Release 1.0's top left two clock items open: the port skew at SS (two of
the spray's south data registers 53.4 ps after the port registers' mean,
against 47 ps) and the skew across both levels (115.1 ps at SS against
100 ps in the flat timing). Both came from one gated branch: the spray's
south clock gate and its 630 registers in the west half of the south
corridor, which routing made about 30 ps later than the tree stage's
estimate. All runs used 8 threads and started from the top's synthesized
netlist; the plane views under each are named.

Cause
-----

Branch lateness by clock gate, from the release build's tree stage
(estimated wires) and its routed top (extracted wires), at SS, in ps after
the mean of the top's registers (``late`` is the mean of the gate's
registers, ``max`` the latest)::

    gate                          registers   tree stage late/max   routed late/max
    u_spray.u_south_gate              630        11.8 / 24.4          41.7 / 56.0
    u_spray.u_north_gate              630         7.9 / 25.1           5.1 / 24.9
    u_segmenter.u_skid_gate           537        -1.1 /  3.3          -4.5 /  3.2

The south gate stood at (57.9, 34.8) um, at the west end of its registers
(x from 52 to 92 um, median 76 um), beside its enable logic. Its leaf of
the main tree stood at x = 94 um, so the branch ran 36 um west to the
gate, then from two buffers beside the gate on legs of 55 and 76 um back
east to leaves at x = 94 um. The north gate's legs were 8, 3, 50 and 10 um.
Routing made each stage of the south path 2 to 10 ps slower than the
estimate; the long legs added up.

Runs
----

* Run 1 (plane views of a trial plane, run A of
  ``runs/plane_port_buffers.rst``): every clock gate moved to the median
  place of its registers before the tree (48 gates; the spray's south gate
  31 um east). The south gate's branch came out 32.2 ps late on average,
  38.3 ps at most, against 41.7 and 56.0. Sign-off's ``clocks`` group
  passed every port-skew item at SS, TT and FF. The flat timing gave skew
  103.3 ps at SS: the latest sink a south data register (578.6 ps), the
  earliest a credit word on a corridor leaf (475.3 ps).
* Run 2 (plane views of release 1.1's plane): run 1 with the corridor
  leaves aimed 60 ps ahead of the mean in place of 70. The flat skew fell
  to 70.9 ps at SS, but sign-off's port skew failed at FF: 45 of 1,169
  port registers over 47 ps, the worst a core reset copy 53.6 ps after
  the mean; as recorded in ``runs/top_route_5.rst``, less lead on the
  corridor leaves trades SS for FF. Its sign-off timing also missed setup
  on two paths by 12.0 and 4.2 ps, both behind cells that hold repair had
  added on global routes; the routed repair had stopped with the note that
  all its rounds were made. Dropped.
* Run 3 (release 1.1's plane views): run 1's flow again, with the 70 ps
  aim. The flow's final report met setup (+6.7 ps) and hold (+6.6 ps), but
  a different branch came out late: the segmenter's oldest-id registers,
  placed beside the trunk's tap at x = 230 um, stood 78 to 81 ps after the
  mean at SS (spread of the top's registers and the planes 129.7 ps),
  where the tree stage had them under 25 ps.
* Run 4 (release 1.1's plane views): run 3 with the late-branch move in
  the ECO stage. On the extracted wires, each branch more than 30 ps after
  the mean at SS moves one level up, its nets are routed again and
  extracted, and the move repeats, up to six times; then the repair, now
  with eight rounds a pass. Three rounds moved five families of the
  oldest-id leaves up a level each time (from 77.9 to 81.3 ps late to 42.7
  to 45.7 ps before the third move), a fourth moved a branch of two of
  them a fourth level up, and a fifth found no branch over 30 ps::

    FLOW clock levels before the ECO: top registers 465.5 to 595.2 ps (mean 513.7), spread 129.7 ps at SS
    FLOW late buffers moved on routed wires, round 1: 5
    FLOW late buffers moved on routed wires, round 4: 1
    FLOW late buffers moved on routed wires, round 5: 0
    FLOW clock levels after the ECO SS: top registers 466.1 to 535.8 ps (mean 513.6), planes 528.9 to 531.4 ps, spread 69.8 ps
    FLOW clock levels after the ECO FF: top registers 284.0 to 347.0 ps (mean 306.1), planes 328.8 to 330.8 ps, spread 62.9 ps
    FLOW timing final SS: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 31.0 ps
    FLOW timing final FF: setup WNS 133.3 ps, TNS 0.0 ps, hold WNS 6.6 ps

  The flat timing of run 4 passed: setup +9.0 ps at SS, hold +5.4 ps at
  FF, insertion 576.5 ps and skew 80.6 ps at SS (65.4 ps at FF). Sign-off's
  ``slack`` group on the top passed all 42 items. Run 4's flow is
  committed as ``0cf1bd5``, and the release build reproduced its final
  report to the tenth of a picosecond.

The ECO record (``eco_changes.txt``) of release 1.1 counts the cells that
the stage adds and sizes, and left the moved branches to the log. Since
commit ``6124dc0`` the stage also writes each branch whose clock input
ended on another net. Run again on release 1.1's routed database, it gave
a ``5_eco.odb``, DEF and SPEF equal to the release's byte for byte, so
the later stages were not redone, and these lines::

    ECO clock branches moved: 5
    ECO clock branch moved: clkbuf_8_0__f_clk from clknet_7_5_0_clk to clknet_4_2_0_clk
    ECO clock branch moved: clkbuf_8_1__f_clk from clknet_7_5_0_clk to clknet_4_2_0_clk
    ECO clock branch moved: clkbuf_8_2__f_clk from clknet_7_5_0_clk to clknet_4_2_0_clk
    ECO clock branch moved: clkbuf_8_3__f_clk from clknet_7_5_0_clk to clknet_4_2_0_clk
    ECO clock branch moved: clkbuf_9_0__f_clk from clknet_8_4_0_clk to clknet_4_2_0_clk

What was not tried: a branch of its own from the tap for registers that
placement puts beside it, and a clock wire estimate closer to the routed
wires at the tree stage. Both would find late branches before routing,
where the routed move finds them after.

Port skew by group
------------------

Largest distance of each group from the port registers' mean, in ps, by
``make port-groups`` (a register's arrival is the mean of its early and
late arrival; a plane counts as its clock pin plus the view's insertion).
Release 1.0's columns are those of ``runs/top_route_5.rst``; release
1.1's were read on the build of run 4 described above, whose final figures
the release build reproduced. Sign-off's own figures for release 1.1 are
39.8 ps at SS, 40.9 ps at TT and 46.6 ps at FF; the two measures differ by
up to 6 ps on the same registers, and sign-off's is the one that counts.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - 1.0 SS
     - 1.0 TT
     - 1.0 FF
     - 1.1 SS
     - 1.1 TT
     - 1.1 FF
   * - ingress
     - 1,082
     - +10.9
     - -9.3
     - -12.7
     - +16.9
     - -12.2
     - -13.3
   * - plane stream (``cell_sent``)
     - 4
     - +30.0
     - +25.1
     - +26.0
     - +26.1
     - +36.0
     - +40.4
   * - credits
     - 68
     - -43.8
     - -19.8
     - +25.5
     - -31.8
     - +14.9
     - +23.5
   * - reset copies
     - 6
     - -42.5
     - +24.9
     - +25.6
     - -41.7
     - +36.3
     - +40.6
   * - scan
     - 10
     - +63.7
     - +51.3
     - +44.5
     - +26.5
     - +20.0
     - +17.2
   * - planes
     - 4
     - +38.9
     - +37.2
     - +35.9
     - +23.4
     - +23.8
     - +24.1
   * - register port (``reg_clk``)
     - 82
     - -2.0
     - +2.0
     - +2.8
     - +1.9
     - +1.6
     - +2.3

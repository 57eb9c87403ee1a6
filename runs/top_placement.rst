Top placement: ready gates, write-bus registers and the plane insertion
=======================================================================

The top was placed on the same netlist and the same frozen plane views
(taken from the routed plane with its clock tree) before and after the
changes below, with 4 threads. Timing is at SS, before the top's own clock
tree.

Failing paths
-------------

The first placement missed setup on two crossings into the planes:

::

    plane1_tready (420 ps input) -> AND2 with output_rst_n[1] -> 2 x BUFx2 -> u_plane1/out_tready
        arrival 704.1, required 640.7, slack -63.4
    u_spray.south_data[394] -> 10 buffers -> u_plane3/wr_data[394]
        arrival 795.7, required 749.6, slack -46.1

Both capture clocks read ``clock network delay (ideal) -220.33`` at the
plane's clock pin.

The plane's clock insertion
---------------------------

The view's setup and hold arcs are written against the plane's clock pin,
so they already hold each plane register's own insertion (a setup arc of
-125 ps on ``cr_init`` is the register's setup less about 220 ps of tree).
The view also gives the insertion itself, 220.3 ps early and 252.0 ps late
at zero slew. Under ideal clocks the timer takes the earliest insertion back
out of every capture and the latest out of every launch, so the plane's
registers are timed as if they stood exactly where the top's do. The -220.33
is therefore no gain that the tree will give back. The tree balances the
top's registers to the planes' mean insertion, and the registers that launch
the write bus, like the reference of the port delays, are then clocked just
as much later.

What the ideal report leaves out is the spread between the mean and the
extremes, 15.8 ps on each side. We checked this on the first placement in a
scratch session:

.. list-table:: One placement, three clock models
   :header-rows: 1

   * - model
     - tready to plane 1 (ps)
     - write bus to plane 3 (ps)
     - WNS (ps)
   * - ideal, as the flow timed it
     - -63.4
     - -46.1
     - -63.4
   * - planes' clock pins -15.8 early, +15.8 late
     - -79.2
     - -61.9
     - -79.2
   * - trial tree from the stock tree builder, propagated
     - -248.3
     - -231.0
     - -280.4

The trial tree put the top's registers 661 ps behind the clock port and
the plane pins at 252, about 175 ps later than a tree balanced to the
planes' mean insertion, and both paths lost 185 ps. The ideal report is right only for a tree
balanced to the planes' mean insertion, and even then 15.8 ps too kind.
The place stage now sets the spread as early and late latency on the plane
clock pins, read from the view's clock tree paths, so every figure below is
the modelled one. The 5% derates on the unshared branches of the real tree
are still not counted, and may cost about another 12 ps on these crossings.

Causes
------

* The east gap was 3 um. With the 2 um halo and the 5 um least row width
  it held no row, so the reset gates of the plane 1 and 3 outputs went to
  the north corridor and the row channel. The AND gate for ``plane1_tready``
  stood at (387, 355), 95 um from its port and 76 um from the plane's pin.
* The write-bus registers are fed straight from ``i3_data`` and the placer
  pulled them up the strip toward it. ``south_data[394]`` stood at (66, 280),
  and its bit ran down the strip and back before it reached the south
  corridor, 260 ps after the clock.

Changes
-------

* The east gap is 8 um, which leaves a 6 um row beside planes 1 and 3. The
  die grows from 391.55 to 396.52 um wide.
* ``plane1_tready``, ``plane1_tvalid``, ``plane3_tready`` and
  ``plane3_tvalid`` are placed level with their plane's own pin.
* Each row's write-bus registers and their clock gate (632 cells) are fenced
  at the west end of their corridor, from 30 um into the strip to 25 um
  along the corridor.

::

    plane1_tready (in)            423.55
    _5904_/Y (AND2x2)             498.09
    u_plane1/out_tready           498.96   required 627.07, slack +128.1
    u_spray.south_data[394]/QN    104.32
    u_plane3/wr_data[394]         393.27   required 729.29, slack +336.0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS, modelled (ps)
     - -79.2 (-63.4 ideal)
     - -25.4
   * - TNS, modelled (ps)
     - -141.1 (-109.4 ideal)
     - -25.4
   * - hold WNS (ps)
     - -2.7
     - -3.0
   * - horizontal overflow, north corridor (gcells)
     - 3
     - 3
   * - horizontal overflow, south corridor (gcells)
     - 7
     - 10
   * - horizontal overflow, elsewhere (gcells)
     - 21
     - 207
   * - cells, utilization of the top's rows
     - 26,838, 9.3%
     - 26,359, 8.7%

The worst path is now plane 0's ``scan_out[4]`` to its port (-25.4 ps), a
func-mode output that carries nothing, through four BUFx2 stages of up to
174 ps across plane 0 on M7.

Open
----

* The corridor overflow is not cleared. The remaining gcells lie on the
  planes' outer edges where the column channel and the strip meet the
  corridors (x 68 to 70 and 233 to 234 um).
* The fence moved the congestion inside the strip. Each ``i3_data`` bit now
  splits toward both corridors, and its buffers sit in the strip gap and the
  row channel's mouth, so the bus crosses the reassembly SRAM at the row
  channel (x 50 to 60 um, y 180 to 210 um), where only M6 runs east-west.
  That is most of the 207 gcells. Fencing the registers in the strip's ends
  beyond the SRAMs instead gave 21 gcells in each corridor and a 1.3 ns
  detour on ``rst_n``, and fencing them 40 um into the strip gave 23 and 29,
  so neither was kept. The split should be held in the logic lane and leave
  the strip at its ends, for example by a placement guide for the buffers
  of these nets or by a copy of the ``i3_data`` register for each row, one
  at each end of the lane. The second is an RTL change in ``mcw_spray`` and
  has not been made.
* ``u_reg_port`` moved from the south corridor to the strip's south end.
* The plan's die width and east gap (3 um) no longer match the floorplan.
* Nothing after placement was run. Hold was not repaired beyond the
  placement step.

Hold cells by cause
===================

The routed levels of commit ``3653261`` held 6,786 hold cells in the plane
(of 36,442 standard cells, fillers and taps left out) and 11,354 at the top
(of 45,560), about 38,500 in the block. ``make hold-cells`` counts them on
each routed netlist: for every chain of hold cells it takes the worst hold
path at FF through the chain's endpoint, and sorts the chains by endpoint
and by where the launch and capture clock paths part in the tree.

Before
------

Commit ``3653261``, chains / hold cells.

.. list-table::
   :header-rows: 1

   * - endpoint
     - plane
     - top
   * - scan SI
     - 2,909 / 3,467
     - 2,552 / 3,971
   * - functional D
     - 931 / 2,957
     - 2,662 / 7,114
   * - SRAM input
     - 290 / 362
     - 160 / 245
   * - output port
     - 0 / 0
     - 20 / 20
   * - plane input
     - 
     - 2 / 4
   * - total
     - 4,130 / 6,786
     - 5,396 / 11,354

.. list-table::
   :header-rows: 1

   * - clock paths part at
     - plane
     - top
   * - the same leaf
     - 2 / 2
     - 0 / 0
   * - the same parent
     - 188 / 188
     - 177 / 177
   * - two or more levels up
     - 1,352 / 1,431
     - 4,009 / 7,226
   * - the root or the clock pin
     - 1,867 / 2,393
     - 3 / 3
   * - launch at an input port
     - 721 / 2,772
     - 1,185 / 3,924
   * - inside a plane
     - 
     - 22 / 24

Causes and fixes
----------------

* Input ports taken at 0 ps. ``wr_data`` alone took 2,056 of the plane's
  cells, and every plane input is driven by a top register across the
  corridor. The plane's inputs now take their earliest arrival from the
  flat timing of the routed top (fastest arrival at FF over the four
  planes, from the planes' mean register clock) less 15 ps, in the
  constraints' section Earliest inputs: 10 ps on ``wr_*``, up to 80 ps on
  ``dest_enable``. The top's own ingress (``s_axis_tdata`` alone took
  3,005 cells) keeps its 0 ps, which is the budget of the chip's packet
  processor, so those cells stay.
* Scan chains stitched before the tree. The chains followed the placement,
  so neighbours hung on different leaves: in the plane 4,251 of the
  6,822 links crossed leaves. After the tree each run of flops linked
  straight from QN to SI is stitched again in the order of its leaves,
  with both ends kept (``flow/scan_reorder.tcl``): 922 links then cross
  leaves in the plane, and 586 of 4,110 at the top.
* A 10 ps hold margin at the tree and on global routes. After the tree,
  2,277 of the plane's shift paths were under 10 ps of hold slack and only
  375 under 0 ps, so the margin padded about 1,900 paths that met hold. The
  margin is now 3 ps at every stage. The flat timing of ``3653261`` read
  hold 0.3 ps worse than the plane alone, and the ECO on extracted wires
  takes back what the estimates miss.
* Chains of buffers. Hold repair at the tree and on global routes may now
  take the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
  platform's cell choice bars; they are barred again for setup repair. The
  plane's tree stage took 1,254 of them.
* The top matched 20 ps ahead of the planes, which added that much to the
  hold of every path into a plane. The lead is now 0 (see
  ``runs/top_route_5.rst``).
* SRAM clock pins balanced with the flops. The SRAMs' view asks 50 ps of
  hold at every input, and they are derated 10% early, so their input
  paths need padding even at zero skew. This cause is not fixed: an early
  tree for the SRAMs would cost the same amount on the setup of their
  read data into the capture flops, which is the plane's tight macro path.

After
-----

Release run, chains / hold cells.

.. list-table::
   :header-rows: 1

   * - endpoint
     - plane
     - top
   * - scan SI
     - 476 / 564
     - 229 / 343
   * - functional D
     - 879 / 1,278
     - 2,607 / 4,720
   * - SRAM input
     - 426 / 516
     - 115 / 141
   * - output port
     - 0 / 0
     - 2 / 4
   * - plane input
     - 
     - 35 / 37
   * - total
     - 1,781 / 2,358
     - 3,000 / 5,264

The top's table also holds 12 chains (19 cells) in front of other pins,
which the script lists as other. By where the clock paths part, the
release build reads:

.. list-table::
   :header-rows: 1

   * - clock paths part at
     - plane
     - top
   * - the same leaf
     - 0 / 0
     - 1 / 1
   * - the same parent
     - 0 / 0
     - 0 / 0
   * - two or more levels up
     - 310 / 322
     - 1,902 / 2,915
   * - the root or the clock pin
     - 814 / 988
     - 3 / 17
   * - launch at an input port
     - 657 / 1,048
     - 1,034 / 2,213
   * - inside a plane
     - 
     - 60 / 118

Release 1.1 (``make hold-cells`` on a build of commit ``0cf1bd5`` made
beside the release build, from the same committed flow on 8 threads and
with the same final figures), chains / hold cells:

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
   * - two or more levels up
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

Against release 1.0, the plane's functional D cells fell from 1,278 to
892, and the top's from 4,720 to 4,401, while the top's cells behind input
ports rose from 2,213 to 2,763. The release's changes were the plane's 72
port buffers after hold repair and the top's narrower clock spread (69.8 ps
at SS in place of 107.9 ps, ``runs/top_route_6.rst``); which chains went
or came with which change was not traced.

In all, the block's hold cells fell from about 38,500 to 14,700 (4 x 2,358
+ 5,264), and its standard cells from about 191,300 to 167,900. What
remains, by cause:

* Plane inputs: 512 ``wr_data`` chains are still padded, about one cell
  each. Their earliest arrival is 10 ps after the planes' mean clock, and
  the capture registers' clock stands later than the mean.
* SRAM inputs in the plane rose from 362 to 516 cells. Why was not
  looked into.
* At the top, 2,213 cells sit behind input ports, which keep 0 ps, and
  2,915 on paths whose clocks part two or more levels up. The top's own
  clock spread (448 to 556 ps at SS, run record of top route 5) is the
  likely cause of the second group, not checked path by path.

Instance counts
---------------

Standard cells without fillers and taps, from each stage's DEF (synthesis
from its report), with the hold cells among them.

.. list-table::
   :header-rows: 1

   * - stage
     - plane, ``3653261``
     - plane, release 1.0
     - plane, release 1.1
     - top, ``3653261``
     - top, release 1.0
     - top, release 1.1
   * - synthesis
     - 26,912
     - 26,912
     - 26,912
     - 18,412
     - 18,412
     - 18,412
   * - placement
     - 28,851
     - 28,850
     - 28,850
     - 28,809
     - 29,266
     - 29,083
   * - clock tree
     - 34,596 (5,051 hold)
     - 30,753 (1,287 hold)
     - 30,825 (1,287 hold)
     - 36,970 (5,744 hold)
     - 34,539 (2,631 hold)
     - 33,075 (2,115 hold)
   * - route
     - 36,442 (6,786 hold)
     - 31,500 (1,950 hold)
     - 31,619 (1,947 hold)
     - 45,560 (11,354 hold)
     - 38,191 (3,205 hold)
     - 36,664 (2,183 hold)
   * - ECO
     - 
     - 31,914 (2,358 hold)
     - 31,658 (1,982 hold)
     - 
     - 40,250 (5,264 hold)
     - 39,297 (4,812 hold)

Release 1.1's plane adds 72 port buffers after hold repair at the tree
stage (``runs/plane_port_buffers.rst``); its four planes and top hold
165,929 standard cells and 12,740 hold cells, against 167,906 and 14,696
in release 1.0.

Before the ECO stage stood on its own, the route stage held the repair on
extracted wires, so its count for ``3653261`` is the routed one.

Not done
--------

* "Slack without" figures in the script's output subtract the chain's own
  cell delays from the path's slack. They ignore load and wire changes and
  the SS corner, so they overstate how many cells could go.
* The SRAM cause above was reasoned, not tried.

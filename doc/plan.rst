Plan
====

``mcw_top`` is the ingress multicast cell writer of one 400 GbE ingress
pipeline. It takes multicast packets as 512-bit AXI4-Stream beats, one
64-byte cell a beat, and stages the cells ahead of a four-plane cell fabric.
The top level cuts packets into cells, reads each packet's 64-bit destination
bitmap from the group table, numbers the cells and sprays them over the
planes by occupancy. Each plane is a copy of the hardened partition
``mcw_plane``, placed four times as ``u_plane0`` to ``u_plane3`` (the plane
number is the fabric plane).

A plane stores up to 256 cells with SEC-DED check bits and keeps the bitmaps
of its oldest cells in a release window. Whenever some of a window cell's
destinations hold credit, the cell goes out with that subset, those bitmap
bits and the spent credits clear, and the cell is freed once its bitmap is
empty. The reader corrects the cell and sends it as two 256-bit beats.

We close the block on ASAP7 at 940 ps (1.06 GHz) at SS, 0.63 V and 100 C,
with hold also at FF. The ingress takes one cell per cycle and each plane
sends one cell every two cycles. Port-level behaviour and the register map
are specified in Interface, and the neighbours' duties in Integration notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - ``mcw_segmenter``
     - ingress port, cell cutting, packet ids and the hold on live ids,
       length checks
   * - top
     - ``mcw_group_lookup``
     - 1,024-entry group table, destination bitmap per packet
   * - top
     - ``mcw_spray``
     - plane choice, sequence stamp, cell header, row write buses,
       reassembly state
   * - top
     - ``mcw_credit_decoder``
     - four credit return streams, registered beside the east edge and
       decoded per plane
   * - top
     - ``mcw_reg_port``
     - register port and its crossing into the core domain, counters, table
       access, destination mask, error injection
   * - plane
     - ``mcw_cell_writer``
     - SEC-DED encode, slot allocation, bank writes
   * - plane
     - ``mcw_release_window``
     - window entries, refills, per-destination credits, one-cycle pick
   * - plane
     - ``mcw_cell_reader``
     - cell read, correction, beats, output stream

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``mcw_sram_256x64``, ``mcw_sram_256x32``, ``mcw_sram_2048x39``,
``mcw_clock_gate`` (on ``ICGx1_ASAP7_75t_R``), ``mcw_sync`` and
``mcw_reset_sync``.

Plane ports
~~~~~~~~~~~

``mcw_plane`` is handed off and built on its own. Its ports and the rules
that the top keeps at them are listed below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low and synchronous. The credit counters and flags
       have no reset. ``out_tvalid`` is not forced low and falls only at the
       first edge of ``clk`` with ``rst_n`` low, so the top gates
       ``plane<p>_tvalid`` with its own copy of the reset
   * - ``wr_valid``
     - in
     - 1
     - write of one cell, high for one cycle and never in two consecutive
       cycles. The top counts the plane's cells (one up per write, one down
       per ``st_free``) and writes only while its count is below 256
   * - ``wr_data``, ``wr_bitmap``, ``wr_header``
     - in
     - 512, 64, 32
     - cell, destination bitmap and cell header (Interface, Cell header),
       taken in the cycle of ``wr_valid``
   * - ``wr_inject_valid``
     - in
     - 2
     - [0] flips codeword bit ``wr_inject_bit_a`` and [1] bit
       ``wr_inject_bit_b`` of the written cell, taken with ``wr_valid``
   * - ``wr_inject_bit_a``, ``wr_inject_bit_b``
     - in
     - 10, 10
     - codeword bit index as in ``ERROR_INJECT`` (Interface, Register port)
   * - ``cr_dest_a``, ``cr_count_a``
     - in
     - 6, 3
     - credit return, 0 to 6 credits. The top adds the two halves of a
       word that name one destination into this half
   * - ``cr_dest_b``, ``cr_count_b``
     - in
     - 6, 2
     - credit return, 0 to 3 credits. When both counts are nonzero,
       ``cr_dest_b`` differs from ``cr_dest_a``
   * - ``cr_init``
     - in
     - 1
     - one-cycle pulse that clears every credit counter and flag. A return
       on ``cr_*`` in the same cycle is lost
   * - ``dest_enable``
     - in
     - 64
     - destination enable mask, registered in the plane
   * - ``st_free``
     - out
     - 1
     - one pulse per freed slot
   * - ``st_ecc_corrected``, ``st_ecc_uncorrectable``
     - out
     - 1, 1
     - one pulse per send with a corrected word and no uncorrectable one,
       or with an uncorrectable word
   * - ``st_credit_overflow``
     - out
     - 2
     - number of halves (0 to 2) whose return saturated a counter
   * - ``st_drop``
     - out
     - 8
     - number of destination bits that the mask removed in one cycle (0 to
       128), two cycles after the removal
   * - ``st_stall``
     - out
     - 1
     - window full and no pick, a cycle late
   * - ``st_held``
     - out
     - 1
     - the plane holds a cell, up to two cycles late
   * - ``st_oldest_id``, ``st_oldest_valid``
     - out
     - 11, 1
     - packet id of the oldest cell in the window or reader, and whether
       there is one, up to two cycles late
   * - ``st_select``
     - in
     - 2
     - quarter of the oldest held cell's bitmap
   * - ``st_oldest_bits``
     - out
     - 16
     - the quarter that ``st_select`` chose in the previous cycle, 0 when
       the oldest held cell is not in the window
   * - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - out
     - 256, 97, 1, 1
     - output stream, as at ``plane<p>_t*``
   * - ``out_tready``
     - in
     - 1
     - ``plane<p>_tready``, taken without a register or reset gate
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also on every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - eight chains, stitched after placement. In the RTL ``scan_out`` is
       tied to 0

The plane registers ``cr_*``, so a return at its pins in cycle ``t`` allows
a pick in cycle ``t + 2`` at the earliest. The top registers each credit
word twice on its way to the pins.

Memories
--------

We place 49 SRAMs, 11 in each plane and 5 at the top. All are single-port.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - macro
     - count
     - footprint (um)
   * - plane
     - payload, one 64-bit word of the cell per bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42
   * - plane
     - check fields, eight 8-bit fields of the (72,64) code
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
   * - plane
     - destination bitmaps
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
   * - plane
     - cell headers
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
   * - top
     - group table, 256 groups a bank
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
   * - top
     - reassembly state (first sequence number, cell count, group)
     - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.6

The memory release withdrew the 256x128 macro that held the payload. We
rebank each plane's payload on eight ``fakeram_256x64``, one bank for each
64-bit SEC-DED word. A row still holds one cell, and a plane keeps 256
cells. The build's set-up makes a run-time copy of the ASAP7 platform
without the ``fakeram_256x128`` views, and any instance of that macro then
fails synthesis. A project check also confirms that no netlist or DEF names it.

The fakeram views are typical only (0.7 V, 25 C, 218 ps clock to output).
Timing figures on paths through a macro are therefore estimates, and
sign-off applies its derate for typical-only views to those paths.

Bank use
~~~~~~~~

A cell read has priority on the payload and check banks, and a write that
meets it goes in the next cycle, to all eleven banks together. A refill of
the bitmap and header banks yields to a write. The top writes a plane at
most once in any two consecutive cycles, and the plane picks at most once
in two cycles, so a write waits at most one cycle.

The header bank is read at refill time together with the bitmap bank. The
32-bit header then rides in the window entry and down the read pipeline.
The window needs the packet id, which only the header holds, so a refill has
to read the header bank in any case. Reading the header a second time with
the cell would put a write, a cell read and a refill on one single-port bank
within two cycles at full rate. With the header carried, a cell read gathers
576 bits from nine banks (eight payload and the check bank) into one
register with no extra stage, and the bitmap and header banks see only
writes and refills.

.. list-table:: Bank accesses in any two cycles at full rate
   :header-rows: 1

   * - banks
     - writes
     - cell reads
     - refills
     - cycles used
   * - payload (8) and check
     - 1
     - 1
     - 0
     - 2 of 2
   * - bitmap
     - 1
     - 0
     - 1
     - 2 of 2
   * - header
     - 1
     - 0
     - 1
     - 2 of 2

Pipelines and latency
---------------------

.. list-table::
   :header-rows: 1

   * - cycles
     - work
   * - I0, I1
     - ingress port register, cell cutting, group table address
   * - I2, I3
     - group table read, bitmap and plane choice
   * - I4, W0
     - row write bus register at the top, input register at the plane's pins
   * - W1
     - SEC-DED encode and bank write
   * - R0, R1, R2
     - pick, bank address, bank data gathered (576 bits)
   * - R3, R4, R5
     - syndrome, correction, output register with the first beat at the port

Release pick to the first beat at the plane output is 5 cycles. The bound
is 7, counted only over cycles in which ``out_tready`` is high, so we keep
two cycles in hand. A cell read takes the banks in the cycle after its pick,
always. A write that meets it waits one cycle in the plane's input register
and then writes every bank of the cell together. Writes to one plane are at
least two cycles apart, and so are reads, so a write never waits twice. The
first plan gave the write priority, but then each read that waited cost the
output a cycle for good, because picks are no faster than the output drains
(the workload's plane rate fell to 43.8 per 100 cycles against 50). An assertion in ``mcw_plane`` checks the bound. Because the pick is
internal, the testbench measures from a credit word at the ports and
subtracts the credit-to-pick latency given in Interface, Release and plane
outputs.

``out_tready`` enables the plane's output register directly. It is not
registered first, because a registered ready loses or repeats beats. Bank
data must be captured in the cycle after the read, so the reader counts the
cells in flight and picks only when each of them will have a place if the
ready falls. The stages after the capture can hold, and a skid of one
cell takes up the rest.

Release window
--------------

``WINDOW_DEPTH`` is 4, from the accepted range of 4 to 12 (see Instance
counts). Each entry holds a valid bit, the slot number (8), the header (32,
which contains the packet id) and the cell's remaining bitmap (64), in age
order. That is 105 flops an entry and 420 at depth 4.
Each plane keeps 64 credit counters of 8 bits and one credit flag per
destination in flops.

The pick takes one cycle:

* eligible bits are the entry's bitmap ANDed with the credit flags, for
  all entries at once,
* the oldest entry with any eligible bit wins,
* its eligible bits clear, and so do the flags of destinations whose last
  credit was spent.

The next flag value is prepared a cycle ahead (counter at least 2, or a
credit arriving). This holds only because picks are at least two cycles
apart, and it keeps the counter arithmetic out of the loop.

Slots come from a 256-bit free map. Cells waiting outside the window are
kept in arrival order in a 256-entry queue of slot numbers in flops. The
rules that keep admission safe:

* a refill read of the bitmap and header banks is issued whenever the valid
  entries plus the refills in flight are fewer than ``WINDOW_DEPTH`` and the
  queue is not empty,
* an arriving cell goes straight into the window only when the queue is
  empty and no refill is in flight,
* a slot returns to the free map only after the bank read of its final send
  has been issued, so a new write cannot overwrite a row still to be read.

A destination that never gets credit would fill the window and stop the
plane, and then every plane through the ingress. The 64-bit destination
enable mask removes such a destination from the window and from cells as
they enter it, and each plane counts the cycles in which its window is full
and no pick is made.

Packet ids and the oldest held cell
-----------------------------------

The segmenter holds a new packet while its 11-bit id would reuse the id of a
packet that still has a cell in some plane. With at most 2,048 live packets
of at most 256 cells, at most 524,288 (2^19) sequence numbers are live, half
of the 20-bit space, so sequence numbers do not alias.

Each plane reports ``st_held`` (it holds cells), ``st_oldest_id`` and
``st_oldest_valid``. A cell whose last send has been picked leaves the
window and frees its slot before its beats go out, and while the plane's
ready is low it can wait in the reader for any time. The oldest held cell
is therefore chosen among the oldest window entry and the up to six cells
in the reader (pick register, read, two capture places, correction stage
and output register). The choice compares sequence numbers. Held cells
span less than half of the 20-bit space, so the sign of the 20-bit
difference orders any two. Two register stages follow, which only delay
the report, and a late report names an older cell, which is safe. The
packet id of a cell waiting in the slot queue is not stored, so when a
plane holds cells but has none in its window or reader (for example while
a refill is in flight), ``st_oldest_valid`` is low. The top then holds every
new packet until that plane reports an id.

A cell waiting for a destination without credit keeps its id live, so
after 2,047 further packets the ingress stops, while the window may be far
from full. The top therefore counts the cycles in which a first beat waits
for its id (``ID_STALL_CYCLES``), and each plane returns its oldest cell's
remaining bitmap a quarter at a time (``st_select``, ``st_oldest_bits``) to
copies in the register port (``OLDEST_BITMAP``), so that software can find
the destination and clear it in ``DEST_ENABLE``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - core, enters at the die's south-west corner
     - 940 ps
     - 10 ns
   * - ``reg_clk``
     - register port, asynchronous to ``clk``
     - 8 ns
     - 10 ns

The modes are ``func`` and ``shift``. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both.

* ``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each has a
  ``mcw_reset_sync`` in its domain. Two flops with an asynchronous clear
  assert at once and release on the clock, and two plain flops follow, so
  that the reset reaches the logic only from a clock edge. The cleared pair
  falls at any point in the cycle, and a write enable and an address
  register that saw it fall on different sides of an edge would write a
  wrong table entry.
* All other flops take the last stage's output as a synchronous reset,
  because ASAP7 scan flops have no asynchronous reset. Clock-gate enables
  include the reset so that gated flops see it. The core synchronizer has
  six copies of its last stage: the top's logic, the planes, and one gate
  per plane output at the east edge.
* ``s_axis_tready``, the four ``plane<p>_tvalid`` and ``reg_ack`` are gated by
  those outputs, so they fall just after an edge, two edges after the reset
  input falls, and every reset path is timed as a synchronous one.
* The ingress keeps one bit without reset, set by a start-up register
  command, which says whether the packet source is inside a packet. After a
  core reset in mid-packet, the rest of that packet is discarded.
* A core reset alone keeps the group and reassembly tables and the credit
  path, which the fabric still counts. What each reset does at the ports is
  given in Interface, Resets.

The register port crosses into the core domain through ``mcw_sync`` on the
request and acknowledge, with address, write data and read data held stable
by the four-phase handshake. Only the handshake crosses, because every
register and table belongs to the core domain.

Scan
~~~~

All flops outside the reset synchronizers are mux-D scan flops, and all
clock gates have ``SE`` on ``scan_en``. Chains stay inside one level and one
clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
   * - 0 to 7
     - ``u_plane0``
   * - 8 to 15
     - ``u_plane1``
   * - 16 to 23
     - ``u_plane2``
   * - 24 to 31
     - ``u_plane3``
   * - 32 to 39
     - top, core domain
   * - 40
     - top, register domain

A plane's 8 chains were planned at about 6,400 flops, about 800 a chain.
As built they hold 6,822 flops, 853 or 852 a chain, and a load takes about
8.5 us at 100 MHz. At the top, chains 32 to 39 hold 763 or 764 flops and
chain 40, in the register domain, 85.

Floorplan
---------

::

           0         63.1            211.5     223.5         371.8   375.9 um
    378.0  +---------------------------------------------------------+
           |   north corridor, 34 um                                 |
           |   row write bus, plane 0 outputs, credit registers      |  plane 0 outputs
    342.9  +-----------+-----------------+-----+-----------------+---+
           |   west    |                 |     |                 |   |
           |   strip   |  u_plane0  R0   | col |  u_plane1  R0   |   |  plane 1 outputs
           |   ingress |                 | ch. |                 |   |
    194.4  |   pins    +--------o--------+     +--------o--------+   |
           | ###############################T      row channel       |
    183.6  | #         +--------o--------+     +--------o--------+   |
           | # two     |                 | col |                 |   |
           | # SRAM    |  u_plane2  MX   | ch. |  u_plane3  MX   |   |  plane 3 outputs
           | # columns |                 |     |                 |   |
     35.1  +-----------+-----------------+-----+-----------------+---+
           | # south corridor, 34 um                                 |
           | # row write bus, plane 2 outputs, register port, scan   |  plane 2 outputs
      0.0  X---------------------------------------------------------+

  X  clk entry at the corner     #  clock trunk     T  tap at the array centre
  o  plane clock pin, middle of the inner edge      um, not to scale

Edges:

* West: the ingress pins, against the packet processor.
* East: plane outputs and credit returns, toward the fabric SerDes. From
  north to south they come in the order plane 0 (at the north corridor),
  plane 1, plane 3, plane 2 (at the south corridor).
* South: the register port near the south-west corner, and the scan pins.
* The core clock enters at the south-west corner from the chip's clock tile.

ASAP7's M7 runs vertically, and M8 and M9 carry only power, so no top signal
can cross a plane east to west. All east-west buses therefore run in the
north and south corridors, which are part of the top's area. The column
channel and the row channel between planes are 12 um at most.

The west strip holds the ingress pins, the segmenter, group lookup and
spray, and two SRAM columns: the four group-table banks stacked (168 um) and
the 2048x39 (166.6 um). Their pin edges face a logic lane between them.
Write buses leave the strip's ends into the corridors. The credit decoder
sits at the east ends of the corridors.

Planes 0 and 1 are placed R0 and planes 2 and 3 MX, which puts the outer
edge of each plane on a corridor. Pin sides of the plane, as placed at R0:

* north (outer) edge: the write bus, decoded credits, destination mask,
  status, reset and scan, from and to the corridor,
* east edge: the output stream, which leaves planes 1 and 3 straight to the
  die edge, and planes 0 and 2 up or down the column channel into their
  corridor,
* south (inner) edge: the clock pin at its middle, facing the row channel,
* power: straps on M6 over the whole plane.

Inside the plane the macros stand on the west side, which has no signal
pins, with their pin edges (M4, on the macro's west side at R0) facing logic
lanes. The plane routes over the macros on M5 and M6, since they block M1
to M4. The read gather, correction and output registers lie east of the
macros toward the output pins, and the input register and window lie north,
near the write-bus pins. The first placement sets the exact arrangement.

Sizes and margins
-----------------

Each size below is derived from the memories, the port lists and the
targets. The figures listed under Estimates are set again from the first
synthesis and the first congestion map. Heights are whole rows of 0.27 um,
and x positions are snapped to the 0.054 um site grid.

Plane
~~~~~

* SRAM: ten 16.72 x 42 um macros (702.24 um2 each) and one 8.36 x 42 um
  (351.12 um2) give 7,374 um2.
* Flops: about 6,400, at 0.36 um2 as scan flops (``SDFHx1_ASAP7_75t_R`` is
  1.35 x 0.27 um), give 2,304 um2.
* Standard cells: the flops and about 1,300 um2 of other logic give about
  3,600 um2.
* At the starting utilization of 53%, (7,374 + 3,600) / 0.53 = 20,705 um2,
  a square of 143.9 um.

We take a core of 534 rows (144.18 um) by 144.0 um, 20,762 um2 and 52.9%.
The outline adds 2.16 um (8 rows) of core spacing on each side for the pins,
which gives 148.34 x 148.50 um (550 rows). Both row counts are even, so the
MX copies sit on the top's row grid.

Corridors and channels
~~~~~~~~~~~~~~~~~~~~~~

The widest cut is where the north corridor passes plane 1's west edge (and
the south corridor plane 3's, which carries the same set). Counted from the
port lists:

.. list-table::
   :header-rows: 1

   * - wires at the cut
     - count
   * - plane 1 write bus (``wr_valid``, ``wr_data``, ``wr_bitmap``,
       ``wr_header``, ``wr_inject_*``)
     - 631
   * - plane 0 output stream (``tdata``, ``tuser``, ``tlast``, ``tvalid``,
       ``tready``)
     - 356
   * - plane 1 destination mask (``dest_enable``)
     - 64
   * - plane 1 status (``st_*``)
     - 27
   * - plane 0 decoded credits (``cr_*``)
     - 18
   * - plane 1 reset and scan (``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - 18
   * - total
     - 1,114

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um (64.2 in all), and we
count about 33 of them as usable. The cut then needs 1,114 / 33 = 33.8 um.
We make each corridor 126 rows (34.02 um), which holds 1,123 tracks.

The row channel is 40 rows (10.8 um) and carries the clock branches. The
die keeps 1.08 um (4 rows) between core and die edge, so both plane rows
start on an even row of the top (130 and 720). The column channel is 12 um.
Its north half carries plane 0's 356 output wires on M3, M5 and M7, against
about 396 usable tracks (12 x 33), and M7 over the planes adds to that.

West strip
~~~~~~~~~~

* Between the corridors there are 2 x 148.5 + 10.8 = 307.8 um.
* One column of all five top macros would be 168 + 166.6 = 334.6 um, too
  tall. Two columns each fit with about 140 um to spare.
* Across the strip: 4 um from the core edge, the group-table column
  (16.72 um), a 16 um logic lane, the reassembly column (20.33 um) and 5 um
  to the plane array, 62.05 um in all.
* The strip then has 62.05 x 307.8 = 19,100 um2, of which 6,196 um2 is SRAM.

Die
~~~

* Width: 1.08 + 62.05 (strip) + 148.34 + 12 (column channel) + 148.34 + 3
  (east gap for the output pins and the ``tvalid`` reset gates) + 1.08 =
  375.9 um.
* Height: 4 + 126 + 550 + 40 + 550 + 126 + 4 rows = 1,400 rows = 378.0 um.
* The die is therefore about 376 x 378 um, 0.142 mm2.

As built at the first placement, the figures moved as follows, each for a
reason that a run showed.

* The plane's core is 148.93 x 149.04 um (552 rows, an even number), and
  its utilization at the floorplan is 53.0%, from the first synthesis of
  the plane with its scan flops. Its outline with the margins is 153.25 x
  153.36 um.
* The west strip is 68.05 um, with an 18 um logic lane and a 9 um gap to
  the planes. At 62 um the first top global route overflowed in 1,608
  gcells, most of them in the lane.
* The corridors are 128 rows (34.56 um).
* The east gap is 8 um. At 3 um the 2 um halo left no row beside planes 1
  and 3, and the ``tready`` reset gates were placed 95 um from their ports.
* The die is 396.52 x 388.80 um.

The plane's outline then grew to 156.114 x 156.060 um with its margins,
and the die to 402.246 x 394.200 um, the outlines that the locked limits
take as goals. Plane outlines in the routed top (lower-left corner, um):
``u_plane0`` (69.168, 202.512) R0, ``u_plane1`` (237.072, 202.512) R0,
``u_plane2`` (69.168, 35.676) MX, ``u_plane3`` (237.072, 35.676) MX.

Plane pins
~~~~~~~~~~

The outer edge carries 631 + 18 + 64 + 27 + 18 = 758 pins along 148 um, and
the east edge 356. Both fit with room to spare on alternate M3 or M5 tracks
(outer edge) and M4 or M6 tracks (east edge).

Port budgets
~~~~~~~~~~~~

Each crossing of the plane boundary is split from its own budget, not by a
fixed share. The table gives the functional mode at 940 ps with 28 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - crossing
     - available
     - top
     - plane
   * - ``s_axis_*`` in, ``s_axis_tready`` out (380 ps outside)
     - 940 - 380 - 28 = 532 ps
     - all, to the ingress register or from the reset gate
     -
   * - ``plane<p>_t*`` out (470 ps outside)
     - 940 - 470 - 28 = 442 ps
     - 286 ps, for up to 300 um of corridor
     - 156 ps, from a flop near the pin through a port buffer (output delay 756 ps)
   * - ``plane<p>_tready`` in (420 ps outside)
     - 940 - 420 - 28 = 492 ps
     - 180 ps of wire, to a pin at the outer end of the plane's east edge
     - 312 ps to the output and stage register selects (input delay 600 ps)
   * - ``credit<p>_*`` in (420 ps outside)
     - 492 ps
     - all, to a register beside the east edge
     -
   * - ``wr_*``, ``cr_*`` and ``dest_enable``, top flop to plane
     - 940 - 28 = 912 ps
     - 600 ps with the clock to output, for up to 300 um
     - 312 ps to the register at the pins (input delay 600 ps)
   * - ``rst_n`` of the plane
     - 912 ps
     - 360 ps from the top's copy of the last reset stage
     - 552 ps for the plane's fan-out and the credit refund
   * - ``scan_en`` of the plane
     - 912 ps
     - 400 ps from the top's buffer tree
     - 512 ps for the plane's fan-out tree
   * - register port
     - 4 ns each way on 8 ns
     - all
     -

The plane's ``st_*`` outputs also leave flops at the pins, under the same
output delay of 756 ps. The top's share includes the clock skew between its
flops and the plane's.
Early flat timing on the placed top checks plane 0's output and credit
paths, the longest of each.

Clock tree
----------

The clock enters at the south-west corner, runs up the west strip to the row
channel and east along it to a tap at the array centre (217.5, 189.0). The
tap branches equally to the four plane clock pins, about 86 um each (80 um
along the row channel and 5.4 um across). The trunk from the corner to the
tap is about 406 um. Top registers take branches balanced to the planes'
internal insertion.

* Insertion from the corner pin to any register is at most 600 ps.
* Skew across both levels is at most 100 ps.
* Rough split: 180 ps of top trunk and branch, and 250 ps inside a plane,
  430 ps in all, which leaves 170 ps of margin to the cap.

The four planes are one hardened block and their branches are equal in
length, so their insertion matches. With the tap at the centre, the
north-east plane is no farther from the corner than the others, about 490 um
of top wire before the plane's tree. The split is an estimate, to be set
from the first clock tree of each level.

As built, the trunk is driven by BUFx16f, which took 40 ps off the plane
pins' clock arrival against BUFx12. The planes stand about 530
ps from the corner pin at SS, about 270 ps of it inside
the plane. The top's own tree is built by the tree builder with a 60 ps
skew limit over the west strip, the row channel and the west halves of the
corridors, and is then matched to the planes with delay buffers at its
root, with no lead. Five edits go with the tree builder:

* the top's registers in the corridors east of the middle of the west
  planes leave the tree builder's net. They hang on seven corridor leaves,
  in groups of at most 40 registers and 70 um, fed from the trunk's tap up
  and down the column channel. Each leaf is delayed at its input to stand
  70 ps ahead of the mean on the estimate, because routing makes these
  long legs beside the corridor buses later than estimated (see the run
  record of top route 5);
* before the tree is built, each clock gate moves to the median place of
  its registers, so that its branch runs outward from the middle;
* a buffer whose leaves take the clock more than 25 ps after the mean moves
  one level up, and so does a single late leaf of a buffer that is not late
  on average, or a clock gate whose registers are late on average;
* the scan chains are stitched again in the order of their leaves;
* in the ECO stage, on the extracted wires, each branch more than 30 ps
  after the mean at SS moves one level up, up to six times, with its nets
  routed again (run record of top route 6).

The routed top of release 1.1 holds its registers at 466 to 536 ps at
SS. The flat timing reads 576.5 ps of insertion with the 5% late derate,
SRAMs included, and 80.6 ps of skew at SS (65.4 ps at FF). Release 1.0 had
read 115.1 ps at SS, over the 100 ps limit, from one gated branch of the
top's tree in the south corridor that routed 40 ps later than its estimate
(run records of top routes 5 and 6).

Power
-----

Planes use M1 to M6 with their power pins on M6. The top routes signals up
to M7, adds M7 straps for vias down to the plane pins, and runs an M8/M9
mesh over the whole die. The top is fed at bump pads 16 um wide on a 50 um
pitch per rail, modelled as source points on the M9 straps under each pad,
not at every strap. That is 7 to 8 pads each way per rail over the die.

Static IR drop is at most 3% per rail across both levels, and the drops of
the two levels add.

* Plane: 0.6% (3.8 mV of 0.63 V). The plane's drop from its M6 pins is
  expected near 0.3%, half of its share.
* Top: 2.4% (15.1 mV). At the expected 2.3 W/mm2 (about 0.33 W over the die)
  the top's drop is expected near 1.9%.
* Sum: 0.6 + 2.4 = 3.0%.

Each SRAM counts as 3 mW, 147 mW for all 49, which is about half of the
expected power. A plane's 11 macros draw 33 mW, 1.6 W/mm2 over its core.

As built, the M8 and M9 straps are 1.8 um wide on a 5.8 um pitch, just
under the width at which a via needs two cuts, and 1.1 um apart. Each
rail's bumps form eight columns, VDD a quarter pitch west of a 50 um grid
and VSS a quarter pitch east, so the rails alternate along each row. The
routed top of commit ``3653261`` reads 1.93% on VDD (at plane 3) and 2.04%
on VSS (at plane 0) at 354 mW. With straps of 1.6 um on an 8 um pitch
and seven VSS columns, VSS read 2.56% at a group-table SRAM in the west
strip.

SLVT cells are at most 28% of the instances at each level. At the planned
sizes that is 6,720 in a plane and 3,360 at the top. We use them only on
paths that miss without them, and expect those first in the release pick
and the ``out_tready`` enable tree.

Instance counts
---------------

The planned size is about 24,000 instances per plane, 12,000 of the top's
own and about 108,000 placed in all (4 x 24,000 + 12,000). The slot queue,
the ECC logic and hold buffers are only known after synthesis, and together
they may bring a plane to about 29,700 placed. ``WINDOW_DEPTH`` is therefore
set from the placed count after the clock tree and hold repair, to bring the
plane nearest 24,000. An entry costs about 360 instances (its 105 flops and
its share of the pick and mask logic), so four entries either way move a
plane by only about 1,440 instances, 6%. If depth 4 still overshoots, we
correct the planned size and cut no function.

The first synthesis (SS, LVT and RVT, 940 ps) counted 27,202 instances at
depth 8 and 23,732 at depth 4, of which the credit bank took about 4,500,
the slot queue about 4,000 and the reader with its ECC decoders about
4,600. The first placement at depth 4 held 24,858 cells before the clock
tree and hold repair, so every depth overshoots 24,000 and depth 4 lands
nearest. We set ``WINDOW_DEPTH`` to 4.

Routed, the plane of commit ``3653261`` held 36,442 standard cells, 6,786
of them hold cells, and the top 45,560 of its own, 11,354 of them hold
cells. Most of those hold cells had causes in the flow rather than in the
design: plane inputs taken at 0 ps though a top register drives each of
them across the corridor, scan chains stitched before the tree, a 10 ps
hold margin, chains of buffers where one delay cell serves, and the top
matched 20 ps ahead of the planes. With each fixed (run record Hold cells
by cause), release 1.1 holds 31,658 cells in a plane
(1,982 hold cells) and 39,297 at the top
(4,812). The planned size is corrected to about
32,000 instances per plane and 40,000 of the
top's own, about 168,000 placed in all. The rest of the excess
over the plan is in synthesis (26,912 cells in a plane, as above) and in
the repair buffers of placement. At the top it is the 512-bit ingress
pipeline registered seven times on its way to the two corridor buses, the
32 counters of the register port, the 1,260 port buffers, and the hold
cells on the ingress, whose 0 ps minimum delay is the chip's budget. No
function was cut.

Release 1.4 holds 31,485 cells in a plane and 41,788 at the top, 167,728
in all, with 420 spare cells in each plane and 652 at the top counted
apart. The plane's hold repair stops at its margin and four of its SRAM
clocks lead the registers, while the top pads hold 6 ps past zero on
routed wires to keep release 1.1's hold margin at FF. The target of
150,000 was not reached (run record Power and cells of release 1.2), and
the planned size stays at about 32,000 a plane and 40,000 of the top's
own.

Verification figures
--------------------

The top-level testbench is written from the specification. Its runs report
these figures, which sign-off holds against the specification's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - meaning
   * - ``ingress_rate_pct``
     - at least 100
     - cells accepted per 100 cycles with a beat offered every cycle and no
       plane stopped
   * - ``plane_rate_pct``
     - at least 50
     - cells sent per 100 cycles by the slowest backlogged plane with credits
       and ready
   * - ``pick_to_beat_cycles``
     - at most 7
     - worst measured pick to first beat
   * - ``capacity_cells``
     - 256
     - fewest cells any plane delivered after all planes were filled with
       outputs and credits stopped

The credit and release rules are model-checked in two small Murphi models
before their RTL: one of the messages (credit returns, sends, frees, credit
initialization) and one of the window, its refills and the read pipeline,
cycle by cycle. The findings of the review of this plan and the tests that
cover them are listed in Design review.

Estimates
---------

No synthesis, placement or route has been run yet. The figures below are
estimates and are set again from the runs named.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - set again from
   * - plane flops and standard-cell area
     - 6,400, 3,600 um2
     - the first synthesis
   * - plane core and outline
     - 144.0 x 144.18 um at 53%, 148.34 x 148.50 um
     - the first synthesis and plane floorplan
   * - ``WINDOW_DEPTH``
     - 4 (set)
     - the first synthesis and placement counts, and the workload's plane
       rate
   * - usable tracks per um, corridor width
     - 33, 34.02 um
     - the first congestion map (top global route with plane abstracts)
   * - west strip width
     - 62.05 um
     - the first top synthesis and congestion map
   * - die
     - 375.9 x 378.0 um
     - follows the three rows above
   * - port budget splits
     - as tabled
     - early flat timing on the placed top
   * - clock insertion split
     - 180 ps top, 250 ps plane
     - the first clock tree of each level
   * - IR drop
     - 0.3% plane, 1.9% top
     - the first IR check of each level
   * - SLVT share
     - at most 28%
     - the first placement of each level
   * - top chain lengths
     - not yet known
     - the first synthesis

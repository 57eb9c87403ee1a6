Integration notes
=================

The writer is delivered as ``mcw_top`` with four placed copies of the
hardened partition ``mcw_plane``. The chip instantiates two writers, one for
each 400 GbE ingress pipeline. These notes list what the chip and the
neighbours of one writer must do. Port timing and behaviour are given in
the Interface note.

Outlines, pins and scan chains are read from the routed build of commit
``3653261``, and the floorplan, pin and scan stitching scripts have not
changed since. Clock, IR drop, power and spare-cell figures come from
release 1.4's runs: both levels laid out with the flow of commit
``cc462e3`` and signed off at that commit.

Placement and edges
-------------------

The top's die is 402.246 x 394.200 um (0.159 mm2) and the plane's outline
156.114 x 156.060 um, each with its origin at the lower-left corner. The
top's core is inset 1.08 um from the die edge. The planes are placed as
below, planes 2 and 3 mirrored so that the outer edge of every plane faces
a corridor.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_plane0``
     - (69.168, 202.512)
     - R0
   * - ``u_plane1``
     - (237.072, 202.512)
     - R0
   * - ``u_plane2``
     - (69.168, 35.676)
     - MX
   * - ``u_plane3``
     - (237.072, 35.676)
     - MX

* The ingress from the packet processor enters on the west edge. The
  packet processor is the adjacent neighbour, and the ingress budget of
  380 ps (in and out) assumes it sits against that edge.
* Plane outputs and credit returns leave and enter on the east edge,
  toward the fabric SerDes. Their budgets (470 ps out, 420 ps in) assume
  the SerDes across the die. From north to south the pins come in the order
  of planes 0, 1, 3 and 2, following the corridors that the planes' outputs
  take. The credit returns of planes 0 and 1 enter at the north end of the
  edge and those of planes 2 and 3 at the south end, where the credit
  decoder sits.
* The register port is on the south edge near the south-west corner.
* ``clk`` enters at the south-west corner from the chip's clock tile.
* The scan pins of each plane's chains sit on the north or south edge
  beside that plane, and the top's chains start and end on the west
  edge.

.. list-table:: Top pins, 2,201 signal pins
   :header-rows: 1

   * - edge
     - pins by layer
     - ports and their span along the edge (um)
   * - west
     - 558 (316 on M4, 242 on M6)
     - ``clk`` at y = 2.1, ``scan_en`` at 7.1, ``rst_n`` at 9.4, chains 36
       to 39 at 15.1 to 35.6, ``s_axis_*`` at 113.2 to 282.8, chains 32 to
       35 at 358.6 to 392.1
   * - east
     - 1,492 (889 on M4, 603 on M6)
     - plane 0 with ``credit0_*`` and ``credit1_*`` at y = 358.6 to 379.9,
       plane 1 at 227.5 to 352.6, plane 3 at 41.7 to 166.8, plane 2 with
       ``credit2_*`` and ``credit3_*`` at 9.7 to 35.6
   * - south
     - 119 (52 on M5, 67 on M7)
     - register port with ``reg_clk``, ``reg_rst_n`` and chain 40 at x = 3.1
       to 61.1, chains 16 to 23 at 127.2 to 148.3, chains 24 to 31 at 295.2
       to 316.2
   * - north
     - 32 (8 on M5, 24 on M7)
     - chains 0 to 7 at x = 127.2 to 148.3, chains 8 to 15 at 295.2 to
       316.2
   * - supply
     - M9
     - ``VDD`` and ``VSS`` on the M9 straps over the whole die

.. list-table:: Plane pins as placed at R0, 1,133 signal pins
   :header-rows: 1

   * - edge
     - pins by layer
     - ports
   * - north (outer)
     - 758 on M5
     - ``wr_*`` (631), ``cr_*`` (18), ``dest_enable`` (64), ``st_select``
       and the ``st_*`` status outputs (45)
   * - east
     - 356 on M4
     - ``out_tdata``, ``out_tuser`` and ``out_tlast``, with ``out_tvalid``
       and ``out_tready`` 7 and 6 um from the north-east corner
   * - south (inner)
     - 19 on M5
     - ``clk`` at the middle (x = 78.1), with ``rst_n``, ``scan_en``,
       ``scan_in[7:0]`` and ``scan_out[7:0]`` within 20 um of it
   * - west
     - none
     - the SRAMs stand along this edge
   * - supply
     - M6
     - ``VDD`` and ``VSS`` on the M6 straps over the whole plane

The top routes signals on M2 to M7 and its clock on M4 to M7. M8 and M9
carry the power mesh only. The top's abstract blocks M1 to M9 over the
whole die. The chip routes nothing over the writer and reaches it only at
the edge pins and the bumps. The plane routes signals on M2 to M6 and
leaves M7 and above to the top, which crosses the planes on M7 and feeds
them from M7 straps.

Clocks and resets
-----------------

Core clock
~~~~~~~~~~

``clk`` is the 1.06 GHz core clock (940 ps at SS). It enters on M4 at the
west edge, 2.1 um above the south-west corner. A trunk of BUFx16f buffers
on double-width M6 and M7 wires runs east along the south edge to the
logic lane of the west strip, north up the lane to the row channel, and
east along the channel to a tap between the planes. The tap feeds four
equal branches to the plane clock pins and two branches, up and down the
column channel, to the top's registers in the east halves of the corridors,
among them the credit decoder at the corridor ends. The rest of the top's
registers, clock gates and SRAMs hang on a tree of their own from the pin,
built of BUFx16f and BUFx12 buffers, which is matched at SS to the mean
of the planes' registers with no lead (``flow/top/cts.tcl``). Inside a
plane, four of the eleven SRAMs take the clock 31 to 45 ps before the
plane's registers, and the others with them.

The flat timing of release 1.4's run gives the late arrival of ``clk`` at
every register and SRAM clock pin of both levels, with the 5% derate. The
specification holds insertion from the pin to at most 600 ps and skew to at
most 100 ps. Release 1.4 meets both at SS and at FF. The latest sink is a
register of the spray's south data path at the top, and the earliest a
plane's cell-bank SRAM, whose clock leads the plane's registers.

.. list-table:: Insertion from the ``clk`` pin, flat timing of release 1.4
   :header-rows: 1

   * - corner
     - latest sink
     - latest (ps)
     - earliest sink
     - earliest (ps)
     - skew (ps)
   * - SS
     - ``u_spray.south_data[226]``
     - 583.6
     - ``u_plane1/u_writer.g_cell_bank[7]`` SRAM
     - 498.4
     - 85.2
   * - FF
     - ``u_spray.south_data[226]``
     - 382.0
     - ``u_plane1/u_writer.g_cell_bank[7]`` SRAM
     - 307.3
     - 74.7

The port budgets count from the mean clock arrival of the top's port
registers, and the chip balances the writer at that mean. The chip's clock
must reach the ``clk`` pin earlier, by the mean, than it reaches the
neighbour registers that face the writer. Sign-off holds the port
registers within 5% of the period (47 ps) of the mean at each corner.

.. list-table:: Port registers, top's sign-off in release 1.4's run
   :header-rows: 1

   * - corner
     - mean arrival from the pin (ps)
     - farthest register from the mean (ps)
   * - SS
     - 524.4
     - 26.2 (a core reset copy, after the mean)
   * - TT
     - 410.9
     - 23.1 (the same register)
   * - FF
     - 346.3
     - 20.2 (the same register)

Register and shift clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` (125 MHz) is asynchronous to ``clk``, and the writer
synchronizes every crossing itself. ``reg_clk`` needs no balancing,
because the register port's budgets are half the period on each side. In
scan shift mode both clocks run at 100 MHz with ``scan_en`` high (see
Scan).

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously and
independently. Each is synchronized inside the writer, in its clock
domain. The clock of each domain must run while its reset is in effect,
because the flops outside the synchronizers take their reset
synchronously. What each reset does at the ports is given in the
Interface note, Resets, and summed up below.

.. list-table:: Each reset alone
   :header-rows: 1

   * -
     - core reset, ``rst_n``
     - register-port reset, ``reg_rst_n``
   * - in effect
     - from just after the second ``clk`` edge after the input falls (the
       third when it falls within a flop's setup time) to the fourth edge
       after it rises
     - the same, on ``reg_clk``
   * - cleared
     - queues, windows, free maps, pipelines, counters, the sequence number
       and the packet id. ``DEST_ENABLE`` returns to all ones and
       ``ERROR_INJECT`` to 0
     - the register port's handshake, which returns to idle
   * - kept
     - group and reassembly tables, the group staging register, credit
       counters and the ingress's in-packet bit
     - all of the core domain
   * - ports
     - ``s_axis_tready`` and the ``plane<p>_tvalid`` outputs low while in
       effect. Credit words are still accepted
     - ``reg_ack`` low while in effect
   * - register access
     - held, and served when the core reset ends
     - completed by the core if its request had reached it, a write then
       taking effect without ``reg_ack``
   * - traffic
     - cells in the planes and in flight are lost (see Cells cut by a reset)
     - not disturbed

When the two resets overlap, a write whose request the register-port reset
drops may be lost or may be carried out without ``reg_ack``, depending on
the ``clk`` edge at which the core sees the request fall. Software cannot
tell these cases apart at the port. It treats any access whose
``reg_ack`` it has not seen as undone (see Start-up).

Port budgets
------------

The table gives the delay outside the writer on each port, counted from the
mean clock arrival of the port registers. In func mode ``clk`` runs at
940 ps and ``reg_clk`` at 8 ns, and in shift mode both run at 10 ns. The
minimum delay outside is 0 ps on all ports. The budgets were closed with
28 ps of setup and 8 ps of hold uncertainty and with derates of 5% early
and late (10% on the SRAMs).

.. list-table:: Delay outside the writer (ps)
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func
     - shift
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - ``clk``
     - 380
     - 4,000
   * - ``s_axis_tready``
     - out
     - ``clk``
     - 380
     - 4,000
   * - ``plane<p>_tdata``, ``plane<p>_tuser``, ``plane<p>_tlast``,
       ``plane<p>_tvalid``
     - out
     - ``clk``
     - 470
     - 4,000
   * - ``plane<p>_tready``
     - in
     - ``clk``
     - 420
     - 4,000
   * - ``credit<p>_data``, ``credit<p>_valid``
     - in
     - ``clk``
     - 420
     - 4,000
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 4,000
     - 4,000
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 4,000
     - 4,000
   * - ``scan_en``
     - in
     - ``clk``
     - 100
     - held at 1
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``clk``
     - 200
     - 4,000
   * - ``scan_in[40]``, ``scan_out[40]``
     - in, out
     - ``reg_clk``
     - 4,000
     - 4,000

``rst_n`` and ``reg_rst_n`` carry no budget. The constraints bound only the
wire to their synchronizers, by one period of their clock, with no hold
check.

In the constraints of both levels all inputs, the clocks included, are
driven by a ``BUFx4_ASAP7_75t_R``, and all outputs carry a 5 fF load. A
weaker driver or a larger load at the chip comes out of the outside share
above. Each switching port meets a buffer beside its pin inside the
writer.

For chip timing we hand off ``mcw_top.func.sdc`` and ``mcw_top.shift.sdc``
(see Hand-off views), which hold these budgets, drivers and loads resolved
against the routed clock tree. The chip reads those, not the sources in
``constraints/``, which find their reference register only in a session
that holds the routed tree. Flat timing reads the top's constraints alone,
with the planes' netlists and SPEF under the plane instances. The plane's
mode constraints time a plane by itself, and its budgets are internal to
the writer (Plan, Port budgets).

Power
-----

The writer has one supply, ``VDD`` and ``VSS``, always on. The top's grid
ends in an M8 and M9 mesh over the whole die, with straps 1.8 um wide on a
5.8 um pitch, and its supply pins are the M9 straps. M7 straps cross the
planes and feed their M6 supply pins.

The chip feeds the M9 straps from bumps 16 um wide, 64 for each rail on a
50 um grid, with VDD and VSS alternating along each row. The IR figures
assume this map (``flow/top/power_sources.toml``), with each bump taken as
an ideal source on the straps of its rail beneath it. Another bump map
needs the IR check again.

.. list-table:: Bumps, from the block's origin
   :header-rows: 1

   * - rail
     - columns, x (um)
     - rows, y (um)
     - bumps
   * - ``VDD``
     - 12.5 + 50k, k = 0 to 7
     - 25 + 50k, k = 0 to 7
     - 64
   * - ``VSS``
     - 37.5 + 50k, k = 0 to 7
     - 25 + 50k, k = 0 to 7
     - 64

Static drop is held to 3% per rail across both levels, 0.6% in the plane
and 2.4% at the top. The two add, because the top's figure runs from the
bumps to its cells and the plane pins, and the plane's from those pins to
its cells. Sign-off computes power and drop at the typical corner, and the
percentages are of its 0.7 V supply. The budgets leave the chip no share of
the 3%. The package, the bumps and the chip's grid above the writer must
fit in what the measured drop leaves (last row).

.. list-table:: Static IR drop, sign-off runs of release 1.4
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - plane, from its M6 pins
     - 0.6%
     - 0.13%
     - 0.12%
   * - top, from the bumps
     - 2.4%
     - 1.34%
     - 1.41%
   * - left to the chip, 3% less both levels
     -
     - 1.53%
     - 1.47%

Power is taken from the testbench's workload run, with traffic at the full
ingress rate and ``clk`` at 940 ps, at the typical corner. The block's
power is what its instances draw, each SRAM at its own Liberty power. The
sign-off configuration adds 3 mW for each SRAM (``power.macro_mw``) to the
figure that it states and to the currents of the IR check, so the IR
figures above count each SRAM at its own power plus 3 mW.

.. list-table:: Power, sign-off runs of release 1.4
   :header-rows: 1

   * - level
     - drawn (mW)
     - as sign-off states it (mW)
   * - one plane, from the plane's sign-off
     - 20.6
     - 53.6 (11 SRAMs at 3 mW more)
   * - the top's own instances
     - 27.0
     -
   * - whole writer, each plane at the figure above
     - 109.6
     - 256.6 (49 SRAMs at 3 mW more)

Each SRAM takes its clock through a clock gate enabled by its access, and
the SRAM views charge their clock energy only on the edges that pass the
gate. A real macro's clock energy already falls with its enable, so the
gain that these views show from the gates is larger than the gain on
silicon, and both figures are estimates until the memory's own views
replace these.

Spare cells
-----------

Both levels carry spare cells for metal-only changes in the chip's ECO
flow. A cluster holds two scan flops (``SDFHx1_ASAP7_75t_L``), two
inverters (``INVx1_ASAP7_75t_R``), a NAND2, a NOR2, three AO22 as muxes
(``AO22x1_ASAP7_75t_R``), a buffer (``BUFx2_ASAP7_75t_R``) and a tie-high
and a tie-low cell. Every gate input is tied so that its stack is off, and
outputs are left open. The flops' clock pins hang on ``clk``, balanced with
the design's registers, and their data and scan inputs are tied low.
Instances are named ``spare_<row>_<column>_<kind><n>``, and the gates,
ties and tie nets are dont_touch.

.. list-table:: Spare cells of release 1.4
   :header-rows: 1

   * - level
     - clusters
     - spare flops
     - spare gates
     - ties
     - farthest flop from a spare flop, from a spare gate (um)
   * - plane
     - 35 on a 7 x 7 grid
     - 70
     - 280
     - 70
     - 22.5, 24.5
   * - top
     - 61 on a 13 x 13 grid
     - 42 (west strip only)
     - 488
     - 122
     - 372.4, 46.1

A change in metal reconnects a spare's inputs from its ties to the new
nets, and a spare flop's ``D`` (or ``SI`` for a scan-only change) the same
way. The spare flops are on the scan chains only as loads of ``clk``, not
as chain members, so a flop put to use must be added to a chain by the ECO
or left off scan and listed. The top's spare flops stand in the west strip
only, so the east ends of the corridors are about 370 um from one.

Scan
----

All flops outside the reset synchronizers are mux-D scan flops, and the
clock gates pass the clock while ``scan_en`` is high. In shift mode
``scan_en`` is high and both clocks run at 100 MHz. Chains stay inside one
level and one clock domain. Chain 40 shifts on ``reg_clk`` and the others
on ``clk``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops a chain
   * - 0 to 7
     - ``u_plane0``
     - ``clk``
     - 853 (0 to 5), 852 (6 and 7)
   * - 8 to 15
     - ``u_plane1``
     - ``clk``
     - 853 (8 to 13), 852 (14 and 15)
   * - 16 to 23
     - ``u_plane2``
     - ``clk``
     - 853 (16 to 21), 852 (22 and 23)
   * - 24 to 31
     - ``u_plane3``
     - ``clk``
     - 853 (24 to 29), 852 (30 and 31)
   * - 32 to 39
     - top, core domain
     - ``clk``
     - 764 (32 and 38), 763 (the others)
   * - 40
     - top, register domain
     - ``reg_clk``
     - 85

A plane holds 6,822 scan flops and the top 6,191, 33,479 in all. The
longest chain has 853 flops, and a load takes 853 shift cycles (8.53 us).
The chains of 853, 763 and 85 flops invert, and their ``scan_out`` returns
the complement of each bit shifted in. The chains of 852 and 764 flops do
not invert. The project's scan shift check in the sign-off run of commit
``3653261`` shifted a random pattern through all 41 chains of the routed
netlists.

``scan_en`` reaches the scan flops and clock gates of both levels through a
buffer tree in the top. The layout times it at the func period with 100 ps
outside the writer, which leaves the tree 300 ps to the plane pins. The
chip must therefore drive ``scan_en`` from a ``clk`` register beside the
pin. The mode constraints set it by case analysis instead (0 in func, 1 in
shift), and the timing views leave it free so that they hold both sets of
paths. In shift mode the scan ports have 4 ns outside the writer on each
side of the 10 ns cycle.

Start-up
--------

At power-up the tables, the credit counters and the ingress's in-packet
bit are undefined. Software brings the writer up in this order.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - when
   * - 1
     - assert ``rst_n`` and ``reg_rst_n``, then release them
     - with both clocks running. Each reset ends on the fourth edge of its
       clock after its release
   * - 2
     - write 1 to bit ``p`` of ``CREDIT_INIT`` (``0x0010``)
     - for each plane, as its fabric link starts (see Fabric link start)
   * - 3
     - write 1 to ``INGRESS_INIT`` (``0x0018``)
     - once, after the first core reset has ended and before the packet
       processor sends
   * - 4
     - write ``GROUP_LO`` then ``GROUP_HI`` (``0x4000 + 8g``,
       ``0x4004 + 8g``)
     - for each group in use, before its first packet
   * - 5
     - write ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI`` (``0x0008``,
       ``0x000C``)
     - only to leave destinations out, since both reset to all ones
   * - 6
     - raise ``plane<p>_tready`` and start the packet processor
     -

After a core reset alone, only ``DEST_ENABLE`` needs writing again (see
Destination enable mask). Steps 2 to 4 are not repeated, because the
tables, the credit counters and the in-packet bit are kept.

After a register-port reset, alone or overlapping a core reset, software
repeats any access whose ``reg_ack`` it has not seen, once both resets
have ended. A repeated ``CREDIT_INIT`` is safe, because the fabric starts
returning credits only after ``reg_ack``. A cut group write is repeated as
the pair, ``GROUP_LO`` then ``GROUP_HI``.

Fabric link start
-----------------

The credit counters of a plane are not cleared by a core reset, because the
fabric still counts the credits it has granted. They are undefined from
power-up. When the fabric link of plane ``p`` starts, software writes bit
``p`` of ``CREDIT_INIT``, and the fabric starts returning credits only after
the register port has acknowledged that write. A plane sends nothing to a
destination until it has received credit for it.

If a fabric link restarts while the chip keeps running, software issues the
command again once the fabric has cleared its own count for that link.
Cells that a plane picked before the command still leave after it. The
fabric takes them outside its new count and returns no credit for them, and
a core reset before they leave gives none back for them.

Cells cut by a reset
--------------------

A core reset drops ``plane<p>_tvalid`` two ``clk`` edges after ``rst_n``
falls (three when it falls close to an edge). A cell whose beat 0 was
transferred before the reset then never gets its beat 1 (the beat with
``tlast``). The fabric must discard a beat 0 that is followed by another
beat 0 instead of a beat 1. All cells held in the planes are lost in a core
reset, and the fabric recovers them by its own timeouts on the sequence
numbers. A plane gives back to its own counters the credit of every cell
that it had picked since its last ``CREDIT_INIT`` but whose beat 0 had not
been transferred. The fabric
must return the credit of a cut cell that it discards, as it does for a
delivered one, so that both counts stay in step. The fabric grants at most
255 credits per destination and plane, which is what a plane's counter
holds.

On the ingress side, a packet cut by a core reset is lost. The packet
processor is not reset with the writer and goes on with the packet once
``s_axis_tready`` rises again. The writer accepts and discards the rest of
that packet up to its ``tlast`` beat and counts the beats in
``DISCARDED_BEATS``. For this the writer keeps one bit through a core reset,
which is undefined from power-up, and software sets it with
``INGRESS_INIT`` (see Start-up).

Destination enable mask
-----------------------

A destination that never returns credit would fill a plane's release window
and stop that plane, and then every plane, through the ingress. A single
cell waiting for it also stops the ingress once the packet ids have wrapped,
with the window far from full. Software finds and removes such a
destination as follows.

* It watches ``STALL_CYCLES`` of each plane (``0x0218 + 0x20p``), which
  counts cycles with the window full and no pick, and ``ID_STALL_CYCLES``
  (``0x0110``), which counts cycles in which a first beat waits for its
  packet id.
* When either rises, it reads ``PLANE_STATUS`` (``0x021C + 0x20p``) and
  ``OLDEST_BITMAP_LO`` and ``OLDEST_BITMAP_HI`` (``0x0300 + 8p``) of each
  plane. The bits still set name the destinations that the plane's oldest
  held cell waits for.
* When a destination is known to be dead, it clears that bit in
  ``DEST_ENABLE``.

Within 4 cycles of ``reg_ack`` the bit is removed from the cells in the
windows, and from then on from each cell as it enters a window. Each
removed bit counts in the plane's ``DROPS``, and the other destinations
keep their rate. Setting the bit again takes effect for packets looked up
afterwards. A core reset returns ``DEST_ENABLE`` to all ones, so software
writes it again after a core reset, before traffic resumes.

A plane whose output stays stalled stops the ingress within 2,047 packets,
and only a core reset clears it, because ``DEST_ENABLE`` frees no picked
cell. ``ID_STALL_CYCLES`` then rises, and ``OLDEST_BITMAP`` reads 0 while
the plane's oldest held cell is on its way out.

Group and reassembly tables
---------------------------

Both tables keep their contents through a core reset and are undefined from
power-up. Software writes every group entry it uses before the first packet
of that group (``GROUP_LO`` then ``GROUP_HI``). The reassembly table is
read-only from the register port. The fabric side reads the sequence numbers
from the cell headers, and software may read an entry for diagnosis.

Table accesses share the tables with the packet stream. At full ingress
rate an access waits at most 16 cycles, after which the ingress is held for
one cycle, so the packet processor sees ``s_axis_tready`` low for one cycle
for each such access.

Hand-off views
--------------

``make views`` writes each level's views from its routed database into
``build/handoff/mcw_top`` and ``build/handoff/mcw_plane``, after building
both levels to GDS if needed. The chip needs both folders, because the
top's views hold the four planes as blocks. File names below are relative
to ``build/handoff``, with ``<level>`` standing for ``mcw_top`` or
``mcw_plane``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written
     - for
   * - layout
     - ``<level>/<level>.gds``
     - copy of the level's merged GDS (the top's holds the plane's)
     - chip assembly, DRC and LVS
   * - abstract
     - ``<level>/<level>.lef``
     - from the routed database, every routing layer in use blocked over
       the block
     - chip floorplan and routing
   * - timing views
     - ``<level>/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one corner loaded a session, on the extracted wires and propagated
       clocks, from the func constraints without their driving cells and
       with ``scan_en`` left open
     - chip timing at each corner, in both modes
   * - netlist
     - ``<level>/<level>.v``
     - copy of the routed netlist
     - gate-level simulation, equivalence and LVS at the chip
   * - wires
     - ``<level>/<level>.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - extraction of the routed database in each corner's session
     - flat timing across the writer and the chip
   * - constraints
     - ``<level>/<level>.func.sdc``, ``<level>.shift.sdc``
     - read with the mode set, on the SS wires and the routed clock tree,
       and written out resolved
     - chip timing of each mode, and the port budgets

Notes on using them:

* The SPEF of every corner is the same extraction. The ASAP7 platform
  has one extraction rules file (``rcx_patterns.rules``), so the three
  files carry the same total capacitance on every net (48.08 pF over
  38,235 nets in the plane, 253.25 pF over 48,213 nets at the top) and
  differ only in how a few nets' resistors and couplings are listed. Only
  the cells' delays change from corner to corner.
* The SRAMs have typical views only, at every corner. The constraints
  derate them by 10%, so every figure on a path through a macro is an
  estimate.
* The SRAMs have no layout. They stay black boxes in both GDS files, and
  the chip must merge the memory layouts in their place.
* The port budgets count from the register whose clock arrival is nearest
  the mean at SS. The written constraints name that register's clock pin
  (``-reference_pin``), so they hold only with the routed netlist of the
  same build.
* The top's netlist and SPEF stop at the plane pins. Flat timing reads the
  plane's netlist and SPEF under each of ``u_plane0`` to ``u_plane3``.
* Each timing view is written with ``scan_en`` free, so that it holds the
  shift paths as well as the func ones. The constraints of each mode set
  ``scan_en`` by case analysis.

``make views`` fails when a session fails, and it then checks every file
(``checks/check_views.py``): each must exist and be non-empty, the GDS must
hold the level's structure, every timing view must hold the level's cell
with exactly the signal pins of the abstract, each SPEF must name the level
and hold nets, and each mode's constraints must hold a clock, the mode's
value of ``scan_en`` and no ``source`` of another file.
``make test-views-check`` runs the check on a broken hand-off
(``tests/cases/handoff_bad``) and fails unless every fault is named.

On the build of commit ``3653261`` the plane's abstract and timing views
came out equal, byte for byte, to the ones that the top's flow reads. The
top's abstract and timing views load in the router with 2,201 signal pins
at every corner, but no step of the flow reads them back, and the check
does not compare the timing views with flat timing.

Not checked
-----------

Neither sign-off nor the project's checks cover the points below. The
chip checks them or carries the risk.

* The SRAMs have no layout and typical timing views only (see Hand-off
  views). DRC and LVS see only their LEF pins and obstructions, and slack
  through them, power and IR drop are estimates.
* The three corners' SPEF files are one extraction, because ASAP7 has one
  extraction rules file (see Hand-off views).
* No signal integrity analysis was run. Crosstalk is neither timed nor
  repaired.
* IR drop is static only, from ideal sources at the bumps. Dynamic drop,
  the package and current density are not checked.
* LVS is the sign-off command's trace alone, since ASAP7 has no LVS deck.
  The GDS's metal and vias are traced to the cells' pins, and no device is
  extracted. At the top the planes are traced to their pins, and their
  insides are checked in the plane's sign-off.
* DRC runs the flow's deck on a sample of 10 um windows (328 of 1,640 at
  the top and 52 of 256 in the plane in the sign-off run of commit
  ``3653261``). Markers of the rules that stock ASAP7 blocks also break are
  not counted.
* Antennas are not checked, because ASAP7 has no antenna rules.
* The double-width clock wires of the trunk and the corridor branches were
  held to the LEF's spacing, not to their own rule.
* Flat timing across both levels runs at SS and FF only. The top's
  sign-off times the planes by their timing views.
* Sign-off times ``scan_en`` only as the constant of each mode. Its timing
  at the func period comes from the layout's reports.
* Equivalence with the synthesized netlist is proved with ``scan_en`` low
  and without the ``scan_out`` ports.
* Gate-level simulation runs without cell delays. The power comes from
  that activity and leaves out glitches.
* The clock-domain crossings are checked by structure. The stability of
  the register port's data under its handshake is checked only by the
  testbench.

Interface
=========

``mcw_top`` takes multicast packets from the packet processor as 512-bit
AXI4-Stream beats, one 64-byte cell a beat, and hands each cell to one of
four fabric planes. Every plane stores up to 256 cells and sends each cell,
as two 256-bit beats, once for every subset of its destinations that holds
fabric credit. This note gives what is seen at the ports and registers, and
is the reference for the testbench.

All figures are in cycles of ``clk`` (940 ps) unless a register-port cycle
(``reg_clk``, 8 ns) is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - register-port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register-port reset, active low
   * - ``s_axis_tdata``
     - 512
     - in
     - clk
     - one cell, byte 0 in bits [7:0]
   * - ``s_axis_tuser``
     - 24
     - in
     - clk
     - [9:0] group, [23:10] packet length in bytes (first beat only)
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - 1, 1
     - in
     - clk
     - AXI4-Stream
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - AXI4-Stream
   * - ``plane<p>_tdata``
     - 256
     - out
     - clk
     - beat 0 carries cell bits [255:0], beat 1 bits [511:256]
   * - ``plane<p>_tuser``
     - 97
     - out
     - clk
     - [31:0] cell header, [95:32] destination subset, [96] uncorrectable
   * - ``plane<p>_tlast``, ``plane<p>_tvalid``
     - 1, 1
     - out
     - clk
     - AXI4-Stream, ``tlast`` on beat 1
   * - ``plane<p>_tready``
     - 1
     - in
     - clk
     - AXI4-Stream
   * - ``credit<p>_data``, ``credit<p>_valid``
     - 16, 1
     - in
     - clk
     - credit word for plane ``p``
   * - ``reg_req``, ``reg_we``
     - 1, 1
     - in
     - reg_clk
     - four-phase request, write when ``reg_we`` is high
   * - ``reg_addr``, ``reg_wdata``
     - 16, 32
     - in
     - reg_clk
     - byte address, write data
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - reg_clk
     - acknowledge, read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 41, 41
     - in, in, out
     -
     - scan shift enable and chains

``p`` is the fabric plane, 0 to 3. Both streams use the usual AXI4-Stream
rule: a beat is transferred at a rising edge of ``clk`` where ``tvalid`` and
``tready`` are both high. Once ``tvalid`` is high it stays high, with the
beat unchanged, until the beat is transferred (except during a core reset).

Ingress
-------

Each beat is one cell. The first beat of a packet carries its group (0 to
1,023) and its length ``L`` in bytes in ``s_axis_tuser``; ``tuser`` is
ignored on later beats. The beat with ``s_axis_tlast`` ends the packet.

At full rate the block accepts one beat in every cycle. ``s_axis_tready``
falls only for the reasons below, and the source may offer a beat in any
cycle.

* A core reset is in progress.
* No plane can take the next cell (every plane full, or the only planes with
  room were written in the previous cycle).
* The next packet would reuse a packet id that is still live (see Packet ids).
* A register access to the group table or the reassembly table has waited
  16 cycles. ``s_axis_tready`` is then low for one cycle so that the access
  finds a free table cycle.

Each packet gets a destination bitmap from the group table, ANDed with the
destination enable mask (``DEST_ENABLE``) as it stands when the first beat is
looked up. A packet whose bitmap is then zero is accepted and discarded, and
``DROPPED_PACKETS`` counts it. It takes no sequence numbers and writes no
reassembly entry.

Length check. A packet should have ``ceil(L/64)`` beats. The 14-bit field
holds ``L`` up to 16,383, and ``L = 0`` is out of range. A packet whose beat
count differs, or whose ``L`` is out of range, counts once in
``LENGTH_ERRORS`` and is otherwise handled by its beats. A packet has at
most 256 cells. Beats after the 256th are accepted and
discarded until ``tlast``, the 256th cell is marked as the last, and the
packet counts one length error.

Cell header
-----------

Every cell carries a 32-bit header in ``plane<p>_tuser[31:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - packet id
   * - [30:11]
     - sequence number
   * - [31]
     - last cell of its packet

The sequence number is global. It starts at 0 after a core reset and
increases by one for every cell written to a plane, in ingress order, so a
packet's cells have consecutive numbers. Packet ids start at 0 after a core
reset and increase by one for every packet, dropped packets included. Both
wrap.

Packet ids
----------

A packet id is live while any plane still holds a cell of that packet. A
cell whose last send has been picked is held until the beat with
``plane<p>_tlast`` of that send is transferred, although its slot is already
free. The block holds a new packet at the ingress while its id is still
live, so no two live packets share an id and the reassembly entry of a live
packet is never overwritten. The port may take up to two beats of a held
packet into its pipeline before ``s_axis_tready`` falls, and none of its
cells is written to a plane until the id is free. ``ID_STALL_CYCLES`` counts the cycles in which
the first beat of a packet waits for its id, and each plane's oldest held
cell can be read (``PLANE_STATUS`` and ``OLDEST_BITMAP``), so a cell that
waits for a destination without credit can be found and the destination
disabled. With at most 2,048 live packets of at most 256 cells, the 20-bit
sequence numbers never alias.

Plane choice
------------

Each cell goes to the least occupied plane that has room and was not written
in the previous cycle. Ties go round robin. The top counts each plane's cells
itself (one up per write, one down when the plane frees a slot), so it never
writes a full plane. A plane holds 256 cells. The cells of one packet can go
to different planes, and the fabric restores order by sequence number.

Release and plane outputs
-------------------------

A plane keeps its oldest cells in a release window of 4 entries and the rest
in arrival order. In a cycle in which a plane may send, it picks the oldest
window cell that has at least one destination with a credit flag set and
enabled in ``DEST_ENABLE``. The cell is sent with exactly that set of
destinations (its eligible subset) in ``plane<p>_tuser[95:32]``, those bits
are cleared from the cell, and one credit is spent for each. A cell whose
bitmap is empty is freed. A plane picks at most once in two cycles, so each
plane sends at most one cell every two cycles, which is also its full rate.

A destination receives the cells of one plane in the order in which they
entered that plane. No order holds between planes.

A cell is sent as two beats with the same ``tuser``. Beat 0 carries cell bits
[255:0] and beat 1 bits [511:256] with ``tlast``. The output follows
``plane<p>_tready`` beat by beat, and no beat is lost or repeated under any
pattern of ready.

Latency. From the cycle of a pick to the cycle in which the first beat is on
the plane's port is 5 cycles while the output holds no earlier beat, and at
most 7 counting only cycles in which ``plane<p>_tready`` is high. Picks are
internal, so they are measured from the credit ports: a credit word that
gives a destination its first credit, presented in cycle ``c``, lets the
plane pick in cycle ``c + 4`` at the earliest (the credit-to-pick latency
is 4). The first beat then appears in cycle ``c + 9`` when the plane has
nothing else to send and the output is ready.

Uncorrectable. The cell's eight 64-bit words are protected by SEC-DED (72,64)
codes. A single-bit error in a word is corrected on every read and counted in
``ECC_CORRECTED`` (once per send). A double-bit error in a word is detected,
the cell goes out as stored with ``tuser[96]`` high, and
``ECC_UNCORRECTABLE`` counts once per send.

Credits
-------

A credit word ``{dest_b[5:0], count_b[1:0], dest_a[5:0], count_a[1:0]}`` on
``credit<p>_data`` with ``credit<p>_valid`` high returns ``count_a`` credits
for ``dest_a`` and ``count_b`` for ``dest_b`` to plane ``p``. A count of 0
means no return in that half, and both halves may name the same destination.
Each plane keeps an 8-bit credit counter for every destination. A return adds
to it, and each send to the destination takes one. Both act in the same
cycle. A counter saturates at 255. A return whose credits do not all fit
(the counter and the returned credits together exceed 255) counts once in
``CREDIT_OVERFLOWS``. The two halves of one word count as one return when
they name the same destination, and as two otherwise. A counter that
reaches exactly 255 is not an overflow, and a return that saturates a
counter while a core reset is in progress is not counted, since the reset
clears ``CREDIT_OVERFLOWS`` too.

The credit counters are cleared (no credit) only by the credit-initialize
command, a write of ``CREDIT_INIT``. A core reset leaves them as they are, and
credit words are still accepted during a core reset. Their state is undefined
from power-up until the command. Software issues the command for a plane when
its fabric link starts, and the fabric starts returning credits after
``reg_ack`` has risen for that write. Credit words presented earlier may be
lost.

Destination enable mask
-----------------------

Clearing bit ``d`` of ``DEST_ENABLE`` removes destination ``d``. The bit is
then cleared from every cell in the planes' windows within 4 cycles and from
every cell as it enters a window, and each bit so cleared counts once in the
plane's ``DROPS``. A cell whose bitmap becomes empty this way is freed without
being sent. New packets are looked up with the new mask. Setting the bit
again affects only packets looked up afterwards. A cell that enters a window
after the bit is set again keeps the destination.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read
while ``reg_ack`` is high. The host then lowers ``reg_req``, and the block
lowers ``reg_ack`` at the first rising edge of ``reg_clk`` at which
``reg_req`` is low. The host keeps its inputs stable until ``reg_ack`` rises
and raises no new request until ``reg_ack`` has fallen. Every access is
acknowledged, within 40 ``reg_clk`` cycles when no table access waits, and
within 48 in any case. Accesses to unmapped addresses read 0 and ignore the
write. ``reg_addr[1:0]`` are ignored.

All registers and both tables belong to the core clock domain, so every
access needs the core. A write has taken effect when ``reg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4D435701``
     - block identifier
   * - ``0x0008``
     - ``DEST_ENABLE_LO``
     - RW
     - ``0xFFFFFFFF``
     - enable of destinations 31 to 0
   * - ``0x000C``
     - ``DEST_ENABLE_HI``
     - RW
     - ``0xFFFFFFFF``
     - enable of destinations 63 to 32
   * - ``0x0010``
     - ``CREDIT_INIT``
     - WO
     -
     - [3:0] one bit a plane: writing 1 clears that plane's credit counters,
       reads 0
   * - ``0x0014``
     - ``ERROR_INJECT``
     - RW
     - 0
     - [9:0] bit A, [19:10] bit B, [20] flip bit B too, [23:22] plane,
       [31] armed, other bits read 0
   * - ``0x0018``
     - ``INGRESS_INIT``
     - WO
     -
     - [0] writing 1 sets the ingress to between packets, reads 0
   * - ``0x0100``
     - ``INGRESS_CELLS``
     - RO
     - 0
     - beats accepted at the ingress
   * - ``0x0104``
     - ``INGRESS_PACKETS``
     - RO
     - 0
     - packets accepted (beats with ``tlast``)
   * - ``0x0108``
     - ``DROPPED_PACKETS``
     - RO
     - 0
     - packets whose bitmap was zero
   * - ``0x010C``
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - packets that failed the length check
   * - ``0x0110``
     - ``ID_STALL_CYCLES``
     - RO
     - 0
     - cycles in which a first beat waited for its packet id
   * - ``0x0114``
     - ``DISCARDED_BEATS``
     - RO
     - 0
     - beats of a packet cut by a core reset, discarded after it
   * - ``0x0200 + 0x20p``
     - ``CELLS_WRITTEN``
     - RO
     - 0
     - cells written to plane ``p``
   * - ``0x0204 + 0x20p``
     - ``CELLS_SENT``
     - RO
     - 0
     - sends by plane ``p`` (beats with ``tlast`` transferred)
   * - ``0x0208 + 0x20p``
     - ``ECC_CORRECTED``
     - RO
     - 0
     - sends with a corrected word and no uncorrectable one
   * - ``0x020C + 0x20p``
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - sends with an uncorrectable word
   * - ``0x0210 + 0x20p``
     - ``CREDIT_OVERFLOWS``
     - RO
     - 0
     - credit returns that saturated a counter
   * - ``0x0214 + 0x20p``
     - ``DROPS``
     - RO
     - 0
     - destination bits removed by ``DEST_ENABLE``
   * - ``0x0218 + 0x20p``
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with the window full and no pick
   * - ``0x021C + 0x20p``
     - ``PLANE_STATUS``
     - RO
     - 0
     - [8:0] cells held, [26:16] oldest packet id, [27] oldest id valid,
       [28] holding cells
   * - ``0x0300 + 8p``
     - ``OLDEST_BITMAP_LO``
     - RO
     - 0
     - destinations 31 to 0 still to be sent of plane ``p``'s oldest held cell
   * - ``0x0304 + 8p``
     - ``OLDEST_BITMAP_HI``
     - RO
     - 0
     - destinations 63 to 32 of the same
   * - ``0x4000 + 8g``
     - ``GROUP_LO``
     - RW
     - kept
     - group ``g`` (0 to 1,023), destinations 31 to 0
   * - ``0x4004 + 8g``
     - ``GROUP_HI``
     - RW
     - kept
     - group ``g``, destinations 63 to 32
   * - ``0x8000 + 8i``
     - ``REASSEMBLY_LO``
     - RO
     - kept
     - packet id ``i`` (0 to 2,047): [19:0] first sequence number,
       [28:20] cell count (1 to 256)
   * - ``0x8004 + 8i``
     - ``REASSEMBLY_HI``
     - RO
     - kept
     - packet id ``i``: [9:0] group

Counters are 32 bits and wrap. They are cleared by a core reset, and writes
to them are ignored. ``PLANE_STATUS`` shows the top's count of the plane's
cells and the plane's report of its oldest held packet. The oldest held
cell is the one that entered the plane first among the cells that it still
holds (see Packet ids). ``OLDEST_BITMAP`` gives that cell's destinations
that have not been sent yet. It reads 0 while the oldest cell's last send is
on its way out, while the plane holds no cell, and while the oldest id is
not valid. The plane status follows the plane within 12 cycles, and the two
halves of ``OLDEST_BITMAP`` may come from different cycles.

Group table writes are staged. A write of ``GROUP_LO`` holds the value in a
staging register, and a write of ``GROUP_HI`` writes the staged low half and
the written high half into entry ``g`` together. A write of ``GROUP_HI`` must
therefore follow the ``GROUP_LO`` of the same entry. The staged value is
kept through a core reset. A read of either half
reads the table. The group table and the reassembly table have no reset, and
their contents are undefined until written.

The reassembly entry of a packet is written when its last cell is written to
a plane, indexed by packet id. Its cell count is the number of cells written.

Error injection. A write of ``ERROR_INJECT`` with bit 31 set arms it. The
next cell written to the chosen plane is stored with codeword bit A flipped,
and bit B too when bit 20 is set, and bit 31 then clears. A codeword bit
index below 512 is the cell's data bit, and an index from 512 to 575 is check
bit ``i - 512``, of the check field of word ``(i - 512) / 8``. Indexes above
575 flip nothing. Two flipped bits in one 64-bit word (with its check field)
make an uncorrectable word, and in different words two corrected ones. If
B equals A, the bit is flipped once.

Collisions
----------

Where two requests meet on one resource, the outcome is as below.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register access to the group table and a lookup in the same cycle
     - The lookup goes first. The access waits for a cycle without a lookup,
       and after 16 cycles of waiting the ingress gives it one.
   * - register write of a group entry and packets in flight
     - A packet whose first beat is accepted after ``reg_ack`` rises is
       looked up with the new entry. For packets accepted earlier the order
       is free.
   * - register read of the reassembly table and a reassembly write
     - The write goes first, and the read waits as for the group table. The
       read returns the entry as written up to its cycle.
   * - ``DEST_ENABLE`` write and packets in flight
     - A packet whose first beat is accepted after ``reg_ack`` rises is
       judged by the new mask. Earlier packets: order free, but no cell in
       a window keeps a disabled bit more than 4 cycles after ``reg_ack``.
   * - credit return and a send to the same destination in one cycle
     - Both apply: the counter moves by the returned count less one.
   * - ``CREDIT_INIT`` and credit words
     - Words presented after ``reg_ack`` rises for the write are counted.
       Earlier words may be lost.
   * - ``ERROR_INJECT`` write and cells in flight
     - The flips go to the first cell written to the plane after the
       register is written. For cells accepted before ``reg_ack`` rises the
       order is free.
   * - bank write and a cell read in a plane
     - The read goes first, and the write waits exactly one cycle, with
       every bank of the cell written together. No port shows the wait.
   * - cell arriving at a plane and a refill of its window in flight
     - The arrival joins the queue behind the refilled cells, so arrival
       order is kept.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is synchronized in its
own domain and then passes two more flops, so that a reset both starts and
ends at an edge of that domain's clock. A reset takes effect just after the
second rising edge of the domain's clock after its input falls (the third
when the input falls within a flop's setup time before an edge), and the
logic is reset from the next edge on. Until then the domain runs on, so a
handshake output may still rise. It ends four edges after the input rises.

A core reset alone:

* clears every queue, window, free map, pipeline and counter, and returns
  ``DEST_ENABLE``, ``ERROR_INJECT``, the sequence number and the packet id to
  their reset values,
* keeps the group and reassembly tables and every credit counter, and keeps
  accepting credit words (the counters also take back the credit of cells
  picked but not yet begun, as below),
* drives ``s_axis_tready`` and every ``plane<p>_tvalid`` low from the
  moment it takes effect until it ends, so no ingress or plane beat is
  transferred while the logic behind the port is in reset,
* holds a register access until the core reset has ended, then completes it.

Ingress and plane beats transferred at the edges before the reset takes
effect are accepted. An ingress beat is then lost with the other cells in
flight, and a cell whose two beats were both transferred is delivered.

A cell whose beat 0 was sent before the reset loses its beat 1. The fabric
discards a beat 0 that is not followed by its beat 1 (see Integration).
Cells held in the planes are lost, and the top's cell counts restart at zero.
The reset gives back to the credit counters one credit per destination for
every cell that was picked after the plane's last ``CREDIT_INIT`` and had
not yet transferred its beat 0, in the same cycle as any credit word. A cell
whose beat 0 was transferred keeps its spent credit, and the fabric returns
it when it discards the cut cell.

A register-port reset alone returns the handshake to idle and drives
``reg_ack`` low from the moment it takes effect. An access whose request had
reached the core is completed by the core, and a write then takes effect.
Traffic is not disturbed. A new request may be raised in the first
``reg_clk`` cycle after the reset ends, and it is served normally.

When the two resets overlap, a register access whose request reaches the
core while the core reset is in effect is held, and the core serves it when
the core reset ends if the request is still up. A register-port reset that
drops the request first makes the core forget the access, so a write is
then never carried out and ``reg_ack`` does not rise for it, whichever reset
ends first. The request falls at the first ``reg_clk`` edge at
which the register-port logic is reset, and the core reads it through two
flops. A held request that falls before the third ``clk`` edge after
``rst_n`` rises is therefore lost (either way when it falls within a flop's
setup time before that edge). One that falls at that edge or later
finds the access started, and the write is carried out as for a
register-port reset alone, without ``reg_ack``. An access that was already
running when the core reset took effect may or may not have been carried
out.

After a core reset ends, the ingress may accept a beat from the next
``clk`` edge on (the fifth after ``rst_n`` rises), and a held register access
completes unless a register-port reset has dropped its request.

Packet cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet processor is not reset with the block, so after a core reset it
goes on with the packet that it was sending. The ingress therefore keeps one
bit through a core reset, which says whether the source is inside a packet.
It is set by every transferred beat without ``s_axis_tlast`` and cleared by
every transferred beat with it. When a core reset ends inside a packet, the
ingress accepts the rest of that packet up to and including its
``s_axis_tlast`` beat and discards it. Each such beat counts in
``DISCARDED_BEATS``, and in ``INGRESS_CELLS`` and ``INGRESS_PACKETS`` as
usual. A discarded beat takes no packet id, no lookup and no length check,
and the next beat starts a packet.

The bit is undefined from power-up until a write of 1 to ``INGRESS_INIT``
bit 0, which sets it to between packets. Software writes it once, after the
first core reset has ended and before the packet processor starts sending,
and never while a packet is being transferred.

Scan
----

In shift mode (``scan_en`` high, both clocks at 10 ns) the 41 chains shift
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 are the planes' chains
in plane order (``8p`` to ``8p + 7`` for plane ``p``), 32 to 39 the top's
core-domain chains and 40 the register-domain chain. The reset synchronizer
flops are not on any chain. In functional mode ``scan_en`` is low, and
``scan_out`` carries no meaning.

The SRAMs are clocked in every shift cycle and take whatever enable, write
enable, address and data the shifting flops present, so a scan test writes
the group table, the reassembly table and the cell banks at random. The
cell banks and the reassembly table hold nothing that outlives a core
reset. The group table does: software must write it again after a scan
test, as after power-up.

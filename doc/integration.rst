Integration notes
=================

The writer is delivered as ``mcw_top`` with four placed copies of the
hardened partition ``mcw_plane``. The chip instantiates two writers, one for
each 400 GbE ingress pipeline. These notes list what the neighbours of one
writer must do. Port timing and behaviour are given in the Interface note.

Placement and edges
-------------------

* The ingress from the packet processor enters on the west edge. The
  packet processor is the adjacent neighbour, and the ingress budget of
  380 ps (in and out) assumes it sits against that edge.
* Plane outputs and credit returns leave and enter on the east edge,
  toward the fabric SerDes. Their budgets (470 ps out, 420 ps in) assume
  the SerDes across the die. From north to south the pins come in the order
  of planes 0, 1, 3 and 2, following the corridors that the planes' outputs
  take.
* The register port is on the south edge near the south-west corner.
* ``clk`` enters at the south-west corner from the chip's clock tile. The
  insertion delay from that pin to any register is at most 600 ps, so the
  chip balances the writer against its neighbours at that figure.
* The writer uses M1 to M7 for signals. M8 and M9 carry power only, and the
  chip's bumps feed the M9 straps. The IR figures assume 16 um bumps on a
  50 um pitch per rail, in rows at y = 25 + 50k um, with VDD columns at
  x = 12.5 + 50k um and VSS columns at x = 37.5 + 50k um from the block's
  origin (``flow/top/power_sources.toml``). Another bump map needs the IR
  check again.

Clocks and resets
-----------------

* ``clk`` is the 1.06 GHz core clock. ``reg_clk`` (125 MHz) is asynchronous
  to it, and the writer synchronizes every crossing itself.
* ``rst_n`` and ``reg_rst_n`` may be asserted asynchronously and
  independently. Each is synchronized inside the writer.
* In scan shift mode both clocks run at 100 MHz with ``scan_en`` high. The 41
  chains are numbered as the Interface note gives them.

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

Cells cut by a reset
--------------------

A core reset drops ``plane<p>_tvalid`` two ``clk`` edges after ``rst_n``
falls (three when it falls close to an edge). A cell whose beat 0 was
transferred before the reset then never gets its beat 1 (the beat with
``tlast``). The fabric must discard a beat 0 that is followed by another
beat 0 instead of a beat 1. All cells held in the planes are lost in a core
reset, and the fabric recovers them by its own timeouts on the sequence
numbers. A plane gives back to its own counters the credit of every cell
that it had picked but whose beat 0 had not been transferred. The fabric
must return the credit of a cut cell that it discards, as it does for a
delivered one, so that both counts stay in step. The fabric grants at most
255 credits per destination and plane, which is what a plane's counter
holds.

On the ingress side, a packet cut by a core reset is lost. The packet
processor is not reset with the writer and goes on with the packet once
``s_axis_tready`` rises again. The writer accepts and discards the rest of
that packet up to its ``tlast`` beat and counts the beats in
``DISCARDED_BEATS``. For this the writer keeps one bit through a core reset,
which is undefined from power-up: software writes ``INGRESS_INIT`` once
after the first core reset and before the packet processor starts.

Destination enable mask
-----------------------

A destination that never returns credit would fill a plane's release window
and stop that plane, and then every plane, through the ingress. A single
cell waiting for it also stops the ingress once the packet ids have wrapped,
with the window far from full. Software watches ``STALL_CYCLES`` of each
plane and ``ID_STALL_CYCLES``, and reads the oldest held cell of each plane
(``PLANE_STATUS`` and ``OLDEST_BITMAP``) to find the destination. When a destination is known to be
dead, software clears its bit in ``DEST_ENABLE``. Its bits are then removed
from every held cell and from new packets, each removed bit counts in the
plane's ``DROPS``, and the other destinations keep their rate. Setting the
bit again takes effect for packets looked up afterwards. A core reset
returns ``DEST_ENABLE`` to all ones, so software writes it again after a
core reset, before traffic resumes.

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

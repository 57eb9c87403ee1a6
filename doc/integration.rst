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

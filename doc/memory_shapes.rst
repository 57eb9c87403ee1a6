Memory shapes
=============

A plane keeps each of its 256 cells in one row of eleven single-port
SRAMs, all taken from the fakeram set of the ASAP7 platform. Nine banks
hold the cell itself: eight payload banks of one 64-bit word each and a
check bank with the eight 8-bit SEC-DED fields of the (72,64) code.
Codeword bit 64k+b sits in bank k at bit b, with the check bank as bank 8
(``rtl/mcw_cell_writer.sv``). The bitmap bank and the header bank hold
what the release window reads at refill time. Every row is addressed by
the cell's slot number, so a plane stores exactly 256 cells. How writes,
cell reads and refills share the banks is given in Plan, Bank use.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - macro
     - count
     - bits a row
     - footprint (um)
     - area (um2)
   * - plane
     - payload
     - ``fakeram_256x64``
     - 8
     - 512
     - 16.72 x 42
     - 5,617.92
   * - plane
     - check fields
     - ``fakeram_256x64``
     - 1
     - 64
     - 16.72 x 42
     - 702.24
   * - plane
     - destination bitmaps
     - ``fakeram_256x64``
     - 1
     - 64
     - 16.72 x 42
     - 702.24
   * - plane
     - cell headers
     - ``fakeram7_256x32``
     - 1
     - 32
     - 8.36 x 42
     - 351.12
   * - top
     - group table
     - ``fakeram_256x64``
     - 4
     - 64
     - 16.72 x 42
     - 2,808.96
   * - top
     - reassembly state
     - ``fakeram7_2048x39``
     - 1
     - 39
     - 20.33 x 166.6
     - 3,386.98

A plane's eleven macros take 7,373.52 um2, which is 32% of its 23,033 um2
core as built. With the top's five, the writer carries 35,690 um2 of SRAM
(4 x 7,373.52 + 6,195.94).

The withdrawn macro
-------------------

The plan first put the payload on ``fakeram_256x128`` (16.72 x 84 um), four
macros a plane with two words each. The memory release withdrew that
macro, and we rebanked the payload on eight ``fakeram_256x64``, one for each
64-bit word. The area is the same (4 x 1,404.48 = 8 x 702.24 um2), the
depth is the same, and a row still holds one cell, so a slot number still
addresses one row of every bank. The number of macros, enables and pin
edges doubled, and the placement was laid out around them.

The build must never fall back on the withdrawn views. ``make platform``
runs ``flow/setup_platform.sh``, which copies the platform into
``build/platform/asap7`` and deletes every file named after
``fakeram_256x128`` (its LEF, its Liberty and its Verilog model). The script
stops if any such file is left, or if any file still defines the macro as a
LEF ``MACRO``, a Liberty ``cell`` or a Verilog ``module``. An instance of it
then fails synthesis and layout. The copy is made again whenever the script
or ``FLOW_HOME`` changes.

Shapes on the platform
----------------------

Every fakeram view gives the same clock-to-output (218 ps), setup time
(50 ps), leakage (128.9 uW) and clock energy, whatever its size. The views
therefore cannot favour one shape on timing or power, and the choice rests
on area, the pin edge and the number of macros. All pins sit on M4 along
one edge of the macro.

The payload needs 256 rows of 512 bits. The shapes that can hold it:

.. list-table::
   :header-rows: 1

   * - shape
     - macros
     - area (um2)
     - signal pins on the edge
     - why not
   * - ``fakeram_256x64`` (taken)
     - 8
     - 5,617.92
     - 139 on 42 um, 0.288 um apart
     -
   * - ``fakeram_256x128``
     - 4
     - 5,617.92
     - 267 on 84 um, 0.288 um apart
     - withdrawn
   * - ``fakeram7_256x256``
     - 2
     - 5,586.00
     - 523 on 84 um, 0.144 um apart
     - twice the pin density, and 512 data pins of one macro into one
       capture lane
   * - ``fakeram7_128x64``
     - 16
     - 5,778.43
     - 138 on 21.6 um, 0.144 um apart
     - twice the macros, a two-way select ahead of every captured word,
       and 2.9% more area
   * - ``fakeram7_64x256``
     - 8
     - 12,448.80
     - 521 on 46.8 um, 0.048 um apart
     - 2.2 times the area
   * - ``fakeram_512x8``
     - 64
     - 11,235.84
     - 28 on 42 um
     - 64 macros, half their depth unused

None of these was laid out. The reasons come from the views and the
plane's floorplan alone.

The smaller shapes (``fakeram_64x20``, ``_64x22``, ``_32x46``,
``fakeram7_64x21`` and the like) would need far more macros. The register
files hold at most 128 entries, so 256 cells would take two of each in
depth, and the models of the 128x64 and 64x64 ones name other ports than
their LEFs.

The check fields, bitmaps and headers fit ``fakeram_256x64`` and
``fakeram7_256x32`` exactly. ``fakeram7_256x34`` could hold a header with two
bits spare, at 375.06 um2 against 351.12, or the check fields as two
macros, 750.12 um2 against 702.24. The bitmap and the header are read
together, but no shape of 96 bits exists, and the 128-bit one that could
have held both is the withdrawn macro.

The row read
------------

A send reads a whole row in one cycle. The pick register
(``u_window.pick_read``) selects the cell's slot as the address of the nine
cell banks and enables them (R1), and in the next cycle their 576 data bits
land in one of the reader's two capture registers (``u_reader.g_capture``,
R2) with no logic in between. The payload and check banks stand in four
columns, three high, along the plane's south edge, with their pin edges
facing two 15.12 um logic lanes that hold the capture flops
(``flow/plane/macros.tcl``). The check bank sits in the middle of the first
lane's six macros.

Both steps are timed at SS with the 10% derate of a typical-only view,
which puts the macro's clock-to-output at 239.8 ps. The slacks below come
from a timing session on the routed plane of release 1.1's build, with the
extraction of its finish stage and the func constraints (the sign-off
report lists only the worst paths, none of which is a row read). Release
1.0's plane read +231.0 ps at ``addr_in``, +276.2 ps at ``ce_in`` and
+603.9 ps for the data.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - setup slack at SS
   * - address and enable (R1)
     - ``u_window.pick_read``
     - address and enable pins of the eight payload banks
     - +279.0 ps at ``addr_in``, +280.8 ps at ``ce_in``
   * - data (R2)
     - read data of the eight payload banks
     - ``u_reader.g_capture``
     - +603.5 ps

Area and power
--------------

The areas above are the LEF footprints times the counts. The power comes
from the plane's sign-off run of commit ``3653261``, whose power table
lists every macro at TT over the workload run in func mode:

.. list-table::
   :header-rows: 1

   * - banks
     - count
     - each (mW)
     - together (mW)
   * - payload
     - 8
     - 3.021 to 3.057
     - 24.26
   * - check fields
     - 1
     - 3.043
     - 3.04
   * - bitmaps
     - 1
     - 3.055
     - 3.06
   * - headers
     - 1
     - 3.010
     - 3.01
   * - plane
     - 11
     -
     - 33.37

Nearly all of it is the views' clock energy (2.87 mW a macro) and leakage
(0.129 mW). Switching at the macro pins adds 0.31 mW for all eleven. The
report's macro figure, 66.37 mW, is 33.0 mW above the table's sum, which
equals the 3 mW a macro that the plane's power settings assign, so we read
it as both counted together. Because the views charge each macro the same
clock energy, eight payload banks cost twice what four 256x128 macros
would have in this model. The real memory views will set these figures
again.

SRAM clock gates
----------------

Since release 1.2 each SRAM wrapper passes the clock to its macro through
a clock gate (``mcw_clock_gate``, an ICG cell) whose enable is the
wrapper's ``ce`` and whose test enable is ``scan_en``. The macro still
takes ``ce``. It sees a clock edge only in a cycle that reads or writes
it, and between accesses its read data holds the last word read. Every
consumer takes the data in the cycle after its own access, which
``make sram-idle-read`` checks with macro models that give unknown data
after every idle cycle (review rows R33 and R34). In shift mode the gates
are open, and the macros are written at random rows (R38 and the
Interface note, Scan).

The plane's flow moves each gate nearer the root, aiming for the macro
to take the clock 30 to 60 ps before the registers' mean at SS. An early
clock gives the bitmap bank's read into the window's drop counters more
time, and it saves the hold cells that the macros' 50 ps input hold
needs at their pins. A move is made only where the net that takes the
gate can be driven without shifting any other register by more than
3 ps. In release 1.4 four of the eleven macros lead, by 31 to 45 ps.
The other seven take the clock with the registers, and their paths are
repaired there.

The views charge a macro its clock energy on every edge that reaches its
``clk`` pin, so the gate removes it in idle cycles. In the workload run of
release 1.2's plane sign-off (commit ``6e2de05``):

.. list-table::
   :header-rows: 1

   * - banks
     - count
     - enable duty
     - each, release 1.1 (mW)
     - each, release 1.2 (mW)
   * - payload and check
     - 9
     - 0.390
     - 3.02 to 3.06
     - 1.27 to 1.29
   * - bitmaps and headers
     - 2
     - 0.212
     - 3.01 to 3.06
     - 0.745 to 0.748
   * - plane
     - 11
     -
     - 33.37 together
     - 12.99 together

A real macro's clock energy already falls with its enable, since an
unselected macro does not run its internal clock. The gain that these
views show is therefore larger than the gain on silicon, and the memory's
own views will set these figures again. The 3 mW a macro that the
sign-off configuration adds for the IR check does not change with the
gate.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it shows
     - limit
     - on record
     - run
     - release 1.1 run
   * - latency run (testbench ``latency``)
     - the row read fits the read pipeline
     - release pick to first beat at most 7 cycles
     - 5
     - bench of the plane's sign-off run, commit ``3653261``
     - 5, bench of the plane's sign-off run of release 1.1
   * - capacity run (testbench ``capacity``)
     - every row holds a cell
     - 256 cells per plane
     - 256
     - bench of the plane's sign-off run, commit ``3653261``
     - 256, the same run
   * - plane-rate run (testbench ``workload``)
     - the banks take a write and a read in every two cycles, with refills
     - 50 cells per 100 cycles
     - 50
     - bench of the plane's sign-off run, commit ``3653261``
     - 50, the same run
   * - withdrawn macro (``make check-macros``,
       ``checks/check_withdrawn_macro.sh``)
     - no instance of ``fakeram_256x128``
     - no netlist or DEF of any level names it
     - none of 5 files
     - own checks of ``make signoff``, commit ``3653261``
     - none of 5 files (the routed netlists and DEFs of both levels and the top's synthesized netlist), own checks of release 1.1

The withdrawn-macro check fails when it is given no file, a missing or
unreadable file, or a netlist that names the macro
(``tests/cases/withdrawn_macro.v``). ``make check-macros`` reads every
netlist and DEF of both levels, 16 files on the build of commit
``3653261``. The copies of the routed netlists among the hand-off views are
not read by it.

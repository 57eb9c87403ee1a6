SRAM clock gates
================

The SRAM views charge each macro its clock energy on every rising edge of
its clock pin, whatever its enable: 1.345 pJ an edge, 2.86 mW at the
940 ps clock. In release 1.1 the 49 macros drew 140.2 mW of clock energy,
68.5% of the 204.8 mW that the writer's instances draw in the workload
run (run record Power and cells of release 1.1). Their enables are low
most of the time:

.. list-table:: Enable duty of the SRAMs in the workload run (release 1.1)
   :header-rows: 1

   * - SRAMs
     - enable duty
   * - plane cell banks (9 a plane)
     - 0.390
   * - plane bitmap and header banks
     - 0.212
   * - top group table, bank 0
     - 0.084
   * - top group table, banks 1 to 3
     - 0.000
   * - top reassembly table
     - 0.083

The workload's groups all lie in the first quarter of the table, so banks
1 to 3 are never read there. Their gain depends on the workload.

Fix
---

Commit ``dd9c7c6`` puts a clock gate (``mcw_clock_gate``) in each SRAM
wrapper. Its enable is the wrapper's ``ce`` and its test enable
``scan_en``; the macro takes the gated clock and still takes ``ce``. The
macro then sees a clock edge only in a cycle that accesses it, and its
read data holds its last value in place of going unknown.

A real macro's clock energy already falls with its enable, since an
unselected macro does not run its internal clock. The gain measured with
these views is therefore larger than the gain on silicon, where the
gates save mainly the clock pin's own load and the macro's input stage.

Power
-----

Measured by sign-off's power check on the build of ``dd9c7c6`` (plane and
top rebuilt from RTL, 8 threads), ``signoff run --only
power,ir,slack,clocks,electrical``, split by ``make power-split``:

.. list-table:: Workload power in mW, TT
   :header-rows: 1

   * - 
     - release 1.1
     - gated SRAM clocks
   * - plane, drawn by its instances
     - 41.3
     - 20.5
   * - plane SRAMs
     - 33.4
     - 12.7
   * - plane, as sign-off states it (11 x 3 mW allowance added)
     - 74.3
     - 53.5
   * - top's own instances
     - 39.4
     - 26.0
   * - top's SRAMs
     - 15.0
     - 1.1
   * - writer, drawn by its instances
     - 204.8
     - 108.1
   * - writer, as sign-off states it (49 x 3 mW allowance added)
     - 351.8
     - 255.1

The partial run of the top does not add the planes' power to its own
figure (40.9 mW for the top's instances and its five allowances), so the
writer's figure in the last row is that sum with four times the plane's
run. ``make power-split`` checks that sum and fails on the partial run, as
it should. The saving is 96.7 mW drawn, against 94.7 mW estimated from the
enable duties: the gates themselves draw 0.2 mW a plane, and the
re-synthesized and re-placed design moved the rest by a little.

Timing
------

The tree builder balanced each gated macro clock with the registers, so
the macros took the clock where they had before. Their read paths are
long (240 ps from clock to data at SS), and in the plane's sign-off slack
check the bitmap bank's read into ``u_window.insert_drops`` bound setup at
SS at +2.2 ps, against the ready path's +1.1 ps in release 1.1. The
macros' inputs, on the other side, hold 50 ps past the clock in their
views, which took most of the plane's hold cells at SRAM pins.

Commit ``d170775`` moves each plane SRAM gate up the tree, a level at a
time, until the macro takes the clock at least 30 ps before the registers'
mean at SS (``flow/plane/sram_clocks.tcl``). Addresses, enables and data
into the macros have over 250 ps to spare at SS, and the gate's enable
over 96 ps (review row R40). On the same placement:

.. list-table:: Plane, port report of the routed plane (one corner a session)
   :header-rows: 1

   * - 
     - gates balanced by the tree
     - gates 30 ps ahead
   * - macro clock against the registers' mean at SS (tree stage)
     - -2 to +27 ps
     - -31 to -63 ps
   * - setup at SS
     - +1.5 ps
     - +1.7 ps (the ready path)
   * - hold at FF
     - +6.8 ps
     - +8.9 ps
   * - hold cells
     - 2,501
     - 2,294
   * - standard cells
     - 32,050
     - 31,791

Verification
------------

* The locked testbench passes on the RTL in both simulators (12 of 12).
* ``make sram-gates`` checks in every netlist that each macro's clock comes
  from its own gate, whose enable is the macro's ``ce_in`` and whose test
  enable is ``scan_en``. It passes 16 of 16 on the rebuilt levels and fails
  on release 1.1's netlists and on eight cases under ``tests/cases``.
* ``make sram-idle-read`` runs the testbench with SRAM models whose read
  data is unknown in every cycle that does not follow an access, which the
  gated macros no longer show to the locked models (review row R34).
* A fresh reading of the change is in the review table, rows R33 to R41.

Not yet run on these builds: the whole sign-off of either level (mutants,
coverage, gate-level runs and equivalence among its checks), flat timing
after the SRAM clocks moved, and ``make mutant-proofs`` for any mutant on
the gates' connections.

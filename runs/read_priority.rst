Plane rate and the bank priority
================================

The first workload run of the testbench on the full RTL gave a plane rate
of 43.84 cells per 100 cycles at depth 4, against a goal of 50:

::

    plane 0: 65 sends, rate 43.84 per 100 cycles
    FIGURE plane_rate_pct 43.84

A scratch build at depth 8 gave 49.61. The sends of a backlogged plane came
at gaps of 2, 2, 2 and 3 cycles.

Diagnosis
---------

The plan gave a bank write priority over the cell read, and the read waited
one cycle. A plane picks at most once in two cycles, and each cell holds
the output for two cycles, so the read pipeline never builds slack: every
cycle that a read waits is a cycle lost at the output for good. With the
ingress running, writes to a backlogged plane came every four cycles or so,
and at depth 4 the window also ran short of sendable cells under partial
credit.

Fix
---

The cell read now takes the payload and check banks in the cycle after its
pick, always. A write that meets it waits one cycle in the plane's input
register and then writes all eleven banks together. Writes to one plane are
at least two cycles apart and so are reads, so a write never waits twice,
and two assertions in ``mcw_plane`` check that. The release-window model
was changed to the same rule and passes.

.. list-table::
   :header-rows: 1

   * - depth
     - plane rate before
     - plane rate after
     - cells at synthesis after
   * - 4
     - 43.84
     - 50
     - 24,673
   * - 6
     - 49.61
     - 50
     - 26,345
   * - 8
     - 49.61
     - 50
     - 27,370

Pick to first beat is now exactly 5 cycles. The design review keeps this
change as R17.

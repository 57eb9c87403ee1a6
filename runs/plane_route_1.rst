Plane route 1: first routed plane
=================================

The plane went from its placement (24,858 cells) through the clock tree,
repair at both corners, global and detailed routing, fill and the GDS merge
in under three minutes on 8 threads. Global routing had no overflow and
detailed routing ended with no violation after five iterations.

Timing without parasitics
-------------------------

The first final report read far too well on the clock and far too badly on
hold:

::

    FLOW timing final SS: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS -22.1 ps, TNS -142.0 ps
    FLOW clock final SS: mean register insertion 162.9 ps
    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

Our router's extraction keeps its result to itself until it is written
and read back, so the timer had run on bare pins. The final stage and the
timing views now write the SPEF and read it again. With the wires counted
the same layout read:

.. list-table:: Final timing of the first routed plane (extracted wires)
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - mean register insertion (ps)
   * - SS
     - +2.2
     - 0
     - +15.8
     - 246.6
   * - FF
     - +55.6
     - 0
     - +3.6
     - 146.8

Sign-off of timing
------------------

``--only slack,electrical,clocks`` on this layout:

::

    FAIL  electrical   12 of 13 items passed, 225 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: out_tready, scan_out[1], scan_out[2], wr_valid
    PASS  slack        36 of 36 items passed, 226 s
    PASS  clocks       10 of 10 items passed, 1780 s
    figures: period_ns=0.94 setup_slack_ns=0.023652 hold_slack_ns=0.002026

Sign-off read setup 21 ps better than our final report and hold 1.6 ps
worse. The clocks check alone took 30 minutes.

Fixes for the next run
----------------------

* Every port that meets logic (more than a buffer, inverter or register)
  now gets a buffer of its own beside its pin before the tree, kept from
  later repairs by dont_touch. Five ports took one: the four above and
  ``scan_out[0]``.
* Fast-corner hold had only 3.6 ps left, and the top's flat timing loses a
  few more. The route stage now repairs again on extracted wires with the
  same margins (5 ps setup, 10 ps hold) and reroutes what changed.

Unchecked
---------

Layout, decks, power and the other sign-off groups were left for the whole
run.

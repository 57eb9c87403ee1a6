Plane route 2: port buffers, routed repair and the whole sign-off
=================================================================

This run took the plane's current RTL (synthesis 24,673 cells, placement
WNS +3.8 ps with ideal clocks) through the whole back end after three
changes to the flow, and then through one whole sign-off run, recorded in
``runs/signoff.csv``.

Changes
-------

* Port buffers. Five ports met logic at placement (``out_tready``,
  ``wr_valid``, ``scan_out[0..2]``). Each now gets a BUFx4 of its own
  beside its pin before the tree. In the first try the input buffers took
  the port's net away from the port, so the netlist drove ``out_tready``
  and ``wr_valid`` from both the port and the buffer, and sign-off's
  structure check failed on them. An input now keeps its net and its loads
  move behind the buffer.
* Repair on extracted wires. After detailed routing the route stage
  repairs again (5 ps setup, 10 ps hold margin) and reroutes what changed.
* Wires before constraints. Each port budget counts from the register
  whose clock arrival is nearest the mean at the moment the SDC is read.
  The stages read the SDC before any wire was estimated, so the budgets
  counted from a register that was 20 to 30 ps off the mean once wires
  were in. Repair then aimed at the wrong target and the final report
  disagreed with itself:

  ::

      FLOW timing detailed route SS: setup WNS -11.4 ps, TNS -23.3 ps
      FLOW timing final SS: setup WNS -14.4 ps, TNS -2289.9 ps

  Every stage now estimates or reads its wires first, as sign-off does.

.. list-table:: Effect of reading wires before the constraints (same placement)
   :header-rows: 1

   * - figure
     - before
     - after
   * - SS setup WNS / TNS at the tree (ps)
     - -20.8 / -195.7
     - -6.2 / -33.0
   * - SS setup WNS / TNS, final (ps)
     - -14.4 / -2289.9
     - -2.6 / -10.9
   * - FF hold WNS, final (ps)
     - +10.7
     - +10.9

Final figures
-------------

.. list-table:: Flow's final report, extracted wires
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - register insertion, mean (ps)
   * - SS
     - -2.6
     - -10.9
     - +29.0
     - 235.3
   * - FF
     - +53.7
     - 0
     - +10.9
     - 140.2

The five worst setup ends are ``out_tdata`` ports, between -2.6 and
-1.2 ps. Their flops sit behind the output clock gate and are clocked
about 36 ps after the reference register at SS (late derate included),
which the 120 ps output budget does not allow for.

Global routing had no overflow, detailed routing and the antenna check
ended with no violation, and the GDS merged with only the SRAMs left as
black boxes.

Size
----

The plane has 34,080 standard cells besides 3,434 taps and the 11 SRAMs,
57% of the core (12,826 um2 with the SRAMs). Hold buffers are 7,297 of
them, and most pad scan shift paths:

.. list-table:: Hold buffer chains by the pin they end at
   :header-rows: 1

   * - end
     - chains
   * - scan flop SI
     - 2,971
   * - flop D
     - 1,175
   * - SRAM input
     - 226
   * - other logic
     - 125

The tree has 315 buffers. Insertion at SS runs from 212 ps at the
earliest register to 260 ps at the latest SRAM clock pin, derates
included.

Whole sign-off
--------------

::

    PASS  structure    6 of 6 items passed, 61 s
    PASS  slack        36 of 36 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  routing      6 of 6 items passed, 897 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  clocks       10 of 10 items passed, 1899 s
    figures: ... setup_slack_ns=0.018017 hold_slack_ns=0.011271 timed_endpoints=29722 ...
    SIGNOFF FAIL mcw_plane (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

Sign-off reads setup met by 18.0 ps where our final report reads a
2.6 ps miss on the output ports, and hold 11.3 ps against our 10.9. Its
reference register for the port budgets is its own pick, so the flow's
figure on ports stays the stricter one.

All six failures have one cause: the bench is the top's, and
``rtl/mcw_sram_2048x39.sv`` instantiates ``fakeram7_2048x39``, which the
plane's sign-off configuration does not list as a macro. Power and IR drop
take their activity from that bench. They stand in ``signoff/pending``,
and a run of bench and ir alone showed both as open under those rows. The
whole run took 32 minutes, most of it the clocks, sdc and constrained
audits of the two modes.

The router's violation count that stops the route stage was seen to fail
once: ten placed hold buffers moved by one site on the routed plane gave
151 violations, all counted from the report.

Left open
---------

* The configuration needs ``[[macro]] name = "fakeram7_2048x39"`` before
  bench, coverage, mutants, gatesim, power and ir can run.
* The output ports have no setup margin in the flow's own timing. The
  output flops' clock is about 36 ps after the reference register at SS,
  and the 120 ps output budget leaves them 2.6 ps short. A useful skew of
  10 to 15 ps on the output clock gate's branch would close it, and fast
  corner hold on the same ports (+10.9 ps) leaves room for about that
  much.
* Hold buffers (7,297) bring the plane to 34,080 cells, 10,000 over the
  planned 24,000 per plane. Scan shift paths account for 2,971 of the
  4,497 chains.
* No ECO stage was needed: routing ended clean and timing met at
  sign-off.

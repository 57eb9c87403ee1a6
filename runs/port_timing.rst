Port timing: the flow's figures against sign-off, and the two thinnest margins
==============================================================================

Three points of release 1.1's timing are worked here: the flow's own final
timing of the plane disagreed with sign-off on the output ports, the plane's
worst setup path stood at +1.1 ps, and the top's port skew at FF stood at
46.6 ps against 47.

The flow's port budgets against sign-off's
-------------------------------------------

Every port budget counts from the register nearest the mean clock arrival
when the SDC is read (the sign-off SDC helper's ``at_mean_arrival``). The
flow's stages read the SDC in the router's own sessions, with SS and FF
loaded together, and the helper finds the mean there by another route than
in the open timer that sign-off runs. On release 1.1's routed plane the two
took different registers::

    flow, final report (router, SS and FF)   reference u_window.enabled[53]/CLK
        FLOW timing final SS: setup WNS -12.4 ps, TNS -490.9 ps       (out_tdata[155])
    sign-off, SS session                     reference u_reader.stage_data[367]/CLK
        out_tdata +18.6 ps, design +1.1 ps

The router's session read the plane's output ports 31 ps worse than
sign-off, so its closure figure was a miss where sign-off found none. A
session of the router with only SS loaded still read -11.4 ps, so the
corners loaded together are not the cause. The router's own sessions keep
their references, since their repairs must stand on one reading of the
SDC through the stage, but the figure that the flow reports for each stage
now comes from sessions like sign-off's.

A later probe on a routed plane of release 1.2's work (commit ``0f41d33``)
ran the router's session with the constraints' reference register forced
to the one that the open timer takes (``u_window.pick_header[24]``, an
edited copy of the constraints outside the repository). The router still
read ``st_free`` at -13.4 ps at SS, where the port report read +13.7 ps:
its required time put the reference register's clock about 27 ps earlier
than the open timer does. The choice of register is therefore only part
of the difference, and the rest lies in how the router times a
``-reference_pin``. The router's repairs still see the output budgets
27 ps tighter than sign-off, and the plane's ECO now closes every setup
end within reach (see The plane's worst setup path).

``flow/port_report.tcl`` times the ECO's and the final database in the open
timer, one corner a session (SS, TT and FF), with the stage's extracted
wires read before the SDC. ``make final-plane`` and ``make final-top`` run it
through ``flow/port_report.sh`` and write ``ports.txt`` in the level's build
folder, with the reference register, the worst input and output setup and
hold and the design's worst slacks.

.. list-table:: Release 1.1's routed databases (build of ``0cf1bd5``), SS setup and FF hold in ps
   :header-rows: 1

   * - level
     - router's final report
     - port report (open timer, one corner)
     - sign-off (release run)
   * - plane, output ports at SS
     - -12.4
     - +17.3
     - +18.6
   * - plane, design at SS
     - -12.4
     - +1.6
     - +1.1
   * - plane, hold at FF
     - +5.5
     - +5.5
     - +5.5
   * - top, design at SS
     - +5.4
     - +41.4
     - +34.9
   * - top, hold at FF
     - +6.6
     - +6.7
     - +6.6

The plane now agrees with sign-off to 1.3 ps. At the top the port report
reads 6.5 ps more than sign-off at SS: its worst path is the same
(``plane2_tready`` into ``u_plane2/out_tready``, 420 ps of input budget),
but sign-off extracts the wires afresh and took
``u_segmenter.i1_data[7]`` as the reference, whose arrival lies some 6 ps
later than that of the register the port report took. This residual is
not explained further and stays listed.

The plane's worst setup path
----------------------------

Release 1.1's plane met setup at SS by 1.1 ps on ``out_tready``, which
selects the next cell at about 560 reader stage and output registers::

    out_tready (600 ps input delay from the reference at 298.2 ps)    898.2
    2 inverters, OA21, inverter, BUFx12f, BUFx6f (fan-out tree)       1063.5
    OAI21, OR3, OAI21 into u_reader.stage_corrected/D                1140.7
    capture clock through u_reader.u_stage_gate                      1194.4 (254.4 ps after the edge)
    uncertainty 28.0, setup 24.6                                      slack +1.1

What bounds it:

* The input budget. The top keeps 420 ps for its own port and up to 180 ps
  of wire to the plane's pin, so the plane has 340 ps of the 940 ps cycle,
  less 28 ps of uncertainty and the capture register's setup.
* The capture clock. The reader's stage registers hang below the stage
  clock gate, whose branch reaches them 44 ps before the reference
  register, and that 44 ps comes straight off the path.
* The fan-out. Six of the ten cells only spread ``out_tready`` to the 560
  select and enable pins, about 165 ps of the 243 ps of logic.

What would lift it, in order of cost:

* A later clock on the stage gate's branch. The stage registers launch into
  the output registers, which have tens of picoseconds to spare, so 20 to
  30 ps of useful skew there would pass straight to this path.
* A larger share of the budget for the plane. The top times this path
  against the plane's view, and it is the top's worst path at SS as well
  (+34.9 ps in release 1.1): the ready reaches the plane's pin about 35 ps
  inside the plane's 600 ps. Moving 20 ps of the corridor's 180 ps to the
  plane would lift the plane's own figure by 20 ps and leave the path
  across both levels as it is. The budgets of the plan would change with
  it, so this is left for a release that opens them.
* A registered ready with a two-entry skid buffer at the plane's output.
  That cuts the path to one register, for two output words of flops per
  plane (about 600), which the cell target cannot afford.

In the build with the gated SRAM clocks, the SRAM read paths into the
window's drop counters came out at +2.2 ps at SS in the plane's sign-off
slack check before the SRAM clocks were moved ahead of the registers, and
the ready path bound the plane again after it (+1.7 ps in the port report).

Release 1.2
-----------

On release 1.2's build (plane of commit ``6e2de05``, top of ``4871d2c``)
the port report and sign-off read:

.. list-table:: Release 1.2's routed databases, SS setup and FF hold in ps
   :header-rows: 1

   * - level
     - router's final report
     - port report (open timer, one corner)
     - sign-off (record run)
   * - plane, design at SS
     - -13.3 (``st_free``)
     - +1.8 (``out_tready`` into ``u_reader.out_tdata[51]``)
     - +5.9 (``out_tready`` into ``u_reader.stage_data[364]``)
   * - plane, hold at FF
     - +8.6
     - +8.6
     - +7.7
   * - top, design at SS
     - +3.6
     - +29.2
     - +32.0
   * - top, hold at FF
     - +8.7
     - +8.7
     - +8.4

In the plane the port report and sign-off took different reference
registers at SS (``u_reader.stage_data[327]`` and
``u_reader.g_capture[0].bits[303]``), since sign-off extracts the wires
afresh, and they differ by 4.1 ps. The router still reads ``st_free``
27 ps short, and its ECO now closes the inner paths regardless (run
record Clock across both levels in release 1.2, trials 1 and 2).

The plane's worst setup path is again ``out_tready`` into the reader's
stage registers, now at +5.9 ps in sign-off against +1.1 ps in release
1.1. Nothing was aimed at it: the 4.8 ps more come from another tree and
placement of the same flow, which was not traced further. The bounds and
remedies above still stand.

The top's port skew
~~~~~~~~~~~~~~~~~~~

In release 1.1 the core reset's output registers set the top's port skew
at FF (46.6 ps after the mean) and at SS (39.8 ps before it). Release 1.2's
flow judges late branches at SS and at FF on routed wires, moves none onto
the first four levels of the core tree, and gives a corridor leaf that
routing leaves over 30 ps early at SS one delay buffer. The reset copies
moved inside the limit at every corner, but the credit decoder's
registers took their place at FF:

.. list-table:: The top's port skew in sign-off, ps
   :header-rows: 1

   * - build
     - SS
     - TT
     - FF
   * - release 1.1 (``0cf1bd5``)
     - 39.8 (``rst_n_out[4]``, before)
     - 40.9
     - 46.6 (``rst_n_out[2]``, after)
   * - first clean build of release 1.2's work (``fb7f64b``)
     - 44.2 (``cell_sent[2]``, before)
     - 21.6
     - 35.5 (``u_credit_decoder.word[8]``, after)
   * - release 1.2's candidate (``6e2de05``)
     - 27.3 (``rst_n_out[4]``, before)
     - 38.2 (``word[38]``, after)
     - **50.9** (``word[38]``, after; 17 of 1,169 over 47)
   * - release 1.2 (``9beffc0``)
     - 27.0 (``rst_n_out[4]``, before)
     - 19.6 (``word[38]``, after)
     - 36.3 (``word[38]``, after)

``make port-groups`` on the same database reads the credit group 20.0 ps
before the mean at SS and 18.8 ps after it at FF (worst +31.6 ps, at
``word[38]``), where sign-off reads that register 51 ps after the mean at
FF. The credit decoder sits at the corridors' east ends, on corridor leaves
whose long legs are mostly wire at FF and mostly buffers at SS, so no
number of delay buffers on the leaf serves both corners. The flow's
extraction also reads those legs about 20 ps earlier than sign-off at FF,
so the ECO's rule, which acts above 30 ps, never saw them. Sign-off's
own sink arrivals of that run put south leaves 2 and 3 at 48.2 and 43.2 ps
after the mean at FF on average and 9.4 and 0.9 ps after it at SS, so a
delay buffer less (about 18 ps at FF, 30 ps at SS) fits both corners.
Commit ``9beffc0`` takes the last buffer off a corridor leaf that the
flow's extraction reads more than 10 ps after the mean at FF and no more
than 25 ps before it at SS. The flow read south leaves 2 and 3 at 27.7
and 21.9 ps after the mean at FF, and each lost one buffer. Sign-off then
read 36.3 ps at FF. A repeater half-way along each long leg would cut the
wire's share and make the leaves less sensitive to the corner, and was not
tried.

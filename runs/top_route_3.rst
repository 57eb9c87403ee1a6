Top route 3: a shallower tree and the ready inputs of planes 0 and 2
====================================================================

The top was rebuilt on each new plane of plane route 3, with 8 threads.
The last round's sign-off of the top had missed setup by 86.3 ps at SS on
``plane2_tready`` and ``plane0_tready``, and the flat timing had put the
latest register 632 ps from the corner pin.

Diagnosis
---------

The first top of this round, with the tree at a 20 ps skew limit, came out
worse: the top's registers stood at 589 to 647 ps and the planes were
delayed to 611 ps to match. The latest registers were beside the clock pin
in the west strip:

::

    FLOW levels before matching: top registers 621.6 ps, plane registers 539.4 ps
    685.3  u_reg_port.status_drop[30]   (122, 25) um
    686.9  u_spray.south_data[292]      (79, 33) um
    622.4  u_core_reset.rst_n_out[5]    (394, 195) um

The tree builder had padded every register near the pin to the far ones at
the east edge and the corridor ends, and reported that it kept 59 ps back
for routing. At sign-off the ready inputs missed by 73.3 ps, the reset
ports met the synchronizers' clear pins without a buffer, one clock pin
exceeded 60 ps of slew at TT, and so did 39 register clock pins.

Changes
-------

* The top tree's skew limit is 60 ps and its sink slew 50 ps. The tree
  alone now puts the top's registers at a mean of 413 to 509 ps over the
  runs below, the planes stand at 520 to 535 ps, and the top is matched to
  them with delay buffers.
* The plane's ready and valid pins sit at the outer end of its east edge
  (plane route 3), and the ready inputs reach the planes without the
  output reset gate, which the clocked reset stages made redundant.
* ``rst_n`` and ``reg_rst_n`` always get a port buffer.
* Setup repair on global routes may widen long late nets.

Runs
----

.. list-table:: Flow's final report, extracted wires
   :header-rows: 1

   * - run
     - change
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - top registers, planes at SS (ps)
   * - 1
     - skew limit 20 ps
     - -57.4 / -2,934
     - +10.1
     - 589 to 647, 611
   * - 2
     - skew limit 60 ps, plane pins at the outer end
     - -10.8 / -13.5
     - +11.7
     - 516 to 583, 534
   * - 3
     - skew limit 50 ps, ready ungated
     - -53.4 / -709
     - +10.9
     - 509 to 588, 537
   * - 4
     - skew limit 60 ps again
     - -0.3 / -0.4
     - +10.5
     - 509 to 575, 538
   * - 5
     - wide late nets, output port buffers, plane reset budget 360 ps
     - +2.1 / 0
     - +11.6
     - 503 to 581, 518

Run 2's sign-off timing: setup -9.4 ps at SS on ``plane2_tready`` (2
endpoints), electrical clean, and the credit registers at the corridor
ends 47.07 ps after the mean clock arrival against 47 ps for a port
register. The 50 ps limit of run 3 did not cure that and lost 53 ps on
the outputs of planes 0 and 2, so run 4 went back to 60 ps. Run 5 is the
one signed off, and its flat timing (``make flat-timing``) reads +3.1 ps
setup at SS, +9.5 ps hold at FF, skew 72.9 ps at SS, and 616.4 ps from
the corner pin to the latest register at SS with the 5% late derate
(581 ps without it), against 600 ps.

Its whole sign-off run passes 26 checks, setup at +20.6 ps and hold at
+9.3 ps among them, and fails three: 682 output ports of planes 1 and 3
meet the plane pins with no buffer, the east-edge reset copies take the
clock 49.7 ps after the mean against 47 ps, and the static drop reads
2.46% on VDD and 2.56% on VSS against 2.4%. The first needs a port buffer
wherever a port meets a plane pin; the other two were not worked on.

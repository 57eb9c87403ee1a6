Top route 4: port buffers at the plane pins, the far clock branches and the grid
===============================================================================

The top was rebuilt six times on the plane of plane route 3, with 8
threads, to answer the three items that failed the last whole sign-off run
of the top: 682 ports without a buffer, the port skew of the east-edge
reset copies (49.7 ps against 47 ps) and the static drop (2.46% on VDD and
2.56% on VSS against the top's 2.4% share).

Port buffers
------------

The flow's port-buffer rule let a port pass when it met a plane pin, so the
outputs of planes 1 and 3 ran straight to their ports, and the routed
repair took out the buffers that placement repair had left there. A plane
pin now counts as logic, which gives 1,260 kept port buffers (578 before),
and the routed repair's second pass, in which the port buffers are free for
hold repair, takes out no buffer. Sign-off's ``port_buffers`` item passes
in every run below.

Clock of the far registers
--------------------------

The reset copies that gate the plane outputs hang on leaves at the east
edge. Moved to the tree net one level up, they met the port skew, but one
clock pin then saw 75.8 ps of slew at TT against 60 ps. Each copy now has
a buffer of its own on that net.

With the new grid (run 3) the tree came out with the credit decoder's
registers at the corridor ends 66.5 ps after the port registers' mean, and
the latest of them 621 ps from the clock pin in the flat timing. At the
tree stage the same registers read only 36 ps late; routing stretched the
branch by about 25 ps more. Two changes followed:

* the top's registers are matched 20 ps ahead of the planes, which alone
  (run 4) brought insertion to 579.5 ps, but left the credit registers
  56.6 ps late and cost 25.7 ps of flat setup on ``credit0_valid``;
* a buffer of the top's tree whose leaves are over 25 ps late at SS moves
  one level up, or each late leaf moves if its buffer's leaves are not late
  on average. Moving the seven late leaves of one buffer each on their own
  loaded the net above and made them 11 ps later; moving the buffer
  (71 registers, 31.3 ps late) brought the latest register at the tree
  stage from 36 to 28 ps after the mean.

::

    FLOW late branch clkbuf_8_3__f_clk: 71 registers 31.3 ps after the mean, now on clknet_6_3_0_clk
    FLOW levels after 3 delay buffers: top registers 492.7 ps, plane registers 522.5 ps
    FLOW clock levels final SS: top registers 483.1 to 545.6 ps (mean 508.1), planes 522.7 to 524.4 ps, spread 62.5 ps

Slew
----

Two long nets passed the flow's extraction and read 365 ps and 323 ps of
slew at sign-off, against the cells' 320 ps. The route stage now repairs
to 280 ps.

Grid
----

The M8 and M9 straps are 1.8 um wide on a 5.8 um pitch (1.6 on 8.0), and
each rail's bump array has eight columns, VDD a quarter pitch west of the
old array and VSS a quarter pitch east. A first try at 1.2 um on a 4.0 um
pitch left 394 router markers between the rails, since straps of 1 um and
more need 1 um between them.

Runs
----

.. list-table:: Flow's final report (SS setup, FF hold) and sign-off items
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - top registers at SS (ps)
     - sign-off
   * - 1
     - port buffers at plane pins, reset copies one level up
     - +17.7 / +10.7
     - 486 to 568
     - port skew passes; slew 75.8 ps at a reset copy's clock pin (TT)
   * - 2
     - a buffer for each reset copy
     - +16.8 / +10.3
     - 509 to 566
     - slew 365 ps on one long net
   * - 3
     - new grid, slew margin at global route
     - +0.1 / +10.0
     - 498 to 586
     - slew 323 ps on one net; credit registers 66.5 ps late; insertion 621.0 ps
   * - 4
     - 280 ps slew target, top matched 20 ps ahead
     - -5.9 / +10.5
     - 474 to 546
     - electrical passes; credit registers 56.6 ps late; flat setup -25.7 ps
   * - 5
     - late branch moved up
     - +11.2 / +10.1
     - 483 to 546
     - see below

Run 4 was built in a second work tree from the same scripts; the others in
the main one. A sixth try, in the second work tree, repeated the move up to
three times with a 15 ps threshold. The credit branch moved three levels,
from 31.3 to 23.2 and then 22.0 ps late, since each level up adds the
wire back to the corridor end, and the latest register at the tree stage
went from 520.1 to 540.9 ps at SS and from 326.5 to 362.7 ps at FF. It was
stopped there and is not in the flow.

Run 5
-----

Sign-off, first by ``--only clocks,electrical,slack`` and ``--only ir``
in the work tree, then in the whole run of ``make signoff`` from a clean
checkout of commit ``3653261``, which gave the same figures and SIGNOFF
OPEN with 28 checks passing: slack
passes in all 42 items (setup +35.2 ps, hold +9.9 ps), electrical passes,
the port skew reads 50.2 ps at SS, 53.2 ps at TT and 53.9 ps at FF for 15
of the 1,170 port registers, all in the credit decoder, against 47 ps.
The static drop is 1.93% on VDD (13.5 mV at plane 3) and 2.04% on VSS
(14.3 mV at plane 0), with the planes' power loaded.

Flat timing (``make flat-timing``): setup +3.1 ps at SS, hold +9.5 ps at
FF, insertion 578.9 ps, skew 63.0 ps at SS and 66.5 ps at FF.

The IR runs before run 5 were made without the planes' power, since the
plane's own sign-off run was not in the build folder, so their figures
(VDD 1.12% and VSS 1.53% on the new grid, against 1.61% and 2.56% on the
old) count the top's own cells alone.

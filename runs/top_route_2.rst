Top route 2: the top on the signed-off plane's views
====================================================

The top was rebuilt from synthesis with the committed scripts of commit
``896a49d`` and the views of the plane that gave SIGNOFF PASS (routed, with
its clock tree), 8 threads. The first top routes had used views taken from
the plane about 20 minutes earlier in its own closure.

::

    FLOW timing at placement: WNS -101.6 ps, TNS -223.4 ps, hold WNS -2.8 ps
    FLOW global route: no overflow
    FLOW detailed route: 0 violations
    FLOW timing final SS: setup WNS -77.7 ps, TNS -1078.4 ps, hold WNS 27.6 ps
    FLOW timing final FF: setup WNS 151.3 ps, hold WNS 9.4 ps
    FLOW clock levels final SS: top registers 527.6 to 596.8 ps (mean 557.8), planes 540.1 to 541.5 ps, spread 69.2 ps

The worst setup paths all belong to planes 0 and 2:

::

    -77.7  plane2_tready (input port) -> u_plane2
    -62.4  plane0_tready (input port) -> u_plane0
    -52.6  u_plane0 -> plane0_tdata[162] (output port)
    -43.9  u_plane2 -> plane2_tuser[51] (output port)

Diagnosis
---------

These planes sit away from the east edge, so their ready input and their
stream outputs cross the corridor and the column channel, about 300 um of
top wire. The plan gave that crossing 150 ps for ``tready`` (570 ps at the
plane's pin) and 322 ps after the plane's output flop. Route 1 met them
with little to spare (-60.5 ps at sign-off on the two ready inputs). On the
new views the mean insertion rose from 497 to 558 ps, and we have not
taken apart how much of the change comes from the views and how much from
the tree.

Next step
---------

No setting of the router can take 300 um of ASAP7 wire under 150 ps. The
fix is in the RTL: a register stage with a two-entry skid for the streams
of planes 0 and 2, placed at the east edge, so that their ready and data
cross the corridor registered. The RTL is frozen, and this change needs the
review that any change to the architecture gets. Until then the misses
stand in ``signoff/pending``.

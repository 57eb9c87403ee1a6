Plane route 3: the second review's RTL and the ready input
=========================================================

The plane's RTL changed for the second reading of the plan: its oldest held
cell is now chosen among the window's oldest and the cells in its reader,
and it returns that cell's remaining bitmap a quarter at a time. Synthesis
grew from 24,662 to 25,861 cells. The same round had to close the ready
input of planes 0 and 2, which missed by 86.3 ps at the top's sign-off and
by 62.1 ps in the flat timing of the last round. Every run below took the
plane from synthesis to its views with 8 threads.

Diagnosis
---------

The flat timing of the last round ended on the enables of the reader's
clock gates:

::

    u_plane2/u_reader.u_output_gate.u_cell/ENA   -62.1
    u_plane2/u_reader.u_stage_gate.u_cell/ENA    -60.7
    u_plane2/u_reader.st_ecc_uncorrectable/D     -49.8
    u_plane2/u_reader.read_pointer/D             -47.3

A gate's clock arrives ahead of the flops behind it (143 ps against 254 ps
at the output gate, 83 ps at the stage gate), and a large gate takes up to
91 ps of setup. An enable that waits for ``out_tready`` loses both. The top
wire from the port to the plane's pin took about 200 ps against the plan's
150 ps.

Changes
-------

* The reader's stage and output registers keep their clock gates, but on
  enables made of flop outputs only. ``out_tready`` selects the new cell at
  the flops. The ECC events are counted from the stage a cycle after it
  loads.
* The stage is advanced by ``advance_without_ready`` or
  ``advance_with_ready`` and ``out_tready``, so the late input enters last.
* ``out_tready`` and ``out_tvalid`` sit at the outer end of the plane's east
  edge, which saves planes 0 and 2 about 90 um of column channel.
* Budgets: ``out_tready`` 600 ps (was 570), outputs 756 ps (was 792, since
  an output now leaves through a port buffer), ``rst_n`` 360 ps (was 400).
* Output port buffers keep the port's net. The first try moved the port to
  the buffer's new net and left a net of the port's name behind the buffer,
  which the netlist writer joined to the port: sign-off's structure and
  equivalence checks failed on 347 loops.

Runs
----

.. list-table:: Flow's final report, extracted wires
   :header-rows: 1

   * - run
     - change
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
   * - 1
     - clock gates in 16 and 8 groups, ready budget 650 ps
     - -36.3 / -26,148
     - +2.7
   * - 2
     - gates on flop inputs, ready selects at the flops, budgets 620 and 756 ps
     - -2.5 / -13.0
     - +4.0
   * - 3
     - ready and valid pins at the outer end, still 620 ps
     - -21.0 / -8,200
     - +5.6
   * - 4
     - ready budget 600 ps
     - -4.2 / -53.7
     - +9.5
   * - 5
     - output port buffers keep the port's net
     - -6.4 / -380.4
     - +6.7
   * - 6
     - reset budget 360 ps
     - -9.1 / -505.8
     - +10.1

Run 1's grouped gates did not help: the flow sized the small gates up to
ICGx8DC, whose setup is 91 ps, and their clocks still came 95 ps early.
Run 5's whole sign-off failed setup by 3.8 ps at SS on 54 paths from
``rst_n`` into the credit counters, which run 6 answers. The flow's final
report is pessimistic on the output ports against sign-off, which passed
run 5's outputs at -6.4 ps in the flow.

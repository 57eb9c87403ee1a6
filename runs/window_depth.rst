Window depth from the first synthesis
=====================================

We synthesized the plane at 940 ps (SS, LVT and RVT, flops from LVT) at the
plan's depth of 8 and at the lowest accepted depth of 4, on the RTL of the
first full plane.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - slack by the synthesis estimate
   * - 8
     - 27,202
     - 7,175
     - +1 ps
   * - 4
     - 23,732
     - 6,707
     - +2 ps

The credit bank (about 4,500 cells), the slot queue (about 4,000) and the
reader with its decoders (about 4,600) do not depend on the depth, so four
entries move the plane by only about 3,500 cells. The first placement at
depth 4 then held 24,858 cells before the clock tree and hold repair, so
every accepted depth overshoots the planned 24,000, and depth 4 lands
nearest. We set ``WINDOW_DEPTH`` to 4.

The depth was checked again against the throughput goal once the cell read
took the banks first (see the read-priority record): the workload's plane
rate is 50 at depths 4, 6 and 8, so depth 4 costs no rate on that workload.
What it gives up is reach under partial credit, where a window of four
cells can be blocked by four cells that all wait for one destination. The
credits run exercises that case at depth 4.

The routed plane came to 34,080 cells, 7,297 of them hold buffers, so the
planned plane size is corrected to about 34,000 (see the plan, Instance
counts).

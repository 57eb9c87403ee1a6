Plane clock tree: SRAM clock pins
=================================

The plane's clock net reaches 520 ungated flops, 275 clock gates (about
6,200 flops behind them) and the 11 SRAMs. A stock tree builder gives the
SRAMs a macro tree of their own, clocked well ahead of the registers, and
hold into their pins then costs hundreds of buffers. We tried two ways of
keeping the SRAMs on the register tree, both from the same placement, with
the tree on BUFx12-class LVT buffers and clock wires estimated on M5.

Disconnected and hung on a leaf
-------------------------------

The SRAM clock pins were taken off the clock net before the tree and each
was joined after it to the nearest ungated leaf net. Only four such leaves
exist, so one BUFx8 leaf drove five SRAMs up to 63 um away:

::

     6  145.8  247.9   99.6 1249.5 ^ clkbuf_leaf_52_clk/Y (BUFx8_ASAP7_75t_L)
               255.6   75.2 1324.7 ^ u_writer.g_cell_bank[8].u_bank.u_macro/clk (fakeram_256x64)

The check bank then missed setup by 11.7 ps at SS and hold by 29.4 ps at
FF on its write data, and repair could mend only one side.

Sinks of the register tree
--------------------------

The SRAM clock pins were left on the net. The tree builder of our router
does not build a macro tree. It gave each SRAM a BUFx12 leaf of its own
inside the register tree and balanced it with the registers:

.. list-table:: Clock arrival at SS after the tree (placement estimates)
   :header-rows: 1

   * - sinks
     - early (ps)
     - late (ps)
   * - registers, 1st to 99th percentile
     - 259
     - 267
   * - SRAM clock pins
     - 238 to 253
     - 274 to 287

Hold at the SRAM pins was then met at both corners after repair.

Decision
--------

The SRAMs stay on the clock net as sinks, and ``flow/plane/cts.tcl`` has
no disconnect step. If the tree builder changes and builds a macro tree
again, the SRAM arrivals in the stage's clock report show it first.

Also seen
---------

* The tree is built differently with 4 and with 8 threads (mean register
  insertion 261.5 and 250.9 ps at SS on the same placement), while two runs
  with 8 threads gave identical results. The back end's stamps therefore
  record ``THREADS``, whose default is 8.
* ``-max_skew`` of 20 or 10 ps and ``-useful_skew 20`` gave the same tree:
  the builder's own skew was under 10 ps, and the 52 ps that the timer
  shows across the registers come from the 5% early and late derates on
  about 260 ps of insertion.

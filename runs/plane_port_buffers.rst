Plane port buffers
==================

Release 1.0's plane failed one sign-off item, ``port_buffers``: 63 inputs,
the destination enables first among them, met their registers with no
buffer between. The tree stage's rule had let an input meet buffers,
inverters and registers, since hold repair used to put a buffer in front
of most registers at the inputs; once the inputs' earliest arrival was
taken from the top (``runs/hold_cells.rst``), those hold cells were no
longer needed, and the pins met the registers' D and SI pins directly.
Sign-off counts a register pin as logic.

These runs changed only ``flow/plane/cts.tcl``, each from the placed plane
of release 1.0, on 8 threads. Timing is sign-off's (``signoff run
signoff/mcw_plane.toml --only timing,electrical``, or ``--only
slack,electrical``) unless marked as the flow's own final report.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - port buffers
     - setup at SS
     - ``port_buffers``
   * - release 1.0
     - before the tree: inputs may meet buffers, inverters and registers
     - 339
     - +2.8 ps
     - 63 inputs fail
   * - A
     - before the tree: inputs may meet only buffers
     - 1,063
     - -18.7 ps (``out_tready`` to ``u_reader.stage_data[37]``, 612 endpoints)
     - not read
   * - B
     - A's rule after hold repair, inverters barred too
     - 339 + 76
     - flow: -27.2 ps
     - not run
   * - B'
     - as B, inverters allowed
     - 339 + 72
     - +1.1 ps (hold +5.5 ps at FF)
     - pass

* Run A buffered every input that met a register before the tree, 1,063 in
  all, in front of registers that hold repair would have padded anyway.
  The ready input's fan-out paths, the plane's slowest, ended 19 ps short
  at sign-off. Why these paths moved was not traced.
* Run B kept the old rule before the tree and added, after hold repair,
  a buffer at every input that still met anything but a buffer. The ready
  input met an inverter of the tree that repair had built from its pin,
  and took a buffer after setup repair: 39 ps more on the plane's worst
  path.
* Run B' allows inverters as well. After hold repair, 72 inputs still met
  registers, the 64 destination enables and the 8 scan inputs, and each
  took a buffer beside its pin. The tree stage's own timing report reads
  the same as release 1.0's (setup -46.9 ps at SS, TNS -27,605 ps).
* A fourth run moved only the register loads behind the new buffer; its
  database came out identical to B', since none of the 72 inputs had a
  buffer tree of its own. It was not kept.

Run B' is committed as ``3c1632d``, and the release build reproduces it:
411 port buffers and the flow's final report of setup -12.4 ps at SS and
hold +5.5 ps at FF, the same as the trial.

The top's flow reports the planes' ``scan_en`` pins 150 to 235 ps short in
every run, release 1.0 included: the flow leaves ``scan_en`` free so that
shift paths get hold repair, and the plane's view times the enable to
every scan flop at the functional clock. Sign-off holds ``scan_en`` by
case analysis in the functional mode and times it at the shift clock, and
it passes there.

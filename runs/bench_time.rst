Bench time
==========

The sign-off command runs the twelve runs of the bench in Verilator, one
after the other, and notes when they take over 40 s in all, since its
gate-level and mutant checks run the same bench many times. The last clean
sign-off run of the top took 63.1 s.

A profile of the Verilator runs puts about 89% of the time in the
evaluation of the design (its ``act`` and ``nba`` regions and their
triggers) and 1.5% in the bench's own code. The design has about 1,100
clock gates, and every evaluation goes through all of them, so the time
follows the number of time steps the simulator evaluates and the number
of cycles, not what the bench does in them.

Changes
-------

* The bench drove its inputs 0.1 ns after each rising edge of ``clk`` and
  sampled the outputs at the falling edge, three time steps a cycle. The
  inputs now change at the falling edge, just ahead of the sampling, which
  leaves two. Every output of the top comes from a flop, so the move
  changes nothing that the bench checks. Register accesses and reset tasks
  now fall between other steps of the traffic, so the random traffic of
  most runs differs a little from before, and every run passes.
* The ``mask`` run let the dead destination block every plane for 20,000
  cycles and wanted ``STALL_CYCLES`` of at least 15,000. Every plane is
  stalled within the first thousand cycles (the counters read 19,985 to
  20,158), so the wait is now 5,000 cycles and the bound three quarters of
  it.
* Each of the 192 trials of the ``latency`` run waited 30 cycles for a
  beat that comes after 9. A trial now waits for the beat, and still fails
  when none has come after 30.
* ``make bench`` runs four Verilator runs at once and prints the sum of
  the runs beside the wall time. The four-state runs still go in turn.

The ``reg_reset`` run gained about 2,900 cycles for the new directed case
of writes cut by both resets.

============ =============== ======== =============== ========
Run          Cycles before   Before   Cycles after    After
============ =============== ======== =============== ========
workload     22,965          5.0 s    22,821          4.5 s
backpressure 16,735          3.7 s    16,812          3.5 s
credits      16,599          4.5 s    16,582          3.2 s
capacity     6,106           1.3 s    6,140           1.1 s
latency      13,689          2.9 s    9,655           1.7 s
mask         33,867          8.3 s    18,855          4.0 s
idwrap       23,084          5.9 s    23,084          5.3 s
ecc          65,663          14.8 s   65,663          13.3 s
regs         15,859          4.1 s    15,859          3.9 s
core_reset   24,080          7.9 s    24,089          5.1 s
reg_reset    12,863          3.0 s    15,748          3.7 s
window       8,608           1.9 s    8,599           1.7 s
all          259,918         63.1 s   243,907         50.8 s
============ =============== ======== =============== ========

Times are the sign-off command's own (its bench item, ``-j 4``, on a
machine shared with other runs). ``make bench`` now takes 16 s of wall
time for 50 s of runs.

::

    PASS  bench        16 of 16 items passed, 248 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 268 s

Coverage is unchanged: 760 of 760 lines and 276 of 277 branches at the
top, 334 of 334 lines and 103 of 104 branches in the plane, with the same
branch left (``rtl/mcw_plane.sv:294``, its ``else``). The plane's runs took
52.8 s, against 62.8 s before.

The top's mutant check gives the same verdict for every mutant of its
draw (29 of 30 and 18 of 20 caught, the same three survivors), in 1,295 s
against 2,842 s. Its gate-level check passes all 24 items on the netlists
of commit ``3653261`` in 627 s against 791 s. Both ran with ``-j 4`` on a
shared machine, so these times are rough.

What stays over 40 s
--------------------

The runs still take about 51 s, and getting under 40 s would need about
50,000 fewer cycles. The bench has none of that left to give without
dropping stimulus that its checks or the mutant draw rely on:

* ``ecc`` is 27% of all cycles. It arms 968 injections, one at a time,
  and each takes about 60 cycles: 39 until the acknowledge of the arming
  write over the four-phase register port at 8 ns, 15 until the flipped
  cell comes out, and 6 until the handshake closes. Only one injection can
  be armed, and the model needs each flipped cell out before the next one
  on the same plane. The sweeps were made this wide to kill mutants of the
  decoders.
* ``idwrap`` needs more than 2,048 packets while a plane stands, twice.
* The other runs are random traffic, of 6,000 to 24,000 cycles each.

Verilator's build options (``-O3``, ``--x-assign fast``, ``--x-initial
fast`` and ``-O2`` for the compiler) gave no gain beyond the noise of
about 5% between repeated runs, and the sign-off command builds with its
own options anyway.

After release 1.1
-----------------

Release 1.1's bench took 47 s at the top and 49 s in the plane. A second
profile, with ``perf`` on the sign-off command's own binary, put 86 to 92%
of the time in the design. The design is evaluated about 3.4 times a cycle
in one scheduler region and 2.3 in the other, which is the least a clock
driven by a delay allows, so the bench can only cut cycles. Register
accesses take about 57% of all cycles: each of the 2,130 accesses takes
about 60 cycles of the four-phase handshake at 8 ns.

Three changes followed:

* The watchdog runs in the cycle loop instead of a process of its own,
  and the write probe waits 0.05 ns for the reset sampling only while a
  reset is in effect. Cycle counts are unchanged.
* Random traffic that only pads six runs is shorter: backpressure phases
  700 cycles in place of 2,000, the credits run's saturated step 1,600 in
  place of 2,400, idwrap's padding 300 cycles around each round, and the
  traffic between the pulses of core_reset and reg_reset about halved.
  Every phase, directed case and check stays, and the workload, regs,
  latency, window and capacity runs are unchanged.
* The mask run withholds the dead destination's credit for 20,000 cycles,
  as the covering run of review row R7 names, and fails if it withheld it
  for fewer. The stall phase is 1,200 cycles (every plane stalls within
  about a hundred, and ``STALL_CYCLES`` read 1,178 to 1,358 against a bound
  of 900), and the others' rate is measured over 18,000 cycles once the
  destination is masked (18,000 beats in 18,000 cycles). The run now
  reads 20,605 cycles without credit. With the masked window set back to
  2,000 cycles it failed, as it must:
  ``mask: destination 7 went without credit for 4605 cycles, fewer than
  20000``.

Release 1.1's mask run withheld the credit for about 10,400 cycles, an
estimate from the new count with that release's waits (5,000 before the
mask and 4,000 after it), so it fell short of the 20,000 that R7 names.
This is listed as a miss of release 1.1; the runs below close it on the
bench of commit ``b82fcea``.

============ ======== ======== ================ ===============
Run          Cycles   Cycles   Top, after (s)   Plane, after (s)
             1.1      after
============ ======== ======== ================ ===============
workload     22,821   22,821   4.95             4.00
backpressure 16,812   8,804    1.89             1.40
credits      16,582   15,689   3.13             2.59
capacity     6,140    6,140    1.04             1.55
latency      9,655    9,655    1.78             1.48
mask         18,855   27,050   4.90             4.35
idwrap       23,084   16,293   2.93             2.53
ecc          65,663   64,659   11.66            9.88
regs         15,859   15,859   3.33             2.65
core_reset   24,089   17,918   3.18             2.62
reg_reset    15,748   13,050   2.73             2.09
window       8,599    8,599    1.58             1.20
all          243,907  226,537  43.1             36.3
============ ======== ======== ================ ===============

Times are the sign-off command's, from ``--only bench,coverage,mutants``
runs at ``-j 4`` on a machine shared with other runs, where the same run
varies by about 20%. The bench still passes 12 of 12 in ``make bench``
and in the four-state simulator.

::

    PASS  bench        16 of 16 items passed
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

Coverage and the mutant draws are unchanged on that bench: 760 of 760
lines and 276 of 277 branches at the top, 334 of 334 and 103 of 104 in the
plane, the same branch left (``rtl/mcw_plane.sv:294``); mutants 29 of 30
and 18 of 20 at the top with the same three survivors (5, 91, 104), and 30
of 30 and 20 of 20 in the plane. The sign-off command's gate-level
check (``--only gatesim``, from a clone of ``b82fcea`` on release 1.1's
build) passes 24 of 24 items at each level on the synthesized and final
netlists, and every mask run there reads 20,605 cycles without credit.

::

    PASS  gatesim      24 of 24 items passed, 334 s   (mcw_top)
    PASS  gatesim      24 of 24 items passed, 519 s   (mcw_plane)

What is still weaker or open:

* The six shortened runs carry less random traffic. Their reach was
  judged by coverage and the mutant draws only, so rare random
  combinations come up less often than before.
* Only seed 1 was run.
* The top's bench takes about 43 s, still over 40 s. Under 30 s would
  need the ``ecc`` run's register port faster than the 8 ns of the
  specification, a shorter workload run (which sets the power and IR
  figures) or fewer ECC sweep cases, none of which we take.

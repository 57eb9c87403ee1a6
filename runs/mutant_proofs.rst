Mutant proofs: the three survivors of the top's draw
====================================================

The last sign-off run of the top caught 29 of the 30 mutants of its general
draw and 18 of the 20 of its control draw. Three survived the whole bench:

====== ======= ======================================================================
Number Draw    Change
====== ======= ======================================================================
5      all     ``count_a != 3'd0`` stuck at 1 in the credit bank's ``returned``
               (``u_plane2.u_window.u_credits``)
91     control ``!rst_n`` stuck at 0 in the gate enable of slot queue entry 140
               (``u_plane0.u_window.u_queue``)
104    control ``rst_n`` stuck at 1 in ``!rst_n`` of the gate enable of entry 32,
               the same change on another entry
====== ======= ======================================================================

None of them can be killed by the bench, since none changes a port. Each
mutation is kept as a patch under ``tests/cases/mutants/``, and
``make mutant-proofs`` proves each mutated module equal to the original.
The target fails unless every proof passes.
``make test-mutant-proofs`` runs the same proofs on two mutants that do
change the design and passes only when each proof finds the difference.

Credit bank
-----------

When ``count_a`` is zero the selected value is ``count_a``, which is zero,
so the term only repeats what the select gives. The mutated module is
synthesized, and the equivalence checker proves the netlist register by
register against the original RTL and against the mutated RTL. Both
proofs pass, so the two RTL versions have the same registers with the
same next state and the same outputs. That holds for every instance of the
module in any context, so the unit proof covers ``u_plane2`` and the other
planes.

Slot queue
----------

In the original every entry loads ``push_slot`` while ``rst_n`` is low,
and the mutated entry keeps its old slot instead. After the reset the
queue is empty, and an entry is read as the head only once a push has
written it. The module alone is not equal to the original: the equivalence
checker finds ``head_slot`` differing while the queue is empty, which is
true, since the head of an empty queue shows the stale entry. The proof is
therefore made on the module as the release window uses it
(``checks/slot_queue_view.sv``):

* the window drives ``push``, ``pop`` and ``rst_n`` from flops of ``clk``,
* it pops only when the queue is not empty (``refill_read`` holds
  ``!queue_empty``),
* it reads the head only in a ``refill_read`` cycle (``refill_target``)
  and as the address of the header and bitmap macros, whose enable is
  ``bank_write | refill_read``. With ``bank_write`` the address is the
  arriving slot.

The head of an empty queue thus reaches only the address pins of two idle
macros, which the sign-off's mutant rule sets aside as idle pins. The view
hides the head while the queue is empty and gates the pop, and nothing
else.

With that view the equivalence checker found no relation between the
registers within 9 to 14 minutes, in three settings of its reset mode
(excerpt in ``tools/mutant_slot_queue_excerpt.txt``), and gave no answer.
The proof is made instead with SBY and Yices, by k-induction of depth 8 on
a miter of the two views (``checks/slot_queue_miter.sv``), with the
invariant written into it: the pointers agree, every other entry holds the
same slot, and the mutated entry differs only while the tail has not
passed it since the last reset (tail at most the entry, head at most the
tail, count equal to their difference). The claim starts at the first
reset and holds through later ones. Without the invariant the induction
step fails, and ABC's property-directed search alone had not converged
after eight minutes.

Results
-------

============================ ====================== ============= ========
Proof                        Method                 Result        Time
============================ ====================== ============= ========
credit bank, mutant 5        checker, two proofs    equal         22 s
slot queue entry 140, 91     k-induction, depth 8   equal         101 s
slot queue entry 32, 104     k-induction, depth 8   equal         134 s
credit bank term stuck at 0  checker                differs       24 s
slot queue entry 0 ignores   k-induction, depth 8   differs at    34 s
pushes                                              step 5
============================ ====================== ============= ========

``make mutant-proofs`` took 4 min 25 s on four threads (3 passed, 0
failed), and ``make test-mutant-proofs`` 1 min 14 s (2 passed, 0 failed).

::

    credit_bank_count_a: equal to the original
    slot_queue_entry140_reset: equal to the original after reset, proved by induction (101 s)
    slot_queue_entry32_reset: equal to the original after reset, proved by induction (134 s)
    3 passed, 0 failed

What the proofs leave out
-------------------------

* The slot queue proofs hold ``scan_en`` low. In shift mode every gate is
  open in both designs, so the mutation changes nothing there either, but
  that is not proved.
* The slot queue proofs use the bench's model of the clock gate cell, and
  they compare RTL, not netlists.
* The idle address pins of the two refill macros do differ after a reset.
  The proofs hide them by the view, as the sign-off's rule does.
* The invariant is written by hand. The induction checks it, so a wrong
  invariant fails the proof, but the proof rests on the view standing for
  the window, which is argued above from the window's RTL and not proved.

The plane's own draw set aside one mutant by rule, without proof, and drew
another in its place: number 29, ``u_writer.cell_enable`` stuck at 1. It
keeps the nine payload macros enabled in every cycle, so an idle cycle
becomes a read whose data nobody takes, which the rule counts as an unused
read.

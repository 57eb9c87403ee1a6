Protocol models of the credit and release rules
===============================================

A plane sends a window cell to the destinations that hold credit, spends one
credit per destination, and frees the cell's slot once its bitmap is empty.
The fabric returns credits in credit words, software starts the credit path
with the per-plane credit-initialize command, and a core reset clears the
window but keeps the credit path. We model-check these rules in two small
Murphi models ahead of the RTL of ``mcw_release_window`` and
``mcw_cell_reader``. The models are in ``model/`` and are checked with Rumur.

* ``credit_messages.m`` covers the messages between the fabric and one plane.
  A message that arrives in a state that does not expect it is an error.
* ``release_window.m`` covers one plane's window, slot queue, refills and read
  issue, one rule per clock cycle, with every table that these read and write.

``make model`` builds both verifiers (C compiled with ``-O2 -mcx16``), runs
them with 4 threads and fails if either finds an error or runs past five
minutes. It then builds one variant per broken rule and fails unless each
variant stops with its own counterexample, so the main checks are seen to fail
on every run. The models are run outside CI. Outputs and error traces are
written to ``build/model/``.

Fields that hold nothing (empty window entries, queue entries past the count,
a refill or read stage that is not in use, free slots) are undefined in both
models, so states differ only in live contents.

Credit messages model
---------------------

The model holds one plane with 2 destinations and 2 slots, credit counters of
2 bits that saturate, a fabric that grants 3 credits per destination, up to 2
credit words in flight and up to 2 picked cells on their way to the fabric. A
credit word carries two returns of 0 to 3 credits, and both may name the same
destination.

The rules are the fabric sending a credit word, taking the first and the last
beat of a cell, and delivering a buffered cell (which owes the plane a credit),
the plane taking a credit word and picking, the top writing a cell and taking a
free pulse, the credit-initialize command, the link start, the enable mask, and
a core reset and its release. Credit words are taken during a core reset.

The checks are:

* The fabric never takes a cell for a destination that it has no credit
  outstanding for.
* After credit-initialize and the link start, the fabric's outstanding credit
  for each destination equals the plane's counter plus the credits in words on
  the way plus the picks whose first beat has not been taken. This holds across
  every core reset.
* The fabric's own count (outstanding, buffered, owed and partly received)
  stays at its grant, and no counter overflows.
* The top's count of the plane's cells equals the cells held plus the free
  pulses on their way, so the top never writes a full plane.
* From every state the plane can again hold no cell, with every credit back in
  its counters (liveness), and it can again take cells from the top.
* No state is stuck.

Release window model
--------------------

The model holds one plane with window depth 2, 4 slots, a slot queue of 4
entries (one per slot, as in the plane) and 2 destinations with 2-bit
counters. Each clock rule takes a write from the top (no write or a non-empty
bitmap), a credit bit per destination and whether the reader has room for a
cell. The top writes at most once in two cycles and only while its own count
of the plane's cells, which follows the free pulses one cycle late, is below
the slot count. A separate rule stops all credit to the last destination for
good, which the liveness checks need.

Each cycle does the following, from the registered state at its start:

* A write allocates the lowest free slot, writes the payload and bitmap banks,
  and either loads the cell into the first free window entry or pushes its slot
  onto the queue.
* The read of a picked cell is issued unless a write takes the banks. A refill
  read of the bitmap bank is started, under the same condition, when the queue
  is not empty and valid entries plus refills in flight are below the depth.
* The pick takes the oldest entry with an eligible bit, sends that subset,
  clears those bits and the spent credits, and passes the slot to the read
  issue stage. Picks are at least two cycles apart and need room in the reader.
* A refill started in the previous cycle lands in the first free entry.
* The slot of a final send returns to the free map when its read is issued,
  and a free pulse goes to the top.

The checks are:

* No write finds the plane full, and no slot is written while a read of its
  previous cell is still to come.
* No pick spends a credit from a counter at zero.
* Every read issue delivers, for each destination of its subset, the oldest
  cell not yet delivered to that destination. This catches a lost, repeated or
  reordered cell.
* No read waits behind a write twice, the window never overflows, and the
  queue never overflows.
* From every state all cells can be delivered and all slots freed, unless a
  destination has been starved (liveness).
* With the last destination starved, destination 0 can still get every cell it
  is owed or the window is full (liveness). A full window of starved cells is
  the stall that the enable mask is there to clear.

Results
-------

Both models pass. The figures are from one run of ``make model`` with 4
threads. The whole target took 4 min 37 s, most of it in the refill variant.

======================  ==========  ===========  ========  =================
run                     state bits  states       time (s)  result
======================  ==========  ===========  ========  =================
credit messages         86          126,850      5         no error
release window          136         1,103,264    55        no error
starved, with mask      86          1,557        0         no error
======================  ==========  ===========  ========  =================

Each variant below changes one constant and must fail with the stated
message. The variants' state counts change from run to run, because the
threads reach the first error in a different order. The traces we read differ
in detail but not in the mechanisms below.

Some checks have no variant and have not been seen to fail. They are the
write to a full plane and the top's count in both models, the fabric's own
accounting, a cell taken by the fabric without credit (conservation fails
first), a cell sent twice, window and queue overflow, the drain liveness
check of each model and the check that the plane takes cells again.

=====================  ================================  =========  =============================================
variant                change                            states     counterexample
=====================  ================================  =========  =============================================
``no_refund``          no refund at core reset           509        credit conservation fails
``split_halves``       second half overwrites the first  217        credit conservation fails
``early_link``         link may start before initialize  163        credit return before credit initialize
``wide_fabric``        fabric grants 4 to a 2-bit count  515        counter overflow
``starved``            last destination gets no credit   278        deadlock
``admit_with_refill``  arrival loads while a refill      2,457      cell out of order or lost
                       lands
``refill_on_empty``    refill only after an entry        1,872,992  destination 0 stops (liveness, 148 s)
                       empties
``free_at_pick``       slot freed at the pick            344        slot rewritten before its last read
``pick_every_cycle``   picks one cycle apart             11,080     send without credit
``write_every_cycle``  top writes back to back           2,358      read waits twice
=====================  ================================  =========  =============================================

Counterexamples and the tests that cover them
---------------------------------------------

Credit lost at a core reset (``no_refund``)
   A cell is picked, which spends a credit, and a core reset clears the read
   pipeline before the first beat leaves. The fabric still counts that credit
   as outstanding and the plane has lost it for good, so a destination with one
   credit never receives again. Keeping the credit path through the reset is
   not enough on its own. The test is the core-reset run with a fabric model
   that grants one credit per destination and returns one per delivered cell,
   with ``rst_n`` pulsed once in each cycle between a pick and its first beat.
   Every destination must keep receiving.

Both halves of a word name one destination (``split_halves``)
   A word returns one credit in each half for destination 0, and a decoder that
   writes each half separately adds only one. The test is a directed credit
   word with the same destination in both halves, followed by cells for that
   destination. Exactly two must be sent before the plane stops for credit.

Credit returned before credit-initialize (``early_link``)
   The first credit word reaches a counter that is still undefined. The test is
   the power-up sequence of every run, which issues credit-initialize for each
   plane before the fabric model returns any credit, and then checks that each
   destination receives exactly the cells it was granted credit for.

Fabric grants more than a counter holds (``wide_fabric``)
   Four credits reach a 2-bit counter, which saturates and loses one, and
   conservation fails in the same state. The test returns 255 credits and then
   one more to one destination, and checks that ``st_credit_overflow`` is
   asserted and counted.

Destination without credit (``starved``)
   Two cells for destination 1 fill the plane, every credit for destination 0
   is at the plane, and nothing can move. With the enable mask set at any
   point, the model drains and the plane takes cells again. The test is the run
   that withholds one destination's credit for 20,000 cycles and then masks it.
   The other destinations must return to their rate.

Arrival and landing refill load one entry (``admit_with_refill``)
   Two cells fill the window. A third arrives in the cycle that one of them is
   picked for the last time and goes to the queue, because admission reads the
   registered window. Its refill starts in the next cycle, as the picked cell's
   read is issued and its slot returns. One cycle later a fourth cell takes
   that slot and is admitted straight in, in the cycle that the refill lands,
   and both load the same free entry. The queued cell is lost and the fourth
   is sent before it. The test is a directed run that times a write into the
   cycle that a refill lands, with the window full, one queued cell and a pick
   that frees an entry, checked by the per-destination scoreboard.

Refill started only when an entry empties (``refill_on_empty``)
   Each entry that empties while cells are queued requests one refill. An
   entry emptied in the cycle that an arriving cell was queued, and requested
   none, so the window stays one refill short. Once the only cell in the
   window holds just the starved destination, cells for destination 0 stay in
   the queue for good although an entry is free. The test withholds one
   destination's credit with the window not full and checks that queued cells
   for the other destinations are still sent.

Slot freed at the pick (``free_at_pick``)
   A final send is picked, its slot is freed at once, and the write in the next
   cycle takes that slot while the read waits behind the write. The read then
   returns the new cell. The test is a directed case that picks a final send
   in the cycle before a write, while the picked slot is the one that the free
   map would hand out next, with a payload check in the scoreboard.

Picks one cycle apart (``pick_every_cycle``)
   Destination 0 holds two credits, counting one that arrives in the cycle of
   the first spend, and is spent in two consecutive cycles. The flag after the
   second spend comes from the value prepared in the cycle of the first, which
   ignored that spend, so the flag stays set with the counter at zero and a
   later pick sends without credit. The covers are an RTL assertion that picks
   are at least two cycles apart and one that every spent counter is nonzero,
   and a directed case that grants exactly two credits, offers three cells and
   checks that two are sent.

Writes in consecutive cycles (``write_every_cycle``)
   A read waits behind one write, and the next pick comes while a second write
   still holds it in the read issue stage. The cover is an RTL assertion in
   ``mcw_plane`` that ``wr_valid`` is never high in two consecutive cycles.

Decisions for the specification
-------------------------------

The models settle these points, and the specification must state each of them.

* Software issues credit-initialize for a plane before the fabric link returns
  any credit to it and before ingress traffic starts. Credit words that arrive
  earlier are lost.
* When both halves of a credit word name one destination, the decoder adds
  both counts. A counter can therefore take 0 to 6 credits in one cycle.
* At a core reset, the plane gives back to its counters one credit per
  destination for every cell that was picked but whose first beat had not been
  taken. The refund is taken in the first reset cycle from the read pipeline's
  contents, so a counter can gain one credit per cell in flight in the same
  cycle as a credit word.
* The fabric treats a cell cut by a core reset after its first beat as
  received and returns its credits when it discards it.
* The fabric grants at most 255 credits per destination per plane. Counter
  saturation and ``st_credit_overflow`` only report a fabric fault.
* A cell whose last bit is masked is freed with a free pulse to the top and
  counted as a drop. The model holds the enable mask steady across a core
  reset. The block returns ``DEST_ENABLE`` to all ones at a core reset, so
  software writes the mask again after one, before traffic resumes.
* A write allocates its slot and chooses between the window and the queue in
  the write cycle (W1), from the state at the start of that cycle. A pick that
  frees an entry in the same cycle does not admit the arriving cell, which is
  queued and refilled later.
* A refill read is decided and issued in the same cycle, reads the bitmap bank
  only, and lands in the next cycle. A write blocks it for that cycle. A send's
  read uses the other banks, so a refill and a send read never wait for each
  other.
* Admitted and refilled cells load the first free entry after the pick's
  removal and can be picked from the next cycle.
* A final send's slot returns to the free map at the end of the cycle in which
  its read is issued, and the free pulse reaches the top's count one cycle
  later.
* After a spend, the next flag is the prepared value or a credit arriving.
  Otherwise it is the old flag or a credit arriving. The prepared value is
  whether the counter plus the credits arriving is at least 2, ignoring the
  spend. The counter takes the credits and the spend together and then
  saturates at its maximum.
* The only pick stall is the reader's lack of room. Whenever an entry has an
  eligible bit, a pick is made in the first cycle that the pick spacing and
  the reader allow.

What the models leave out
-------------------------

The credit messages model leaves out:

* the flags and cycle timing of the pick, which the release window model has,
* re-initializing credit while the link runs or after a link restart,
* clearing a destination's enable bit again,
* core resets in the starvation runs, because a reset also clears a starved
  window and would hide the stall,
* the other planes, packet ids, reassembly and the register port timing.

The release window model leaves out:

* the enable mask, core reset and credit-initialize, which the credit messages
  model has,
* credit returns of more than one credit per destination per cycle (a larger
  count only fills the counter sooner),
* the read path after the read issue (data capture, correction, output beats,
  ``out_tready`` and the skid), which is reduced to the reader's room input,
* the plane input register (W0), which is a plain delay,
* SEC-DED, headers and packet ids.

The sizes are the smallest at which the rules collide. With three slots, the
top's count, which trails the free by a cycle, never lets a cell arrive in the
cycle that a refill lands, so the admission collision needs a fourth slot. The
window depth of 8, 256 slots and 64 destinations of the plane are not
reached. The age order is kept as a list that closes up after each removal,
which the RTL may build differently as long as the oldest entry wins.

Protocol models of the credit and release rules
===============================================

A plane sends a window cell to the destinations that hold credit, spends one
credit per destination, and frees the cell's slot once its bitmap is empty.
The fabric returns credits in credit words, software starts the credit path
with the per-plane credit-initialize command, and a core reset clears the
window but keeps the credit path. Inside the plane, a cell read and a cell
write share single-port banks. We model-check these rules in two small Murphi
models of ``mcw_release_window``, ``mcw_cell_writer`` and ``mcw_cell_reader``.
The models are in ``model/`` and are checked with Rumur.

* ``credit_messages.m`` covers the messages between the fabric and one plane.
  A message that arrives in a state that does not expect it is an error.
* ``release_window.m`` covers one plane's input register, bank use, window,
  slot queue, refills, read issue and slot return, one rule per clock cycle,
  with every table that these read and write.

``make model`` builds both verifiers (C compiled with ``-O2 -mcx16``), runs
them with 4 threads (``MODEL_THREADS``) and fails if either finds an error or
one run goes past five minutes. It then builds one variant per broken rule
and fails unless each variant stops with its own counterexample, so the main
checks are seen to fail on every run. The models are run outside CI. Outputs
and error traces are written to ``build/model/``.

Fields that hold nothing (empty window entries, queue entries past the count,
an empty input register, a refill, read or return stage that is not in use,
free slots) are undefined in both models, so states differ only in live
contents.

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
counters. Each clock rule takes a write at the plane's pins (none, or a
non-empty bitmap), a credit bit per destination and whether the reader has
room for a cell. The top writes at most once in two cycles and only while its
own count of the plane's cells, which follows the free pulses one cycle late,
is below the slot count. A separate rule stops all credit to the last
destination for good, which the liveness checks need.

Each cycle does the following, from the registered state at its start:

* A write at the pins (W0) allocates the lowest free slot and loads the
  plane's input register.
* The read of a cell picked in the previous cycle takes the payload and check
  banks. It never waits.
* The write in the input register (W1) goes to all the banks together, unless
  it meets that read. It then stays in the register and writes in the next
  cycle.
* A cell is admitted in the cycle that its write reaches the banks. It loads
  the first free window entry, or its slot is pushed onto the queue.
* A refill read of the bitmap bank is started when the queue is not empty,
  valid entries plus refills in flight are below the depth and no write takes
  the banks in that cycle. A write that waits does not block it. The refill
  lands in the first free entry in the next cycle.
* The pick takes the oldest entry with an eligible bit, sends that subset,
  clears those bits and the spent credits, and passes the slot to the read
  stage. Picks are at least two cycles apart and need room in the reader.
* The slot of a final send returns to the free map one cycle after its read,
  which is two cycles after the pick. The top's count takes the free pulse one
  cycle later.

The checks are:

* No write finds the plane full, and no slot is written to the banks while a
  read of its previous cell is still to come.
* No cell read and no refill read is issued for a slot whose write has not
  reached the banks.
* No pick spends a credit from a counter at zero.
* Every read delivers, for each destination of its subset, the oldest cell not
  yet delivered to that destination. This catches a lost, repeated or
  reordered cell.
* No write waits twice, no write arrives while another waits in the input
  register, the window never overflows, and the queue never overflows.
* The top's count equals the slots held plus a free pulse on its way.
* From every state all cells can be delivered and all slots freed, unless a
  destination has been starved (liveness).
* With the last destination starved, destination 0 can still get every cell it
  is owed or the window is full (liveness). A full window of starved cells is
  the stall that the enable mask is there to clear.

Results
-------

Both models pass. The figures are from one run of ``make model`` with 4
threads. The whole target took 3 min 21 s, compilation included. The release
window model and its admission configuration take most of it.

``admit_in_register`` is a configuration that must pass. It admits a cell in
its first cycle in the input register, whether or not its write waits, and
shows that the admission rule has a cycle of slack (see the decisions below).

======================  ==========  ===========  ========  =================
run                     state bits  states       time (s)  result
======================  ==========  ===========  ========  =================
credit messages         86          126,850      3         no error
release window          152         1,157,984    54        no error
starved, with mask      86          1,557        0         no error
admit in register       152         1,171,232    58        no error
======================  ==========  ===========  ========  =================

Each variant below changes one constant and must fail with the stated
message. The ``refill_on_empty`` variant also runs with 3 slots, which shows
the same stall in 12 s instead of about three minutes. The variants' state
counts change from run to run, because the threads reach the first error in a
different order. The traces we read differ in detail but not in the
mechanisms below.

Some checks have no variant and have not been seen to fail. They are the
write to a full plane and the top's count in both models, the fabric's own
accounting, a cell taken by the fabric without credit (conservation fails
first), a cell sent twice, window and queue overflow, the drain liveness
check of each model and the check that the plane takes cells again.

========================  ===================================  =======  =============================================
variant                   change                               states   counterexample
========================  ===================================  =======  =============================================
``no_refund``             no refund at core reset              4,365    credit conservation fails
``split_halves``          second half overwrites the first     117      credit conservation fails
``early_link``            link may start before initialize     122      credit return before credit initialize
``wide_fabric``           fabric grants 4 to a 2-bit count     187      counter overflow
``starved``               last destination gets no credit      249      deadlock
``admit_with_refill``     admission loads while a refill       142,995  cell out of order or lost
                          lands
``refill_on_empty``       refill only after an entry empties   166,624  destination 0 stops (liveness, 12 s)
``admit_at_arrival``      admitted at the pins (W0)            2,975    read before its write reached the banks
``free_at_first_read``    slot returned after the first read   11,054   slot rewritten before its last read
``pick_every_cycle``      picks one cycle apart, held while    48,998   send without credit
                          a write waits
``pick_past_wait``        picks one cycle apart                5,538    write waits twice
``write_every_cycle``     top writes back to back              545      write arrives while another waits
========================  ===================================  =======  =============================================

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
   asserted and counted. A word whose two halves name that destination must
   add one to ``CREDIT_OVERFLOWS``, and a word whose halves name two saturated
   destinations must add two. The model keeps only an overflow flag, so it
   does not check these counts.

Destination without credit (``starved``)
   Two cells for destination 1 fill the plane, every credit for destination 0
   is at the plane, and nothing can move. With the enable mask set at any
   point, the model drains and the plane takes cells again. The test is the run
   that withholds one destination's credit for 20,000 cycles and then masks it.
   The other destinations must return to their rate.

Admission and landing refill load one entry (``admit_with_refill``)
   Two cells fill the window. A third is written in the cycle that one of them
   is picked for the last time and is queued, because admission reads the
   registered window. Its refill starts in the next cycle, while the picked
   cell's read has the payload banks and no write takes the bitmap bank. A
   fourth cell reaches the pins in that cycle, is written in the next and is
   admitted straight in, in the cycle that the refill lands. Both load the
   same free entry, the queued cell is lost and the fourth is sent before it.
   The test is the window run, which sweeps arrivals from 8 cycles before to
   10 cycles after a credit word at each window level, checked by the
   per-destination scoreboard.

Refill started only when an entry empties (``refill_on_empty``)
   Each entry that empties while cells are queued requests one refill. An
   entry emptied in the cycle that a written cell was queued, and requested
   none, so the window stays one refill short. Once the only cell in the
   window holds just the starved destination, cells for destination 0 stay in
   the queue for good although an entry is free. The test is the second part
   of the window run, which withholds one destination's credit with the window
   not full and checks that queued cells for the other destinations are still
   sent.

Cell admitted as it reaches the pins (``admit_at_arrival``)
   The window is full and its younger cell is picked for the last time in the
   cycle that a new cell reaches the pins. The new cell is queued at once. In
   the next cycle the picked cell's read takes the banks, so the new write
   waits in the input register, while the entry that the pick emptied starts
   a refill of the queued cell. The refill reads the bitmap bank a cycle
   before the write reaches it. The cover is the RTL itself, which admits
   with ``bank_write``, together with the window run's sweep. A refill of
   stale contents would send a cell to the wrong destinations, which the
   scoreboard reports.

Slot returned after the cell's first read (``free_at_first_read``)
   A cell for both destinations is sent to destination 0 first. Its slot
   returns after that read, the next write takes it, and the bank write
   replaces the cell before destination 1 has had it. The scoreboard checks
   every cell that a plane sends, so the credits run covers it, because it
   gives the destinations of one multicast group their credit at different
   times.

Picks one cycle apart (``pick_every_cycle``)
   Destination 0 holds two credits, counting one that arrives in the cycle of
   the first spend, and is spent in two consecutive cycles. The flag after the
   second spend comes from the value prepared in the cycle of the first, which
   ignored that spend, so the flag stays set with the counter at zero and a
   later pick sends without credit. The picks are held while a write waits,
   so that the bank rule holds and only the credit flags fail. The covers are
   an RTL assertion in ``mcw_plane`` that every spent counter is nonzero, and
   a directed case in the credits run that grants exactly two credits, offers
   three cells and checks that two are sent.

Picks one cycle apart past a waiting write (``pick_past_wait``)
   A cell for both destinations is picked for destination 1 in the cycle that
   a new cell reaches the pins. The read in the next cycle makes the write
   wait, and destination 0 is picked in that cycle, so its read meets the
   write again. The cover is the RTL assertion in ``mcw_plane`` that a bank
   write never waits twice, and ``pick_open`` in ``mcw_release_window``, which
   keeps picks two cycles apart.

Writes in consecutive cycles (``write_every_cycle``)
   A cell is picked in the cycle that a write reaches the pins. Its read makes
   that write wait in the input register, and the next write arrives in that
   cycle and would overwrite it. The covers are the RTL assertion in
   ``mcw_plane`` that ``wr_valid`` is never high in two consecutive cycles,
   and the top's spray, which skips a plane written in the previous cycle.

Decisions for the specification
-------------------------------

The models settle these points, and the specification must state each of them.

* Software issues credit-initialize for a plane before the fabric link returns
  any credit to it and before ingress traffic starts. Credit words that arrive
  earlier may be lost.
* When both halves of a credit word name one destination, the decoder adds
  both counts into one return. A counter can therefore take 0 to 6 credits
  from one word, and such a word counts at most once in ``CREDIT_OVERFLOWS``.
  Halves that name two destinations are two returns and can count twice.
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
  counted as a drop. The block returns ``DEST_ENABLE`` to all ones at a core
  reset, so software writes the mask again after one, before traffic resumes.
  The model sets the mask only in runs without a core reset, so it does not
  cover that return.
* A cell read takes the payload and check banks in the cycle after its pick,
  always. A write that meets it waits exactly one cycle in the input register
  and then writes all eleven banks together. Writes to one plane at least two
  cycles apart and picks at least two cycles apart are both needed. Without
  the first a waiting write is overwritten, and without the second a write
  waits twice.
* A cell is admitted in the cycle that its write reaches the banks, from the
  state at the start of that cycle. A pick that frees an entry in the same
  cycle does not admit the cell, which is queued and refilled later.
  Admission in the cell's first cycle in the input register, whether or not
  the write waits, also passes, because the next refill or pick comes after
  the write. Admission at the pins does not.
* A refill read is decided and issued in the same cycle, reads the bitmap and
  header banks only, and lands in the next cycle. It yields to a bank write,
  not to a write that waits. A cell read uses the other banks, so a refill
  and a cell read never wait for each other.
* Admitted and refilled cells load the first free entry after the pick's
  removal and can be picked from the next cycle.
* A final send's slot returns to the free map one cycle after its read is
  issued, and the free pulse reaches the top's count one cycle later. Only the
  final send returns it.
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
* the count in ``CREDIT_OVERFLOWS``, of which it keeps only a flag,
* re-initializing credit while the link runs or after a link restart,
* clearing a destination's enable bit again,
* core resets in the starvation runs, because a reset also clears a starved
  window and would hide the stall,
* the other planes, packet ids, reassembly and the register port timing.

The release window model leaves out:

* the enable mask, core reset and credit-initialize, which the credit messages
  model has, and with the mask the entries that it empties, which the RTL
  picks without a read,
* credit returns of more than one credit per destination per cycle (a larger
  count only fills the counter sooner),
* the read path after the read issue (data capture, correction, output beats,
  ``out_tready`` and the skid), which is reduced to the reader's room input,
* the top's row write register. The model's top decides in the cycle that the
  write reaches the plane, so it can write a cycle sooner after a free than
  the RTL's can,
* the payload, check and header banks, whose use follows the bitmap bank's,
  and SEC-DED and packet ids.

The sizes are the smallest at which the rules collide. With three slots, the
top's count, which trails the free by a cycle, never lets a cell be admitted
in the cycle that a refill lands, so the admission collision needs a fourth
slot. The window depth of 4, 256 slots and 64 destinations of the plane are
not reached. The age order is kept as a list that closes up after each
removal, which the RTL may build differently as long as the oldest entry
wins.

Design review
=============

The review of the plan worked concrete cases through it and recomputed its
budgets. Each row below gives a fault that was shown with a failing case,
its severity, the fix that the plan now carries, and the test or run that
covers it. R15 to R18 are later changes to the architecture, reviewed in
the same way. R19 to R23 come from a second reading of the plan against the
requirements, with cases worked by hand. R24 to R31 come from a reading of
the routed design of commit ``3653261``, and R32 from release 1.0's
sign-off. R33 to R41 come from a reading of the SRAM clock gates of commit
``dd9c7c6``, with the runs named in each row, R42 to R44 from the
review of release 1.1's timing, R45 to R47 from cases worked at the
top's ports on the RTL of commit ``1c8e9ea`` (release 1.2), and R48 from
the flat timing of release 1.3.

The status column says whether the covering test or run has passed, as of
the commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The plane's SRAM area was counted from ten macros (6,671 um2 in place
       of 7,374) and its cell area left out the 6,400 scan flops. A
       135 x 133 um plane would then start near 61% utilization, not 53%.
     - serious
     - Plane sized from all eleven macros and the flop count, a core of
       20,700 um2 (144.0 x 144.18 um), and the die derived again.
     - First synthesis and plane floorplan, where the utilization check
       reads 53%.
     - passed: the plane floorplan reads 53.0% (148.93 x 149.04 um core)
   * - R2
     - The five top SRAMs stacked in one column are 334.6 um tall, more than
       the 308 um between the corridors.
     - serious
     - Two columns (group table 168 um, reassembly 166.6 um) with their pin
       edges facing a 16 um logic lane, and a west strip of 62 um.
     - Top floorplan, with the macro placement check (inside the die, no
       overlap).
     - passed: the top floorplan check finds every macro inside the die with no overlap
   * - R3
     - Where the north corridor passes plane 1's west edge it carries plane
       1's write bus and plane 0's outputs, over 1,000 wires, and a 22 um
       corridor holds about 726.
     - serious
     - Corridors sized from the full cut of the port lists (1,114 wires at
       about 33 usable tracks per um), 126 rows or 34.02 um.
     - Top global route with plane abstracts, with no overflow on M2, M4 and
       M6 in the corridors.
     - passed at the routed top (global route without overflow, no router violations); the placement-stage estimate still showed 13 gcells north and 11 south
   * - R4
     - With one source point per bump on a 50 um pitch, the planes' SRAM
       power alone (about 1.8 W/mm2 at the first plane size) reads about
       3.1% at the top, over its first share of 2.2%.
     - serious
     - Bumps modelled as 16 um pads, with source points on the M9 straps
       under each pad. Shares set to 2.4% top and 0.6% plane, from the
       plane's expected 0.3%.
     - IR check of the top with those sources and 3 mW per SRAM, and IR
       check of the plane.
     - passed: the plane in its whole run; the top at 1.93% on VDD and 2.04% on VSS against its 2.4% share, with wider M8 and M9 straps and eight bump columns a rail (run 5 of top route 4, commit 3653261; the whole run of commit 15beaf0 had failed at 2.46% and 2.56%)
   * - R5
     - Window depth moves the plane by only about 6% either way, while the
       slot queue (about 4,600 instances), the ECC logic and hold buffers
       (about 5,000) only show after synthesis. A depth set at the first
       synthesis lands near 29,700 placed.
     - serious
     - Depth set from the placed count after the clock tree and hold repair.
       If depth 4 still overshoots, the planned size is corrected and no
       function is cut.
     - Instances per module at synthesis, and placed cells per plane after
       the clock tree.
     - counted: 23,732 cells at depth 4 against 27,202 at depth 8 at synthesis, 34,080 routed at depth 4, so the planned plane size is corrected to about 34,000
   * - R6
     - A core reset clears credits that the fabric still counts as granted,
       and credit returns during the reset are lost, so a destination can
       lose its credit for good.
     - serious
     - Credit path kept through a core reset and still accepting returns.
       It is cleared only by the per-plane credit-initialize command.
     - Testbench run that pulses ``rst_n`` in mid-traffic with a fabric
       model returning one credit per delivered cell. Every destination
       keeps receiving.
     - passed on the RTL (core-reset run)
   * - R7
     - A destination that never gets credit fills the window and stops its
       plane, then every plane, and ``s_axis_tready`` stays low.
     - serious
     - Destination enable mask in a register, clearing the destination's
       bits from the window and from new cells and counting the drops.
       Per-plane stall counter.
     - Testbench run that withholds one destination's credits for 20,000
       cycles. The other destinations keep their rate once it is masked.
     - passed on the RTL at commit ``b82fcea`` (mask run, 20,605 cycles without credit, 18,000 beats in 18,000 cycles once masked); release 1.1's mask run withheld the credit for about 10,400 cycles only (run record Bench time)
   * - R8
     - 11-bit packet ids wrap while a plane still holds a cell of the old
       packet (one-cell packets, plane 0 stopped for 3,200 cycles), and the
       old packet's reassembly row is overwritten.
     - serious
     - Planes report their oldest held packet id, and the segmenter holds a
       packet whose id is still live. The 20-bit sequence numbers then do
       not alias.
     - Id-wrap run: one-cell packets with one plane stopped for 4,000
       cycles. Every delivered cell matches its live packet.
     - passed on the RTL (id-wrap run)
   * - R9
     - With a synchronous-only reset, ``s_axis_tready``,
       ``plane<p>_tvalid`` and ``reg_ack`` complete handshakes for two or
       three edges after the reset input falls, and gated flops miss a
       synchronous reset.
     - serious
     - Synchronizers that assert at once, those outputs gated by them at the
       top, and the reset in every clock-gate enable. The integration notes
       say how the fabric treats a cut cell.
     - Reset-alone runs for each domain, checking that no handshake
       completes at any edge while a reset is low and that the window is
       empty after the reset.
     - passed on the RTL (core-reset and register-reset runs)
   * - R10
     - The assertion of the 7-cycle pick-to-beat bound fails whenever the
       output's ready falls.
     - serious
     - The bound and its assertion count only cycles with ``out_tready``
       high.
     - Backpressure run with the assertion on, and the figure of the
       latency run.
     - passed on the RTL (backpressure run, pick to first beat 5)
   * - R11
     - A registered ``out_tready`` loses or repeats beats, and a skid of one
       cell cannot hold the three cells in flight. Reserving room before
       each pick cuts the rate to one cell in 7 cycles.
     - serious
     - ``out_tready`` enables the output register directly. The reader picks
       only when each cell in flight has a place, and the later stages can
       hold.
     - Full-load run with one-cycle and long ready drops and a beat-by-beat
       scoreboard, with ``plane_rate_pct`` at 50.
     - passed on the RTL (backpressure run, plane rate 50)
   * - R12
     - In window admission, a refill in flight and an arrival in the same
       cycle load one free entry twice and lose a cell, and a refill
       started only when an entry empties strands a queued cell.
     - serious
     - Refill whenever the valid entries plus refills in flight are fewer
       than the depth and the queue is not empty. An arrival goes straight
       in only with an empty queue and no refill in flight.
     - Window Murphi model at depth 2 with a one-entry queue, and a
       directed run that times an arrival against the last send.
     - passed (both models, and the window run)
   * - R13
     - A fixed plane share of 40% of the period (376 ps) leaves the top
       66 ps for plane 0's outputs across 150 um of corridor, and 116 ps for
       the credits.
     - serious
     - Each crossing split from its own budget. Plane outputs leave a flop
       at the pin (about 120 ps in the plane, 322 ps for the top), and
       credits are registered beside the east edge.
     - Early flat timing on the placed top for plane 0's output and credit
       paths.
     - passed: flat timing of the routed levels of commit 3653261 (SS) gives plane 0's longest output path +92.8 ps, its credit input +22.0 ps and its decoded credits +288.9 ps, and the worst path of all +3.1 ps (run records plane_route_3 and top_route_4)
   * - R14
     - The pick is internal, so the testbench cannot measure pick to first
       beat at the ports.
     - minor
     - The specification states the credit-to-pick latency. The testbench
       measures credit to first beat and subtracts it.
     - Latency run on the RTL and on both netlists.
     - passed on the RTL and on both netlists of the plane and of the top: each gate-level latency run of the top's sign-off (synthesized and final netlists, seeds 1 to 3 and the all-ones start) prints 5 cycles, derived as credit to first beat (9) less the credit-to-pick latency of 4
   * - R15
     - Refills of the header bank would compete with cell reads on a
       single-port bank at full write and read rate. A write and a read
       every two cycles leave no cycle for a refill.
     - serious
     - The header bank is read at refill time with the bitmap bank, and the
       header rides in the window entry and down the read pipeline. A cell
       read gathers 576 bits from the eight payload banks and the check
       bank.
     - Sustained workload run with refills active, with
       ``plane_rate_pct`` at 50.
     - passed on the RTL (plane rate 50)
   * - R16
     - A plane whose window is empty while its queue holds cells cannot
       name its oldest packet id, because the id of a queued cell is not
       stored. An id reuse could then go unnoticed.
     - serious
     - The plane reports ``st_oldest_valid`` beside ``st_oldest_id`` and
       ``st_held``. While a plane holds cells with no valid oldest id, the
       top holds every new packet.
     - The id-wrap run of R8.
     - passed on the RTL (id-wrap run)
   * - R17
     - With the bank write first, every cell read that meets a write waits a
       cycle, and since picks are no faster than the output drains, each
       wait is an output cycle lost for good. The workload's plane rate was
       43.84 per 100 cycles at depth 4 and 49.61 at depth 8.
     - serious
     - The cell read takes the banks first, always in the cycle after its
       pick. A meeting write waits one cycle in the plane's input register
       and then writes all eleven banks. Pick to first beat is exactly 5
       cycles.
     - Workload run (``plane_rate_pct`` 50), latency run, the window model
       with its ``admit_at_arrival`` and ``pick_past_wait`` variants, and the
       plane's assertions that a write never waits twice.
     - passed on the RTL
   * - R18
     - Keeping the credit path through a core reset is not enough. A cell
       picked before the reset has spent its credit, the reset clears it
       from the read pipeline, and the fabric never sees it, so a
       destination with one credit never receives again (credit-message
       model, ``no_refund``).
     - serious
     - At a core reset the plane gives back the credit of every cell picked
       but whose beat 0 was not transferred. The planes take their reset on
       the clock, two cycles after the synchronizer, so every plane flop
       sees the same first reset cycle.
     - Core-reset run with one credit per destination and a reset at each
       of 20 offsets after a pick, and the credit-message model.
     - passed on the RTL
   * - R19
     - The reset synchronizer's output falls at any point in the cycle and
       reached the logic, the clock-gate enables and the port gates
       directly. A group-table write in flight could then see its address
       register cleared and its write enable not, and overwrite entry 0,
       which a core reset must keep. The port's ready could fall in
       mid-cycle at a neighbor that still runs, and timing analysis had no
       edge to time the assertion from.
     - serious
     - Two plain flops follow each synchronizer, and only their outputs
       (one copy for the top's logic, one for the planes, one per plane
       output gate) reach the logic and the port gates. A reset now starts
       and ends at an edge, two edges after the input falls and four after
       it rises.
     - The reset-path check on the top's netlist (1,348 paths bypassed the
       clocked stages before, 0 after), the timing of every reset path as a
       synchronous one, and the core and register-port reset runs, which
       drop each reset at points inside a cycle and check that the
       handshake outputs change only at clock edges and the group table
       keeps every entry.
     - passed: the reset-path check on the top's synthesized netlist, and the core and register-port reset runs on the RTL (the edge assertion fired 40 times in core_reset on the RTL before the fix)
   * - R20
     - A cell picked for a destination with one credit, and then cut by a
       core reset before its beat 0, loses that credit for good.
     - serious
     - Already carried by R18: the reset gives back the credit of every
       cell picked whose beat 0 was not transferred, and the fabric returns
       the credit of a cell cut after beat 0.
     - Core-reset run with a directed case: one credit, the plane's ready
       held low, a reset two cycles after the pick, and the credit still
       there after it.
     - passed on the RTL before and after the second review's changes (core_reset run)
   * - R21
     - The packet processor is not reset with the block. After a core reset
       in mid-packet it resumes with the next beat, which the cleared
       ingress took as the first beat of a new packet, with a new id and a
       lookup, and sent out as a whole packet.
     - serious
     - The ingress keeps an in-packet bit through a core reset, set at
       start-up by a register command (``INGRESS_INIT``). A reset that ends
       inside a packet leaves the ingress discarding beats up to and
       including ``tlast``, counted in ``DISCARDED_BEATS``.
     - Core-reset run with a 10-beat packet cut after beat 4, and a reset
       between packets that discards nothing.
     - passed on the RTL (core_reset run: 6 beats discarded, the next packet takes id 0); on the RTL before the fix the rest of the packet left as a new packet
   * - R22
     - A plane whose ready stays low holds a cell's last send in its
       reader, with the slot already free, so its oldest-id report moves on
       to the next stored packet. After the ids wrap through the other
       planes, the old id is issued again while the old cell is still to
       leave.
     - serious
     - The plane's oldest held cell is chosen among the window's oldest and
       every cell in the reader, by sequence number, so an id stays live
       until the last beat of its cell's last send is transferred.
     - Id-wrap run with plane 0's ready held low on a last send while the
       other planes carry 2,048 packets, checking every accepted packet's
       id against the live set.
     - passed on the RTL (idwrap run); on the RTL before the fix 12 cells of packets that took live ids were written
   * - R23
     - One cell waiting for a destination that never gets credit stops the
       ingress after the ids wrap, while every stall counter stays at zero,
       since the window is not full.
     - moderate
     - ``ID_STALL_CYCLES`` counts the cycles in which a first beat waits
       for its id, and ``OLDEST_BITMAP`` gives each plane's oldest held
       cell's destinations still to be sent, beside the oldest id in
       ``PLANE_STATUS``.
     - Id-wrap run with a destination that never gets credit: the counter
       grows, the registers name the cell and the destination, and
       clearing the destination in ``DEST_ENABLE`` lets the ingress go on.
     - passed on the RTL (idwrap run: ID_STALL_CYCLES grows over the wait, OLDEST_BITMAP names the destination)
   * - R24
     - The credit decoder's word registers at the corridor ends took the
       clock 50.2 ps after the port registers' mean at SS, against 47 ps.
       The tree builder reached them through branch points legalized into
       the column channel, and routing stretched those branches.
     - serious
     - The top's registers in the east halves of the corridors hang on
       corridor leaves fed from the trunk's tap, balanced ahead of the mean
       for the wire that routing adds; the levels are matched with no lead.
     - Top sign-off, clocks; ``make port-groups`` at SS, TT and FF (run
       record of top route 5).
     - passed in release 1.1: every port register within 47 ps of the mean at SS, TT and FF in the top's sign-off, with the clock gates placed at their registers' middle and late branches moved up on the routed wires (run record of top route 6); release 1.0 had two of the spray's gated south registers 53.4 ps after the mean at SS
   * - R25
     - A fifth of all instances were hold cells (6,786 of 36,442 in a
       plane, 11,354 of 45,560 at the top), and their causes were not
       counted.
     - moderate
     - Counted by endpoint and by where the clock paths part. Plane inputs
       take their earliest arrival from the flat timing, scan runs are
       stitched again by clock leaf after the tree, the hold margin is
       3 ps, delay cells are allowed for hold, and the levels are matched
       with no lead.
     - ``make hold-cells`` on the release build; hold at FF in both
       sign-off runs and in the flat timing (run record Hold cells by
       cause).
     - passed in part: release 1.1 holds 1,982 hold cells in a plane and 4,812 at the top (6,786 and 11,354 before, ``make hold-cells``); hold is met at FF in the plane's sign-off (+5.5 ps), the top's (+6.6 ps) and the flat timing (+5.4 ps); the top's input ports keep their padding (run record Hold cells by cause)
   * - R26
     - The flat timing left the 49 SRAM clock pins out of insertion and
       skew, though they are sinks of the core clock.
     - moderate
     - The flat timing counts every sink and names the latest and earliest
       of each kind.
     - ``make flat-timing``, and its bad case with late SRAM clocks.
     - passed: the flat timing counts 33,445 sinks with the 49 SRAMs and fails on its late-SRAM case; on release 1.1 it reads 576.5 ps of insertion and 80.6 ps of skew at SS (R31)
   * - R27
     - The repair on extracted wires was the tail of the route stage, not a
       stage that can be rerun or read on its own.
     - minor
     - ``eco.tcl`` at each level, with its own database, make target and
       a record of what it changed (``eco_changes.txt``).
     - The release build's ECO logs.
     - passed: in release 1.1 the ECO added 39 cells in the plane and 2,633 at the top, each recorded in its ``eco_changes.txt``; the top's ECO also moved five clock branches up on the routed wires, 16 moves in four rounds, which release 1.1's record left to the log and the record of commit ``6124dc0`` lists
   * - R28
     - Two slot-queue clock-gate enable mutants survived the top's draw,
       argued but not proven to have no effect.
     - minor
     - Proved equal to the original, with the credit bank's count term.
     - ``make mutant-proofs`` and its refuted bad cases (run record
       Mutant proofs).
     - passed at commit ``f1e1267``: ``make mutant-proofs`` proves 3 of 3 and refutes both bad cases; two proofs run by SBY, since the equivalence checker gave no answer for them (run record Mutant proofs)
   * - R29
     - A register write whose request a register-port reset drops while a
       core reset holds the core was loose in the specification, and the
       testbench accepted either outcome.
     - minor
     - The Interface note, Resets, settles it: the write is never carried
       out nor acknowledged, with the exact bound at the end of the core
       reset.
     - ``reg_reset`` run, in every order of the two resets.
     - passed: ``reg_reset`` run in the bench of both sign-off runs of release 1.1
   * - R30
     - The testbench's runs took about 63 s, over the 40 s that the
       sign-off command notes as slowing its gate-level and mutant runs.
     - minor
     - Inputs change at the falling edge, the stall and latency runs wait
       no longer than they must, and ``make bench`` runs four at a time.
     - Bench time in the sign-off runs (run record Bench time).
     - open: 43 s at the top and 36 s in the plane at commit ``b82fcea``, against 47 s and 49 s in the sign-off of release 1.1 (run record Bench time)
   * - R31
     - The insertion and skew figures were read without the clock's
       behaviour under routing: long clock legs beside the corridor buses
       route later than the tree stage's estimate.
     - serious
     - Corridor leaves balanced with an allowance for the routed wire;
       clock gates placed at their registers' middle; branches more than
       30 ps after the mean on the extracted wires moved up a level in the
       ECO stage, up to six times, and routed again.
     - Flat timing of the release build; the top's sign-off, clocks.
     - passed in release 1.4: skew across both levels 85.2 ps at SS and 74.7 ps at FF, insertion 583.6 ps (run record of release 1.4); release 1.3 read 632.5 ps and 116.1 ps at SS (R48), release 1.1 80.6 ps and 576.5 ps
   * - R32
     - The plane's inputs met their registers with no buffer once their
       hold cells were gone, and sign-off's ``port_buffers`` failed on 63
       of them.
     - moderate
     - After hold repair, every input that still meets a register gets a
       buffer beside its pin (72 in the release build); inputs may meet
       only buffers and inverters.
     - The plane's sign-off, electrical (run record Plane port buffers).
     - passed in release 1.1: ``port_buffers`` passes, setup +1.1 ps at SS and hold +5.5 ps at FF in the plane's sign-off
   * - R33
     - The gated macro keeps its last read data where the model gave X in a
       cycle after one without an access, so a consumer that read the banks
       a cycle late would now take an old word unnoticed. Every consumer
       takes the data in the cycle after its own access: the reader's
       capture registers on ``landing``, the window's insert on
       ``refill_pending``, the lookup on ``lookup_fresh`` (with
       ``held_bitmap`` loaded in that same cycle) and both table reads on
       ``reading``. A read that meets a write enables the cell banks in both
       cycles, and back-to-back accesses keep the gate open.
     - none
     - None needed.
     - The four-state bench, all 12 runs, on the RTL with each wrapper's
       read data forced to X in every cycle after one without ``ce``, and
       the same forcing a cycle late as its bad case (directed runs outside
       the repository).
     - passed: 12 of 12 with the forcing, capacity 256, the mask run's
       credit stall and table access under traffic (``regs``) among them;
       the bad case fails ``workload`` with 41 errors and ``regs``
   * - R34
     - With the gate, a macro never sees a clock edge without ``ce`` in
       functional mode, so the models' X on a read after an idle cycle is
       dead code. That X was how the bench checked that bank data is used
       only in the cycle after its access. A later change that reads a held word would pass the bench, and line
       and branch coverage cannot show it, since the wrappers hold only
       instances.
     - moderate
     - An own check runs the four-state bench on the RTL as it is, with
       macro models of its own in place of the bench's. Their read data is
       X in every cycle that does not follow an access, counted on the
       wrapper's free clock, and they behave as the bench's models
       otherwise. The wrappers and the bench do not change.
     - ``make sram-idle-read``, all 12 runs, in the own checks. Its bad
       cases in ``make test-own-checks`` are a group lookup without its held
       bitmap, a missing file list, a run that does not end in time and a
       missing simulator.
     - passed: 12 of 12 runs in 37 s with all 49 macros checked. The cell
       banks and the group table are read in every run, the bitmap and
       header banks in eight, and the reassembly table in ``regs``,
       ``idwrap`` and ``core_reset``. The lookup without its held bitmap
       passes the bench's four-state runs with its own models 12 of 12 and
       fails the check in ``mask`` with 40 errors. The other three bad cases
       fail as well
   * - R35
     - A gate that never closes changes only power. Each wrapper with ``ENA``
       tied high, or with the macro's ``ce_in`` tied high (which the gate
       makes redundant in functional mode), passes every run of the bench.
       The equivalence proof holds ``scan_en`` at 0 and so does not see the
       gate's ``SE`` pin either. A mutant draw that lands on the wrappers'
       gate connections would leave survivors.
     - minor
     - The SRAM-gate check of the netlists covers these faults (it fails on
       an enable tied high, a bypassed gate and ``SE`` tied low, and matches
       ``ENA`` with ``ce_in``). Survivors on those lines are recorded as
       power-only and referred to that check.
     - The four-state bench on both mutants (directed runs outside the
       repository); ``make sram-gates-final`` on the routed netlists of both
       levels.
     - passed for release 1.2's draws: both mutants pass 12 of 12 runs,
       the SRAM-gate check passes on the routed build of ``dd9c7c6`` and in
       the own checks of release 1.2's build, and neither level's sign-off
       draw landed on a gate connection (survivors 91 and 104 only, both in
       the slot queue)
   * - R36
     - The gate's latch starts unknown in four states, and so does the
       macro clock until the enable's flops are reset. Every SRAM enable
       comes from flops that the core reset clears, or is cut by the
       plane's reset itself (``refill_read``), so the latch is known from
       the first reset cycle on. A core or register-port reset later in a
       run never makes it unknown again.
     - none
     - None needed.
     - ``make bench-four-state`` and ``make x-check``, and both again with a
       probe on the output of each of the 49 gates (directed runs outside
       the repository).
     - passed: the bench 12 of 12 and the X check with 0 unknown samples;
       the last unknown gate output is at 2.35 ns in every bench run and at
       4.23 ns in the X check, inside the first reset, and none follows in
       the ``core_reset`` and ``reg_reset`` runs
   * - R37
     - The SRAM gates have no reset term in their enables, unlike the
       register gates (``| ~rst_n``), so a reset clocks no macro by itself.
       The enables of the cycle in which a reset takes effect still reach
       the macros, as before the change, and from the next edge every enable
       is low. The
       group and reassembly tables are therefore kept through a core reset,
       in either order with a register-port reset.
     - none
     - None needed.
     - The ``core_reset`` and ``reg_reset`` runs, two-state and four-state,
       with their group writes held across a core reset and dropped at
       points inside a cycle (R19, R29).
     - passed: both runs pass in ``make bench`` and ``make bench-four-state``
       on the RTL of ``dd9c7c6``
   * - R38
     - In shift mode ``SE`` opens every gate, so each macro takes every shift
       edge as it did without the gate, and samples ``ce`` and ``we`` from
       flops that hold shifting data. The macros are then written at random
       rows. In a plane that does not matter, since a core reset empties the
       window. The group table, however, is kept through a core reset, so a
       scan test leaves random entries that no reset clears, and the
       Interface note says only that the tables are undefined until written.
     - minor
     - The Interface note, Scan, states that a shift leaves both tables
       undefined and that software writes the group table again after a
       scan test. Gating ``we`` with ``scan_en`` in the wrappers would keep
       the tables, but is not needed where software rewrites the table.
     - Scan shift of the routed netlists of both levels through all 41
       chains, 918 shifts at 10 ns (seed 1), with SRAM models that count
       writes (a copy of the scan-shift check outside the repository).
     - closed by the note (Interface, Scan): every macro took 918 clock
       edges in 918 shifts, each plane bank was written 428 to 464 times,
       the reassembly table 437 times and the group table 4 times (banks 1
       and 3); the chains themselves passed
   * - R39
     - ``mcw_clock_gate`` names the RVT gate, and the layout keeps clock gates
       to the first Vt flavour only through its dont-use list, which an
       instantiated cell passes. Every other clock gate in the routed
       netlists is an LVT cell, but 13 of the 49 SRAM gates, which drive one
       buffer each, stay ``ICGx1_ASAP7_75t_R`` (two in each plane and all
       five at the top). Release 1.1's netlists hold no RVT clock gate.
     - minor
     - The flow swaps each instantiated RVT clock gate for its LVT
       equivalent before the tree. The testbench's model of the RVT cell is
       not affected.
     - Cell counts of the routed netlists of ``dd9c7c6`` and of release 1.1;
       open-timer sessions at SS (see R40).
     - passed in release 1.2 (commit ``6e2de05``): the routed netlists
       hold 286 clock gates in a plane and 53 at the top, every one an LVT
       cell (``ICG*_ASAP7_75t_L``); before the swap, the RVT gates took 69
       to 79 ps at SS from gate to macro clock pin, against 61 to 67 ps for
       the LVT ``ICGx1``
   * - R40
     - The enable now meets the gate's clock-gating check at the gate's
       clock pin, which the tree places well ahead of the macro's clock. At
       SS the gates take the clock 35 to 71 ps ahead of the mean arrival at
       the plane's flops and 60 to 105 ps ahead at the top, so each enable
       meets a check earlier than its ``ce_in`` does.
     - none
     - None needed on this build. A flow that moves the gates nearer the
       root, as commit ``d170775`` does in the plane, takes the same amount
       from these margins, and they are read again on such a build.
     - Open-timer sessions on the routed build of ``dd9c7c6``, one corner a
       session with the final DEF and SPEF and each level's constraints
       (setup at SS, hold at FF), and the same on release 1.1's build.
     - passed: worst enable setup +96.5 ps in the plane (bitmap bank, from
       ``rst_n`` through ``refill_read``, whose ``ce_in`` read +130.9 ps in
       release 1.1) and +148.4 ps at the top (group bank 3, from ``i3_drop``
       through the lookup); enable hold at least +96.7 ps and +117.9 ps. On
       release 1.2's build, with the SRAM clocks moved ahead: enable setup
       at SS at least +95.8 ps in the plane (header bank, from ``rst_n``)
       and +186.0 ps at the top, enable hold at FF at least +135.2 ps and
       +110.2 ps (sessions outside the repository, as above)
   * - R41
     - The macro's clock now passes the gate and a buffer. The tree
       balances the gated branch, so each macro takes the clock about where
       it did before (at SS, -4.4 to +7.5 ps from the mean arrival at the
       plane's flops against -1.3 to +5.0 ps in release 1.1, and -34.9 to
       +9.6 ps at the top against -33.4 to +20.7 ps). Read data leaves the
       macros as before, and the hold margins at their inputs move by up to
       16 ps.
     - none
     - None needed. The bitmap bank's read into ``u_window.insert_drops`` is
       the plane's thinnest SRAM path.
     - The open-timer sessions of R40.
     - passed: read data at SS at least +5.3 ps in the plane (bitmap bank
       into ``u_window.insert_drops``, +9.0 ps in release 1.1; the cell
       banks at least +597.0 ps) and +124.2 ps at the top (group bank 0
       into ``i3_drop``, +162.3 ps); hold at FF into the SRAM inputs at
       least +14.9 ps in the plane (+25.5 ps) and +20.4 ps at the top
       (+14.7 ps), and out of the macros at least +162.7 ps. On release
       1.2's build: read data at SS +4.4 ps in the plane on the same path
       in these sessions (sign-off's own session reads no plane path under
       +5.9 ps) and
       +156.4 ps at the top, hold at FF into the SRAM inputs at least
       +17.3 ps in the plane and +18.7 ps at the top, and out of the macros
       at least +137.1 ps; the flat timing across both levels passes
       (setup +4.4 ps at SS, hold +6.5 ps at FF)
   * - R42
     - The flow's own final timing of the plane read setup -12.4 ps at SS
       (TNS -490.9 ps) on ``out_tdata`` against the 756 ps output budget,
       where sign-off read +18.6 ps on the same path of the same database.
       The router referred the budget to ``u_window.enabled[53]/CLK`` and
       sign-off to ``u_reader.stage_data[367]/CLK``, and a later probe found
       that the router also times a ``-reference_pin`` from a clock arrival
       about 27 ps earlier than the open timer does.
     - moderate
     - The flow's closure figure for every port comes from the open timer,
       one corner a session, with the stage's wires and the sign-off
       constraints (``ports.txt`` of ``final-plane`` and ``final-top``). The
       plane's ECO closes every setup end within reach with 10 ps in hand,
       so that outputs that the router reads short no longer stop the
       repair of inner paths.
     - ``ports.txt`` of the release build against each level's sign-off
       slack check (run record Port timing).
     - passed in release 1.2 (commit ``6e2de05``) for the plane's
       setup: ``ports.txt`` +1.8 ps at SS against sign-off's +5.9 ps, hold
       at FF +8.6 ps against +7.7 ps; the top +29.0 ps against +31.9 ps
       and +8.7 ps against +8.4 ps. The router's own lines still read the
       plane's outputs 27 ps short (run record Port timing)
   * - R43
     - The plane's worst setup path in release 1.1 was ``out_tready`` into
       about 560 reader stage enables, at +1.1 ps.
     - minor
     - None in this release. The run record Port timing gives what bounds
       the path (the 340 ps left of the input budget, the stage gate's
       early branch and the fan-out) and what would lift it (useful skew
       on the stage gate's branch, budget moved from the corridor to the
       plane, or a registered ready with a skid buffer).
     - The plane's sign-off slack check and ``ports.txt`` of the release
       build.
     - recorded: the path is still the plane's worst, at +5.9 ps at SS in
       release 1.2's sign-off (+1.1 ps in release 1.1)
   * - R44
     - The top's port skew at FF, 46.6 ps of 47 ps, was set by the core
       reset's output registers (``u_core_reset.rst_n_out[2]`` 46.6 ps after
       the port registers' mean at FF, ``rst_n_out[4]`` 39.8 ps before it at
       SS).
     - moderate
     - Late clock branches are judged at SS and at FF, at the tree stage
       and on routed wires (commit ``2438ae5``), never onto the first four
       levels of the core tree, and corridor leaves that routing leaves
       more than 30 ps early at SS get one delay buffer in the ECO, and
       those late at FF and not early at SS lose one.
     - The top's sign-off, port skew at SS, TT and FF.
     - passed in release 1.2's top sign-off (commit ``9beffc0``): port
       skew 27.0 ps at SS (a core reset copy), 19.6 ps at TT and 36.3 ps at
       FF (the credit decoder); the candidate build of ``6e2de05`` had read
       50.9 ps at FF before the late corridor leaves lost a delay buffer
       (run record Port timing)
   * - R45
     - A register read of ``GROUP_LO`` raised before a core reset was
       acknowledged with 0 when ``rst_n`` fell between about 14.5 and
       29.5 ns after ``reg_req`` rose, although the group table is kept
       through the reset. The core's read-data register, which the
       register domain takes two synchronizer edges after the core's
       acknowledge, was reloaded on every reset edge from reset-state
       decode.
     - serious
     - The core's read-data register loads only when its access is done.
       It has no reset and needs none. Every other clock-gate enable with
       a reset term was read against the same pattern (a register without
       a reset whose data another domain or a later stage can still take).
       None was found: the rest feed only logic that the same reset edge
       clears, or, for the credit counters, take the reset's refund.
     - Core-reset run, a read of ``GROUP_LO`` of group 77 with ``rst_n``
       falling at 16 points from 10 to 34 ns after the request, where
       every acknowledged read must return the entry.
     - passed on the RTL of ``e3c0435`` and in release 1.3's gate-level runs (core_reset run); on the RTL before the change 10 of the 16 reads were acknowledged with 0
   * - R46
     - With both resets overlapping, a write held by the core reset was
       replaced by the values that the host drove while its own reset was
       low (``DEST_ENABLE_LO`` written with 0x1FCA0242 and
       ``DEST_ENABLE_HI`` left at its reset value), when the request flop
       fell between the third and fifth ``clk`` edges after ``rst_n``
       rose. The capture registers were reloaded from the port on every
       edge of the register-port reset while the core could still start
       on them.
     - serious
     - The capture registers load only at the launch of a request. They
       have no reset and need none.
     - Register-port reset run, the held write to ``DEST_ENABLE_HI`` with
       the request flop falling 0.4 ns after the third ``clk`` edge after
       ``rst_n`` rises, and both halves read back after the resets.
     - passed on the RTL of ``e3c0435`` and in release 1.3's gate-level runs (reg_reset run); on the RTL before the change ``DEST_ENABLE_LO`` read 0x1FCA0242 and ``DEST_ENABLE_HI`` 0xFFFFFFFF
   * - R47
     - After ``CREDIT_INIT`` with three cells a plane picked and waiting
       at a stalled output, a core reset gave their credit back to the
       cleared counters, and 12 cells left for a destination that the
       fabric had granted no credit since the command.
     - serious
     - Each cell in a plane's reader carries a flag that its credit was
       spent since the plane's last ``CREDIT_INIT``, and the reset's
       refund counts flagged cells only.
     - Core-reset run: three cells a plane picked before the command and
       none sent after the reset; cells picked before and after the
       command in one reset, with the last one in the pick register, the
       landing stage or deeper in the reader, where exactly the cells
       picked after the command are refunded; and resets at 15 points after
       cells for all 64 destinations, where every plane must send each
       destination exactly its credit.
     - passed on the RTL of ``e3c0435`` and in release 1.3's gate-level runs (core_reset run); on the RTL before the change 12 cells left without credit
   * - R48
     - The plane's SRAM clock moves hung eight gates on a BUFx6f one level
       below the plane's root, which kept its size (60 fF, 136 ps slew).
       The credit counters below it took the clock 45 ps after the
       registers' mean. The top matched its levels before its corridor
       branches loaded the trunk's tap. The ECO's late-branch moves loaded
       their nets in the same way, and the trunk cells could land on
       placed cells. Release 1.3's flat timing read 632.5 ps of insertion
       and 116.1 ps of skew at SS.
     - serious
     - Every clock move is judged with the receiving net's driver sized
       for the load that the move leaves on it. The driver takes the
       smallest buffer that keeps every other register within 3 ps of
       its place, and otherwise the move is not made. The corridor
       branches are built before the match. Trunk cells go on free sites.
       The top's tree uses BUFx16f and BUFx12 only.
     - Flat timing (``make flat-timing``), which fails on release 1.3's
       build, and the top's sign-off clocks.
     - passed in release 1.4: flat timing 583.6 ps of insertion and 85.2 ps of skew at SS, 74.7 ps at FF (``make flat-timing`` in the record run of ``cc462e3``); the same check read 632.5 ps and 116.1 ps on release 1.3's build, rebuilt at ``ca4cbf5``; the top's sign-off clocks pass with port skew 26.2, 23.1 and 20.2 ps

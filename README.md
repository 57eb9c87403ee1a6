# Guahayona-IMW: ingress multicast cell writer

`mcw_top` stages the multicast packets of one 400 GbE ingress pipeline as
64-byte cells ahead of a four-plane cell fabric. It cuts each packet into
cells, looks up the packet's 64-bit destination bitmap in a 1,024-entry group
table, and writes every cell into one of four hardened partitions,
`mcw_plane`, placed as `u_plane0` to `u_plane3`. A plane stores 256 cells
under SEC-DED, keeps its oldest cells in a release window, and sends each
cell to every subset of its destinations that holds fabric credit, as two
256-bit beats. The block is implemented on ASAP7 at 940 ps (1.06 GHz) at SS,
0.63 V, 100 C, with 49 SRAMs (11 in each plane, 5 at the top). The payload
of each plane sits on eight 256x64 macros, since the memory release
withdrew the 256x128 macro (`doc/memory_shapes.rst`).

![routed top](doc/images/mcw_top.png)

The routed top of release 1.3 with its four plane abstracts, the two SRAM columns of the
west strip and the write buses in the north and south corridors. The
routed plane is in `doc/images/mcw_plane.png`, and the top's clock from the
south-west corner pin in `doc/images/mcw_top_clock.png` (trunk, tap,
branches and corridor leaves in green, the tree builder's nets in orange
and purple).

## Release 1.3

Release 1.3 mends three faults of release 1.2's RTL and lays both levels out
again. **Both levels are signed off** in record runs, and the project's own
checks pass 7 of 8: the flat timing across both levels misses the
specification's clock insertion and skew at SS (open, below).

* A register read acknowledged across a core reset returned 0. The core's
  read-data register now loads only when its access is done.
* With both resets overlapping, the core could carry out a write that the
  host drove during its own reset. The capture registers now load only at
  a request's launch.
* A core reset after `CREDIT_INIT` gave back credit of cells picked before
  the command. Each cell in a plane's reader now carries a flag that its
  credit was spent since the last `CREDIT_INIT`, and the reset refunds
  flagged cells only.

The RTL change is commit `e3c0435`, and the testbench gained five directed
cases in its `core_reset` and `reg_reset` runs, each seen to fail on the
RTL before the change or on scratch mutations of it (review rows R45 to
R47, `runs/release_1_3.rst`). The build began empty at `e3c0435` and
rebuilt both levels from RTL to GDS with the flow of release 1.2, ECO
stages included, so no ECO script or patch of release 1.2 was retired.
`make signoff SIGNOFF_FLAGS="--record -j 8"` on that build, at commit
`8410e2e` (the final testbench), gave SIGNOFF PASS on 28 checks for the
plane and 29 for the top. Excerpts are in `signoff/excerpts/release_1_3/`.
The plane's release run (`--release`, commit `cb72546`) passes on 29
checks, `lock` and `record` among them. The top's release run was not made.

| target | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | plane PASS (28), top PASS (29) | plane PASS (28), top PASS (29) | `8410e2e`, record runs |
| plane setup at SS, hold at FF | at least 0 | +5.9 ps, +7.7 ps | +4.1 ps, +8.4 ps | plane sign-off |
| top setup at SS, hold at FF | at least 0 | +32.0 ps, +8.4 ps | +33.6 ps, +7.7 ps | top sign-off |
| setup at SS, hold at FF across both levels | release 1.1's +9.0 ps, +5.4 ps | +4.4 ps, +6.5 ps | +10.9 ps, +6.9 ps | flat timing |
| insertion from the `clk` pin, every sink | at most 600 ps | 591.7 ps | **632.5 ps at SS, open** | flat timing |
| skew across both levels, every sink | at most 100 ps | 97.0 ps SS, 73.3 ps FF | **116.1 ps at SS, open**; 67.1 ps at FF | flat timing |
| port skew at SS, TT, FF | at most 47 ps | 27.0, 19.6, 36.3 ps | 40.5, 16.7, 18.9 ps | top sign-off |
| static IR drop (VDD / VSS) | 0.6% plane, 2.4% top | plane 0.19 / 0.17%, top 1.42 / 1.48% | plane 0.15 / 0.13%, top 1.33 / 1.41% | sign-off |
| power as sign-off states it | | plane 53.7 mW, writer 255.3 mW | plane 53.6 mW, writer 255.4 mW | sign-off |
| power drawn, each SRAM at its own Liberty power | at most 33 mW plane, 164 mW writer | 20.7 mW, 108.3 mW | 20.6 mW, 108.4 mW | `make power-split` |
| block standard cells | at most 150,000 | 165,738 | **165,496 (plane 31,413, top 39,844), open** | `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 334/334, 103/104; top 760/760, 276/277 | plane 347/347, 107/108; top 773/773, 280/281 | sign-off coverage |
| mutants caught | the sign-off bars | plane 30/30, 20/20; top 30/30, 18/20 | plane 30/30, 20/20; top 30/30, 18/20 (survivors 91 and 104, as before) | sign-off mutants |
| ingress rate, plane rate, pick to first beat, capacity | 100, 50, at most 7 cycles, 256 | 100, 50, 5, 256 | 100, 50, 5, 256 | bench |

What is closed in release 1.3:

* The three faults, each with a test that fails before the change, and
  the same pattern looked for at every clock-gate enable with a reset term
  (review rows R45 to R47).
* Both levels signed off on the repaired netlist. Setup across both levels
  is back above release 1.1's +9.0 ps, so that item leaves the pending
  list.
* The specification's open points of release 1.2 (the pick-to-beat
  latency, read values, injection with equal bits, the mask's re-enabled
  bit, the `reg_ack` fall, link restart and a dead plane) and a table of
  the plane's ports in the Plan.

What is open in release 1.3, each in `signoff/pending`:

* Clock insertion 632.5 ps and skew 116.1 ps at SS across both levels,
  against 600 ps and 100 ps. The SRAM clock moves hang the gates on a
  BUFx6f one level below the plane's root, which then drives 60 fF with a
  136 ps slew, and the registers below it (the credit counters) stand
  about 60 ps late. Two trials that swap each such driver to a BUFx16f
  read 581.6 ps and 102.7 ps, and 576.1 ps and 123.5 ps, in the flat
  timing. They are recorded in `runs/release_1_3.rst`, with what they
  leave to do, and are not part of this release.
* Block standard cells: 165,496 against 150,000, as in release 1.2.
* The top's release run was not made. The plane's passes.
* Port skew at SS is 40.5 ps, within sign-off's 47 ps but above release
  1.2's 27.0 ps.

## Release 1.2

Release 1.2 recovers power at its main cause, adds spare cells for later
metal-only changes, and keeps release 1.1's function and its slack and
clock margins, but for the setup across both levels. **Both levels are
signed off** in record runs, and the plane's release run (`--release`)
passes; the top's release run was not made.
The build began empty in a clean clone of commit `6e2de05` with
`make signoff SIGNOFF_FLAGS="--record -j 8"` (1 h 28 min on 8 threads).
The plane gave SIGNOFF PASS on 28 checks, `lock` among them, which
compares the testbench with release 1.1's locked copy, and the own checks
passed 8 of 8. The top failed one item there, its port skew at FF
(50.9 ps against 47 ps). Commit `9beffc0` changed the top's ECO. In the
same clone, brought to commit `4871d2c` (that change, and documents),
`make gds-top views` redid the top's ECO and later stages, since no other
stage's inputs had changed, and `signoff run signoff/mcw_top.toml --record
-j 8` gave SIGNOFF PASS on 29 checks, `lock` and `levels` among them.
`make own-checks` then passed 8 of 8 on that build. Release 1.2 is that
build: the plane of `6e2de05`, the same at `4871d2c`, and the top of
`4871d2c` (`runs/release_1_2.rst`, excerpts in
`signoff/excerpts/release_1_2/`). Later commits change only documents,
records and `runs/signoff.csv`. The testbench is release 1.1's, unchanged.

What changed, by cause (`runs/recovery_1_2.rst`):

* Each SRAM takes its clock through a clock gate enabled by its access
  (`doc/memory_shapes.rst`, SRAM clock gates). The SRAM views charge
  their clock energy on every edge, so this removes most of the block's
  power: the writer draws 108.3 mW in the workload run, against 204.8 mW.
  A real macro's clock energy already falls with its enable, so the gain
  on silicon is smaller than the gain measured with these views.
* The plane's hold repair stops at its margin, and its SRAM clocks lead the
  registers by 30 to 60 ps, so the plane needs 1,669 hold cells against
  1,982 (`runs/plane_cells.rst`).
* Spare cells in every level's rows, with inputs tied off, placed by a
  stage of the flow and counted apart (`runs/spare_cells.rst`).
* The clock across both levels was rebalanced for the SRAM moves, the
  corridor leaves and the spare flops (`runs/clock_1_2.rst`), and the
  flow's port figures come from the open timer as sign-off's do
  (`runs/port_timing.rst`).

| target | limit | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| writer power, each SRAM at its own Liberty power | at most 164 mW | 204.8 mW | 108.3 mW | `4871d2c`, power split of the sign-off runs |
| plane power, each SRAM at its own Liberty power | at most 33 mW | 41.3 mW | 20.7 mW | `6e2de05`, power split of the plane's run |
| power as sign-off states it (3 mW allowance per SRAM) | | plane 74.3 mW, writer 351.8 mW | plane 53.7 mW, writer 255.3 mW | `6e2de05` plane, `4871d2c` top |
| block standard cells (planes four times and the top; fillers, taps and spares out) | at most 150,000 | 165,929 (plane 31,658, top 39,297) | **165,738 (plane 31,639, top 39,182), open** | `4871d2c`, `make targets` |
| sign-off | SIGNOFF PASS | plane PASS, top PASS | plane PASS (28 checks), top PASS (29 checks) | `6e2de05` plane, `4871d2c` top, record runs |
| plane setup at SS, hold at FF | at least +1.1 ps, +5.5 ps | +1.1 ps, +5.5 ps | +5.9 ps, +7.7 ps | `6e2de05`, plane sign-off |
| top setup at SS, hold at FF | at least +10 ps, +6.6 ps | +34.9 ps, +6.6 ps | +32.0 ps, +8.4 ps | `4871d2c`, top sign-off |
| setup at SS, hold at FF across both levels | at least +9.0 ps, +5.4 ps | +9.0 ps, +5.4 ps | **+4.4 ps (open)**, +6.5 ps | `4871d2c`, flat timing |
| port skew at SS, TT, FF | at most 39.8, 40.9, 46.6 ps | 39.8, 40.9, 46.6 ps | 27.0, 19.6, 36.3 ps | `4871d2c`, top sign-off |
| insertion from the corner pin, every sink | at most 600 ps | 576.5 ps | 591.7 ps | `4871d2c`, flat timing |
| skew across both levels, every sink | at most 100 ps | 80.6 ps SS, 65.4 ps FF | 97.0 ps SS, 73.3 ps FF | `4871d2c`, flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane 0.23% / 0.22%, top 1.93% / 2.04% (VDD / VSS) | plane 0.19% / 0.17%, top 1.42% / 1.48% | `6e2de05` plane, `4871d2c` top |
| ingress rate, plane rate, pick to first beat, capacity | 100, 50, at most 7 cycles, 256 | 100, 50, 5, 256 | 100, 50, 5, 256 | `6e2de05`, bench of the sign-off runs |
| testbench | release 1.1's, locked | | passes on the RTL and in the gate-level runs of both levels | `6e2de05`, sign-off bench, gatesim and `lock` |
| withdrawn 256x128 macro, window depth | no instance, 4 | none, 4 | none, 4 | `6e2de05`, `make targets`, RTL |
| spare cells | stated mix, counted apart | none | plane 420 (1.3%), top 652 (1.7%) | `4871d2c`, `make spare-cells` |
| coverage of the RTL | 90% of lines and branches | plane 334/334, 103/104; top 760/760, 276/277 | plane 334/334, 103/104; top 760/760, 276/277 | `6e2de05`, sign-off coverage |
| mutants caught | the sign-off bars | plane 30/30, 20/20; top 29/30, 18/20 | plane 30/30, 20/20; top 30/30, 18/20 (survivors 91 and 104, as before) | `6e2de05`, sign-off mutants |

What is closed in release 1.2:

* Both levels signed off in record runs against the locked limits and the
  bench of release 1.1, the plane from a clean build and the top with its
  ECO and later stages redone in that build.
* Power: the writer draws 108.3 mW and a plane 20.7 mW, both within their
  targets. `make power-split` gives both figures from the sign-off runs
  and fails if one is missing.
* Insertion and skew across both levels, every sink counted, and the port
  skew at every corner (27.0, 19.6 and 36.3 ps at SS, TT and FF, within
  release 1.1's figures).
* Spare cells at both levels, with their own check (`make spare-cells`).
* Review rows R42 to R44 from release 1.1's timing, and the review of the
  SRAM clock gates (R33 to R41).
* CI: a clean clone of `4871d2c` with an empty HOME passed 10 of 10 in 13
  minutes.

What is open in release 1.2, each with its best figure and what limits it:

* Block standard cells: 165,738 against 150,000. Three attempts
  (`runs/recovery_1_2.rst`, Cells): hold repair to its margin in the plane
  (803 cells a plane, kept), the SRAM clocks ahead of the registers (the
  plane's SRAM-input hold cells from 528 to none, kept), and planned
  repeaters on the corridor write buses (the top from 39,055 to 35,052
  cells, but 2.4 ps short of setup in the flow and not signed off, so left
  as an option, `TOP_WRITE_BUS_REPEATERS=planned`, `runs/top_repeaters.rst`).
  What limits it: the plane's repair at the tree stage rebuilds logic
  (3,697 cells of it in a plane) against port budgets that the router
  reads 27 ps tighter than sign-off, and the top's hold cells (5,995)
  keep its hold at FF at release 1.1's 6.6 ps.
* Setup at SS across both levels: +4.4 ps against release 1.1's +9.0 ps.
  The worst paths are inside the planes (`st_oldest_id`, the bitmap bank's
  read into `u_window.insert_drops`); the plane alone reads +5.9 ps.
* The top's release run (`signoff run signoff/mcw_top.toml --release`)
  was not made. The plane's passes on 29 checks, `lock` and `record` among
  them, from a clone of `3ec1b97` on the release build. The top's record
  run is its sign-off until its release run is made.
* R30 (bench time) as listed in release 1.1.

## Release 1.1

Release 1.1 is cut from the routed databases of one build in a clean
clone, and **both levels are signed off**. The build began empty at
commit `0cf1bd5` with `make signoff SIGNOFF_FLAGS="--record -j 8"`, which
rebuilt both levels from RTL to GDS on 8 threads, wrote the hand-off views,
ran the sign-off command on the plane and then on the top, and ran the
project's own checks. The plane gives SIGNOFF PASS (27 checks) and the top
SIGNOFF PASS (28 checks); the own checks pass 6 of 6. The RTL is
frozen at commit `15beaf0`. The run is recorded in `runs/release_1_1.rst`,
with excerpts of both sign-off reports and their five worst paths at SS
and FF in `signoff/excerpts/`; the commits after `0cf1bd5` up to
`b2e165a` change only documents, records, pictures and `runs/signoff.csv`,
those from `28e31ff` to `b82fcea` the bench alone (`tb/mcw_tb.sv`,
see Release notes), and `6124dc0` the top's ECO record, whose stage
gives the release's database again byte for byte. On the same build, from
a clone of commit `96082fe` where the sign-off command finds the locked
limits, `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS at
both levels: the top on 30 checks and the plane on 29, `lock` and
`record` among them
(`signoff/excerpts/mcw_top_release.txt`,
`signoff/excerpts/mcw_plane_release.txt`). Release 1.0
(`runs/release_1_0.rst`) was not signed off and is replaced by this
release.

| target | limit | measured | commit and run |
|---|---|---|---|
| plane sign-off | SIGNOFF PASS | PASS, 27 checks | `0cf1bd5`, plane sign-off run |
| plane setup at SS, hold at FF | 0 ps | +1.1 ps, +5.5 ps | `0cf1bd5`, plane sign-off run |
| top sign-off | SIGNOFF PASS | PASS, 28 checks | `0cf1bd5`, top sign-off run |
| release runs (`--release`) | SIGNOFF PASS | plane PASS, 29 checks; top PASS, 30 checks | build of `0cf1bd5` at `96082fe`, release runs |
| top setup at SS, hold at FF, by the plane's views | 0 ps | +34.9 ps, +6.6 ps (42 slack items pass) | `0cf1bd5`, top sign-off run |
| port registers within 5% of the period of their mean | at most 47 ps | 39.8 ps at SS, 40.9 ps at TT, 46.6 ps at FF (0 of 1,169 over) | `0cf1bd5`, top sign-off run |
| setup at SS across both levels | 0 ps | +9.0 ps | `0cf1bd5`, flat timing |
| hold at FF across both levels | 0 ps | +5.4 ps | `0cf1bd5`, flat timing |
| insertion from the corner pin, SRAMs counted | at most 600 ps | 576.5 ps latest, 495.9 ps earliest, at SS with the 5% late derate | `0cf1bd5`, flat timing |
| skew across both levels, SRAMs counted | at most 100 ps | 80.6 ps at SS, 65.4 ps at FF | `0cf1bd5`, flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane 0.23% VDD, 0.22% VSS; top 1.93% VDD, 2.04% VSS | `0cf1bd5`, sign-off runs |
| power in the workload run, TT | | plane 74.3 mW; whole writer 351.8 mW | `0cf1bd5`, sign-off runs |
| ingress rate | 100 cells per 100 cycles | 100 | `0cf1bd5`, bench of the sign-off runs |
| plane rate | 50 cells per 100 cycles | 50 | `0cf1bd5`, bench of the sign-off runs |
| release pick to first beat | at most 7 cycles | 5, on the RTL and on both levels' netlists | `0cf1bd5`, bench and gate-level runs |
| capacity | 256 cells per plane | 256 | `0cf1bd5`, bench of the sign-off runs |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | `0cf1bd5`, `make targets` |
| plane and die outlines | 24,400 um2 and 159,000 um2 | 24,363 um2 and 158,565 um2 | `0cf1bd5`, sign-off goals |
| plane utilization at the floorplan | 53% | 53.0% | `0cf1bd5`, `make targets` |
| SLVT share per level | at most 28% | 0% at both levels | `0cf1bd5`, `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 334 of 334 lines, 103 of 104 branches; top 760 of 760 lines, 276 of 277 branches | `0cf1bd5`, sign-off coverage |
| mutants caught | the sign-off bars | plane 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (survivors 5, 91 and 104, the same three as before); the three survivors of earlier draws proved equal | `0cf1bd5`, sign-off mutants; `f1e1267`, `make mutant-proofs` |
| plane instances | about 24,000 planned, corrected to 32,000 | 26,912 at synthesis, 31,658 routed (1,982 hold cells) | `0cf1bd5`, final DEF |
| top instances | about 12,000 planned, corrected to 40,000 | 18,412 at synthesis, 39,297 routed (4,812 hold cells) | `0cf1bd5`, final DEF |
| bench time | under 40 s noted by sign-off | 47 s (top) and 49 s (plane) in Verilator; 43 s and 36 s on the bench of `b82fcea` | `0cf1bd5`, bench of the sign-off runs; `b82fcea`, `--only` runs |

What is closed:

* Both levels signed off in one `make signoff` from an empty build
  (SIGNOFF PASS), and the project's own checks: flat timing with the 49
  SRAM clock pins counted, scan shift through every chain of both levels,
  the four-state check after reset, the reset paths and the targets.
* The release runs (`signoff run --release`) of both levels on that
  build, with the locked limits compared and the recorded figures
  matched.
* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`), the review table (`doc/design_review.rst`,
  R1 to R32 with the run that covers each), the integration notes
  (`doc/integration.rst`) and the note on the memory shapes
  (`doc/memory_shapes.rst`).
* Full RTL of both levels, frozen, and the top-level testbench with its
  reference model: every run passes in the two-state and four-state
  simulators and on both levels' netlists.
* The plane's port buffers: every input meets a buffer or an inverter
  first (`runs/plane_port_buffers.rst`).
* The top's clock: clock gates stand at their registers' middle, and
  branches that routing leaves more than 30 ps after the mean move up a
  level in the ECO stage; the port registers stand within 47 ps of their
  mean at every corner and the skew across both levels is 80.6 ps at SS
  (`runs/top_route_6.rst`).
* Hold cells counted by cause and fixed at four of their causes
  (`runs/hold_cells.rst`): the block's hold cells fell from about 38,500
  to 12,700, and its standard cells from about 191,300 to 165,900.
* The ECO on extracted wires is a stage of its own at each level
  (`eco-plane`, `eco-top`), and its record lists the cells it adds
  and sizes and, at the top, the clock branches it moves.
* The hand-off views of both levels (`make views`).
* CI: a clean clone of `0cf1bd5` with an empty HOME passed 10 of 10 in
  about 24 minutes, beside the sign-off run, and one of `f582255`, with
  the bench of `b82fcea`, in about 19 minutes.

What is open:

* The bench takes about 43 s at the top in Verilator since commit
  `b82fcea` (47 s in release 1.1), still over the 40 s that the sign-off
  command notes as slowing its gate-level and mutant runs
  (`runs/bench_time.rst`).

## Release notes

Release 1.2 holds the figures of its table above. Its known weaknesses:

* The power figures rest on the SRAM views, which charge a macro its clock
  energy on every edge of its clock pin. With the clock gates the writer
  draws 108.3 mW in place of 204.8 mW, but a real macro's clock energy
  already falls with its enable, so the gain on silicon is smaller. The
  sign-off figure and the IR check still count 3 mW more for each SRAM.
* Thin clock margins across both levels: insertion 591.7 ps against
  600 ps and skew 97.0 ps against 100 ps at SS. Both follow the plane's
  tree and its SRAM clock moves, which a change to the plane's placement
  can shift by tens of picoseconds (`runs/clock_1_2.rst`).
* Setup across both levels is +4.4 ps at SS, under release 1.1's +9.0 ps,
  on paths inside the planes. The plane alone reads +5.9 ps at SS on
  `out_tready`.
* The block places 165,738 standard cells against the target of 150,000.
  The planned corridor repeaters (`TOP_WRITE_BUS_REPEATERS=planned`) cut
  the top by about 4,000 cells in a trial, but missed setup in the flow by
  2.4 ps and were not signed off.
* The router times a port budget's `-reference_pin` from an earlier clock
  arrival than sign-off, about 27 ps on the plane's outputs. The flow's
  port figures therefore come from `ports.txt` (open timer), and the
  plane's ECO closes every setup end within reach. The router's own stage
  lines still show the outputs short.
* The top's spare flops stand in the west strip only, about 370 um from
  the east ends of the corridors.
* `make power-split` prints an estimate of the saving from gating the SRAM
  clocks. On a build whose clocks are already gated, that line applies the
  enable duty a second time and has no meaning.
* Mutants: the top's draw leaves survivors 91 and 104, the two slot-queue
  gate-enable terms that `make mutant-proofs` proves equal (release 1.1's
  record, unchanged RTL there). No mutant of either draw landed on the
  SRAM clock gates' connections, whose faults change only power and which
  `make sram-gates-final` checks in the netlists (review row R35).
* The bench time (R30) stays as in release 1.1.

Release 1.1 holds the figures of its table above. Its known weaknesses:

* Thin margins: the top's port skew at FF is 46.6 ps against 47 ps, and
  the plane's setup at SS +1.1 ps. Both depend on routing: the corridor
  leaves are balanced 70 ps ahead of the mean for the wire that routing
  adds, an allowance measured on routes of this floorplan (aimed 60 ps
  ahead, 45 port registers stood over 47 ps at FF, `runs/top_route_6.rst`).
* The top's tree is corrected after routing: branches that routing leaves
  more than 30 ps after the mean are moved up a level in the ECO stage,
  and in release 1.1 the segmenter's oldest-id registers beside the
  trunk's tap needed four such moves. The tree stage's estimate does not
  see these branches. Release 1.1's ECO record counts cells only; since
  commit `6124dc0` it also lists each moved branch with its old and
  new net (five for release 1.1's database, which that commit's ECO stage
  gives again bit for bit, `runs/top_route_6.rst`).
* Uncovered RTL: one branch, the plane's `else` at `rtl/mcw_plane.sv`
  line 294, which is also the one branch that the top's coverage misses,
  since it takes the planes in.
* Mutants: the three survivors of the top's draw (5, 91 and 104) are
  proved equal to the original by `make mutant-proofs`
  (`runs/mutant_proofs.rst`): the credit bank's count term by the
  equivalence checker, register by register, and the two slot-queue
  gate-enable terms by k-induction with SBY on the module as the release
  window uses it, since the equivalence checker found no relation for
  them. That the model stands for the window is argued from its RTL, not
  proved. The plane's draw set aside one mutant by rule, without proof:
  `u_writer.cell_enable` stuck at 1, which makes every idle cycle of the
  payload macros an unused read.
* The specification has no loose point left on record. The register
  write cut during a core reset is never carried out nor acknowledged,
  with the exact bound in `doc/interface.rst`, Resets.
* The mask run of release 1.1 withheld the dead destination's credit
  for about 10,400 cycles, short of the 20,000 that review row R7 names
  for it. The bench of commit `b82fcea` withholds it for 20,605 cycles
  and fails below 20,000; it passes on the RTL of both levels and in the
  gate-level runs on release 1.1's netlists (24 of 24 at each level,
  `runs/bench_time.rst`).
* The bench took 47 to 49 s in release 1.1, and about 43 s at the top
  since `b82fcea`, over the 40 s that sign-off notes as slowing its
  gate-level and mutant runs. Six of its runs carry less random traffic
  since `b82fcea`, judged by coverage and the mutant draws only
  (`runs/bench_time.rst`).
* The SRAMs are black boxes in the GDS, with a typical timing view
  derated 10%; every corner's SPEF is the same extraction, since ASAP7 has
  one set of RC rules. `doc/integration.rst`, Not checked, lists the rest.
* The planned sizes are corrected from the runs (`doc/plan.rst`, Instance
  counts): about 32,000 instances in a plane and 40,000 of the top's own,
  about 168,000 placed in all, against 108,000 planned; release 1.1 places
  165,929.

## Building and checking

* `make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
  views (`make views`), runs the sign-off command on the plane and then on
  the top, and runs the project's own checks (`make own-checks`: flat
  timing, scan shift through every chain of both levels, the four-state
  check after reset, the reset paths, the targets, the SRAM clock gates of
  the routed netlists and the SRAM read data after idle cycles). Every
  part runs even after an earlier one fails. `SIGNOFF_FLAGS="--record -j 8"`
  renews `runs/signoff.csv`. For release 1.3 the layout of both levels
  from an empty build took about 25 minutes and the two sign-off runs and
  own checks about 110 minutes on 8 threads; it took 1 h 28 min in all for
  release 1.2 (2 h 16 min and about 20 minutes more for release 1.1, on
  an older machine).
* `make final-top` adds the top's port report (`build/mcw_top/ports.txt`),
  which `make signoff` does not build. `make power-split`, `make
  stage-cells` and `make spare-cells` give the power by kind, the cells by
  stage and the spare cells of a build and its sign-off runs.
  `TOP_WRITE_BUS_REPEATERS=planned` builds the top with planned repeaters
  on the corridor write buses, which release 1.2 does not use.
* `make views` writes each level's GDS, LEF, Liberty at SS, TT and FF, SPEF
  for each corner, routed netlist and SDC for each mode into
  `build/handoff/` and checks every file (`doc/integration.rst`, Hand-off
  views).
* `.ci/run` calls `make ci`: the sign-off command's lock, design, bench,
  coverage and mutant checks for both levels, the plane's flow through
  placement with its layout checks, the equivalence of that netlist with
  the RTL, the floorplan and scan target check, the check for the withdrawn
  macro, the reset paths of the top's synthesized netlist, and the early
  sign-off of both levels. It ends with a `N passed, M failed` line.
  A clean clone of `8410e2e` with an empty HOME passed 10 of 10 in about
  18 minutes, beside a sign-off run on the same machine (release 1.3).
* `make bench` and `make bench-four-state` run the testbench on the RTL,
  `make model` the two protocol models (outside CI), `make mutant-proofs`
  the proofs of the mutant survivors, `make port-groups` the clock arrival
  of the top's port registers by group, and `make hold-cells` the hold
  cells of each routed level by cause.
* `make place-plane`, `make eco-plane`, `make final-plane`, `make
  views-plane`, `make place-top`, `make eco-top` and `make gds-top` build
  the layout stages into `build/`. A stage is redone when the content of
  its inputs changes.

`build/` is best a link to a folder on a large disk. Nothing in it is
committed.

## Tools

The project needs the `signoff` command, which is the project's sign-off,
together with OpenROAD, OpenSTA, Yosys, SBY, KLayout, Verilator and
Python 3. Synthesis, place and route, simulation and equivalence run on the
team's own tools, named with their versions and the steps they run in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, simulation models of the macros |
| `model/` | protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout stages of the plane and the top, hand-off views |
| `checks/` | the project's own checks and proofs |
| `signoff/` | sign-off configurations, locked limits, pending items, report excerpts |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table and records |
| `doc/` | specification, plan, integration notes, memory note, review |
| `tests/cases/` | bad inputs and cases the project's checks are tried on |
| `tools/` | everything that names the flow's tools |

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

The routed top with its four plane abstracts, the two SRAM columns of the
west strip and the write buses in the north and south corridors. The
routed plane is in `doc/images/mcw_plane.png`, and the top's clock from the
south-west corner pin in `doc/images/mcw_top_clock.png` (trunk, tap,
branches and corridor leaves in green, the tree builder's nets in orange
and purple).

## Release 1.0

Release 1.0 is cut from the routed databases of one build in a clean
clone, and it is **not signed off**. The build began empty at commit
`a32ee28` with `make signoff`, which rebuilt both levels from RTL to GDS
and wrote the hand-off views; the sign-off command then ran on both levels
at commit `4a78801` (which changes only the plane's port bars in its
sign-off configuration and the pending list), with `--record -j 8`,
followed by the project's own checks. The RTL is frozen at commit
`15beaf0`. The run is recorded in `runs/release_1_0.rst`, with excerpts
of both sign-off reports in `signoff/excerpts/`, and the commits after
`4a78801` change only documents, records and the pending list.

The plane gives SIGNOFF FAIL on one item, `port_buffers`. The top gives
SIGNOFF FAIL: 26 checks pass, the port skew at SS is open (two of the
spray's gated south registers take the clock 53.4 ps after the port
registers' mean, against 47 ps; TT and FF pass), and `levels` fails because
the plane's own run failed. The own checks pass but for the skew across
both levels, 115.1 ps at SS against 100 ps. No `signoff run --release` was
made, since both levels have open items, which a release run fails. Each
open item stands in `signoff/pending` with its figure and cause.

| target | limit | measured | commit and run |
|---|---|---|---|
| plane sign-off | SIGNOFF PASS | FAIL: 26 of 27 checks pass, `port_buffers` fails | `4a78801`, plane sign-off run |
| plane setup at SS, hold at FF | 0 ps | +2.8 ps, +6.0 ps | `4a78801`, plane sign-off run |
| top sign-off | SIGNOFF PASS | FAIL: 26 checks pass; open: the port skew at SS; failed: `levels`, since the plane's run failed | `4a78801`, top sign-off run |
| top setup at SS, hold at FF, by the plane's views | 0 ps | +5.5 ps, +5.2 ps (42 slack items pass) | `4a78801`, top sign-off run |
| port registers within 5% of the period of their mean | at most 47 ps | 53.4 ps at SS on two of the spray's gated south registers (2 of 1,170 over); the credit words and every register at TT and FF within | `4a78801`, top sign-off run |
| setup at SS across both levels | 0 ps | +1.5 ps | release build, flat timing |
| hold at FF across both levels | 0 ps | +5.3 ps | release build, flat timing |
| insertion from the corner pin, SRAMs counted | at most 600 ps | 592.7 ps latest, 477.6 ps earliest, at SS with the 5% late derate | release build, flat timing |
| skew across both levels, SRAMs counted | at most 100 ps | 115.1 ps at SS (missed), 65.3 ps at FF | release build, flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane 0.23% VDD, 0.22% VSS; top 1.93% VDD, 2.04% VSS | `4a78801`, sign-off runs |
| power in the workload run, TT | | plane 74.4 mW; whole writer 352.1 mW | `4a78801`, sign-off runs |
| ingress rate | 100 cells per 100 cycles | 100 | `4a78801`, bench of the sign-off runs |
| plane rate | 50 cells per 100 cycles | 50 | `4a78801`, bench of the sign-off runs |
| release pick to first beat | at most 7 cycles | 5, on the RTL and on both levels' netlists | `4a78801`, bench and gate-level runs |
| capacity | 256 cells per plane | 256 | `4a78801`, bench of the sign-off runs |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | release build, `make targets` |
| plane and die outlines | 24,400 um2 and 159,000 um2 | 24,363 um2 and 158,565 um2 | `4a78801`, sign-off goals |
| plane utilization at the floorplan | 53% | 53.0% | release build, `make targets` |
| SLVT share per level | at most 28% | 0% at both levels | release build, `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 334 of 334 lines, 103 of 104 branches; top 760 of 760 lines, 276 of 277 branches | `4a78801`, sign-off coverage |
| mutants caught | the sign-off bars | plane 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (survivors 5, 91 and 104, the same three as before); the three survivors of earlier draws proved equal | `4a78801`, sign-off mutants; `f1e1267`, `make mutant-proofs` |
| plane instances | about 24,000 planned, corrected to 32,000 | 26,912 at synthesis, 31,914 routed (2,358 hold cells) | release build, final DEF |
| top instances | about 12,000 planned, corrected to 40,000 | 18,412 at synthesis, 40,250 routed (5,264 hold cells) | release build, final DEF |
| bench time | under 40 s noted by sign-off | about 51 s in Verilator (16 s on four cores) | `f1e1267`, bench |

What is closed:

* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`), the review table (`doc/design_review.rst`,
  R1 to R31 with the run that covers each), the integration notes
  (`doc/integration.rst`) and the note on the memory shapes
  (`doc/memory_shapes.rst`).
* Full RTL of both levels, frozen, and the top-level testbench with its
  reference model: all twelve runs pass in the two-state and four-state
  simulators and on both levels' netlists. A register write cut by a
  register-port reset during a core reset is settled and checked in every
  order of the two resets.
* Hold cells counted by cause and fixed at four of their causes
  (`runs/hold_cells.rst`): the block's hold cells fell from about 38,500
  to 14,700, and its standard cells from about 191,300 to 167,900.
* The ECO on extracted wires is a stage of its own at each level
  (`eco-plane`, `eco-top`), with a record of what it changed.
* The credit words' port skew: on corridor leaves of their own they stand
  within the 47 ps of the port registers' mean at every corner in the
  top's sign-off (`runs/top_route_5.rst`).
* The flat timing counts the 49 SRAM clock pins in insertion and skew.
* The hand-off views of both levels (`make views`).
* The project's own checks but the flat skew: scan shift through every
  chain of both levels, the four-state check after reset, the reset paths
  and the targets.
* CI: clean clones with an empty HOME passed 10 of 10, of `4a78801` in
  about 19 minutes beside the sign-off run, and of `d1c30ab` in about
  22 minutes.

What is open (each with its figure in `signoff/pending` or below):

* The plane's `port_buffers`: 63 inputs, the `dest_enable` pins first
  among them, drive their registers straight from the pin. They lost the
  hold cells that had served as their buffers when their earliest arrival
  was taken from the top. The next step is a buffer at every input that
  meets anything but a buffer, in the tree stage's port-buffer rule.
* The top's port skew: two of the spray's south data registers, behind
  the spray's south clock gate in the west half of the south corridor,
  take the clock 53.4 ps after the port registers' mean at SS (47 ps
  allowed). Routing makes that gated branch 40 ps later than the tree
  stage's estimate, and the late-leaf move does not reach leaves below a
  clock gate (`runs/top_route_5.rst`).
* The top's `levels` check, which fails while the plane's run fails.
* The skew across both levels: 115.1 ps at SS against 100 ps, from one
  gated branch of the top's tree in the south corridor (the spray's south
  data registers, 592.7 ps), which routing made 40 ps later than its
  estimate, to a corridor leaf (477.6 ps).
* The bench takes about 51 s in Verilator, still over the 40 s that the
  sign-off command notes as slowing its gate-level and mutant runs
  (`runs/bench_time.rst`).

## Release notes

Release 1.0 holds the figures of the table above. Its known weaknesses:

* Not signed off: the open items above, each in `signoff/pending` with its
  figure.
* Uncovered RTL: one branch, the plane's `else` at `rtl/mcw_plane.sv`
  line 294, which is also the one branch that the top's coverage misses,
  since it takes the planes in.
* Mutants: the three survivors of the earlier top draws are proved equal
  to the original by `make mutant-proofs` (`runs/mutant_proofs.rst`): the
  credit bank's count term by the equivalence checker, register by
  register, and the two slot-queue gate-enable terms by k-induction with
  SBY on the module as the release window uses it, since the equivalence
  checker found no relation for them. That the model stands for the
  window is argued from its RTL, not proved. The plane's draw set aside
  one mutant by rule, without proof: `u_writer.cell_enable` stuck at 1,
  which makes every idle cycle of the payload macros an unused read.
* The specification has no loose point left on record. The register
  write cut during a core reset is never carried out nor acknowledged,
  with the exact bound in `doc/interface.rst`, Resets.
* The corridor leaves are balanced 70 ps ahead of the mean for the wire
  that routing adds, an allowance measured on one route
  (`runs/top_route_5.rst`). A change of floorplan or corridor buses needs
  it measured again.
* `make port-groups` and sign-off differ by up to 10 ps on the same
  registers (63.7 ps against 53.4 ps for the spray's south registers at
  SS); sign-off's figure is the one that counts.
* The SRAMs are black boxes in the GDS, with a typical timing view
  derated 10%; every corner's SPEF is the same extraction, since ASAP7 has
  one set of RC rules. `doc/integration.rst`, Not checked, lists the rest.
* The planned sizes are corrected from the runs (`doc/plan.rst`, Instance
  counts): about 32,000 instances in a plane and 40,000 of the top's own,
  about 168,000 placed in all, against 108,000 planned.

## Building and checking

* `make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
  views (`make views`), runs the sign-off command on the plane and then on
  the top, and runs the project's own checks (`make own-checks`: flat
  timing, scan shift through every chain of both levels, the four-state
  check after reset, the reset paths and the targets). Every part runs
  even after an earlier one fails. `SIGNOFF_FLAGS="--record -j 8"` renews
  `runs/signoff.csv`. From an empty build it takes about three hours.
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
  A clean clone of `d1c30ab` with an empty HOME passed 10 of 10 in
  about 22 minutes.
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

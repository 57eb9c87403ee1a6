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

The routed top of release 1.4 with its four plane abstracts, the two SRAM columns of the
west strip and the write buses in the north and south corridors. The
routed plane is in `doc/images/mcw_plane.png`, and the top's clock from the
south-west corner pin in `doc/images/mcw_top_clock.png` (trunk, tap,
branches and corridor leaves in green, the tree builder's nets in orange
and purple).

## Status: release 1.4

Release 1.4 is a new layout of both levels. It uses release 1.3's RTL
and testbench, and only the flow's clock stages changed. The design is
signed off as the requirements define it: one `make signoff` run gave
SIGNOFF PASS at both levels, and the project's own checks passed 8 of 8.
The run was `make signoff SIGNOFF_FLAGS="--record -j 8"` at commit
`cc462e3`. The build had begun empty at commit `ca4cbf5` (release 1.3),
and each stage that the flow's changes touch was redone as they were
made. At `cc462e3`, `make signoff` redid the clock stages of both levels
(their stamps count the scripts' comments too), which gave the same
databases, and then ran the sign-off. The build was not remade from an
empty folder at `cc462e3`. The figures below are from that run. Excerpts are in
`signoff/excerpts/release_1_4/`, and the run record is
`runs/release_1_4.rst`. On the same build, the release runs
(`signoff run ... --release -j 8`, beside the locked limits) give SIGNOFF
PASS for the top on 30 checks and for the plane on 29, `lock` and
`record` among them.

| target | limit | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | plane PASS (28), top PASS (29) | plane PASS (28), top PASS (29) | record runs |
| own checks | all pass | 7 of 8 | 8 of 8 | `make own-checks` |
| insertion from the `clk` pin, every sink | at most 600 ps | 632.5 ps at SS | 583.6 ps at SS, 382.0 ps at FF | flat timing |
| skew across both levels, every sink | at most 100 ps | 116.1 ps SS, 67.1 ps FF | 85.2 ps SS, 74.7 ps FF | flat timing |
| setup at SS, hold at FF across both levels | at least 0 | +10.9 ps, +6.9 ps | +12.8 ps, +0.8 ps | flat timing |
| plane setup at SS, hold at FF | at least 0 | +4.1 ps, +8.4 ps | +4.8 ps, +7.4 ps | plane sign-off |
| top setup at SS, hold at FF | at least 0 | +33.6 ps, +7.7 ps | +5.1 ps, +11.6 ps | top sign-off |
| port skew at SS, TT, FF | at most 47 ps | 40.5, 16.7, 18.9 ps | 26.2, 23.1, 20.2 ps | top sign-off |
| static IR drop (VDD / VSS) | 0.6% plane, 2.4% top | plane 0.15 / 0.13%, top 1.33 / 1.41% | plane 0.13 / 0.12%, top 1.34 / 1.41% | sign-off |
| power as sign-off states it | | plane 53.6 mW, writer 255.4 mW | plane 53.6 mW, writer 256.6 mW | sign-off |
| power drawn, each SRAM at its own Liberty power | at most 33 mW plane, 164 mW writer | 20.6 mW, 108.4 mW | 20.6 mW, 109.6 mW | `make power-split` |
| block standard cells | at most 150,000 | 165,496 | **167,728 (plane 31,485, top 41,788), open** | `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 347/347, 107/108; top 773/773, 280/281 | plane 347/347, 107/108; top 773/773, 280/281 | sign-off coverage |
| mutants caught | the sign-off bars | plane 30/30, 20/20; top 30/30, 18/20 | plane 30/30, 20/20; top 30/30, 18/20 (survivors 91 and 104, as before) | sign-off mutants |
| ingress rate, plane rate, pick to first beat, capacity | 100, 50, at most 7 cycles, 256 | 100, 50, 5, 256 | 100, 50, 5, 256 | bench |

What changed in the flow (commit `cc462e3`):

* Clock moves are judged with the driver sized for the final load. When
  a clock pin moves to a net nearer the root, the net's driver takes the
  smallest buffer that keeps every other register within 3 ps of its
  place. If no size does, the move is not made. The plane's SRAM clock
  moves and the top's late-branch moves, in the tree stage and in the
  ECO stage, all use this rule. The plane's registers now spread over
  18 ps in the flat timing. Four of the plane's eleven SRAMs lead its
  registers, by 31 to 45 ps, and the SRAM lead stays at 60 ps at most.
* The top builds its corridor branches before it matches its registers
  to the planes'. The match therefore sees the tap's final load.
* The top's trunk and corridor buffers go on the nearest free site.
* The top's own tree uses BUFx16f and BUFx12 only. Its registers' mean
  after the tree is 47 ps earlier than with BUFx6f and BUFx8.

No ECO script or patch was retired: the ECO stages of both levels run in
this layout as they did in release 1.3, at commit `cc462e3`.

What is open:

* Block standard cells (in `signoff/pending`): 167,728 against the
  target of 150,000 (release 1.3: 165,496). The top's ECO stage added
  5,210 cells, against 3,404 in release 1.3. The earlier attempts at
  this target are in
  `runs/recovery_1_2.rst`, Cells.

Known weaknesses:

* The ECO stage judges its clock moves on placement estimates, against a
  reference taken again each round. In an intermediate build the
  ECO moved six leaves of one gated branch over six rounds, and the flat
  insertion rose to 670.8 ps. In the release build the judge turned
  every move down, and two branches (a leaf of the spray and one of the
  group lookup) stay more than 30 ps after the top registers' mean on
  the routed wires (`runs/release_1_4.rst`).
* Seven of the plane's eleven SRAMs no longer lead the registers. Moving
  them would shift other registers by more than 3 ps. Their inputs' hold
  and their read paths are timed and repaired with their clocks where
  the tree leaves them, and both levels' sign-off slack passes.
* Thin margins: top setup +5.1 ps at SS (release 1.3: +33.6 ps),
  hold across both levels +0.8 ps at FF (ending at the segmenter's
  first ingress registers, `u_segmenter.i0_data`), and plane setup
  +4.8 ps.
* The power figures rest on the SRAM views, which charge a macro its clock
  energy on every edge of its clock pin. The SRAM clock gates cut the
  writer's power from 204.8 mW (release 1.1) to about 108 mW in the
  workload run. A real macro's clock energy already falls with its
  enable, so the gain on silicon is smaller. `make power-split` also
  prints an estimate of the saving from gating the SRAM clocks, and on
  a build whose clocks are already gated that line has no meaning.
* The router times a port budget's `-reference_pin` from an earlier clock
  arrival than sign-off, about 27 ps on the plane's outputs. The flow's
  port figures therefore come from `ports.txt` (open timer).
* The top's spare flops stand in the west strip only.
* Mutants: the top's draw leaves survivors 91 and 104, the two slot-queue
  gate-enable terms that `make mutant-proofs` proves equal
  (`runs/mutant_proofs.rst`). The plane's draw sets one mutant aside by
  rule, without proof.
* Uncovered RTL: the plane's `else` at `rtl/mcw_plane.sv` line 300.
* The bench takes about 43 s at the top in Verilator, over the 40 s that
  sign-off notes as slowing its gate-level and mutant runs (review row
  R30, `runs/bench_time.rst`).
* The SRAMs are black boxes in the GDS, with a typical timing view
  derated 10%, and every corner's SPEF is the same extraction, since
  ASAP7 has one set of RC rules. `doc/integration.rst`, Not checked,
  lists the rest.
* The planned sizes are corrected from the runs (`doc/plan.rst`, Instance
  counts): about 32,000 instances in a plane and 40,000 of the top's own.

## Earlier releases

Each release has its own run record, with its figures, its sign-off
excerpts and what it left open.

| release | what it brought | sign-off | record |
|---|---|---|---|
| 1.0 | first full build of both levels | not signed off | `runs/release_1_0.rst` |
| 1.1 | frozen RTL, both levels and own checks passing, release runs of both levels | both levels, built at `0cf1bd5` | `runs/release_1_1.rst` |
| 1.2 | SRAM clock gates (writer power 204.8 to 108.3 mW), spare cells | both levels, at `6e2de05` and `4871d2c`; flat setup under release 1.1's | `runs/release_1_2.rst` |
| 1.3 | three RTL repairs of the register port and the credit refund (`e3c0435`) | both levels at `8410e2e`; flat insertion 632.5 ps and skew 116.1 ps at SS missed the specification, so not signed off as the requirements define it | `runs/release_1_3.rst` |

## Building and checking

* `make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
  views (`make views`), runs the sign-off command on the plane and then on
  the top, and runs the project's own checks (`make own-checks`: flat
  timing, scan shift through every chain of both levels, the four-state
  check after reset, the reset paths, the targets, the SRAM clock gates of
  the routed netlists and the SRAM read data after idle cycles). Every
  part runs even after an earlier one fails. `SIGNOFF_FLAGS="--record -j 8"`
  renews `runs/signoff.csv`. On this machine, on 8 threads, the layout
  of both levels from an empty build takes about 15 minutes. For release
  1.4 the two sign-off runs and the own checks took about 55 minutes.
* `make final-top` adds the top's port report (`build/mcw_top/ports.txt`),
  which `make signoff` does not build. `make power-split`, `make
  stage-cells` and `make spare-cells` give the power by kind, the cells by
  stage and the spare cells of a build and its sign-off runs.
  `TOP_WRITE_BUS_REPEATERS=planned` builds the top with planned repeaters
  on the corridor write buses, which no release uses.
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
  A clean clone of `f0a5a56` (release 1.4; later commits change only
  documents and records) with an empty HOME passed 10 of 10 in about 11
  minutes.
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

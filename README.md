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
withdrew the 256x128 macro.

![routed top](doc/images/mcw_top.png)

The picture is the routed top with its four plane abstracts, the two SRAM
columns of the west strip and the write buses in the north and south
corridors.

## Status

Not signed off. The figures below come from one run of
`make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean checkout of
commit `3653261`, which rebuilt both levels from RTL to GDS, ran the
sign-off command on the plane and then the top, and ran the project's own
checks. The RTL is frozen at commit `15beaf0`. The runs are recorded in
`runs/top_route_4.rst`, `runs/table.rst` and `runs/signoff.csv`, with
excerpts of each level's sign-off report in `signoff/excerpts/`.

The plane gives SIGNOFF PASS. The top gives SIGNOFF OPEN: every check
passes but the port skew of 15 credit decoder registers, which stands in
`signoff/pending` with its figure. The project's own checks pass, 6 of 6
(`signoff/excerpts/own_checks.txt`).

| target | limit | measured | source |
|---|---|---|---|
| plane sign-off | SIGNOFF PASS | PASS, 27 checks | plane sign-off run |
| plane setup at SS, hold at FF | 0 ps | +2.4 ps, +9.8 ps | plane sign-off run |
| top sign-off | SIGNOFF PASS | OPEN: 28 checks pass, the port skew is open | top sign-off run |
| top setup at SS, hold at FF, by the plane's views | 0 ps | +35.2 ps, +9.9 ps (all 42 slack items) | top sign-off run |
| port registers' clock within 5% of the period of their mean | at most 47 ps | 50.2 ps at SS, 53.2 ps at TT, 53.9 ps at FF (15 of 1,170 registers over) | top sign-off run |
| setup at SS across both levels | 0 ps | +3.1 ps | flat timing |
| hold at FF across both levels | 0 ps | +9.5 ps | flat timing |
| insertion from the corner pin | at most 600 ps | 578.9 ps latest, 515.9 ps earliest, at SS with the 5% late derate | flat timing |
| skew across both levels | at most 100 ps | 63.0 ps at SS, 66.5 ps at FF | flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane passes; top 1.93% on VDD, 2.04% on VSS | sign-off runs |
| ingress rate | 100 cells per 100 cycles | 100 | testbench, workload run |
| plane rate | 50 cells per 100 cycles | 50 | testbench, workload run |
| release pick to first beat | at most 7 cycles | 5 | testbench, latency run |
| capacity | 256 cells per plane | 256 | testbench, capacity run |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | `make targets` |
| plane utilization at the floorplan | 53% | 53.0% | `make targets` |
| SLVT share per level | at most 28% | 0% at both levels | `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 334 of 334 lines, 103 of 104 branches; top 760 of 760, 276 of 277 | sign-off coverage |
| mutants caught | the sign-off bars | plane 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | sign-off mutants |
| plane instances | about 24,000 | 26,901 at synthesis, 36,453 (6,786 hold buffers) routed | plane sign-off run, final DEF |
| top instances | about 12,000 of its own | 18,412 at synthesis, 45,569 (11,354 hold buffers) routed | synthesis report, final DEF |

What is closed:

* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`) and the review table (`doc/design_review.rst`,
  R1 to R23 with the run that covers each).
* Full RTL of both levels, frozen, and the top-level testbench with its
  reference model. All twelve runs pass in the two-state and four-state
  simulators, including the directed cases of R19 to R23.
* Resets that start and end at clock edges, checked on the top's netlist
  by `make reset-paths` (in CI).
* The plane's sign-off, and at the top every check but the port skew:
  port buffers, static IR drop, slew, setup and hold among them.
* Setup and hold across both levels (flat timing), the 600 ps insertion
  and the 100 ps skew.
* The project's own checks: scan shift through every chain of both levels,
  the four-state check after reset, the reset paths and the targets that
  the sign-off command does not measure.

What is open (each with its figure in `signoff/pending`):

* The top's port skew: the credit decoder's registers at the corridor ends
  take the clock 50.2 ps after the port registers' mean at SS against
  47 ps. Routing stretches that branch of the top's tree by about 25 ps
  over the estimate at the tree stage. Four attempts are recorded in
  `runs/top_route_4.rst`: buffers of their own for the east-edge reset
  copies (which closed those), the top matched 20 ps ahead of the planes,
  late branches moved one level up, and the same move repeated with a
  15 ps threshold, which made the branch later. The next attempt is the
  floorplan: the credit registers sit at the ends of the corridors, the
  tree's farthest point from the south-west clock pin.
* The instance counts above the planned sizes (see `doc/plan.rst`,
  Instance counts). The locked cell figures are ceilings on the
  synthesized count, and both levels are under them.
* Mutants left on the sign-off draw: a credit bank's count term, which an
  equivalence check proved equal to the original, and two terms of a slot
  queue's clock gate enable, argued to have no effect at any port and
  passing the whole bench when applied, not proven.
* The bench takes about 63 s in Verilator, over the 40 s that the sign-off
  command notes as slowing its gate-level and mutant runs.
* One point of the specification is loose: a write whose request a
  register-port reset drops while a core reset still holds the core is
  never carried out, while `doc/interface.rst` says that an access whose
  request reached the core is completed. The bench accepts either outcome.

## Running it

The landing checks are `.ci/run`, which calls `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks for both levels,
the plane's flow through placement with its layout checks, the equivalence
of that netlist with the RTL, the floorplan and scan target check, the
check for the withdrawn macro, the reset paths of the top's synthesized
netlist, and the early sign-off of both levels. It ends with a
`N passed, M failed` line. A clean clone of commit `3653261`, run with an
empty HOME, passed 10 of 10 in about 22 minutes on a loaded machine.

Other targets:

* `make bench` and `make bench-four-state` run the testbench on the RTL.
* `make model` runs the two protocol models (about five minutes, outside
  CI).
* `make place-plane`, `make final-plane`, `make views-plane`,
  `make place-top` and `make gds-top` build the layout stages into `build/`.
  A stage is redone when the content of its inputs changes.
* `make own-checks` runs the project's own sign-off scripts.
* `make signoff` rebuilds every level to GDS, runs the sign-off command on
  the plane and then the top, and runs the project's own checks
  (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`).

`build/` is best a link to a folder on a large disk. Nothing in it is
committed.

## Tools

The project needs the `signoff` command, which is the project's sign-off,
together with OpenROAD, Yosys, KLayout, Verilator and Python 3. Synthesis,
place and route, simulation and equivalence run on the team's own tools,
named with their versions and the steps they run in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, simulation models of the macros |
| `model/` | protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout stages of the plane and the top |
| `checks/` | floorplan, scan and macro checks |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table and records |
| `doc/` | specification, plan, integration notes, review |
| `tools/` | everything that names the flow's tools |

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

Not signed off. Figures below come from this round's runs on commit
`15beaf0` (RTL frozen at `15beaf0`), recorded in `runs/plane_route_3.rst`,
`runs/top_route_3.rst` and `runs/table.rst`, with excerpts of each level's
whole sign-off run in `signoff/excerpts/`.

The plane gives SIGNOFF PASS on its routed layout. The top is routed to
GDS, its setup and hold pass in every mode and corner, and the flat timing
across both levels passes, insertion and skew included. The top's whole
sign-off run passes 26 checks (levels, routing, LVS and DRC among them) and
fails on three items, each listed below and in `signoff/pending`.

The RTL is frozen at commit `15beaf0`. The changes since the last freeze
(commit `4a11c15`) answer the five cases of a second reading of the plan
(review rows R19 to R23) and close the ready input of planes 0 and 2. Later
RTL changes need a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| plane sign-off | SIGNOFF PASS | PASS, 27 checks | plane sign-off run |
| plane setup at SS, hold at FF | 0 ps | +2.4 ps, +9.8 ps | plane sign-off run |
| top setup at SS, hold at FF, by the plane's views | 0 ps | +20.6 ps, +9.3 ps (all 42 slack items) | top sign-off run |
| setup at SS across both levels | 0 ps | +3.1 ps | flat timing |
| hold at FF across both levels | 0 ps | +9.4 ps | flat timing |
| insertion from the corner pin | at most 600 ps | 588.1 ps latest, 528.5 ps earliest, at SS with the 5% late derate | flat timing |
| skew across both levels | at most 100 ps | 59.6 ps at SS, 54.1 ps at FF | flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane passes; top 2.46% on VDD, 2.56% on VSS | sign-off runs |
| ingress rate | 100 cells per 100 cycles | 100 | testbench, workload run |
| plane rate | 50 cells per 100 cycles | 50 | testbench, workload run |
| release pick to first beat | at most 7 cycles | 5 | testbench, latency run |
| capacity | 256 cells per plane | 256 | testbench, capacity run |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | `make targets` |
| plane utilization at the floorplan | 53% | 53.0% | `make targets` |
| SLVT share per level | at most 28% | 0% at both levels | `make targets` |
| coverage of the RTL | 90% of lines and branches | met at both levels | sign-off coverage |
| mutants caught | the sign-off bars | met at both levels | sign-off mutants |
| plane instances | about 24,000 | 26,901 at synthesis, 36,453 routed (6,786 hold buffers) | plane sign-off run, final DEF |
| top instances | about 12,000 of its own | 18,396 at synthesis, 47,888 routed (15,541 hold buffers) | synthesis report, final DEF |

What is closed:

* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`) and the review table (`doc/design_review.rst`,
  R1 to R23 with the run that covers each).
* Full RTL of both levels, frozen, and the top-level testbench with its
  reference model. All twelve runs pass in the two-state and four-state
  simulators, including the directed cases of R19 to R23.
* Resets that start and end at clock edges, checked on the top's netlist
  by `make reset-paths` (in CI).
* Setup and hold across both levels (flat timing), and the 100 ps skew.
* The project's own checks: scan shift through every chain of both levels,
  the four-state check after reset, the reset paths and the targets that
  the sign-off command does not measure.

What is open (each with its figure in `signoff/pending`):

* The top's port buffers: the 682 output ports of planes 1 and 3 meet the
  plane pins with no buffer between, because the flow's port-buffer rule
  passes a block's pin and this round's routed repair took out the buffers
  that earlier routes had left there.
* The top's port skew: the east-edge copies of the last reset stage, which
  gate the plane outputs, take the clock 49.7 ps after the mean at SS
  against 47 ps.
* The top's static IR drop: 2.46% on VDD and 2.56% on VSS against its 2.4%
  share. Alternating the VSS pads with the VDD pads along the rows did not
  lower the drop at the group-table SRAMs.
* The instance counts above the planned sizes (see `doc/plan.rst`,
  Instance counts), and the locked cell figures, which are twice the
  requirements' estimates.
* Mutant survivors within the bars, each still to get a sharper test: in
  the plane's run a retire-condition bit of the release window and the
  ready term of the reader's stage advance; in the top's run a credit
  bank's return condition, one syndrome bit of plane 0's correction and one
  error-injection bit of plane 3's writer.
* One RTL line the bench does not reach: the register port's `abandoned`
  flag, set when a register-port reset drops a request whose table access
  is still waiting. With the clocked reset stages that window is about one
  cycle wide.
* `make signoff` was not run as one command from a clean checkout. The
  runs above are its parts, made in the working tree on the committed
  scripts: the plane's and the top's whole sign-off runs with `--record`,
  and `make own-checks`.

## Running it

The landing checks are `.ci/run`, which calls `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks for both levels,
the plane's flow through placement with its layout checks, the equivalence
of that netlist with the RTL, the floorplan and scan target check, the
check for the withdrawn macro, the reset paths of the top's synthesized
netlist, and the early sign-off of both levels. It ends with a
`N passed, M failed` line.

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

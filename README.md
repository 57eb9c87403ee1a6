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

Not signed off. The plane gives SIGNOFF PASS on its routed layout. The top
is routed to GDS and misses setup at SS on the ready inputs of planes 0 and
2, and the insertion limit by 32 ps. The RTL is frozen at commit `4a11c15`,
with one later change (commit `dac6d6a`) to assertion logic only, for the
top's gate-level runs; later RTL changes need a reason from a report, a
review or a failing test.

Figures come from the runs in `runs/table.rst` and the excerpts in
`signoff/excerpts/`: the plane's from its whole sign-off run on the layout
of commit `046a07c`, the top's from its route at commit `896a49d` (record
`runs/top_route_2.rst`, final stage rerun with the scripts of commit
`d6a17ff`), the flat timing from `make flat-timing` on both routed levels.

| target | limit | measured | source |
|---|---|---|---|
| plane sign-off | SIGNOFF PASS | PASS, 28 checks | plane sign-off run |
| plane setup at SS, hold at FF | 0 ps | +18.0 ps, +11.3 ps | plane sign-off run |
| setup at SS across both levels | 0 ps | -62.1 ps, on the ready inputs of planes 2 and 0 | flat timing |
| hold at FF across both levels | 0 ps | +7.4 ps | flat timing |
| insertion from the corner pin | at most 600 ps | 632 ps latest, 559 ps earliest, at SS | flat timing |
| skew across both levels | at most 100 ps | 73 ps at SS, 47 ps at FF | flat timing |
| static IR drop | 0.6% plane, 2.4% top | plane 0.22%, top 2.55% on VSS | sign-off runs |
| ingress rate | 100 cells per 100 cycles | 100 | testbench, workload run |
| plane rate | 50 cells per 100 cycles | 50 | testbench, workload run |
| release pick to first beat | at most 7 cycles | 5 | testbench, latency run |
| capacity | 256 cells per plane | 256 | testbench, capacity run |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | `make targets` |
| plane utilization at the floorplan | 53% | 53.0% | `make targets` |
| channels between planes | at most 12 um | 11.77 (column), 10.78 (row) | `make targets` |
| SLVT share per level | at most 28% | 0% at both levels | `make targets` |
| coverage of the RTL | 90% of lines and branches | plane 100% and 98.9%, top 100% and 99.6% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | plane 93% and 100%, top 87% and 85% | sign-off mutants |
| plane instances | about 24,000 | 34,080 routed, 7,297 of them hold buffers | plane sign-off run |
| top instances of its own | about 12,000 | 46,685 routed | `make targets` |

What is closed:

* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`) and the review table (`doc/design_review.rst`).
* Full RTL of both levels, frozen, and the top-level testbench with its
  reference model. All twelve runs pass in the two-state and four-state
  simulators.
* The plane, from RTL to GDS, with SIGNOFF PASS.
* The top's floorplan, grid, scan, clock trunk, routing and GDS. In its
  whole sign-off run the function, logic, crossing, clock, electrical,
  DRC and LVS checks pass (`signoff/excerpts/mcw_top.txt`).
* The project's own checks: scan shift through every chain of both levels,
  the four-state check after reset, and the targets that the sign-off
  command does not measure.

What is open (each with its figure in `signoff/pending`):

* Setup at SS on the ready inputs of planes 0 and 2, whose wires cross
  about 300 um of corridor and column channel against the plan's split
  (570 ps for `tready` at the plane's pin). The fix is a register stage
  with a skid at the east edge for those two planes' streams, an RTL change
  that needs a review first.
* Insertion from the corner pin (632 ps against 600).
* The top's static drop on VSS (2.55% against its 2.4% share), worst at the
  group-table SRAMs in the west strip, farthest from a VSS pad.
* The instance counts above the planned sizes (see `doc/plan.rst`,
  Instance counts), and the locked cell figures, which are twice the
  requirements' estimates.
* A `make signoff` run from a clean checkout. The sign-off runs above were
  made on builds of the committed flow, one level at a time.

## Running it

The landing checks are `.ci/run`, which calls `make ci`: the sign-off
command's lock, design and bench groups for both levels, the plane's flow
through placement with its layout checks, the equivalence of that netlist
with the RTL, the floorplan and scan target check, the check for the
withdrawn macro, and the early sign-off of both levels. It ends with a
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
  the plane and then the top, and runs the project's own checks.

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

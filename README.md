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

![placed top](doc/images/mcw_top.png)

The picture is the placed top with its four plane abstracts and the two
SRAM columns of the west strip.

## Status

Not signed off. Both levels are placed at 940 ps, the plane is routed, and
the testbench passes on the RTL. The figures below come from commit
`1db6ee6` and the runs named in `runs/table.rst`.

| target | limit | measured | source |
|---|---|---|---|
| clock, SS | 940 ps | plane routed: WNS +5.2 ps, hold +10.7 ps (flow report) | run plane_route_2 |
| clock, top placement | WNS within 47 ps (5%) | -25.4 ps, planes at their mean insertion | run top_placement |
| ingress rate | 100 cells per 100 cycles | 100 | testbench, workload run |
| plane rate | 50 cells per 100 cycles | 50 | testbench, workload run |
| release pick to first beat | at most 7 cycles | 5 | testbench, latency run |
| capacity | 256 cells per plane | 256 | testbench, capacity run |
| withdrawn 256x128 macro | no instance | none in any netlist or DEF | `make check-macros` |
| plane utilization at the floorplan | 53% | 53.0% | plane floorplan |
| channels between planes | at most 12 um | 11.77 (column), 10.82 (row) | top floorplan |
| SLVT share per level | at most 28% | 0% (plane placed) | plane placement |
| corridor overflow | 0 | 3 gcells north, 10 south | top placement |
| plane instances | about 24,000 | 24,858 placed, 34,801 routed | plane runs |
| top instances of its own | about 12,000 | 26,359 placed | top placement |
| insertion from the corner pin, skew | 600 ps, 100 ps | not yet measured | |
| static IR drop | 3% (0.6% plane, 2.4% top) | not yet measured | |

What is closed:

* The specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
  models (`doc/models.rst`) and the review table (`doc/design_review.rst`).
* Full RTL of both levels and the top-level testbench with its reference
  model.
* Constraints by mode, synthesis, floorplan, power grid, scan and placement
  of both levels, and the plane's clock tree, routing and GDS.
* Equivalence of the plane's placed netlist with the RTL.

What is open:

* The top's clock tree, routing and GDS, and the flat timing across both
  levels.
* A whole sign-off run of each level, and `make signoff`.
* Corridor overflow at the top, and the instance counts above the planned
  sizes (see `doc/plan.rst`, Instance counts).
* Coverage, netlist simulation and the project's own scan shift and
  four-state checks.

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
* `make place-plane`, `make views-plane` and `make place-top` build the
  layout stages into `build/`. A stage is redone when the content of its
  inputs changes.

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

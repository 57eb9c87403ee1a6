Top repeaters: planned repeaters on the corridor write buses
============================================================

Each corridor of the top carries a write bus from its 630 write-bus
registers (``u_spray.north_*``, ``u_spray.south_*``), fenced at the
corridor's west end, to the two planes of its row. A register's output
inverter drives the pin of the near plane (0 or 2) and the same pin of the
far plane (1 or 3). The far pins stand about 160 to 330 um of route from
the fence. All figures below are at the top, on the plane of this commit, with
4 threads, from the flow's own reports unless a line says otherwise.

The reference is the top of commit ``fb7f64b``, built without the setting.
A build with 8 threads and our own with 4 threads gave the same DEF at
placement, tree, route and ECO, byte for byte, so one column stands for
both. Its final figures and power come from the 8-thread build and its
sign-off run, its runtimes from the 4-thread build. Both builds ran beside
other runs on the same machine.

Cause
-----

No stage plans these nets. Timing-driven placement splits them with small
buffers, placement repair adds more, the tree stage's repair takes about a
third of them out, and repair on global routes puts them back. The paths
have hundreds of picoseconds in hand, so the buffers serve slew and wire
length on whatever layers the router chose. The reference ends with 3,704
plain buffers on the corridor buses, and a bit to plane 1 or 3 passes up to
nine repeaters.

Fix
---

``flow/top/write_bus_repeaters.tcl`` runs at placement when
``TOP_WRITE_BUS_REPEATERS=planned``, after global placement and the spare
cells and before legal placement and repair:

* The buffers and inverters that timing-driven placement put below each
  register are traced down to the plane pins and scan inputs, and all are
  taken out except one inverter (2,865 cells in all). A chain's scan output
  buffer stays on the register.
* That inverter becomes an INVx8 beside its register, inside the fence.
* BUFx12f repeaters follow along the register's row toward the far plane
  pin, at most 120 um of route apart. One that would stand in the column
  channel's mouth (15 um on either side of the channel), where the streams
  of planes 0 and 2 turn into the corridor, stands short of it instead.
  Each plane pin hangs on the segment that passes over it.
* The cells and their nets are dont_touch. The cells are FIRM from
  placement on, except while the tree stage places its own FIRM trunk and
  leaf cells, since setup repair moves cells toward their loads whether or
  not they are dont_touch.
* The inverters' nets keep to M4 to M7, the repeaters' nets to M2 to M5.
* The repeaters take repair's names for wire repeaters (``wire<N>``), so
  the cell counts class them among the repair buffers.

The setting is passed like the others (``make eco-top
TOP_WRITE_BUS_REPEATERS=planned THREADS=4``) and enters the stamps of
placement and every later stage only when it is set. Unset, placement and
the tree stage gave the reference's DEFs again, byte for byte.

Trials
------

Each trial ran placement to ECO from the same synthesized netlist.

* Run A: every planned net on M4 to M7, cells left PLACED. The streams of
  planes 0 and 2 lost M6 and M7 (37% of their wire there, against 51% in
  the reference) and missed setup by 147.2 ps before the ECO, against
  84.4 ps. Detailed routing took 9.4 minutes against 32 s, and the ECO was
  stopped after 10 minutes.
* Run B: every planned net on M2 to M5. The tree stage's repair moved
  repeaters to their far pins (``wire1295`` 97 um east), and 711 pins
  ended past the library's slew or load limit, the worst at 777 ps.
* Run C: cells FIRM from placement on. Two trunk cells of the tree stage
  landed on repeaters and the placement check failed.
* Run D: run C with the cells freed while the tree stage places its trunk,
  and the mouth kept clear. Setup +5.7 ps and hold +7.9 ps after the ECO,
  but 53 write-bus pins over the flow's 280 ps of slew, 13 of them over the
  library's 320 ps, 52 behind the inverters, whose nets ran about half on
  M2.
* Run E: run D with the inverter's stretch cut to 90 um. The slews were
  met with 1,990 repeaters, but the routed clock came out with a spread of
  159.6 ps at SS, the ECO moved 13 branches and added 8,167 hold cells, and
  setup ended at -13.8 ps. We did not find what in the change caused this.
* Run F, committed as ``d73337c``: run D with the inverters' nets on M4 to
  M7 and the repeaters' nets on M2 to M5. The table below is this run. A
  rerun with the committed script gave the same placement and tree DEFs,
  so the later stages stood.
* Run G: run F with the inverters' nets on M4 to M6, to keep them off M7
  over the planes, where 2.8 mm of their wire ran in run F. Detailed
  routing was still in the same slow phase after 300 s, and the run was
  stopped.

::

    FLOW north write bus repeaters: 630 inverters sized to INVx8, 775 BUFx12f, 1418 placement buffers and inverters taken out, 0 registers left as they were
    FLOW south write bus repeaters: 630 inverters sized to INVx8, 789 BUFx12f, 1447 placement buffers and inverters taken out, 0 registers left as they were
    FLOW write bus repeaters: 2824 cells kept, 1260 nets on M4-M7, 1564 on M2-M5
    FLOW timing final SS: setup WNS -2.4 ps, TNS -2.5 ps, hold WNS 12.3 ps, TNS 0.0 ps
    FLOW timing final FF: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps
    FLOW clock levels final SS: top registers 469.5 to 533.4 ps (mean 510.3), planes 540.5 to 542.1 ps, spread 72.6 ps

Results
-------

Cells are standard cells without fillers, taps, SRAMs and planes, counted
by the cell-count check's script (see Not checked). Setup is at SS and hold
at FF. The port report is ``ports.txt`` of the final stage, in the open
timer one corner at a time.

.. list-table:: Top, reference and run F
   :header-rows: 1

   * - item
     - reference
     - run F
   * - standard cells at placement, tree, route
     - 30,177, 33,525, 35,969
     - 28,480, 32,474, 34,475
   * - standard cells after the ECO and final
     - 39,055
     - 35,052
   * - write-bus buffers, corridor registers to plane pins, placement, tree, route, final
     - 3,515, 2,262, 3,704, 3,704
     - 1,566, 1,566, 1,566, 1,566
   * - write-bus buffers, strip to corridor registers, final
     - 3,166
     - 3,174
   * - plane output stream buffers, final
     - 1,675
     - 1,165
   * - repair buffers, inverters and logic, final
     - 10,624, 2,568, 1,334
     - 7,975, 2,709, 2,091
   * - hold cells, tree and final
     - 2,281, 5,155
     - 2,494, 3,874
   * - repeaters to plane 1 and 3, final, mean and most
     - 4.4 and 9, 4.6 and 8
     - 2.2 and 3, 2.3 and 3
   * - repeaters to plane 0 and 2, final, mean and most
     - 1.7 and 6, 1.8 and 5
     - 1.0 and 1, 1.0 and 2
   * - setup, flow's final report
     - +3.2 ps
     - -2.4 ps (``plane2_tdata[54]``)
   * - hold, flow's final report
     - +7.5 ps
     - +6.1 ps
   * - setup and hold, port report
     - +31.7 ps, +7.6 ps
     - +16.1 ps, +6.0 ps
   * - horizontal overflow at placement, gcells (north, south, elsewhere)
     - 13, 45, 197
     - 9, 18, 166
   * - gcell edges over the adjusted capacity at route (all with free tracks), before and after its repair
     - 16, 9
     - 24, 31
   * - pins over the flow's 280 ps of slew after the ECO
     - 0
     - 0
   * - wall time of placement, tree, route and ECO
     - 38, 72, 63, 99 s
     - 29, 96, 249, 154 s

The corridor buses lose 2,138 buffers, and the top 4,003 cells (10.3%).
The ECO adds 577 cells against 3,086, most of the difference hold cells.
Fewer plane stream buffers are needed, and the tree stage's repair rebuilt
more of the register port's logic (``u_reg_port`` from 5,652 to 4,765 cells
of synthesis, repair logic from 1,334 to 2,091). The worst paths of both
builds are the output streams of planes 0 and 2 to the east edge. Run F's
top registers stand 9 ps earlier on average than the reference's, and the
streams' budgets count from them.

The repeaters per bit were counted on each build's ECO DEF with this
session in OpenROAD, which gives the same figures as the cell counts::

    read_lef build/platform/asap7/lef/asap7_tech_1x_201209.lef
    foreach lef [concat [glob build/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                        [glob build/platform/asap7/lef/fakeram*.lef]] {
      read_lef $lef
    }
    read_lef build/mcw_plane/views/mcw_plane.lef
    read_def $::env(DEF)
    set depths [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^u_spray\.(north|south)_} [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set stack [list [list [[$inst findITerm QN] getNet] 0]]
      while {$stack ne {}} {
        lassign [lindex $stack end] net depth
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          } elseif {[regexp {^(BUF|HB[1-4]|INV|CKINVDC)} [[$load getMaster] getName]]} {
            lappend stack [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
          } elseif {[[$load getMaster] isBlock]} {
            dict lappend depths [$load getName] $depth
          }
        }
      }
    }
    dict for {plane values} $depths {
      puts [format "%s: %d pins, %.2f repeaters on average, at most %d" $plane [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
    }

Not checked
-----------

* No sign-off run was made with this setting. Its slack, electrical, drc
  and power items are unknown, and so is the power that the repeaters save
  (the reference's corridor buffers draw 2.83 mW in its sign-off run).
* The flow's final report misses setup by 2.4 ps at SS on a plane 2 stream
  output, where the reference meets it by 3.2 ps. The port report, which
  times as sign-off does, reads +16.1 ps. Runs D, E and F spread over
  20 ps on the same paths, so one run does not settle whether the setting
  costs setup.
* ``make stage-cells`` stops on both builds of this commit: its check
  knows no spare cells (704 at the top, the same in both). The counts above
  come from its script with the spare cells set apart as a class of their
  own, and without the power table for run F.
* Detailed routing at the route stage takes 210 s against 32 s. Its log
  spends the time in a phase that leads wires off the blocks, which shows
  only when write-bus nets are held to M4 and up (runs A, F and G). Why was
  not found, and M7 over the planes is not the reason (run G).
* Run E's late clock was not explained, and was not seen again in run F.
* The GDS was not built, and no equivalence check was run on the top's
  netlist with the setting. The script keeps each plane pin on one inverter
  from its register and moves scan inputs back onto the register's output.
* ``ports.txt`` of both builds was made one session at a time, not by the
  make target, which runs three sessions of two threads at once.

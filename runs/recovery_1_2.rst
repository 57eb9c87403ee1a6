Power and cells of release 1.2
==============================

Release 1.2 (commit ``4871d2c``) draws 108.3 mW in the workload run at TT
with each SRAM at its own Liberty power, against release 1.1's 204.8 mW,
and places 165,738 standard cells, against 165,929. The power came from
the SRAM clock gates, almost all of it as SRAM clock energy. The cells
moved between kinds but their total did not fall, and the target of
150,000 stays open.

Every release 1.2 figure comes from the release build (the clean build of
commit ``6e2de05`` with the top's ECO and later stages redone at
``4871d2c``) and its sign-off runs (run record Release 1.2), through the same targets
as release 1.1's record (run record Power and cells of release 1.1):
``make power-split`` on the two sign-off runs and ``make stage-cells`` on
the build. Both scripts now count spare cells apart from the design's
cells, and both still fail on their bad cases (``checks/bad_inputs.sh``).

Power
-----

Sign-off states the plane at 53.66 mW and the writer at 255.28 mW, each
with 3 mW for every SRAM from the locked limits (33 mW in a plane, 147 mW
in the writer). As the instances draw it, the plane takes 20.66 mW, the
top's own instances 25.63 mW and the writer 108.28 mW::

    power_split: mcw_top with 4 x mcw_plane: as sign-off states it 255.283 mW, as the block draws it 108.283 mW, allowance 147.000 mW for 49 SRAMs
    power_split: PASS mcw_top power_mw less the block's tables, 49 SRAM allowances: 147.000 mW against 147.000 mW

.. list-table:: Power by kind in mW, release 1.1 and release 1.2 sign-off runs
   :header-rows: 1

   * - kind
     - plane, 1.1
     - plane, 1.2
     - top's own, 1.1
     - top's own, 1.2
     - writer, 1.1
     - writer, 1.2
   * - SRAM clock energy
     - 31.479
     - 11.266
     - 14.309
     - 0.480
     - 140.223
     - 45.545
   * - SRAM pins and other
     - 0.472
     - 0.303
     - 0.027
     - 0.008
     - 1.916
     - 1.219
   * - SRAM leakage
     - 1.418
     - 1.418
     - 0.644
     - 0.644
     - 6.316
     - 6.316
   * - flops
     - 3.007
     - 2.837
     - 7.183
     - 7.168
     - 19.209
     - 18.514
   * - clock tree buffers
     - 2.183
     - 1.949
     - 3.265
     - 3.323
     - 11.998
     - 11.118
   * - clock gates
     - 0.181
     - 0.214
     - 0.106
     - 0.099
     - 0.831
     - 0.955
   * - plain buffers
     - 0.499
     - 0.387
     - 9.669
     - 9.201
     - 11.667
     - 10.748
   * - hold cells
     - 0.117
     - 0.098
     - 1.056
     - 1.333
     - 1.525
     - 1.723
   * - port buffers
     - 0.150
     - 0.163
     - 0.715
     - 0.758
     - 1.314
     - 1.409
   * - logic
     - 1.839
     - 1.937
     - 2.475
     - 2.556
     - 9.829
     - 10.306
   * - spare cells
     - 
     - 0.093
     - 
     - 0.056
     - 
     - 0.430
   * - total
     - 41.345
     - 20.664
     - 39.448
     - 25.627
     - 204.828
     - 108.283

The writer draws 96.5 mW less, and 94.7 mW of that is SRAM clock energy.
Each plane bank now sees a clock edge only in cycles with ``ce_in``
(enable duty 0.390 for the payload and check banks, 0.212 for the
bitmap and header banks), so its clock energy fell from 2.862 mW to
1.117 mW and 0.605 mW. The top's group table banks 1 to 3 take no edge in
the workload run, and bank 0 and the reassembly table about one in twelve.
The rest moved by under a milliwatt each: the flops, the clock tree and the
plain buffers drew 2.5 mW less, while the logic, the hold cells, the 49 new
clock gates, the port buffers and the spare cells (0.43 mW, all internal
power of their tied inputs and leakage) drew 1.3 mW more.

The SRAM views charge their clock energy on every edge at the macro's
pin, and a real macro's clock energy already falls with its enable, so the
gain that these figures show is larger than the gain on silicon. The
``gated`` column and the saving line that ``make power-split`` prints are
an estimate for a build without the gates. On this build they apply the
enable a second time and are not a figure of it.

Cells
-----

.. list-table:: Standard cells of the final DEFs by origin, release 1.1 and 1.2
   :header-rows: 1

   * - origin
     - plane, 1.1
     - plane, 1.2
     - top, 1.1
     - top, 1.2
   * - synthesized cells, as they stand after repair
     - 23,905
     - 22,370
     - 16,359
     - 15,838
   * - repair logic
     - 2,424
     - 3,697
     - 1,806
     - 2,227
   * - repair inverters
     - 1,361
     - 2,012
     - 3,527
     - 3,431
   * - repair buffers
     - 1,180
     - 1,141
     - 10,985
     - 9,870
   * - port buffers and scan output buffers
     - 411
     - 415
     - 1,267
     - 1,266
   * - clock tree buffers
     - 395
     - 335
     - 539
     - 553
   * - hold cells
     - 1,982
     - 1,669
     - 4,812
     - 5,995
   * - tie cells of the flow
     -
     -
     - 2
     - 2
   * - total
     - 31,658
     - 31,639
     - 39,297
     - 39,182

Spare cells (420 in a plane, 652 at the top), fillers, taps, SRAMs and
planes are left out. The block's count is 4 x 31,639 + 39,182 = 165,738.

Where the cells went:

* Plane hold cells fell by 313 (1,982 to 1,669). The SRAM clocks now lead
  the registers by 30 to 60 ps, which removed the hold cells at the SRAM
  inputs (528 in release 1.1), and hold repair stops at its margin, which
  removed the padding of ends that already met it (run record Plane
  cells, 803 cells on the build of ``fb7f64b``).
* The plane's tree-stage repair rebuilt more of the synthesized logic
  (1,535 fewer synthesized cells, 1,273 more repair logic and 651 more
  repair inverters). That stage starts from setup -109 ps at SS against
  port budgets that the router reads about 27 ps tighter than sign-off
  (run record Port timing), so it rebuilds cones that sign-off would pass.
* The top's hold cells rose by 1,183 (4,812 to 5,995). The ECO pads hold
  6 ps past zero on extracted wires, against 3 ps before, to keep the top's
  hold at FF at release 1.1's 6.6 ps once the SRAM gates and the corridor
  leaves' delays had moved the clock.
* The top's plain buffers fell by 1,115 (10,991 to 9,876): 489 on the
  write buses, 322 on the plane output streams, 184 on the other plane
  inputs and the rest on status and other nets.

The 150,000 target
------------------

Three attempts were made at the causes, each judged on a full layout:

.. list-table::
   :header-rows: 1

   * - attempt
     - cells
     - outcome
   * - Plane hold repair to its margin (run record Plane cells)
     - 33,216 to 32,413 a plane on the build of ``fb7f64b``, 3,212 in the
       block
     - kept: sign-off slack +6.3 ps at SS and +6.7 ps at FF on that build
   * - SRAM clocks ahead of the plane's registers, capped at 60 ps (run
       record Clock across both levels in release 1.2)
     - SRAM-input hold cells 528 in release 1.1, none in release 1.2
     - kept
   * - Planned repeaters on the corridor write buses (run record Top
       repeaters)
     - the top from 39,055 to 35,052 on the plane of ``fb7f64b``
     - not kept: the flow's final setup at SS was -2.4 ps on a plane 2
       output stream, and no sign-off run was made. It stays as an option,
       ``TOP_WRITE_BUS_REPEATERS=planned``.

The best signed-off figure is release 1.2's 165,738. With the repeaters
the block would place about 161,700, still 11,700 over. What limits it:

* The plane's repair at the tree stage rebuilds logic against port
  budgets that the router misreads. Reading the constraints again after
  the SRAM moves saved 598 cells in a trial but left a path from ``rst_n``
  at -4.7 ps in the port report (run record Plane cells).
* The top's hold cells: 2,763 in release 1.1 sat on the ingress, whose
  0 ps minimum input delay is the chip's budget, and the 6 ps hold pad on
  routed wires keeps the top's hold margin.
* The top's write buses: 6,475 plain buffers on the corridor buses and
  their split in the strip, which only planned repeaters remove.

Hold cells by cause were not counted again on the release build.

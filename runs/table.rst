Runs
====

One row per layout run of either level. Setup figures are at SS (0.63 V,
100 C) and hold at FF, from the flow's own final report on extracted wires
unless the row says otherwise. Area is the standard-cell, tap and SRAM
area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - placement
     - placed, 24,858 cells
     - +34.2 (ideal clocks)
     - 0
     - not repaired
     - 
     - 
     - 11,987 um2, 54%
   * - plane_route_1
     - routed and streamed
     - +2.2 (sign-off +23.7)
     - 0
     - +3.6 (sign-off +2.0)
     - 0
     - 0
     - 12,506 um2, 56%
   * - plane_route_2
     - whole sign-off, 34,080 cells
     - -2.6 (sign-off +18.0)
     - -10.9
     - +10.9 (sign-off +11.3)
     - 0
     - 0
     - 12,826 um2, 57%
   * - top_placement, first
     - top placed, 26,838 cells
     - -79.2 (-63.4 ideal clocks)
     - -141.1
     - -2.7
     - 3 north, 7 south, 21 elsewhere
     - 
     - 3,910 um2, 9.3% of the top's rows
   * - top_placement
     - top placed, 26,359 cells
     - -25.4 (planes at their mean insertion)
     - -25.4
     - -3.0
     - 3 north, 10 south, 207 elsewhere
     - 
     - 3,857 um2, 8.7% of the top's rows
   * - top_route_1, committed floorplan
     - top routed, stopped on 3 markers between stacked SRAMs
     - -21.9 (at detailed route)
     - -2,277
     - +10.1
     - 0
     - 3
     - 
   * - top_route_1
     - top routed and streamed, 45,534 cells (16,415 hold buffers)
     - -47.5 (sign-off -60.5)
     - -97.2
     - +10.5
     - 0
     - 0
     - 6,270 um2, 14.0% of the top's rows
   * - top_route_2, plane views of the signed-off plane
     - top routed and streamed
     - -77.7
     - -1,078
     - +9.4
     - 0
     - 0
     - 
   * - top_route_2, sign-off
     - whole sign-off run of the top
     - -86.3 (sign-off)
     - -148.9
     - met at FF
     - 0
     - 0
     - IR 2.55% on VSS
   * - plane_route_3, run 1
     - routed, second review's RTL, 25,861 cells at synthesis
     - -36.3
     - -26,148
     - +2.7
     - 0
     - 0
     - 
   * - plane_route_3, run 6
     - routed and streamed, whole sign-off
     - -9.1 (sign-off: slack passes)
     - -505.8
     - +10.1
     - 0
     - 0
     - 
   * - top_route_3, run 1
     - routed and streamed, skew limit 20 ps
     - -57.4 (sign-off -73.3)
     - -2,934
     - +10.1
     - 0
     - 0
     - 
   * - top_route_3, run 5
     - routed and streamed, whole sign-off (26 pass; port buffers, port skew, IR fail)
     - +2.1 (sign-off +20.6)
     - 0
     - +11.6 (sign-off +9.3)
     - 0
     - 0
     - 
   * - top_route_4, run 1
     - routed and streamed, port buffers at plane pins
     - +17.7 (sign-off +21.1)
     - 0
     - +10.7 (sign-off +9.8)
     - 0
     - 0
     - 
   * - top_route_4, run 3
     - routed and streamed, new grid
     - +0.1 (sign-off +23.8)
     - 0
     - +10.0 (sign-off +9.5)
     - 0
     - 0
     - 
   * - top_route_4, run 4
     - routed and streamed, top matched 20 ps ahead
     - -5.9 (sign-off +13.5)
     - -22.2
     - +10.5 (sign-off +9.6)
     - 0
     - 0
     - 
   * - top_route_4, run 5
     - routed and streamed, late branch moved; whole sign-off from a clean checkout
     - +11.2 (sign-off +35.2)
     - 0
     - +10.1 (sign-off +9.9)
     - 0
     - 0
     - 
   * - hold_cells, plane
     - routed and streamed with its ECO stage, 31,914 cells (2,358 hold)
     - -13.1 (sign-off +2.8)
     - -583.4
     - +6.1 (sign-off +6.0)
     - 0
     - 0
     - 
   * - top_route_5, run 1
     - routed, credit words on a branch of their own
     - -57.5
     - 
     - +5.5
     - 0
     - 0
     - 
   * - top_route_5, run 2
     - routed and streamed, trunk on BUFx16f
     - +3.8 (flat +1.5)
     - 
     - +6.7 (flat +6.6)
     - 0
     - 0
     - 
   * - top_route_5, run 3
     - stopped after global route, late leaves moved three times
     - -162.4 (global route)
     - -3,535.6
     - -167.7 (global route)
     - 0
     - 
     - 
   * - top_route_5, run 4
     - routed and streamed, corridor leaves on the mean
     - -3.8
     - 
     - +6.7
     - 0
     - 0
     - 
   * - top_route_5, run 5
     - routed and streamed, corridor leaves 40 ps ahead
     - +8.9 (flat -3.0)
     - 
     - +7.1 (flat +7.0)
     - 0
     - 0
     - 
   * - release build, top
     - routed and streamed, corridor leaves 70 ps ahead, 40,250 cells (5,264 hold); whole sign-off
     - -19.9 (sign-off +5.5, flat +1.5)
     - -283.5
     - +6.2 (sign-off +5.2, flat +5.3)
     - 0
     - 0
     - 
   * - plane_port_buffers, run A
     - routed and streamed, 1,063 port buffers before the tree
     - -20.4 (sign-off -18.7)
     - -8,093.6
     - +5.1
     - 0
     - 0
     - 
   * - plane_port_buffers, run B
     - routed and streamed, port buffers after hold repair, inverters barred
     - -27.2
     - -9,970.6
     - +5.9
     - 0
     - 0
     - 
   * - plane_port_buffers, run B' (release 1.1's plane)
     - routed and streamed, 339 + 72 port buffers
     - -12.4 (sign-off +1.1)
     - -490.9
     - +5.5 (sign-off +5.5)
     - 0
     - 0
     - 
   * - top_route_6, run 1
     - routed and streamed, clock gates at their registers' middle
     - -16.0 (flat -11.1, in run A's plane)
     - -16.1
     - +4.9 (flat +5.0)
     - 0
     - 0
     - 
   * - top_route_6, run 2
     - routed and streamed, corridor leaves 60 ps ahead
     - -47.0 (sign-off -12.0, flat -21.5)
     - -799.4
     - +6.8 (sign-off +6.4, flat +5.4)
     - 0
     - 0
     - 
   * - top_route_6, run 3
     - routed and streamed, corridor leaves 70 ps ahead
     - +6.7
     - 0
     - +6.6
     - 0
     - 0
     - 
   * - top_route_6, run 4 (release 1.1's top)
     - routed and streamed, late branches moved on routed wires
     - +5.4 (sign-off +34.9, flat +9.0)
     - 0
     - +6.6 (sign-off +6.6, flat +5.4)
     - 0
     - 0
     - 
   * - plane of ``fb7f64b`` (first clean build of release 1.2's work)
     - whole sign-off, 33,216 cells
     - -9.0 (ports +4.6, sign-off +5.7)
     - -21.7
     - +7.3 (ports +7.9, sign-off +6.7)
     - 0
     - 0
     - 
   * - top of ``fb7f64b``
     - whole sign-off, 38,351 cells
     - +1.4 (sign-off +20.6, flat +6.4)
     - 0
     - +6.3 (sign-off +6.9, flat +6.8)
     - 0
     - 0
     - 
   * - clock_1_2, trials 1 to 5
     - routed, see the run record
     - 
     - 
     - 
     - 
     - 
     - 
   * - plane of ``6e2de05`` (release 1.2)
     - whole sign-off, 31,639 cells
     - -13.3 (ports +1.8, sign-off +5.9)
     - -13.3
     - +8.6 (ports +8.6, sign-off +7.7)
     - 0
     - 0
     - 
   * - top of ``6e2de05`` (release 1.2's candidate)
     - whole sign-off, 39,245 cells, port skew 50.9 ps at FF
     - +3.8 (ports +29.0, sign-off +31.9, flat +4.4)
     - 
     - 
     - 0
     - 0
     - 
   * - top of ``4871d2c`` (release 1.2)
     - ECO redone, whole sign-off, 39,182 cells
     - +3.6 (ports +29.2, sign-off +32.0, flat +4.4)
     - 0
     - +8.7 (ports +8.7, sign-off +8.4, flat +6.5)
     - 0
     - 0
     - 
   * - plane of ``e3c0435`` (release 1.3)
     - whole sign-off, 31,413 cells
     - -3.2 (ports -0.2, sign-off +4.1)
     - -3.2
     - +8.6 (ports +8.6, sign-off +8.4)
     - 0
     - 0
     - 
   * - top of ``e3c0435`` (release 1.3)
     - whole sign-off, 39,844 cells, flat insertion 632.5 ps and skew 116.1 ps at SS
     - +6.1 (sign-off +33.6, flat +10.9)
     - 0
     - +8.3 (sign-off +7.7, flat +6.9)
     - 0
     - 0
     - 
   * - SRAM clock drivers, trial 1 (both levels)
     - routed, flat timing only: insertion 581.6 ps, skew 102.7 ps at SS
     - plane -8.1 (ports +6.5), top +14.2 (flat +15.7)
     - 
     - top +8.4 (flat +6.2)
     - 0
     - 
     - 
   * - SRAM clock drivers, trial 2 (both levels)
     - routed, flat timing only: insertion 576.1 ps, skew 123.5 ps at SS
     - plane -7.6 (ports +11.9), top +5.5 (flat -12.4)
     - 
     - top +9.3 (flat +6.5)
     - 0
     - 
     - 
   * - plane of ``cc462e3`` (release 1.4)
     - whole sign-off, 31,485 cells, registers within 18 ps of each other in the flat timing
     - -8.3 (ports +4.3, sign-off +4.8)
     - -69.7
     - +8.5 (ports +15.2, sign-off +7.4)
     - 0
     - 0
     - 
   * - top, intermediate build 2 of release 1.4
     - routed, flat timing only: insertion 632.4 ps, skew 94.3 ps at SS
     - flat +11.5
     - 
     - flat +6.3
     - 
     - 
     - 
   * - top, intermediate build 3 of release 1.4
     - routed, flat timing only: insertion 670.8 ps, skew 132.7 ps at SS
     - flat +11.9
     - 
     - flat +6.3
     - 
     - 
     - 
   * - top of ``cc462e3`` (release 1.4)
     - whole sign-off, 41,788 cells, flat insertion 583.6 ps and skew 85.2 ps at SS
     - +9.1 (sign-off +5.1, flat +12.8)
     - 0
     - +12.1 (sign-off +11.6, flat +0.8)
     - 0
     - 0
     - 

Runs
====

One row for each layout run that decided something. WNS and TNS are the
flow's own figures at SS in func mode unless the row says sign-off; hold is
at FF. Overflow counts global-route edges over their adjusted capacity. Area
is standard-cell area without fill. Figures through a macro are estimates.
Up to r28 they rest on the macros' typical views with a 10% derate, and from
r28v on on the SS and FF views that ``scripts/sram_views.py`` scales from the
kit's cells (``runs/sram_views_r28.rst``). The rows from p4 to r23 are at
LANES = 4 and the others at three lanes. From l30 on, the rows carry the
parser change made after the freeze. From r24 on, the layout has the
release 2.0 outline, and area counts cells without taps, fill and decap
(``scripts/check_cells.tcl``). From r55 on, WNS and hold are the ECO
stage's timing of the routed layout before its round, on the final
extraction, and the area of trial runs was not read.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - decided
   * - p3 (``cells_lanes3.rst``)
     - placement, G = 3
     - -51.4
     - -1,951
     - -10.0 (before repair)
     - 0 real
     - not routed
     - 10,727
     - regions and die size; the core reset needs local copies
   * - p4
     - placement
     - -32.6
     - -328
     - not run
     - not run
     - not routed
     - 11,080
     - the lane count of four places within the -35 ps aim
   * - r1
     - detailed route
     - -19
     - not kept
     - not kept
     - 1,650
     - 448
     - not kept
     - macros are early by 26 ps from the tree; overflow in the band, DRC at the RE buffers' edges
   * - r3
     - global route
     - not kept
     - not kept
     - not kept
     - 784
     - not routed
     - not kept
     - the retimed RTL; the band between the tiers is the hot spot
   * - r6
     - global route
     - not kept
     - not kept
     - not kept
     - 20
     - not routed
     - not kept
     - a lane region and a 50% band limit cure overflow but fence the clock buffers (86 ps skew)
   * - r7
     - detailed route
     - +4.9 (global route)
     - not kept
     - not kept
     - 3
     - 22
     - not kept
     - releasing the region after global placement keeps the tree at 51 ps; DRC at the store stack seams
   * - r9
     - GDS
     - +13.7
     - 0
     - met
     - 11
     - 0
     - not kept
     - a 0.096 um gap between stacked store macros clears the wide-metal rule; skew 62.4 ps
   * - r10
     - GDS
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - a 25 ps skew bound with ideal clocks during the tree pushed insertion to 410 ps
   * - r11
     - GDS, full sign-off (``signoff_r11.rst``)
     - +20 (sign-off)
     - 0 (sign-off, func)
     - +2.6 (sign-off, func)
     - 21
     - 0
     - 14,142
     - func closes at every corner; shift mode, slew on the test tree and IR drop remain
   * - r12
     - GDS
     - +10.1
     - 0
     - not kept
     - 2
     - 0
     - not kept
     - the committed RTL; the detector's gated branch, split by the report region, lifts the skew to 69.9 ps
   * - r13
     - GDS, sign-off timing
     - +18.6 (sign-off)
     - 0
     - -5.3 (sign-off)
     - 2
     - 0
     - 14,418
     - a narrow report region and a detector guide bring the skew to 48.5 ps; shift setup closes by case analysis
   * - r14
     - GDS, sign-off timing
     - +22.6 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 2
     - 0
     - 14,500
     - a 6 ps hold margin closes the scan inputs; 15 slew misses left on the test_mode tree
   * - r16
     - GDS, sign-off timing
     - +16.8 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 1
     - 0
     - 14,497
     - a slew repair on the global routes clears the test_mode tree; timing, electrical and clock checks pass
   * - r17
     - GDS, sign-off timing (``test_ports.rst``)
     - +10.3 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 1
     - 0
     - 14,484
     - the clock rule drops its illegal double width and keeps double spacing; timing, electrical and clock checks pass
   * - r18 (``power_grid.rst``)
     - GDS, sign-off timing, IR and DRC
     - +16.3 (sign-off)
     - 0
     - -2.3 (sign-off)
     - not kept
     - 0
     - not kept
     - M7 straps and dense macro grids: IR drop 1.35% and no M6.W.2 marker; hold misses at two s_axis_tdata inputs
   * - r19 (``signoff_r19.rst``)
     - GDS, full sign-off
     - +13.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 5
     - 0
     - 14,347
     - the data inputs' hold repaired 10 ps early; the CI build from a clean clone gives the same figures
   * - l30 (``clock_tree.rst``)
     - GDS, sign-off slack
     - -0.2 (sign-off)
     - not kept
     - +3.0 (sign-off)
     - 1
     - 0
     - 14,336
     - the parser change with the 30 ps lead request: macros 20.4 ps early at SS and 13.6 ps at FF
   * - r20 (``clock_tree.rst``)
     - GDS, full sign-off
     - +14.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1
     - 0
     - 14,324
     - a 35 ps request gives 29.9 / 21.6 / 17.2 ps of lead; crossings failed on chain 7's end
   * - l40, l45 (``clock_tree.rst``)
     - GDS
     - +0.0, +9.7 (flow)
     - 0
     - not run
     - 3, 1
     - 0
     - not kept
     - 40 and 45 ps requests take the skew at SS to 62.1 and 68.0 ps
   * - r21 (``scan_chain_end.rst``)
     - GDS, sign-off slack
     - +22.2 (sign-off)
     - not kept
     - -5.7 (sign-off)
     - 1
     - 0
     - not kept
     - a stitch change ahead of placement gives a tree of 3,066 buffers and 371.5 ps
   * - r22 (``signoff_r22.rst``)
     - GDS, full sign-off
     - +15.2 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 1
     - 0
     - 14,374
     - chain ends moved after the tree; r20's tree kept
   * - s1 (``stage_redo.rst``)
     - GDS
     - +10.5 (flow)
     - 0
     - +2.5 (sign-off on r22, the same layout)
     - 1
     - 0
     - 14,374 (r22, the same layout)
     - stages are redone by the content of their inputs; the layout is r22's byte for byte
   * - r23 (``eco_hold.rst``, ``release_1_1.rst``)
     - ECO on r22, full sign-off
     - +15.2 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 1
     - 0
     - 14,375
     - ten delay cells give every hold endpoint 6 ps at TT and FF; placement and tree of r22 kept
   * - r24 (``flow_timing.rst``, ``floorplan_lanes3.rst``)
     - GDS, sign-off slack
     - +20.3 (sign-off), +16.1 (flow)
     - 0
     - +5.0 (sign-off), -4.1 (flow)
     - 1
     - 0
     - 13,465
     - three lanes place and route on the new outline with the flow of release 1.1; the flow's final figures differ from sign-off's
   * - r25 (``flow_timing.rst``)
     - GDS
     - +3.9 (flow, own extraction)
     - 0
     - +7.8 (flow, own extraction)
     - not kept
     - not kept
     - 13,610
     - hold repair after detailed routing takes 3,653 buffers for 27 endpoints; dropped
   * - r26 (``flow_timing.rst``)
     - ECO, sign-off slack
     - +16.4 (sign-off)
     - 0
     - +5.5 (sign-off)
     - not kept
     - not kept
     - 13,468
     - the final report times on the sign-off extraction, corner by corner, within 0.05 ps of sign-off
   * - r27 (``flow_timing.rst``)
     - ECO
     - +31.3 (sign-off timer)
     - 0
     - +7.7 (sign-off timer)
     - 9
     - 0
     - 13,449
     - estimates from the extraction rules after the tree stage; no ECO cell
   * - r28 (``flow_timing.rst``, ``release_2_0.rst``)
     - ECO, full sign-off
     - +34.6 (sign-off timer)
     - 0
     - +6.9 (sign-off timer)
     - 0
     - 0
     - 13,226
     - estimates from the extraction rules in every stage; release 2.0
   * - r28v (``sram_views_r28.rst``)
     - sign-off timing of the r28 layout, unchanged
     - -74.3 (sign-off)
     - -3,083 (sign-off)
     - +7.4 (sign-off)
     - as r28
     - as r28
     - 13,226
     - with the SRAM corner views, 96 endpoints from the sine tables' reads miss setup at SS
   * - r29 (``sram_views_r28.rst``, ``release_2_1.rst``)
     - ECO, full sign-off
     - +13.1 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 1 edge by 1 track, with free tracks
     - 0
     - 13,399
     - the flow repairs with the SRAM corner views and closes the sine reads without an RTL change; release 2.1
   * - r30 (``release_2_1.rst``)
     - ECO
     - +12.9 (flow)
     - 0
     - +7.5 (flow)
     - not kept
     - not kept
     - not kept
     - synthesis with the SS SRAM views; the ingress FIFO lands in a column at x = 196 to 202 um and clk_ingress at 340 ps, so it was not taken
   * - r31 (``release_2_1.rst``)
     - GDS
     - +10.1 (flow)
     - 0
     - +7.1 (flow)
     - not kept
     - not kept
     - not kept
     - an inclusive region holds the ingress FIFO and port registers beside their pins; clk_core's tree skew rises to 60.8 ps and setup falls, so it was not taken
   * - r32 (``placed_timing.rst``)
     - ECO
     - +22.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 12,929
     - the clock budget of r29's tree in placement and a repair before the tree, with the clock gates moved to their registers and ten split; -5.4 ps after the tree, but the split gates could not be proved equal to the RTL, so it was not taken
   * - r33 (``placed_timing.rst``)
     - tree, stopped
     - -170.7 (after the tree, before its repair)
     - -352
     - not routed
     - not routed
     - not routed
     - not measured
     - the budget and the repair before the tree with the gates left where the placer put them; the tree builder moves them and their enables miss
   * - r34 (``placed_timing.rst``)
     - ECO
     - +22.4
     - 0
     - +7.8
     - 0
     - 0
     - 12,929
     - r32 rebuilt from its commit, equal to the last digit; the equivalence check stayed inconclusive on the split gates in every mode tried
   * - r35 (``placed_timing.rst``)
     - ECO
     - +17.3 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 13,033
     - the budget, gates moved to their registers and none split; -15.9 ps after the tree from r29's -293.3 ps, and the repair after the tree changes 1,985 cells in place of 21,578
   * - r36 (``placed_timing.rst``)
     - ECO
     - +17.5
     - 0
     - +7.1
     - 0
     - 0
     - 13,033
     - r35 rebuilt from the committed flow, equal to r35; the final netlist is proved equal to the RTL
   * - r40 (``ingress_fifo.rst``)
     - placement
     - -330.2
     - -15,074
     - not run
     - not run
     - not routed
     - not kept
     - a region of the ingress write side during global placement rearranges the whole core; dropped
   * - r41 (``ingress_fifo.rst``)
     - tree, stopped
     - -6.4 (after the tree)
     - -6
     - +8.1 (after the tree)
     - not run
     - not routed
     - not kept
     - the write side moved to its pins after global placement; the core tree takes a deeper shape, 336.1 to 388.9 ps in the tree builder's report
   * - r42 (``ingress_fifo.rst``)
     - tree, stopped
     - +2.0 (after the tree)
     - 0
     - +7.9 (after the tree)
     - not run
     - not routed
     - not kept
     - r29's scripts at four threads give r29's placement and tree
   * - r43 (``ingress_fifo.rst``)
     - tree, stopped
     - +1.6 (after the tree)
     - 0
     - +8.0 (after the tree)
     - not run
     - not routed
     - not kept
     - box filled to a third, positions scaled by extent; the entries land partly below the box
   * - r44 (``ingress_fifo.rst``)
     - tree, stopped
     - -12.7 (after the tree)
     - -13
     - +5.3 (after the tree)
     - not run
     - not routed
     - not kept
     - the write side spread by rank over a box filled to a third; clk_ingress 141.4 to 152.7 ps, but the core tree takes the deeper shape
   * - r45 (``ingress_fifo.rst``)
     - tree, stopped
     - -50.5 (after the tree)
     - -902
     - +8.0 (after the tree)
     - not run
     - not routed
     - not kept
     - a slew aim of 45 ps leaves the deeper core tree; dropped
   * - r46 (``ingress_fifo.rst``)
     - ECO, sign-off slack, electrical and clocks
     - +13.9 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 23 edges by 1 track, with free tracks
     - 0
     - 13,327
     - the write side spread by rank over a box filled to half beside the ingress pins; clk_ingress 174.7 to 185.7 ps, clk_core skew 54.1 ps
   * - r47 (``ingress_fifo.rst``)
     - tree, stopped
     - -29.1 (after the tree)
     - -277
     - +6.2 (after the tree)
     - not run
     - not routed
     - not kept
     - the read multiplexer moved with the write side; placed setup -504.9 ps on its select and output nets; dropped
   * - r50 (``release_2_2.rst``)
     - ECO
     - +12.8
     - 0
     - +7.1
     - not read
     - 0
     - 14,008
     - the SRAM pin registers on release 2.1's flow; placed -114.6 ps, -154.4 ps after the tree, 12,512 cells resized after it; hold buffers 6.22% and clk_ingress 341 to 351 ps; the flow was changed before it was kept
   * - r51 (``release_2_2.rst``)
     - ECO, sign-off equiv, rtl, structure and frozen
     - +7.8
     - 0
     - +8.3
     - 7 edges by 1 track
     - 0
     - 13,615
     - the pin registers with the clock budget of r29, seven clock gates split and the ingress write side beside its pins; clk_core skew 59.1 ps; sign-off's rtl check read the RE buffers' read words as a memory, and the ECO changed nothing, which its frozen check cannot judge
   * - r52 (``release_2_2.rst``)
     - ECO, sign-off equiv, rtl, structure, frozen and slack
     - +12.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 6 edges by 1 track
     - 0
     - 13,184
     - r51 with the read words out of memory inference and the ECO aimed at 8 ps; the split gates failed the layout tool's equivalence proof, and setup stayed under release 2.1's
   * - r53 (``release_2_2.rst``)
     - ECO
     - +31.0
     - 0
     - +8.2
     - 5 edges by 1 track
     - 0
     - 13,210
     - r52's placement and tree with a 15 ps setup margin in the repair after the tree and after global routing; 6,144 cells resized after the tree; its tree gave the clock budget of release 2.2
   * - r54 (``release_2_2.rst``)
     - ECO, whole sign-off
     - see ``release_2_2.rst``
     - 0
     - see ``release_2_2.rst``
     - 3 edges by 1 track
     - 0
     - 13,431
     - release 2.2: the pin registers, the clock budget of r53's tree with gates moved and none split, the ingress write side beside its pins and the 15 ps margin after the tree
   * - r55
     - ECO
     - +33.1
     - 0
     - +6.2
     - 5 edges by 1 track
     - 0
     - not read
     - trunk chains ahead of the tree change the tree; clk_core port registers spread over 14.3 ps
   * - r56
     - ECO
     - +48.7
     - 0
     - +7.6
     - 2 edges by 1 track
     - 0
     - not read
     - -max_skew 15 adds levels and 47 ps of insertion, over the cap
   * - r57
     - ECO
     - +34.0
     - 0
     - +6.3
     - 3 edges by 1 track
     - 0
     - not read
     - port registers asked 8 ps late spread over 18 ps; not kept
   * - r58
     - ECO
     - +27.0
     - 0
     - +6.9
     - 5 edges by 1 track
     - 0
     - not read
     - chains after the tree keep r54's tree; gave the estimate offsets and the 1.07 ratio
   * - r59
     - ECO
     - +28.2
     - 0
     - +6.0
     - 2 edges by 1 track
     - 0
     - not read
     - both trees in the window; gave the clock budget and the gates' fit of release 2.3
   * - r60
     - ECO
     - +29.3
     - 0
     - +7.5
     - 3 edges by 1 track
     - 0
     - not read
     - new budget: skew 46.5 ps, one scan end 9.7 ps early, hence the trim
   * - r61
     - finish
     - none
     - none
     - none
     - not read
     - 0
     - not read
     - the trim buffer's escaped name stopped the ECO's SPEF reader; renamed
   * - r62
     - ECO
     - +25.4
     - 0
     - +8.6
     - 5 edges by 1 track
     - 0
     - not read
     - trim in; greatest pin 379.0 ps, so the clk_core target went 2 ps lower
   * - r63
     - ECO
     - +29.5
     - 0
     - +7.7
     - 3 edges by 1 track
     - 0
     - not read
     - port registers from 360.0 ps, so the target went 3 ps higher
   * - r64 (``release_2_3.rst``)
     - ECO, whole sign-off
     - +30.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 4 edges by 1 track
     - 0
     - 13,461
     - release 2.3: both trees raised to the 360 to 380 ps window after the tree, clock budget of r59
   * - r65
     - ECO
     - +28.2
     - 0
     - +7.9
     - 5 edges by 1 track
     - 0
     - not read
     - r64 with the ingress box 3 um north: the tree comes out later, clk_core up to 383.1 ps; listed
   * - r66
     - ECO
     - +45.6
     - 0
     - +8.2
     - 8 edges by 1 track
     - 0
     - not read
     - leaves of 24 on r64's placement: greatest pin 381.5 ps; not kept
   * - r67
     - ECO
     - +24.4
     - 0
     - +6.1
     - 3 edges by 1 track
     - 0
     - not read
     - leaves of 24 on r65's placement: skew 58.2 ps, greatest pin 389.9 ps; not kept
   * - r68 (``tree_top_levels.rst``)
     - ECO
     - +23.1
     - 0
     - +7.7
     - not read
     - 0
     - not read
     - fixed top levels, taps aligned by their mean: skew 70.4 ps, greatest pin 382.5 ps; not kept
   * - r69 to r71
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - r68 on the three placements: FLW 937, port registers at 374.0 to 391.6 ps before any trunk delay
   * - r72, r73
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - tree builder allowed on the top-level nets: FLW 937, port registers at 396.8 and 411.8 ps
   * - r74 (``tree_top_levels.rst``)
     - ECO
     - +43.6
     - 0
     - +6.4
     - not read
     - 0
     - not read
     - taps aligned by their latest pin: greatest pin 377.3 ps, lead met at every corner, skew 70.4 ps, 8 port registers under 360 ps; not kept
   * - r75 to r77
     - ECO, stops off
     - +23.0 to +26.5
     - 0
     - -3.2 to +6.2
     - not read
     - 0
     - not read
     - r74 on the three placements: greatest pin 368.7 to 385.8 ps, skew 67.9 to 82.1 ps
   * - r78 to r82
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - trunk delay by the latest pin, port taps after it: FLW 937 and 946, and a fault of the port-tap step
   * - r83 (``tree_stability.rst``)
     - ECO
     - +30.8
     - 0
     - +7.9
     - not read
     - 0
     - 13,461
     - release flow with the placement switch: final DEF byte-equal to r64
   * - r84
     - ECO, stop off
     - +28.2
     - 0
     - +7.9
     - not read
     - 0
     - not read
     - ingress_north: FLW 937 as r65; measured, greatest pin 383.1 ps
   * - r85
     - ECO
     - +26.0
     - 0
     - +7.1
     - not read
     - 0
     - not read
     - stitch_rows: greatest pin 396.4 ps, skew 70.0 ps
   * - r86
     - ECO
     - +18.5
     - 0
     - +6.8
     - not read
     - 0
     - not read
     - density: greatest pin 395.3 ps, skew 68.8 ps
   * - r87
     - ECO
     - +54.9
     - 0
     - +6.6
     - not read
     - 0
     - not read
     - parser and queue mended (``9aa5572``), release 2.3's flow: trim cell took a scan chain's first register to 385.0 ps, 87 sinks over 380 ps
   * - r88
     - ECO
     - +42.7
     - 0
     - +6.9
     - not read
     - 0
     - not read
     - clk_core target 360.5 ps: greatest pin 377.5 ps, a scan chain end at 359.997 ps
   * - r89
     - ECO
     - +43.9
     - 0
     - +7.4
     - not read
     - 0
     - not read
     - target 361.7 ps: the trimmed register at 380.6 ps
   * - r90
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - trim cell only where it helps: FLW 937, two stages give 53.9 ps at most, three 61.4 ps at least
   * - r91
     - ECO
     - +28.0
     - 0
     - +6.8
     - not read
     - 0
     - not read
     - target 361.0 ps: the untrimmed register at 357.2 ps, greatest pin 377.3 ps
   * - r92, r93
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - reach 30 um, targets 362.8 and 362.3 ps: FLW 937 as r90
   * - r94
     - tree, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - stage count by the slowest cell: FLW 937, ``BUFx2_ASAP7_75t_L`` is no slower than ``BUFx4_ASAP7_75t_L`` here
   * - r95
     - ECO
     - not kept
     - not kept
     - not kept
     - not read
     - 0
     - not read
     - last three stages sized, targets 362.0 and 363.0 ps: greatest pin 378.6 ps, a scan chain end at 359.98 ps
   * - r96, r97
     - ECO
     - +26.5
     - 0
     - +5.4
     - not read
     - 0
     - not read
     - trim limit 2 ps moves the same two registers; target 362.4 ps gives r95's chain; r97's final DEF equals r96's
   * - r98 (``release_2_4.rst``)
     - ECO
     - +27.2
     - 0
     - +7.1
     - not read
     - 0
     - see release
     - target 362.7 ps: clk_core 330.6 to 378.8 ps, port registers 361.8 to 373.4 ps; release 2.4. r99 (363.0 ps) gives the same chain and DEFs

Testbench runs that decided the design below four lanes are in
``runs/update_deadline.rst``.

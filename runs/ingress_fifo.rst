Ingress FIFO placement
======================

The ingress port and the write side of the ingress FIFO run on clk_ingress
beside the west pins. The FIFO holds 8 beats of 65 bits in 520 entry
registers, and its read side, on clk_core, selects one beat through a
multiplexer into 65 output registers that feed the parser. On r28 the
placer put the entries within x = 14 to 53 um, beside the pins, and
clk_ingress reached its registers after 184.9 to 192.5 ps at SS. On r29 it
spread them over the band, from x = 41 to 199 um, and the latency rose to
303.5 to 312.5 ps. These runs bring the write side back to its pins on
r29's netlist, with r29's scripts otherwise unchanged. They are numbered
r40 to r47, and r46 is the layout that was kept.

Every clock figure below comes from ``scripts/clock_report.tcl`` on the
layout after the ECO, with the finish stage's SPEF at each corner, as
``make own-checks`` runs it, unless it is marked as the tree builder's own
report, which is an estimate after the tree and reads 4 to 15 ps higher.
Setup and hold are the flow's final figures after ``make eco`` and, where
stated, sign-off's. Every figure through an SRAM macro rests on the scaled
SS and FF views and is an estimate.

Why trial r31 cost the core tree
--------------------------------

Trial r31 held both units, 1,372 cells, in an inclusive region 51.9 um
wide from y = 50 to 110 um. Two effects of that region cost setup and
skew.

The region took the FIFO's read side with it: the 65 output registers,
the read pointers, the synchronizers into clk_core, their stop flags and
the read multiplexer. The placer also keeps cells that are not members
out of a region. On r29 the same area held 3,573 IDFT and 3,142
despreader cells, and on r31 it held 2 IDFT cells. The IDFT moved north
(its mean from y = 107.5 to 148.9 um) and the despreader south (76.0 to
40.9 um), away from the RE buffers and sine tables that they share. The
worst placed path became the IDFT's own control, ``u_idft.run`` to
``u_idft.index[8]``, at -230.6 ps through four slew buffers on the
stretched nets, where r29's worst was ``u_array.index_odd[3]`` to
``u_array.select_operand[12]`` at -176.5 ps. The flow's final setup fell
to +10.05 ps, at ``u_despreader.joined[3][32]``.

The region also stayed in place through the tree, because
``flow/release_guides.tcl`` releases only the lane and detector regions.
The tree builder could put no buffer inside it, and r31 has no clock buffer in
x < 55 um, y = 50 to 110 um, where r29 has 180. Every sink inside was
reached from buffers at the region's edge. The FIFO's read pointers,
synchronizers and stop flags on clk_core came 12 to 21 ps later than on
r29, RE buffer 3, which stands in the region, 21 ps later (304.5 ps
against 283.1 ps at its read clock), and the parser's table registers,
spread along the west strip around the region, up to 335.7 ps.
The clock report on r31's final layout fails the window:

.. code-block:: text

   clk_core     slow         18500      47    335.7    270.1     65.6    360.8          -25.5
   FAIL: clk_core skew is 65.6 ps at the slow corner, from u_store.g_macro[7].u_sram.u_ram/clk to u_parser.table_data[6]$_DFF_P_/CLK, over 60 ps
   clk_ingress  slow           681       0    270.6    234.6     36.0    289.8              -

clk_ingress gained, to 234.6 to 270.6 ps, but its skew rose from 9.0 to
36.0 ps for the same reason.

Fix
---

``flow/ingress_entries.tcl`` runs after global placement, before the
repair of the placed netlist (``PRE_RESIZE_TCL``). It finds by query the
registers of the port and the FIFO that clk_ingress clocks, with their
clock gates, 691 cells and 251 um2. It spreads them evenly over a box on
the west edge, as tall as the ingress pin window (40 um, centred the way
``flow/pins.tcl`` centres the pins) and wide enough to be filled to half
(12.6 um). Their order in x and in y is kept, and the detailed placer
legalizes them among the cells already there. The FIFO's read side, its
multiplexer and every other cell keep the places that r29's global
placement gave them, and no region is left for the tree.

Runs
----

The flow gives the same layout from the same inputs at four threads as at
eight. r42, r29's scripts at ``NUM_CORES=4``, wrote r29's placed DEF
unchanged and repeated the tree builder's report of r29 to the digit. Each
other run differs from r29 only as the table says.

.. list-table::
   :header-rows: 1

   * - run
     - change against r29
     - result
   * - r40
     - an inclusive region of the write side alone (691 cells, 12.6 x 40 um at the west edge) during both global placements, released after them
     - Global placement rearranged the whole core. The means of the track controller and of the store logic moved from x = 280 to 126 um and from 107 to 192 um. Placed setup -330.2 ps at ``u_report.beat[1]`` to ``m_axis_tdata[46]``. Not taken further.
   * - r41
     - the write side moved into the same box after global placement, its positions scaled from their extent
     - Scaled from their extent, the members landed in the lower part of the box, and the detailed placer pushed part of them below it (entries at y = 48 to 66 um). The core tree came out in a deeper shape (14 levels, 2,406 buffers, 336.1 to 388.9 ps in the tree builder's report), and setup after the tree missed by 6.4 ps.
   * - r42
     - none (control at four threads)
     - r29 to the digit: 1,461 buffers, 281.7 to 335.0 ps, skew 53.3 ps.
   * - r43
     - as r41, box filled to a third
     - Core tree as r29 (277.9 to 332.1 ps, skew 54.1 ps), clk_ingress 277.3 to 280.8 ps, entries again partly below the box.
   * - r44
     - members spread by rank over the box, filled to a third (17.9 x 40 um)
     - clk_ingress 141.4 to 152.7 ps, but the core tree took the deeper shape again (350.2 to 397.1 ps, 2,388 buffers), setup after the tree missed by 12.7 ps, and hold after the tree reached only 5.3 ps of the repair's 8 ps aim.
   * - r45
     - r44 with a slew aim of 45 ps at the register clock pins
     - Still the deeper shape (349.3 to 397.3 ps). The leaf slew does not decide it, and the aim was dropped.
   * - r46
     - members spread by rank over the box, filled to half (12.6 x 40 um)
     - Kept. The results are in the table below.
   * - r47
     - r46 with the FIFO's read multiplexer (270 cells) moved with the write side
     - Placed setup -504.9 ps at ``u_ingress_fifo.rd_binary[1]`` to ``ing_data[40]``, because the select nets and the outputs of the multiplexer both crossed the block. After the tree, setup still missed by 29.1 ps. Stopped in routing.

The shape of the core tree flips between runs, although only the IDFT
registers around the box move, by up to 19 um. The tree builder's report
gives no cause. In the deeper shape every sink comes about 55 ps later,
with 700 to 950 more buffers, while the skew stays under 53 ps. The box
filled to half is the setting in which the tree kept r29's shape. A later
netlist can fall into the other shape, so the insertion delay should be
checked after every tree.

Results
-------

The tree builder's own lines for r29, r31, r44 and r46 are in
``tools/log_excerpts.rst``.

.. code-block:: text

   r46 clock report:   clk_core     slow         18500      47    329.5    275.4     54.1    355.7          -30.5
                       clk_ingress  slow           681       0    185.7    174.7     11.0    199.5              -
                       clock_report: pass
   r46 final timing:   slow setup worst 13.85 ps at u_despreader.product_high[2][24]$_DFF_P_/D
                       fast hold worst 7.33 ps at u_store.g_group[3].stage_two_register[79]$_DFF_P_/SI
   r46 sign-off:       PASS  slack        36 of 36 items passed, 387 s
                       PASS  electrical   13 of 13 items passed, 398 s
                       PASS  clocks       16 of 16 items passed, 807 s

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r31
     - r46
   * - FIFO entries, placed
     - x = 41.1 to 199.0 um, y = 3.8 to 148.2 um
     - x = 36.5 to 52.8 um, y = 52.6 to 109.6 um
     - x = 3.3 to 19.0 um, y = 59.4 to 102.3 um
   * - placed setup at SS, worst and total
     - -176.5 ps, -12,607 ps
     - -230.6 ps, -24,818 ps
     - -185.4 ps, -16,500 ps
   * - setup after the tree and its repair
     - +2.00 ps
     - not kept
     - +3.71 ps
   * - clk_core insertion at SS
     - 266.4 to 322.2 ps
     - 270.1 to 335.7 ps
     - 275.4 to 329.5 ps
   * - clk_core skew, SS / TT / FF
     - 55.7 / 42.3 / 35.3 ps
     - 65.6 / 49.7 / 41.3 ps
     - 54.1 / 42.8 / 37.9 ps
   * - macro lead, SS / TT / FF
     - 31.0 / 21.9 / 17.0 ps
     - 25.5 / 18.9 / 15.6 ps
     - 30.5 / 22.5 / 18.3 ps
   * - clk_core tree, buffers and wire (tree builder)
     - 1,461, 62,363 um
     - 1,430, 53,477 um
     - 1,472, 62,452 um
   * - clk_ingress insertion at SS
     - 303.5 to 312.5 ps
     - 234.6 to 270.6 ps
     - 174.7 to 185.7 ps
   * - clk_ingress skew, SS / TT / FF
     - 9.0 / 10.0 / 13.0 ps
     - 36.0 / 25.5 / 19.2 ps
     - 11.0 / 6.9 / 3.6 ps
   * - clk_ingress tree, buffers and wire (tree builder)
     - 244, 7,432 um
     - 153, 4,277 um
     - 155, 2,074 um
   * - final setup at SS, flow
     - +13.13 ps
     - +10.05 ps
     - +13.85 ps
   * - final hold at FF, flow
     - +7.04 ps
     - +7.06 ps
     - +7.33 ps
   * - sign-off slack, setup at SS and hold at FF
     - +13.1 ps, +7.0 ps
     - not run
     - +13.9 ps, +7.3 ps
   * - ECO cells
     - 4
     - not kept
     - 0
   * - routed wire
     - 867,841 um
     - not kept
     - 951,737 um
   * - hold buffers, share of cell area
     - 4.19%
     - not kept
     - 3.91%
   * - SLVT share of cells
     - 16.18%
     - not kept
     - 10.70%
   * - cell area, without taps and fill
     - 13,399 um2
     - not kept
     - 13,327 um2

On the core tree the move costs about 7 ps of insertion. The register mean
at SS rose from 307.6 to 314.2 ps and the macro mean from 276.6 to
283.7 ps, with 11 more buffers and 89 um more wire in the tree builder's
estimate. The skew at SS fell by 1.6 ps, and at FF it rose by 2.6 ps, well
inside 60 ps. The FIFO's read pointers and synchronizers, which did not
move, are now among the latest sinks at 317 to 326 ps. clk_ingress needs
89 fewer buffers and 5,358 um less wire, and the port registers of
clk_ingress meet their mean within 7.5 ps at SS (sign-off clocks).

The routed wire grew by 9.7%, because the 520 entry outputs now run from
the west edge to the read multiplexer, which stays spread over the band
where r29's global placement put it. Moving the multiplexer as well (r47)
put its select and output nets across the block instead. The routing has
no DRC violation, and global routing ended with 23 gcell edges one track
over, none short of tracks.

Not run or open
---------------

- Placed setup is 8.9 ps worse than on r29. The worst path is the same
  ``u_array`` path with the same cells, far from the ingress, and is
  slower by small steps in its wires and loads after the repair of the
  placed netlist. The repair after the tree closes it.
- Only the sign-off groups ``slack``, ``electrical`` and ``clocks`` ran
  on r46. The whole sign-off, with DRC, LVS, IR drop, the frozen check and
  gate-level simulation, was not run. Of the project's own checks, the
  clock report, ``scripts/check_cells.tcl``, ``scripts/check_floorplan.tcl``,
  ``make scan-sim`` (8 chains) and ``make equiv`` on the final netlist
  passed on r46, and ``make xcheck`` and ``make views`` were not run.
- The hand-off tables of ``doc/integration.rst`` and the README are r29's.
  With r46 the clk_ingress port registers come at 174.7 to 185.7 ps at SS,
  and their latencies would have to be measured again for a release.
- The cause of the two shapes of the core tree is not known (r41, r44 and
  r45 against r42, r43 and r46).
- The scripts of r31, r40, r41, r43 to r45 and r47 are not committed.
  ``flow/ingress_entries.tcl`` is r46's, and the commit that adds it
  rebuilt r46's final layout.

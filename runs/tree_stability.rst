Insertion on placements that differ a little (r83 to r86)
=========================================================

Release 2.3's flow, unchanged, was built through the ECO stage on the
release placement and on three placements that differ a little from it,
each in a build folder of its own with the same settings (``make
variants``, switch ``PLACEMENT_VARIANT`` in ``flow/config.mk``):

- ``ingress_north``: the ingress box 3 um north, as in r65,
- ``stitch_rows``: the scan chains turned in rows of 6 um instead of 5, a
  change to the stitch ahead of placement of the kind in
  ``runs/scan_chain_end.rst``,
- ``density``: a placement density of 0.62 instead of 0.60.

The switch leaves the release placement as it was: r83, the release
placement built with it, has a final DEF byte for byte equal to r64's.
Each layout was reported at the final extraction by ``make tree-report``
(``scripts/clock_report.tcl``, ``scripts/clock_summary.tcl`` and ``make
neighbour-timing``). Insertion is the clock pin's arrival midway between
early and late. Setup and hold are the ECO stage's timing of the routed
layout before its round.

.. list-table::
   :header-rows: 1

   * - run
     - r83
     - r84
     - r85
     - r86
   * - placement
     - release
     - ingress_north
     - stitch_rows
     - density
   * - flow stop
     - none
     - FLW 937 (port registers at 378.4 ps before any trunk delay); measured with the stop off
     - none
     - none
   * - clk_core tree levels below the trunk
     - 8 to 12
     - 11 to 16
     - 7 to 10
     - 7 to 10
   * - clk_core / clk_ingress clock buffers
     - 2,299 / 137
     - 3,066 / 125
     - 1,443 / 161
     - 1,441 / 163
   * - routed clock wire (um)
     - 66,165
     - 68,862
     - 64,366
     - 61,191
   * - trunk delay, clk_core / clk_ingress
     - 2 / 9 cells
     - 0 / 9 cells
     - 3 / 9 cells
     - 3 / 9 cells
   * - clk_core at SS, least to greatest (ps)
     - 331.1 to 377.6
     - 335.1 to 383.1
     - 326.4 to 396.4
     - 326.4 to 395.3
   * - clk_core port registers at SS (ps)
     - 363.9 to 377.6
     - 366.3 to 381.6
     - 363.1 to 384.3
     - 365.4 to 377.5
   * - clk_core skew SS / TT / FF (ps)
     - 46.5 / 36.0 / 31.1
     - 48.0 / 40.4 / 36.0
     - 70.0 / 56.9 / 50.2
     - 68.8 / 54.4 / 46.1
   * - macro lead SS / TT / FF (ps)
     - 31.4 / 22.6 / 17.9
     - 26.9 / 19.9 / 15.9
     - 30.2 / 22.4 / 18.6
     - 28.4 / 20.0 / 15.6
   * - clk_ingress at SS, least to greatest (ps)
     - 368.0 to 373.9
     - 368.1 to 375.0
     - 371.0 to 377.9
     - 370.9 to 378.9
   * - clk_ingress skew SS / TT / FF (ps)
     - 5.9 / 5.6 / 5.2
     - 7.0 / 6.0 / 5.3
     - 6.8 / 3.9 / 4.7
     - 8.0 / 6.6 / 5.6
   * - port groups against the neighbours
     - pass
     - pass
     - pass
     - pass
   * - setup SS / hold FF before the ECO (ps)
     - +30.8 / +7.9
     - +28.2 / +7.9
     - +26.0 / +7.1
     - +18.5 / +6.8

Across the four placements the greatest clk_core pin at SS moves by 18.8 ps
(377.6 to 396.4 ps) and three of the four break the 380 ps cap. The skew at
SS breaks the 60 ps window on two. The tree builder makes a new tree on each
placement (1,441 to 3,066 buffers, 7 to 16 levels), and the trunk delay,
which is sized on the port registers, cannot hold the rest of the tree:
where the tree comes out shallower, the chain grows to three cells and the
registers far from the port registers end up to 19 ps over the cap
(``u_parser.table_address[5]`` at 396.4 ps on r85). clk_ingress stays within
3.6 ps of r83 at its greatest pin on every placement.

The attempt to fix clk_core's top levels and balance the taps by design is
in ``runs/tree_top_levels.rst``. It did not meet the window on the release
placement, so release 2.3 stays the signed-off layout and the instability
above stays listed in the README.

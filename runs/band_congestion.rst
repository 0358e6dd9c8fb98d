Global routing congestion in the band
=====================================

The first global route at four lanes left 1,597 tracks over the adjusted
capacity on 1,457 gcell edges, all of them horizontal (M2, M4 and M6), and
nearly all in the band between the store tiers, from x = 80 to 150 um. The
layout overall used 19% of its tracks, so the problem was local.

Cause
-----

The band is the only way east and west for M2 and M4, because the store
macros block M1 to M4 above and below it, and over the tiers M6 is the only
horizontal layer. The nets over the worst edges were the band's own logic:
the store's bus stages, the operand register and the selector, with spans of
10 to 20 um. The band was filled to about 65% by the placer, and global
placement had also drawn the four lanes into the band's east half, since it
was the free space nearest the selector.

Fixes
-----

Each step below was judged at global routing, without detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tracks over the adjusted capacity (gcell edges)
   * - r1
     - first route, placement density 0.70
     - 1,597 (1,457)
   * - r2
     - density 0.60, double-width rule on clock trunk and branches only
     - 604 (566)
   * - r3
     - retimed RTL, same settings
     - 637 (611)
   * - r4
     - band held to 50% during global placement
     - 394 (380)
   * - r5
     - lanes held between the store and their banks during global placement
     - 295 (277)
   * - r6
     - both guides
     - 20 (20)
   * - r7
     - both guides released after global placement; router reserve lowered on
       M2, M4 (0.20) and M6 (0.10)
     - 3 (3)
   * - r13
     - final settings
     - 2 (2)
   * - r17
     - final settings, with the later test-input repair
     - 1 (1)

Both guides steer global placement only. In r6 the lane region, kept through
the flow, also kept the clock buffers of the lanes out of it: the leaf
buffers landed 25 to 60 um from their registers and the tree's skew rose to
86 ps. Since r7 ``flow/release_guides.tcl`` removes the band limit and the
lane region after global placement, which also avoids a legality failure of
detailed placement on the tap cells under the band limit.

The platform holds back a quarter of every layer for detailed routing.
``flow/global_route.tcl`` gives part of it back on the horizontal layers,
because over the macros M6 reaches no cell pin. On r7's tree, a reserve of
0.25 everywhere left 34 edges over, 0.20 left 7, and 0.20 on M2 and M4 with
0.10 on M6 left 4.

Still open
----------

In r13 to r17 one to three edges were left, each over the adjusted capacity by
one track and under its full track count. They sat on clock branches with the
wide rule on M6 and at the mouths of the south tier's pin channels. Longer
congestion iterations and single-spacing on M6 did not remove them. r22 ends
global routing with one such edge (``runs/runs.rst``). Detailed routing
ends with no violation on every run since r9.

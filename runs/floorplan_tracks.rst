Store tiers on the core edges
=============================

The first placement at four lanes failed the floorplan check on the store
tiers. The north tier ended above the core and the south tier started above
its bottom edge, and ten macros counted as outside the core::

  FAIL: u_store.g_macro[0].u_sram.u_ram lies outside the core
  FAIL: the north tier is not flush with the core edge
  FAIL: the south tier is not flush with the core edge
  check_floorplan: 12 failures

Cause
-----

The macro placement moves each macro until its M4 pins lie on the M4 tracks,
which start at 0.012 um and repeat every 0.048 um. A store macro's first pin
is centred 0.060 um above its origin. The core ran from 2.160 um to
201.690 um, so the upright north tier could not sit flush with the top edge
(201.690 - 42.000 lies 0.042 um off a track position) and the flipped south
tier, whose pins then lie 0.060 um below its top, could not sit flush with
the bottom edge. Both were moved by a few nanometres, the north tier out of
the core.

Fix
---

``flow/floorplan.tcl`` now picks the bottom margin and the row count so that
both flush positions put the pins on tracks. The margin stays a whole number
of rows, because the M2 tracks count from the die's origin. That gives a
margin of 12 rows (3.24 um) and a row count that is 4 more than a multiple
of 8. The IDFT sine table at the bottom of the west column is now flipped
(R180) like the south tier, for the same reason.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core
     - 299.106 x 199.530 um, 739 rows
     - 299.700 x 199.800 um, 740 rows
   * - margin
     - 2.160 um
     - 3.240 um
   * - starting utilization
     - 62.9%
     - 62.77%
   * - floorplan check
     - 12 failures
     - pass

With the retimed RTL the same rule gives 302.94 x 201.96 um (748 rows) at
63.1%, and the check passes on the placed and the routed layout, the scan
chains included (``SCAN=1``).

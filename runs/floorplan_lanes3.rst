Three-lane floorplan
====================

Release 2.0 lays the three-lane netlist out on its own outline. The outline
comes from the same rule as at the freeze (``flow/floorplan.tcl``): 11,801
um2 of cells, with every flop at its scan size, and 25,557 um2 of macros at
63% give a core of 59,298 um2, 198.8 um high at 3:2. The height moves in
steps of eight rows so that the store tiers' pins stay on M4 tracks, and the
nearest step is 740 rows:

.. code-block:: text

   floorplan: cells 11801 um2 (19181 flops at scan size), macros 25557 um2
   floorplan: core 299.700 x 199.800 um (740 rows) at 62.4%, margin 3.240 um

The core is 299.70 x 199.80 um and the die 306.18 x 206.28 um (63,159 um2,
against the 64,500 um2 ceiling). ``FROZEN_CORE_UM`` in ``flow/config.mk``
holds it for release 2.0.

Regions
-------

``flow/macros.tcl`` finds every macro by its instance name and sizes the
regions from the units' cell areas, so the same script serves the three
lanes:

.. code-block:: text

   macros: 32 store, 4 RE buffers, 2 sine tables, 3 phasor banks, 2 profiles
   macros: tiers 165.76 um wide, band 31.61 um high
   macros: west region 51.9 um (3225 um2 of cells), east region 82.0 um (6726 um2 of cells)
   macros: lane region 34.6 um wide, 15074 cells
   macros: 43 placed

The tiers keep their width, because the macros set it, and the band between
them loses the 2.16 um that the core lost in height. Each phasor bank is
centred on its third of the core height with its pins to the west, toward
its lane, and the lanes are held between the store and the banks. The two
profile macros sit at the middle of the east strip, between the middle bank
and the detector region, with the report output flops along the east edge.

Placement
---------

On r28 (the release 2.0 flow), before the tree, at SS with ideal clocks and
estimated wires:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - utilization
   * - global placement
     - -73.2
     - -2,269
     - not reported
     - 63.7%
   * - after placement repair
     - -94.4
     - -2,045
     - 89
     - 63.7%
   * - detailed placement
     - -69.5
     - -1,247
     - 61
     - 63.7%

These misses are those of an ideal clock with no skew. The tree's lead at
the macros and the repair after it close them (+25.4 ps at global route).

Global routing found no overflow on any layer. The fullest area was
2.3 x 2.2 um near the RE buffer column (31.9, 78.7 um), at 117% of what
detailed routing can fill, and 0.2% of the die was above 100%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              927910        126590           13.64%             0 /  0 /  0
   M3             1302646        351659           27.00%             0 /  0 /  0
   M4              982093        233175           23.74%             0 /  0 /  0
   M5             1491800        251475           16.86%             0 /  0 /  0
   M6             1287890        330380           25.65%             0 /  0 /  0
   M7             1007227        215261           21.37%             0 /  0 /  0
   Total          6999566       1508540           21.55%             0 /  0 /  0

``scripts/check_floorplan.tcl`` passes on the placed and on the final
layout, and ``runs/placed.png`` shows the placement by unit. The first
three-lane run (r24, the flow of release 1.1) placed the same regions with
-159.7 ps at detailed placement and one overflowing edge at global route.

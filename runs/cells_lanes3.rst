First synthesis and placement at LANES = 3
==========================================

This run took the first RTL that elaborated as a whole through synthesis
and the flow to detailed placement, to size the die and the regions of the
floorplan from real cell areas. You can repeat it with ``make synth`` and
``make place BUILD=build/flow``. The RTL was still changing while the run
was made, so the figures below belong to one snapshot and will move by a few
percent as the units settle.

Cells by unit
-------------

Synthesis ran at the slow corner with the functional constraints, every
register kept under its RTL name and all three thresholds allowed. Cells are
counted by the unit that their instance name starts with. Areas include the
macros and the flops at their plain size, before the scan swap.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - u_array (lanes, selector, profile logic)
     - 21,619
     - 5,331
     - 4,596
   * - u_track
     - 9,968
     - 2,853
     - 1,560
   * - u_store
     - 7,727
     - 4,245
     - 23,520
   * - u_idft
     - 6,885
     - 941
     - 2,389
   * - u_despreader
     - 4,228
     - 528
     - 928
   * - u_detector
     - 2,361
     - 598
     - 349
   * - u_report
     - 1,914
     - 1,024
     - 405
   * - u_parser
     - 1,524
     - 681
     - 283
   * - u_ingress_fifo
     - 1,086
     - 638
     - 237
   * - top level (port buffers, ties, timestamp register)
     - 903
     - 32
     - 64
   * - u_builder
     - 481
     - 166
     - 77
   * - u_ingress_port
     - 284
     - 134
     - 52
   * - u_reset_core
     - 3
     - 2
     - 1
   * - total
     - 58,983
     - 17,173
     - 34,461

The total holds the 43 macros (25,557 um2) and 129 clock gates. Of the
standard cells, 75.2% are RVT, 16.7% LVT and 8.1% SLVT, inside the
specification's 25% for SLVT. The synthesis estimate of the layout missed the
core clock by 50 ps on the despreader's and the IDFT's multiplier stages, and
met it once clock tree latency was counted at the ports.

Floorplan
---------

The scan swap turns every DFFHQN into an SDFH right after the floorplan, so
the die was sized with each flop at its scan size: 10,727 um2 of cells and
25,557 um2 of macros at 63.0% give a core of 293.9 x 196.0 um inside a
2.16 um margin. Four stacked 42 um store macros leave a band of 28.0 um
between the tiers. The tiers take 165.8 um with 8 um pin channels, and the
remaining 128.1 um was split by the logic of each side: 44.4 um west
(2,315 um2 of cells) and 83.7 um east (6,546 um2).

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS, func, ideal clocks
     - -51.4 ps
   * - total negative slack, SS
     - -1,951 ps over 122 endpoints
   * - worst hold slack, FF, before hold repair
     - -10.0 ps
   * - utilization (cells, taps and macros over the core)
     - 64.2%
   * - standard cell density over the core
     - 35.7%
   * - instances
     - 75,228, of them 10,930 taps and endcaps
   * - trial global route, M2 to M7
     - 18.6% of tracks used, 849 tracks over the adjusted capacity on 750 gcell edges, none over the real capacity
   * - tightest spot
     - 107% of the fill limit at (103, 110) um, in the band at a column-pair boundary, 0.1% of the die above 100%

The remaining setup misses are arithmetic stages: the IDFT's ``term`` and
``product_high`` registers (to -51 ps) and the despreader's products
(to -36 ps), as synthesis foretold. Timing repair comes after the clock tree,
so these figures are before any setup repair.

The placer pulled the store's first bus stage from the pin channels into the
band, which is where the second stage and the operand register sit. The
channels hold mainly the write logic. The picture is ``runs/placed.png``.

Report output flops
-------------------

The first placement of this netlist left two report output ports 164 ps
short: the unit's output flops had landed in the band, 170 um from their
pins, and the 280 ps output budget leaves only about 400 ps from the flop to
the pin. A region that held the whole report unit in the east strip fixed the
ports but stretched the queue's paths from the track controller. A region
for the 66 output flops alone fixed both. Each row below is the same netlist.

.. list-table::
   :header-rows: 1

   * - report port placement
     - worst setup (ps)
     - TNS (ps)
     - failing endpoints
   * - free
     - -164.2
     - -2,942
     - 117
   * - whole unit in the east strip
     - -161.9
     - -8,324
     - 239
   * - output flops in the east strip
     - -153.1
     - -2,122
     - 48

In the last run of that netlist the worst paths were the core reset, from the
single synchronizer ``u_reset_core`` through the whole die to
``u_parser`` and ``u_track`` registers in one cycle. The reset's path came
to -153 ps there and to -104 ps in an earlier snapshot, and it passed in the
final snapshot above only because the placement differed. It is the path
most likely to fail again.

Open
----

These items were open after this run. The first is closed in r19
(``runs/signoff_r19.rst``), where each unit has a local reset register.

- The core reset reaches every unit from one synchronizer in one cycle.
  Either a reset buffer tree built like a clock or a local reset register per
  unit is needed before timing can close reliably.
- The IDFT and despreader multiplier stages miss by up to 51 ps at placement.
- Clock tree, hold repair, routing and sign-off have not been run. The hold
  figure above is before repair and with ideal clocks.
- Scan chains are stitched by location after the first global placement
  (seven on clk_core of 2,356 flops, one on clk_ingress of 681), but no
  shift simulation has been run.
- The SRAM views are typical only, so every figure that passes through a
  macro is an estimate.

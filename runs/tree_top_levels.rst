Fixed top levels for clk_core (r68 to r82, not adopted)
=======================================================

Release 2.3's tree builder decides every level of clk_core afresh on each
placement, and its insertion moves with it (r65: 383.1 ps at SS after a 3 um
move of the ingress box). Runs r68 to r82 tried a clk_core tree whose top
levels are placed by the flow and kept, with the tree builder building only
below them. None of them met the sign-off clock targets on the release
placement, so the flow and the release stay as in release 2.3
(``runs/release_2_3.rst``). This record keeps what was built, what it gave
and why it missed. Every run took release 2.3's netlist and settings, and
every figure below is at SS unless it names another corner.

The structure tried
-------------------

The core was divided into clock regions found from the macros: a north and
a south tier for each of the four store column pairs, the two halves of the
band, and thirds of the west region, of the lanes' column and of the east
strip. Each region got one tap (``BUFx16f_ASAP7_75t_L``) at the weighted
centre of its sinks. Clock gates whose registers reach more than 120 um
(80 um from r74 on) from their centre hung on a tap at the trunk's end in
the band, the 47 macro clock pins on taps of their own by region, and port
registers directly on the clock net on taps by their nearest edge. The
trunk ran from a root buffer at the clock pin to the middle of the band,
and a spine of repeaters along the band, one every 90 um, fed the taps
through ribs with a repeater every 90 um. This gave 35 or 36 taps. The
top-level cells and their nets were kept (``set_dont_touch``), the tree
builder built below the taps, and a delay chain of sized buffers ahead of
each tap brought it to its target on the placed-wire estimate. The trunk
delay chain then set the port registers at the neighbours' latency as in
release 2.3.

Results on the release placement
--------------------------------

Both layouts were routed through the ECO stage and reported at the final
extraction with ``scripts/clock_report.tcl`` and
``scripts/neighbour_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - taps aligned by
     - clk_core least to greatest (ps)
     - skew SS / TT / FF (ps)
     - macro lead SS / TT / FF (ps)
     - clk_core port registers (ps)
     - setup SS / hold FF before the ECO (ps)
   * - r64 (release 2.3)
     - tree builder
     - 331.1 to 377.6
     - 46.5 / 36.0 / 31.1
     - 31.4 / 22.6 / 17.9
     - 363.9 to 377.6
     - +30.8 / +8.1 (signed off)
   * - r68
     - mean
     - 312.0 to 382.5
     - 70.4 / 52.3 / 48.5
     - 21.0 / 12.1 / 7.3
     - 348.2 to 373.7, 23 outside
     - +23.1 / +7.7
   * - r74
     - latest pin
     - 306.9 to 377.3
     - 70.4 / 56.2 / 52.3
     - 32.7 / 21.1 / 14.8
     - 350.2 to 377.3, 8 outside
     - +43.6 / +6.4

r74 kept the greatest pin under the cap, met the lead rule at every corner
and passed every port group against the neighbours, but its skew at SS was
70.4 ps. The earliest register (``u_store.rst``, 306.9 ps) sat in the band's
east tap, whose 254 registers spread from 306.9 to 365.6 ps. Eight port
registers behind clock gates, left in their regions' taps, lay under
360 ps.

Placements that differ a little
-------------------------------

r74's settings were run on three placements, each built by ``make
variants`` with the flow's own switch (``PLACEMENT_VARIANT`` in
``flow/config.mk``): the ingress box 3 um north, the scan chains turned in
rows of 6 um instead of 5, and a placement density of 0.62 instead of 0.60.
The trunk delay's stop was turned off for these runs so that each could be
measured.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - latest register pin before the trunk delay, estimate (ps)
     - clk_core greatest (ps)
     - skew SS (ps)
     - port registers' mean / outside the window
     - neighbour timing
   * - r74
     - release
     - 383.9
     - 377.3
     - 70.4
     - 364.2 / 8
     - pass
   * - r75
     - ingress_north
     - 389.8
     - 376.6
     - 67.9
     - 364.6 / 17
     - pass
   * - r76
     - stitch_rows
     - 398.2
     - 368.7
     - 71.2
     - 356.4 / 96
     - report_ready setup -2.1 ps, scan_inputs setup -4.2 ps
   * - r77
     - density
     - 382.8
     - 385.8
     - 82.1
     - 360.3 / 62
     - timestamp setup -0.4 ps

The greatest pin moved by 17.1 ps and the port registers' mean by 8.2 ps
across the four, against the 10 and 5 ps that were aimed at. r76 and r77
also missed hold at FF before the ECO (-3.2 and -2.2 ps).

Causes
------

- Below kept nets the tree builder does not balance a tap's own branches
  against one common arrival. Within one tap the registers spread by up to
  66 ps (r68, band east tap: 316.0 to 382.5 ps), where the whole release
  2.3 tree spreads by 46.5 ps. Aligning the taps cannot remove that.
- Where the tree builder may put cells on the top-level nets (r72, r73),
  it balances the whole tree again (trial on r68's placement: about 13 ps
  within every tap), but then its cells stand in the top levels, and its
  latency rose from 380 to 408 ps in the estimate between a trial at four
  threads and the flow at eight, so the port registers came out 30 to 45 ps
  over their target and the flow stopped (FLW 937).
- The latency below one tap still moves with the placement: the east strip's
  north tap came out 33 ps later on the density placement than on the
  release one, and the latest register pin before the trunk delay moved by
  15.4 ps across the four placements. The trunk delay takes this up only in
  steps of a stage, about 15 ps in the estimate.
- Port registers behind a clock gate, and port groups too small for a tap
  of their own, stay at their region's level, 10 to 30 ps under the port
  taps. One trim buffer adds at least 18 ps in the estimate, so several were
  left under the window's floor.
- The macro taps were first brought to their lead by chains of buffers,
  whose delay shrinks faster with the corner than the registers' branches
  (r68: 21.0 ps lead at SS, 7.3 ps at FF). Asking for 40 ps in the estimate
  (r74) met the rule at every corner.

Runs that stopped
-----------------

r69 to r71 (r68's settings on the three placements) stopped in the tree
stage with the port registers' mean at 374.0, 389.1 and 391.6 ps before any
trunk delay, over the 366.8 ps target. r72 and r73 let the tree builder use
the top-level nets, with the macros on taps of their own and with them in
their regions, and stopped with the port registers at 396.8 and 411.8 ps.
r78 to r82 set the trunk delay by the latest pin and padded the port taps
after it. A step that moved registers far under the latest pin onto later
leaf nets lowered the earliest pin instead (286.6 ps in the estimate), the
release placement stopped with its port registers predicted at 327.6 to
373.2 ps, one placement stopped with its greatest pin predicted at 375.6 ps
over a 375 ps limit, and two stopped on a fault of the port-tap step (an
empty pin list). They were not measured further.

Trials on r68's placement
-------------------------

Trees were also built in scratch sessions on r68's placed database, timed on
the placed-wire estimate at four threads. The figures are late arrivals in
the estimate, about 30 ps over the final extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core registers (ps)
     - what it showed
   * - top cells kept, nets free
     - 393.9 to 412.5
     - the tree builder buffers the nets between kept cells and balances to its latest branch
   * - tap nets given as the only nets to build
     - 199.8 to 594.2
     - branches behind clock gates are not balanced against the rest
   * - top nets kept, no spine repeaters
     - 261.7 to 437.7
     - one trunk buffer driving 24 taps gives a 203 ps slew
   * - repeaters every 45 and 30 um
     - 262.1 to 433.2, 301.7 to 470.9
     - more repeaters make the far taps later, not earlier
   * - wide clock gates on the trunk's end
     - 221.1 to 356.4
     - the gates that span the core set the latest branch
   * - each tap a clock of its own while the tree is built
     - 424.2 to 471.3
     - most taps balanced within 5 ps, but the mean 60 ps later

What would come next
--------------------

A tree of this kind needs the levels below each tap built and balanced
against one arrival without cells in the top levels, at a latency that
leaves room for the trunk delay, and port registers behind clock gates on
the port taps. The trials point at more, smaller taps with the tree builder
run once for each of them, and at a trim that picks delay in steps finer
than one buffer. The flow settings and scripts of r68 to r82 are not in the
repository. The placement switch and ``make variants`` are, and they were
run on release 2.3's flow for the figures in ``runs/tree_stability.rst``.

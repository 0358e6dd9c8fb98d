Clock tree
==========

The tree is built by ``flow/clock_tree.tcl`` ahead of the flow's tree step,
and the constraints are read again and timing is repaired in
``flow/post_cts.tcl``. clk_core enters at the middle of the north edge. Its
trunk ends in a fixed buffer in the middle of the band, straight below the
pin, and the tree below it is built from LVT buffers (BUFx4 to BUFx16f). The
48 macro clock pins are sinks of the same tree from the start, each with a
latency of -30 ps, which the tree builder takes as its target for them. The
skew bound is 25 ps. clk_ingress has its own tree from a fixed buffer at the
west edge, beside its pin. The trunk and branch nets carry a rule of double
spacing on M5 to M7, and clock nets are routed on M5 to M7 down to the leaf
buffers.

Figures are from ``scripts/clock_report.tcl`` on the routed layout with the
flow's extracted parasitics (one extraction, read at each corner).

Macro pins
----------

In the first run the macros came out 3.7 ps after the registers' mean. The
macro pin list handed to ``set_clock_latency`` was malformed, so no latency
was set, and the tree balanced the macros with the registers. With the list
fixed, the macros came 26 ps ahead at the slow corner (r1, placement
estimates).

Ideal clocks during the build
-----------------------------

With the clocks still ideal when the tree was built, a skew bound of 25 ps
made the tree builder meet the macros' -30 ps by delaying every register:
insertion rose to 368 to 427 ps (r10), and the routed layout failed::

  FAIL: clk_core reaches u_idft.total_tag[0]$_DFF_P_/CLK after 409.8 ps at the slow corner, over 380 ps

The same placement, built with the clocks propagated first, gave 293 to
342 ps. The hook now propagates the clocks before the tree is built.

Skew bound
----------

With a bound of 40 ps the routed skew was 62.4 ps at the slow corner (r9),
the macros spreading from 268.7 to 300.9 ps and the registers from 293.7 to
331.1 ps. A bound of 25 ps gave 53.1 ps (r11). Bounds under 25 ps changed
nothing, and a macro lead of 35 ps sent the insertion to 407 ps.

Wiring rule
-----------

Through r16 the rule asked for double width and double spacing on M5 to M7.
The kit's width tables allow no double width there: the widths after the
least are 0.120 um on M5 and 0.160 um on M6 and M7, five times the least.
The router therefore kept the least width and dropped the whole rule,
spacing included, on 30,461 um of trunk and branch wire in r16. From r17 the
rule keeps the layers' own width and doubles the spacing, and it holds on all
but 75 um of that wire, next to the pins.

Detector branch
---------------

On the committed RTL the skew rose again to 69.9 ps (r12). The latest 75
registers were the detector's ``linear_value`` and ``linear_entry``, all
behind one clock gate and spread from y = 22 to 180 um along the east strip.
The report output region, then the width of the whole east strip, had split
the detector into a north and a south half. The region was narrowed to an
8 um strip along the edge, and the detector is held around the profiles
during global placement (r13).

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - insertion, max (ps)
     - skew (ps)
     - macros against the register mean (ps)
   * - r9
     - slow
     - 331.1
     - 62.4
     - -30.7
   * - r10
     - slow
     - 409.8
     - 58.4
     - -29.5
   * - r11
     - slow
     - 329.3
     - 53.1
     - -23.7
   * - r12
     - slow
     - 338.5
     - 69.9
     - -20.7
   * - r13
     - slow
     - 337.7
     - 48.5
     - -27.7
   * - r16
     - slow
     - 343.4
     - 51.6
     - -27.1
   * - r17
     - slow
     - 342.8
     - 54.6
     - -27.1
   * - r17
     - typical
     - 262.5
     - 46.7
     - -19.5
   * - r17
     - fast
     - 220.0
     - 44.5
     - -15.4
   * - r19
     - slow
     - 330.1
     - 39.2
     - -22.9
   * - r19
     - typical
     - 250.2
     - 29.8
     - -16.5
   * - r19
     - fast
     - 206.8
     - 26.9
     - -13.4

r14 to r17 keep r13's placement and tree; their later steps repair the test
inputs (``runs/test_ports.rst``) and, in r17, apply the double spacing.
clk_ingress in r17 reaches its 681 registers after 268.7 to 273.9 ps at the
slow corner (5.2 ps of skew).

r19 is placed afresh on the new power grid (``runs/power_grid.rst``) with the
same tree script, and its tree came out 15 ps tighter than r17's. Its
figures count all 48 macro clock pins. clk_ingress reaches its 681
registers after 216.0 to 221.5 ps at the slow corner (5.5 ps of skew).

Macro lead at each corner
-------------------------

r19's macros led the register mean by 22.9 ps at SS but only 16.5 ps at TT
and 13.4 ps at FF, below the plan's 20 to 40 ps. The parser change after the
freeze (``doc/specification.rst``) gives a new netlist, so its layout was
built with four requests for the lead, from the same synthesis. Each row is
``scripts/clock_report.tcl`` on the routed layout with the flow's SPEF, and
the slack is sign-off's slack check, where it was run.

.. list-table::
   :header-rows: 1

   * - run
     - request (ps)
     - lead SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
     - insertion at SS (ps)
     - setup / hold (ps)
     - hold buffers
   * - l30
     - 30
     - 20.4 / 15.8 / 13.6
     - 46.8 / 34.5 / 28.6
     - 326.7
     - -0.2 / +3.0
     - 4.58%
   * - r20
     - 35
     - 29.9 / 21.6 / 17.2
     - 50.8 / 36.3 / 30.5
     - 311.7
     - +14.2 / +4.3
     - 4.92%
   * - l40
     - 40
     - 39.6 / 29.1 / 23.9
     - 62.1 / 46.9 / 41.8
     - 318.4
     - not run
     - not measured
   * - l45
     - 45
     - 42.6 / 31.4 / 25.5
     - 68.0 / 48.7 / 40.4
     - 320.5
     - not run
     - not measured

The lead at TT is 0.72 to 0.78 of the lead at SS and at FF 0.58 to 0.67, in
every run, because it comes from buffer delay. A lead of 20 ps at FF would
need about 34 ps at SS, and the skew at SS reaches the 60 ps window near
40 ps (62.1 ps in l40), where the early macros and the late registers
spread apart. A rule of 20 to 40 ps at every corner therefore cannot be
met. The specification now sets the lead per corner from what it protects
(20 to 40 ps at SS, at least 14 ps at TT and 11 ps at FF), and the clock
report checks it. l30's setup miss of 0.2 ps was at the timestamp input
(``timestamp[1]``), not at a macro. The request of 35 ps was kept, and r20
is the layout that was signed off. The clock report fails on l45::

  FAIL: clk_core macros lead the register mean by 42.6 ps at the slow corner, outside 20.0 to 40.0 ps

The extra lead did not save hold buffers: r20 has 0.34 points more than
l30. Most hold buffers sit on scan links and data inputs, not on the SRAM
inputs, whose worst hold slack at FF is +10.3 ps in r20
(``runs/worst_paths.rst``).

Notes
-----

- The macros' lead shrinks with the buffers' delay: 22.9 ps at the slow
  corner and 13.4 ps at the fast one in r19 (`Macro lead at each corner`_).
  The SRAM inputs needed few hold buffers (about 130 chains in r7); most hold buffers
  sit on the scan links (5,888 of 8,148 chains in r7).
- The trunk and branch nets lie 97% on M5 to M7 (31,319 um in r17). The
  router takes the layer range of clock nets for those alone: the leaf nets,
  38,158 um, lie 66% on M2 to M4.
- Up to r17 the clock report counted 44 macro clock pins, not 48: the RE
  buffers' write clocks (``wclk``) only check their inputs, so the timer
  does not count them as register clock pins. From r19 the report takes
  every macro pin on a clock net.
- Sign-off's clock check passed on r11: clock-pin slew 29.1 ps at the
  typical corner (limit 60), port registers within 10.1 ps of the mean
  (limit 35.5).

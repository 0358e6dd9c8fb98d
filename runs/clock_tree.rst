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
width and spacing on M5 to M7, and clock nets are routed on M5 to M7 down to
the leaf buffers.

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
   * - r13
     - typical
     - 257.8
     - 41.0
     - -20.2
   * - r13
     - fast
     - 214.9
     - 38.6
     - -16.1

clk_ingress in r13 reaches its 681 registers after 269.5 to 274.4 ps at the
slow corner (4.9 ps of skew).

Notes
-----

- The macros' lead shrinks with the buffers' delay: 28 ps at the slow corner,
  16 ps at the fast one, against the plan's 20 to 40 ps. The SRAM inputs
  then needed few hold buffers (about 130 chains in r7); most hold buffers
  sit on the scan links (5,888 of 8,148 chains in r7).
- The trunk and branch nets lie 97% on M5 to M7 (31,238 um in r13). The
  router takes the layer range of clock nets for those alone: the leaf nets,
  37,318 um, lie 65% on M2 to M4.
- The clock report counts 44 macro clock pins, not 48: the RE buffers'
  write clocks (``wclk``) only check their inputs, so the timer does not
  count them as register clock pins. They hang on the same leaf nets as the
  read clocks and were not measured separately.
- Sign-off's clock check passed on r11: clock-pin slew 29.1 ps at the
  typical corner (limit 60), port registers within 10.1 ps of the mean
  (limit 35.5).

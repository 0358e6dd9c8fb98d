Flow timing against sign-off
============================

Release 1.0's flow repaired hold to 6 ps by its own figures, and sign-off
read +2.5 ps on the same layout. The first routed layout at three lanes
(r24, the flow of release 1.1 on the new outline) showed the same kind of
gap in both directions:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report
     - sign-off
   * - worst setup at SS, func
     - +16.05 ps
     - +20.26 ps (``u_idft.term[2][33]``)
   * - worst hold at FF
     - -4.12 ps (``timestamp_register[22]``)
     - +5.04 ps (``u_ingress_fifo.g_entry[3].beat[20]``, scan link)

Causes
------

The hold figure was not timed against the committed constraints. After the
tree, ``flow/post_cts.tcl`` gives the data inputs a minimum delay of -10 ps,
so that the flow repairs their hold 10 ps early, and the stage constraints
carry that setting into the final report. Against the committed 0 ps the
same path had +5.88 ps.

The rest was measured in single-corner sessions of the layout tool on r24's
final DEF, with the committed functional constraints, once on the tool's own
extraction and once on sign-off's SPEF, each with the tool's joint-input
timing on (its default) and off:

.. list-table::
   :header-rows: 1

   * - parasitics
     - joint inputs
     - setup SS (ps)
     - hold FF (ps)
     - hold TT (ps)
   * - layout tool's extraction
     - on
     - 16.06
     - 5.16
     - 13.79
   * - layout tool's extraction
     - off
     - 16.22
     - 5.16
     - 13.79
   * - sign-off SPEF
     - on
     - 20.02
     - 5.08
     - 14.43
   * - sign-off SPEF
     - off
     - 20.18
     - 5.08
     - 14.43
   * - sign-off itself (OpenSTA)
     - n/a
     - 20.26
     - 5.04
     - 14.43

The extraction makes the setup gap. Over the 86,757 nets the tool's
extraction gives a median of 15.6% more capacitance than OpenRCX with the
platform's rules, which sign-off runs (12% on clock nets), and 2% less
resistance. On the worst setup path the data arrive 1.1 ps later and the
capture clock 3.2 ps earlier. Giving the cut layers the platform's via
resistance, as sign-off does, left the tool's figures unchanged. The
joint-input setting moves the setup path by 0.17 ps, and the timers differ by
0.08 ps of setup and 0.04 ps of hold on the same SPEF.

Fix
---

- Every layout stage sets the tool's joint-input timing off
  (``tools/flow_timer.tcl``), as the timing views already did.
- The finish stage extracts ``6_final.def`` with OpenRCX and the platform's
  via resistances (``flow/extract.tcl``), reads the committed constraints
  again and times each corner on that SPEF (``flow/final_timing.tcl``). It
  writes ``6_final_timing.tsv`` and prints a ``final timing:`` line for
  each corner and check. The SPEF equals sign-off's but for the date line,
  so the ECO now times on it too.
- Hold is repaired 2 ps above the goal, with ``HOLD_SLACK_MARGIN`` at 8 ps
  in place of 6.

A repair of hold after detailed routing, on the layout tool's extraction at
a 7 ps margin, was tried first (r25). Its single round inserted 3,653 hold
buffers and resized 1,431 cells for the 27 endpoints that were under 0 ps
there, took hold buffers to 6.44% of cell area and SLVT from 8.9% to 5.7%
of cells, and was dropped.

Result
------

On r26 (the fix above, commit ``21639ac``) the flow's final figures lie
within 0.05 ps of sign-off's (``signoff run --only parasitics,slack -D
layout=base``):

.. list-table::
   :header-rows: 1

   * - figure
     - flow before (r24)
     - sign-off (r24)
     - flow after (r26)
     - sign-off (r26)
     - flow, release 2.0 (r28 with its ECO)
     - sign-off, release 2.0
   * - worst setup at SS
     - +16.05 ps
     - +20.26 ps
     - +16.33 ps
     - +16.35 ps
     - +34.10 ps
     - +34.61 ps
   * - worst hold at FF
     - -4.12 ps
     - +5.04 ps
     - +5.59 ps
     - +5.54 ps
     - +7.42 ps
     - +7.38 ps
   * - endpoints under 6 ps of hold at FF
     - not reported
     - 3
     - 1
     - 1
     - not reported
     - 0

The release 2.0 columns come from the ECO variant's ``final timing:`` lines
and from the whole sign-off run of ``runs/release_2_0.rst``. The worst setup
path there starts at ``m_axis_tready``, whose budget counts from a reference
register's clock arrival. A session of the layout tool with the slow corner
alone gives it +34.34 ps on the same SPEF, so 0.27 ps of the 0.51 ps lies
between the two timers and the rest comes from the final report's session,
which holds both corners.

Hold that routing took
----------------------

One endpoint fell under 6 ps on r26, ``u_track.g_ue[2].current_ramp_register[2]/SI``.
At global route its estimate was +15.40 ps, and the drop came from the
clock tree, not from the data path:

.. code-block:: text

                         global route (estimate)   routed (OpenRCX)
   launch clock latency        201.86 ps              174.86 ps
   capture clock latency       228.67 ps              210.23 ps
   data path                    50.00 ps               49.76 ps
   hold slack at FF            +15.40 ps               +5.59 ps

The platform's wire values put 19 to 27 ps more delay on the tree than the
extraction finds, and not evenly, so the two branches of this path moved
8.6 ps apart. The same path estimated with the extraction rules read
(``set_extraction_rules_file``), on the same global routes, gave launch
172.48 ps, capture 207.71 ps and +5.83 ps of hold, within 0.24 ps of the
routed figure.

Estimates from the extraction rules
-----------------------------------

Every layout stage now reads the extraction rules before it estimates
(``tools/flow_timer.tcl``), so the repairs after placement, after the tree
and after global routing work on wires priced as the extraction will price
them. In r27 the clock tree script still set its own clock wire value
(``set_wire_rc -clock -layer M5``), which switched the tree stage back to
the platform's values. r28 leaves that line out.

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (platform values)
     - r27 (rules after the tree stage)
     - r28 (rules in every stage)
   * - worst setup at SS, sign-off timer
     - +16.35 ps
     - +31.33 ps
     - +34.61 ps
   * - worst hold at FF, sign-off timer
     - +5.54 ps
     - +7.66 ps
     - +6.88 ps
   * - change of hold from global route to routed, FF (median, 5th percentile, worst)
     - +0.06, -2.79, -9.8 ps
     - -0.32, -1.69, -4.20 ps
     - -0.22, -2.24, -4.92 ps
   * - hold buffers, share of cell area
     - 5.48%
     - 4.50%
     - 3.83%
   * - cells placed without taps and fill
     - 80,312
     - 79,083
     - 77,373
   * - global-route overflow (total)
     - not kept
     - 9
     - 0
   * - clk_core skew at SS, lead at SS / TT / FF
     - 48.8 ps; 24.5 / 18.6 / 15.8 ps (r24)
     - 47.4 ps; 28.1 / 21.1 / 17.7 ps
     - 49.9 ps; 29.5 / 21.3 / 17.0 ps
   * - ECO cells
     - 5 (one end under 6 ps)
     - 0
     - 2 (both ends over 6 ps, under the ECO's 7 ps aim)

The hold change is counted over the ends that are under 15 ps at FF both at
global route and after routing (1,151 in r26, 1,113 in r27, 1,213 in r28),
with the global-route figures estimated as that run's flow estimated them.
r28 is the release 2.0 flow. Its flow figures lie within 0.6 ps of the
sign-off timer's: +34.10 ps of setup at SS and +6.93 ps of hold at FF
against +34.61 and +6.88 ps, from the ECO's OpenSTA sessions on the same SPEF.

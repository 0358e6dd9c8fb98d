Release 2.4
===========

Release 2.4 is release 2.3 with two faults of the RTL mended and the block
laid out again from synthesis. Outline, die, pin sides and constraints are
release 2.3's. The layout is r98 with its ECO.

The RTL change
--------------

Commit ``9aa5572`` changes two places (``doc/specification.rst``, RTL
freeze):

- The parser counts a stop as a cut packet in every state that holds a
  header. Before, a packet cut while its header was decoded, classed,
  dropped or waiting for an idle pipeline went uncounted. The parser waits
  in ``PARSE_CLASSIFY`` for the track controller's answer even after a stop,
  so it counts only the first stopped cycle there.
- Below three lanes, every captured occasion is queued in the cycle that it
  is captured. Before, the occasions that one configuration packet closed
  were queued one a cycle, so the lowest UE started alone on an idle array.
  At three lanes this logic is not built.

The bench run ``reset_table,reset_waiting`` and the throughput run
``least_recent_g1`` fail on the RTL before the change and pass after it
(``tb/README.rst``). With the new runs the mutants' survivors are the five
listed in ``tb/README.rst``, with 28 of 30 and 18 of 20 caught.

Synthesis gives 64,476 cells against 64,067 for the same flow on release
2.3's RTL. The change itself is a few gates in the parser, but synthesis
maps the whole design afresh, so placement and the trees differ throughout.

The trees on the new netlist
----------------------------

Release 2.3's flow, unchanged, put clk_core at 330 to 385 ps at SS on the
new netlist (r87). Three things moved it out of the window:

- The port registers' mean came out 5.1 ps over its 366.8 ps target, and
  the latest registers of the tree lay 12 ps above that mean. 87 sinks were
  over the cap, the latest (``u_parser.header_ue[1]``) at 384.3 ps. These
  are header registers that the placer spreads across the die behind one
  clock gate.
- The scan chain's first register ``u_parser.reg_wr_data[12]`` sat 5.8 ps
  under the port registers' mean in the estimate, so the trim put a
  ``BUFx12f_ASAP7_75t_L`` in front of it. The cell added about 22 ps, and
  the register reached 385.0 ps, where the other registers on its leaf net
  were at 362 ps.
- The chain could not be set finely. Two ``BUFx4_ASAP7_75t_L`` stages give
  53.9 ps at most and three 61.4 ps at least when only the last two are
  sized, so every target between stopped the flow (r90, r92, r93).

The fixes, each in ``flow/clock_tree.tcl`` or ``flow/config.mk``:

- The trim cell stays only where it brings the register nearer the mean,
  and the trim searches leaf nets within 30 um instead of 20. On r98 both
  early clk_core port registers move to one leaf net, which lies about
  29 um from the scan chain's first register, and no register gets a
  cell. The trim limit is 2 ps, since a move that does not
  help is not made.
- The chain's last three stages are sized, which closes the gap. Adding
  ``BUFx2_ASAP7_75t_L`` to the cells did not, because it is no slower than
  ``BUFx4_ASAP7_75t_L`` in this place (r94).
- The targets follow the offsets seen on this netlist. On r87 to r95 the
  final means came out 3.2 to 4.2 ps over the clk_core target and 5.4 to
  8.4 ps over the clk_ingress one. clk_ingress now aims at 363.0 ps
  instead of 367.5 ps, where its greatest pin had come within 0.1 to 2.3 ps
  of the cap. On clk_core the range from the earliest port register to the
  latest register is 17 to 19 ps of the window's 20, so the target sets
  both ends. 362.0 ps left a scan chain end at 359.98 ps (r95), and 362.7
  ps gives r98.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core target (ps)
     - chain, late in the estimate (ps)
     - clk_core port registers at SS (ps)
     - greatest pin at SS (ps)
     - skew at SS (ps)
     - result
   * - r87
     - 366.8
     - 61.4, three cells
     - 367.9 to 385.0
     - 385.0
     - 48.8
     - cap and window missed
   * - r88
     - 360.5
     - 52.3
     - 359.997 to 377.5
     - 377.5
     - 49.7
     - window missed by a scan chain end
   * - r89
     - 361.7
     - 53.9
     - 361.4 to 380.6
     - 380.6
     - 50.1
     - cap missed by the trimmed register
   * - r91
     - 361.0
     - 53.9
     - 357.2 to 371.5
     - 377.3
     - 47.9
     - window missed by the untrimmed register
   * - r95
     - 362.0
     - 54.0, three cells
     - 359.98 to 370.8
     - 378.6
     - 50.0
     - window missed by a scan chain end
   * - r98
     - 362.7
     - 55.8, three cells
     - 361.8 to 373.4
     - 378.8
     - 48.2
     - met

Every run of the table kept the macro lead in its rule and passed the
neighbour timing. r96 (trim limit 2 ps) moved the same two registers as r95
and r97 (362.4 ps) got r95's chain, and r97's final DEF equals r96's. r99
(363.0 ps) got r98's chain, and its final DEF equals r98's.

The tree's spread is what the window leaves no room for. The latest
registers are header registers of the parser behind one gate, two of them
in the north-east corner at 378.8 ps on r98, and the earliest port
registers are scan chain ends beside the store's macros. The estimate
before routing puts those ends within 2 ps of the mean, and the final
extraction 5 ps under it, so the trim does not see them. The flow keeps
1.2 ps to the cap and 1.8 ps to the window's lower end on r98, and a
placement that differs a little will move both ends by more than that
(``runs/tree_stability.rst``).

r98 clock report
----------------

``make tree-report`` on r98's final layout, with the sign-off extraction:

.. code-block:: text

    clk_core     slow         19350      47    378.8    330.6     48.2    407.3          -24.2
    clk_core     typical      19350      47    288.0    249.5     38.5    308.5          -17.1
    clk_core     fast         19350      47    237.4    204.1     33.3    254.4          -13.7
    clk_ingress  slow           681       0    372.3    366.8      5.5    400.0              -
    clk_ingress  typical        681       0    279.4    271.6      7.8    299.0              -
    clk_ingress  fast           681       0    226.6    217.5      9.1    242.4              -
    clk_core     slow         24.2            25.4         16.4  20.0 to 40.0
    clk_core     typical      17.1            21.8         13.6  at least 14.0
    clk_core     fast         13.7            21.2         14.0  at least 11.0
    clocks: clk_core port registers 361.8 to 373.4 ps at SS over 119 pins, window 360 to 380 ps
    clocks: clk_ingress port registers 367.1 to 371.6 ps at SS over 143 pins, window 360 to 380 ps
    clock_report: pass
    neighbour_timing: pass

The hold ECO added three ``BUFx2_ASAP7_75t_R`` cells. Before it, the
routed layout had +27.2 ps of setup at SS and +7.1 ps of hold at FF in the
ECO stage's own timing.

Sign-off with the record
------------------------

The whole sign-off ran on r98's build folder with the locked limits copied
in and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml -D build=BUILD --record --out OUT -j 8

It took 45 min 55 s:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 277 s
    PASS  frozen       7 of 7 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 747 s
    PASS  ir           2 of 2 items passed, 2065 s
    PASS  gatesim      24 of 24 items passed, 2500 s
    PASS  drc          3 of 3 items passed, 2551 s
    PASS  mutants      2 of 2 items passed, 2741 s
    figures: bench_update_cycles=65704 synth_cells=64433 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13229 wire_length_um=8.366e+05 power_mw=350.62 period_ns=0.7092 setup_slack_ns=0.027196 hold_slack_ns=0.008001 timed_endpoints=1.066e+05 exceptions=14 excepted_endpoints=40376 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +27.2 ps (release 2.3: +30.8), on the report ready input
to ``u_report.count[2]``, and hold at FF +8.0 ps (+8.1), on a scan link.
Shift mode keeps +3,139 ps of setup at SS, and TT hold is +15.1 ps.
Coverage is 99.3% of lines and 97.6% of branches, and the mutants 28 of 30
and 18 of 20. The static drop is 1.19% on VDD and 1.21% on VSS, and the
DRC deck left no judged marker, with 92,139 markers in the 14 rules that
stock blocks break too. The bench's runs took 57 s together, over the
command's 40 s guide, which it notes.

Release 2.3 against release 2.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (r64)
     - release 2.4 (r98)
   * - synthesized cells (sign-off)
     - 64,024
     - 64,433
   * - placed cells without taps and fill
     - 79,187
     - 77,986
   * - setup at SS / hold at FF (sign-off)
     - +30.8 / +8.1 ps
     - +27.2 / +8.0 ps
   * - clk_core at SS, skew at SS / TT / FF
     - 331.1 to 377.6 ps, 46.5 / 36.0 / 31.1 ps
     - 330.6 to 378.8 ps, 48.2 / 38.5 / 33.3 ps
   * - macro lead at SS / TT / FF
     - 31.4 / 22.6 / 17.9 ps
     - 24.2 / 17.1 / 13.7 ps
   * - clk_core port registers at SS
     - 363.9 to 377.6 ps
     - 361.8 to 373.4 ps
   * - clk_ingress at SS, skew at SS
     - 368.0 to 373.9 ps, 5.9 ps
     - 366.8 to 372.3 ps, 5.5 ps
   * - clock buffers and inverters, clk_core / clk_ingress
     - 2,303 / 147
     - 1,609 / 166
   * - hold ECO cells
     - 1
     - 3
   * - placed setup at SS with the clock budget, and after the tree before its repair
     - +4.9 ps, -73.5 ps
     - +8.7 ps, -7.9 ps
   * - cells that the repair after the tree changes, without hold buffers
     - 7,157 of 72,006 (9.9%)
     - 1,889 of 71,480 (2.6%)
   * - hold buffers, share of cell area
     - 4.31% (7,262 cells)
     - 4.02% (6,700 cells)
   * - SLVT cells
     - 5.93%
     - 7.30%
   * - power at the workload, TT
     - 351.5 mW
     - 350.6 mW
   * - static IR drop, VDD / VSS
     - 1.46% / 1.35%
     - 1.19% / 1.21%

The release 2.3 figures are those of ``runs/release_2_3.rst``. A rebuild of
commit ``c6a55b5``, the last that builds release 2.3, gave the same clock
tree lines and the same clock report on this machine.

Fresh build with make signoff
-----------------------------

``make signoff`` ran in a fresh clone of commit ``0058e77`` with an empty
build folder, outside ``/work`` so that no locked limits lay beside it, and
ended with status 0 after 117 min 51 s, during which the CI run below ran
for 32 minutes. It rebuilt the layout from the RTL, ran the whole sign-off,
the own checks, the throughput runs and the views' checks:

.. code-block:: text

    figures: bench_update_cycles=65704 synth_cells=64433 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13229 wire_length_um=8.366e+05 power_mw=350.62 period_ns=0.7092 setup_slack_ns=0.027196 hold_slack_ns=0.008001 timed_endpoints=1.066e+05 exceptions=14 excepted_endpoints=40376 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    clock_report: pass
    check_cells: pass
    scan: 8 chains passed, 0 failed
    xcheck: pass, no control output unknown once the reset has acted
    neighbour_timing: pass
    throughput: 3 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

The record check passed on all 16 items, and the lock check had nothing to
compare there. The synthesized netlist, the base and ECO DEFs, the final
netlist, the LEF, the three Liberty views and ``port_register_latency.csv``
equal r98's byte for byte. The SPEF differs only in its date line, and the
GDS has the same size and differs only in the date stamps of its headers.

CI
--

A clean clone of commit ``915a8ae`` with an empty home folder ran
``.ci/run`` beside the fresh build and passed all twelve steps in 32 min
6 s. The bench step now runs coverage and the routed check the macro and
supply checks:

.. code-block:: text

    ci: bench PASS in 448 s
    ci: throughput PASS in 416 s
    ci: finish PASS in 211 s
    ci: eco PASS in 184 s
    ci: equiv PASS in 26 s
    ci: early PASS in 186 s
    ci: routed-check PASS in 387 s
    ci: 12 passed, 0 failed

Its final DEF equals r98's byte for byte.

Release run
-----------

The release run compares the figures with ``runs/signoff.csv`` and asks
that nothing be open. It ran on commit ``9c431bd``, with ``signoff/pending``
empty, beside the locked limits, on the fresh build's folder::

    signoff run signoff/kerava_srt.toml -D build=BUILD --release --out OUT -j 8

It took 45 min 33 s:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 778 s
    PASS  drc          3 of 3 items passed, 2579 s
    PASS  mutants      2 of 2 items passed, 2719 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The skipped case and its planted fault
--------------------------------------

Commit ``612b501`` adds the bench case ``skipped``, run after ``missing``
as ``+test=missing,skipped``, and commit ``b22a242`` plants the inverted
reset of ``pending_clear`` as a fault that this run must catch, in every
whole sign-off run and in ``make bench`` (``tests/cases/README.rst``,
``tb/README.rst``). Neither changes the RTL, the constraints or the flow.

``make signoff`` ran in a fresh clone of ``b22a242`` in ``/work``, beside
the locked limits, with an empty build folder, and ended with status 0
after 127 min 52 s, during which the CI run below ran for 34 minutes:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 2582 s
    PASS  gatesim      24 of 24 items passed, 4678 s
    PASS  mutants      2 of 2 items passed, 5530 s
    PASS  faults       1 of 1 items passed, 142 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=65704 synth_cells=64433 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13229 wire_length_um=8.366e+05 power_mw=350.62 period_ns=0.7092 setup_slack_ns=0.027196 hold_slack_ns=0.008001 timed_endpoints=1.066e+05 exceptions=14 excepted_endpoints=40376 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 31 passed; not applicable: antenna, rebuilt, levels
    clock_report: pass
    check_cells: pass
    scan: 8 chains passed, 0 failed
    xcheck: pass, no control output unknown once the reset has acted
    neighbour_timing: pass
    throughput: 3 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

The figures equal r98's record, the bench's twelve runs took 76.5 s, and
the mutants and coverage are as before (28 of 30, 18 of 20, 99.3% of lines,
97.6% of branches). The lock check compared the limits here, which the
fresh build of ``0058e77`` outside ``/work`` could not, so 31 checks passed
where that run had 29.

A clean clone of ``b22a242`` with an empty home folder ran ``.ci/run`` and
passed all twelve steps in 34 min 4 s. Its bench step ran the faults check
too (``PASS  faults  1 of 1 items passed, 33 s``), and its base and final
DEFs and its synthesized netlist equal the fresh build's byte for byte.

The release run on the fresh build's folder at ``b22a242``, with
``signoff/pending`` empty, took 57 min 28 s and ended in
``SIGNOFF PASS kerava_srt: 31 passed; not applicable: antenna, rebuilt,
levels``, with the record's 16 items and the faults check passing.

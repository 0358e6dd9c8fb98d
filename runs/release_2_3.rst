Release 2.3
===========

Release 2.3 is release 2.2 with both clock trees raised to the latency of
the uplink-fabric neighbours, so that every port register lies in the
360 to 380 ps window at SS under the neighbours' 380 ps. RTL, outline, die,
pin sides and constraints are release 2.2's. The layout is r64 with its
ECO, built by commit ``20ece16`` and by every later commit, and by
``0a6ce27`` with the same DEFs byte for byte.

The chip's view of the ports
----------------------------

``scripts/neighbour_timing.tcl`` times every port group against a
neighbour register at 380 ps (``runs/neighbour_timing.rst``). On r54 five
groups missed: the timestamp and report ready inputs' setup at SS (-15.4 and
-33.5 ps) and the report and scan outputs' hold at FF (down to -15.0 ps).
The ranges of port register latency that the budgets allow meet in 339.5 to
424.9 ps on clk_core and 206.4 to 413.9 ps on clk_ingress, so the 360 to
380 ps window of the specification binds (``doc/specification.rst``, Port
registers and the neighbours). ``scripts/clock_report.tcl`` now fails any
port register outside it, and failed all 263 on r54.

The trunk delay
---------------

A chain of LVT buffers in the part of each tree that every sink shares adds
the missing latency (``doc/specification.rst``, Trunk delay). Built ahead of
the tree (r55), the chain changed the tree, which spread the clk_core port
registers over 14.3 ps instead of 7.9 ps. Added after the tree (r58 on),
it leaves the tree as the tree builder made it, and is sized on the built
tree from the estimate after the tree, with an offset and a ratio measured
on r58. The clock budget before the tree was then measured again on r59,
the gates' fit included (68.6 ps + 0.362 ps/um over 141 gates, rms 13.1 ps,
against r29's 64.3 ps + 0.431 ps/um), which changed the placement and gave a
tree with 46.5 ps of skew at SS. Its scan chain end
``u_parser.g_buffer[0].buffer_register[9]`` came 9.7 ps under the other port
registers (r60), so a port register that the tree leaves early now gets a
later leaf net or a clock buffer. r62 and r63 set the clk_core target.

On r64 the clk_core chain has two cells (``BUFx4_ASAP7_75t_L``,
``BUFx12f_ASAP7_75t_L``), the clk_ingress chain nine (seven
``BUFx4_ASAP7_75t_L``, a ``BUFx16f_ASAP7_75t_L`` and a
``BUFx12f_ASAP7_75t_L``) and one scan register a ``BUFx12f_ASAP7_75t_L``.
The flow's own lines:

.. code-block:: text

    clock tree: u_parser.g_buffer[0].buffer_register[9]$_DFF_P_/CLK from 350.5 to 372.0 ps behind u_parser_g_buffer_0_buffer_register_9_DFF_P_clock_delay9924, port registers' mean 354.9 ps
    clock tree: clk_core raised by 2 cells, 44.3 ps late for 44.5 wanted, port registers from 325.2 to 366.6 ps for the 366.8 ps target
    clock tree: clk_ingress raised by 9 cells, 224.2 ps late for 224.2 wanted, port registers from 158.0 to 367.5 ps for the 367.5 ps target

The change was reviewed against the specification and the change alone
(``doc/design_review.rst``, C1 to C10). Of its ten findings, eight were
fixed in the flow, the checks or the documents, and two are listed there
with their reasons. The fixes leave r64's cells and DEFs as they were.

A second placement
------------------

To see whether the insertion stays put, r65 built the tree on a placement
that differs from r64's by a 3 um move of the ingress box to the north, with
r64's settings. It does not stay put. The tree builder made 11 to 16 levels
instead of 8 to 12, and 3,066 buffers instead of 2,299, and its port
registers came out at 378.4 ps in the estimate, over the target before any
chain. The flow stops there (FLW 937). Run once more with that stop turned
into a warning, r65 has clk_core at 335.1 to 383.1 ps and its port registers
at 366.3 to 381.6 ps, over the cap, while clk_ingress stayed at 368.1 to
375.0 ps. The chain takes up a tree that comes out earlier, but not one
that comes out later than the window on its own.

Smaller leaf clusters (``-sink_clustering_size 24``) were tried on both
placements, r66 and r67. They gave the trial placement a low tree and r64's
placement a middle one, but the chains' offset measured on r58 put r66's
port registers over the cap (368.2 to 380.6 ps, greatest 381.5 ps), and
r67's skew at SS rose to 58.2 ps with its greatest pin at 389.9 ps. The
setting was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree levels
     - clk_core at SS (ps)
     - clk_core port registers at SS (ps)
     - skew SS / TT / FF (ps)
   * - r64
     - release
     - 8 to 12
     - 331.1 to 377.6
     - 363.9 to 377.6
     - 46.5 / 36.0 / 31.1
   * - r65
     - ingress box 3 um north
     - 11 to 16
     - 335.1 to 383.1
     - 366.3 to 381.6
     - 48.0 / 40.4 / 36.0
   * - r66
     - release, leaves of 24
     - 9 to 13
     - 336.5 to 381.5
     - 368.2 to 380.6
     - 45.0 / 35.3 / 32.1
   * - r67
     - ingress box 3 um north, leaves of 24
     - 7 to 10
     - 331.7 to 389.9
     - 362.1 to 376.7
     - 58.2 / 44.8 / 37.5

Against release 2.2
-------------------

Both columns come from each release's sign-off run with the record and
from the own scripts on the same layouts. Insertion is the clock pin's
arrival midway between early and late, in ps.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - 2.2 (r54): least to greatest, port registers, register mean
     - 2.3 (r64): least to greatest, port registers, register mean
     - skew 2.2 / 2.3
   * - clk_core, SS
     - 268.7 to 318.8, 305.1 to 313.0, 306.4
     - 331.1 to 377.6, 363.9 to 377.6, 368.1
     - 50.1 / 46.5
   * - clk_core, TT
     - 200.8 to 244.2, 226.2 to 237.9, 231.2
     - 249.5 to 285.5, 274.2 to 284.5, 278.0
     - 43.4 / 36.0
   * - clk_core, FF
     - 161.5 to 202.7, 180.4 to 196.5, 189.3
     - 203.4 to 234.5, 223.2 to 234.4, 227.2
     - 41.2 / 31.1
   * - clk_ingress, SS
     - 179.1 to 187.8, 181.2 to 187.8, 181.4
     - 368.0 to 373.9, 369.0 to 372.5, 371.3
     - 8.7 / 5.9
   * - clk_ingress, TT
     - 133.1 to 139.6, 134.9 to 139.6, 135.0
     - 272.2 to 277.9, 274.3 to 276.7, 275.5
     - 6.6 / 5.6
   * - clk_ingress, FF
     - 107.0 to 112.2, 108.7 to 112.0, 109.1
     - 217.7 to 223.0, 220.0 to 221.6, 220.8
     - 5.2 / 5.2

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r54)
     - release 2.3 (r64)
   * - macro clock lead, SS / TT / FF
     - 30.6 / 23.0 / 19.3 ps
     - 31.4 / 22.6 / 17.9 ps
   * - clock buffers and inverters, clk_core / clk_ingress (``scripts/clock_summary.tcl``)
     - 1,635 / 189
     - 2,303 / 147
   * - clock gates, clk_core / clk_ingress
     - 131 / 10
     - 131 / 10
   * - routed clock wire (``scripts/clock_wire.py``)
     - 64,024 um
     - 66,165 um
   * - clock power at the workload (sign-off)
     - 12.11 mW
     - 12.41 mW
   * - total power at the workload (sign-off)
     - 351.9 mW
     - 351.5 mW
   * - static IR drop, VDD / VSS (sign-off)
     - 1.35% / 1.13%
     - 1.46% / 1.35%
   * - placed setup at SS, ideal clocks / with the clock budget (``make placed-timing``)
     - +38.2 / +8.2 ps
     - +34.9 / +4.9 ps
   * - setup after the tree, before its repair
     - -6.2 ps
     - -73.5 ps
   * - cells that the repair after the tree changes, without hold buffers
     - 7,640 of 71,510 (10.7%)
     - 7,157 of 72,006 (9.9%)
   * - hold buffers, share of cell area: scan links / data paths
     - 4.56%: 3.70% / 0.86% (7,639 cells)
     - 4.31%: 3.86% / 0.45% (7,262 cells)
   * - SLVT share of cells
     - 11.02%
     - 5.93%
   * - cell area (sign-off)
     - 13,431.2 um2
     - 13,461.0 um2
   * - ECO cells
     - 6
     - 1
   * - port groups against neighbours at 380 ps, least setup at SS / hold at FF
     - -33.5 / -15.0 ps
     - +28.0 / +28.2 ps

The core tree has 668 more buffers than r54's, since the new budget's gate
fit changed the placement and the tree builder gave it two more levels, but
its skew fell at every corner and its clock power rose by 0.3 mW. After the
tree, before its repair, the ingress FIFO's output clock gate is 222 ps
ahead of its registers, which spread over 267 um, and its enable reads
-73.5 ps. The repair after the tree mends it, as it did the -6.2 ps of r54.
The IR drop on VDD rose by 0.11 points, at a clock leaf buffer near the
north edge. Power and IR drop take the macros' typical power and are
estimates.

Setup and hold by class, func mode, in ps, from ``scripts/path_classes.py``
on each release's run with the record. A figure in parentheses counts the
endpoints under 10 ps.

.. list-table::
   :header-rows: 1

   * - setup
     - 2.2, SS
     - 2.3, SS
     - 2.2, TT
     - 2.3, TT
     - 2.2, FF
     - 2.3, FF
   * - SRAM read to register
     - +88.3
     - +115.6
     - +303.8
     - +313.8
     - +434.1
     - +394.4
   * - register to SRAM input
     - +77.1
     - +83.4
     - +224.3
     - +280.8
     - +279.8
     - +345.7
   * - multiplier or IDFT arithmetic
     - +29.3
     - +33.5
     - +223.8
     - +234.2
     - +321.9
     - +329.1
   * - accumulate loop
     - +73.3
     - +93.0
     - +276.1
     - +286.8
     - +384.1
     - +387.0
   * - operand bus
     - +74.0
     - +73.8
     - +238.3
     - +248.5
     - +321.8
     - +344.0
   * - crossing
     - +146.7
     - +147.9
     - +335.6
     - +338.4
     - +436.0
     - +447.4
   * - port
     - +34.9
     - +30.8
     - +141.9
     - +129.5
     - +186.4
     - +183.5
   * - scan chain
     - +177.5
     - +203.0
     - +344.1
     - +368.3
     - +439.0
     - +460.7
   * - control and other
     - +45.2
     - +39.2
     - +220.0
     - +204.0
     - +308.0
     - +292.5

.. list-table::
   :header-rows: 1

   * - hold
     - 2.2, SS
     - 2.3, SS
     - 2.2, TT
     - 2.3, TT
     - 2.2, FF
     - 2.3, FF
   * - SRAM read to register
     - +243.0
     - +243.7
     - +139.6
     - +141.2
     - +77.0
     - +83.0
   * - register to SRAM input
     - +21.8
     - +42.5
     - +25.9
     - +37.2
     - +11.0
     - +11.2
   * - multiplier or IDFT arithmetic
     - +33.2
     - +44.1
     - +23.9
     - +26.7
     - +15.8
     - +10.6
   * - accumulate loop
     - +99.6
     - +102.0
     - +64.9
     - +68.8
     - +46.9
     - +46.3
   * - operand bus
     - +44.5
     - +41.0
     - +25.8
     - +24.0
     - +11.2
     - +14.2
   * - port
     - +29.9
     - +36.1
     - +28.0
     - +26.3
     - +19.9
     - +19.7
   * - scan chain
     - +23.3
     - +22.9
     - +14.6
     - +13.2
     - +8.0 (80)
     - +8.1 (36)
   * - control and other
     - +41.1
     - +45.1
     - +26.4
     - +28.0
     - +11.2
     - +14.8

Setup at SS rose by 1.5 ps to +30.8 ps, hold at FF by 0.1 ps to +8.1 ps,
and clk_core skew at SS fell by 3.6 ps to 46.5 ps, so release 2.3 keeps
every figure of release 2.2 that the targets name. The port class lost
4.1 ps of setup at SS, since its budgets count from the register mean, to
which the trimmed scan register and the raised tree belong.

Flow runs
---------

Runs r55 to r67 took release 2.2's netlist through the layout with the
trunk delay. Setup at SS and hold at FF are the ECO stage's timing of the
routed layout before its round, with the final extraction, in ps. Every run
routed with no DRC.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - clk_core at SS, port registers (ps)
     - what it decided
   * - r55
     - chains ahead of the tree (``BUFx4``, ``BUFx8``; six ``BUFx4``)
     - +33.1
     - +6.2
     - 347.5 to 361.8, all 312.6 to 366.0
     - the chain ahead of the tree changes the tree and widens the port registers' spread
   * - r56
     - r55 with ``-max_skew 15``
     - +48.7
     - +7.6
     - 390.2 to 409.7
     - a tighter skew bound adds levels: 47 ps more insertion, no less skew
   * - r57
     - port registers asked 8 ps behind the register mean
     - +34.0
     - +6.3
     - 342.3 to 360.3
     - the tree builder cannot place single registers that finely, and the spread grew to 18 ps
   * - r58
     - chains after the tree, sized by r54's offsets
     - +27.0
     - +6.9
     - 355.9 to 362.8
     - r54's tree, unchanged; gave the offsets (29.9 and 20.0 ps) and the ratio 1.07
   * - r59
     - calibrated chains
     - +28.2
     - +6.0
     - 363.8 to 371.4
     - both trees in the window; gave the clock budget and the gates' fit
   * - r60
     - the new budget
     - +29.3
     - +7.5
     - 357.0 to 370.1
     - skew 46.5 ps, but one scan end 9.7 ps early, so the trim
   * - r61
     - the trim
     - none
     - none
     - none
     - the trim buffer's name kept escape characters that the ECO's SPEF reader refused; renamed
   * - r62
     - the trim
     - +25.4
     - +8.6
     - 364.9 to 377.1, greatest pin 379.0
     - target 2 ps lower
   * - r63
     - clk_core target 363.8 ps
     - +29.5
     - +7.7
     - 360.0 to 373.8
     - target 3 ps higher
   * - r64
     - clk_core target 366.8 ps
     - +30.8
     - +7.9
     - 363.9 to 377.6
     - release 2.3
   * - r65
     - r64 on the ingress box 3 um north
     - +28.2
     - +7.9
     - 366.3 to 381.6, greatest pin 383.1
     - the tree builder's later tree cannot be taken up by a chain
   * - r66
     - r64 with leaves of 24
     - +45.6
     - +8.2
     - 368.2 to 380.6, greatest pin 381.5
     - not kept
   * - r67
     - r65 with leaves of 24
     - +24.4
     - +6.1
     - 362.1 to 376.7, greatest pin 389.9
     - not kept: skew 58.2 ps

ECO round
---------

``make eco`` found one end under the round's 8 ps aim, the scan link into
``u_track.g_ue[3].record_time_register[30]`` at +7.9 ps, and gave it a
delay cell. Sign-off's frozen check saw the added cell as a logic change
that keeps the function, with no other change.

Whole sign-off with the record
------------------------------

The run took r64's build folder on commit ``0a6ce27``, beside the locked
limits, and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml --record --out OUT -j 8

It took 41 min 58 s:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  routing      5 of 5 items passed, 1034 s
    PASS  power        4 of 4 items passed, 1522 s
    PASS  ir           2 of 2 items passed, 1746 s
    PASS  macros       23 of 23 items passed, 1824 s
    figures: bench_update_cycles=65704 synth_cells=64024 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13461 wire_length_um=8.825e+05 power_mw=351.47 period_ns=0.7092 setup_slack_ns=0.030811 hold_slack_ns=0.008087 timed_endpoints=1.0661e+05 exceptions=14 excepted_endpoints=40378 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 65,704 cycles, 63,159 um2 and 0.008087 ns. Shift mode keeps
+3,246 ps of setup at SS and +8.1 ps of hold at FF, and TT hold is
+13.2 ps. Coverage is 98.8% of lines and 96.9% of branches, and the mutants
28 of 30 and 18 of 20. The DRC deck left no judged marker, with 89,666
markers in the 14 rules that stock blocks break too. The bench's runs took
52 s together, over the command's 40 s guide, which it notes.

Own checks
----------

``make own-checks`` and ``make views`` on the same layout passed: the clock
report with the port register window, the cell and floorplan checks, the
scan shift through all eight chains, the four-state simulation, the
neighbour timing, and the views' abstract and model checks.

.. code-block:: text

    clocks: clk_core port registers 363.9 to 377.6 ps at SS over 122 pins, window 360 to 380 ps
    clocks: clk_ingress port registers 369.0 to 372.5 ps at SS over 141 pins, window 360 to 380 ps
    clock_report: pass
    cells: hold buffers on scan links 6465 (519.4 um2, 3.86%), on data paths 797 (60.9 um2, 0.45%)
    cells: 4694 of 79187 cells SLVT, 5.93% (limit 25%)
    neighbour_timing: pass
    check models: pass

CI from a clean clone
---------------------

``.ci/run`` in a clean clone of commit ``abbccd0``, with an empty home
folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, passed all twelve steps in 30 min 16 s, beside the release
run:

.. code-block:: text

    ci: bench PASS in 416 s
    ci: throughput PASS in 379 s
    ci: synth PASS in 11 s
    ci: finish PASS in 216 s
    ci: eco PASS in 188 s
    ci: equiv PASS in 23 s
    ci: early PASS in 152 s
    ci: routed-check PASS in 387 s
    ci: check-floorplan PASS in 17 s
    ci: 12 passed, 0 failed

Release run
-----------

The release run takes every check, compares the main figures with
``runs/signoff.csv`` and asks that nothing be open. It ran on commit
``abbccd0``, with the record committed and ``signoff/pending`` empty, beside
the locked limits, on a build folder of the same layout whose stamps match
that commit (the same DEFs byte for byte)::

    signoff run signoff/kerava_srt.toml --release --out OUT -j 8

It took 43 min 13 s, beside the CI run above:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  frozen       7 of 7 items passed, 372 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  drc          3 of 3 items passed, 2359 s
    PASS  mutants      2 of 2 items passed, 2582 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record's.

Release 2.2 from its own commit
-------------------------------

A clean clone of ``0fe2a26``, the last commit of release 2.2, with an empty
build folder, ran ``make eco views`` beside the fresh build below. Its final
DEF equals r54's byte for byte, so release 2.2 stays buildable from its own
commit.

Fresh build with make signoff
-----------------------------

``make signoff`` ran in a fresh clone of commit ``76aa491`` with an empty
build folder, outside ``/work`` so that no locked limits lay beside it, and
ended with status 0 after 108 min 9 s, during which the release 2.2 rebuild
above ran for its first 15 minutes. It rebuilt the layout from the RTL, ran
the whole sign-off, the own checks, the throughput runs and the views'
checks:

.. code-block:: text

    figures: bench_update_cycles=65704 synth_cells=64024 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13461 wire_length_um=8.825e+05 power_mw=351.47 period_ns=0.7092 setup_slack_ns=0.030811 hold_slack_ns=0.008087 timed_endpoints=1.0661e+05 exceptions=14 excepted_endpoints=40378 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    neighbour_timing: pass
    throughput: 2 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

The lock check had nothing to compare there, which it reports as not
applicable. Every figure equals the record's and the README's. The
synthesized netlist, the base and ECO DEFs, the final netlist, the LEF, the
three Liberty views and ``port_register_latency.csv`` equal the main
build's byte for byte. The GDS has the same size and records, and differs
only in the date stamps of its library and structure headers (the BGNLIB
record and 366 BGNSTR records). The clock report, the cell and floorplan
checks, the scan shift and the four-state simulation passed as well.

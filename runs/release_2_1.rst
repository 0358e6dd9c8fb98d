Release 2.1
===========

Release 2.1 is the design of release 2.0, with its RTL, outline, die and pin
sides, timed with SS and FF views of the SRAM macros that
``scripts/sram_views.py`` scales from the kit's own cells
(``doc/specification.rst``, SRAM timing views). Release 2.0 had timed every
corner with the kit's typical view and a 10% derate. The layout is r29 with
its ECO, built by commit ``1236770`` and by every later commit. These runs
decided it.

Release 2.0 with the corner views
---------------------------------

Run r28v timed the release 2.0 layout, unchanged, with the corner views and
the cells' 5% derate on the macros. Setup at SS missed by 74.3 ps on the
reads of the two sine tables, and register-to-SRAM setup kept only
+3.4 ps. Hold was met at every corner. ``runs/sram_views_r28.rst`` has the
classes, the paths that moved and where their time goes.

Closure
-------

Each class that failed or came near was taken cheapest fix first:

.. list-table::
   :header-rows: 1

   * - fix
     - what it did
   * - macro clock lead
     - The rule was derived again from the sign-off slack of each SRAM path
       (``doc/specification.rst``, macro clock lead). Read setup now sets its
       floor and register-to-SRAM setup bounds it from above, and the figures
       stay 20 to 40 ps at SS, at least 14 ps at TT and at least 11 ps at FF.
       The tree is still asked for 35 ps, and the lead of 31.0 ps at SS
       closes no read alone: the despreader read needed 74.3 ps more.
   * - registers at the macro pins, tiers, band and banks
     - No change. The floorplan and placement scripts are release 2.0's.
   * - threshold swaps on the read cones
     - Not enough. On r28 the gates after the macro on the two worst read
       paths were already SLVT, 10 of 10 and 9 of 10, so a swap could gain
       one gate at most.
   * - the flow's repair with the corner views
     - The flow's slow and fast library sets now hold the SS and FF views, so
       its repair saw the 347.1 ps read for the first time. It rebuilt the
       read cones and resized their drivers, and closed every SRAM class
       (table below). SLVT cells rose from 9.29% to 16.18% of the cells,
       under the 25% allowed.
   * - RTL
     - No change. The RTL freeze table is unchanged, and no review was
       needed.

Synthesis still reads the kit's typical view of each macro, now with the
cells' 5% derate of the constraints. Trial r30 gave synthesis the SS views
instead, and ran the same flow and ECO. The flow's final setup at SS was
+12.89 ps, against +13.13 ps on r29, and hold at FF +7.47 ps after one ECO
cell. Its placer put the ingress FIFO's entry flops in a column at x = 196
to 202 um, and clk_ingress reached them at 340 to 343 ps. Neither figure
gained, so release 2.1 keeps r29's synthesis.

The table follows the three paths that failed or nearly failed on r28v to
the same end points of r29, in func mode at SS, in ps. Each was timed by
``scripts/report_path.tcl`` on its run's sign-off database and SS
extraction, and its slack equals sign-off's::

    SRAM_VIEWS=$PWD/build/kerava_srt/sram_views SEQ_LIB_DIR=build/kerava_srt/eco/lib DESIGN=OUT/layout/final.odb \
      SPEF=OUT/parasitics/SS.spef SDC=constraints/func.sdc ENDS='END ...' \
      openroad -no_init -exit -threads 1 scripts/report_path.tcl

r28v was timed again on the rebuild of release 2.0 described below.


.. list-table::
   :header-rows: 1

   * - path
     - run
     - macro or launch clock
     - read or clock-to-output and logic
     - gates after the start
     - capture clock, less uncertainty, with pessimism removed
     - setup
     - slack
   * - despreader sine read into ``operand_high_digits[2][10]``
     - r28v
     - 281.9
     - 364.5 + 377.5
     - 10, all SLVT
     - 987.0
     - 37.5
     - -74.3
   * -
     - r29
     - 294.6
     - 364.5 + 279.7
     - 9, all SLVT, 5 of them from the repair
     - 1,000.2
     - 36.3
     - +25.2
   * - IDFT sine read into ``operand_high_digits[3][4]``
     - r28v
     - 297.4
     - 364.5 + 348.0
     - 10, 9 SLVT
     - 986.9
     - 28.0
     - -50.8
   * -
     - r29
     - 293.3
     - 364.5 + 295.6
     - 9, all SLVT, 3 of them from the repair
     - 1,000.9
     - 25.9
     - +21.6
   * - ``u_array.best_entry[0]`` into the write enable of profile macro 1
     - r28v
     - 327.2
     - 92.1 + 448.6
     - 13, all SLVT
     - 972.4
     - 100.4
     - +4.0
   * -
     - r29
     - 332.9
     - 100.7 + 417.2
     - 12, all SLVT
     - 971.9
     - 100.4
     - +20.7

On the despreader path the repair gained 97.8 ps in the cone. The first OR
gate behind the macro went from 79.4 to 41.2 ps, and the quadrant fold was
rebuilt in one level less. The later macro clock took 12.7 ps back, and
clock pessimism removal returned 9.4 ps. On the register-to-SRAM path the
inverter behind ``best_entry[0]``, which drove 17.9 fF with an 82 ps slew,
became an INVx3 on 6.5 fF, and the logic gained 31.4 ps. The later launch
clock and the slower clock-to-output took 14.3 ps of it back.

ECO round
---------

``make eco`` timed the routed layout of the flow on the finish stage's
OpenRCX SPEF and found no endpoint under the 6 ps goal. Four scan links
were under the round's 7 ps aim and got a delay cell each:

.. code-block:: text

   eco timing: func FF hold, worst 6.559 ps, 116 endpoints under 10 ps
   eco timing: func SS setup, worst 13.121 ps, 7463 endpoints under 200 ps
   eco hold: 116 endpoints listed, target 7 ps
   eco hold: u_array.g_operand[7].slot_data[7]$_DFF_P_/SI (scan_link, 6.613 ps at func FF) gets eco_hold19401 on eco_hold_net19187
   eco hold: u_report.g_entry[1].entry_register[30]$_DFF_P_/SI (scan_link, 6.559 ps at func FF) gets eco_hold19402 on eco_hold_net19188
   eco hold: u_store.g_group[7].stage_two_register[238]$_DFF_P_/SI (scan_link, 6.723 ps at func FF) gets eco_hold19403 on eco_hold_net19189
   eco hold: u_track.g_ue[1].rate_setting_register[22]$_DFFE_PP_/SI (scan_link, 6.644 ps at func FF) gets eco_hold19404 on eco_hold_net19190
   eco:    3 s  edits of eco_hold.tcl: 4 cells added, 8 nets changed
   final timing: slow setup worst 13.13 ps at u_array.g_lane[1].g_used.u_lane.total_power[40]$_DFF_P_/D
   final timing: fast hold worst 7.04 ps at u_report.g_entry[1].entry_register[101]$_DFF_P_/SI

The flow built the same layout twice, at commits ``1236770`` and
``b208c1f``, with equal final figures and ECO cells.

Whole sign-off with the record
------------------------------

The run took the main build folder in a checkout of commit ``b208c1f``
beside the locked limits, and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --record --out OUT -j 8

It took 44 min 16 s on a machine shared with other runs:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 321 s
    PASS  frozen       7 of 7 items passed, 332 s
    PASS  macros       23 of 23 items passed, 836 s
    PASS  power        4 of 4 items passed, 1538 s
    PASS  routing      5 of 5 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  gatesim      24 of 24 items passed, 2362 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  mutants      2 of 2 items passed, 2656 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=65699 synth_cells=62385 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13398 wire_length_um=8.6785e+05 power_mw=349.49 period_ns=0.7092 setup_slack_ns=0.013121 hold_slack_ns=0.007048 timed_endpoints=1.0234e+05 exceptions=14 excepted_endpoints=38676 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``65699 (at most 66000)``, ``63159 (at most 63160)`` and
``0.007048 (at least 0.006)``. The ``sdc`` group passed with the 5% derate
on the macros, and no note says that a macro's view is typical only. The
``[frozen]`` check found 4 cells added, none removed, resized or moved, and
8 nets rerouted. IR drop is 1.184% on VDD and 1.162% on VSS, worst at a
clock leaf buffer near the north edge, and the DRC deck left no judged
marker, with 90,067 markers in the 14 rules that stock blocks break too.
The bench's runs took 61 s together, over the command's 40 s guide, which it
notes. Power and IR drop take the macros' typical power, and every figure
through an SRAM is an estimate.

Release run
-----------

The release run takes every check, compares the main figures with
``runs/signoff.csv`` and asks that nothing be open. It ran on commit
``6a85b0c``, with ``signoff/pending`` empty, in a checkout beside the locked
limits on the same build folder::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --release --out OUT -j 8

It took 41 min 23 s, beside the CI trial, trial r30 and the start of the
fresh build below:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  frozen       7 of 7 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 867 s
    PASS  macros       23 of 23 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 2310 s
    PASS  mutants      2 of 2 items passed, 2483 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the run with the record. The commits after
``6a85b0c`` change documents, comments and ``scripts/report_path.tcl``,
which no sign-off check reads.

CI from a clean clone
---------------------

``.ci/run`` in a clean clone of commit ``2c0b374``, with an empty home
folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, passed all twelve steps in 31 min 29 s, beside the record
run, the release run and trial r30. The later commits change documents,
comments and ``scripts/report_path.tcl``, which no step of the build runs:

.. code-block:: text

    ci: check-install PASS in 1 s
    ci: model-test PASS in 30 s
    ci: sram-views-test PASS in 1 s
    ci: bench PASS in 412 s
    ci: throughput PASS in 334 s
    ci: synth PASS in 9 s
    ci: finish PASS in 205 s
    ci: eco PASS in 222 s
    ci: equiv PASS in 23 s
    ci: early PASS in 194 s
    ci: routed-check PASS in 436 s
    ci: check-floorplan PASS in 20 s
    ci: 12 passed, 0 failed

A second trial, on commit ``b4d46b4`` and alone on the machine, passed the
same twelve steps in 25 min 50 s.

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``f4380a1`` beside the
locked limits, with an empty build folder. It rebuilt synthesis, the layout
and the ECO, wrote the views, ran the whole sign-off (``-j 4``), the own
scripts, the throughput runs and the views' checks, and ended with exit
status 0 in 95 min 44 s, beside the release run and trial r31 for its first
half hour:

.. code-block:: text

    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_report: pass
    check_cells: pass
    check_floorplan: pass
    scan: pass both clocks, 2771 shift cycles
    xcheck: pass, no control output unknown once the reset has acted
    throughput: 2 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

Its base and ECO DEFs and the final netlist equal the main build's byte for
byte, and the finish stage's SPEF differs only in the date line. Its
sign-off figures equal those of the run with the record, and therefore the
status table of the README.

Own scripts
-----------

On the same layout, in the main build folder:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``
     - pass; clk_core 266.4 to 322.2 ps at SS over 18,500 flops and 47 macro pins, skew 55.7 / 42.3 / 35.3 ps, lead 31.0 / 21.9 / 17.0 ps; clk_ingress 303.5 to 312.5 ps, skew 9.0 / 10.0 / 13.0 ps
   * - ``scripts/check_cells.tcl``
     - pass; hold buffers 4.19% of cell area (7,066 cells: 3.18% on scan links, 1.01% on data paths), SLVT 16.18% (12,670 of 78,308 cells), starting utilization 62.43%
   * - ``scripts/check_floorplan.tcl``
     - pass; 78,308 placed cells, 43 macros
   * - ``make scan-sim``
     - pass; 8 chains over 19,181 flops, 2,771 shift cycles with both clocks and with each alone
   * - ``make xcheck``
     - pass; no control output unknown once the reset has acted
   * - ``make throughput``
     - 2 passed, 0 failed (one and two lanes)
   * - ``make views``
     - check views, check abstract (190 pins, 244 shapes) and check models pass at SS, TT and FF; the largest gap between model and block is 1.19 ps, the setup of m_axis_tready at SS

Against release 2.0
-------------------

Release 2.0's figures come from its own commit, ``59b360e``, rebuilt in a
build folder of its own with equal flow and ECO figures, and timed by
``signoff run --only timing``. Both columns use the views that each release
signed off with: the typical SRAM views with a 10% derate for 2.0, and the
corner views with 5% for 2.1. Each slack is the worst of its class in func
mode, in ps, from ``scripts/path_classes.py``.

A figure in parentheses counts the endpoints under 10 ps. Crossings have no
hold check.

Setup:

.. list-table::
   :header-rows: 1

   * - class
     - SS, 2.0
     - SS, 2.1
     - TT, 2.0
     - TT, 2.1
     - FF, 2.0
     - FF, 2.1
   * - SRAM read to register
     - +53.7
     - +21.6
     - +158.0
     - +243.9
     - +211.1
     - +366.5
   * - register to SRAM input
     - +53.8
     - +20.7
     - +221.4
     - +182.4
     - +305.7
     - +223.8
   * - multiplier or IDFT arithmetic
     - +40.7
     - +13.1
     - +229.0
     - +218.7
     - +328.8
     - +319.2
   * - accumulate loop
     - +80.9
     - +89.5
     - +288.3
     - +292.7
     - +396.4
     - +395.2
   * - operand bus
     - +76.2
     - +54.6
     - +241.3
     - +245.1
     - +331.2
     - +345.1
   * - crossing
     - +314.5
     - +325.3
     - +427.2
     - +444.6
     - +486.9
     - +506.6
   * - port
     - +34.6
     - +42.4
     - +142.0
     - +135.8
     - +187.3
     - +185.9
   * - scan chain
     - +116.2
     - +153.5
     - +311.0
     - +334.7
     - +396.1
     - +437.9
   * - control and other
     - +40.8
     - +30.2
     - +230.0
     - +214.2
     - +327.0
     - +295.2

Hold:

.. list-table::
   :header-rows: 1

   * - class
     - SS, 2.0
     - SS, 2.1
     - TT, 2.0
     - TT, 2.1
     - FF, 2.0
     - FF, 2.1
   * - SRAM read to register
     - +112.7
     - +241.4
     - +132.4
     - +138.6
     - +141.1
     - +79.9
   * - register to SRAM input
     - +77.4
     - +44.9
     - +37.6
     - +36.2
     - +13.6
     - +16.3
   * - multiplier or IDFT arithmetic
     - +44.6
     - +46.1
     - +28.8
     - +27.7
     - +15.6
     - +14.8
   * - accumulate loop
     - +116.4
     - +115.0
     - +75.4
     - +76.2
     - +51.7
     - +54.3
   * - operand bus
     - +38.7
     - +39.7
     - +23.1
     - +22.9
     - +13.0
     - +9.0 (1)
   * - port
     - +49.5
     - +45.6
     - +26.5
     - +36.5
     - +16.8
     - +23.7
   * - scan chain
     - +24.9
     - +28.2
     - +14.5
     - +16.9
     - +7.4 (74)
     - +7.0 (111)
   * - control and other
     - +44.5
     - +41.0
     - +24.4
     - +22.4
     - +12.1
     - +13.4

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r28)
     - release 2.1 (r29)
   * - macro clock lead, SS / TT / FF
     - 29.5 / 21.3 / 17.0 ps
     - 31.0 / 21.9 / 17.0 ps
   * - clk_core insertion at SS
     - 262.7 to 312.5 ps
     - 266.4 to 322.2 ps
   * - clk_core skew, SS / TT / FF
     - 49.9 / 39.0 / 35.2 ps
     - 55.7 / 42.3 / 35.3 ps
   * - clk_ingress insertion at SS
     - 184.9 to 192.5 ps
     - 303.5 to 312.5 ps
   * - clk_ingress skew, SS / TT / FF
     - 7.6 / 12.3 / 16.8 ps
     - 9.0 / 10.0 / 13.0 ps
   * - hold buffers, share of cell area
     - 3.83%: 2.87% scan links, 0.97% data paths (6,411 cells)
     - 4.19%: 3.18% scan links, 1.01% data paths (7,066 cells)
   * - SLVT share of cells
     - 9.29%
     - 16.18%
   * - placed cells, without taps and fill
     - 77,375
     - 78,308
   * - cell area
     - 13,226 um2
     - 13,399 um2
   * - ECO cells
     - 2
     - 4
   * - power at the workload
     - 348.6 mW
     - 349.5 mW
   * - static IR drop, VDD / VSS
     - 1.16% / 1.04%
     - 1.18% / 1.16%
   * - update cycles, workload run
     - 65,699
     - 65,699

The ingress tree
----------------

clk_ingress now reaches its registers 120 ps later than in release 2.0,
well within 380 ps and with less skew. On r29 the placer spread the
ingress FIFO's 520 entry flops over the band, from x = 41 to 199 um, where
on r28 they lay within x = 14 to 53 um beside the ingress port, and the
tree followed them: 244 buffers in 10 to 12 levels and 7,432 um of wire,
against 123 buffers in 6 to 7 levels and 2,496 um. No placement script
changed. The netlist changed with the constraints, which no longer derate
the macros by 10%, and the placer's timing weights changed with the SS
views. Nothing holds the FIFO at the port. The latency now lies nearer the 380 ps to which the neighbouring
blocks are built. Sign-off's port budgets pass, and the port register
latencies of ``doc/integration.rst`` are r29's.

Trial r31 held the ingress FIFO and the ingress port's registers in an
inclusive region of the west strip, from y = 50 to 110 um, on r29's
netlist. The FIFO's entry flops stayed within x = 36 to 53 um, and the tree
builder gave clk_ingress 241.6 to 275.4 ps. But the tree builder's own
report put clk_core's skew at 60.8 ps, placed setup at SS fell to
-230.6 ps, and the flow's final setup to +10.05 ps. The region would need
the core tree balanced again, so release 2.1 keeps r29.

Not run or open
---------------

- The SRAM views are scaled from the kit's cells, not characterized, so
  every figure through a macro is an estimate (``doc/integration.rst``
  gives the margin that each class keeps for the memories' own views).
- Power and IR drop take the macros' typical power.
- The lead rule keeps its figures. Its derivation changed, and at TT it
  protects no check of its own, since no SRAM path comes near a bound
  there.
- Synthesis times the macros with the kit's typical view (trial r30).
- The ingress FIFO has no region of its own (trial r31).

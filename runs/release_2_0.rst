Release 2.0
===========

Release 2.0 is the design at three lanes and 43 SRAM macros on the outline
that the three-lane netlist gives (``runs/floorplan_lanes3.rst``), laid out
by a flow whose estimates and final figures follow the sign-off extraction
(``runs/flow_timing.rst``). Its layout is r28 with its ECO, built by commit
``6c02bac`` and by every later commit. These runs decided it.

ECO round
---------

``make eco`` timed the routed layout of the flow on the finish stage's
OpenRCX SPEF and found no endpoint under the 6 ps goal. Two scan links were
under the round's 7 ps aim and got a delay cell each (``make eco-report``):

.. code-block:: text

   eco hold: 76 endpoints listed, target 7 ps
   eco hold: u_track.g_ue[1].record_mask_register[48]$_DFF_P_/SI (scan_link, 6.917 ps at func FF) gets eco_hold18536 on eco_hold_net18144
   eco hold: u_track.g_ue[1].record_mask_register[58]$_DFF_P_/SI (scan_link, 6.883 ps at func FF) gets eco_hold18537 on eco_hold_net18145
   eco table: 2 cells added, 0 endpoints kept for setup
   worst hold  func  FF:      6.88 ->      7.38 ps
   worst setup func  SS:     34.61 ->     34.61 ps

Sign-off's ``[frozen]`` check found 2 cells added, none removed, resized or
moved, and 4 nets rerouted. The whole stage took 221 s in the main build, since it no
longer waits for the sign-off command's extraction.

Whole sign-off with the record
------------------------------

The run took the main build folder in a checkout of commit ``6c02bac``
beside the locked limits, and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --record --out OUT -j 8

It took 40 min 56 s on a machine shared with other runs:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 260 s
    PASS  frozen       7 of 7 items passed, 318 s
    PASS  routing      5 of 5 items passed, 974 s
    PASS  power        4 of 4 items passed, 1808 s
    PASS  ir           2 of 2 items passed, 1955 s
    PASS  gatesim      24 of 24 items passed, 2216 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 2445 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=65699 synth_cells=62338 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13226 wire_length_um=8.2041e+05 power_mw=348.64 period_ns=0.7092 setup_slack_ns=0.03461 hold_slack_ns=0.007376 timed_endpoints=1.0234e+05 exceptions=14 excepted_endpoints=38676 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``65699 (at most 66000)``, ``63159 (at most 64500)`` and
``0.007376 (at least 0.006)``. IR drop is 1.159% on VDD and 1.035% on VSS,
and the DRC deck left no judged marker, with 88,969 markers in the 14 rules
that stock blocks break too. The bench's runs took 56 s together, over the
command's 40 s guide, which it notes. Power, IR drop and every figure
through an SRAM are estimates.

Release run
-----------

The release run takes every check, compares the main figures with
``runs/signoff.csv`` and asks that nothing be open. It ran on commit
``202d769``, with ``signoff/pending`` empty, in a checkout beside the locked
limits on the same build folder::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --release --out OUT -j 8

It took 41 min 55 s, beside the CI trial below:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 282 s
    PASS  frozen       7 of 7 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 760 s
    PASS  ir           2 of 2 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 2393 s
    PASS  mutants      2 of 2 items passed, 2502 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the run with the record. The commits after
``202d769`` change documents only.

CI from a clean clone
---------------------

``.ci/run`` in a clean clone of commit ``202d769``, with an empty home
folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, passed all eleven steps in 28 min 30 s, beside the release
run:

.. code-block:: text

    ci: model-test PASS in 30 s
    ci: bench PASS in 328 s
    ci: throughput PASS in 351 s
    ci: synth PASS in 13 s
    ci: finish PASS in 204 s
    ci: eco PASS in 187 s
    ci: equiv PASS in 22 s
    ci: early PASS in 166 s
    ci: routed-check PASS in 390 s
    ci: check-floorplan PASS in 17 s
    ci: 11 passed, 0 failed

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``ee9cc05`` with an empty
build folder. It rebuilt synthesis, the layout and the ECO, wrote the views,
ran the whole sign-off (``-j 4``), the own scripts, the throughput runs and
the views' checks, and ended with exit status 0 in 98 min 20 s, beside no
other run for most of it:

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

Its base and ECO DEFs equal the main build's byte for byte, and its SPEF
files differ only in the date line. Its sign-off figures equal those of the
status table in the README, which therefore holds for a fresh build.

Own scripts
-----------

On the same layout, in the main build folder:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``
     - pass; clk_core 262.7 to 312.5 ps at SS over 18,500 flops and 47 macro pins, skew 49.9 / 39.0 / 35.2 ps, lead 29.5 / 21.3 / 17.0 ps; clk_ingress 184.9 to 192.5 ps, skew 7.6 / 12.3 / 16.8 ps
   * - ``scripts/check_cells.tcl``
     - pass; 6,411 hold buffers, 3.83% of the cell area (2.87% on scan links, 0.97% on data paths), SLVT 9.29%, starting utilization 62.43%
   * - ``scripts/check_floorplan.tcl``
     - pass, on the placed and on the final layout
   * - ``make scan-sim``
     - pass on the ECO's final netlist; chains 0 to 5 of 2,643 flops, chain 6 of 2,642, chain 7 of 681, with both clocks and with each alone
   * - ``make xcheck``
     - pass
   * - ``make throughput``
     - 2 passed, 0 failed (on the RTL of commit ``0e2825e``, which builds the same lanes at one and two)
   * - ``make views``
     - pass; ``check views: pass``, ``check abstract: pass`` with 190 pins, ``check models: pass`` at every corner, worst deviation 0.72 ps (earliest clk_core insertion, SS)

Against release 1.1
-------------------

Release 1.1 was rebuilt from its own commit ``4066926`` in a worktree with
an empty build folder (``make eco``, 10 min 18 s). Its sign-off slack run
gave +15.227 ps of setup and +7.105 ps of hold, as recorded for r23, and
``scripts/check_cells.tcl`` its 9,171 hold buffers at 5.00%. The figures of
1.1 below come from that rebuild, from run r23 (``runs/release_1_1.rst``)
and from ``scripts/path_classes.py`` on the rebuild's slack run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r23, G = 4)
     - release 2.0 (r28, G = 3)
   * - cells synthesized (sign-off)
     - 67,623
     - 62,338
   * - cells placed, without taps and fill
     - 85,640
     - 77,375
   * - SRAM macros, macro clock pins
     - 44, 48
     - 43, 47
   * - die
     - 309.42 x 208.44 um, 64,496 um2
     - 306.18 x 206.28 um, 63,159 um2
   * - setup at SS: worst, and by class (arithmetic, control, port, register to SRAM, SRAM read, operand bus, accumulate)
     - +15.2; +15.2, +19.5, +24.4, +57.5, +75.7, +83.6, +84.7 ps
     - +34.6; +40.7, +40.8, +34.6, +53.8, +53.7, +76.2, +80.9 ps
   * - hold at FF: worst, and by class (scan link, port, operand bus, control, register to SRAM, arithmetic)
     - +7.1; +7.1, +8.6, +11.2, +13.1, +14.7, +14.9 ps
     - +7.4; +7.4, +16.8, +13.0, +12.1, +13.6, +15.6 ps
   * - hold endpoints under 10 ps at FF
     - 226 (225 scan links, 1 port)
     - 74 (scan links)
   * - hold at TT
     - +12.8 ps
     - +14.5 ps
   * - clk_core insertion at SS
     - 263.2 to 313.3 ps
     - 262.7 to 312.5 ps
   * - clk_core skew, SS / TT / FF
     - 50.1 / 37.1 / 32.8 ps
     - 49.9 / 39.0 / 35.2 ps
   * - macro lead, SS / TT / FF
     - 29.8 / 21.5 / 17.1 ps
     - 29.5 / 21.3 / 17.0 ps
   * - clk_ingress insertion at SS, skew SS / TT / FF
     - 165.6 to 172.7 ps; 7.1 / 7.1 / 6.6 ps
     - 184.9 to 192.5 ps; 7.6 / 12.3 / 16.8 ps
   * - hold buffers, share of cell area
     - 9,171, 5.00% (scan links 6,419, 3.50%; data paths 2,752, 1.50%)
     - 6,411, 3.83% (scan links 4,791, 2.87%; data paths 1,620, 0.97%)
   * - ECO cells
     - 10
     - 2
   * - SLVT share of cells
     - 6.86%
     - 9.29%
   * - power at the workload, of which macros
     - 355.3 mW
     - 348.6 mW, 319.4 mW
   * - static IR drop, VDD / VSS
     - 1.10% / 0.93%
     - 1.16% / 1.04%
   * - signal wire length
     - 815,951 um
     - 820,407 um
   * - update cycles, workload run
     - 49,315
     - 65,699

The three-lane array has one lane fewer, yet the core lost only 2% of its
area, because the macros set most of the outline, and the wire length
barely moved. IR drop rose by 0.06 points on VDD and 0.11 on VSS. Setup
gains most from the flow's new estimates: the lanes' arithmetic,
which limited release 1.1, now has +40.7 ps. Power and IR drop rest on the
macro powers of the requirements and on typical-only SRAM views, so both are
estimates.

Not run
-------

- No flat timing of the chip with its six copies was run, so the 6 ps hold
  goal still rests on figures from other blocks.
- The ECO ran with hold edits only. A functional patch in ``eco/`` is
  described in ``doc/integration.rst`` and was not run.
- Release 1.1 was rebuilt to its ECO layout and timed, and its views and
  whole sign-off were not run again.
- The power and IR-drop figures rest on the requirements' macro powers and
  the typical-only SRAM views, and were not checked against any other
  source.

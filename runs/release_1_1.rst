Release 1.1
===========

Release 1.1 is the layout of release 1.0 (r22) with the hold ECO of
``runs/eco_hold.rst``, built by the committed flow from commit
``ea44a42``. Later commits change the timer settings of the timing views,
the way make decides which stages to redo, documents and pictures. The
layout that they build is the same byte for byte (``runs/stage_redo.rst``,
ECO stage). These runs decided it.

Whole sign-off, r23
-------------------

The run took the build folder of ``make eco`` in a checkout of commit
``ea44a42`` beside the locked limits, and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --record --out OUT -j 8

It took 37 min 10 s:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  ir           2 of 2 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2221 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=49315 synth_cells=67623 die_area_um2=64496 core_area_um2=61182 cell_area_um2=14375 wire_length_um=8.1595e+05 power_mw=355.32 period_ns=0.7092 setup_slack_ns=0.015227 hold_slack_ns=0.007105 timed_endpoints=1.0735e+05 exceptions=14 excepted_endpoints=40676 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against r22, three of the recorded figures moved: hold from 0.002506 to
0.007105 ns, cell area from 14,374.4 to 14,375.2 um2 and wire length from
815,946 to 815,951 um. The goal on ``hold_slack_ns`` reads
``0.007105 (at least 0.006)``. Power (355.3 mW), IR drop (1.10% on VDD,
0.93% on VSS), coverage and mutants are r22's, and every figure through an
SRAM is an estimate.

Own scripts
-----------

On the same layout, in the main build folder:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``
     - pass; clk_core 263.2 to 313.3 ps at SS, skew 50.1 / 37.1 / 32.8 ps, lead 29.8 / 21.5 / 17.1 ps; clk_ingress 165.6 to 172.7 ps, skew 7.1 / 7.1 / 6.6 ps, all as in r22
   * - ``scripts/check_cells.tcl``
     - pass; 9,171 hold buffers, 5.00% of the cell area, SLVT 6.86%, starting utilization 63.12%
   * - ``scripts/check_floorplan.tcl``
     - pass
   * - ``make scan-sim``
     - pass on the ECO's final netlist; chains 0 to 5 of 2,786 flops, chain 6 of 2,784, chain 7 of 681 inverted, with both clocks and with each alone
   * - ``make xcheck``
     - pass
   * - ``make throughput``
     - 2 passed, 0 failed
   * - ``make views``
     - pass, in 8 min 33 s; ``check views: pass``, ``check abstract: pass`` with 190 pins, ``check models: pass`` at every corner, worst deviation 0.78 ps (late clock-to-output at s_axis_tready, SS)

Release run
-----------

The release run takes every check, compares the main figures with
``runs/signoff.csv`` and asks that nothing be open. It ran on commit
``f912b79``, with ``signoff/pending`` empty, in a checkout beside the locked
limits on the same build folder::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --release --out OUT -j 8

It took 36 min 15 s:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  frozen       7 of 7 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 2167 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``efec7a9`` beside the
locked limits, with an empty build folder, on a machine shared with CI for
part of the time. It ended with exit status 0 after 87 min 23 s:

.. code-block:: text

    stage finish: stamped after 21 s
    stage eco: redo, no stamp
    stage eco: stamped after 334 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_report: pass
    cells: 9171 hold buffers, 718.8 um2, 5.00% of 14375.2 um2 of cells (limit 7%)
    check_floorplan: pass
    xcheck: pass, no control output unknown once the reset has acted
    throughput: 2 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

The base and ECO DEF files equal those of the main build folder byte for
byte, and the sign-off figures, the clock report, the cell counts and the
scan chains agree with the README's status table.

CI from a clean clone
---------------------

``.ci/run`` ran in a clean clone of commit ``efec7a9`` with an empty home
folder and an empty build folder, on a machine shared with a sign-off run.
It passed all eleven steps in 27 min 26 s:

.. code-block:: text

    ci: bench PASS in 306 s
    ci: throughput PASS in 316 s
    ci: finish PASS in 139 s
    ci: eco PASS in 337 s
    ci: equiv PASS in 15 s
    ci: early PASS in 143 s
    ci: routed-check PASS in 348 s
    ci: 11 passed, 0 failed

The ECO stage adds about 6 minutes to CI, and the routed check now judges
the ECO's layout.

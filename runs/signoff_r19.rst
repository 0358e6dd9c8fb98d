Whole sign-off run on r19
=========================

Run r19 is the committed flow at commit ``f524f7a`` (four lanes, the M7 power
grid and the repaired test and data inputs). The layout was built from the
RTL in a clean build folder and then went through the whole sign-off command
in both modes at SS, TT and FF with extracted parasitics::

    make synth finish views
    signoff run signoff/kerava_srt.toml -D build=build/kerava_srt --record --out build/signoff/full -j 8

The build took 9 minutes and the sign-off 37 minutes at eight jobs. The
clock report and the cell counts of this build equal those of the earlier
r19 build, and of a CI build of the same commit from a clean clone. The
run wrote ``runs/signoff.csv``. Its lines, shortened:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed   (67832 cells, buffers and ties aside)
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed   (lines 98.6%, branches 96.8%)
    PASS  equiv        6 of 6 items passed   (compared only with scan_en = 0)
    PASS  crossings    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed (worst slew 0.2267 ns against 0.32, SS)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed   (0 shorts, 0 of 93513 nets open)
    PASS  exceptions, constrained, clocks, sdc, rtl, routing, macros, power
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.348 % (at most 2), 9.44 mV at clkbuf_7_41__f_clk_core_band10230 (70.2, 3.51)
            drop/VSS: 0.92929 % (at most 2), 6.51 mV at u_array.u_profile_0.u_ram (284.505, 108)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed   (92569 markers in 13 rules that stock blocks break too)
    PASS  mutants      2 of 2 items passed   (29 of 30 caught; control 17 of 20)
    PASS  goals        1 of 1 items passed   (bench_update_cycles 49315, at most 66000)
    SIGNOFF PASS kerava_srt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the file. A later run
compares its main figures with it.

Timing
------

Worst slack in ps, from the command's own extraction at each corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +13.9
     - +17.0
     - +139.3
     - +8.0
     - +188.0
     - +4.8
   * - shift
     - +3,210.8
     - +17.0
     - +3,769.5
     - +8.0
     - +4,072.9
     - +4.8

The clocks check passed with 20,224 clock pins in each mode. The port
registers of clk_core lie within 5.8 ps of their mean at SS (at most
35.5 ps), and the worst clock-pin slew is 26.7 ps at TT (at most 60 ps).

Own scripts
-----------

``make own-checks`` on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``
     - pass: clk_core SS 290.9 to 330.1 ps (39.2 ps skew), TT 29.8 ps, FF 26.9 ps, over 19,499 flops and 48 macro pins
   * - ``scripts/check_cells.tcl``
     - pass: 7,974 hold buffers, 4.36% of the cell area; 7.33% SLVT; starting utilization 63.14%
   * - ``scripts/check_floorplan.tcl``
     - pass: outline, macros, 188 pin sides, routing layers, 8 chains of 20,180 flops
   * - ``make scan-sim``
     - pass: 8 chains shifted clean
   * - ``make xcheck``
     - pass: no control output unknown once the reset has acted

``make views`` wrote and checked the GDS, LEF, three Liberty views, netlist,
SPEF, both SDC files and the port register latency table.

Not checked or estimated
------------------------

- Every timing, power and IR figure through an SRAM rests on the macros'
  typical-only views and is an estimate.
- The three SPEF views are one extraction, because the kit has one set of RC
  rules.
- The DRC deck ran on 131 of the die's 651 windows, as the command draws
  them.
- Four mutants survive. ``tb/README.rst`` gives the reason for each.
- The bench's twelve runs took 35.0 s together in this run (the figure
  ``rtl_simulation_s``), under the command's guide of 40 s, and 42.7 s in
  the second run below, which shared the machine with a CI build.

Second run on the final commit
------------------------------

Commit ``4d09b13`` adds the update deadline below three lanes, the
throughput runs and a ``bad_packets`` case that a cut first block must not
start its occasion (``runs/update_deadline.rst``, design review V1). The RTL
changes build only below three lanes: synthesis at four lanes gives a
netlist byte for byte equal to r19's, so the layout stands. The testbench
and the case files did change, so the whole sign-off ran again on the same
layout, without ``--record``::

    signoff run signoff/kerava_srt.toml -D build=build/kerava_srt --out build/signoff/final -j 8

.. code-block:: text

    PASS  bench        16 of 16 items passed   (the runs took 43 s in all)
    PASS  coverage     3 of 3 items passed     (lines 98.6%, branches 96.8%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (29 of 30 caught; control 17 of 20)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lies within the record's 2% of ``runs/signoff.csv``, and the
slack, IR and DRC figures are those of the first run.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``2023def`` with an empty
build folder. It rebuilt the layout from the RTL to the GDS and its views,
ran the whole sign-off at four jobs, the own scripts and the throughput
runs, and ended with exit status 0:

.. code-block:: text

    SIGNOFF PASS kerava_srt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    clock_report: pass
    check_cells: pass
    check_floorplan: pass
    scan: 8 chains passed, 0 failed
    xcheck: pass, no control output unknown once the reset has acted
    throughput: 2 passed, 0 failed

``lock`` is not applicable in that clone, because the locked limits are
compared only where their source folder lies beside the project. The
sign-off runs above, in the project's own checkout, passed it. ``record``
passed, so the rebuilt layout's figures lie within 2% of
``runs/signoff.csv``.

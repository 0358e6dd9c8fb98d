Whole sign-off run on r22
=========================

Run r22 is the committed flow at commit ``15e06b0``: four lanes, the parser
change made after the freeze, a 35 ps macro lead request and the chain ends
moved after the tree (``runs/clock_tree.rst``, ``runs/scan_chain_end.rst``).
The layout was built from the RTL in a clean build folder and went through
the whole sign-off command in both modes at SS, TT and FF with extracted
parasitics, in a checkout of that commit beside the project::

    make finish BUILD=BUILD_FOLDER
    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --record --out OUT -j 8

The build took about 5 minutes and the sign-off 34 minutes at eight jobs on
a shared machine. A second build of the same commit into ``build/`` gave a
byte-for-byte equal final DEF. The run wrote ``runs/signoff.csv``. Its
lines, shortened:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed   (67,587 cells, buffers and ties aside)
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed   (compared only with scan_en = 0)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed   (lines 98.6%, branches 96.8%)
    PASS  exceptions, constrained, clocks, sdc
    PASS  bench        16 of 16 items passed (the runs took 31.9 s in all)
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed   (355.3 mW at the workload, 325.9 mW of it in the macros)
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1047 % (at most 2), 7.73 mV at clkbuf_leaf_78_clk_core_band9853 (115.668, 204.93)
            drop/VSS: 0.92914 % (at most 2), 6.5 mV at u_array.u_profile_0.u_ram (284.473, 108)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed   (93486 markers in 13 rules that stock blocks break too)
    PASS  mutants      2 of 2 items passed   (29 of 30 caught; control 18 of 20)
    PASS  goals        2 of 2 items passed   (bench_update_cycles 49315, at most 50000; die_area_um2 64496, at most 64500)
    SIGNOFF PASS kerava_srt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the file.

Locked limits
-------------

The locked limits changed two goals: at most 50,000 update cycles at the
built four lanes, and a die of at most 64,500 um2. After they were copied
in, the short run that the change asks for failed on the die goal, because
only the placement check measures the die:

.. code-block:: text

    signoff run signoff/kerava_srt.toml --only lock,bench,goals --out OUT -j 4
    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    ERROR goals        1 of 2 items passed
            error die_area_um2: this run measured no figure die_area_um2
    SIGNOFF FAIL kerava_srt (not signed off): 2 passed; failed: goals

With the placement check added, both goals passed on the r20 layout, which
has the same outline:

.. code-block:: text

    signoff run signoff/kerava_srt.toml --only lock,bench,placement,goals --out OUT -j 4
    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_update_cycles=49315 die_area_um2=64496 core_area_um2=61182 cell_area_um2=14324

The whole run above passed both goals on r22.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r22
   * - setup at SS, func (ps)
     - +13.9
     - +15.2
   * - hold at FF (ps)
     - +4.8
     - +2.5
   * - synthesized cells
     - 67,865
     - 67,623
   * - cell area (um2)
     - 14,347
     - 14,374
   * - wire length (um)
     - 861,307
     - 815,946
   * - power at the workload (mW)
     - 356.4
     - 355.3
   * - IR drop, VDD / VSS
     - 1.35% / 0.93%
     - 1.10% / 0.93%
   * - macro lead at SS / TT / FF (ps)
     - 22.9 / 16.5 / 13.4
     - 29.8 / 21.5 / 17.1
   * - clk_core insertion at SS (ps)
     - 290.9 to 330.1
     - 263.2 to 313.3
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20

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
     - +15.2
     - +9.9
     - +115.8
     - +6.7
     - +166.0
     - +2.5
   * - shift
     - +3,150.5
     - +9.9
     - +3,732.6
     - +6.7
     - +4,060.4
     - +2.5

The worst hold is at the timestamp inputs (``timestamp[21]``). The clocks
check passed: the port registers of each clock lie within 15.5 ps of their
mean at SS, and the worst clock-pin slew is 28.7 ps. ``runs/worst_paths.rst``
lists the worst endpoints and the slack by path class.

Own scripts
-----------

``make own-checks`` on the same layout in ``build/``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``
     - pass: clk_core SS 263.2 to 313.3 ps (50.1 ps skew), TT 37.1 ps, FF 32.8 ps of skew, over 19,500 flops and 48 macro pins; macro lead 29.8 / 21.5 / 17.1 ps; clk_ingress 165.6 to 172.7 ps at SS
   * - ``scripts/check_cells.tcl``
     - pass: 9,161 hold buffers, 5.00% of the cell area; 6.87% SLVT; starting utilization 63.12%
   * - ``scripts/check_floorplan.tcl``
     - pass: outline, macros, 188 pin sides, routing layers, 8 chains of 20,181 flops
   * - ``make scan-sim``
     - pass: 8 chains shifted clean, chain 7 inverted
   * - ``make xcheck``
     - pass: no control output unknown once the reset has acted

``make throughput`` on the same RTL passed both runs (``tb/README.rst``).

Not checked or estimated
------------------------

- Every timing, power and IR figure through an SRAM rests on the macros'
  typical-only views and is an estimate.
- The three SPEF views are one extraction, because the kit has one set of RC
  rules.
- The DRC deck ran on 131 of the die's 651 windows, as the command draws
  them.
- Three mutants survive. ``tb/README.rst`` gives the reason for each.

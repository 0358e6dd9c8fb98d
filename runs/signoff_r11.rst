Whole sign-off run on r11
=========================

Run r11 took the committed RTL at four lanes through the flow to the GDS
(``make finish``) and then through the whole sign-off command in both modes
at SS, TT and FF with extracted parasitics::

    signoff run signoff/kerava_srt.toml -D build=build/backend/r11 --out build/signoff/full_r11 -j 4

The run took about an hour at four jobs. Its lines, shortened:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed   (68822 of the 164000 cells planned)
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed   (compared only with scan_en = 0)
    FAIL  crossings    2 of 4 items passed   unlisted/func, unlisted/shift
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed   (no device extracted on asap7)
    FAIL  electrical   8 of 13 items passed
            slew/func/SS: 27 pins over; worst u_despreader.u_phase_gate.u_icg/SE 0.5644 ns (at most 0.32)
            port_buffers: scan_en meets logic with no buffer
    FAIL  slack        30 of 36 items passed
            output_setup/shift/SS: -1.3863 ns, test_mode to s_axis_tready
            hold/shift/SS: -0.065093 ns, scan_en to u_array.g_operand[12].slot_data[125]/SE
    PASS  corners, routing, bench, coverage, exceptions, constrained, clocks, sdc, power, rtl, macros
    FAIL  ir           0 of 2 items passed
            drop/VDD: 9.859 % (at most 2), 69 mV at u_array.u_profile_1.u_ram
            drop/VSS: 9.5873 % (at most 2), 67.1 mV at u_array.u_profile_0.u_ram

In func mode every corner meets setup and hold: +20 ps of setup at SS and
+2.6 ps of hold at FF. The clocks check passed every item, and the project's
own clock report on the same layout and SPEF gives:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - max insertion (ps)
     - min (ps)
     - skew (ps)
     - macros against the register mean (ps)
   * - clk_core
     - SS
     - 329.3
     - 276.2
     - 53.1
     - -23.7
   * - clk_core
     - TT
     - 248.7
     - 210.4
     - 38.3
     - -16.8
   * - clk_core
     - FF
     - 203.2
     - 171.8
     - 31.4
     - -13.2
   * - clk_ingress
     - SS
     - 180.2
     - 173.5
     - 6.7
     - no macros

``scripts/check_cells.tcl`` gave 6,631 hold buffers at 3.61% of the cell
area and 6.90% SLVT cells; ``scripts/check_floorplan.tcl`` passed with the
scan chains; ``make scan-sim`` shifted all eight chains clean and
``make xcheck`` found no unknown control output.

Diagnosis and fixes
-------------------

The crossing check had no entries yet. The FIFO's Gray pointers and stop
flags were listed as synchronizers, its words as qualified data and the two
reset pins as resets; a rerun of the check on the same layout then passed
every crossing item.

The shift-mode misses all come from the test ports. The flow repaired timing
with scan_en and test_mode held at 0, so the test_mode path to
s_axis_tready (through the reset bypass) and the scan_en tree were never
repaired, and scan_en kept no port buffer. The next run holds test_mode and
the resets by case analysis in shift, as the mode defines them, buffers the
scan_en port, and repairs design rules with the test ports free.

The IR drop of about 9.9% is worst at the two small profile macros in the
east. The grid feeds the block over 28 M9 pin shapes a rail, and the macro
grids over the profile macros are sparse, so the current of the lanes around
them flows through few vias. This needs a denser M8 and M9 mesh and macro
grids over every macro, and was open after this run. ``runs/power_grid.rst``
gives the fix.

The last checks of the run:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed
    FAIL  drc          3 of 4 items passed
            rule/M6.W.2: 429 of 'Max. vertical width of M6 : 640nm' at (273.73, 151.79) and 428 more
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL kerava_srt (not signed off): 23 passed; failed: crossings, ir, drc, slack, electrical, record

The M6 width markers lie in the east region, where M6 shapes wider than
640 nm run vertically. They were not traced in this run, and
``runs/power_grid.rst`` traces them to the grid's stacked vias. ``record``
failed because ``runs/signoff.csv`` had not yet been written by a recorded
run.

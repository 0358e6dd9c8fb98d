Release 1.0
===========

Release 1.0 is the layout r22 (``runs/signoff_r22.rst``). These runs
decided it.

Release runs
------------

The release run takes every check and asks that nothing be open. It ran in
a checkout of the project beside the locked limits, on the r22 layout built
from commit ``15e06b0``::

    signoff run signoff/kerava_srt.toml -D build=BUILD_FOLDER --release --out OUT -j 8

On commit ``5a50739``, with ``signoff/pending`` empty:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_update_cycles=49315 synth_cells=67623 die_area_um2=64496 core_area_um2=61182 cell_area_um2=14374 wire_length_um=8.1595e+05 power_mw=355.32 period_ns=0.7092 setup_slack_ns=0.015227 hold_slack_ns=0.002506 timed_endpoints=1.0735e+05 exceptions=14 excepted_endpoints=40676 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then found that the timing models differ from the block at
the hold of s_axis_tvalid (``runs/view_models.rst``), and that miss was
listed in ``signoff/pending`` under the project's own key ``models``. The
release run on commit ``5c3883e``, with that row and the integration notes,
gave the same 29 passes and the same figures:

.. code-block:: text

    SIGNOFF PASS kerava_srt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command judges only its own checks, so the row for the models does not
stop its verdict. The miss stays open all the same, and the README says so.

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``5c3883e`` with an empty
build folder, beside the locked limits. It rebuilt the layout from the RTL
to the GDS and its views, ran the whole sign-off at four jobs, the own
scripts, the throughput runs and the read-back of the views. It took 93
minutes, sharing the machine with the second release run. Its final DEF is
byte for byte r22's.

.. code-block:: text

    SIGNOFF PASS kerava_srt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_report: pass
    check_cells: pass
    check_floorplan: pass
    scan: 8 chains passed, 0 failed
    xcheck: pass, no control output unknown once the reset has acted
    throughput: 2 passed, 0 failed
    check views: pass
    check abstract: pass
    FAIL: slow: hold at s_axis_tvalid (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tvalid fall: block 55.34 ps, model 63.86 ps
    check models: 3 failures
    make: *** [Makefile:312: signoff] Error 2

The figures agree with the README's status table:

.. list-table::
   :header-rows: 1

   * - figure
     - README (r22)
     - fresh clone
   * - setup at SS / hold at FF (ps)
     - +15.2 / +2.5
     - +15.2 / +2.5
   * - synthesized cells / cell area (um2)
     - 67,623 / 14,374
     - 67,623 / 14,374
   * - power at the workload (mW)
     - 355.3
     - 355.3
   * - clk_core insertion at SS (ps), skew SS / TT / FF (ps)
     - 263.2 to 313.3, 50.1 / 37.1 / 32.8
     - 263.2 to 313.3, 50.1 / 37.1 / 32.8
   * - macro lead SS / TT / FF (ps)
     - 29.8 / 21.5 / 17.1
     - 29.8 / 21.5 / 17.1
   * - hold buffers, SLVT
     - 5.00%, 6.87%
     - 5.00%, 6.87%

``make signoff`` ends with exit status 2 because the model comparison
fails, as listed in ``signoff/pending``. Everything before it passed.

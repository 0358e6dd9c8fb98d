Worst paths of the signed-off layout
====================================

These tables list what limits the final layout r22 (commit ``15e06b0``).
They come from the timing facts of its whole sign-off run
(``runs/signoff_r22.rst``), with the command's own extraction, in func mode:
setup at SS and hold at FF. ``scripts/path_classes.py`` sorted the
endpoints into classes and wrote the tables, given the run's output folder
(its ``--out``)::

    python3 scripts/path_classes.py OUT

An endpoint is classed by its worst path: a macro output as start point is
an SRAM read, a macro input as end point a register-to-SRAM path, a port at
either end a port path, an SI pin a scan link, and start and end on
different clocks a crossing. Of the rest, the lanes' accumulator registers
are the accumulate loop, the store's bus stages and the array's operand
registers and selector the operand bus, and the lanes' multiplier and power
registers, the IDFT and the despreader's products the arithmetic. Everything
else, the control and the detector among it, is control and other. Paths
through a macro rest on its typical-only view and are estimates.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_array.g_lane[2].g_used.u_lane.mult_sample_a[9]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.partial_a_re_sum[13]$_DFF_P_/D``
     - +15.2
     - multiplier or IDFT arithmetic
   * - ``u_idft.product_low[3][8]$_DFF_P_/QN``
     - ``u_idft.joined[3][33]$_DFF_P_/D``
     - +18.4
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[2].g_used.u_lane.mult_sample_a[5]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.partial_a_re_sum[7]$_DFF_P_/D``
     - +19.2
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[3].g_used.u_lane.power_sum[0]$_DFF_P_/QN``
     - ``u_array.g_lane[3].g_used.u_lane.low_total[20]$_DFF_P_/D``
     - +19.5
     - control and other
   * - ``u_array.g_lane[1].g_used.u_lane.mult_sample_b[30]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.partial_b_im_sum[17]$_DFF_P_/D``
     - +20.0
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[2].g_used.u_lane.power_sum[0]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.low_total[15]$_DFF_P_/D``
     - +20.2
     - control and other
   * - ``u_array.g_lane[2].g_used.u_lane.acc_im_carry[2]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.sum_q[15]$_DFF_P_/D``
     - +20.4
     - multiplier or IDFT arithmetic
   * - ``u_idft.product_low[3][8]$_DFF_P_/QN``
     - ``u_idft.joined[3][32]$_DFF_P_/D``
     - +20.7
     - multiplier or IDFT arithmetic
   * - ``u_detector.linear_entry[1]$_DFF_P_/QN``
     - ``u_detector.u_peak_gate.u_icg/ENA``
     - +20.8
     - control and other
   * - ``u_array.g_lane[2].g_used.u_lane.mult_booth_a[21]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.partial_a_re_sum[9]$_DFF_P_/D``
     - +20.8
     - multiplier or IDFT arithmetic

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +75.7
     - 0
     - 2,374
   * - register to SRAM input
     - +57.5
     - 0
     - 3,392
   * - multiplier or IDFT arithmetic
     - +15.2
     - 0
     - 4,391
   * - accumulate loop
     - +84.7
     - 0
     - 456
   * - operand bus
     - +83.6
     - 0
     - 4,498
   * - crossing
     - +261.8
     - 0
     - 77
   * - port
     - +24.3
     - 0
     - 323
   * - scan chain
     - +201.7
     - 0
     - 20,173
   * - control and other
     - +19.5
     - 0
     - 7,978

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``timestamp[21]``
     - ``timestamp_register[21]$_DFF_P_/D``
     - +2.5
     - port
   * - ``u_array.g_lane[0].g_used.u_lane.mult_hyp[4]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_hyp[3]$_DFF_P_/SI``
     - +5.5
     - scan chain
   * - ``u_track.g_ue[1].record_mask_register[21]$_DFF_P_/QN``
     - ``u_track.g_ue[0].record_mask_register[16]$_DFF_P_/SI``
     - +5.6
     - scan chain
   * - ``u_track.g_ue[1].record_mask_register[6]$_DFF_P_/QN``
     - ``u_track.g_ue[0].record_mask_register[6]$_DFF_P_/SI``
     - +6.0
     - scan chain
   * - ``u_track.detect_cycles[15]$_DFFE_PP_/QN``
     - ``u_report.g_entry[3].entry_register[108]$_DFF_P_/SI``
     - +6.3
     - scan chain
   * - ``u_track.g_ue[1].record_mask_register[2]$_DFF_P_/QN``
     - ``u_track.g_ue[0].record_mask_register[2]$_DFF_P_/SI``
     - +6.3
     - scan chain
   * - ``u_parser.cut_count[5]$_DFFE_PP_/QN``
     - ``u_report.g_entry[0].entry_register[11]$_DFF_P_/SI``
     - +6.7
     - scan chain
   * - ``u_array.g_operand[2].slot_data[52]$_DFF_P_/QN``
     - ``u_store.g_group[0].stage_two_register[252]$_DFF_P_/SI``
     - +6.9
     - scan chain
   * - ``u_array.best_entry[1]$_DFFE_PP_/QN``
     - ``u_array.pair_entry[1][26]$_DFFE_PP_/SI``
     - +7.0
     - scan chain
   * - ``u_track.g_ue[1].record_mask_register[0]$_DFF_P_/QN``
     - ``u_track.g_ue[0].record_mask_register[7]$_DFF_P_/SI``
     - +7.0
     - scan chain

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +140.5
     - 0
     - 2,080
   * - register to SRAM input
     - +14.7
     - 0
     - 3,392
   * - multiplier or IDFT arithmetic
     - +14.9
     - 0
     - 4,682
   * - accumulate loop
     - +53.3
     - 0
     - 456
   * - operand bus
     - +11.2
     - 0
     - 4,560
   * - port
     - +2.5
     - 2
     - 258
   * - scan chain
     - +5.5
     - 234
     - 20,173
   * - control and other
     - +13.1
     - 0
     - 7,982

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Multiplier or IDFT arithmetic (setup +15.2 ps). The lanes' Booth rows
  into the carry-save partial sums and the IDFT's product halves into the
  joined sum set the clock. Swap the cells on these cones to SLVT first,
  because only 6.9% of the cells are SLVT against the 25% allowed, and no
  RTL changes. A further compressor level before the partial register would
  move logic to the next stage, at the cost of an RTL change.
- Control and other (setup +19.5 ps). The worst are the lanes' power sum
  into the exponent and mantissa of ``low_total``, and the detector's clock
  gate enable. The same SLVT swap serves both, ahead of any RTL change.
- Port paths (setup +24.3 ps, hold +2.5 ps). The hold at the timestamp
  inputs is the block's least margin. Raise the early repair of the data
  inputs in ``flow/post_cts.tcl`` from 10 ps to 15 ps: the cells go on the
  input nets alone, and setup there has 24 ps.
- Scan links (hold +5.5 ps, 234 endpoints under 10 ps). Neighbouring flops
  on different leaf buffers make the shortest links. Give the SI pins a
  larger hold margin in the repair, which costs delay cells on links that
  shift mode times at 10 ns.
- Operand bus (hold +11.2 ps). The stage-one to stage-two registers sit side
  by side in the store's channels. A larger hold margin on these register
  pairs would add delay cells in the channels, where room is short, so leave
  them as long as the margin holds.
- Register to SRAM input (setup +57.5 ps, hold +14.7 ps). The macro clock
  lead sets both. Raise the lead toward 40 ps at SS if hold needs margin,
  which the setup allows, within the skew window
  (``doc/specification.rst``, macro clock lead).
- SRAM read to register (setup +75.7 ps, hold +140.5 ps), accumulate loop
  (setup +84.7 ps) and crossings have margin, and need nothing.

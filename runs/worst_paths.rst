Worst paths of the signed-off layout
====================================

These tables list what limits the final layout of release 2.0, r28 with its
ECO (commit ``6c02bac``). They come from the timing facts of its whole
sign-off run with ``--record`` (``runs/release_2_0.rst``), with the
command's own extraction, in func mode: setup at SS and hold at FF.
``scripts/path_classes.py`` sorted the endpoints into classes and wrote the
tables, given the run's output folder (its ``--out``)::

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
   * - ``m_axis_tready``
     - ``u_report.count[2]$_DFF_P_/D``
     - +34.6
     - port
   * - ``u_array.g_lane[1].g_used.u_lane.square_second$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.squared_row[71]$_DFF_P_/D``
     - +40.7
     - multiplier or IDFT arithmetic
   * - ``u_detector.floor_bits[2]$_DFF_P_/QN``
     - ``u_detector.noise_linear[46]$_DFF_P_/D``
     - +40.8
     - control and other
   * - ``u_idft.sum_carries[2][5]$_DFF_P_/QN``
     - ``u_idft.total[2][41]$_DFF_P_/D``
     - +42.0
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[2].g_used.u_lane.mult_sample_b[13]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.partial_b_im_sum[17]$_DFF_P_/D``
     - +42.3
     - multiplier or IDFT arithmetic
   * - ``u_idft.sum_carries[0][0]$_DFF_P_/QN``
     - ``u_idft.total[0][40]$_DFF_P_/D``
     - +42.4
     - multiplier or IDFT arithmetic
   * - ``u_idft.joined[1][0]$_DFF_P_/QN``
     - ``u_idft.term[2][33]$_DFF_P_/D``
     - +43.7
     - multiplier or IDFT arithmetic
   * - ``u_despreader.high_sum[3][0]$_DFF_P_/QN``
     - ``u_despreader.product_high[3][24]$_DFF_P_/D``
     - +43.8
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[1].g_used.u_lane.mult_sample_b[25]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.partial_b_im_sum[9]$_DFF_P_/D``
     - +43.9
     - multiplier or IDFT arithmetic
   * - ``m_axis_tready``
     - ``u_report.m_axis_tdata[62]$_DFFE_PP_/D``
     - +44.3
     - port

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +53.7
     - 0
     - 2,284
   * - register to SRAM input
     - +53.8
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +40.7
     - 0
     - 3,924
   * - accumulate loop
     - +80.9
     - 0
     - 342
   * - operand bus
     - +76.2
     - 0
     - 4,437
   * - crossing
     - +314.5
     - 0
     - 77
   * - port
     - +34.6
     - 0
     - 329
   * - scan chain
     - +116.2
     - 0
     - 19,173
   * - control and other
     - +40.8
     - 0
     - 7,768

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.g_ue[0].record_mask_register[62]$_DFF_P_/QN``
     - ``u_track.g_ue[1].record_mask_register[62]$_DFF_P_/SI``
     - +7.4
     - scan chain
   * - ``u_track.g_ue[0].record_mask_register[28]$_DFF_P_/QN``
     - ``u_track.g_ue[1].record_mask_register[28]$_DFF_P_/SI``
     - +7.5
     - scan chain
   * - ``u_track.g_ue[0].record_mask_register[55]$_DFF_P_/QN``
     - ``u_track.g_ue[1].record_mask_register[55]$_DFF_P_/SI``
     - +7.6
     - scan chain
   * - ``u_report.g_entry[1].entry_register[48]$_DFF_P_/QN``
     - ``u_report.g_entry[2].entry_register[213]$_DFF_P_/SI``
     - +7.9
     - scan chain
   * - ``u_array.update_mask[45]$_DFF_P_/QN``
     - ``u_track.g_ue[1].record_ports_register[3]$_DFF_P_/SI``
     - +8.0
     - scan chain
   * - ``u_report.g_entry[3].entry_register[134]$_DFF_P_/QN``
     - ``u_report.g_entry[2].entry_register[230]$_DFF_P_/SI``
     - +8.2
     - scan chain
   * - ``u_report.g_entry[3].entry_register[211]$_DFF_P_/QN``
     - ``u_report.g_entry[2].entry_register[163]$_DFF_P_/SI``
     - +8.3
     - scan chain
   * - ``u_report.g_entry[1].entry_register[233]$_DFF_P_/QN``
     - ``u_report.g_entry[2].entry_register[233]$_DFF_P_/SI``
     - +8.3
     - scan chain
   * - ``u_track.g_ue[0].current_ramp_register[14]$_DFF_P_/QN``
     - ``u_track.g_ue[1].current_ramp_register[14]$_DFF_P_/SI``
     - +8.4
     - scan chain
   * - ``u_detector.entry[2]$_DFF_P_/QN``
     - ``u_detector.linear_value[7]$_DFF_P_/SI``
     - +8.4
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +141.1
     - 0
     - 2,080
   * - register to SRAM input
     - +13.6
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +15.6
     - 0
     - 4,128
   * - accumulate loop
     - +51.7
     - 0
     - 342
   * - operand bus
     - +13.0
     - 0
     - 4,496
   * - port
     - +16.8
     - 0
     - 268
   * - scan chain
     - +7.4
     - 74
     - 19,173
   * - control and other
     - +12.1
     - 0
     - 7,768

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

Against release 1.1
-------------------

Release 1.1 (r23, four lanes) had its least setup in the lanes' Booth rows
(+15.2 ps) and its least hold at the timestamp inputs (+2.5 ps before the
ECO). At three lanes, with the flow's estimates taken from the extraction
rules, every class has at least +34.6 ps of setup, and the report stream's
ready input into the report counter is now the worst setup path. The scan
links hold the least hold margin (+7.4 ps, 74 endpoints under 10 ps against
226 in release 1.1), and no other class comes under 12 ps.

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Port paths (setup +34.6 ps). ``m_axis_tready`` enters with 280 ps of its
  period gone and reaches the report counter and the output data enables.
  Keep the report output flops' region narrow (``REPORT_REGION_WIDTH_UM``)
  and move the counter's flops into it before any RTL change.
- Multiplier or IDFT arithmetic (setup +40.7 ps) and control and other
  (+40.8 ps). Only 9.3% of the cells are SLVT against the 25% allowed, so a
  threshold swap on these cones comes first, and no RTL changes.
- Scan links (hold +7.4 ps). Neighbouring flops on different leaf buffers
  make the shortest links. A larger hold margin on the SI pins costs delay
  cells on links that shift mode times at 10 ns.
- Operand bus (hold +13.0 ps) and register to SRAM input (hold +13.6 ps).
  The macro clock lead sets the second. Raise the lead toward 40 ps at SS if
  hold needs margin, which the setup of +53.8 ps allows, within the skew
  window (``doc/specification.rst``, macro clock lead).
- SRAM read to register (setup +53.7 ps, hold +141.1 ps), the accumulate
  loop (setup +80.9 ps) and crossings have margin, and need nothing.

Worst paths of the signed-off layout
====================================

These tables list what limits the final layout of release 2.4, r98 with its
ECO (commit ``ebbc43a``). They come from the timing facts of its whole
sign-off run with ``--record`` (``runs/release_2_4.rst``), with the
command's own extraction and the SRAM corner views, in func mode: setup at
SS, and hold at FF, SS and TT. ``scripts/path_classes.py`` sorted the
endpoints into classes and wrote the tables, given the run's output folder
(its ``--out``)::

    python3 scripts/path_classes.py OUT --checks setup:SS hold:FF hold:SS hold:TT

An endpoint is classed by its worst path: a macro output as start point is
an SRAM read, a macro input as end point a register-to-SRAM path, a port at
either end a port path, an SI pin a scan link, and start and end on
different clocks a crossing. Of the rest, the lanes' accumulator registers
are the accumulate loop, the store's bus stages and the array's operand
registers and selector the operand bus, and the lanes' multiplier and power
registers, the IDFT and the despreader's products the arithmetic. Everything
else, the control and the detector among it, is control and other. Paths
through a macro rest on the SS and FF views that ``scripts/sram_views.py``
scales from the kit's cells, and are estimates. ``scripts/sram_paths.py``
gives the SRAM paths by interface (``runs/release_2_2.rst``).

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
     - +27.2
     - port
   * - ``u_despreader.high_sum[2][0]$_DFF_P_/QN``
     - ``u_despreader.product_high[2][24]$_DFF_P_/D``
     - +30.4
     - multiplier or IDFT arithmetic
   * - ``m_axis_tready``
     - ``u_report.m_axis_tdata[62]$_DFFE_PP_/D``
     - +31.6
     - port
   * - ``u_array.g_lane[1].g_used.u_lane.mult_sample_b[17]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.partial_b_re_sum[7]$_DFF_P_/D``
     - +32.1
     - multiplier or IDFT arithmetic
   * - ``u_despreader.high_sum[3][1]$_DFF_P_/QN``
     - ``u_despreader.product_high[3][24]$_DFF_P_/D``
     - +32.3
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[1].g_used.u_lane.mult_sample_b[17]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.partial_b_re_carry[8]$_DFF_P_/D``
     - +33.4
     - multiplier or IDFT arithmetic
   * - ``u_idft.product_high[1][0]$_DFF_P_/QN``
     - ``u_idft.joined[1][17]$_DFF_P_/D``
     - +34.3
     - multiplier or IDFT arithmetic
   * - ``u_despreader.theta[0]$_DFF_P_/QN``
     - ``u_despreader.theta[24]$_DFF_P_/D``
     - +34.8
     - control and other
   * - ``u_array.g_lane[2].g_used.u_lane.sum_q[17]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.squared_row[74]$_DFF_P_/D``
     - +35.0
     - multiplier or IDFT arithmetic
   * - ``u_idft.high_sum[1][0]$_DFF_P_/QN``
     - ``u_idft.product_high[1][24]$_DFF_P_/D``
     - +35.8
     - multiplier or IDFT arithmetic

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +128.5
     - 0
     - 2,694
   * - register to SRAM input
     - +100.2
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +30.4
     - 0
     - 4,125
   * - accumulate loop
     - +84.7
     - 0
     - 342
   * - operand bus
     - +66.2
     - 0
     - 4,434
   * - crossing
     - +171.6
     - 0
     - 77
   * - port
     - +27.2
     - 0
     - 328
   * - scan chain
     - +195.5
     - 0
     - 20,023
   * - control and other
     - +34.8
     - 0
     - 8,019

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_store.g_group[1].stage_two_register[147]$_DFF_P_/QN``
     - ``u_array.g_operand[0].slot_data[116]$_DFF_P_/SI``
     - +8.0
     - scan chain
   * - ``u_store.g_group[6].stage_two_register[241]$_DFF_P_/QN``
     - ``u_array.g_operand[14].slot_data[9]$_DFF_P_/SI``
     - +8.0
     - scan chain
   * - ``u_report.g_entry[2].entry_register[57]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[95]$_DFF_P_/SI``
     - +8.1
     - scan chain
   * - ``u_store.g_group[6].stage_two_register[233]$_DFF_P_/QN``
     - ``u_array.g_operand[14].slot_data[28]$_DFF_P_/SI``
     - +8.1
     - scan chain
   * - ``u_report.g_entry[1].entry_register[7]$_DFF_P_/QN``
     - ``u_track.g_ue[2].ramp_base_register[24]$_DFFE_PP_/SI``
     - +8.2
     - scan chain
   * - ``u_store.g_group[7].stage_two_register[150]$_DFF_P_/QN``
     - ``u_array.g_operand[15].slot_data[13]$_DFF_P_/SI``
     - +8.3
     - scan chain
   * - ``u_report.g_entry[3].entry_register[138]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[38]$_DFF_P_/SI``
     - +8.3
     - scan chain
   * - ``u_track.g_ue[2].current_time_register[7]$_DFF_P_/QN``
     - ``u_track.g_ue[1].current_time_register[7]$_DFF_P_/SI``
     - +8.3
     - scan chain
   * - ``u_report.g_entry[2].entry_register[31]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[32]$_DFF_P_/SI``
     - +8.4
     - scan chain
   * - ``u_parser.g_hold[4].address_register[7]$_DFF_P_/QN``
     - ``u_parser.g_hold[7].address_register[7]$_DFF_P_/SI``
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
     - +83.0
     - 0
     - 2,428
   * - register to SRAM input
     - +12.4
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +15.1
     - 0
     - 4,391
   * - accumulate loop
     - +45.1
     - 0
     - 342
   * - operand bus
     - +13.1
     - 0
     - 4,496
   * - port
     - +19.9
     - 0
     - 311
   * - scan chain
     - +8.0
     - 96
     - 20,023
   * - control and other
     - +13.9
     - 0
     - 7,972

Hold at SS
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_despreader.low_carry[3][0]$_DFF_P_/QN``
     - ``u_despreader.low_carry[3][1]$_DFF_P_/SI``
     - +26.3
     - scan chain
   * - ``u_despreader.low_sum[0][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[0][14]$_DFF_P_/SI``
     - +26.8
     - scan chain
   * - ``u_despreader.low_carry[1][0]$_DFF_P_/QN``
     - ``u_despreader.low_sum[1][1]$_DFF_P_/SI``
     - +27.1
     - scan chain
   * - ``u_idft.joined[0][0]$_DFF_P_/QN``
     - ``u_idft.product_low[1][4]$_DFF_P_/SI``
     - +27.3
     - scan chain
   * - ``u_idft.high_sum[2][0]$_DFF_P_/QN``
     - ``u_idft.product_low[2][9]$_DFF_P_/SI``
     - +28.3
     - scan chain
   * - ``u_array.g_lane[0].g_used.u_lane.mult_booth_a[11]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_a_im_sum[23]$_DFF_P_/SI``
     - +28.4
     - scan chain
   * - ``u_despreader.high_carry[3][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[3][1]$_DFF_P_/SI``
     - +28.6
     - scan chain
   * - ``u_despreader.delta[0]$_DFF_P_/QN``
     - ``u_despreader.delta[1]$_DFF_P_/SI``
     - +29.6
     - scan chain
   * - ``u_despreader.hand_count[8]$_DFF_P_/QN``
     - ``u_despreader.hand_count[6]$_DFF_P_/SI``
     - +29.7
     - scan chain
   * - ``u_despreader.hand_count[9]$_DFF_P_/QN``
     - ``u_idft.g_half[0].block_count[9]$_DFF_P_/D``
     - +29.7
     - multiplier or IDFT arithmetic

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +244.4
     - 0
     - 2,424
   * - register to SRAM input
     - +33.2
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +29.7
     - 0
     - 4,395
   * - accumulate loop
     - +104.0
     - 0
     - 342
   * - operand bus
     - +40.7
     - 0
     - 4,496
   * - port
     - +60.9
     - 0
     - 318
   * - scan chain
     - +26.3
     - 0
     - 20,023
   * - control and other
     - +42.5
     - 0
     - 7,965

Hold at TT
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_despreader.low_carry[1][0]$_DFF_P_/QN``
     - ``u_despreader.low_sum[1][1]$_DFF_P_/SI``
     - +15.1
     - scan chain
   * - ``u_despreader.low_carry[3][0]$_DFF_P_/QN``
     - ``u_despreader.low_carry[3][1]$_DFF_P_/SI``
     - +15.5
     - scan chain
   * - ``u_despreader.low_sum[0][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[0][14]$_DFF_P_/SI``
     - +16.6
     - scan chain
   * - ``u_despreader.high_carry[3][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[3][1]$_DFF_P_/SI``
     - +16.9
     - scan chain
   * - ``u_idft.high_sum[2][0]$_DFF_P_/QN``
     - ``u_idft.product_low[2][9]$_DFF_P_/SI``
     - +17.0
     - scan chain
   * - ``u_idft.joined[0][0]$_DFF_P_/QN``
     - ``u_idft.product_low[1][4]$_DFF_P_/SI``
     - +17.2
     - scan chain
   * - ``u_despreader.delta[0]$_DFF_P_/QN``
     - ``u_despreader.delta[1]$_DFF_P_/SI``
     - +17.5
     - scan chain
   * - ``u_array.g_lane[0].g_used.u_lane.mult_booth_a[11]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_a_im_sum[23]$_DFF_P_/SI``
     - +17.6
     - scan chain
   * - ``u_despreader.joined[0][6]$_DFF_P_/QN``
     - ``u_despreader.joined[0][4]$_DFF_P_/SI``
     - +18.0
     - scan chain
   * - ``u_array.state[0]$_DFFE_PP_/QN``
     - ``u_array.best_entry[16]$_DFFE_PP_/SI``
     - +18.0
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +142.5
     - 0
     - 2,424
   * - register to SRAM input
     - +34.4
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +25.0
     - 0
     - 4,395
   * - accumulate loop
     - +69.4
     - 0
     - 342
   * - operand bus
     - +24.0
     - 0
     - 4,496
   * - port
     - +33.6
     - 0
     - 318
   * - scan chain
     - +15.1
     - 0
     - 20,023
   * - control and other
     - +25.1
     - 0
     - 7,965

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

Against release 2.3
-------------------

Release 2.4 was synthesized again from the mended RTL and laid out with new
trunk targets, so every class moved by a few ps, in either direction. The
least setup at SS is now the report ready input (+27.2 ps, ``m_axis_tready``
to ``u_report.count[2]``), which kept +34.6 ps on r64, and the arithmetic
follows at +30.4 ps against +33.5 ps. The timestamp inputs, the least on r64
at +30.8 ps, now keep +52.7 ps. SRAM reads gain 12.9 ps and register-to-SRAM
setup 16.8 ps. Hold at FF is least on the scan links (+8.0 ps), and no other
endpoint is under 10 ps, but 96 scan links are under 10 ps against 36 on
r64. The worst slack of each class, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, r64 / r98
     - hold at FF, r64 / r98
   * - SRAM read to register
     - +115.6 / +128.5
     - +83.0 / +83.0
   * - register to SRAM input
     - +83.4 / +100.2
     - +11.2 / +12.4
   * - multiplier or IDFT arithmetic
     - +33.5 / +30.4
     - +10.6 / +15.1
   * - accumulate loop
     - +93.0 / +84.7
     - +46.3 / +45.1
   * - operand bus
     - +73.8 / +66.2
     - +14.2 / +13.1
   * - crossing
     - +147.9 / +171.6
     - no check
   * - port
     - +30.8 / +27.2
     - +19.7 / +19.9
   * - scan chain
     - +203.0 / +195.5
     - +8.1 / +8.0
   * - control and other
     - +39.2 / +34.8
     - +14.8 / +13.9

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Ports (setup +27.2 ps at SS, ``m_axis_tready`` to ``u_report.count[2]``).
  Against neighbours at 380 ps the report ready input keeps +19.1 ps, the
  least of any port group (``make neighbour-timing``). The path runs through
  seven cells of the report queue's count logic and a hold buffer of the
  flow's repair (29 ps) in front of the register, so a shorter cone from
  ``m_axis_tready`` is the fix on the block's side.
- Multiplier or IDFT arithmetic (setup +30.4 ps). 7.3% of the cells are SLVT
  against the 25% allowed, so a threshold swap on these cones comes first.
- Scan links (hold +8.0 ps). Neighbouring flops on different leaf buffers
  make the shortest links. A larger hold margin on the SI pins costs delay
  cells on links that shift mode times at 10 ns.
- Register to SRAM input, the operand bus, control and the arithmetic (hold
  +12.4 to +15.1 ps at FF). A later ECO round with a 16 ps aim would cover
  them, but for the endpoints under 40 ps of setup at SS, which the round
  leaves alone.
- SRAM reads (+128.5 ps), register to SRAM input (+100.2 ps), the accumulate
  loop (+84.7 ps), the operand bus (+66.2 ps) and crossings have margin at
  SS and need nothing.

Worst paths of the signed-off layout
====================================

These tables list what limits the final layout of release 2.3, r64 with its
ECO (commit ``20ece16``). They come from the timing facts of its whole
sign-off run with ``--record`` (``runs/release_2_3.rst``), with the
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
   * - ``timestamp[31]``
     - ``timestamp_register[31]$_DFF_P_/D``
     - +30.8
     - port
   * - ``u_array.g_lane[1].g_used.u_lane.mult_booth_b_copy[16]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.partial_b_im_sum[13]$_DFF_P_/D``
     - +33.5
     - multiplier or IDFT arithmetic
   * - ``m_axis_tready``
     - ``u_report.count[2]$_DFF_P_/D``
     - +34.6
     - port
   * - ``u_array.g_lane[0].g_used.u_lane.mult_sample_b[4]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_b_re_sum[7]$_DFF_P_/D``
     - +34.6
     - multiplier or IDFT arithmetic
   * - ``scan_in[2]``
     - ``u_despreader.table_addr[4]$_DFF_P_/SI``
     - +35.4
     - port
   * - ``u_array.g_lane[0].g_used.u_lane.mult_sample_b[8]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_b_re_sum[10]$_DFF_P_/D``
     - +36.6
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[2].g_used.u_lane.mult_sample_b[21]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.partial_b_im_sum[12]$_DFF_P_/D``
     - +36.8
     - multiplier or IDFT arithmetic
   * - ``u_despreader.high_sum[3][5]$_DFF_P_/QN``
     - ``u_despreader.product_high[3][24]$_DFF_P_/D``
     - +37.1
     - multiplier or IDFT arithmetic
   * - ``timestamp[7]``
     - ``timestamp_register[7]$_DFF_P_/D``
     - +37.3
     - port
   * - ``u_array.g_lane[1].g_used.u_lane.packed_power[1]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.u_best_gate.u_icg/ENA``
     - +39.2
     - control and other

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +115.6
     - 0
     - 2,712
   * - register to SRAM input
     - +83.4
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +33.5
     - 0
     - 4,108
   * - accumulate loop
     - +93.0
     - 0
     - 342
   * - operand bus
     - +73.8
     - 0
     - 4,432
   * - crossing
     - +147.9
     - 0
     - 77
   * - port
     - +30.8
     - 0
     - 329
   * - scan chain
     - +203.0
     - 0
     - 20,024
   * - control and other
     - +39.2
     - 0
     - 8,020

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.g_ue[2].record_time_register[24]$_DFF_P_/QN``
     - ``u_track.g_ue[3].record_time_register[24]$_DFF_P_/SI``
     - +8.1
     - scan chain
   * - ``u_track.g_ue[2].record_time_register[19]$_DFF_P_/QN``
     - ``u_track.g_ue[3].record_time_register[19]$_DFF_P_/SI``
     - +8.2
     - scan chain
   * - ``u_track.job_state[0]$_DFFE_PP_/QN``
     - ``u_track.job_state[1]$_DFFE_PP_/SI``
     - +8.5
     - scan chain
   * - ``u_track.g_ue[2].record_time_register[23]$_DFF_P_/QN``
     - ``u_track.g_ue[3].record_time_register[23]$_DFF_P_/SI``
     - +8.6
     - scan chain
   * - ``u_track.g_ue[0].rate_setting_register[1]$_DFFE_PP_/QN``
     - ``u_track.g_ue[0].rate_register[13]$_DFFE_PP_/SI``
     - +8.7
     - scan chain
   * - ``u_track.g_ue[2].record_mask_register[54]$_DFF_P_/QN``
     - ``u_track.g_ue[3].record_mask_register[54]$_DFF_P_/SI``
     - +9.2
     - scan chain
   * - ``u_ingress_port.wr_data[36]$_DFF_P_/QN``
     - ``u_ingress_port.skid_data[36]$_DFF_P_/SI``
     - +9.2
     - scan chain
   * - ``u_store.g_group[5].stage_two_register[115]$_DFF_P_/QN``
     - ``u_store.g_group[5].stage_two_register[51]$_DFF_P_/SI``
     - +9.2
     - scan chain
   * - ``u_track.g_ue[3].arrival_register[4]$_DFFE_PP_/QN``
     - ``u_track.g_ue[0].arrival_register[4]$_DFFE_PP_/SI``
     - +9.2
     - scan chain
   * - ``u_track.g_ue[2].current_time_register[2]$_DFF_P_/QN``
     - ``u_track.g_ue[1].current_time_register[2]$_DFF_P_/SI``
     - +9.3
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
     - 2,424
   * - register to SRAM input
     - +11.2
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +10.6
     - 0
     - 4,396
   * - accumulate loop
     - +46.3
     - 0
     - 342
   * - operand bus
     - +14.2
     - 0
     - 4,496
   * - port
     - +19.7
     - 0
     - 290
   * - scan chain
     - +8.1
     - 36
     - 20,024
   * - control and other
     - +14.8
     - 0
     - 7,993

Hold at SS
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.job_state[0]$_DFFE_PP_/QN``
     - ``u_track.job_state[1]$_DFFE_PP_/SI``
     - +22.9
     - scan chain
   * - ``u_parser.reg_wr_addr[6]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[7]$_DFFE_PP_/SI``
     - +25.9
     - scan chain
   * - ``u_parser.reg_wr_addr[3]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[2]$_DFFE_PP_/SI``
     - +27.2
     - scan chain
   * - ``u_idft.operand_sample[0][15]$_DFF_P_/QN``
     - ``u_idft.high_carry[0][24]$_DFF_P_/SI``
     - +28.0
     - scan chain
   * - ``u_array.g_lane[0].g_used.u_lane.mult_booth_a[11]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.partial_a_im_carry[20]$_DFF_P_/SI``
     - +28.1
     - scan chain
   * - ``u_store.write_state[1]$_DFFE_PP_/QN``
     - ``u_array.g_operand[1].slot_data[29]$_DFF_P_/SI``
     - +28.7
     - scan chain
   * - ``u_parser.reg_wr_addr[7]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[5]$_DFFE_PP_/SI``
     - +29.0
     - scan chain
   * - ``u_track.job_state[3]$_DFFE_PP_/QN``
     - ``u_track.job_state[2]$_DFFE_PP_/SI``
     - +29.7
     - scan chain
   * - ``u_array.pair_entry[1][4]$_DFFE_PP_/QN``
     - ``u_array.pair_entry[0][21]$_DFFE_PP_/SI``
     - +29.7
     - scan chain
   * - ``u_ingress_fifo.rd_binary[1]$_DFFE_PP_/QN``
     - ``u_ingress_fifo.rd_gray[2]$_DFFE_PP_/SI``
     - +30.4
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +243.7
     - 0
     - 2,424
   * - register to SRAM input
     - +42.5
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +44.1
     - 0
     - 4,396
   * - accumulate loop
     - +102.0
     - 0
     - 342
   * - operand bus
     - +41.0
     - 0
     - 4,495
   * - port
     - +36.1
     - 0
     - 313
   * - scan chain
     - +22.9
     - 0
     - 20,024
   * - control and other
     - +45.1
     - 0
     - 7,971

Hold at TT
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.job_state[0]$_DFFE_PP_/QN``
     - ``u_track.job_state[1]$_DFFE_PP_/SI``
     - +13.2
     - scan chain
   * - ``u_parser.reg_wr_addr[6]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[7]$_DFFE_PP_/SI``
     - +15.5
     - scan chain
   * - ``u_parser.reg_wr_addr[3]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[2]$_DFFE_PP_/SI``
     - +16.4
     - scan chain
   * - ``u_idft.operand_sample[0][15]$_DFF_P_/QN``
     - ``u_idft.high_carry[0][24]$_DFF_P_/SI``
     - +16.9
     - scan chain
   * - ``u_parser.reg_wr_addr[7]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[5]$_DFFE_PP_/SI``
     - +17.7
     - scan chain
   * - ``u_array.g_lane[0].g_used.u_lane.partial_b_re_sum[16]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.sum_i[4]$_DFF_P_/SI``
     - +17.9
     - scan chain
   * - ``u_store.g_group[0].stage_two_register[73]$_DFF_P_/QN``
     - ``u_array.g_operand[0].slot_data[73]$_DFF_P_/SI``
     - +18.0
     - scan chain
   * - ``u_track.job_state[3]$_DFFE_PP_/QN``
     - ``u_track.job_state[2]$_DFFE_PP_/SI``
     - +18.1
     - scan chain
   * - ``u_idft.high_sum[2][0]$_DFF_P_/QN``
     - ``u_idft.product_low[2][15]$_DFF_P_/SI``
     - +18.3
     - scan chain
   * - ``u_idft.product_high[3][0]$_DFF_P_/QN``
     - ``u_idft.product_high[3][3]$_DFF_P_/SI``
     - +18.6
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +141.2
     - 0
     - 2,424
   * - register to SRAM input
     - +37.2
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +26.7
     - 0
     - 4,396
   * - accumulate loop
     - +68.8
     - 0
     - 342
   * - operand bus
     - +24.0
     - 0
     - 4,496
   * - port
     - +26.3
     - 0
     - 300
   * - scan chain
     - +13.2
     - 0
     - 20,024
   * - control and other
     - +28.0
     - 0
     - 7,983

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

Against release 2.2
-------------------

Raising both trees moved the port paths most, since sign-off counts their
budgets from the register mean, which now includes the trunk chains and
the trimmed scan register. The least setup at SS is now a timestamp input
(+30.8 ps), against +29.3 ps in the IDFT's total on r54, and the arithmetic
follows at +33.5 ps. SRAM reads keep +115.6 ps and register-to-SRAM setup
+83.4 ps. Hold at FF is least on the scan links (+8.1 ps, 36 endpoints under
10 ps against 80), and no other endpoint is under 10 ps. The arithmetic's
hold at FF is +10.6 ps and register-to-SRAM hold +11.2 ps.
``runs/release_2_3.rst`` compares every class at SS, TT and FF.

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Ports (setup +30.8 ps at SS, ``timestamp[31]`` to its register). Against
  neighbours at 380 ps the timestamp inputs keep +28.0 ps
  (``runs/neighbour_timing.rst``). Their registers placed nearer the pins
  are the fix on the block's side.
- Multiplier or IDFT arithmetic (setup +33.5 ps). 5.9% of the cells are SLVT
  against the 25% allowed, so a threshold swap on these cones comes first.
- Scan links (hold +8.1 ps). Neighbouring flops on different leaf buffers
  make the shortest links. A larger hold margin on the SI pins costs delay
  cells on links that shift mode times at 10 ns.
- Arithmetic, register to SRAM input and the operand bus (hold +10.6 to
  +14.2 ps at FF). A later ECO round with a 12 ps aim would cover them.
- SRAM reads (+115.6 ps), register to SRAM input (+83.4 ps), the accumulate
  loop (+93.0 ps), the operand bus (+73.8 ps) and crossings have margin at
  SS and need nothing.

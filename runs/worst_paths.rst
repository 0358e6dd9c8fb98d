Worst paths of the signed-off layout
====================================

These tables list what limits the final layout of release 2.1, r29 with its
ECO (commit ``1236770``). They come from the timing facts of its whole
sign-off run with ``--record`` (``runs/release_2_1.rst``), with the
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
scales from the kit's cells, and are estimates.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_array.g_lane[1].g_used.u_lane.high_carry[0]$_DFF_P_/QN``
     - ``u_array.g_lane[1].g_used.u_lane.total_power[40]$_DFF_P_/D``
     - +13.1
     - multiplier or IDFT arithmetic
   * - ``u_array.best_entry[0]$_DFFE_PP_/QN``
     - ``u_array.u_profile_1.u_ram/we_in``
     - +20.7
     - register to SRAM input
   * - ``u_idft.u_sine.u_ram/rd_out[17]``
     - ``u_idft.operand_high_digits[3][4]$_DFF_P_/D``
     - +21.6
     - SRAM read to register
   * - ``u_idft.u_sine.u_ram/rd_out[17]``
     - ``u_idft.operand_high_digits[0][4]$_DFF_P_/D``
     - +21.6
     - SRAM read to register
   * - ``u_idft.u_sine.u_ram/rd_out[17]``
     - ``u_idft.operand_high_digits[0][7]$_DFF_P_/D``
     - +21.9
     - SRAM read to register
   * - ``u_idft.u_sine.u_ram/rd_out[17]``
     - ``u_idft.operand_high_digits[3][7]$_DFF_P_/D``
     - +22.0
     - SRAM read to register
   * - ``u_despreader.u_sine.u_ram/rd_out[0]``
     - ``u_despreader.operand_high_digits[2][10]$_DFF_P_/D``
     - +25.2
     - SRAM read to register
   * - ``u_despreader.u_sine.u_ram/rd_out[0]``
     - ``u_despreader.operand_high_digits[1][10]$_DFF_P_/D``
     - +25.2
     - SRAM read to register
   * - ``u_despreader.u_sine.u_ram/rd_out[0]``
     - ``u_despreader.operand_high_digits[3][10]$_DFF_P_/D``
     - +26.8
     - SRAM read to register
   * - ``u_despreader.high_carry[1][0]$_DFF_P_/QN``
     - ``u_despreader.product_high[1][24]$_DFF_P_/D``
     - +26.8
     - multiplier or IDFT arithmetic

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +21.6
     - 0
     - 2,682
   * - register to SRAM input
     - +20.7
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +13.1
     - 0
     - 3,686
   * - accumulate loop
     - +89.5
     - 0
     - 342
   * - operand bus
     - +54.6
     - 0
     - 4,443
   * - crossing
     - +325.3
     - 0
     - 77
   * - port
     - +42.4
     - 0
     - 329
   * - scan chain
     - +153.5
     - 0
     - 19,173
   * - control and other
     - +30.2
     - 0
     - 7,602

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.detect_peak_pw[13]$_DFFE_PP_/QN``
     - ``u_report.g_entry[1].entry_register[101]$_DFF_P_/SI``
     - +7.0
     - scan chain
   * - ``u_store.g_group[7].stage_two_register[26]$_DFF_P_/QN``
     - ``u_store.g_group[7].stage_two_register[154]$_DFF_P_/SI``
     - +7.2
     - scan chain
   * - ``u_store.g_group[1].stage_two_register[60]$_DFF_P_/QN``
     - ``u_store.g_group[1].stage_one_register[108]$_DFF_P_/SI``
     - +8.0
     - scan chain
   * - ``u_report.g_entry[3].entry_register[193]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[193]$_DFF_P_/SI``
     - +8.1
     - scan chain
   * - ``u_report.g_entry[3].entry_register[186]$_DFF_P_/QN``
     - ``u_report.g_entry[0].entry_register[163]$_DFF_P_/SI``
     - +8.5
     - scan chain
   * - ``u_report.g_entry[3].entry_register[125]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[125]$_DFF_P_/SI``
     - +8.5
     - scan chain
   * - ``u_array.g_operand[1].slot_data[3]$_DFF_P_/QN``
     - ``u_store.g_group[7].stage_two_register[206]$_DFF_P_/SI``
     - +8.6
     - scan chain
   * - ``u_parser.g_buffer[1].buffer_register[8]$_DFF_P_/QN``
     - ``u_parser.g_buffer[0].buffer_register[54]$_DFF_P_/SI``
     - +8.6
     - scan chain
   * - ``u_report.g_entry[3].entry_register[126]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[126]$_DFF_P_/SI``
     - +8.8
     - scan chain
   * - ``u_track.g_ue[2].record_mask_register[15]$_DFF_P_/QN``
     - ``u_track.g_ue[0].record_mask_register[13]$_DFF_P_/SI``
     - +8.8
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +79.9
     - 0
     - 2,184
   * - register to SRAM input
     - +16.3
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +14.8
     - 0
     - 4,150
   * - accumulate loop
     - +54.3
     - 0
     - 342
   * - operand bus
     - +9.0
     - 1
     - 4,496
   * - port
     - +23.7
     - 0
     - 267
   * - scan chain
     - +7.0
     - 111
     - 19,173
   * - control and other
     - +13.4
     - 0
     - 7,643

Hold at SS
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_track.pending_ue[1]$_DFFE_PP_/QN``
     - ``u_track.in_flight[2]$_DFFE_PP_/SI``
     - +28.2
     - scan chain
   * - ``u_ingress_fifo.u_sync_to_ingress.stage[0]$_DFF_P_/QN``
     - ``u_ingress_fifo.u_sync_to_ingress.q[2]$_DFF_P_/SI``
     - +28.2
     - scan chain
   * - ``u_store.merged_word[45]$_DFF_P_/QN``
     - ``u_store.merged_word[9]$_DFF_P_/SI``
     - +28.8
     - scan chain
   * - ``u_track.job_ue[1]$_DFFE_PP_/QN``
     - ``u_track.capture_ready[2]$_DFFE_PP_/SI``
     - +29.8
     - scan chain
   * - ``u_parser.reg_wr_addr[4]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[0]$_DFFE_PP_/SI``
     - +30.1
     - scan chain
   * - ``u_store.merged_word[49]$_DFF_P_/QN``
     - ``u_store.merged_word[38]$_DFF_P_/SI``
     - +30.4
     - scan chain
   * - ``u_store.merged_word[36]$_DFF_P_/QN``
     - ``u_store.merged_word[35]$_DFF_P_/SI``
     - +30.6
     - scan chain
   * - ``u_store.merged_word[12]$_DFF_P_/QN``
     - ``u_array.g_operand[9].slot_data[121]$_DFF_P_/SI``
     - +30.8
     - scan chain
   * - ``u_store.merged_word[63]$_DFF_P_/QN``
     - ``u_array.g_operand[11].slot_data[17]$_DFF_P_/SI``
     - +31.0
     - scan chain
   * - ``u_parser.reg_wr_addr[2]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[3]$_DFFE_PP_/SI``
     - +31.0
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +241.4
     - 0
     - 2,080
   * - register to SRAM input
     - +44.9
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +46.1
     - 0
     - 4,254
   * - accumulate loop
     - +115.0
     - 0
     - 342
   * - operand bus
     - +39.7
     - 0
     - 4,495
   * - port
     - +45.6
     - 0
     - 280
   * - scan chain
     - +28.2
     - 0
     - 19,173
   * - control and other
     - +41.0
     - 0
     - 7,631

Hold at TT
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_store.merged_word[45]$_DFF_P_/QN``
     - ``u_store.merged_word[9]$_DFF_P_/SI``
     - +16.9
     - scan chain
   * - ``u_ingress_fifo.u_sync_to_ingress.stage[0]$_DFF_P_/QN``
     - ``u_ingress_fifo.u_sync_to_ingress.q[2]$_DFF_P_/SI``
     - +17.2
     - scan chain
   * - ``u_track.pending_ue[1]$_DFFE_PP_/QN``
     - ``u_track.in_flight[2]$_DFFE_PP_/SI``
     - +17.6
     - scan chain
   * - ``u_store.merged_word[49]$_DFF_P_/QN``
     - ``u_store.merged_word[38]$_DFF_P_/SI``
     - +18.1
     - scan chain
   * - ``u_store.merged_word[36]$_DFF_P_/QN``
     - ``u_store.merged_word[35]$_DFF_P_/SI``
     - +18.1
     - scan chain
   * - ``u_track.job_ue[1]$_DFFE_PP_/QN``
     - ``u_track.capture_ready[2]$_DFFE_PP_/SI``
     - +18.4
     - scan chain
   * - ``u_parser.reg_wr_addr[4]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[0]$_DFFE_PP_/SI``
     - +18.6
     - scan chain
   * - ``u_despreader.operand_sample[1][0]$_DFF_P_/QN``
     - ``u_store.g_group[7].stage_two_register[70]$_DFF_P_/SI``
     - +18.9
     - scan chain
   * - ``u_track.detect_peak_pw[13]$_DFFE_PP_/QN``
     - ``u_report.g_entry[1].entry_register[101]$_DFF_P_/SI``
     - +18.9
     - scan chain
   * - ``u_parser.reg_wr_addr[2]$_DFFE_PP_/QN``
     - ``u_parser.reg_wr_addr[3]$_DFFE_PP_/SI``
     - +19.2
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +138.6
     - 0
     - 2,080
   * - register to SRAM input
     - +36.2
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +27.7
     - 0
     - 4,254
   * - accumulate loop
     - +76.2
     - 0
     - 342
   * - operand bus
     - +22.9
     - 0
     - 4,496
   * - port
     - +36.5
     - 0
     - 278
   * - scan chain
     - +16.9
     - 0
     - 19,173
   * - control and other
     - +22.4
     - 0
     - 7,632

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

Against release 2.0
-------------------

Release 2.0 (r28) gave every class at least +34.6 ps of setup at SS, on the
kit's typical SRAM views with a 10% derate. Timed with the corner views, the
same layout missed by 74.3 ps on the sine tables' reads
(``runs/sram_views_r28.rst``). On r29 the flow's repair, which now reads the
SS views, closed the reads at +21.6 ps and register-to-SRAM setup at
+20.7 ps, and the least setup is now in lane 1's power sum (+13.1 ps). The
repair stops once its own estimate meets the clock, so the classes that did
not bind before kept less margin than on r28. Hold at FF is least on the
scan links (+7.0 ps, 111 endpoints under 10 ps against 74), and one operand
bus endpoint (+9.0 ps) is the only other one under 10 ps.
``runs/release_2_1.rst`` compares every class at SS, TT and FF.

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Multiplier or IDFT arithmetic (setup +13.1 ps). The worst path runs from
  lane 1's carry register into its power sum. 16.2% of the cells are SLVT
  against the 25% allowed, so a threshold swap on this cone comes first.
- SRAM read to register (setup +21.6 ps) and register to SRAM input (setup
  +20.7 ps). These are the margins left for the memories' own views
  (``doc/integration.rst``). The lead moves time from one to the other
  within its rule, 20 to 40 ps at SS (31.0 ps now). Beyond that, place the
  capture registers of the two sine tables at their pins before any RTL
  change.
- Scan links (hold +7.0 ps). Neighbouring flops on different leaf buffers
  make the shortest links. A larger hold margin on the SI pins costs delay
  cells on links that shift mode times at 10 ns.
- Operand bus (hold +9.0 ps at FF) and register to SRAM input (hold +16.3 ps
  at FF). A later ECO round with a 10 ps aim on data paths would cover the
  first.
- Control and other (setup +30.2 ps), ports (+42.4 ps), the operand bus
  (+54.6 ps), the accumulate loop (+89.5 ps) and crossings have margin, and
  need nothing.

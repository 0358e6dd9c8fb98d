Worst paths of the signed-off layout
====================================

These tables list what limits the final layout of release 2.2, r54 with its
ECO (commit ``1fb8ddb``). They come from the timing facts of its whole
sign-off run with ``--record`` (``runs/release_2_2.rst``), with the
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
   * - ``u_idft.sum_carries[0][17]$_DFF_P_/QN``
     - ``u_idft.total[0][41]$_DFF_P_/D``
     - +29.3
     - multiplier or IDFT arithmetic
   * - ``u_array.g_lane[0].g_used.u_lane.acc_re_carry[4]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.sum_i[20]$_DFF_P_/D``
     - +34.1
     - multiplier or IDFT arithmetic
   * - ``m_axis_tready``
     - ``u_report.count[2]$_DFF_P_/D``
     - +34.9
     - port
   * - ``u_array.g_lane[2].g_used.u_lane.acc_im_carry[3]$_DFF_P_/QN``
     - ``u_array.g_lane[2].g_used.u_lane.sum_q[20]$_DFF_P_/D``
     - +36.6
     - multiplier or IDFT arithmetic
   * - ``m_axis_tready``
     - ``u_report.count[1]$_DFF_P_/D``
     - +42.4
     - port
   * - ``u_array.g_lane[0].g_used.u_lane.packed_power[1]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.u_best_gate.u_icg/ENA``
     - +45.2
     - control and other
   * - ``u_idft.sum_carries[2][9]$_DFF_P_/QN``
     - ``u_idft.total[2][41]$_DFF_P_/D``
     - +45.8
     - multiplier or IDFT arithmetic
   * - ``u_detector.linear_value[1]$_DFF_P_/QN``
     - ``u_detector.u_first_gate.u_icg/ENA``
     - +47.2
     - control and other
   * - ``u_detector.linear_entry[0]$_DFF_P_/QN``
     - ``u_detector.u_peak_gate.u_icg/ENA``
     - +47.7
     - control and other
   * - ``u_detector.floor_carries[1]$_DFF_P_/QN``
     - ``u_detector.noise_linear[46]$_DFF_P_/D``
     - +47.7
     - control and other

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +88.3
     - 0
     - 2,712
   * - register to SRAM input
     - +77.1
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +29.3
     - 0
     - 4,108
   * - accumulate loop
     - +73.3
     - 0
     - 342
   * - operand bus
     - +74.0
     - 0
     - 4,435
   * - crossing
     - +146.7
     - 0
     - 77
   * - port
     - +34.9
     - 0
     - 324
   * - scan chain
     - +177.5
     - 0
     - 20,024
   * - control and other
     - +45.2
     - 0
     - 8,022

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_report.g_entry[0].entry_register[230]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[230]$_DFF_P_/SI``
     - +8.0
     - scan chain
   * - ``u_report.g_entry[2].entry_register[127]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[84]$_DFF_P_/SI``
     - +8.4
     - scan chain
   * - ``u_track.g_ue[3].base_occasion_register[11]$_DFFE_PP_/QN``
     - ``u_track.g_ue[0].track_occasion_register[7]$_DFFE_PP_/SI``
     - +8.4
     - scan chain
   * - ``u_report.g_entry[2].entry_register[18]$_DFF_P_/QN``
     - ``u_report.g_entry[3].entry_register[149]$_DFF_P_/SI``
     - +8.5
     - scan chain
   * - ``u_array.pair_entry[1][3]$_DFFE_PP_/QN``
     - ``u_idft.done_ue[1]$_DFF_P_/SI``
     - +8.5
     - scan chain
   * - ``u_report.g_entry[3].entry_register[134]$_DFF_P_/QN``
     - ``u_report.g_entry[1].entry_register[134]$_DFF_P_/SI``
     - +8.6
     - scan chain
   * - ``u_track.g_ue[3].current_time_register[12]$_DFF_P_/QN``
     - ``u_track.g_ue[0].current_time_register[4]$_DFF_P_/SI``
     - +8.6
     - scan chain
   * - ``u_report.g_entry[2].entry_register[177]$_DFF_P_/QN``
     - ``u_report.m_axis_tdata[34]$_DFFE_PP_/SI``
     - +8.7
     - scan chain
   * - ``u_detector.peak_entry[23]$_DFF_P_/QN``
     - ``u_detector.det_peak_pw[17]$_DFFE_PP_/SI``
     - +8.7
     - scan chain
   * - ``u_detector.peak_w[3]$_DFF_P_/QN``
     - ``u_detector.det_fp_pw[18]$_DFFE_PP_/SI``
     - +8.7
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +77.0
     - 0
     - 2,520
   * - register to SRAM input
     - +11.0
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +15.8
     - 0
     - 4,300
   * - accumulate loop
     - +46.9
     - 0
     - 342
   * - operand bus
     - +11.2
     - 0
     - 4,496
   * - port
     - +19.9
     - 0
     - 298
   * - scan chain
     - +8.0
     - 80
     - 20,024
   * - control and other
     - +11.2
     - 0
     - 7,985

Hold at SS
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[0]``
     - +21.8
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[8]``
     - +22.3
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[4]``
     - +22.4
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[2]``
     - +22.4
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[5]``
     - +22.9
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[3]``
     - +22.9
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[6]``
     - +22.9
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[1]``
     - +22.9
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[7]``
     - +23.0
     - register to SRAM input
   * - ``u_idft.rebuf_mask_low$_DFF_P_/QN``
     - ``u_idft.g_rebuf[2].u_rebuf.u_ram/wmask_in[9]``
     - +23.1
     - register to SRAM input

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +243.0
     - 0
     - 2,424
   * - register to SRAM input
     - +21.8
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +33.2
     - 0
     - 4,396
   * - accumulate loop
     - +99.6
     - 0
     - 342
   * - operand bus
     - +44.5
     - 0
     - 4,495
   * - port
     - +29.9
     - 0
     - 309
   * - scan chain
     - +23.3
     - 0
     - 20,024
   * - control and other
     - +41.1
     - 0
     - 7,975

Hold at TT
----------

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
     - class
   * - ``u_idft.joined[3][1]$_DFF_P_/QN``
     - ``u_idft.joined[3][7]$_DFF_P_/SI``
     - +14.6
     - scan chain
   * - ``u_array.pair_entry[1][3]$_DFFE_PP_/QN``
     - ``u_idft.done_ue[1]$_DFF_P_/SI``
     - +15.0
     - scan chain
   * - ``u_idft.high_sum[3][0]$_DFF_P_/QN``
     - ``u_idft.high_sum[3][13]$_DFF_P_/SI``
     - +15.4
     - scan chain
   * - ``u_idft.high_sum[3][1]$_DFF_P_/QN``
     - ``u_idft.high_carry[3][1]$_DFF_P_/SI``
     - +15.7
     - scan chain
   * - ``u_idft.joined[0][0]$_DFF_P_/QN``
     - ``u_idft.product_low[0][1]$_DFF_P_/SI``
     - +15.8
     - scan chain
   * - ``u_array.index_even[1]$_DFF_P_/QN``
     - ``u_array.index_odd[0]$_DFF_P_/SI``
     - +16.0
     - scan chain
   * - ``u_despreader.low_sum[0][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[0][2]$_DFF_P_/SI``
     - +16.1
     - scan chain
   * - ``u_despreader.high_sum[1][0]$_DFF_P_/QN``
     - ``u_despreader.high_carry[1][1]$_DFF_P_/SI``
     - +16.4
     - scan chain
   * - ``u_array.pair_entry[1][1]$_DFFE_PP_/QN``
     - ``u_array.pair_entry[1][2]$_DFFE_PP_/SI``
     - +16.5
     - scan chain
   * - ``u_array.g_lane[0].g_used.u_lane.partial_b_re_sum[12]$_DFF_P_/QN``
     - ``u_array.g_lane[0].g_used.u_lane.mult_booth_b[12]$_DFF_P_/SI``
     - +16.9
     - scan chain

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - under 10 ps
     - endpoints
   * - SRAM read to register
     - +139.6
     - 0
     - 2,424
   * - register to SRAM input
     - +25.9
     - 0
     - 3,319
   * - multiplier or IDFT arithmetic
     - +23.9
     - 0
     - 4,396
   * - accumulate loop
     - +64.9
     - 0
     - 342
   * - operand bus
     - +25.8
     - 0
     - 4,495
   * - port
     - +28.0
     - 0
     - 298
   * - scan chain
     - +14.6
     - 0
     - 20,024
   * - control and other
     - +26.4
     - 0
     - 7,986

Crossings have no hold check: the constraints bound the paths between the
clocks by a maximum delay of one period and take them out of hold, because
the clocks are asynchronous.

Against release 2.1
-------------------

On r29, release 2.1, the SRAM reads kept +21.6 ps and register-to-SRAM
setup +20.7 ps at SS, in the logic between the sine tables' outputs and
their registers and ahead of the profiles' write enable. With a register at
every SRAM pin whose latency is free they keep +88.3 ps, on the phasor bank
read whose fixed latency keeps its half-select, and +77.1 ps. The least
setup is now in the IDFT's total (+29.3 ps), against +13.1 ps in lane 1's
power sum, because the repair after the tree now works to a 15 ps margin.
Hold at FF is least on the scan links (+8.0 ps, 80 endpoints under 10 ps
against 111), and no other endpoint is under 10 ps. Register-to-SRAM hold
at FF fell from +16.3 to +11.0 ps, because the pin registers reach their
pins through wire and hold buffers alone. ``runs/release_2_2.rst`` compares
every class at SS, TT and FF.

What to change first
--------------------

If a class needed margin, these are the first changes, cheapest first:

- Multiplier or IDFT arithmetic (setup +29.3 ps). The worst path runs from
  the IDFT's carry-save sum into its total. 11.0% of the cells are SLVT
  against the 25% allowed, so a threshold swap on this cone comes first.
- SRAM read to register (setup +88.3 ps). The phasor bank read keeps its
  half-select, because the requirements fix its latency. Its margin is the
  smallest left for the memories' own views (``doc/integration.rst``).
- Scan links (hold +8.0 ps). Neighbouring flops on different leaf buffers
  make the shortest links. A larger hold margin on the SI pins costs delay
  cells on links that shift mode times at 10 ns.
- Register to SRAM input (hold +11.0 ps at FF), the operand bus and control
  (+11.2 ps). A later ECO round with a 12 ps aim on these would cover them.
  The macro clock lead adds to the first, within its rule of 20 to 40 ps at
  SS (30.6 ps now).
- Ports (setup +34.9 ps), the operand bus (+74.0 ps), register to SRAM
  input (+77.1 ps), the accumulate loop (+73.3 ps) and crossings have
  margin, and need nothing.

// Kerava-SRT top level

module kerava_srt #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] timestamp,

  input  logic        clk_ingress,
  input  logic        rst_ingress_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // The scan ports reach the flops only when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic        rst_core;
  logic        rst_ingress;

  // Ingress port to FIFO
  logic        wr_stop;
  logic        wr_valid;
  logic [64:0] wr_data;
  logic        wr_ready;

  // FIFO to parser
  logic        ing_valid;
  logic [63:0] ing_data;
  logic        ing_last;
  logic        ing_pop;
  logic        ing_stop;

  // Parser to despreader
  logic        blk_start;
  logic [1:0]  blk_ue;
  logic [1:0]  blk_port;
  logic [3:0]  blk_slot;
  logic [9:0]  blk_count;
  logic [24:0] blk_ramp;
  logic [24:0] blk_zc;
  logic        blk_stale;
  logic        re_valid;
  logic [31:0] re_data;
  logic        re_ready;
  logic        blk_end;
  logic        blk_abort;
  logic        desp_ready_block;
  logic        front_idle;

  // Table writes and phasor builds
  logic        itbl_wr_en;
  logic [7:0]  itbl_wr_addr;
  logic [31:0] itbl_wr_data;
  logic        dtbl_wr_en;
  logic [7:0]  dtbl_wr_addr;
  logic [31:0] dtbl_wr_data;
  logic        build_start;
  logic        build_busy;
  logic        pb_rd_en;
  logic [7:0]  pb_rd_addr;
  logic [31:0] pb_rd_data;

  // Despreader to IDFT
  logic        rebuf_wr_en;
  logic [1:0]  rebuf_wr_buffer;
  logic [6:0]  rebuf_wr_word;
  logic        rebuf_wr_high;
  logic [31:0] rebuf_wr_data;
  logic [1:0]  half_busy;
  logic        hand_valid;
  logic        hand_half;
  logic [1:0]  hand_ue;
  logic [1:0]  hand_port;
  logic [3:0]  hand_slot;
  logic [9:0]  hand_count;
  logic        hand_stale;

  // IDFT to store
  logic        st_wr_valid;
  logic [1:0]  st_wr_ue;
  logic [1:0]  st_wr_port;
  logic [3:0]  st_wr_slot;
  logic [5:0]  st_wr_w;
  logic [31:0] st_wr_data;
  logic        st_wr_ready;
  logic        blk_done;
  logic [1:0]  done_ue;
  logic [1:0]  done_port;
  logic [3:0]  done_slot;
  logic        done_stale;

  // Store to array
  logic [3:0]    ue_hold;
  logic          ld_valid;
  logic [1:0]    ld_ue;
  logic [5:0]    ld_w;
  logic          bus_valid;
  logic [2047:0] bus_data;

  // Parser to track controller
  logic [3:0]  ue_enable;
  logic        cls_req;
  logic [1:0]  cls_ue;
  logic [1:0]  cls_port;
  logic [15:0] cls_occ;
  logic        cls_ack;
  logic        cls_late;
  logic        cls_new;
  logic        cls_stale;
  logic [24:0] cls_ramp;
  logic [24:0] cls_zc;
  logic        cls_cancel;
  logic [31:0] occ_time;
  logic        cfg_close;
  logic        track_idle;
  logic        reg_wr_en;
  logic [7:0]  reg_wr_addr;
  logic [24:0] reg_wr_data;
  logic [15:0] cut_count;
  logic [15:0] dropped_count;

  // Settings
  logic [3:0]  cfg_idft_shift;
  logic [3:0]  cfg_fp_shift;
  logic [3:0]  cfg_det_shift;

  // Array, builder and detector
  logic             banks_ready;
  logic             pass_build_start;
  logic [1:0]       pass_build_pass;
  logic             pass_build_done;
  logic [LANES-1:0] bank_wr_en;
  logic [6:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;
  logic             scan_start;
  logic [17:0]      scan_cycles;
  logic             scan_busy;
  logic             profile_rd_en;
  logic [5:0]       profile_rd_addr;
  logic [27:0]      profile_rd_data;

  // Track controller to array and detector
  logic        upd_start;
  logic [1:0]  upd_ue;
  logic [3:0]  upd_newest;
  logic [63:0] upd_mask;
  logic        array_ready;
  logic        array_idle;
  logic        det_valid;
  logic [5:0]  det_peak_w;
  logic [20:0] det_peak_pw;
  logic [6:0]  det_hyp;
  logic [20:0] det_noise;
  logic [5:0]  det_fp_w;
  logic [20:0] det_fp_pw;
  logic        det_detected;
  logic [17:0] det_cycles;

  // Track controller to report port
  logic        rpt_push;
  logic [1:0]  rpt_ue;
  logic [3:0]  rpt_ports;
  logic        rpt_detected;
  logic        rpt_recentred;
  logic [15:0] rpt_occasion;
  logic [31:0] rpt_timestamp;
  logic [24:0] rpt_arrival;
  logic [23:0] rpt_rate;
  logic [6:0]  rpt_hyp;
  logic [5:0]  rpt_peak_w;
  logic [5:0]  rpt_fp_w;
  logic [20:0] rpt_peak_pw;
  logic [17:0] rpt_cycles;
  logic [20:0] rpt_fp_pw;
  logic [20:0] rpt_noise;
  logic [15:0] rpt_cut;
  logic [15:0] rpt_dropped;
  logic [2:0]  rpt_free;

  logic [31:0] timestamp_register;

  // Synchronize the core reset
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  // Register the timestamp at the port
  always_ff @(posedge clk_core) begin
    timestamp_register <= timestamp;
  end

  // Tie the scan outputs low
  // The chains drive them only in the layout, where scan is stitched after global placement.
  assign scan_out = '0;

  // Take the stream into the core clock
  ingress_port u_ingress_port (
    .clk           (clk_ingress),
    .rst           (rst_ingress),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .wr_stop       (wr_stop),
    .wr_ready      (wr_ready),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data)
  );

  ingress_fifo u_ingress_fifo (
    .clk_ingress   (clk_ingress),
    .rst_ingress_n (rst_ingress_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .rst_ingress   (rst_ingress),
    .wr_stop       (wr_stop),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .clk           (clk_core),
    .rst_in        (rst_core),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .ing_pop       (ing_pop),
    .ing_stop      (ing_stop)
  );

  // Split blocks from configuration
  packet_parser u_parser (
    .clk              (clk_core),
    .rst_in           (rst_core),
    .test_mode        (test_mode),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .ing_stop         (ing_stop),
    .ing_pop          (ing_pop),
    .timestamp        (timestamp_register),
    .blk_start        (blk_start),
    .blk_ue           (blk_ue),
    .blk_port         (blk_port),
    .blk_slot         (blk_slot),
    .blk_count        (blk_count),
    .blk_ramp         (blk_ramp),
    .blk_zc           (blk_zc),
    .blk_stale        (blk_stale),
    .re_valid         (re_valid),
    .re_data          (re_data),
    .re_ready         (re_ready),
    .blk_end          (blk_end),
    .blk_abort        (blk_abort),
    .desp_ready_block (desp_ready_block),
    .front_idle       (front_idle),
    .itbl_wr_en       (itbl_wr_en),
    .itbl_wr_addr     (itbl_wr_addr),
    .itbl_wr_data     (itbl_wr_data),
    .dtbl_wr_en       (dtbl_wr_en),
    .dtbl_wr_addr     (dtbl_wr_addr),
    .dtbl_wr_data     (dtbl_wr_data),
    .build_start      (build_start),
    .build_busy       (build_busy),
    .array_idle       (array_idle),
    .ue_enable        (ue_enable),
    .cls_req          (cls_req),
    .cls_ue           (cls_ue),
    .cls_port         (cls_port),
    .cls_occ          (cls_occ),
    .cls_ack          (cls_ack),
    .cls_late         (cls_late),
    .cls_new          (cls_new),
    .cls_stale        (cls_stale),
    .cls_ramp         (cls_ramp),
    .cls_zc           (cls_zc),
    .cls_cancel       (cls_cancel),
    .occ_time         (occ_time),
    .cfg_close        (cfg_close),
    .track_idle       (track_idle),
    .reg_wr_en        (reg_wr_en),
    .reg_wr_addr      (reg_wr_addr),
    .reg_wr_data      (reg_wr_data),
    .cut_count        (cut_count),
    .dropped_count    (dropped_count)
  );

  // Despread, transform and store the blocks
  despreader u_despreader (
    .clk              (clk_core),
    .rst_in           (rst_core),
    .test_mode        (test_mode),
    .blk_start        (blk_start),
    .blk_ue           (blk_ue),
    .blk_port         (blk_port),
    .blk_slot         (blk_slot),
    .blk_count        (blk_count),
    .blk_ramp         (blk_ramp),
    .blk_zc           (blk_zc),
    .blk_stale        (blk_stale),
    .blk_end          (blk_end),
    .blk_abort        (blk_abort),
    .re_valid         (re_valid),
    .re_data          (re_data),
    .re_ready         (re_ready),
    .desp_ready_block (desp_ready_block),
    .front_idle       (front_idle),
    .itbl_wr_en       (itbl_wr_en),
    .itbl_wr_addr     (itbl_wr_addr),
    .itbl_wr_data     (itbl_wr_data),
    .pb_rd_en         (pb_rd_en),
    .pb_rd_addr       (pb_rd_addr),
    .pb_rd_data       (pb_rd_data),
    .rebuf_wr_en      (rebuf_wr_en),
    .rebuf_wr_buffer  (rebuf_wr_buffer),
    .rebuf_wr_word    (rebuf_wr_word),
    .rebuf_wr_high    (rebuf_wr_high),
    .rebuf_wr_data    (rebuf_wr_data),
    .half_busy        (half_busy),
    .hand_valid       (hand_valid),
    .hand_half        (hand_half),
    .hand_ue          (hand_ue),
    .hand_port        (hand_port),
    .hand_slot        (hand_slot),
    .hand_count       (hand_count),
    .hand_stale       (hand_stale)
  );

  idft u_idft (
    .clk             (clk_core),
    .rst_in          (rst_core),
    .test_mode       (test_mode),
    .cfg_idft_shift  (cfg_idft_shift),
    .dtbl_wr_en      (dtbl_wr_en),
    .dtbl_wr_addr    (dtbl_wr_addr),
    .dtbl_wr_data    (dtbl_wr_data),
    .rebuf_wr_en     (rebuf_wr_en),
    .rebuf_wr_buffer (rebuf_wr_buffer),
    .rebuf_wr_word   (rebuf_wr_word),
    .rebuf_wr_high   (rebuf_wr_high),
    .rebuf_wr_data   (rebuf_wr_data),
    .hand_valid      (hand_valid),
    .hand_half       (hand_half),
    .hand_ue         (hand_ue),
    .hand_port       (hand_port),
    .hand_slot       (hand_slot),
    .hand_count      (hand_count),
    .hand_stale      (hand_stale),
    .half_busy       (half_busy),
    .st_wr_valid     (st_wr_valid),
    .st_wr_ue        (st_wr_ue),
    .st_wr_port      (st_wr_port),
    .st_wr_slot      (st_wr_slot),
    .st_wr_w         (st_wr_w),
    .st_wr_data      (st_wr_data),
    .st_wr_ready     (st_wr_ready),
    .blk_done        (blk_done),
    .done_ue         (done_ue),
    .done_port       (done_port),
    .done_slot       (done_slot),
    .done_stale      (done_stale)
  );

  symbol_store u_store (
    .clk         (clk_core),
    .rst_in      (rst_core),
    .test_mode   (test_mode),
    .st_wr_valid (st_wr_valid),
    .st_wr_ue    (st_wr_ue),
    .st_wr_port  (st_wr_port),
    .st_wr_slot  (st_wr_slot),
    .st_wr_w     (st_wr_w),
    .st_wr_data  (st_wr_data),
    .st_wr_ready (st_wr_ready),
    .ue_hold     (ue_hold),
    .ld_valid    (ld_valid),
    .ld_ue       (ld_ue),
    .ld_w        (ld_w),
    .bus_valid   (bus_valid),
    .bus_data    (bus_data)
  );

  // Sum over occasions and Doppler hypotheses
  doppler_array #(
    .LANES (LANES)
  ) u_array (
    .clk              (clk_core),
    .rst_in           (rst_core),
    .test_mode        (test_mode),
    .upd_start        (upd_start),
    .upd_ue           (upd_ue),
    .upd_newest       (upd_newest),
    .upd_mask         (upd_mask),
    .array_ready      (array_ready),
    .array_idle       (array_idle),
    .ld_valid         (ld_valid),
    .ld_ue            (ld_ue),
    .ld_w             (ld_w),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .banks_ready      (banks_ready),
    .build_busy       (build_busy),
    .pass_build_start (pass_build_start),
    .pass_build_pass  (pass_build_pass),
    .pass_build_done  (pass_build_done),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_data     (bank_wr_data),
    .scan_start       (scan_start),
    .scan_cycles      (scan_cycles),
    .scan_busy        (scan_busy),
    .profile_rd_en    (profile_rd_en),
    .profile_rd_addr  (profile_rd_addr),
    .profile_rd_data  (profile_rd_data)
  );

  phasor_builder #(
    .LANES (LANES)
  ) u_builder (
    .clk              (clk_core),
    .rst_in           (rst_core),
    .test_mode        (test_mode),
    .build_start      (build_start),
    .build_busy       (build_busy),
    .banks_ready      (banks_ready),
    .pb_rd_en         (pb_rd_en),
    .pb_rd_addr       (pb_rd_addr),
    .pb_rd_data       (pb_rd_data),
    .pass_build_start (pass_build_start),
    .pass_build_pass  (pass_build_pass),
    .pass_build_done  (pass_build_done),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_data     (bank_wr_data)
  );

  detector u_detector (
    .clk             (clk_core),
    .rst_in          (rst_core),
    .test_mode       (test_mode),
    .scan_start      (scan_start),
    .scan_cycles     (scan_cycles),
    .scan_busy       (scan_busy),
    .profile_rd_en   (profile_rd_en),
    .profile_rd_addr (profile_rd_addr),
    .profile_rd_data (profile_rd_data),
    .cfg_fp_shift    (cfg_fp_shift),
    .cfg_det_shift   (cfg_det_shift),
    .det_valid       (det_valid),
    .det_peak_w      (det_peak_w),
    .det_peak_pw     (det_peak_pw),
    .det_hyp         (det_hyp),
    .det_noise       (det_noise),
    .det_fp_w        (det_fp_w),
    .det_fp_pw       (det_fp_pw),
    .det_detected    (det_detected),
    .det_cycles      (det_cycles)
  );

  // Track the UEs and send the reports
  track_controller #(
    .LANES (LANES)
  ) u_track (
    .clk            (clk_core),
    .rst_in         (rst_core),
    .test_mode      (test_mode),
    .reg_wr_en      (reg_wr_en),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .ue_enable      (ue_enable),
    .cfg_idft_shift (cfg_idft_shift),
    .cfg_fp_shift   (cfg_fp_shift),
    .cfg_det_shift  (cfg_det_shift),
    .cls_req        (cls_req),
    .cls_ue         (cls_ue),
    .cls_port       (cls_port),
    .cls_occ        (cls_occ),
    .cls_ack        (cls_ack),
    .cls_late       (cls_late),
    .cls_new        (cls_new),
    .cls_stale      (cls_stale),
    .cls_ramp       (cls_ramp),
    .cls_zc         (cls_zc),
    .cls_cancel     (cls_cancel),
    .blk_end        (blk_end),
    .occ_time       (occ_time),
    .cfg_close      (cfg_close),
    .track_idle     (track_idle),
    .blk_done       (blk_done),
    .done_ue        (done_ue),
    .done_port      (done_port),
    .done_slot      (done_slot),
    .done_stale     (done_stale),
    .ue_hold        (ue_hold),
    .upd_start      (upd_start),
    .upd_ue         (upd_ue),
    .upd_newest     (upd_newest),
    .upd_mask       (upd_mask),
    .array_ready    (array_ready),
    .det_valid      (det_valid),
    .det_peak_w     (det_peak_w),
    .det_peak_pw    (det_peak_pw),
    .det_hyp        (det_hyp),
    .det_noise      (det_noise),
    .det_fp_w       (det_fp_w),
    .det_fp_pw      (det_fp_pw),
    .det_detected   (det_detected),
    .det_cycles     (det_cycles),
    .cut_count      (cut_count),
    .dropped_count  (dropped_count),
    .rpt_push       (rpt_push),
    .rpt_ue         (rpt_ue),
    .rpt_ports      (rpt_ports),
    .rpt_detected   (rpt_detected),
    .rpt_recentred  (rpt_recentred),
    .rpt_occasion   (rpt_occasion),
    .rpt_timestamp  (rpt_timestamp),
    .rpt_arrival    (rpt_arrival),
    .rpt_rate       (rpt_rate),
    .rpt_hyp        (rpt_hyp),
    .rpt_peak_w     (rpt_peak_w),
    .rpt_fp_w       (rpt_fp_w),
    .rpt_peak_pw    (rpt_peak_pw),
    .rpt_cycles     (rpt_cycles),
    .rpt_fp_pw      (rpt_fp_pw),
    .rpt_noise      (rpt_noise),
    .rpt_cut        (rpt_cut),
    .rpt_dropped    (rpt_dropped),
    .rpt_free       (rpt_free)
  );

  report_port u_report (
    .clk           (clk_core),
    .rst_in        (rst_core),
    .test_mode     (test_mode),
    .rpt_push      (rpt_push),
    .rpt_ue        (rpt_ue),
    .rpt_ports     (rpt_ports),
    .rpt_detected  (rpt_detected),
    .rpt_recentred (rpt_recentred),
    .rpt_occasion  (rpt_occasion),
    .rpt_timestamp (rpt_timestamp),
    .rpt_arrival   (rpt_arrival),
    .rpt_rate      (rpt_rate),
    .rpt_hyp       (rpt_hyp),
    .rpt_peak_w    (rpt_peak_w),
    .rpt_fp_w      (rpt_fp_w),
    .rpt_peak_pw   (rpt_peak_pw),
    .rpt_cycles    (rpt_cycles),
    .rpt_fp_pw     (rpt_fp_pw),
    .rpt_noise     (rpt_noise),
    .rpt_cut       (rpt_cut),
    .rpt_dropped   (rpt_dropped),
    .rpt_free      (rpt_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule

// =============================================================================
// kdh.sv    Keypoint-descriptor head, top level
// =============================================================================

module kdh #(
  parameter int LANES = 64
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // Feature stream
  input  logic [255:0] feat_tdata,
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic         feat_tlast,
  input  logic [1:0]   feat_tuser,

  // Keypoint stream
  output logic [127:0] kp_tdata,
  output logic         kp_tvalid,
  input  logic         kp_tready,
  output logic         kp_tlast,
  output logic [1:0]   kp_tuser,

  // Register port
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int PART_BITS = $clog2(128 / LANES);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic lite_rst_n_sync;
  logic core_rst_early_n;
  logic lite_rst_early_n;
  logic core_rst;
  logic lite_rst;
  logic core_rst_early;
  logic lite_rst_early;

  kdh_sync u_rst_core (
    .clk       (clk),
    .scan_mode (scan_mode),
    .d         (rst_n),
    .q         (core_rst_n),
    .q_early   (core_rst_early_n)
  );

  kdh_sync u_rst_lite (
    .clk       (lite_clk),
    .scan_mode (scan_mode),
    .d         (lite_rst_n),
    .q         (lite_rst_n_sync),
    .q_early   (lite_rst_early_n)
  );

  assign core_rst = ~core_rst_n;
  assign lite_rst = ~lite_rst_n_sync;

  // Half a cycle ahead of the domain's reset, for the port handshake outputs
  assign core_rst_early = ~core_rst_early_n;
  assign lite_rst_early = ~lite_rst_early_n;

  // ===========================================================================
  // Interconnect
  // ===========================================================================

  // Settings, weight writes and status
  logic                 set_pause;
  logic [8:0]           set_width;
  logic [7:0]           set_height;
  logic [15:0]          set_threshold;
  logic [4:0]           set_head_shift;
  logic                 wr_valid;
  logic [8:0]           wr_line;
  logic [511:0]         wr_data;
  logic                 wr_busy;
  logic                 front_idle;
  logic                 front_waiting;
  logic                 back_idle;
  logic                 eof_sent;

  // Window and incoming frame
  logic                 seq_idle;
  logic [1:0]           win_count;
  logic [1:0]           win_head;
  logic [8:0]           head_x;
  logic [7:0]           head_y;
  logic                 head_parity;
  logic                 head_last;
  logic [8:0]           frame_width;
  logic [7:0]           frame_height;
  logic [15:0]          frame_threshold;
  logic [4:0]           frame_head_shift;
  logic                 frame_camera;
  logic [15:0]          frame_number;

  // Sequencer operations
  logic                 lb_read;
  logic                 lb_write;
  logic [11:0]          lb_word;
  logic                 win_read;
  logic [1:0]           win_slot;
  logic [PART_BITS-1:0] win_part;
  logic                 feat_zero;
  logic                 win_pop;
  logic                 pw_read;
  logic [7:0]           pw_addr;
  logic                 pw_upper;
  logic                 pair_read;
  logic [5:0]           pair_addr;
  logic                 pair_upper;
  logic                 mac_valid;
  logic [1:0]           a_select;
  logic                 first;
  logic                 last;
  logic [1:0]           kind;
  logic [PART_BITS-1:0] part;
  logic [1:0]           logit;
  logic                 scale_load;
  logic [1:0]           scale_select;
  logic                 position_start;
  logic [2:0]           op_tag;
  logic                 bcast_read;
  logic [6:0]           bcast_channel;
  logic [15:0]          bcast_select;

  // Operands
  logic [8*LANES-1:0]   feat_data;
  logic                 feat_valid;
  logic [2:0]           feat_tag;
  logic [8*LANES-1:0]   w_data;
  logic                 w_valid;
  logic [2:0]           w_tag;

  // Centre start and results
  logic                 start_ok;
  logic                 centre_start;
  logic [8:0]           centre_x;
  logic [7:0]           centre_y;
  logic [15:0]          centre_frame;
  logic                 centre_camera;
  logic [8:0]           centre_width;
  logic [7:0]           centre_height;
  logic [15:0]          centre_threshold;
  logic [4:0]           centre_head_shift;
  logic                 pw_valid;
  logic [PART_BITS-1:0] pw_part;
  logic [8*LANES-1:0]   pw_data;
  logic                 logit_valid;
  logic [91:0]          logit_data;

  // Back of the head
  logic                 norm_scale_valid;
  logic [7:0]           norm_high;
  logic [7:0]           norm_low;
  logic                 norm_valid;
  logic                 norm_last;
  logic [63:0]          norm_data;
  logic [8:0]           desc_slot_x;
  logic                 desc_slot_parity;
  logic                 desc_done;
  logic [7:0]           desc_scale;
  logic                 desc_read;
  logic [8:0]           desc_read_x;
  logic                 desc_read_parity;
  logic [1:0]           desc_read_word;
  logic                 desc_read_grant;
  logic                 desc_rdata_valid;
  logic [127:0]         desc_rdata;
  logic                 rec_valid;
  logic                 rec_eof;
  logic [8:0]           rec_x;
  logic [7:0]           rec_y;
  logic                 rec_parity;
  logic [15:0]          rec_score;
  logic [7:0]           rec_scale;
  logic [31:0]          rec_count;
  logic                 rec_camera;
  logic [15:0]          rec_frame;
  logic                 rec_pop;
  logic                 emit_slot_valid;
  logic [8:0]           emit_slot_x;
  logic                 emit_slot_parity;
  logic                 peak_idle;

  // ===========================================================================
  // Register port
  // ===========================================================================

  kdh_cfg u_cfg (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .core_rst       (core_rst),
    .lite_rst       (lite_rst),
    .lite_rst_early (lite_rst_early),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_irq        (cfg_irq),
    .set_pause      (set_pause),
    .set_width      (set_width),
    .set_height     (set_height),
    .set_threshold  (set_threshold),
    .set_head_shift (set_head_shift),
    .wr_valid       (wr_valid),
    .wr_line        (wr_line),
    .wr_data        (wr_data),
    .wr_busy        (wr_busy),
    .front_idle     (front_idle),
    .front_waiting  (front_waiting),
    .back_idle      (back_idle),
    .eof_sent       (eof_sent)
  );

  // ===========================================================================
  // Front of the head
  // ===========================================================================

  kdh_linebuf #(
    .LANES (LANES)
  ) u_linebuf (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_early   (core_rst_early),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .feat_tdata       (feat_tdata),
    .feat_tvalid      (feat_tvalid),
    .feat_tready      (feat_tready),
    .feat_tuser       (feat_tuser),
    .set_pause        (set_pause),
    .set_width        (set_width),
    .set_height       (set_height),
    .set_threshold    (set_threshold),
    .set_head_shift   (set_head_shift),
    .wr_busy          (wr_busy),
    .back_idle        (back_idle),
    .seq_idle         (seq_idle),
    .front_idle       (front_idle),
    .front_waiting    (front_waiting),
    .win_count        (win_count),
    .win_head         (win_head),
    .head_x           (head_x),
    .head_y           (head_y),
    .head_parity      (head_parity),
    .head_last        (head_last),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_threshold  (frame_threshold),
    .frame_head_shift (frame_head_shift),
    .frame_camera     (frame_camera),
    .frame_number     (frame_number),
    .lb_read          (lb_read),
    .lb_write         (lb_write),
    .lb_word          (lb_word),
    .win_read         (win_read),
    .win_slot         (win_slot),
    .win_part         (win_part),
    .feat_zero        (feat_zero),
    .win_pop          (win_pop),
    .op_tag           (op_tag),
    .feat_data        (feat_data),
    .feat_valid       (feat_valid),
    .feat_tag         (feat_tag)
  );

  kdh_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .core_rst          (core_rst),
    .win_count         (win_count),
    .win_head          (win_head),
    .head_x            (head_x),
    .head_y            (head_y),
    .head_parity       (head_parity),
    .head_last         (head_last),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_threshold   (frame_threshold),
    .frame_head_shift  (frame_head_shift),
    .frame_camera      (frame_camera),
    .frame_number      (frame_number),
    .wr_valid          (wr_valid),
    .start_ok          (start_ok),
    .seq_idle          (seq_idle),
    .lb_read           (lb_read),
    .lb_write          (lb_write),
    .lb_word           (lb_word),
    .win_read          (win_read),
    .win_slot          (win_slot),
    .win_part          (win_part),
    .feat_zero         (feat_zero),
    .win_pop           (win_pop),
    .pw_read           (pw_read),
    .pw_addr           (pw_addr),
    .pw_upper          (pw_upper),
    .pair_read         (pair_read),
    .pair_addr         (pair_addr),
    .pair_upper        (pair_upper),
    .mac_valid         (mac_valid),
    .a_select          (a_select),
    .first             (first),
    .last              (last),
    .kind              (kind),
    .part              (part),
    .logit             (logit),
    .scale_load        (scale_load),
    .scale_select      (scale_select),
    .position_start    (position_start),
    .op_tag            (op_tag),
    .bcast_read        (bcast_read),
    .bcast_channel     (bcast_channel),
    .bcast_select      (bcast_select),
    .centre_start      (centre_start),
    .centre_x          (centre_x),
    .centre_y          (centre_y),
    .centre_frame      (centre_frame),
    .centre_camera     (centre_camera),
    .centre_width      (centre_width),
    .centre_height     (centre_height),
    .centre_threshold  (centre_threshold),
    .centre_head_shift (centre_head_shift)
  );

  kdh_wbank #(
    .LANES (LANES)
  ) u_wbank (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .wr_valid   (wr_valid),
    .wr_line    (wr_line),
    .wr_data    (wr_data),
    .pw_read    (pw_read),
    .pw_addr    (pw_addr),
    .pw_upper   (pw_upper),
    .pair_read  (pair_read),
    .pair_addr  (pair_addr),
    .pair_upper (pair_upper),
    .op_tag     (op_tag),
    .w_data     (w_data),
    .w_valid    (w_valid),
    .w_tag      (w_tag)
  );

  kdh_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .mac_valid      (mac_valid),
    .a_select       (a_select),
    .first          (first),
    .last           (last),
    .kind           (kind),
    .part           (part),
    .logit          (logit),
    .scale_load     (scale_load),
    .scale_select   (scale_select),
    .position_start (position_start),
    .op_tag         (op_tag),
    .bcast_read     (bcast_read),
    .bcast_channel  (bcast_channel),
    .bcast_select   (bcast_select),
    .feat_data      (feat_data),
    .feat_valid     (feat_valid),
    .feat_tag       (feat_tag),
    .w_data         (w_data),
    .w_valid        (w_valid),
    .w_tag          (w_tag),
    .pw_valid       (pw_valid),
    .pw_part        (pw_part),
    .pw_data        (pw_data),
    .logit_valid    (logit_valid),
    .logit_data     (logit_data)
  );

  // ===========================================================================
  // Back of the head
  // ===========================================================================

  kdh_norm #(
    .LANES (LANES)
  ) u_norm (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .pw_valid         (pw_valid),
    .pw_part          (pw_part),
    .pw_data          (pw_data),
    .norm_scale_valid (norm_scale_valid),
    .norm_high        (norm_high),
    .norm_low         (norm_low),
    .norm_valid       (norm_valid),
    .norm_last        (norm_last),
    .norm_data        (norm_data)
  );

  kdh_comp u_comp (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .norm_scale_valid (norm_scale_valid),
    .norm_high        (norm_high),
    .norm_low         (norm_low),
    .norm_valid       (norm_valid),
    .norm_last        (norm_last),
    .norm_data        (norm_data),
    .desc_slot_x      (desc_slot_x),
    .desc_slot_parity (desc_slot_parity),
    .desc_done        (desc_done),
    .desc_scale       (desc_scale),
    .desc_read        (desc_read),
    .desc_read_x      (desc_read_x),
    .desc_read_parity (desc_read_parity),
    .desc_read_word   (desc_read_word),
    .desc_read_grant  (desc_read_grant),
    .desc_rdata_valid (desc_rdata_valid),
    .desc_rdata       (desc_rdata)
  );

  kdh_peak u_peak (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .start_ok          (start_ok),
    .centre_start      (centre_start),
    .centre_x          (centre_x),
    .centre_y          (centre_y),
    .centre_frame      (centre_frame),
    .centre_camera     (centre_camera),
    .centre_width      (centre_width),
    .centre_height     (centre_height),
    .centre_threshold  (centre_threshold),
    .centre_head_shift (centre_head_shift),
    .logit_valid       (logit_valid),
    .logit_data        (logit_data),
    .desc_done         (desc_done),
    .desc_scale        (desc_scale),
    .desc_slot_x       (desc_slot_x),
    .desc_slot_parity  (desc_slot_parity),
    .rec_valid         (rec_valid),
    .rec_eof           (rec_eof),
    .rec_x             (rec_x),
    .rec_y             (rec_y),
    .rec_parity        (rec_parity),
    .rec_score         (rec_score),
    .rec_scale         (rec_scale),
    .rec_count         (rec_count),
    .rec_camera        (rec_camera),
    .rec_frame         (rec_frame),
    .rec_pop           (rec_pop),
    .emit_slot_valid   (emit_slot_valid),
    .emit_slot_x       (emit_slot_x),
    .emit_slot_parity  (emit_slot_parity),
    .peak_idle         (peak_idle)
  );

  kdh_emit u_emit (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_early   (core_rst_early),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .rec_valid        (rec_valid),
    .rec_eof          (rec_eof),
    .rec_x            (rec_x),
    .rec_y            (rec_y),
    .rec_parity       (rec_parity),
    .rec_score        (rec_score),
    .rec_scale        (rec_scale),
    .rec_count        (rec_count),
    .rec_camera       (rec_camera),
    .rec_frame        (rec_frame),
    .rec_pop          (rec_pop),
    .desc_read        (desc_read),
    .desc_read_x      (desc_read_x),
    .desc_read_parity (desc_read_parity),
    .desc_read_word   (desc_read_word),
    .desc_read_grant  (desc_read_grant),
    .desc_rdata_valid (desc_rdata_valid),
    .desc_rdata       (desc_rdata),
    .emit_slot_valid  (emit_slot_valid),
    .emit_slot_x      (emit_slot_x),
    .emit_slot_parity (emit_slot_parity),
    .peak_idle        (peak_idle),
    .back_idle        (back_idle),
    .eof_sent         (eof_sent),
    .kp_tdata         (kp_tdata),
    .kp_tvalid        (kp_tvalid),
    .kp_tready        (kp_tready),
    .kp_tlast         (kp_tlast),
    .kp_tuser         (kp_tuser)
  );

endmodule

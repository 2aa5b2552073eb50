// =============================================================================
// kdh_seq.sv    Position schedule, operand reads and centre start
// =============================================================================

module kdh_seq #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,

  // Window and incoming frame
  input  logic [1:0]                          win_count,
  input  logic [1:0]                          win_head,
  input  logic [8:0]                          head_x,
  input  logic [7:0]                          head_y,
  input  logic                                head_parity,
  input  logic                                head_last,
  input  logic [8:0]                          frame_width,
  input  logic [7:0]                          frame_height,
  input  logic [15:0]                         frame_threshold,
  input  logic [4:0]                          frame_head_shift,
  input  logic                                frame_camera,
  input  logic [15:0]                         frame_number,
  input  logic                                wr_valid,
  input  logic                                start_ok,
  output logic                                seq_idle,

  // Line buffer and window
  output logic                                lb_read,
  output logic                                lb_write,
  output logic [11:0]                         lb_word,
  output logic                                win_read,
  output logic [1:0]                          win_slot,
  output logic [$clog2(128/LANES)-1:0]        win_part,
  output logic                                feat_zero,
  output logic                                win_pop,

  // Weight banks
  output logic                                pw_read,
  output logic [7:0]                          pw_addr,
  output logic                                pw_upper,
  output logic                                pair_read,
  output logic [5:0]                          pair_addr,
  output logic                                pair_upper,

  // Lanes
  output logic                                mac_valid,
  output logic [1:0]                          a_select,
  output logic                                first,
  output logic                                last,
  output logic [1:0]                          kind,
  output logic [$clog2(128/LANES)-1:0]        part,
  output logic [1:0]                          logit,
  output logic                                scale_load,
  output logic [1:0]                          scale_select,
  output logic                                position_start,
  output logic [2:0]                          op_tag,
  output logic                                bcast_read,
  output logic [6:0]                          bcast_channel,
  output logic [15:0]                         bcast_select,

  // Centre start
  output logic                                centre_start,
  output logic [8:0]                          centre_x,
  output logic [7:0]                          centre_y,
  output logic [15:0]                         centre_frame,
  output logic                                centre_camera,
  output logic [8:0]                          centre_width,
  output logic [7:0]                          centre_height,
  output logic [15:0]                         centre_threshold,
  output logic [4:0]                          centre_head_shift
);

  localparam int PARTS     = 128 / LANES;
  localparam int PART_BITS = $clog2(PARTS);

  localparam logic [2:0] SEG_DW     = 3'd0;
  localparam logic [2:0] SEG_GAP_A  = 3'd1;
  localparam logic [2:0] SEG_PW     = 3'd2;
  localparam logic [2:0] SEG_HEAD_A = 3'd3;
  localparam logic [2:0] SEG_GAP_B  = 3'd4;
  localparam logic [2:0] SEG_HEAD_B = 3'd5;

  localparam logic [1:0] A_FEATURE   = 2'd0;
  localparam logic [1:0] A_BROADCAST = 2'd1;
  localparam logic [1:0] A_OWN       = 2'd2;
  localparam logic [1:0] K_DEPTHWISE = 2'd0;
  localparam logic [1:0] K_POINTWISE = 2'd1;
  localparam logic [1:0] K_HEAD      = 2'd2;

  // Each gap is four cycles, the least that the requantizer allows. Depthwise
  // part 0 enters the broadcast file 14 cycles after its last operation is
  // issued, and a pass 1 result is in the lane 13 cycles after it.
  localparam logic [6:0]           GAP_A_LAST   = 7'd3;
  localparam logic [6:0]           GAP_B_LAST   = 7'd3;

  localparam logic [8:0]           ALL_RELEASED = 9'h1FF;
  localparam logic [PART_BITS-1:0] LAST_PART    = PART_BITS'(PARTS - 1);

  // Line-buffer word of a slice: row parity, column, part
  function automatic logic [11:0] lb_address(logic parity, logic [8:0] x, logic [PART_BITS-1:0] q);
    return (parity ? 12'(320 * PARTS) : 12'd0) + 12'(x) * 12'(PARTS) + 12'(q);
  endfunction

  // Half of the channels that a part falls in, then its upper 32 lanes
  function automatic logic [1:0] part_split(logic [PART_BITS-1:0] q);
    return (PARTS == 4) ? 2'(q) : {q[0], 1'b0};
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  logic                 running;
  logic                 prologue;
  logic [2:0]           seg;
  logic [6:0]           index;
  logic [PART_BITS-1:0] seg_part;
  logic [PART_BITS+1:0] pro_index;
  logic                 scales_ok;

  logic [8:0]           run_x;
  logic [7:0]           run_y;
  logic                 run_parity;

  logic                 frame_active;
  logic [8:0]           next_x;
  logic [7:0]           next_y;
  logic                 next_parity;
  logic [8:0]           width;
  logic [7:0]           height;

  logic [8:0]           released;
  logic [PART_BITS-1:0] write_part;
  logic                 pop_last;

  // ===========================================================================
  // Centre start
  // ===========================================================================

  logic [8:0] start_x;
  logic [7:0] start_y;
  logic [8:0] start_width;
  logic [7:0] start_height;
  logic       start_parity;
  logic [1:0] need;
  logic       window_ready;
  logic       padding;
  logic       last_phase;
  logic       start_ready;
  logic       start_go;
  logic       prologue_go;

  always_comb begin
    start_x      = frame_active ? next_x : 9'd0;
    start_y      = frame_active ? next_y : 8'd0;
    start_width  = frame_active ? width : frame_width;
    start_height = frame_active ? height : frame_height;
    start_parity = frame_active ? next_parity : ~head_parity;
    need         = (start_x == 9'd0 || start_x == start_width - 9'd1) ? 2'd2 : 2'd3;
    window_ready = win_count >= need && head_y == start_y + 8'd1 && head_x == (start_x == 9'd0 ? 9'd0 : start_x - 9'd1);
    padding      = frame_active && next_y == height - 8'd1;
    last_phase   = running && seg == SEG_HEAD_B && index == 7'd3;
    start_ready  = (padding || window_ready) && start_ok && !prologue && (!running || last_phase);

    // A line-buffer write issued in the cycle before would meet the first read
    start_go     = start_ready && scales_ok && !lb_write;
    prologue_go  = start_ready && !scales_ok && !running && !lb_write;
  end

  // ===========================================================================
  // Line-buffer writes from the window
  // ===========================================================================

  // A window position is written to its line-buffer slot once the centres
  // that read the old row there are past their depthwise reads. The last
  // two phases are kept free of writes, which land two cycles after reads.
  logic write_window;
  logic write_go;

  always_comb begin
    if (running) begin
      write_window = seg != SEG_DW && !(seg == SEG_HEAD_B && index >= 7'd2);
    end else begin
      write_window = !prologue && !start_ready;
    end
    write_go = write_window && win_count != 2'd0 && !pop_last && head_x < released;
  end

  // ===========================================================================
  // Schedule
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running      <= 1'b0;
      prologue     <= 1'b0;
      seg          <= SEG_DW;
      index        <= '0;
      seg_part     <= '0;
      pro_index    <= '0;
      scales_ok    <= 1'b0;
      frame_active <= 1'b0;
      next_x       <= '0;
      next_y       <= '0;
      next_parity  <= 1'b0;
      released     <= ALL_RELEASED;
      write_part   <= '0;
      pop_last     <= 1'b0;
    end else begin
      pop_last <= write_go && write_part == LAST_PART;

      // Scale prologue after a reset or a weight write
      if (prologue_go) begin
        prologue  <= 1'b1;
        pro_index <= '0;
      end else if (prologue) begin
        pro_index <= pro_index + 1'b1;
        if (pro_index == (PART_BITS+2)'(4 * PARTS - 1)) begin
          prologue  <= 1'b0;
          scales_ok <= 1'b1;
        end
      end

      if (wr_valid) begin
        scales_ok <= 1'b0;
      end

      // Phase counters
      if (running) begin
        case (seg)
          SEG_DW: begin
            index <= index + 7'd1;
            if (index == 7'd8) begin
              index    <= '0;
              seg_part <= seg_part + 1'b1;
              if (seg_part == LAST_PART) begin
                seg <= SEG_GAP_A;
              end
            end
          end
          SEG_GAP_A, SEG_GAP_B: begin
            index <= index + 7'd1;
            if (index == (seg == SEG_GAP_A ? GAP_A_LAST : GAP_B_LAST)) begin
              index <= '0;
              seg   <= seg + 3'd1;
            end
          end
          SEG_PW: begin
            index <= index + 7'd1;
            if (index == 7'd127) begin
              seg_part <= seg_part + 1'b1;
              if (seg_part == LAST_PART) begin
                seg      <= SEG_HEAD_A;
                seg_part <= '0;
              end
            end
          end
          SEG_HEAD_A: begin
            index <= index + 7'd1;
            if (index == 7'd3) begin
              index    <= '0;
              seg_part <= seg_part + 1'b1;
              if (seg_part == PART_BITS'(PARTS - 2)) begin
                seg <= SEG_GAP_B;
              end
            end
          end
          default: begin
            index <= index + 7'd1;
            if (index == 7'd3) begin
              running <= 1'b0;
            end
          end
        endcase
      end

      // Next centre, with the release of the line-buffer slots it frees
      if (start_go) begin
        running  <= 1'b1;
        seg      <= SEG_DW;
        index    <= '0;
        seg_part <= '0;
        released <= (start_x == start_width - 9'd1) ? ALL_RELEASED : start_x;
        if (start_x == start_width - 9'd1) begin
          next_x <= '0;
          if (start_y == start_height - 8'd1) begin
            frame_active <= 1'b0;
          end else begin
            frame_active <= 1'b1;
            next_y       <= start_y + 8'd1;
            next_parity  <= ~start_parity;
          end
        end else begin
          frame_active <= 1'b1;
          next_x       <= start_x + 9'd1;
          next_y       <= start_y;
          next_parity  <= start_parity;
        end
      end

      if (write_go) begin
        write_part <= write_part + 1'b1;
        if (write_part == LAST_PART && head_last) begin
          released <= '0;
        end
      end
    end
  end

  // Running centre and its frame
  always_ff @(posedge clk) begin
    if (core_rst) begin
      width             <= 9'd320;
      height            <= 8'd240;
      centre_threshold  <= '0;
      centre_head_shift <= '0;
      centre_camera     <= 1'b0;
      centre_frame      <= '0;
      centre_start      <= 1'b0;
      centre_x          <= '0;
      centre_y          <= '0;
    end else begin
      centre_start <= start_go;
      if (start_go) begin
        centre_x <= start_x;
        centre_y <= start_y;
      end
      if (start_go && !frame_active) begin
        width             <= frame_width;
        height            <= frame_height;
        centre_threshold  <= frame_threshold;
        centre_head_shift <= frame_head_shift;
        centre_camera     <= frame_camera;
        centre_frame      <= frame_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      run_x      <= start_x;
      run_y      <= start_y;
      run_parity <= start_parity;
    end
  end

  assign centre_width  = width;
  assign centre_height = height;

  // ===========================================================================
  // Operation decode
  // ===========================================================================

  logic                 n_lb_read;
  logic                 n_lb_write;
  logic [11:0]          n_lb_word;
  logic                 n_win_read;
  logic [1:0]           n_win_slot;
  logic [PART_BITS-1:0] n_win_part;
  logic                 n_feat_zero;
  logic                 n_win_pop;
  logic                 n_pw_read;
  logic [7:0]           n_pw_addr;
  logic                 n_pw_upper;
  logic                 n_pair_read;
  logic [5:0]           n_pair_addr;
  logic                 n_pair_upper;
  logic                 n_mac_valid;
  logic [1:0]           n_a_select;
  logic                 n_first;
  logic                 n_last;
  logic [1:0]           n_kind;
  logic [PART_BITS-1:0] n_part;
  logic [1:0]           n_logit;
  logic                 n_scale_load;
  logic [1:0]           n_scale_select;
  logic                 n_position_start;
  logic                 n_bcast_read;
  logic [6:0]           n_bcast_channel;

  logic [1:0]           tap_row;
  logic [1:0]           tap_col;
  logic [8:0]           tap_x;
  logic                 tap_outside;
  logic [2:0]           slot_sum;
  logic [1:0]           pro_kind;
  logic [PART_BITS-1:0] pro_part;
  logic [PART_BITS-1:0] head_part;
  logic [1:0]           seg_split;
  logic [1:0]           head_split;
  logic [1:0]           pro_split;

  always_comb begin
    tap_row     = (index >= 7'd6) ? 2'd2 : (index >= 7'd3) ? 2'd1 : 2'd0;
    tap_col     = 2'(index - 7'(3 * tap_row));
    tap_x       = run_x + 9'(tap_col) - 9'd1;
    tap_outside = (run_x == 9'd0 && tap_col == 2'd0)
               || (run_x == width - 9'd1 && tap_col == 2'd2)
               || (run_y == 8'd0 && tap_row == 2'd0)
               || (run_y == height - 8'd1 && tap_row == 2'd2);
    slot_sum    = 3'(win_head) + 3'(tap_col) - ((run_x == 9'd0) ? 3'd1 : 3'd0);
    pro_kind    = pro_index[PART_BITS+1:PART_BITS];
    pro_part    = pro_index[PART_BITS-1:0];
    head_part   = (seg == SEG_HEAD_B) ? LAST_PART : seg_part;
    seg_split   = part_split(seg_part);
    head_split  = part_split(head_part);
    pro_split   = part_split(pro_part);
  end

  always_comb begin
    n_lb_read        = 1'b0;
    n_lb_write       = 1'b0;
    n_lb_word        = lb_address(run_parity, tap_x, seg_part);
    n_win_read       = 1'b0;
    n_win_slot       = (slot_sum >= 3'd3) ? 2'(slot_sum - 3'd3) : slot_sum[1:0];
    n_win_part       = seg_part;
    n_feat_zero      = 1'b0;
    n_win_pop        = 1'b0;
    n_pw_read        = 1'b0;
    n_pw_addr        = {index, seg_split[1]};
    n_pw_upper       = seg_split[0];
    n_pair_read      = 1'b0;
    n_pair_addr      = 6'(2 * index) + 6'(seg_split[1]);
    n_pair_upper     = seg_split[0];
    n_mac_valid      = 1'b0;
    n_a_select       = A_FEATURE;
    n_first          = 1'b0;
    n_last           = 1'b0;
    n_kind           = K_DEPTHWISE;
    n_part           = seg_part;
    n_logit          = index[1:0];
    n_scale_load     = 1'b0;
    n_scale_select   = pro_kind;
    n_position_start = 1'b0;
    n_bcast_read     = 1'b0;
    n_bcast_channel  = index;

    if (running) begin
      case (seg)
        SEG_DW: begin
          n_mac_valid      = 1'b1;
          n_first          = index == 7'd0;
          n_last           = index == 7'd8;
          n_position_start = index == 7'd0 && seg_part == '0;
          n_pair_read      = 1'b1;
          if (tap_outside) begin
            n_feat_zero = 1'b1;
          end else if (tap_row == 2'd2) begin
            n_win_read = 1'b1;
          end else begin
            n_lb_read = 1'b1;
            n_lb_word = lb_address(tap_row == 2'd0 ? ~run_parity : run_parity, tap_x, seg_part);
          end
        end
        SEG_PW: begin
          n_mac_valid  = 1'b1;
          n_a_select   = A_BROADCAST;
          n_kind       = K_POINTWISE;
          n_first      = index == 7'd0;
          n_last       = index == 7'd127;
          n_pw_read    = 1'b1;
          n_bcast_read = 1'b1;
        end
        SEG_HEAD_A, SEG_HEAD_B: begin
          n_mac_valid = 1'b1;
          n_a_select  = A_OWN;
          n_kind      = K_HEAD;
          n_first     = 1'b1;
          n_part      = head_part;
          n_pair_read = 1'b1;
          n_pair_addr  = 6'd32 + 6'(2 * index) + 6'(head_split[1]);
          n_pair_upper = head_split[0];
        end
        default: begin
        end
      endcase
    end

    if (prologue) begin
      n_scale_load = 1'b1;
      n_part       = pro_part;
      n_pair_read  = 1'b1;
      n_pair_addr  = 6'd40 + 6'(2 * pro_kind) + 6'(pro_split[1]);
      n_pair_upper = pro_split[0];
    end

    if (write_go) begin
      n_lb_write = 1'b1;
      n_lb_word  = lb_address(head_parity, head_x, write_part);
      n_win_read = 1'b1;
      n_win_slot = win_head;
      n_win_part = write_part;
      n_win_pop  = write_part == LAST_PART;
    end
  end

  // ===========================================================================
  // Sequencer address registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lb_read        <= 1'b0;
      lb_write       <= 1'b0;
      win_read       <= 1'b0;
      feat_zero      <= 1'b0;
      win_pop        <= 1'b0;
      pw_read        <= 1'b0;
      pair_read      <= 1'b0;
      mac_valid      <= 1'b0;
      scale_load     <= 1'b0;
      position_start <= 1'b0;
      bcast_read     <= 1'b0;
      op_tag         <= '0;
      seq_idle       <= 1'b0;
    end else begin
      lb_read        <= n_lb_read;
      lb_write       <= n_lb_write;
      win_read       <= n_win_read;
      feat_zero      <= n_feat_zero;
      win_pop        <= n_win_pop;
      pw_read        <= n_pw_read;
      pair_read      <= n_pair_read;
      mac_valid      <= n_mac_valid;
      scale_load     <= n_scale_load;
      position_start <= n_position_start;
      bcast_read     <= n_bcast_read;
      op_tag         <= op_tag + 3'd1;
      seq_idle       <= !running && !prologue && !frame_active;
    end
  end

  always_ff @(posedge clk) begin
    lb_word       <= n_lb_word;
    win_slot      <= n_win_slot;
    win_part      <= n_win_part;
    pw_addr       <= n_pw_addr;
    pw_upper      <= n_pw_upper;
    pair_addr     <= n_pair_addr;
    pair_upper    <= n_pair_upper;
    a_select      <= n_a_select;
    first         <= n_first;
    last          <= n_last;
    kind          <= n_kind;
    part          <= n_part;
    logit         <= n_logit;
    scale_select  <= n_scale_select;
    bcast_channel <= n_bcast_channel;
    bcast_select  <= 16'(1) << n_bcast_channel[3:0];
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  for (genvar d = 1; d < 16; d++) begin : g_spacing
    start_spacing: assert property (
      @(posedge clk) disable iff (core_rst !== 1'b0)
      centre_start |-> !$past(centre_start, d)
    ) else $error("two centre starts less than 16 cycles apart");
  end

  start_allowed: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    start_go |-> start_ok
  ) else $error("centre started without start_ok");

  weights_idle: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    wr_valid |-> !running && !prologue
  ) else $error("weight write while a centre runs");

endmodule

// =============================================================================
// kdh_linebuf.sv    Feature input, current-row window and line buffer
// =============================================================================

module kdh_linebuf #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                core_rst_early,
  input  logic                                scan_en,
  input  logic                                scan_mode,

  // Feature stream
  input  logic [255:0]                        feat_tdata,
  input  logic                                feat_tvalid,
  output logic                                feat_tready,
  input  logic [1:0]                          feat_tuser,

  // Settings and status
  input  logic                                set_pause,
  input  logic [8:0]                          set_width,
  input  logic [7:0]                          set_height,
  input  logic [15:0]                         set_threshold,
  input  logic [4:0]                          set_head_shift,
  input  logic                                wr_busy,
  input  logic                                back_idle,
  input  logic                                seq_idle,
  output logic                                front_idle,
  output logic                                front_waiting,

  // Window state and settings of the incoming frame
  output logic [1:0]                          win_count,
  output logic [1:0]                          win_head,
  output logic [8:0]                          head_x,
  output logic [7:0]                          head_y,
  output logic                                head_parity,
  output logic                                head_last,
  output logic [8:0]                          frame_width,
  output logic [7:0]                          frame_height,
  output logic [15:0]                         frame_threshold,
  output logic [4:0]                          frame_head_shift,
  output logic                                frame_camera,
  output logic [15:0]                         frame_number,

  // Operations from the sequencer
  input  logic                                lb_read,
  input  logic                                lb_write,
  input  logic [11:0]                         lb_word,
  input  logic                                win_read,
  input  logic [1:0]                          win_slot,
  input  logic [$clog2(128/LANES)-1:0]        win_part,
  input  logic                                feat_zero,
  input  logic                                win_pop,
  input  logic [2:0]                          op_tag,

  // Feature operand to the lanes
  output logic [8*LANES-1:0]                  feat_data,
  output logic                                feat_valid,
  output logic [2:0]                          feat_tag
);

  localparam int SLICES = LANES / 16;
  localparam int BANKS     = 20 / SLICES;
  localparam int BANK_BITS = $clog2(BANKS);

  // ===========================================================================
  // Input register
  // ===========================================================================

  // The stream ports reach only this stage and the ready and status
  // registers. A beat taken here holds feat_tready low for the next cycle,
  // so at most one beat is in flight and feat_tready needs no look-ahead.
  logic         accept;
  logic         input_valid;
  logic [1:0]   input_user;
  logic [255:0] input_data;
  logic         clk_input;

  assign accept = feat_tvalid && feat_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  kdh_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    input_user <= feat_tuser;
    input_data <= feat_tdata;
  end

  // Settings are sampled every cycle, so that a frame starting from the
  // input register takes them as they stood when its first beat was taken.
  logic [8:0]  sampled_width;
  logic [7:0]  sampled_height;
  logic [15:0] sampled_threshold;
  logic [4:0]  sampled_head_shift;

  always_ff @(posedge clk) begin
    sampled_width      <= set_width;
    sampled_height     <= set_height;
    sampled_threshold  <= set_threshold;
    sampled_head_shift <= set_head_shift;
  end

  // ===========================================================================
  // Frame start and position count
  // ===========================================================================

  logic        waiting;
  logic [1:0]  beat;
  logic [8:0]  in_x;
  logic [7:0]  in_y;
  logic        in_parity;
  logic [15:0] frame_count;
  logic        count_carry;
  logic        size_known;
  logic        x_last;
  logic        y_last;

  logic        start;
  logic        store;
  logic        complete;
  logic        row_end;
  logic        frame_end;

  always_comb begin
    start     = input_valid && waiting && input_user[0];
    store     = start || (input_valid && !waiting);
    complete  = store && !waiting && beat == 2'd3;
    row_end   = complete && x_last;
    frame_end = row_end && y_last;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting          <= 1'b1;
      beat             <= 2'd0;
      in_x             <= '0;
      in_y             <= '0;
      in_parity        <= 1'b0;
      x_last           <= 1'b0;
      y_last           <= 1'b0;
      frame_count      <= '0;
      count_carry      <= 1'b0;
      size_known       <= 1'b0;
      frame_width      <= 9'd320;
      frame_height     <= 8'd240;
      frame_threshold  <= '0;
      frame_head_shift <= '0;
      frame_camera     <= 1'b0;
      frame_number     <= '0;
    end else begin
      if (store) begin
        beat <= beat + 2'd1;
      end

      // Settings are taken at the frame start
      if (start) begin
        waiting          <= 1'b0;
        in_x             <= '0;
        in_y             <= '0;
        x_last           <= 1'b0;
        y_last           <= 1'b0;
        frame_count[7:0] <= frame_count[7:0] + 8'd1;
        size_known       <= 1'b1;
        frame_width      <= sampled_width;
        frame_height     <= sampled_height;
        frame_threshold  <= sampled_threshold;
        frame_head_shift <= sampled_head_shift;
        frame_camera     <= input_user[1];
        frame_number     <= frame_count;
      end

      // The upper byte of the frame counter follows a cycle after the lower
      // one wraps, which halves the carry chain. Frame starts are at least
      // 128 cycles apart, so the count has settled before the next one.
      count_carry <= start && frame_count[7:0] == 8'hFF;
      if (count_carry) begin
        frame_count[15:8] <= frame_count[15:8] + 8'd1;
      end

      // Last column and row flags are kept ahead of the beats
      if (complete) begin
        in_x   <= in_x + 9'd1;
        x_last <= in_x == frame_width - 9'd2;
      end

      if (row_end) begin
        in_x      <= '0;
        in_y      <= in_y + 8'd1;
        in_parity <= ~in_parity;
        x_last    <= 1'b0;
        y_last    <= in_y == frame_height - 8'd2;
      end

      if (frame_end) begin
        waiting <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Window occupancy
  // ===========================================================================

  // The window is a queue of three positions. The sequencer pops the oldest
  // once its line-buffer slot has been written.
  logic [1:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] tail_sum;
  logic [1:0] count_next;
  logic [8:0] entry_x      [3];
  logic [7:0] entry_y      [3];
  logic       entry_parity [3];
  logic       entry_last   [3];

  always_comb begin
    tail_sum   = 3'(head) + 3'(count);
    tail       = (tail_sum >= 3'd3) ? 2'(tail_sum - 3'd3) : tail_sum[1:0];
    count_next = count + 2'(complete) - 2'(win_pop);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count <= '0;
      head  <= '0;
    end else begin
      count <= count_next;
      if (win_pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      entry_x[tail]      <= in_x;
      entry_y[tail]      <= in_y;
      entry_parity[tail] <= in_parity;
      entry_last[tail]   <= x_last;
    end
  end

  assign win_count   = count;
  assign win_head    = head;
  assign head_x      = entry_x[head];
  assign head_y      = entry_y[head];
  assign head_parity = entry_parity[head];
  assign head_last   = entry_last[head];

  // ===========================================================================
  // Ready and status
  // ===========================================================================

  logic [1:0] beat_next;
  logic       waiting_next;
  logic       room_next;
  logic       size_match;
  logic       start_allowed;
  logic       start_accepted;

  always_comb begin
    beat_next     = store ? beat + 2'd1 : beat;
    waiting_next  = (waiting && !start) || frame_end;
    room_next     = beat_next != 2'd0 || count_next != 2'd3;
    size_match    = size_known && set_width == frame_width && set_height == frame_height;
    start_allowed = !set_pause && !wr_busy && (size_match || (front_idle && back_idle));
  end

  // A frame start waiting in the input register counts as neither idle nor
  // waiting, so a weight write cannot be decided behind it.
  assign start_accepted = accept && feat_tuser[0];

  always_ff @(posedge clk) begin
    if (core_rst || core_rst_early)
      feat_tready <= 1'b0;
    else
      feat_tready <= !accept && room_next && (!waiting_next || start_allowed);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      front_idle    <= 1'b0;
      front_waiting <= 1'b1;
    end else begin
      front_idle    <= !start_accepted && waiting_next && count_next == 2'd0 && seq_idle;
      front_waiting <= !start_accepted && waiting_next;
    end
  end

  // ===========================================================================
  // Window storage
  // ===========================================================================

  // The beat registers have no reset, so their gates do not open for one,
  // and the enable comes from the input stage alone.
  logic [1023:0] window [3];

  for (genvar w = 0; w < 3; w++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic         clk_beat;
      logic [255:0] beat_data;

      kdh_clock_gate u_gate (
        .clk         (clk),
        .enable      (store && tail == w && beat == b),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (clk_beat)
      );

      always_ff @(posedge clk_beat) begin
        beat_data <= input_data;
      end

      assign window[w][256*b +: 256] = beat_data;
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic        tap1;
  logic        tap2;
  logic        tap3;
  logic        write1;
  logic        write2;
  logic        read1;
  logic        read2;
  logic        read3;
  logic        zero1;
  logic        zero2;
  logic        zero3;
  logic [11:0] write_word1;
  logic [11:0] write_word2;
  logic [BANK_BITS-1:0] bank1;
  logic [BANK_BITS-1:0] bank2;
  logic [2:0]  tag1;
  logic [2:0]  tag2;
  logic [2:0]  tag3;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tap1       <= 1'b0;
      tap2       <= 1'b0;
      tap3       <= 1'b0;
      write1     <= 1'b0;
      write2     <= 1'b0;
      read1      <= 1'b0;
      read2      <= 1'b0;
      read3      <= 1'b0;
      zero1      <= 1'b0;
      zero2      <= 1'b0;
      zero3      <= 1'b0;
      feat_valid <= 1'b0;
    end else begin
      tap1       <= win_read && !lb_write;
      tap2       <= tap1;
      tap3       <= tap2;
      write1     <= lb_write;
      write2     <= write1;
      read1      <= lb_read;
      read2      <= read1;
      read3      <= read2;
      zero1      <= feat_zero;
      zero2      <= zero1;
      zero3      <= zero2;
      feat_valid <= read3 || tap3 || zero3;
    end
  end

  always_ff @(posedge clk) begin
    write_word1 <= lb_word;
    write_word2 <= write_word1;
    bank1       <= lb_word[8 +: BANK_BITS];
    bank2       <= bank1;
    tag1        <= op_tag;
    tag2        <= tag1;
    tag3        <= tag2;
    feat_tag    <= tag3;
  end

  // Window read and two stages towards the slices, shared by taps and by
  // line-buffer writes
  logic [8*LANES-1:0] window_read;
  logic [8*LANES-1:0] window_stage;
  logic               window_stage_enable;
  logic               clk_window_read;
  logic               clk_window_stage;

  // The window registers have no reset, so their gates do not open for one.
  // win_read is a register in the sequencer and is known only in its own
  // cycle, so the read gate takes it unchanged.
  kdh_clock_gate u_gate_window_read (
    .clk         (clk),
    .enable      (win_read),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_window_read)
  );

  always_ff @(posedge clk_window_read) begin
    window_read <= window[win_slot][8*LANES*win_part +: 8*LANES];
  end

  // Equal to tap1 || write1
  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_stage_enable <= 1'b0;
    end else begin
      window_stage_enable <= win_read || lb_write;
    end
  end

  kdh_clock_gate u_gate_window_stage (
    .clk         (clk),
    .enable      (window_stage_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_window_stage)
  );

  always_ff @(posedge clk_window_stage) begin
    window_stage <= window_read;
  end

  // ===========================================================================
  // Line-buffer slices
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [7:0]       addr;
    logic [BANKS-1:0] ce;
    logic             we;
    logic [127:0]     slice_stage;
    logic [127:0]     rd_out [BANKS];
    logic [127:0]     read_data;
    logic [127:0]     distribute;
    logic             stage_enable;
    logic             clk_slice_stage;
    logic             clk_read_data;
    logic             clk_distribute;

    // Slice address register: reads at once, writes when their data has
    // reached the slice
    always_ff @(posedge clk) begin
      if (core_rst) begin
        ce           <= '0;
        we           <= 1'b0;
        stage_enable <= 1'b0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          ce[b] <= (lb_read && lb_word[11:8] == 4'(b)) || (write2 && write_word2[11:8] == 4'(b));
        end
        we           <= write2;
        stage_enable <= tap1 || write1;
      end
    end

    always_ff @(posedge clk) begin
      addr <= write2 ? write_word2[7:0] : lb_word[7:0];
    end

    kdh_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_slice_stage)
    );

    always_ff @(posedge clk_slice_stage) begin
      slice_stage <= window_stage[128*s +: 128];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      kdh_sram_256x128 u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (ce[b]),
        .we        (we),
        .addr      (addr),
        .wdata     (slice_stage),
        .rdata     (rd_out[b])
      );
    end

    kdh_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read2),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_read_data)
    );

    always_ff @(posedge clk_read_data) begin
      read_data <= rd_out[bank2];
    end

    kdh_clock_gate u_gate_distribute (
      .clk         (clk),
      .enable      (read3 || tap3 || zero3),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_distribute)
    );

    always_ff @(posedge clk_distribute) begin
      if (zero3) begin
        distribute <= '0;
      end else if (read3) begin
        distribute <= read_data;
      end else begin
        distribute <= slice_stage;
      end
    end

    assign feat_data[128*s +: 128] = distribute;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  single_beat: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    accept |-> !input_valid
  ) else $error("two beats in flight at the input");

  count_settled: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    start |-> !count_carry
  ) else $error("frame start before the frame counter settled");

  port_free: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    lb_read |-> !write2
  ) else $error("line-buffer read met a write");

  window_read_free: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    lb_read |-> !win_read
  ) else $error("line-buffer read and window read in one operation");

  pop_filled: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    win_pop |-> count != 2'd0
  ) else $error("window pop with no position held");

endmodule

// =============================================================================
// kdh_peak.sv    Score, 3x3 maximum and record queue
// =============================================================================

module kdh_peak (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Centre start from the sequencer
  output logic          start_ok,
  input  logic          centre_start,
  input  logic [8:0]    centre_x,
  input  logic [7:0]    centre_y,
  input  logic [15:0]   centre_frame,
  input  logic          centre_camera,
  input  logic [8:0]    centre_width,
  input  logic [7:0]    centre_height,
  input  logic [15:0]   centre_threshold,
  input  logic [4:0]    centre_head_shift,

  // Logits from the head reduction
  input  logic          logit_valid,
  input  logic [91:0]   logit_data,

  // Compressor
  input  logic          desc_done,
  input  logic [7:0]    desc_scale,
  output logic [8:0]    desc_slot_x,
  output logic          desc_slot_parity,

  // Record queue to the emitter
  output logic          rec_valid,
  output logic          rec_eof,
  output logic [8:0]    rec_x,
  output logic [7:0]    rec_y,
  output logic          rec_parity,
  output logic [15:0]   rec_score,
  output logic [7:0]    rec_scale,
  output logic [31:0]   rec_count,
  output logic          rec_camera,
  output logic [15:0]   rec_frame,
  input  logic          rec_pop,

  // Record held by the emitter
  input  logic          emit_slot_valid,
  input  logic [8:0]    emit_slot_x,
  input  logic          emit_slot_parity,

  output logic          peak_idle
);

  import kdh_tables_pkg::*;

  localparam int CENTRES      = 4;
  localparam int RECORDS      = 8;
  localparam int MOST_RECORDS = 5;

  typedef struct packed {
    logic [8:0]  x;
    logic [7:0]  y;
    logic        parity;
    logic [15:0] frame;
    logic        camera;
    logic [8:0]  width;
    logic [7:0]  height;
    logic [15:0] threshold;
    logic [4:0]  head_shift;
  } centre_t;

  typedef struct packed {
    logic        eof;
    logic        camera;
    logic [15:0] frame;
    logic [8:0]  x;
    logic        parity;
    logic [31:0] payload;
  } record_t;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COMPARE,
    DECIDE,
    PUSH_MIDDLE,
    PUSH_BOTTOM,
    EDGE,
    END_FRAME
  } engine_t;

  // ===========================================================================
  // Centres in flight
  // ===========================================================================

  centre_t             centre   [CENTRES];
  logic [15:0]         score    [CENTRES];
  logic [7:0]          scale    [CENTRES];
  logic [CENTRES-1:0]  score_ok;
  logic [CENTRES-1:0]  scale_ok;
  logic [1:0]          start_pointer;
  logic [1:0]          logit_pointer;
  logic [1:0]          done_pointer;
  logic [1:0]          take_pointer;
  logic [2:0]          centre_count;
  logic                take;
  logic [8:0]          next_x;
  logic                next_parity;
  logic [8:0]          last_width;
  logic                started;
  logic [8:0]          latest_x;
  logic [7:0]          latest_y;
  logic [8:0]          latest_width;
  logic [7:0]          latest_height;
  logic                final_column;

  // The sequencer starts centres in raster order, rows counted across
  // frames, so the next centre's slot is known before it starts. The row
  // parity selects the slot in both buffers. The prediction and the
  // reservation below are updated after a start from a copy of its
  // position, to keep the sequencer's wires out of these paths.
  always_ff @(posedge clk) begin
    if (centre_start) begin
      latest_x      <= centre_x;
      latest_y      <= centre_y;
      latest_width  <= centre_width;
      latest_height <= centre_height;
    end
  end

  assign final_column = latest_x == latest_width - 1'b1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      started     <= 1'b0;
      next_x      <= '0;
      next_parity <= 1'b0;
      last_width  <= 9'd320;
    end else begin
      started <= centre_start;
      if (started) begin
        next_x      <= final_column ? 9'd0 : latest_x + 1'b1;
        next_parity <= next_parity ^ final_column;
        last_width  <= latest_width;
      end
    end
  end

  // A centre starts only in the cycle after start_ok, so each entry gate
  // opens from a register when start_ok is high and its entry is the next
  // to be written. The start itself comes in as a load enable. The entries
  // have no reset, so their gates do not open for one.
  logic [1:0] start_pointer_next;

  assign start_pointer_next = centre_start ? start_pointer + 1'b1 : start_pointer;

  for (genvar index = 0; index < CENTRES; index++) begin : g_centre
    logic    entry_enable;
    logic    entry_clk;
    centre_t entry;

    always_ff @(posedge clk) begin
      if (core_rst)
        entry_enable <= 1'b0;
      else
        entry_enable <= start_ok && start_pointer_next == 2'(index);
    end

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (centre_start && start_pointer == 2'(index))
        entry <= '{x:          centre_x,
                   y:          centre_y,
                   parity:     next_parity,
                   frame:      centre_frame,
                   camera:     centre_camera,
                   width:      centre_width,
                   height:     centre_height,
                   threshold:  centre_threshold,
                   head_shift: centre_head_shift};
    end

    assign centre[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pointer <= '0;
      done_pointer  <= '0;
      take_pointer  <= '0;
      centre_count  <= '0;
    end else begin
      if (centre_start)
        start_pointer <= start_pointer + 1'b1;
      if (desc_done)
        done_pointer <= done_pointer + 1'b1;
      if (take)
        take_pointer <= take_pointer + 1'b1;
      centre_count <= centre_count + 3'(centre_start) - 3'(take);
    end
  end

  // Descriptor slot of the oldest centre not yet compressed
  always_ff @(posedge clk) begin
    desc_slot_x      <= centre[done_pointer].x;
    desc_slot_parity <= centre[done_pointer].parity;
  end

  // ===========================================================================
  // Score
  // ===========================================================================

  logic [91:0]        logits;
  logic               logits_valid;
  logic [1:0]         logits_entry;
  logic signed [23:0] rep_difference;
  logic signed [23:0] rel_difference;
  logic [4:0]         head_shift;
  logic signed [7:0]  rep_index;
  logic signed [7:0]  rel_index;
  logic [7:0]         rep;
  logic [7:0]         rel;
  logic [11:0]        product_high;
  logic [11:0]        product_low;
  logic [3:0]         score_valid;
  logic [1:0]         score_entry [4];

  function automatic logic signed [7:0] clamp8(input logic signed [23:0] value);
    if (value > 24'sd127)
      clamp8 = 8'sd127;
    else if (value < -24'sd128)
      clamp8 = -8'sd128;
    else
      clamp8 = value[7:0];
  endfunction

  // The logits are registered on arrival because they come from across the
  // lane array.
  logic logit_clk;

  kdh_clock_gate u_logit_gate (
    .clk         (clk),
    .enable      (logit_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (logit_clk)
  );

  always_ff @(posedge logit_clk)
    logits <= logit_data;

  always_ff @(posedge clk) begin
    logits_entry   <= logit_pointer;
    rep_difference <= 24'($signed(logits[22:0]))  - 24'($signed(logits[45:23]));
    rel_difference <= 24'($signed(logits[68:46])) - 24'($signed(logits[91:69]));
    head_shift     <= centre[logits_entry].head_shift;

    rep_index <= clamp8(rep_difference >>> head_shift);
    rel_index <= clamp8(rel_difference >>> head_shift);

    rep <= sig_lookup(rep_index);
    rel <= sig_lookup(rel_index);

    product_high <= rep * rel[7:4];
    product_low  <= rep * rel[3:0];

    score_entry[0] <= logits_entry;
    for (int stage = 1; stage < 4; stage++)
      score_entry[stage] <= score_entry[stage - 1];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      logit_pointer <= '0;
      logits_valid  <= 1'b0;
      score_valid   <= '0;
    end else begin
      if (logit_valid)
        logit_pointer <= logit_pointer + 1'b1;
      logits_valid <= logit_valid;
      score_valid  <= {score_valid[2:0], logits_valid};
    end
  end

  // Results of each centre, paired in start order
  always_ff @(posedge clk) begin
    if (score_valid[3])
      score[score_entry[3]] <= {product_high, 4'd0} + 16'(product_low);
    if (desc_done)
      scale[done_pointer] <= desc_scale;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      score_ok <= '0;
      scale_ok <= '0;
    end else begin
      for (int index = 0; index < CENTRES; index++) begin
        if (score_valid[3] && score_entry[3] == 2'(index))
          score_ok[index] <= 1'b1;
        else if (take && take_pointer == 2'(index))
          score_ok[index] <= 1'b0;

        if (desc_done && done_pointer == 2'(index))
          scale_ok[index] <= 1'b1;
        else if (take && take_pointer == 2'(index))
          scale_ok[index] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Decision engine
  // ===========================================================================

  engine_t     state;
  logic [2:0]  step;
  logic        edge_pass;
  centre_t     current;
  logic [15:0] current_score;
  logic [7:0]  current_scale;
  logic        row_end;
  logic        last_row;
  logic        at_row_end;
  logic        at_frame_end;
  logic        two_rows_above;
  logic        row_above;

  assign take = state == IDLE && centre_count != 3'd0 && score_ok[take_pointer] && scale_ok[take_pointer];

  assign row_end        = current.x == current.width - 1'b1;
  assign last_row       = current.y == current.height - 1'b1;
  assign row_above      = current.y >= 8'd1;
  assign two_rows_above = current.y >= 8'd2;

  always_ff @(posedge clk) begin
    if (take) begin
      current       <= centre[take_pointer];
      current_score <= score[take_pointer];
      current_scale <= scale[take_pointer];
    end
  end

  // Ends of row and frame, registered for the step after PUSH_BOTTOM
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      at_row_end   <= row_end;
      at_frame_end <= row_end && last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state     <= IDLE;
      step      <= '0;
      edge_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state     <= READ;
            step      <= '0;
            edge_pass <= 1'b0;
          end
        end

        READ: begin
          step <= step + 1'b1;
          if (step == 3'd4)
            state <= COMPARE;
        end

        COMPARE:
          state <= DECIDE;

        DECIDE:
          state <= PUSH_MIDDLE;

        PUSH_MIDDLE:
          state <= PUSH_BOTTOM;

        PUSH_BOTTOM: begin
          if (at_row_end && !edge_pass) begin
            state     <= EDGE;
            edge_pass <= 1'b1;
          end else if (at_frame_end) begin
            state <= END_FRAME;
          end else begin
            state <= IDLE;
          end
        end

        EDGE:
          state <= COMPARE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // ===========================================================================
  // Score buffer
  // ===========================================================================

  // Slot (x, parity) is word x of macro parity for x below 256, and word
  // 64 * parity + x - 256 of macro 2 above.
  logic [2:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [23:0] sram_wdata;
  logic [63:0] sram_rdata [3];
  logic [2:0]  read_select;
  logic [23:0] read_word;
  logic [15:0] top_word;
  logic [23:0] middle_word;

  function automatic logic [2:0] slot_macro(input logic parity, input logic high_column);
    slot_macro = high_column ? 3'b100 : (parity ? 3'b010 : 3'b001);
  endfunction

  function automatic logic [7:0] slot_address(input logic parity, input logic [8:0] x);
    slot_address = x[8] ? {1'b0, parity, x[5:0]} : x[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sram_ce <= '0;
      sram_we <= 1'b0;
    end else if (state == READ && step == 3'd0) begin
      sram_ce <= two_rows_above ? slot_macro(current.parity, current.x[8]) : 3'b000;
      sram_we <= 1'b0;
    end else if (state == READ && step == 3'd1) begin
      sram_ce <= row_above ? slot_macro(!current.parity, current.x[8]) : 3'b000;
      sram_we <= 1'b0;
    end else if (state == READ && step == 3'd2) begin
      sram_ce <= slot_macro(current.parity, current.x[8]);
      sram_we <= 1'b1;
    end else begin
      sram_ce <= '0;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr   <= slot_address(current.parity ^ (state == READ && step == 3'd1), current.x);
    sram_wdata  <= {current_scale, current_score};
    read_select <= sram_ce & ~{3{sram_we}};
  end

  for (genvar index = 0; index < 3; index++) begin : g_macro
    kdh_sram_256x64 u_sram (
      .clk       (clk),
      .ce        (sram_ce[index]),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     ({40'd0, sram_wdata}),
      .rdata     (sram_rdata[index]),
      .scan_mode (scan_mode)
    );
  end

  always_comb begin
    read_word = '0;
    for (int index = 0; index < 3; index++)
      read_word |= sram_rdata[index][23:0] & {24{read_select[index]}};
  end

  // Row y-2 arrives in step 2, row y-1 in step 3
  always_ff @(posedge clk) begin
    if (state == READ && step == 3'd2)
      top_word <= read_word[15:0];
    if (state == READ && step == 3'd3)
      middle_word <= read_word;
  end

  // ===========================================================================
  // Window
  // ===========================================================================

  // Rows 0 to 2 hold y-2 to y, columns 0 to 2 hold x-2 to x. A position
  // outside the frame is marked empty and never suppresses a neighbour.
  logic [15:0] window_score [3][3];
  logic [7:0]  window_scale [1:2][3];
  logic        window_full  [3][3];
  logic [15:0] middle_centre;
  logic [15:0] bottom_centre;
  logic        shift_in;
  logic        shift_empty;

  assign shift_in    = state == READ && step == 3'd4;
  assign shift_empty = state == EDGE;

  always_ff @(posedge clk) begin
    if (shift_in || shift_empty) begin
      for (int row = 0; row < 3; row++) begin
        window_score[row][0] <= window_score[row][1];
        window_score[row][1] <= window_score[row][2];
      end
      for (int row = 1; row < 3; row++) begin
        window_scale[row][0] <= window_scale[row][1];
        window_scale[row][1] <= window_scale[row][2];
      end
      window_score[0][2] <= top_word;
      window_score[1][2] <= middle_word[15:0];
      window_scale[1][2] <= middle_word[23:16];
      window_score[2][2] <= current_score;
      window_scale[2][2] <= current_scale;

      // Copies of the two centres for the comparisons
      middle_centre <= window_score[1][2];
      bottom_centre <= window_score[2][2];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int row = 0; row < 3; row++)
        for (int column = 0; column < 3; column++)
          window_full[row][column] <= 1'b0;
    end else if (shift_in || shift_empty) begin
      for (int row = 0; row < 3; row++) begin
        window_full[row][0] <= window_full[row][1] && !(shift_in && current.x == 9'd0);
        window_full[row][1] <= window_full[row][2] && !(shift_in && current.x == 9'd0);
      end
      window_full[0][2] <= shift_in && two_rows_above;
      window_full[1][2] <= shift_in && row_above;
      window_full[2][2] <= shift_in;
    end
  end

  // ===========================================================================
  // Decisions
  // ===========================================================================

  // The comparisons are split at the byte boundary, registered in COMPARE
  // and combined in DECIDE. A step decides (x-1, y-1), and also (x-1, y) on
  // the last row. The edge pass repeats both for column W-1.
  logic [2:0]  middle_compare [8];
  logic [2:0]  bottom_compare [5];
  logic [2:0]  middle_threshold;
  logic [2:0]  bottom_threshold;
  logic        middle_beaten;
  logic        bottom_beaten;
  logic        middle_due;
  logic        bottom_due;
  logic        middle_push;
  logic        bottom_push;
  logic        middle_release;
  logic        bottom_release;
  logic [8:0]  decision_x;

  // Upper byte greater, upper byte equal, lower byte greater
  function automatic logic [2:0] split_compare(input logic [15:0] a, input logic [15:0] b);
    split_compare = {a[15:8] > b[15:8], a[15:8] == b[15:8], a[7:0] > b[7:0]};
  endfunction

  function automatic logic greater(input logic [2:0] split);
    greater = split[2] || (split[1] && split[0]);
  endfunction

  assign middle_due = row_above && (edge_pass || current.x != 9'd0);
  assign bottom_due = last_row && (edge_pass || current.x != 9'd0);

  // An empty position compares as not greater. Window position p is row
  // p / 3 and column p % 3, and the centres are at 4 and 7.
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      middle_threshold <= split_compare(middle_centre, current.threshold);
      bottom_threshold <= split_compare(bottom_centre, current.threshold);

      for (int index = 0; index < 8; index++) begin
        int position;

        position = index + int'(index >= 4);
        middle_compare[index] <= split_compare(window_score[position / 3][position % 3], middle_centre)
                               & {3{window_full[position / 3][position % 3]}};
      end

      for (int index = 0; index < 5; index++) begin
        int position;

        position = 3 + index + int'(index >= 4);
        bottom_compare[index] <= split_compare(window_score[position / 3][position % 3], bottom_centre)
                               & {3{window_full[position / 3][position % 3]}};
      end
    end
  end

  always_comb begin
    middle_beaten = 1'b0;
    for (int index = 0; index < 8; index++)
      middle_beaten |= greater(middle_compare[index]);

    bottom_beaten = 1'b0;
    for (int index = 0; index < 5; index++)
      bottom_beaten |= greater(bottom_compare[index]);
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      middle_push    <= middle_due && greater(middle_threshold) && !middle_beaten;
      bottom_push    <= bottom_due && greater(bottom_threshold) && !bottom_beaten;
      middle_release <= middle_due;
      bottom_release <= bottom_due;
      decision_x     <= edge_pass ? current.x : current.x - 1'b1;
    end
  end

  // ===========================================================================
  // Record queue
  // ===========================================================================

  record_t             record   [RECORDS];
  logic [RECORDS-1:0]  held;
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [3:0]          record_count;
  logic                push;
  record_t             push_record;
  logic                pop;
  logic [16:0]         keypoints;
  logic [4:0]          reserved;
  logic                release_entry;
  logic [3:0]          start_edges;
  logic                cost_valid;

  always_comb begin
    push        = 1'b0;
    push_record = '{eof:     1'b0,
                    camera:  current.camera,
                    frame:   current.frame,
                    x:       decision_x,
                    parity:  !current.parity,
                    payload: {current.y - 1'b1, window_score[1][1], window_scale[1][1]}};

    if (state == PUSH_MIDDLE) begin
      push = middle_push;
    end else if (state == PUSH_BOTTOM) begin
      push                = bottom_push;
      push_record.parity  = current.parity;
      push_record.payload = {current.y, window_score[2][1], window_scale[2][1]};
    end else if (state == END_FRAME) begin
      push                = 1'b1;
      push_record.eof     = 1'b1;
      push_record.payload = 32'(keypoints);
    end
  end

  assign pop = rec_pop;

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic    record_clk;
    record_t entry;

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(index)),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk)
      entry <= push_record;

    assign record[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held          <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      record_count  <= '0;
      keypoints     <= '0;
    end else begin
      for (int index = 0; index < RECORDS; index++) begin
        if (push && write_pointer == 3'(index))
          held[index] <= 1'b1;
        else if (pop && read_pointer == 3'(index))
          held[index] <= 1'b0;
      end

      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      record_count <= record_count + 4'(push) - 4'(pop);

      if (state == END_FRAME)
        keypoints <= '0;
      else if (push)
        keypoints <= keypoints + 1'b1;
    end
  end

  assign rec_valid  = record_count != 4'd0;
  assign rec_eof    = record[read_pointer].eof;
  assign rec_x      = record[read_pointer].x;
  assign rec_parity = record[read_pointer].parity;
  assign rec_camera = record[read_pointer].camera;
  assign rec_frame  = record[read_pointer].frame;
  assign rec_count  = record[read_pointer].payload;
  assign rec_y      = record[read_pointer].payload[31:24];
  assign rec_score  = record[read_pointer].payload[23:8];
  assign rec_scale  = record[read_pointer].payload[7:0];

  // ===========================================================================
  // Start check
  // ===========================================================================

  // Every started centre reserves a queue entry for each decision it can
  // cause, so a push never finds the queue full. The edges of the start
  // are registered first, and its cost is added in the next cycle.
  function automatic logic [2:0] record_cost(input logic [3:0] edges);
    logic first_column;
    logic first_row;
    logic right_edge;
    logic bottom_edge;

    {first_column, first_row, right_edge, bottom_edge} = edges;
    record_cost = 3'(!first_row && !first_column)
                + 3'(bottom_edge && !first_column)
                + 3'(right_edge && !first_row)
                + (right_edge && bottom_edge ? 3'd2 : 3'd0);
  endfunction

  assign release_entry = (state == PUSH_MIDDLE && middle_release)
                      || (state == PUSH_BOTTOM && bottom_release)
                      || state == END_FRAME;

  always_ff @(posedge clk) begin
    if (started)
      start_edges <= {latest_x == 9'd0, latest_y == 8'd0, final_column, latest_y == latest_height - 1'b1};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cost_valid <= 1'b0;
      reserved   <= '0;
    end else begin
      cost_valid <= started;
      reserved   <= reserved + (cost_valid ? 5'(record_cost(start_edges)) : 5'd0) - 5'(release_entry);
    end
  end

  // The slot of centre (x, y) last held (x, y-2). That centre is decided
  // once the W-2 centres started after (x+1, y-1) are the only ones still
  // in flight, and its record, if any, must have left the queue and the
  // emitter. start_ok is low for three cycles after a start, so the next
  // start always sees the counts that include it.
  logic       slot_pending;
  logic [3:0] in_flight;

  always_comb begin
    slot_pending = emit_slot_valid && emit_slot_x == next_x && emit_slot_parity == next_parity;
    for (int index = 0; index < RECORDS; index++)
      if (held[index] && !record[index].eof && record[index].x == next_x && record[index].parity == next_parity)
        slot_pending = 1'b1;
  end

  assign in_flight = 4'(centre_count) + 4'(state != IDLE);

  always_ff @(posedge clk) begin
    if (core_rst)
      start_ok <= 1'b0;
    else
      start_ok <= !centre_start
               && !started
               && !cost_valid
               && centre_count != 3'(CENTRES)
               && 5'(record_count) + reserved <= 5'(RECORDS - MOST_RECORDS)
               && 9'(in_flight) + 9'd2 <= last_width
               && !slot_pending;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      peak_idle <= 1'b0;
    else
      peak_idle <= centre_count == 3'd0 && state == IDLE && record_count == 4'd0;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Registers start random in simulation, so the checks wait for the first
  // core reset.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst)
      reset_seen <= 1'b1;
  end

  // The slot prediction holds only for starts in raster order
  raster_order: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    centre_start |-> centre_x == next_x
                  && (centre_x == 9'd0 ? centre_y == 8'd0 || centre_y == latest_y + 8'd1 : centre_y == latest_y)
  ) else $error("centre (%0d, %0d) started out of raster order", centre_x, centre_y);

  start_allowed: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    centre_start |-> $past(start_ok) && centre_count != 3'(CENTRES)
  ) else $error("centre started without start_ok");

  // Results are paired with centres in start order, one report each
  logits_started: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    logit_valid |-> centre_count != 3'd0
  ) else $error("logits without a centre in flight");

  done_once: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    desc_done |-> centre_count != 3'd0 && !scale_ok[done_pointer]
  ) else $error("descriptor report without a centre waiting for it");

  // The engine decides one centre at a time, within its reservation
  reservation_held: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    release_entry |-> reserved != 5'd0
  ) else $error("decision without a reserved queue entry");

  queue_room: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    push |-> record_count != 4'(RECORDS)
  ) else $error("push to a full record queue");

  queue_filled: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    pop |-> record_count != 4'd0
  ) else $error("pop from an empty record queue");
`endif

endmodule

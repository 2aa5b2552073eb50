// =============================================================================
// kdh_emit.sv    Keypoint record beats on the output stream
// =============================================================================

module kdh_emit (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          core_rst_early,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Record queue
  input  logic          rec_valid,
  input  logic          rec_eof,
  input  logic [8:0]    rec_x,
  input  logic [7:0]    rec_y,
  input  logic          rec_parity,
  input  logic [15:0]   rec_score,
  input  logic [7:0]    rec_scale,
  input  logic [31:0]   rec_count,
  input  logic          rec_camera,
  input  logic [15:0]   rec_frame,
  output logic          rec_pop,

  // Descriptor buffer read port
  output logic          desc_read,
  output logic [8:0]    desc_read_x,
  output logic          desc_read_parity,
  output logic [1:0]    desc_read_word,
  input  logic          desc_read_grant,
  input  logic          desc_rdata_valid,
  input  logic [127:0]  desc_rdata,

  // Record held here, for the start check
  output logic          emit_slot_valid,
  output logic [8:0]    emit_slot_x,
  output logic          emit_slot_parity,

  // Status
  input  logic          peak_idle,
  output logic          back_idle,
  output logic          eof_sent,

  // Keypoint stream
  output logic [127:0]  kp_tdata,
  output logic          kp_tvalid,
  input  logic          kp_tready,
  output logic          kp_tlast,
  output logic [1:0]    kp_tuser
);

  // ===========================================================================
  // Record in progress
  // ===========================================================================

  logic         held;
  logic         held_eof;
  logic [127:0] header;
  logic [2:0]   beat;
  logic         word_ready;
  logic         slot_free;
  logic         out_free;
  logic         load_header;
  logic         load_word;

  // Kept as a net, so that synthesis leaves kp_tready, which arrives late
  // from the port, near the enable of the data gate
  (* keep *) logic load;

  assign rec_pop     = rec_valid && !held;
  assign out_free    = !kp_tvalid || kp_tready;
  assign load_header = held && beat == 3'd0 && out_free;
  assign load_word   = held && beat != 3'd0 && word_ready && out_free;
  assign load        = load_header || load_word;

  // Header or end-of-frame beat, built when the record is taken
  always_ff @(posedge clk) begin
    if (rec_pop) begin
      header         <= '0;
      header[79:64]  <= rec_frame;
      header[56]     <= rec_camera;
      if (rec_eof) begin
        header[31:0] <= rec_count;
      end else begin
        header[55:48] <= rec_scale;
        header[47:32] <= rec_score;
        header[23:16] <= rec_y;
        header[8:0]   <= rec_x;
      end
      held_eof         <= rec_eof;
      emit_slot_x      <= rec_x;
      emit_slot_parity <= rec_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held <= 1'b0;
      beat <= '0;
    end else if (rec_pop) begin
      held <= 1'b1;
      beat <= '0;
    end else if (load) begin
      held <= !(held_eof || beat == 3'd4);
      beat <= beat + 1'b1;
    end
  end

  // The slot is released once its last descriptor word is read
  always_ff @(posedge clk) begin
    if (core_rst)
      slot_free <= 1'b1;
    else if (rec_pop)
      slot_free <= rec_eof;
    else if (desc_rdata_valid && desc_read_word == 2'd3)
      slot_free <= 1'b1;
  end

  assign emit_slot_valid = held && !slot_free;

  // ===========================================================================
  // Descriptor reads
  // ===========================================================================

  // One word is read ahead: the next request goes out as the previous word
  // moves to the output register, so the read data register of the buffer
  // is never overwritten before it is used.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc_read  <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (rec_pop)
        desc_read <= !rec_eof;
      else if (load_word && beat != 3'd4)
        desc_read <= 1'b1;
      else if (desc_read_grant)
        desc_read <= 1'b0;

      if (desc_rdata_valid)
        word_ready <= 1'b1;
      else if (load_word)
        word_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop) begin
      desc_read_x      <= rec_x;
      desc_read_parity <= rec_parity;
      desc_read_word   <= '0;
    end else if (load_word && beat != 3'd4) begin
      desc_read_word <= 2'(beat);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic data_clk;

  kdh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The source is chosen by the beat count alone, so kp_tready reaches only
  // the clock gate and the valid flag.
  always_ff @(posedge data_clk)
    kp_tdata <= (beat == 3'd0) ? header : desc_rdata;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      kp_tvalid <= 1'b0;
      kp_tlast  <= 1'b0;
      kp_tuser  <= '0;
    end else if (load) begin
      kp_tvalid <= 1'b1;
      kp_tlast  <= held_eof || beat == 3'd4;
      kp_tuser  <= (beat == 3'd0) ? {1'b1, held_eof} : 2'b00;
    end else if (kp_tready) begin
      kp_tvalid <= 1'b0;
    end

    // Low from the edge at which the reset asserts
    if (core_rst_early)
      kp_tvalid <= 1'b0;
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      eof_sent  <= 1'b0;
      back_idle <= 1'b0;
    end else begin
      eof_sent  <= kp_tvalid && kp_tready && kp_tuser[0];
      back_idle <= peak_idle && !rec_valid && !held && !kp_tvalid;
    end
  end

endmodule

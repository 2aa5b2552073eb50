// =============================================================================
// kdh_cfg.sv    Register port, control registers and weight staging
// =============================================================================

module kdh_cfg (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         core_rst,
  input  logic         lite_rst,
  input  logic         lite_rst_early,
  input  logic         scan_en,
  input  logic         scan_mode,

  // AXI4-Lite slave (lite_clk)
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

  // Settings and weight writes to the front (clk)
  output logic         set_pause,
  output logic [8:0]   set_width,
  output logic [7:0]   set_height,
  output logic [15:0]  set_threshold,
  output logic [4:0]   set_head_shift,
  output logic         wr_valid,
  output logic [8:0]   wr_line,
  output logic [511:0] wr_data,
  output logic         wr_busy,

  // Status (clk)
  input  logic         front_idle,
  input  logic         front_waiting,
  input  logic         back_idle,
  input  logic         eof_sent
);

  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4B44_4801;

  // Register offsets, as word indexes
  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_CTRL        = 3'd1;
  localparam logic [2:0] REG_STATUS      = 3'd2;
  localparam logic [2:0] REG_IRQ_STATUS  = 3'd3;
  localparam logic [2:0] REG_FRAME_SIZE  = 3'd4;
  localparam logic [2:0] REG_THRESHOLD   = 3'd5;
  localparam logic [2:0] REG_HEAD_SHIFT  = 3'd6;
  localparam logic [2:0] REG_FRAME_COUNT = 3'd7;

  // ===========================================================================
  // Register port (lite_clk)
  // ===========================================================================

  logic        write_address_held;
  logic [15:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_size_ok;
  logic        read_address_held;
  logic [15:0] read_address;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic        request_toggle;
  logic        answer_seen;

  logic        request_seen;
  logic        answer_toggle;
  logic [1:0]  answer_response;
  logic [31:0] answer_data;
  logic        irq_enable;
  logic        frame_done;

  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        issue_write;
  logic        issue_read;
  logic        finish;
  logic        reply_write;
  logic        reply_read;

  logic        write_address_next;
  logic        write_data_next;
  logic        read_address_next;
  logic        request_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        open_next;

  assign write_address_take = cfg_awvalid && cfg_awready;
  assign write_data_take    = cfg_wvalid && cfg_wready;
  assign read_address_take  = cfg_arvalid && cfg_arready;

  assign issue_write = !request && !cfg_bvalid && !cfg_rvalid && write_address_held && write_data_held;
  assign issue_read  = !request && !cfg_bvalid && !cfg_rvalid && read_address_held && !write_address_held && !write_data_held;

  // While the core is in reset, an access is answered here with SLVERR, and
  // an access that the reset cuts ends the same way.
  assign finish      = request && (core_rst || answer_toggle != answer_seen);
  assign reply_write = (issue_write && core_rst) || (finish && request_write);
  assign reply_read  = (issue_read && core_rst) || (finish && !request_write);

  always_comb begin
    write_address_next = (write_address_held && !reply_write) || write_address_take;
    write_data_next    = (write_data_held && !reply_write) || write_data_take;
    read_address_next  = (read_address_held && !reply_read) || read_address_take;
    request_next       = (request && !finish) || ((issue_write || issue_read) && !core_rst);
    bvalid_next        = (cfg_bvalid && !cfg_bready) || reply_write;
    rvalid_next        = (cfg_rvalid && !cfg_rready) || reply_read;
    open_next          = !request_next && !bvalid_next && !rvalid_next;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      request            <= 1'b0;
      request_write      <= 1'b0;
      cfg_bresp          <= OKAY;
      cfg_rresp          <= OKAY;
    end else begin
      write_address_held <= write_address_next;
      write_data_held    <= write_data_next;
      read_address_held  <= read_address_next;
      request            <= request_next;

      if (issue_write || issue_read)
        request_write <= issue_write;

      if (reply_write)
        cfg_bresp <= core_rst ? SLVERR : answer_response;
      if (reply_read)
        cfg_rresp <= core_rst ? SLVERR : answer_response;
    end
  end

  // Port handshake outputs
  always_ff @(posedge lite_clk) begin
    if (lite_rst || lite_rst_early) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid  <= 1'b0;
      cfg_rvalid  <= 1'b0;
      cfg_irq     <= 1'b0;
    end else begin
      cfg_bvalid  <= bvalid_next;
      cfg_rvalid  <= rvalid_next;

      // A ready rises once its valid is seen, so two accesses are never
      // taken in one cycle. A write seen with a read goes first.
      cfg_awready <= open_next && !read_address_next && !write_address_next && cfg_awvalid;
      cfg_wready  <= open_next && !read_address_next && !write_data_next && cfg_wvalid;
      cfg_arready <= open_next && !read_address_next && !write_address_next && !write_data_next
                  && cfg_arvalid && !cfg_awvalid && !cfg_wvalid;

      cfg_irq     <= frame_done && irq_enable;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (issue_write || issue_read)
      request_address <= issue_write ? write_address : read_address;
    if (write_address_take)
      write_address <= cfg_awaddr;
    if (write_data_take) begin
      write_data    <= cfg_wdata;
      write_size_ok <= cfg_wdata[8:0] >= 9'd4 && cfg_wdata[8:0] <= 9'd320
                    && cfg_wdata[23:16] >= 8'd4 && cfg_wdata[23:16] <= 8'd240;
    end
    if (read_address_take)
      read_address <= cfg_araddr;
    if (reply_read)
      cfg_rdata <= core_rst ? 32'd0 : answer_data;
  end

  // Both ends of the handshake are cleared while either domain is in reset
  always_ff @(posedge lite_clk) begin
    if (lite_rst || core_rst) begin
      request_toggle <= 1'b0;
      answer_seen    <= 1'b0;
    end else begin
      if (issue_write || issue_read)
        request_toggle <= !request_toggle;
      if (finish)
        answer_seen <= answer_toggle;
    end
  end

  // ===========================================================================
  // Access in the core domain
  // ===========================================================================

  // The request and its address and data are held levels from lite_clk
  // registers, so they are sampled on any clk edge. The two clocks are
  // synchronous and timed together.
  logic        access;
  logic [15:0] address;
  logic [2:0]  index;
  logic        register_range;
  logic        weight_range;
  logic        head_idle;
  logic        store_word;
  logic        store_line;

  assign access  = request_toggle != request_seen && !lite_rst && !core_rst;
  assign address = request_address;
  assign index   = address[4:2];

  function automatic logic in_weights(logic [15:0] byte_address);
    return (byte_address >= 16'h1000 && byte_address <= 16'h147F)
        || (byte_address >= 16'h1800 && byte_address <= 16'h1BFF)
        || (byte_address >= 16'h4000 && byte_address <= 16'h7FFF);
  endfunction

  assign register_range = address[15:5] == 11'd0;
  assign weight_range   = in_weights(address);

  assign head_idle = front_idle && back_idle;

  assign store_word = access && request_write && weight_range && head_idle;
  assign store_line = store_word && address[5:2] == 4'd15;

  always_ff @(posedge clk) begin
    if (core_rst || lite_rst) begin
      request_seen  <= 1'b0;
      answer_toggle <= 1'b0;
    end else if (access) begin
      request_seen  <= request_toggle;
      answer_toggle <= !answer_toggle;
    end
  end

  // ===========================================================================
  // Control and status registers
  // ===========================================================================

  logic [31:0] frame_count;
  logic [31:0] register_value;

  always_comb begin
    case (index)
      REG_ID:          register_value = ID_VALUE;
      REG_CTRL:        register_value = {30'd0, irq_enable, set_pause};
      REG_STATUS:      register_value = {30'd0, front_waiting, head_idle};
      REG_IRQ_STATUS:  register_value = {31'd0, frame_done};
      REG_FRAME_SIZE:  register_value = {8'd0, set_height, 7'd0, set_width};
      REG_THRESHOLD:   register_value = {16'd0, set_threshold};
      REG_HEAD_SHIFT:  register_value = {27'd0, set_head_shift};
      REG_FRAME_COUNT: register_value = frame_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      set_pause      <= 1'b0;
      irq_enable     <= 1'b0;
      frame_done     <= 1'b0;
      set_width      <= 9'd320;
      set_height     <= 8'd240;
      set_threshold  <= '0;
      set_head_shift <= '0;
      frame_count    <= '0;
    end else begin
      if (access && request_write && register_range) begin
        case (index)
          REG_CTRL: begin
            set_pause  <= write_data[0];
            irq_enable <= write_data[1];
          end
          REG_FRAME_SIZE: begin
            if (write_size_ok) begin
              set_width  <= write_data[8:0];
              set_height <= write_data[23:16];
            end
          end
          REG_THRESHOLD:
            set_threshold <= write_data[15:0];
          REG_HEAD_SHIFT:
            set_head_shift <= write_data[4:0];
          default: ;
        endcase
      end

      // An end of frame in the cycle of the clear keeps the bit set
      if (eof_sent)
        frame_done <= 1'b1;
      else if (access && request_write && register_range && index == REG_IRQ_STATUS && write_data[0])
        frame_done <= 1'b0;

      if (eof_sent)
        frame_count <= frame_count + 1'b1;
    end
  end

  // Response, held until the next access
  always_ff @(posedge clk) begin
    if (access && request_write) begin
      if (register_range)
        answer_response <= (index == REG_FRAME_SIZE && !write_size_ok) ? SLVERR : OKAY;
      else
        answer_response <= store_word ? OKAY : SLVERR;
    end

    if (access && !request_write) begin
      answer_data     <= register_range ? register_value : 32'd0;
      answer_response <= register_range ? OKAY : SLVERR;
    end
  end

  // ===========================================================================
  // Weight staging line
  // ===========================================================================

  // The staging line has no reset and keeps its words through a core reset,
  // so its clock gates stay closed while the reset is asserted.
  //
  // A store also needs the head idle, which the front and back report in
  // the same cycle. Each word gate therefore opens from a register while a
  // weight write to its word is held or being issued on the register port,
  // and the store itself comes in as a load enable.
  for (genvar word = 0; word < 16; word++) begin : g_staging
    logic        word_enable;
    logic        word_clk;
    logic [31:0] staged;

    always_ff @(posedge clk) begin
      word_enable <= !lite_rst && !core_rst
                  && ((request && request_write && in_weights(request_address)
                       && request_address[5:2] == 4'(word))
                   || (issue_write && in_weights(write_address)
                       && write_address[5:2] == 4'(word)));
    end

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (store_word && address[5:2] == 4'(word))
        staged <= write_data;
    end

    assign wr_data[32*word +: 32] = staged;
  end

  // The store to the memory follows the write to the last word of a line,
  // and wr_busy covers the store and the cycle after it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wr_valid <= 1'b0;
      wr_busy  <= 1'b0;
      wr_line  <= '0;
    end else begin
      wr_valid <= store_line;
      wr_busy  <= store_line || wr_valid;
      if (store_line)
        wr_line <= address[14] ? {1'b1, address[13:6]} : {3'd0, address[11:6]};
    end
  end

endmodule

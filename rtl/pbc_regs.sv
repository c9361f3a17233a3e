module pbc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // the byte offset of a word access is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic [34:0] reg_block_base,
  output logic [31:0] reg_block_size,
  output logic [29:0] reg_chunk_base,
  output logic [27:0] reg_chunk_count,
  output logic [34:0] reg_dump_base,
  output logic [5:0]  reg_tiles_x,
  output logic [5:0]  reg_tiles_y,
  output logic [15:0] reg_drain_idle,
  output logic        reg_start_toggle,
  output logic        reg_flush_toggle,
  output logic        reg_clear_done_toggle,
  output logic        reg_clear_error_toggle,
  output logic        reg_clear_reject_toggle,
  output logic        reg_in_reset,

  input  logic [2:0]  core_state,
  input  logic        core_done,
  input  logic        core_error,
  input  logic        core_reject,
  input  logic [3:0]  core_code,
  input  logic        core_in_reset,
  input  logic [31:0] core_triangles,
  input  logic [31:0] core_vertices,
  input  logic [31:0] core_blocks,
  input  logic [31:0] core_restarts,
  input  logic [31:0] core_entries,
  input  logic [31:0] core_beats
);

  // register map
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TRIANGLES = 10'h010;
  localparam logic [9:0] WORD_VERTICES = 10'h011;
  localparam logic [9:0] WORD_BLOCKS = 10'h012;
  localparam logic [9:0] WORD_RESTARTS = 10'h013;
  localparam logic [9:0] WORD_ENTRIES = 10'h014;
  localparam logic [9:0] WORD_BEATS = 10'h015;
  localparam logic [31:0] ID_VALUE = 32'h5042_4301;

  // read-write registers, IRQ_ENABLE at word 3 up to DUMP_BASE_HI at word 13
  localparam int RW_COUNT = 11;
  localparam logic [9:0] RW_FIRST_WORD = 10'h003;
  localparam int REG_IRQ_ENABLE = 0;
  localparam int REG_BLOCK_BASE_LO = 1;
  localparam int REG_BLOCK_BASE_HI = 2;
  localparam int REG_BLOCK_SIZE = 3;
  localparam int REG_CHUNK_BASE_LO = 4;
  localparam int REG_CHUNK_BASE_HI = 5;
  localparam int REG_CHUNK_COUNT = 6;
  localparam int REG_GRID = 7;
  localparam int REG_DRAIN_IDLE = 8;
  localparam int REG_DUMP_BASE_LO = 9;
  localparam int REG_DUMP_BASE_HI = 10;

  function automatic logic [31:0] rw_mask(input int r);
    case (r)
      REG_IRQ_ENABLE: rw_mask = 32'h0000_0003;
      REG_BLOCK_BASE_LO: rw_mask = 32'hFFFF_FFE0;
      REG_BLOCK_BASE_HI: rw_mask = 32'h0000_00FF;
      REG_BLOCK_SIZE: rw_mask = 32'hFFFF_FFFF;
      REG_CHUNK_BASE_LO: rw_mask = 32'hFFFF_FC00;
      REG_CHUNK_BASE_HI: rw_mask = 32'h0000_00FF;
      REG_CHUNK_COUNT: rw_mask = 32'h0FFF_FFFF;
      REG_GRID: rw_mask = 32'h0000_3F3F;
      REG_DRAIN_IDLE: rw_mask = 32'h0000_FFFF;
      REG_DUMP_BASE_LO: rw_mask = 32'hFFFF_FFE0;
      REG_DUMP_BASE_HI: rw_mask = 32'h0000_00FF;
      default: rw_mask = 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(input int r);
    if (r == REG_DRAIN_IDLE) begin
      rw_reset = 32'd64;
    end else begin
      rw_reset = 32'd0;
    end
  endfunction

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic        in_reset_q;

  logic        start_toggle_q;
  logic        flush_toggle_q;
  logic        clear_done_toggle_q;
  logic        clear_error_toggle_q;
  logic        clear_reject_toggle_q;

  logic [31:0] rw_value [RW_COUNT];

  logic        read_serve;
  logic        write_serve;
  logic [31:0] byte_mask;
  logic [31:0] read_word;
  logic [31:0] status_word;

  // request capture
  // The payload flops load while their ready is high, so a port input only
  // ever feeds a flop. The ready drops at the handshake edge and holds the payload.
  always_ff @(posedge clk) begin
    if (awready_q) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (wready_q) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (arready_q) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  // one access at a time, reads first
  assign read_serve = ar_full & ~rvalid_q;
  assign write_serve = aw_full & w_full & ~bvalid_q & ~read_serve;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full <= (aw_full & ~write_serve) | (s_axil_awvalid & awready_q);
      w_full <= (w_full & ~write_serve) | (s_axil_wvalid & wready_q);
      ar_full <= (ar_full & ~read_serve) | (s_axil_arvalid & arready_q);
      awready_q <= ~((aw_full & ~write_serve) | (s_axil_awvalid & awready_q));
      wready_q <= ~((w_full & ~write_serve) | (s_axil_wvalid & wready_q));
      arready_q <= ~((ar_full & ~read_serve) | (s_axil_arvalid & arready_q));
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (write_serve) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_serve) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // write data with byte strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{w_strb[b]}};
    end
  end

  // register file
  for (genvar r = 0; r < RW_COUNT; r++) begin : g_rw
    logic        enable;
    logic        gclk;
    logic [31:0] value;

    assign enable = rst | (write_serve & (aw_word == RW_FIRST_WORD + 10'(r)));

    pbc_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        value <= rw_reset(r);
      end else begin
        value <= ((value & ~byte_mask) | (w_data & byte_mask)) & rw_mask(r);
      end
    end

    assign rw_value[r] = value;
  end

  // commands and status clears
  always_ff @(posedge clk) begin
    if (rst) begin
      start_toggle_q <= 1'b0;
      flush_toggle_q <= 1'b0;
      clear_done_toggle_q <= 1'b0;
      clear_error_toggle_q <= 1'b0;
      clear_reject_toggle_q <= 1'b0;
    end else if (write_serve & w_strb[0]) begin
      if (aw_word == WORD_CTRL) begin
        start_toggle_q <= start_toggle_q ^ w_data[0];
        flush_toggle_q <= flush_toggle_q ^ w_data[1];
      end
      if (aw_word == WORD_STATUS) begin
        clear_done_toggle_q <= clear_done_toggle_q ^ w_data[4];
        clear_error_toggle_q <= clear_error_toggle_q ^ w_data[5];
        clear_reject_toggle_q <= clear_reject_toggle_q ^ w_data[6];
      end
    end
  end

  // read data
  assign status_word = {20'd0, core_code, core_in_reset, core_reject, core_error, core_done, 1'b0, core_state};

  always_comb begin
    read_word = 32'd0;
    case (ar_word)
      WORD_ID: read_word = ID_VALUE;
      WORD_STATUS: read_word = status_word;
      WORD_TRIANGLES: read_word = core_triangles;
      WORD_VERTICES: read_word = core_vertices;
      WORD_BLOCKS: read_word = core_blocks;
      WORD_RESTARTS: read_word = core_restarts;
      WORD_ENTRIES: read_word = core_entries;
      WORD_BEATS: read_word = core_beats;
      default: begin
        for (int r = 0; r < RW_COUNT; r++) begin
          if (ar_word == RW_FIRST_WORD + 10'(r)) begin
            read_word = rw_value[r];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_serve) begin
      rdata_q <= read_word;
    end
  end

  // interrupt and reset status
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (core_done & rw_value[REG_IRQ_ENABLE][0]) | (core_error & rw_value[REG_IRQ_ENABLE][1]);
    end
  end

  always_ff @(posedge clk) begin
    in_reset_q <= rst;
  end

  // outputs
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;
  assign irq = irq_q;

  assign reg_block_base = {rw_value[REG_BLOCK_BASE_HI][7:0], rw_value[REG_BLOCK_BASE_LO][31:5]};
  assign reg_block_size = rw_value[REG_BLOCK_SIZE];
  assign reg_chunk_base = {rw_value[REG_CHUNK_BASE_HI][7:0], rw_value[REG_CHUNK_BASE_LO][31:10]};
  assign reg_chunk_count = rw_value[REG_CHUNK_COUNT][27:0];
  assign reg_dump_base = {rw_value[REG_DUMP_BASE_HI][7:0], rw_value[REG_DUMP_BASE_LO][31:5]};
  assign reg_tiles_x = rw_value[REG_GRID][5:0];
  assign reg_tiles_y = rw_value[REG_GRID][13:8];
  assign reg_drain_idle = rw_value[REG_DRAIN_IDLE][15:0];
  assign reg_start_toggle = start_toggle_q;
  assign reg_flush_toggle = flush_toggle_q;
  assign reg_clear_done_toggle = clear_done_toggle_q;
  assign reg_clear_error_toggle = clear_error_toggle_q;
  assign reg_clear_reject_toggle = clear_reject_toggle_q;
  assign reg_in_reset = in_reset_q;

endmodule

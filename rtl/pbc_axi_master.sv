module pbc_axi_master
  import pbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 frame_abort,

  input  logic                 block_beat_valid,
  output logic                 block_beat_ready,
  input  logic [ADDR_W-1:0]    block_beat_addr,
  input  logic [3:0]           block_beat_len,
  input  logic                 block_beat_first,
  input  logic                 block_beat_last,
  input  logic [DATA_W-1:0]    block_beat_data,
  input  logic [DATA_W/8-1:0]  block_beat_strb,

  input  logic                 index_beat_valid,
  output logic                 index_beat_ready,
  input  logic [ADDR_W-1:0]    index_beat_addr,
  input  logic [3:0]           index_beat_len,
  input  logic                 index_beat_first,
  input  logic                 index_beat_last,
  input  logic [DATA_W-1:0]    index_beat_data,
  input  logic [DATA_W/8-1:0]  index_beat_strb,

  input  logic                 tile_beat_valid,
  output logic                 tile_beat_ready,
  input  logic [ADDR_W-1:0]    tile_beat_addr,
  input  logic [3:0]           tile_beat_len,
  input  logic                 tile_beat_first,
  input  logic                 tile_beat_last,
  input  logic [DATA_W-1:0]    tile_beat_data,
  input  logic [DATA_W/8-1:0]  tile_beat_strb,

  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [3:0]           m_axi_awid,
  output logic [ADDR_W-1:0]    m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic [3:0]           m_axi_awqos,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [DATA_W-1:0]    m_axi_wdata,
  output logic [DATA_W/8-1:0]  m_axi_wstrb,
  output logic                 m_axi_wlast,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,

  output logic                 axi_idle,
  output logic                 err_bresp,
  output logic                 ev_beat
);

  localparam int WQ_DEPTH = 4;
  localparam int AQ_DEPTH = 4;
  localparam int LQ_DEPTH = 4;
  localparam int OUTSTANDING = 32;

  // source arbitration at burst boundaries
  logic [2:0]             src_valid;
  logic [2:0]             src_last;
  logic [2:0]             ready_q;
  logic [2:0]             transfer;
  logic [1:0]             grant;
  logic                   grant_valid;
  logic                   locked;
  logic [1:0]             grant_n;
  logic                   grant_valid_n;
  logic                   locked_n;
  logic                   space_n;
  logic                   any_transfer;
  logic [ADDR_W-1:0]      sel_addr;
  logic [3:0]             sel_len;
  logic                   sel_first;
  logic [DATA_W-1:0]      sel_data;
  logic [DATA_W/8-1:0]    sel_strb;

  // write data queue
  logic [DATA_W-1:0]      wq_data [WQ_DEPTH];
  logic [DATA_W/8-1:0]    wq_strb [WQ_DEPTH];
  logic [1:0]             wq_wr;
  logic [1:0]             wq_rd;
  logic [2:0]             wq_count;
  logic [2:0]             wq_count_n;
  logic                   wq_push;
  logic                   wq_pop;

  // address queue
  logic [ADDR_W-1:4]      aq_addr [AQ_DEPTH];
  logic [3:0]             aq_len [AQ_DEPTH];
  logic [1:0]             aq_wr;
  logic [1:0]             aq_rd;
  logic [2:0]             aq_count;
  logic [2:0]             aq_count_n;
  logic                   aq_push;
  logic                   aq_pop;

  // issued burst lengths
  logic [3:0]             lq_len [LQ_DEPTH];
  logic [1:0]             lq_wr;
  logic [1:0]             lq_rd;
  logic [2:0]             lq_count;
  logic                   lq_pop;

  // channel registers
  logic                   aw_valid_q;
  logic [ADDR_W-1:4]      aw_addr_q;
  logic [3:0]             aw_len_q;
  logic                   aw_load;
  logic                   w_valid_q;
  logic [DATA_W-1:0]      w_data_q;
  logic [DATA_W/8-1:0]    w_strb_q;
  logic                   w_last_q;
  logic                   w_load;
  logic                   w_can;
  logic [3:0]             w_beat;
  logic                   w_end;
  logic                   dropping;
  logic [5:0]             outstanding;
  logic                   b_ready_q;
  logic                   b_fire_q;
  logic [1:0]             b_resp_q;

  assign src_valid = {tile_beat_valid, index_beat_valid, block_beat_valid};
  assign src_last = {tile_beat_last, index_beat_last, block_beat_last};
  assign transfer = src_valid & ready_q;
  assign any_transfer = |transfer;

  always_comb begin
    case (grant)
      2'd1: begin
        sel_addr = index_beat_addr;
        sel_len = index_beat_len;
        sel_first = index_beat_first;
        sel_data = index_beat_data;
        sel_strb = index_beat_strb;
      end
      2'd2: begin
        sel_addr = tile_beat_addr;
        sel_len = tile_beat_len;
        sel_first = tile_beat_first;
        sel_data = tile_beat_data;
        sel_strb = tile_beat_strb;
      end
      default: begin
        sel_addr = block_beat_addr;
        sel_len = block_beat_len;
        sel_first = block_beat_first;
        sel_data = block_beat_data;
        sel_strb = block_beat_strb;
      end
    endcase
  end

  // next grant, round robin once a burst is complete
  function automatic logic [1:0] after(input logic [1:0] g);
    return (g == 2'd2) ? 2'd0 : g + 2'd1;
  endfunction

  always_comb begin
    logic [1:0] first_choice;
    logic [1:0] second_choice;
    first_choice = after(grant);
    second_choice = after(first_choice);
    locked_n = locked;
    grant_n = grant;
    grant_valid_n = grant_valid;
    if (any_transfer) begin
      locked_n = ~src_last[grant];
    end
    if (~locked_n) begin
      grant_valid_n = 1'b1;
      if (src_valid[first_choice]) begin
        grant_n = first_choice;
      end else if (src_valid[second_choice]) begin
        grant_n = second_choice;
      end else if (~src_valid[grant]) begin
        grant_valid_n = 1'b0;
      end
    end
  end

  assign wq_push = any_transfer & ~dropping;
  assign aq_push = any_transfer & sel_first & ~dropping;
  assign wq_count_n = wq_count + {2'd0, wq_push} - {2'd0, wq_pop};
  assign aq_count_n = aq_count + {2'd0, aq_push} - {2'd0, aq_pop};
  assign space_n = (wq_count_n < 3'(WQ_DEPTH)) & (aq_count_n < 3'(AQ_DEPTH));

  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      ready_q <= 3'd0;
      grant <= 2'd0;
      grant_valid <= 1'b0;
      locked <= 1'b0;
    end else begin
      grant <= grant_n;
      grant_valid <= grant_valid_n;
      locked <= locked_n;
      for (int i = 0; i < 3; i++) begin
        ready_q[i] <= grant_valid_n & (grant_n == 2'(i)) & space_n & ~dropping;
      end
    end
  end

  assign block_beat_ready = ready_q[0];
  assign index_beat_ready = ready_q[1];
  assign tile_beat_ready = ready_q[2];

  // write data queue, one gated entry each
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_wq
    logic entry_en;
    logic entry_clk;
    logic [DATA_W-1:0] data_q;
    logic [DATA_W/8-1:0] strb_q;

    assign entry_en = rst | (wq_push & (wq_wr == 2'(i)));

    pbc_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= sel_data;
      strb_q <= sel_strb;
    end

    assign wq_data[i] = data_q;
    assign wq_strb[i] = strb_q;
  end

  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      wq_wr <= 2'd0;
      wq_rd <= 2'd0;
      wq_count <= 3'd0;
      aq_wr <= 2'd0;
      aq_rd <= 2'd0;
      aq_count <= 3'd0;
    end else begin
      wq_wr <= wq_wr + {1'b0, wq_push};
      wq_rd <= wq_rd + {1'b0, wq_pop};
      wq_count <= wq_count_n;
      aq_wr <= aq_wr + {1'b0, aq_push};
      aq_rd <= aq_rd + {1'b0, aq_pop};
      aq_count <= aq_count_n;
    end
  end

  always_ff @(posedge clk) begin
    if (aq_push) begin
      aq_addr[aq_wr] <= sel_addr[ADDR_W-1:4];
      aq_len[aq_wr] <= sel_len;
    end
  end

  // address channel
  assign aw_load = (~aw_valid_q | m_axi_awready) & (aq_count != 3'd0)
                 & (outstanding < 6'(OUTSTANDING)) & (lq_count < 3'(LQ_DEPTH)) & ~dropping;
  assign aq_pop = aw_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
    end else if (aw_load) begin
      aw_valid_q <= 1'b1;
    end else if (m_axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_addr_q <= aq_addr[aq_rd];
      aw_len_q <= aq_len[aq_rd];
    end
  end

  // lengths of issued bursts, for wlast and for the zero beats after an abort
  always_ff @(posedge clk) begin
    if (rst) begin
      lq_wr <= 2'd0;
      lq_rd <= 2'd0;
      lq_count <= 3'd0;
    end else begin
      lq_wr <= lq_wr + {1'b0, aw_load};
      lq_rd <= lq_rd + {1'b0, lq_pop};
      lq_count <= lq_count + {2'd0, aw_load} - {2'd0, lq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      lq_len[lq_wr] <= aq_len[aq_rd];
    end
  end

  // data channel, a burst's beats follow its address handshake
  assign w_can = lq_count > {2'd0, aw_valid_q};
  assign w_end = w_beat == lq_len[lq_rd];
  assign w_load = (~w_valid_q | m_axi_wready) & w_can & (dropping | (wq_count != 3'd0));
  assign wq_pop = w_load & ~dropping;
  assign lq_pop = w_load & w_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
      w_beat <= 4'd0;
    end else begin
      if (w_load) begin
        w_valid_q <= 1'b1;
        w_beat <= w_end ? 4'd0 : w_beat + 4'd1;
      end else if (m_axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_data_q <= dropping ? '0 : wq_data[wq_rd];
      w_strb_q <= dropping ? '0 : wq_strb[wq_rd];
      w_last_q <= w_end;
    end
  end

  // response channel
  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
      b_fire_q <= 1'b0;
      err_bresp <= 1'b0;
      ev_beat <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_fire_q <= m_axi_bvalid & b_ready_q;
      err_bresp <= b_fire_q & ((b_resp_q == 2'b10) | (b_resp_q == 2'b11));
      ev_beat <= w_valid_q & m_axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'd0, aw_load} - {5'd0, b_fire_q};
    end
  end

  // abort, finish the issued bursts with empty strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (frame_abort) begin
      dropping <= 1'b1;
    end else if ((lq_count == 3'd0) & ~aw_load) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_idle <= 1'b1;
    end else begin
      axi_idle <= ~aw_valid_q & ~w_valid_q & (aq_count == 3'd0) & (wq_count == 3'd0)
                & (lq_count == 3'd0) & (outstanding == 6'd0) & ~b_fire_q & ~any_transfer
                & ~(m_axi_bvalid & b_ready_q) & ~dropping;
    end
  end

  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_awid = 4'd0;
  // every source address is 16-byte aligned, so the low bits are tied
  assign m_axi_awaddr = {aw_addr_q, 4'd0};
  assign m_axi_awlen = {4'd0, aw_len_q};
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'd0;
  assign m_axi_awqos = 4'd0;
  assign m_axi_wvalid = w_valid_q;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = w_strb_q;
  assign m_axi_wlast = w_last_q;
  assign m_axi_bready = b_ready_q;

endmodule

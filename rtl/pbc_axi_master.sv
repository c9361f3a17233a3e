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

  // source ports
  logic [2:0]             src_valid;
  logic [ADDR_W-1:4]      src_addr [3];
  logic [3:0]             src_len [3];
  logic [2:0]             src_first;
  logic [2:0]             src_last;
  logic [DATA_W-1:0]      src_data [3];
  logic [DATA_W/8-1:0]    src_strb [3];
  logic [2:0]             ready_q;
  logic [2:0]             arrive;

  // one skid register for each source, for a beat that arrives while another source is taken
  logic [2:0]             skid_valid;
  logic [2:0]             skid_valid_n;
  logic [ADDR_W-1:4]      skid_addr [3];
  logic [3:0]             skid_len [3];
  logic [2:0]             skid_first;
  logic [2:0]             skid_last;
  logic [DATA_W-1:0]      skid_data [3];
  logic [DATA_W/8-1:0]    skid_strb [3];

  // head of each source, skid first
  logic [2:0]             head_valid;
  logic [ADDR_W-1:4]      head_addr [3];
  logic [3:0]             head_len [3];
  logic [2:0]             head_first;
  logic [2:0]             head_last;
  logic [DATA_W-1:0]      head_data [3];
  logic [DATA_W/8-1:0]    head_strb [3];

  // arbitration at burst boundaries
  logic [1:0]             grant;
  logic                   locked;
  logic [1:0]             pick;
  logic                   pick_valid;
  logic                   take;
  logic [2:0]             taken;
  logic                   room;
  logic [ADDR_W-1:4]      sel_addr;
  logic [3:0]             sel_len;
  logic                   sel_first;
  logic                   sel_last;
  logic [DATA_W-1:0]      sel_data;
  logic [DATA_W/8-1:0]    sel_strb;

  // write data queue
  logic [DATA_W-1:0]      wq_data [WQ_DEPTH];
  logic [DATA_W/8-1:0]    wq_strb [WQ_DEPTH];
  logic [1:0]             wq_wr;
  logic [1:0]             wq_rd;
  logic [2:0]             wq_count;
  logic                   wq_push;
  logic                   wq_pop;

  // address queue
  logic [ADDR_W-1:4]      aq_addr [AQ_DEPTH];
  logic [3:0]             aq_len [AQ_DEPTH];
  logic [1:0]             aq_wr;
  logic [1:0]             aq_rd;
  logic [2:0]             aq_count;
  logic                   aq_push;
  logic                   aq_pop;

  // burst lengths for the data channel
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
  logic                   w_start;
  logic [3:0]             w_beat;
  logic                   w_mid;
  logic                   w_end;
  logic signed [3:0]      lead;
  logic                   dropping;
  logic                   drop_done;
  logic [5:0]             outstanding;
  logic                   b_ready_q;
  logic                   b_fire_q;
  logic [1:0]             b_resp_q;

  assign src_valid = {tile_beat_valid, index_beat_valid, block_beat_valid};
  assign src_addr = '{block_beat_addr[ADDR_W-1:4], index_beat_addr[ADDR_W-1:4], tile_beat_addr[ADDR_W-1:4]};
  assign src_len = '{block_beat_len, index_beat_len, tile_beat_len};
  assign src_first = {tile_beat_first, index_beat_first, block_beat_first};
  assign src_last = {tile_beat_last, index_beat_last, block_beat_last};
  assign src_data = '{block_beat_data, index_beat_data, tile_beat_data};
  assign src_strb = '{block_beat_strb, index_beat_strb, tile_beat_strb};
  assign arrive = src_valid & ready_q;

  // skid registers, loaded with every arriving beat and kept only when it is not taken
  for (genvar i = 0; i < 3; i++) begin : g_skid
    logic skid_en;
    logic skid_clk;
    logic [ADDR_W-1:4] addr_q;
    logic [3:0] len_q;
    logic first_q;
    logic last_q;
    logic [DATA_W-1:0] data_q;
    logic [DATA_W/8-1:0] strb_q;

    assign skid_en = rst | arrive[i];

    pbc_clock_gate u_gate (
      .clk     (clk),
      .en      (skid_en),
      .test_en (test_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      addr_q <= src_addr[i];
      len_q <= src_len[i];
      first_q <= src_first[i];
      last_q <= src_last[i];
      data_q <= src_data[i];
      strb_q <= src_strb[i];
    end

    assign skid_addr[i] = addr_q;
    assign skid_len[i] = len_q;
    assign skid_first[i] = first_q;
    assign skid_last[i] = last_q;
    assign skid_data[i] = data_q;
    assign skid_strb[i] = strb_q;

    assign head_valid[i] = skid_valid[i] | arrive[i];
    assign head_addr[i] = skid_valid[i] ? skid_addr[i] : src_addr[i];
    assign head_len[i] = skid_valid[i] ? skid_len[i] : src_len[i];
    assign head_first[i] = skid_valid[i] ? skid_first[i] : src_first[i];
    assign head_last[i] = skid_valid[i] ? skid_last[i] : src_last[i];
    assign head_data[i] = skid_valid[i] ? skid_data[i] : src_data[i];
    assign head_strb[i] = skid_valid[i] ? skid_strb[i] : src_strb[i];
  end

  // next source, round robin once a burst is complete
  function automatic logic [1:0] after(input logic [1:0] g);
    return (g == 2'd2) ? 2'd0 : g + 2'd1;
  endfunction

  always_comb begin
    logic [1:0] first_choice;
    logic [1:0] second_choice;
    first_choice = after(grant);
    second_choice = after(first_choice);
    pick = grant;
    pick_valid = head_valid[grant];
    if (~locked) begin
      if (head_valid[first_choice]) begin
        pick = first_choice;
        pick_valid = 1'b1;
      end else if (head_valid[second_choice]) begin
        pick = second_choice;
        pick_valid = 1'b1;
      end
    end
  end

  assign sel_addr = head_addr[pick];
  assign sel_len = head_len[pick];
  assign sel_first = head_first[pick];
  assign sel_last = head_last[pick];
  assign sel_data = head_data[pick];
  assign sel_strb = head_strb[pick];

  assign room = (wq_count != 3'(WQ_DEPTH))
              & (~sel_first | ((aq_count != 3'(AQ_DEPTH)) & (lq_count != 3'(LQ_DEPTH))));
  assign take = pick_valid & room & ~frame_abort;

  for (genvar i = 0; i < 3; i++) begin : g_taken
    assign taken[i] = take & (pick == 2'(i));
  end

  assign skid_valid_n = head_valid & ~taken;

  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      skid_valid <= 3'd0;
      ready_q <= 3'd0;
      grant <= 2'd0;
      locked <= 1'b0;
    end else begin
      skid_valid <= skid_valid_n;
      ready_q <= ~skid_valid_n & {3{~dropping}};
      if (take) begin
        grant <= pick;
        locked <= ~sel_last;
      end
    end
  end

  assign block_beat_ready = ready_q[0];
  assign index_beat_ready = ready_q[1];
  assign tile_beat_ready = ready_q[2];

  assign wq_push = take;
  assign aq_push = take & sel_first;

  // write data queue, one gated entry each
  // The free entry is written whenever a head is waiting, so the enable does not wait for the
  // arbitration. The count alone decides what the queue holds.
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_wq
    logic entry_en;
    logic entry_clk;
    logic [DATA_W-1:0] data_q;
    logic [DATA_W/8-1:0] strb_q;

    assign entry_en = rst | ((head_valid != 3'd0) & (wq_count != 3'(WQ_DEPTH)) & (wq_wr == 2'(i)));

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
    end else begin
      wq_wr <= wq_wr + {1'b0, wq_push};
      wq_rd <= wq_rd + {1'b0, wq_pop};
      wq_count <= wq_count + {2'd0, wq_push} - {2'd0, wq_pop};
    end
  end

  // address and length queues, one entry a burst, written with its first beat
  // An abort keeps them, because a burst started on either channel must be finished on both.
  always_ff @(posedge clk) begin
    if (rst | drop_done) begin
      aq_wr <= 2'd0;
      aq_rd <= 2'd0;
      aq_count <= 3'd0;
      lq_wr <= 2'd0;
      lq_rd <= 2'd0;
      lq_count <= 3'd0;
    end else begin
      aq_wr <= aq_wr + {1'b0, aq_push};
      aq_rd <= aq_rd + {1'b0, aq_pop};
      aq_count <= aq_count + {2'd0, aq_push} - {2'd0, aq_pop};
      lq_wr <= lq_wr + {1'b0, aq_push};
      lq_rd <= lq_rd + {1'b0, lq_pop};
      lq_count <= lq_count + {2'd0, aq_push} - {2'd0, lq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (aq_push) begin
      aq_addr[aq_wr] <= sel_addr;
      aq_len[aq_wr] <= sel_len;
      lq_len[lq_wr] <= sel_len;
    end
  end

  // address channel, independent of the data channel
  // After an abort only the bursts whose data has started are given their address.
  assign aw_load = (~aw_valid_q | m_axi_awready) & (aq_count != 3'd0)
                 & (outstanding < 6'(OUTSTANDING)) & (~dropping | (lead > 4'sd0));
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

  // data channel, independent of the address channel
  // After an abort the started burst and the bursts whose address has been loaded are
  // finished with empty strobes.
  assign w_mid = w_beat != 4'd0;
  assign w_end = w_beat == lq_len[lq_rd];
  assign w_load = (~w_valid_q | m_axi_wready)
                & (dropping ? (w_mid | (lead < 4'sd0)) : (wq_count != 3'd0));
  assign w_start = w_load & ~w_mid;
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

  // bursts started on the data channel less those loaded on the address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= 4'sd0;
    end else begin
      lead <= lead + $signed({3'd0, w_start}) - $signed({3'd0, aw_load});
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

  // abort, finish every burst started on either channel, then drop the rest
  assign drop_done = dropping & (lead == 4'sd0) & ~w_mid;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (frame_abort) begin
      dropping <= 1'b1;
    end else if (drop_done) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_idle <= 1'b1;
    end else begin
      axi_idle <= ~aw_valid_q & ~w_valid_q & (aq_count == 3'd0) & (wq_count == 3'd0)
                & (lq_count == 3'd0) & (outstanding == 6'd0) & ~b_fire_q & (head_valid == 3'd0)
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

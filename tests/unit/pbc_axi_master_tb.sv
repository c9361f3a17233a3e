`timescale 1ns/1ps

module pbc_axi_master_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = ~clk;

  // three sources, each a stream of bursts in its own address range
  logic [2:0]       s_valid;
  logic [2:0]       s_ready;
  logic [39:0]      s_addr [3];
  logic [3:0]       s_len [3];
  logic [2:0]       s_first;
  logic [2:0]       s_last;
  logic [255:0]     s_data [3];
  logic [31:0]      s_strb [3];
  int               s_beat [3];
  int               s_seq [3];
  int               s_burst_len [3];

  logic awvalid, awready = 1'b0, wvalid, wready = 1'b0, wlast, bvalid = 1'b0, bready;
  logic [3:0]   awid, awcache, awqos;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize, awprot;
  logic [1:0]   awburst;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic axi_idle, err_bresp, ev_beat;
  logic abort = 1'b0;
  int   aw_after_abort = 0;
  int   empty_beats = 0;
  bit   aborted = 0;

  pbc_axi_master u_axi (
    .clk (clk), .rst (rst), .test_en (1'b0), .frame_abort (abort),
    .block_beat_valid (s_valid[0]), .block_beat_ready (s_ready[0]), .block_beat_addr (s_addr[0]),
    .block_beat_len (s_len[0]), .block_beat_first (s_first[0]), .block_beat_last (s_last[0]),
    .block_beat_data (s_data[0]), .block_beat_strb (s_strb[0]),
    .index_beat_valid (s_valid[1]), .index_beat_ready (s_ready[1]), .index_beat_addr (s_addr[1]),
    .index_beat_len (s_len[1]), .index_beat_first (s_first[1]), .index_beat_last (s_last[1]),
    .index_beat_data (s_data[1]), .index_beat_strb (s_strb[1]),
    .tile_beat_valid (s_valid[2]), .tile_beat_ready (s_ready[2]), .tile_beat_addr (s_addr[2]),
    .tile_beat_len (s_len[2]), .tile_beat_first (s_first[2]), .tile_beat_last (s_last[2]),
    .tile_beat_data (s_data[2]), .tile_beat_strb (s_strb[2]),
    .m_axi_awvalid (awvalid), .m_axi_awready (awready), .m_axi_awid (awid), .m_axi_awaddr (awaddr),
    .m_axi_awlen (awlen), .m_axi_awsize (awsize), .m_axi_awburst (awburst), .m_axi_awcache (awcache),
    .m_axi_awprot (awprot), .m_axi_awqos (awqos), .m_axi_wvalid (wvalid), .m_axi_wready (wready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_bvalid (bvalid),
    .m_axi_bready (bready), .m_axi_bid (4'd0), .m_axi_bresp (2'b00),
    .axi_idle (axi_idle), .err_bresp (err_bresp), .ev_beat (ev_beat)
  );

  int phase = 0;
  int errors = 0;
  int cycle = 0;
  int beats = 0;
  int idle_cycles = 0;
  int ready_cycles = 0;
  int b_pending = 0;
  int expect_seq [3];
  longint aw_addr_q [$];
  int aw_len_q [$];
  int w_index = 0;

  // source model: dense bursts, the tile source sends single half-strobed beats
  always @(posedge clk) begin
    if (rst || abort || aborted) begin
      s_valid <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        s_beat[i] <= 0;
        s_seq[i] <= 0;
        s_burst_len[i] <= 0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (!s_valid[i] || s_ready[i]) begin
          automatic int len = s_burst_len[i];
          automatic int beat = s_beat[i];
          automatic int seq = s_seq[i];
          if (s_valid[i] && s_ready[i]) begin
            seq++;
            beat = (beat == len) ? 0 : beat + 1;
          end
          if (beat == 0) begin
            len = (i == 0) ? $urandom % 4 : (i == 1) ? 0 : (($urandom % 8 == 0) ? 15 : 0);
          end
          s_valid[i] <= (phase != 0 || beat != 0) && (phase == 3 || beat != 0 || $urandom % 8 != 0);
          s_burst_len[i] <= len;
          s_beat[i] <= beat;
          s_seq[i] <= seq;
          s_addr[i] <= {2'(i), 38'(seq) << 5};
          s_len[i] <= 4'(len);
          s_first[i] <= beat == 0;
          s_last[i] <= beat == len;
          s_data[i] <= {8'(i), 216'd0, 32'(seq)};
          s_strb[i] <= (i == 2 && len == 0) ? 32'h0000ffff : 32'hffffffff;
        end
      end
    end
  end

  // fabric model and scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (awvalid && awready) begin
        if (aborted) aw_after_abort++;
        aw_addr_q.push_back(awaddr);
        aw_len_q.push_back(awlen);
      end
      if (wvalid && wready) begin
        automatic int src = wdata[255:248];
        automatic int seq = wdata[31:0];
        beats++;
        if (wstrb == 0) empty_beats++;
        if (aw_addr_q.size() == 0) begin
          $display("ERROR W beat without address");
          errors++;
        end else begin
          if (wstrb != 0 && ((aw_addr_q[0] >> 5) + w_index) != {src[1:0], 33'(seq)}) begin
            $display("ERROR beat of source %0d seq %0d at wrong address %h", src, seq, aw_addr_q[0]);
            errors++;
          end
          if (wlast != (w_index == aw_len_q[0])) begin
            $display("ERROR wlast");
            errors++;
          end
          if (w_index == aw_len_q[0]) begin
            w_index = 0;
            void'(aw_addr_q.pop_front());
            void'(aw_len_q.pop_front());
            b_pending++;
          end else begin
            w_index++;
          end
        end
        if (wstrb != 0 && seq != expect_seq[src]) begin
          $display("ERROR source %0d beat %0d out of order, expected %0d", src, seq, expect_seq[src]);
          errors++;
        end
        if (wstrb != 0) expect_seq[src] = seq + 1;
      end
      if (phase == 3 && cycle > 400) begin
        if (wready) ready_cycles++;
        if (!wvalid) idle_cycles++;
      end
      if (bvalid && bready) b_pending--;
      bvalid <= (b_pending - ((bvalid && bready) ? 1 : 0)) > 0 && (phase == 3 || $urandom % 2 == 0);
      case (phase)
        1, 4: begin
          awready <= $urandom % 100 < 60;
          wready <= $urandom % 100 < 60;
        end
        3: begin
          awready <= 1'b1;
          wready <= $urandom % 100 < 70;
        end
        default: begin
          awready <= 1'b1;
          wready <= 1'b1;
        end
      endcase
    end
  end

  initial begin
    for (int i = 0; i < 3; i++) expect_seq[i] = 0;
    repeat (20) @(posedge clk);
    if (awvalid || wvalid || bready) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    rst <= 1'b0;
    phase <= 1;
    repeat (3000) @(posedge clk);
    $display("PHASE random readies: %0d beats in 3000 cycles", beats);
    beats = 0;
    phase <= 3;
    repeat (3000) @(posedge clk);
    $display("PHASE wready random, awready high, sources saturating: %0d beats, %0d cycles with wvalid low after cycle 400",
             beats, idle_cycles);
    if (idle_cycles != 0) errors++;
    phase <= 0;
    beats = 0;
    repeat (200) @(posedge clk);
    if (!axi_idle) begin
      $display("ERROR not idle at the end");
      errors++;
    end
    phase <= 4;
    repeat (700 + $urandom % 50) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    aborted = 1;
    repeat (600) @(posedge clk);
    $display("PHASE abort: %0d AW handshakes after the abort, %0d beats with empty strobes, %0d bursts without all beats, idle %0d, %0d responses open",
             aw_after_abort, empty_beats, aw_addr_q.size(), axi_idle, b_pending);
    if (aw_after_abort > 1 || aw_addr_q.size() != 0 || !axi_idle || b_pending != 0) errors++;
    if (errors == 0) $display("TB PASS");
    else $display("TB FAIL %0d errors", errors);
    $finish;
  end

endmodule

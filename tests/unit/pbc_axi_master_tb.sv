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

  logic awvalid, awready, awready_q = 1'b0, wvalid, wready, wready_q = 1'b0, wlast, bvalid = 1'b0, bready;
  logic [3:0]   awid, awcache, awqos;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize, awprot;
  logic [1:0]   awburst;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic axi_idle, err_bresp, ev_beat;
  logic abort = 1'b0;
  logic abort_d = 1'b0;
  bit   sources_on = 1;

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

  // fabric orderings
  typedef enum int {
    QUIET,
    RANDOM,
    W_FIRST,
    SATURATE,
    ABORT,
    ALL_BEATS_FIRST,
    AW_FIRST,
    GAPS
  } phase_t;

  phase_t phase = QUIET;
  int errors = 0;
  int cycle = 0;
  int phase_cycle = 0;
  int beats = 0;
  int idle_cycles = 0;
  int b_pending = 0;
  int expect_seq [3];
  int aw_count = 0;
  int b_count = 0;
  int w_bursts = 0;
  int w_index = 0;
  int max_outstanding = 0;
  int max_w_ahead = 0;
  longint aw_addr_q [$];
  int aw_len_q [$];
  int w_src_q [$];
  int w_seq_q [$];
  logic [31:0] w_strb_q [$];
  logic w_last_q [$];
  logic aw_wait = 1'b0;
  logic w_wait = 1'b0;
  logic [39:0] aw_addr_held;
  logic [7:0] aw_len_held;
  logic [255:0] w_data_held;
  logic [31:0] w_strb_held;
  logic w_last_held;
  int aw_cut = 0;
  int w_cut = 0;
  int resume_seq [3];

  // the slave that waits for WVALID drives AWREADY from it
  assign awready = (phase == W_FIRST) ? wvalid : awready_q;
  assign wready = wready_q;

  // source model: dense bursts, the tile source sends single half-strobed beats
  // GAPS: two-beat block bursts and single tile beats, each source idle for a cycle after a burst
  // An abort ends the bursts in progress, the sequence numbers carry on.
  always @(posedge clk) begin
    abort_d <= abort;
    if (rst) begin
      s_valid <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        s_beat[i] <= 0;
        s_seq[i] <= 0;
        s_burst_len[i] <= 0;
      end
    end else if (abort) begin
      s_valid <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        s_beat[i] <= 0;
        s_burst_len[i] <= 0;
        resume_seq[i] = s_seq[i] + ((s_valid[i] && s_ready[i]) ? 1 : 0);
        s_seq[i] <= resume_seq[i];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (!s_valid[i] || s_ready[i]) begin
          automatic int len = s_burst_len[i];
          automatic int beat = s_beat[i];
          automatic int seq = s_seq[i];
          automatic bit ended = s_valid[i] && s_ready[i] && s_last[i];
          if (s_valid[i] && s_ready[i]) begin
            seq++;
            beat = (beat == len) ? 0 : beat + 1;
          end
          if (beat == 0) begin
            if (phase == GAPS) len = (i == 0) ? 1 : 0;
            else len = (i == 0) ? $urandom % 4 : (i == 1) ? 0 : (($urandom % 8 == 0) ? 15 : 0);
          end
          if (phase == GAPS) s_valid[i] <= beat != 0 || (i != 1 && !ended);
          else s_valid[i] <= ((phase != QUIET && sources_on) || beat != 0) && (phase == SATURATE || beat != 0 || $urandom % 8 != 0);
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

  // fabric model and scoreboard, beats matched to addresses in order whichever comes first
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase_cycle <= phase_cycle + 1;
    if (!rst) begin
      if (aw_wait && (!awvalid || awaddr != aw_addr_held || awlen != aw_len_held)) begin
        $display("ERROR AW changed before its handshake");
        errors++;
      end
      if (w_wait && (!wvalid || wdata != w_data_held || wstrb != w_strb_held || wlast != w_last_held)) begin
        $display("ERROR W changed before its handshake");
        errors++;
      end
      aw_wait = awvalid && !awready;
      w_wait = wvalid && !wready;
      aw_addr_held = awaddr;
      aw_len_held = awlen;
      w_data_held = wdata;
      w_strb_held = wstrb;
      w_last_held = wlast;

      // bursts started on either channel by the cycle after the abort
      if (abort_d) begin
        aw_cut = aw_count + (awvalid ? 1 : 0);
        w_cut = w_bursts + ((wvalid || w_index != 0) ? 1 : 0);
      end
      if (awvalid && awready) begin
        aw_count++;
        aw_addr_q.push_back(awaddr);
        aw_len_q.push_back(awlen);
      end
      if (wvalid && wready) begin
        beats++;
        w_src_q.push_back(wdata[255:248]);
        w_seq_q.push_back(wdata[31:0]);
        w_strb_q.push_back(wstrb);
        w_last_q.push_back(wlast);
        if (wlast) begin
          w_bursts++;
          w_index = 0;
        end else begin
          w_index++;
        end
      end
      while (aw_len_q.size() != 0 && w_src_q.size() > aw_len_q[0]) begin
        for (int k = 0; k <= aw_len_q[0]; k++) begin
          automatic int src = w_src_q.pop_front();
          automatic int seq = w_seq_q.pop_front();
          automatic logic [31:0] strb = w_strb_q.pop_front();
          automatic logic last = w_last_q.pop_front();
          if (strb != 0 && ((aw_addr_q[0] >> 5) + k) != {src[1:0], 33'(seq)}) begin
            $display("ERROR beat of source %0d seq %0d at wrong address %h", src, seq, aw_addr_q[0]);
            errors++;
          end
          if (last != (k == aw_len_q[0])) begin
            $display("ERROR wlast");
            errors++;
          end
          // beats dropped by an abort leave a gap up to where the source resumed
          if (strb != 0 && seq != expect_seq[src] && seq != resume_seq[src]) begin
            $display("ERROR source %0d beat %0d out of order, expected %0d", src, seq, expect_seq[src]);
            errors++;
          end
          if (strb != 0) expect_seq[src] = seq + 1;
        end
        void'(aw_addr_q.pop_front());
        void'(aw_len_q.pop_front());
        b_pending++;
      end
      if ((phase == SATURATE || phase == GAPS) && phase_cycle > 100) begin
        if (!wvalid) idle_cycles++;
      end
      if (bvalid && bready) begin
        b_pending--;
        b_count++;
      end
      if (aw_count - b_count > max_outstanding) max_outstanding = aw_count - b_count;
      if (w_bursts - aw_count > max_w_ahead) max_w_ahead = w_bursts - aw_count;
      bvalid <= (b_pending - ((bvalid && bready) ? 1 : 0)) > 0 && (phase == SATURATE || phase == GAPS || $urandom % 2 == 0);
      case (phase)
        RANDOM, ABORT: begin
          awready_q <= $urandom % 100 < 60;
          wready_q <= $urandom % 100 < 60;
        end
        SATURATE: begin
          awready_q <= 1'b1;
          wready_q <= $urandom % 100 < 70;
        end
        ALL_BEATS_FIRST: begin
          awready_q <= w_bursts > aw_count && $urandom % 100 < 70;
          wready_q <= $urandom % 100 < 80;
        end
        AW_FIRST: begin
          awready_q <= $urandom % 100 < 70;
          wready_q <= aw_count > w_bursts && $urandom % 100 < 80;
        end
        default: begin
          awready_q <= 1'b1;
          wready_q <= 1'b1;
        end
      endcase
    end
  end

  // every address matched with its beats, every response returned, the master idle
  task automatic drain(input string name);
    phase <= QUIET;
    repeat (300) @(posedge clk);
    if (aw_addr_q.size() != 0 || w_src_q.size() != 0 || b_pending != 0 || !axi_idle) begin
      $display("ERROR %s: %0d addresses and %0d beats unmatched, %0d responses open, idle %0d",
               name, aw_addr_q.size(), w_src_q.size(), b_pending, axi_idle);
      errors++;
    end
  endtask

  task automatic run(input phase_t p, input int cycles);
    phase <= p;
    phase_cycle <= 0;
    beats = 0;
    idle_cycles = 0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic abort_now(input string name);
    int aw_before;
    int w_before;
    repeat (300 + $urandom % 50) @(posedge clk);
    abort <= 1'b1;
    sources_on = 0;
    @(posedge clk);
    abort <= 1'b0;
    repeat (2) @(posedge clk);
    aw_before = aw_cut;
    w_before = w_cut;
    drain(name);
    $display("PHASE %s: %0d and %0d bursts started on AW and W by the abort, %0d and %0d at the end",
             name, aw_before, w_before, aw_count, w_bursts);
    if (aw_count != w_bursts || aw_count != ((aw_before > w_before) ? aw_before : w_before)) errors++;
    sources_on = 1;
  endtask

  initial begin
    for (int i = 0; i < 3; i++) begin
      expect_seq[i] = 0;
      resume_seq[i] = -1;
    end
    repeat (20) @(posedge clk);
    if (awvalid || wvalid || bready) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    rst <= 1'b0;

    run(RANDOM, 3000);
    $display("PHASE random readies: %0d beats in 3000 cycles", beats);
    drain("random readies");

    run(W_FIRST, 2000);
    $display("PHASE AWREADY only with WVALID: %0d beats in 2000 cycles", beats);
    if (beats < 1000) errors++;
    drain("AWREADY only with WVALID");

    // the data of a burst must not wait for the address of the one before
    max_w_ahead = 0;
    run(ALL_BEATS_FIRST, 2000);
    $display("PHASE AWREADY only once all beats are taken: %0d beats in 2000 cycles, W up to %0d bursts ahead of AW",
             beats, max_w_ahead);
    if (beats < 1200 || max_w_ahead < 2) errors++;
    drain("AWREADY only once all beats are taken");

    run(AW_FIRST, 2000);
    $display("PHASE WREADY only with an address held: %0d beats in 2000 cycles", beats);
    if (beats < 500) errors++;
    drain("WREADY only with an address held");

    run(SATURATE, 3000);
    $display("PHASE wready random, awready high, sources saturating: %0d beats, %0d cycles with wvalid low after 100",
             beats, idle_cycles);
    if (idle_cycles != 0) errors++;
    drain("saturating");

    run(GAPS, 3000);
    $display("PHASE sources idle a cycle after each burst, fabric ready: %0d beats in 3000 cycles, %0d cycles with wvalid low after 100",
             beats, idle_cycles);
    if (idle_cycles != 0) errors++;
    drain("gaps");

    $display("PHASE most addresses without a response: %0d", max_outstanding);
    if (max_outstanding > 32) errors++;

    run(ABORT, 0);
    abort_now("abort, random readies");

    run(ALL_BEATS_FIRST, 0);
    abort_now("abort, AWREADY only once all beats are taken");

    if (errors == 0) $display("TB PASS");
    else $display("TB FAIL %0d errors", errors);
    $finish;
  end

endmodule

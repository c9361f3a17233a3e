`timescale 1ns/1ps

module pbc_block_writer_tb;
  import pbc_pkg::*;

  localparam int MAX_ITEMS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = ~clk;

  // configuration from plusargs
  string items_file;
  string log_file;
  int    ready_pct;
  int    b_latency;
  longint block_base;
  longint chunk_base;
  longint dump_base;
  longint block_size;
  longint chunk_count;

  logic [511:0] items [MAX_ITEMS];
  int log_fd;
  int errors = 0;
  longint cycle = 0;

  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  logic frame_dump = 1'b0;
  logic frame_clear = 1'b0;

  // clear level as the frame control drives it, from START until clear_done
  always @(posedge clk) begin
    if (frame_start) frame_clear <= 1'b1;
    else if (clear_done) frame_clear <= 1'b0;
  end

  logic                 asm_valid = 1'b0;
  logic                 asm_ready;
  logic [511:0]         item;

  logic [1:0]           blk_closed;
  logic [1:0]           blk_pending_write;
  logic [1:0]           blk_pending_tile;
  logic [1:0][6:0]      blk_tri_count;
  logic [1:0][7:0]      blk_vtx_count;
  logic [1:0][1:0]      blk_width;
  logic [1:0][7:0]      blk_index_words;
  logic [1:0][31:0]     blk_footprint;
  logic [1:0][127:0]    blk_record0;
  logic [1:0][127:0]    blk_record1;
  logic                 vertex_read_en;
  logic [127:0]         vertex_read_data;
  logic                 vertex_read_hold;
  logic                 index_read_en;
  logic                 index_read_buf;
  logic [7:0]           index_read_addr;
  logic [31:0]          index_read_data;
  logic                 box_buf;
  logic [63:0][31:0]    box_table;
  logic [1:0]           vertex_release;
  logic [1:0]           vertex_taken;
  logic [1:0]           write_release;
  logic [1:0]           tile_release;
  logic [1:0]           blk_sealed;
  logic [1:0][127:0]    blk_record2;
  logic [1:0][31:0]     blk_pointer;
  logic [1:0]           blk_pointer_valid;
  logic                 asm_idle;
  logic                 writer_idle;
  logic                 tile_idle;
  logic                 axi_idle;
  logic                 ev_block;
  logic                 ev_entry;
  logic                 ev_beat;
  logic                 err_block_region;
  logic                 err_chunk_pool;
  logic                 err_bresp;
  logic                 clear_done;
  logic                 dump_done;

  logic                 bb_valid, bb_ready, bb_first, bb_last;
  logic [39:0]          bb_addr;
  logic [3:0]           bb_len;
  logic [255:0]         bb_data;
  logic [31:0]          bb_strb;
  logic                 ib_valid, ib_ready, ib_first, ib_last;
  logic [39:0]          ib_addr;
  logic [3:0]           ib_len;
  logic [255:0]         ib_data;
  logic [31:0]          ib_strb;
  logic                 tb_valid, tb_ready, tb_first, tb_last;
  logic [39:0]          tb_addr;
  logic [3:0]           tb_len;
  logic [255:0]         tb_data;
  logic [31:0]          tb_strb;

  logic                 awvalid, awready = 1'b0, wvalid, wready = 1'b0, wlast, bvalid = 1'b0, bready;
  logic [3:0]           awid, awqos, awcache;
  logic [39:0]          awaddr;
  logic [7:0]           awlen;
  logic [2:0]           awsize, awprot;
  logic [1:0]           awburst, bresp;
  logic [255:0]         wdata;
  logic [31:0]          wstrb;

  assign bresp = 2'b00;

  pbc_block_assembler u_assembler (
    .clk (clk), .rst (rst), .test_en (1'b0), .frame_start (frame_start), .frame_abort (frame_abort),
    .asm_valid (asm_valid), .asm_ready (asm_ready), .asm_open (item[0]), .asm_close (item[1]),
    .asm_vtx_count (item[3:2]), .asm_vtx0 (item[255:128]), .asm_vtx1 (item[383:256]),
    .asm_vtx2 (item[511:384]), .asm_code (item[85:64]), .asm_code_len (item[8:4]),
    .asm_tri_end (item[9]), .asm_tri_box (item[63:32]), .asm_tri_large (item[10]),
    .blk_closed (blk_closed), .blk_pending_write (blk_pending_write),
    .blk_pending_tile (blk_pending_tile), .blk_tri_count (blk_tri_count),
    .blk_vtx_count (blk_vtx_count), .blk_width (blk_width), .blk_index_words (blk_index_words),
    .blk_footprint (blk_footprint), .blk_record0 (blk_record0),
    .blk_record1 (blk_record1), .vertex_read_en (vertex_read_en),
    .vertex_read_data (vertex_read_data), .vertex_read_hold (vertex_read_hold),
    .index_read_en (index_read_en),
    .index_read_buf (index_read_buf), .index_read_addr (index_read_addr),
    .index_read_data (index_read_data), .box_buf (box_buf), .box_table (box_table),
    .vertex_taken (vertex_taken), .vertex_release (vertex_release), .write_release (write_release),
    .tile_release (tile_release), .blk_sealed (blk_sealed), .blk_record2 (blk_record2),
    .asm_idle (asm_idle), .ev_block (ev_block)
  );

  pbc_block_writer u_writer (
    .clk (clk), .rst (rst), .frame_start (frame_start), .frame_abort (frame_abort),
    .cfg_block_base (block_base[34:0]), .cfg_block_size (block_size[31:0]),
    .blk_closed (blk_closed), .blk_pending_write (blk_pending_write),
    .blk_tri_count (blk_tri_count), .blk_vtx_count (blk_vtx_count), .blk_width (blk_width),
    .blk_index_words (blk_index_words), .blk_footprint (blk_footprint),
    .blk_record0 (blk_record0), .blk_record1 (blk_record1),
    .vertex_read_en (vertex_read_en), .vertex_read_data (vertex_read_data),
    .vertex_read_hold (vertex_read_hold),
    .index_read_en (index_read_en), .index_read_buf (index_read_buf),
    .index_read_addr (index_read_addr), .index_read_data (index_read_data),
    .vertex_taken (vertex_taken), .vertex_release (vertex_release), .write_release (write_release),
    .blk_sealed (blk_sealed), .blk_record2 (blk_record2),
    .blk_pointer (blk_pointer), .blk_pointer_valid (blk_pointer_valid),
    .err_block_region (err_block_region),
    .block_beat_valid (bb_valid), .block_beat_ready (bb_ready), .block_beat_addr (bb_addr),
    .block_beat_len (bb_len), .block_beat_first (bb_first), .block_beat_last (bb_last),
    .block_beat_data (bb_data), .block_beat_strb (bb_strb),
    .index_beat_valid (ib_valid), .index_beat_ready (ib_ready), .index_beat_addr (ib_addr),
    .index_beat_len (ib_len), .index_beat_first (ib_first), .index_beat_last (ib_last),
    .index_beat_data (ib_data), .index_beat_strb (ib_strb),
    .writer_idle (writer_idle)
  );

  pbc_tile_writer u_tile (
    .clk (clk), .rst (rst), .frame_start (frame_start), .frame_abort (frame_abort),
    .frame_clear (frame_clear), .frame_dump (frame_dump), .cfg_chunk_base (chunk_base[29:0]),
    .cfg_chunk_count (chunk_count[27:0]), .cfg_dump_base (dump_base[34:0]),
    .blk_pending_tile (blk_pending_tile), .blk_tri_count (blk_tri_count),
    .blk_footprint (blk_footprint), .blk_pointer (blk_pointer),
    .blk_pointer_valid (blk_pointer_valid), .box_buf (box_buf), .box_table (box_table),
    .tile_release (tile_release),
    .tile_beat_valid (tb_valid), .tile_beat_ready (tb_ready), .tile_beat_addr (tb_addr),
    .tile_beat_len (tb_len), .tile_beat_first (tb_first), .tile_beat_last (tb_last),
    .tile_beat_data (tb_data), .tile_beat_strb (tb_strb),
    .clear_done (clear_done), .dump_done (dump_done), .err_chunk_pool (err_chunk_pool),
    .ev_entry (ev_entry), .tile_idle (tile_idle)
  );

  pbc_axi_master u_axi (
    .clk (clk), .rst (rst), .test_en (1'b0), .frame_abort (frame_abort),
    .block_beat_valid (bb_valid), .block_beat_ready (bb_ready), .block_beat_addr (bb_addr),
    .block_beat_len (bb_len), .block_beat_first (bb_first), .block_beat_last (bb_last),
    .block_beat_data (bb_data), .block_beat_strb (bb_strb),
    .index_beat_valid (ib_valid), .index_beat_ready (ib_ready), .index_beat_addr (ib_addr),
    .index_beat_len (ib_len), .index_beat_first (ib_first), .index_beat_last (ib_last),
    .index_beat_data (ib_data), .index_beat_strb (ib_strb),
    .tile_beat_valid (tb_valid), .tile_beat_ready (tb_ready), .tile_beat_addr (tb_addr),
    .tile_beat_len (tb_len), .tile_beat_first (tb_first), .tile_beat_last (tb_last),
    .tile_beat_data (tb_data), .tile_beat_strb (tb_strb),
    .m_axi_awvalid (awvalid), .m_axi_awready (awready), .m_axi_awid (awid),
    .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awcache (awcache), .m_axi_awprot (awprot),
    .m_axi_awqos (awqos), .m_axi_wvalid (wvalid), .m_axi_wready (wready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast),
    .m_axi_bvalid (bvalid), .m_axi_bready (bready), .m_axi_bid (4'd0), .m_axi_bresp (bresp),
    .axi_idle (axi_idle), .err_bresp (err_bresp), .ev_beat (ev_beat)
  );

  // fabric model
  longint aw_queue [$];
  int     len_queue [$];
  longint b_due [$];
  int     w_index = 0;
  int     beats = 0;
  int     entries = 0;
  int     blocks = 0;
  int     region_errors = 0;
  int     pool_errors = 0;
  bit     expect_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (awvalid && awready) begin
        if (awsize != 3'd5 || awburst != 2'd1 || awcache != 4'b0011 || awid != 0 || awprot != 0 || awqos != 0) begin
          $display("ERROR fixed AW field wrong at cycle %0d", cycle);
          errors++;
        end
        if (awlen > 15 || (((awaddr >> 5) & 127) + awlen) > 127) begin
          $display("ERROR burst len %0d at %h crosses 4 KB or is too long", awlen, awaddr);
          errors++;
        end
        aw_queue.push_back(awaddr);
        len_queue.push_back(awlen);
      end
      if (wvalid && wready) begin
        if (aw_queue.size() == 0) begin
          $display("ERROR W beat before its address at cycle %0d", cycle);
          errors++;
        end else begin
          $fdisplay(log_fd, "%h %h %h", (aw_queue[0] >> 5) + w_index, wstrb, wdata);
          if (wlast != (w_index == len_queue[0])) begin
            $display("ERROR wlast wrong at cycle %0d", cycle);
            errors++;
          end
          beats++;
          if (w_index == len_queue[0]) begin
            w_index = 0;
            void'(aw_queue.pop_front());
            void'(len_queue.pop_front());
            b_due.push_back(cycle + b_latency);
          end else begin
            w_index++;
          end
        end
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && b_due.size() != 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        bvalid <= 1'b1;
      end
      awready <= ($urandom % 100) < ready_pct;
      wready <= ($urandom % 100) < ready_pct;
      if (ev_entry) begin
        entries++;
      end
      if (ev_block) begin
        blocks++;
      end
      if (err_block_region) region_errors++;
      if (err_chunk_pool) pool_errors++;
      if ((err_block_region || err_chunk_pool) && !expect_errors || err_bresp) begin
        $display("ERROR error pulse at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // event trace
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && !rst) begin
      if (ev_block) $display("%0d ev_block", cycle);
      if (asm_valid && !asm_ready) $display("%0d STALL inuse %b sealed %b untaken %b pw %b pt %b", cycle, u_assembler.in_use, u_assembler.sealed, u_assembler.untaken, u_assembler.pend_write, u_assembler.pend_tile);
      if (u_tile.walk_start) $display("%0d walk_start sel %0d fp %h", cycle, u_tile.walk_sel, blk_footprint[u_tile.walk_sel]);
      if (u_assembler.s3_close) $display("%0d close buf %0d fp %h tris %0d", cycle, u_assembler.s3_close_buf, blk_footprint[u_assembler.s3_close_buf], blk_tri_count[u_assembler.s3_close_buf]);
      if (u_writer.v_dispatch) $display("%0d vertex dispatch buf %0d", cycle, u_writer.v_sel);
      if (u_writer.i_dispatch) $display("%0d index dispatch buf %0d", cycle, u_writer.i_sel);
      if (vertex_release) $display("%0d vertex_release %b", cycle, vertex_release);
      if (write_release) $display("%0d write_release %b", cycle, write_release);
      if (tile_release) $display("%0d tile_release %b", cycle, tile_release);
      if (u_writer.alloc_stage[4]) $display("%0d alloc buf %0d ptr %0d end %0d", cycle, u_writer.alloc_sel, u_writer.next_pointer, u_writer.alloc_end);
      if (awvalid && awready) $display("%0d AW %h len %0d", cycle, awaddr, awlen);
    end
  end

  // footprint walk timing
  longint walk_begin;
  longint read_first;
  longint read_last;
  logic   walking = 1'b0;

  always @(posedge clk) begin
    if (u_tile.walk_start) begin
      walk_begin <= cycle;
      read_first <= -1;
      walking <= 1'b1;
    end
    if (walking && (|u_tile.r_issue)) begin
      if (read_first < 0) begin
        read_first <= cycle;
      end
      read_last <= cycle;
    end
    if (u_tile.walk_end) begin
      walking <= 1'b0;
      $display("WALK block footprint %0dx%0d: read %0d cycles, walk %0d cycles",
               u_tile.fx_max - u_tile.fx_min + 1, u_tile.fy_max - u_tile.fy_min + 1,
               read_last - read_first + 1, cycle - walk_begin + 1);
    end
  end

  // stimulus
  int  n_items;
  longint item_begin;
  longint item_end;
  int  stalls = 0;
  int  triangles = 0;
  int  abort_at;
  bit  abort_run;
  int  max_stalls;

  // an abort drops the frame: no item is offered after it, and the log of the next frame starts empty
  task automatic run_items(input int stop_at);
    for (int i = 0; i <= n_items; i++) begin
      @(negedge clk);
      if (i == stop_at) begin
        asm_valid = 1'b0;
        frame_abort = 1'b1;
        @(negedge clk);
        frame_abort = 1'b0;
        return;
      end
      item = (i == n_items) ? 512'h2 : items[i];
      asm_valid = 1'b1;
      while (!asm_ready) begin
        stalls++;
        @(negedge clk);
      end
      @(posedge clk);
      if (i < n_items && items[i][9]) triangles++;
    end
    @(negedge clk);
    asm_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("items=%s", items_file)) items_file = "items.hex";
    if (!$value$plusargs("log=%s", log_file)) log_file = "beats.log";
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("blat=%d", b_latency)) b_latency = 10;
    block_base = 64'h10007c;
    block_size = 64'h100000;
    chunk_base = 64'h4000;
    chunk_count = 64'd2048;
    dump_base = 64'h600008;
    if ($value$plusargs("bsize=%d", block_size)) expect_errors = 1;
    if ($value$plusargs("ccount=%d", chunk_count)) expect_errors = 1;
    for (int i = 0; i < MAX_ITEMS; i++) items[i] = '1;
    $readmemh(items_file, items);
    log_fd = $fopen(log_file, "w");
    n_items = 0;
    while (n_items < MAX_ITEMS && items[n_items][127] == 1'b0) n_items++;
    item = items[0];

    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    wait (clear_done);
    @(posedge clk);

    abort_run = $value$plusargs("abort=%d", abort_at);
    if (abort_run) begin
      run_items(abort_at);
      repeat (4) @(posedge clk);
      wait (axi_idle && asm_idle && writer_idle && tile_idle);
      repeat (8) @(posedge clk);
      $display("ABORT at item %0d done, errors so far %0d; second frame", abort_at, errors);
      $fclose(log_fd);
      log_fd = $fopen(log_file, "w");
      stalls = 0;
      triangles = 0;
      @(negedge clk);
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      wait (clear_done);
      @(posedge clk);
    end
    item_begin = cycle;
    run_items(-1);
    item_end = cycle;

    // wait for the back end
    repeat (8) @(posedge clk);
    wait (asm_idle && writer_idle && tile_idle);
    repeat (4) @(posedge clk);
    frame_dump <= 1'b1;
    @(posedge clk);
    frame_dump <= 1'b0;
    wait (dump_done);
    repeat (2) @(posedge clk);
    wait (axi_idle);
    repeat (20) @(posedge clk);
    $fclose(log_fd);
    $display("SUMMARY items %0d triangles %0d item cycles %0d stalls %0d blocks %0d entries %0d beats %0d",
             n_items, triangles, item_end - item_begin, stalls, blocks, entries, beats);
    if (expect_errors)
      $display("ERRORS block region pulses %0d, chunk pool pulses %0d", region_errors, pool_errors);
    if (triangles != 0)
      $display("RATE %0.3f cycles a triangle", real'(item_end - item_begin) / real'(triangles));
    if ($value$plusargs("max_stalls=%d", max_stalls) && stalls > max_stalls) begin
      $display("ERROR %0d stalls against at most %0d", stalls, max_stalls);
      errors++;
    end
    if (errors == 0) $display("TB PASS (protocol checks)");
    else $display("TB FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("TB FAIL timeout");
    $finish;
  end

endmodule

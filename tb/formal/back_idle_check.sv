module back_idle_check
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic [34:0]           cfg_block_base,
  input  logic [31:0]           cfg_block_size,
  input  logic                  asm_valid,
  input  logic                  asm_open,
  input  logic                  asm_close,
  input  logic [1:0]            asm_vtx_count,
  input  logic [REC_W-1:0]      asm_vtx0,
  input  logic [REC_W-1:0]      asm_vtx1,
  input  logic [REC_W-1:0]      asm_vtx2,
  input  logic [CODE_W-1:0]     asm_code,
  input  logic [CODE_LEN_W-1:0] asm_code_len,
  input  logic                  asm_tri_end,
  input  logic [BOX_W-1:0]      asm_tri_box,
  input  logic                  asm_tri_large,
  input  logic                  box_buf,
  input  logic [1:0]            tile_release,
  input  logic                  block_beat_ready,
  input  logic                  index_beat_ready,
  input  logic                  tile_idle
);

  logic                             asm_ready;
  logic [1:0]                       blk_sealed;
  logic [1:0]                       blk_closed;
  logic [1:0]                       blk_pending_write;
  logic [1:0]                       blk_pending_tile;
  logic [1:0][6:0]                  blk_tri_count;
  logic [1:0][7:0]                  blk_vtx_count;
  logic [1:0][1:0]                  blk_width;
  logic [1:0][7:0]                  blk_index_words;
  logic [1:0][BOX_W-1:0]            blk_footprint;
  logic [1:0][REC_W-1:0]            blk_record0;
  logic [1:0][REC_W-1:0]            blk_record1;
  logic [1:0][REC_W-1:0]            blk_record2;
  logic                             vertex_read_en;
  logic                             vertex_read_hold;
  logic [REC_W-1:0]                 vertex_read_data;
  logic                             index_read_en;
  logic                             index_read_buf;
  logic [7:0]                       index_read_addr;
  logic [31:0]                      index_read_data;
  logic [BLOCK_TRIS-1:0][BOX_W-1:0] box_table;
  logic [1:0]                       vertex_taken;
  logic [1:0]                       vertex_release;
  logic [1:0]                       write_release;
  logic                             asm_idle;
  logic                             ev_block;
  logic [1:0][31:0]                 blk_pointer;
  logic [1:0]                       blk_pointer_valid;
  logic                             err_block_region;
  logic                             block_beat_valid;
  logic [ADDR_W-1:0]                block_beat_addr;
  logic [3:0]                       block_beat_len;
  logic                             block_beat_first;
  logic                             block_beat_last;
  logic [DATA_W-1:0]                block_beat_data;
  logic [DATA_W/8-1:0]              block_beat_strb;
  logic                             index_beat_valid;
  logic [ADDR_W-1:0]                index_beat_addr;
  logic [3:0]                       index_beat_len;
  logic                             index_beat_first;
  logic                             index_beat_last;
  logic [DATA_W-1:0]                index_beat_data;
  logic [DATA_W/8-1:0]              index_beat_strb;
  logic                             writer_idle;

  pbc_block_assembler u_assembler (.*, .test_en(1'b0));
  pbc_block_writer u_writer (.*);

  // the mutant's idle flag, without its first four terms
  logic reset_seen;
  logic started;
  logic idle_mutant;
  logic release_q;
  logic error_q;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    started <= ~(rst | frame_start | frame_abort) & (started | u_writer.take_first);
    release_q <= |tile_release;
    error_q <= err_block_region & ~(rst | frame_start | frame_abort);
    if (rst | frame_start | frame_abort) begin
      idle_mutant <= 1'b1;
    end else begin
      idle_mutant <= ~u_writer.first_held & (u_writer.dispatched == 2'b00) & ~u_writer.read_inflight
                   & (u_writer.rq_count == 3'd0)
                   & ~u_writer.tok_valid & (u_writer.acc_full == 2'b00) & ~block_beat_valid
                   & ~u_writer.i_active & ~u_writer.i_data_valid & ~index_beat_valid
                   & (u_writer.section_valid == 2'b00) & (u_writer.release_pending == 2'b00);
    end
  end

  // the tile writer's idle flag is registered from a term that needs release_q, its tile
  // release, to be low, and every coder item but the close carries code bits (ref_coder_edge)
  // A block that does not fit is skipped with its write released at once, so the frame
  // controller's abort one cycle after err_block_region is needed, as in writer_skip. The
  // assembler's code bit count is 11 bits wide, and a block of exactly 2048 code bits would
  // have no index section, so the stream is taken to stay below that (the longest is 1393).
  // While the assembler and the tile writer are idle, the terms that the mutant drops add
  // nothing, so FLUSH sees the same back-end idle in every cycle.
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (release_q) begin
      assume (~tile_idle);
    end
    if (asm_valid & (asm_code_len == '0)) begin
      assume ((asm_vtx_count == 2'd0) & ~asm_tri_end);
    end
    if (error_q) begin
      assume (frame_abort | frame_start);
    end
    if (u_assembler.place & u_assembler.content) begin
      assume ({1'b0, u_assembler.code_base} + {7'd0, u_assembler.in_code_len} < 12'd2048);
    end
    if (reset_seen & asm_idle & tile_idle & idle_mutant) begin
      assert (writer_idle);
    end
  end

  // The invariants below make the check one-step inductive, which the free clock of the
  // two-phase model needs: it may stall for any number of steps.
  logic [4:0] queued;
  logic [1:0] queued_in;
  logic [2:0] tail;
  logic       youngest;
  logic       writer_busy;
  logic [1:0] held;
  logic [1:0] untaken_now;
  logic [1:0] unallocated;
  logic [1:0] end_waiting;
  logic [1:0] live;
  logic [1:0] packing;

  // delta queue slots in use
  for (genvar j = 0; j < 5; j++) begin : g_slot
    logic [2:0] depth;
    assign depth = (3'(j) >= u_writer.rq_rd) ? 3'(j) - u_writer.rq_rd : 3'(j) + 3'd5 - u_writer.rq_rd;
    assign queued[j] = depth < u_writer.rq_count;
  end

  for (genvar b = 0; b < 2; b++) begin : g_queued
    always_comb begin
      queued_in[b] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (queued[j] & (u_writer.rq_buf[j] == 1'(b))) begin
          queued_in[b] = 1'b1;
        end
      end
    end
    assign held[b] = u_writer.first_held & (u_writer.first_buf == 1'(b));
    assign untaken_now[b] = u_assembler.untaken[b] & ~u_writer.vertex_taken_q[b];
    assign unallocated[b] = u_assembler.closed[b] & ~u_writer.ptr_valid[b];
    assign live[b] = u_writer.section_valid[b] | (unallocated[b] & u_writer.captured[b]);
    assign end_waiting[b] = (u_writer.acc_full[0] & u_writer.acc_end[0] & (u_writer.acc_buf[0] == 1'(b)))
                          | (u_writer.acc_full[1] & u_writer.acc_end[1] & (u_writer.acc_buf[1] == 1'(b)));
    assign packing[b] = ~u_writer.dispatched[b]
                    & ((u_writer.tok_valid & (u_writer.tok_buf == 1'(b))) | queued_in[b]
                       | (u_writer.read_inflight & (u_writer.read_buf_q == 1'(b)))
                       | (u_writer.v_reading & (u_writer.v_buf == 1'(b))));
  end

  assign youngest = u_writer.acc_full[~u_writer.read_sel] ? ~u_writer.read_sel : u_writer.read_sel;
  assign tail = (u_writer.rq_wr == 3'd0) ? 3'd4 : u_writer.rq_wr - 3'd1;
  assign writer_busy = u_writer.first_held | (u_writer.dispatched != 2'b00) | u_writer.read_inflight
                     | (u_writer.rq_count != 3'd0) | u_writer.tok_valid | (u_writer.acc_full != 2'b00)
                     | block_beat_valid | u_writer.i_active | u_writer.i_data_valid | index_beat_valid
                     | (u_writer.section_valid != 2'b00) | (u_writer.release_pending != 2'b00);

  // queue order, one block after the other
  for (genvar j = 0; j < 5; j++) begin : g_queue
    localparam int NEXT = (j + 1) % 5;
    logic buffer;
    assign buffer = u_writer.rq_buf[j];
    always_comb begin
      if (queued[j] & queued[NEXT] & (3'(NEXT) != u_writer.rq_rd)) begin
        assert ((buffer != u_writer.rq_buf[NEXT]) == u_writer.rq_last[j]);
        if (u_writer.dispatched[buffer]) begin
          assert (u_writer.rq_buf[NEXT] == buffer);
        end
      end
      if (queued[j] & ~u_writer.dispatched[buffer]) begin
        assert (buffer == u_writer.cur_buf);
        assert (live[buffer]);
      end
      if (queued[j] & u_writer.rq_last[j] & u_writer.v_reading) begin
        assert (buffer != u_writer.v_buf);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_comb begin
      // assembler buffers
      if (u_assembler.closed[b] | u_assembler.untaken[b]) begin
        assert (u_assembler.in_use[b]);
      end
      if (u_assembler.in_use[b] & ~u_assembler.closed[b] & ~u_assembler.untaken[b]) begin
        assert (u_assembler.open_used & (u_assembler.cur_buf == 1'(b)));
      end
      if (u_assembler.closed[b]) begin
        assert (u_assembler.pend_write[b] | u_assembler.pend_tile[b] | u_assembler.untaken[b]);
        assert (u_assembler.pend_write[b] | u_writer.ptr_valid[b]);
        assert (u_assembler.index_words[b] != 8'd0);
      end
      if (u_assembler.pend_write[b] | u_assembler.pend_tile[b]) begin
        assert (u_assembler.closed[b]);
      end
      if ((u_assembler.s1_close & (u_assembler.s1_close_buf == 1'(b)))
          | (u_assembler.s2_close & (u_assembler.s2_close_buf == 1'(b)))
          | (u_assembler.s3_close & (u_assembler.s3_close_buf == 1'(b)))) begin
        assert (u_assembler.untaken[b] & ~u_assembler.closed[b]);
      end
      if (u_assembler.s1_close & (u_assembler.s1_close_buf == 1'(b))) begin
        assert ((u_assembler.index_words[b] != 8'd0) | (u_assembler.s1_valid & (u_assembler.s1_buf == 1'(b))));
      end
      if ((u_assembler.s2_close & (u_assembler.s2_close_buf == 1'(b)))
          | (u_assembler.s3_close & (u_assembler.s3_close_buf == 1'(b)))) begin
        assert (u_assembler.index_words[b] != 8'd0);
      end

      // allocation
      if (u_writer.alloc_stage[4] & (u_writer.alloc_sel == 1'(b))) begin
        assert (u_assembler.closed[b] & u_assembler.pend_write[b] & ~u_writer.ptr_valid[b]
                & ~u_writer.section_valid[b] & ~u_writer.release_pending[b] & ~u_writer.write_release_q[b]);
      end
      if (u_writer.alloc_stage[3] & (u_writer.alloc_sel != 1'(b))) begin
        assert (u_writer.section_valid[b]);
      end
      if (u_writer.ptr_valid[b] & u_writer.ptr_bad[b]) begin
        assert (u_writer.err_block_region | error_q);
      end
      if (u_writer.ptr_valid[b] & u_writer.section_valid[b]) begin
        assert (u_writer.section_bad[b] == u_writer.ptr_bad[b]);
      end
      if (u_writer.ptr_valid[b] & u_assembler.closed[b] & (~u_writer.captured[b] | held[b])) begin
        assert (u_writer.section_valid[b]);
        assert (~(u_writer.acc_full[0] & (u_writer.acc_buf[0] == 1'(b)))
                & ~(u_writer.acc_full[1] & (u_writer.acc_buf[1] == 1'(b)))
                & ~(u_writer.tok_valid & (u_writer.tok_buf == 1'(b))));
        assert (u_writer.dispatched[b] | (~queued_in[b] & ~(u_writer.read_inflight & (u_writer.read_buf_q == 1'(b)))
                                          & ~(u_writer.v_reading & (u_writer.v_buf == 1'(b)))));
      end

      // write release
      if (u_writer.release_pending[b] | u_writer.write_release_q[b]) begin
        assert (u_assembler.closed[b] & u_assembler.pend_write[b] & u_writer.ptr_valid[b]);
        assert (~(u_writer.release_pending[b] & u_writer.write_release_q[b]));
      end
      if (u_writer.release_pending[b] & u_writer.ptr_bad[b]) begin
        assert (error_q);
      end
      if (u_writer.release_pending[b] & ~u_writer.ptr_bad[b]) begin
        assert ((u_writer.i_data_valid & u_writer.i_data_end & (u_writer.i_buf == 1'(b)))
                | ~u_writer.captured[b] | u_writer.section_valid[b]);
      end
      if (u_writer.write_release_q[b]) begin
        assert (~u_writer.ptr_bad[b] & writer_busy);
      end

      // first token capture
      if (held[b]) begin
        assert (live[b]);
      end
      if (untaken_now[b] & ~u_writer.captured[b]) begin
        assert (u_assembler.sealed[b] | u_writer.dispatched[b]);
      end
      if ((held[b] | packing[b]) & u_assembler.closed[b] & ~u_writer.captured[b]) begin
        assert (~u_writer.ptr_valid[b]);
      end
      if (held[b] & ~(untaken_now[1-b] & ~u_writer.captured[1-b])) begin
        assert (u_assembler.cur_buf != 1'(b));
      end
      if (held[b] & untaken_now[b] & ~u_writer.captured[b]) begin
        assert (~(u_writer.v_reading & (u_writer.v_buf == 1'(b))) & ~u_writer.vertex_release_q[b]
                & u_assembler.sealed[b] & untaken_now[1-b] & ~u_writer.captured[1-b]);
      end
      if (held[b] & ~u_writer.dispatched[b]) begin
        assert (u_assembler.sealed[b] & (u_writer.v_sel == 1'(b)) & (u_assembler.vtx_count[b] == u_writer.first_count_q));
        assert (u_writer.v_reading & (u_writer.v_buf != 1'(b)) & (u_assembler.cur_buf != 1'(b)));
        assert (u_writer.captured[b] ? ~untaken_now[b] : (~u_assembler.closed[b] & ~untaken_now[b]));
      end
      if (u_writer.vertex_taken_q[b]) begin
        assert (u_assembler.untaken[b] & u_assembler.closed[b] & u_writer.captured[b]
                & (held[b] | (u_writer.tok_valid & u_writer.tok_first & (u_writer.tok_buf == 1'(b)))));
      end
      if (u_writer.captured[b] & u_assembler.untaken[b]) begin
        assert (u_writer.vertex_taken_q[b]);
      end
      if (u_assembler.untaken[b] & ~u_assembler.closed[b]) begin
        assert ((u_assembler.s1_close & (u_assembler.s1_close_buf == 1'(b)))
                | (u_assembler.s2_close & (u_assembler.s2_close_buf == 1'(b)))
                | (u_assembler.s3_close & (u_assembler.s3_close_buf == 1'(b))));
      end
      if (u_assembler.closed[b] & ~u_writer.captured[b]) begin
        assert (u_assembler.untaken[b]);
      end

      // dispatched blocks
      if (u_writer.dispatched[b]) begin
        assert (u_writer.v_sel != 1'(b));
        assert (u_writer.v_buf == 1'(b));
      end
      if (u_writer.dispatched[b] & u_writer.first_held) begin
        assert ((u_writer.first_buf == 1'(b)) & (u_writer.first_count_q == u_writer.v_count));
      end
      if (u_writer.dispatched[b] & ~u_writer.first_held) begin
        assert (untaken_now[b] & ~u_writer.captured[b] & (u_assembler.vtx_count[b] == u_writer.v_count));
      end
      if (u_writer.dispatched[b] & (u_writer.v_count <= 8'd3)) begin
        assert (~queued_in[b] & ~(u_writer.read_inflight & (u_writer.read_buf_q == 1'(b))) & ~u_writer.v_reading);
      end
      if (u_writer.dispatched[b] & (u_writer.v_count > 8'd3) & ~(u_writer.v_reading & (u_writer.v_next == 8'd3))) begin
        assert (queued_in[b] | (u_writer.read_inflight & (u_writer.read_buf_q == 1'(b))) | u_writer.v_reading);
      end

      // sealed blocks and vertex reads
      if (u_writer.vertex_release_q[b]) begin
        assert (u_assembler.sealed[b] & (u_writer.read_inflight | u_writer.dispatched[b]));
        assert (~(u_writer.v_reading & (u_writer.v_buf == 1'(b))));
        assert (u_writer.dispatched[b] | ~(held[b] | (untaken_now[b] & ~u_writer.captured[b])));
      end
      if (u_assembler.sealed[b]) begin
        assert (untaken_now[b] | held[b] | u_writer.dispatched[b]
                | (u_writer.v_reading & (u_writer.v_buf == 1'(b))) | u_writer.vertex_release_q[b]);
      end
      if (u_writer.dispatched[b] & u_assembler.sealed[b] & ~(held[b] & untaken_now[b])) begin
        assert ((u_writer.v_reading & (u_writer.v_buf == 1'(b))) | u_writer.vertex_release_q[b]);
      end

      // sections
      if (u_writer.acc_full[b]) begin
        assert (live[u_writer.acc_buf[b]]);
      end
      if (end_waiting[b] & (packing[b] | held[b])) begin
        assert (unallocated[b] & u_writer.captured[b] & u_writer.section_valid[b]);
      end
      if (end_waiting[b] & u_writer.dispatched[b]) begin
        assert (~u_writer.ptr_valid[b]);
      end
    end
  end

  always_comb begin
    if (reset_seen & asm_idle & ~release_q & idle_mutant) begin
      assert (writer_idle);
    end

    // the vertex ring's empty flag, registered from the pointers' next values, equals the
    // comparison of the pointers themselves in every cycle after reset
    if (reset_seen) begin
      assert (u_assembler.ring_empty_q == (u_assembler.ring_done == u_assembler.ring_read));
    end

    // assembler input and close stages
    if (reset_seen) begin
      assert (asm_idle == (~u_assembler.in_valid & (u_assembler.in_use == 2'b00)));
    end
    if (u_assembler.in_valid & (u_assembler.in_code_len == '0)) begin
      assert ((u_assembler.in_vtx_count == 2'd0) & ~u_assembler.in_tri_end);
    end
    if (u_assembler.s1_valid) begin
      assert (u_assembler.s1_bits != 11'd0);
    end
    if (u_assembler.s1_close & u_assembler.s2_close) begin
      assert (u_assembler.s1_close_buf != u_assembler.s2_close_buf);
    end
    if (u_assembler.s2_close & u_assembler.s3_close) begin
      assert (u_assembler.s2_close_buf != u_assembler.s3_close_buf);
    end
    if (u_assembler.s1_close & u_assembler.s3_close) begin
      assert (u_assembler.s1_close_buf != u_assembler.s3_close_buf);
    end
    if (u_assembler.open_used) begin
      assert (u_assembler.in_use[u_assembler.cur_buf] & ~u_assembler.untaken[u_assembler.cur_buf]
              & ~u_assembler.closed[u_assembler.cur_buf]);
      assert ((u_assembler.index_words[u_assembler.cur_buf] != 8'd0)
              | (u_assembler.s1_valid & (u_assembler.s1_buf == u_assembler.cur_buf)));
    end

    // allocation steps
    assert (u_writer.alloc_stage[2:0] == 3'd0);
    assert (~(u_writer.alloc_stage[4] & u_writer.alloc_stage[3]));

    // index section
    if (u_writer.i_active | u_writer.i_data_valid) begin
      assert (u_assembler.closed[u_writer.i_buf] & u_assembler.pend_write[u_writer.i_buf]
              & u_writer.ptr_valid[u_writer.i_buf] & ~u_writer.ptr_bad[u_writer.i_buf]);
    end
    if (u_writer.i_active) begin
      assert (~u_writer.release_pending[u_writer.i_buf] & ~u_writer.write_release_q[u_writer.i_buf]);
    end

    // delta queue pointers and credit
    assert ((u_writer.rq_rd < 3'd5) & (u_writer.rq_wr < 3'd5));
    assert ({1'b0, u_writer.rq_count} + {3'd0, u_writer.read_inflight} <= 4'd5);
    assert ({1'b0, u_writer.rq_wr} == (({1'b0, u_writer.rq_rd} + {1'b0, u_writer.rq_count} >= 4'd5)
                                       ? {1'b0, u_writer.rq_rd} + {1'b0, u_writer.rq_count} - 4'd5
                                       : {1'b0, u_writer.rq_rd} + {1'b0, u_writer.rq_count}));

    // first token order, one capture, dispatch and take per block
    assert (u_writer.dispatched != 2'b11);
    assert (u_writer.capture_sel == (u_writer.v_sel ^ u_writer.first_held ^ (u_writer.dispatched != 2'b00)));
    if (u_writer.first_held) begin
      assert (u_writer.first_buf != u_writer.capture_sel);
    end

    // vertex reads
    if (u_writer.v_reading) begin
      assert (u_writer.v_sel != u_writer.v_buf);
      assert (u_assembler.sealed[u_writer.v_buf]);
      assert ((u_writer.v_count > 8'd3) & (u_writer.v_next >= 8'd3) & (u_writer.v_next < u_writer.v_count));
    end
    if (reset_seen & ((untaken_now & ~u_writer.captured) == 2'b00)) begin
      assert (u_writer.capture_sel == u_assembler.cur_buf);
    end
    if (^(untaken_now & ~u_writer.captured)) begin
      assert (u_writer.capture_sel == (untaken_now[1] & ~u_writer.captured[1]));
      assert (u_assembler.cur_buf != u_writer.capture_sel);
    end
    if ((untaken_now & ~u_writer.captured) == 2'b11) begin
      assert (u_assembler.cur_buf == u_writer.capture_sel);
    end
    if (u_writer.v_reading & untaken_now[~u_writer.v_buf] & ~u_writer.dispatched[~u_writer.v_buf]) begin
      assert (u_assembler.cur_buf == u_writer.v_buf);
    end
    if (u_writer.v_reading & ~u_writer.dispatched[u_writer.v_buf]) begin
      assert (~untaken_now[u_writer.v_buf] | u_writer.captured[u_writer.v_buf]);
      assert (u_writer.v_buf == u_writer.cur_buf);
      assert (live[u_writer.v_buf]);
    end
    if (u_writer.read_inflight & ~u_writer.read_last_q) begin
      assert (u_writer.v_reading & (u_writer.v_buf == u_writer.read_buf_q));
    end
    if (u_writer.read_inflight & u_writer.read_last_q & u_writer.v_reading) begin
      assert (u_writer.read_buf_q != u_writer.v_buf);
    end
    if (u_writer.read_inflight & ~u_writer.dispatched[u_writer.read_buf_q]) begin
      assert (u_writer.read_buf_q == u_writer.cur_buf);
      assert (live[u_writer.read_buf_q]);
    end
    if (u_writer.read_inflight & (u_writer.dispatched != 2'b00) & queued_in[~u_writer.v_sel]) begin
      assert (u_writer.read_buf_q == ~u_writer.v_sel);
    end
    if ((u_writer.rq_count != 3'd0) & u_writer.read_inflight) begin
      assert ((u_writer.rq_buf[tail] != u_writer.read_buf_q) == u_writer.rq_last[tail]);
    end
    if ((u_writer.rq_count != 3'd0) & ~u_writer.rq_last[tail]) begin
      assert ((u_writer.read_inflight & (u_writer.read_buf_q == u_writer.rq_buf[tail]))
              | (u_writer.v_reading & (u_writer.v_buf == u_writer.rq_buf[tail])));
    end

    // accumulators, in block order from the head
    if (u_writer.acc_full[~u_writer.read_sel]) begin
      assert (u_writer.acc_full[u_writer.read_sel]);
    end
    assert (u_writer.write_sel == (u_writer.read_sel ^ (^u_writer.acc_full)));
    if (u_writer.acc_full[youngest] & ~u_writer.acc_end[youngest]) begin
      assert ((u_writer.acc_buf[youngest] == u_writer.cur_buf) & ~(u_writer.tok_valid & u_writer.tok_first));
      assert (packing[u_writer.cur_buf]);
    end
    if (u_writer.acc_full[youngest] & u_writer.acc_end[youngest]) begin
      assert (~packing[u_writer.acc_buf[youngest]]);
      assert ((u_writer.cur_buf == u_writer.acc_buf[youngest]) | packing[u_writer.cur_buf]);
    end
    if (u_writer.acc_full == 2'b11) begin
      assert (u_writer.acc_end[u_writer.read_sel] == (u_writer.acc_buf[0] != u_writer.acc_buf[1]));
    end

    // token register
    if (u_writer.tok_valid) begin
      assert (u_writer.tok_buf == u_writer.cur_buf);
      assert (live[u_writer.tok_buf]);
    end
    if ((packing != 2'b00) | (u_writer.acc_full != 2'b00)) begin
      assert (started);
    end
    if (started & u_writer.first_held) begin
      assert (u_writer.cur_buf != u_writer.first_buf);
    end
    if (started & (u_writer.dispatched != 2'b00)) begin
      assert (~u_writer.dispatched[u_writer.cur_buf]);
    end
    if (u_writer.tok_valid & (u_writer.dispatched != 2'b00)) begin
      assert (~u_writer.dispatched[u_writer.cur_buf]);
    end
    if ((u_writer.dispatched == 2'b00) & (started | u_writer.tok_valid | (u_writer.rq_count != 3'd0)
                                          | u_writer.read_inflight | u_writer.v_reading)) begin
      assert (u_writer.v_sel != u_writer.cur_buf);
    end
    if (u_writer.tok_valid & ~u_writer.tok_last) begin
      assert (queued_in[u_writer.tok_buf] | (u_writer.read_inflight & (u_writer.read_buf_q == u_writer.tok_buf))
              | (u_writer.v_reading & (u_writer.v_buf == u_writer.tok_buf)));
    end
    if (u_writer.tok_valid & u_writer.tok_last) begin
      assert (~queued_in[u_writer.tok_buf] & ~(u_writer.read_inflight & (u_writer.read_buf_q == u_writer.tok_buf))
              & ~(u_writer.v_reading & (u_writer.v_buf == u_writer.tok_buf)));
    end
  end

endmodule

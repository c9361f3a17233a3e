module pbc_block_assembler
  import pbc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_en,
  input  logic                                 frame_start,
  input  logic                                 frame_abort,

  input  logic                                 asm_valid,
  output logic                                 asm_ready,
  input  logic                                 asm_open,
  input  logic                                 asm_close,
  input  logic [1:0]                           asm_vtx_count,
  input  logic [REC_W-1:0]                     asm_vtx0,
  input  logic [REC_W-1:0]                     asm_vtx1,
  input  logic [REC_W-1:0]                     asm_vtx2,
  input  logic [CODE_W-1:0]                    asm_code,
  input  logic [CODE_LEN_W-1:0]                asm_code_len,
  input  logic                                 asm_tri_end,
  input  logic [BOX_W-1:0]                     asm_tri_box,
  input  logic                                 asm_tri_large,

  output logic [1:0]                           blk_sealed,
  output logic [1:0]                           blk_closed,
  output logic [1:0]                           blk_pending_write,
  output logic [1:0]                           blk_pending_tile,
  output logic [1:0][6:0]                      blk_tri_count,
  output logic [1:0][7:0]                      blk_vtx_count,
  output logic [1:0][1:0]                      blk_width,
  output logic [1:0][7:0]                      blk_index_words,
  output logic [1:0][BOX_W-1:0]                blk_footprint,
  output logic [1:0][REC_W-1:0]                blk_record0,
  output logic [1:0][REC_W-1:0]                blk_record1,
  output logic [1:0][REC_W-1:0]                blk_record2,

  input  logic                                 vertex_read_en,
  output logic [REC_W-1:0]                     vertex_read_data,
  output logic                                 vertex_read_hold,
  input  logic                                 index_read_en,
  input  logic                                 index_read_buf,
  input  logic [7:0]                           index_read_addr,
  output logic [31:0]                          index_read_data,
  input  logic                                 box_buf,
  output logic [BLOCK_TRIS-1:0][BOX_W-1:0]     box_table,

  input  logic [1:0]                           vertex_taken,
  input  logic [1:0]                           vertex_release,
  input  logic [1:0]                           write_release,
  input  logic [1:0]                           tile_release,

  output logic                                 asm_idle,
  output logic                                 ev_block
);

  // input stage
  logic                  in_valid;
  logic                  in_open;
  logic                  in_close;
  logic [1:0]            in_vtx_count;
  logic [REC_W-1:0]      in_vtx [3];
  logic [CODE_W-1:0]     in_code;
  logic [CODE_LEN_W-1:0] in_code_len;
  logic                  in_tri_end;
  logic [BOX_W-1:0]      in_box;
  logic                  ready_q;
  logic                  take;

  // buffer state
  logic       cur_buf;
  logic       open_used;
  logic [1:0] in_use;
  logic [1:0] closed;
  logic [1:0] pend_write;
  logic [1:0] pend_tile;
  logic [1:0] sealed;
  logic [1:0] untaken;
  logic [6:0] tri_count [2];
  logic [7:0] vtx_count [2];
  logic [10:0] code_bits [2];

  // placement decision
  logic       content;
  logic       close_first;
  logic       target;
  logic       target_used;
  logic       need_free;
  logic       close_after;
  logic       place;
  logic [7:0] vtx_base;
  logic [6:0] tri_base;
  logic [10:0] code_base;
  logic       close_token;
  logic       close_token_buf;
  logic [1:0] spill;
  logic [1:0] spill_kept;
  logic       spill_grown;
  logic [1:0] spill_next;

  // next control state
  logic       cur_buf_n;
  logic       open_used_n;
  logic [1:0] in_use_n;
  logic [1:0] closed_n;
  logic [1:0] pend_write_n;
  logic [1:0] pend_tile_n;
  logic [1:0] sealed_n;
  logic [1:0] untaken_n;
  logic       in_valid_n;
  logic       next_open;
  logic       next_close;
  logic       next_content;
  logic       ready_d;

  // stage 1
  logic                  s1_valid;
  logic                  s1_buf;
  logic                  s1_first;
  logic [2:0]            s1_lane_valid;
  logic [95:0]           s1_lane [3];
  logic [53:0]           s1_code;
  logic [5:0]            s1_word;
  logic                  s1_cross;
  logic [10:0]           s1_bits;
  logic                  s1_tri_end;
  logic                  s1_box_empty;
  logic [BOX_W-1:0]      s1_box;
  logic                  s1_close;
  logic                  s1_close_buf;

  // stage 2
  logic                  s2_valid;
  logic                  s2_buf;
  logic                  s2_first;
  logic [2:0]            s2_lane_valid;
  logic [31:0]           s2_delta [3][3];
  logic                  s2_close;
  logic                  s2_close_buf;

  // stage 3
  logic                  s3_valid;
  logic                  s3_buf;
  logic                  s3_first;
  logic                  s3_any;
  logic [1:0]            s3_width;
  logic                  s3_close;
  logic                  s3_close_buf;

  // block contents
  logic [REC_W-1:0]      record0 [2];
  logic [REC_W-1:0]      record1 [2];
  logic [REC_W-1:0]      record2 [2];
  logic [BOX_W-1:0]      box_q [2][BLOCK_TRIS];
  logic [31:0]           code_word [2];
  logic [5:0]            full_words [2];
  logic [7:0]            index_words [2];
  logic [BOX_W-1:0]      footprint [2];
  logic [1:0]            footprint_valid;
  logic [1:0]            width [2];

  // memories
  logic                  vsram_ce [2];
  logic                  vsram_we [2];
  logic [6:0]            vsram_addr [2];
  logic [63:0]           vsram_rdata_lo [2];
  logic [63:0]           vsram_rdata_hi [2];
  logic                  isram_ce [2];
  logic                  isram_we [2];
  logic [7:0]            isram_addr [2];
  logic [31:0]           isram_rdata [2];
  logic                  vwrite;
  logic [REC_W-1:0]      vwrite_data;
  logic                  iwrite;
  logic [31:0]           iwrite_data;
  logic                  vread_pair_q;
  logic                  iread_buf_q;
  logic                  iread_tail_q;

  // vertex ring over both memory pairs
  logic [7:0]            ring_write;
  logic [7:0]            ring_done;
  logic [7:0]            ring_read;
  logic [7:0]            ring_done_next;
  logic [7:0]            ring_read_next;
  logic                  ring_empty_q;
  logic                  ring_room;
  logic                  ring_room_q;
  logic [1:0]            pend_count;
  logic [REC_W-1:0]      pend_data [2];
  logic                  write_head;
  logic                  write_second;
  logic [1:0]            pend_pop;
  logic [1:0]            pend_left;
  logic [7:0]            second_addr;

  // A sealed buffer is still being read by the vertex section and takes no close until those
  // reads are done. Records beyond the header flops go to the vertex ring while it has room.
  function automatic logic place_ok(input logic open, input logic close, input logic has_content,
                                    input logic [1:0] to_memory, input logic buf_sel,
                                    input logic used, input logic [1:0] busy,
                                    input logic [1:0] seal, input logic room);
    logic first;
    logic tgt;
    logic tgt_used;
    logic after;
    first = open & used;
    tgt = first ? ~buf_sel : buf_sel;
    tgt_used = ~first & used;
    after = close & (tgt_used | has_content);
    return (~(has_content & ~tgt_used) | ~busy[tgt]) & ~(first & after) & ~(first & seal[buf_sel])
         & ~(tgt_used & to_memory[tgt] & ~room) & ~(after & seal[tgt]);
  endfunction

  // the argument is delta bits 31:7
  function automatic logic [1:0] width_code(input logic [24:0] upper);
    logic fits8;
    logic fits16;
    logic fits24;
    fits8 = (&upper) | ~(|upper);
    fits16 = (&upper[24:8]) | ~(|upper[24:8]);
    fits24 = (&upper[24:16]) | ~(|upper[24:16]);
    if (fits8) begin
      return 2'd0;
    end else if (fits16) begin
      return 2'd1;
    end else if (fits24) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] max2(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // input capture
  assign take = asm_valid & ready_q;

  always_ff @(posedge clk) begin
    if (take) begin
      in_open <= asm_open;
      in_close <= asm_close;
      in_vtx_count <= asm_vtx_count;
      in_vtx[0] <= asm_vtx0;
      in_vtx[1] <= asm_vtx1;
      in_vtx[2] <= asm_vtx2;
      in_code <= asm_code;
      in_code_len <= asm_code_len;
      in_tri_end <= asm_tri_end;
      in_box <= asm_tri_box;
    end
  end

  // items that would write a buffer's memory when appended to its block
  for (genvar b = 0; b < 2; b++) begin : g_spill
    assign spill[b] = (in_vtx_count != 2'd0)
                    & ({1'b0, vtx_count[b]} + {7'd0, in_vtx_count} > 9'(HEADER_RECORDS));
    assign spill_kept[b] = (asm_vtx_count != 2'd0)
                         & ({1'b0, vtx_count[b]} + {7'd0, asm_vtx_count} > 9'(HEADER_RECORDS));
  end

  assign spill_grown = (asm_vtx_count != 2'd0)
                     & ({1'b0, vtx_base} + {7'd0, in_vtx_count} + {7'd0, asm_vtx_count}
                        > 9'(HEADER_RECORDS));

  // placement
  assign content = in_tri_end | (in_vtx_count != 2'd0) | (in_code_len != '0);
  assign close_first = in_valid & in_open & open_used & ~sealed[cur_buf];
  assign target = close_first ? ~cur_buf : cur_buf;
  assign target_used = ~close_first & open_used;
  assign need_free = content & ~target_used;
  assign close_after = in_close & (target_used | content);
  assign place = in_valid & place_ok(in_open, in_close, content, spill, cur_buf, open_used, in_use,
                                     sealed, ring_room_q);
  assign vtx_base = target_used ? vtx_count[target] : 8'd0;
  assign tri_base = target_used ? tri_count[target] : 7'd0;
  assign code_base = target_used ? code_bits[target] : 11'd0;
  assign close_token = close_first | (place & close_after);
  assign close_token_buf = close_first ? cur_buf : target;

  // control next state
  always_comb begin
    cur_buf_n = cur_buf;
    open_used_n = open_used;
    in_use_n = in_use;
    closed_n = closed;
    pend_write_n = pend_write;
    pend_tile_n = pend_tile;
    sealed_n = sealed;
    untaken_n = untaken;

    if (close_token) begin
      sealed_n[close_token_buf] = 1'b1;
      untaken_n[close_token_buf] = 1'b1;
    end
    sealed_n = sealed_n & ~vertex_release;
    untaken_n = untaken_n & ~vertex_taken;

    if (close_first) begin
      cur_buf_n = ~cur_buf;
      open_used_n = 1'b0;
    end
    if (place) begin
      if (close_after) begin
        cur_buf_n = ~target;
        open_used_n = 1'b0;
      end else begin
        cur_buf_n = target;
        open_used_n = target_used | content;
      end
      if (need_free) begin
        in_use_n[target] = 1'b1;
      end
    end

    if (s3_close) begin
      closed_n[s3_close_buf] = 1'b1;
      pend_write_n[s3_close_buf] = 1'b1;
      pend_tile_n[s3_close_buf] = 1'b1;
    end
    pend_write_n = pend_write_n & ~write_release;
    pend_tile_n = pend_tile_n & ~tile_release;
    for (int b = 0; b < 2; b++) begin
      if (closed[b] & ~pend_write_n[b] & ~pend_tile_n[b] & ~untaken_n[b]) begin
        closed_n[b] = 1'b0;
        in_use_n[b] = 1'b0;
      end
    end

    if (frame_start | frame_abort) begin
      cur_buf_n = 1'b0;
      open_used_n = 1'b0;
      in_use_n = 2'b00;
      closed_n = 2'b00;
      pend_write_n = 2'b00;
      pend_tile_n = 2'b00;
      sealed_n = 2'b00;
      untaken_n = 2'b00;
    end
  end

  // ready look-ahead for the item held next cycle
  assign in_valid_n = (in_valid & ~place) | take;
  assign next_open = (in_valid & ~place) ? in_open : asm_open;
  assign next_close = (in_valid & ~place) ? in_close : asm_close;
  assign next_content = (in_valid & ~place) ? content
                      : (asm_tri_end | (asm_vtx_count != 2'd0) | (asm_code_len != '0));
  for (genvar b = 0; b < 2; b++) begin : g_spill_next
    assign spill_next[b] = (in_valid & ~place) ? spill[b]
                         : ((in_valid & content & (target == b)) ? spill_grown : spill_kept[b]);
  end

  assign ready_d = ~in_valid_n | place_ok(next_open, next_close, next_content, spill_next,
                                          cur_buf_n, open_used_n, in_use_n, sealed_n, ring_room);

  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
      asm_idle <= 1'b1;
    end else begin
      in_valid <= in_valid_n;
      ready_q <= ready_d;
      asm_idle <= ~in_valid_n & ~(|in_use_n);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_buf <= 1'b0;
      open_used <= 1'b0;
      in_use <= 2'b00;
      closed <= 2'b00;
      pend_write <= 2'b00;
      pend_tile <= 2'b00;
      sealed <= 2'b00;
      untaken <= 2'b00;
    end else begin
      cur_buf <= cur_buf_n;
      open_used <= open_used_n;
      in_use <= in_use_n;
      closed <= closed_n;
      pend_write <= pend_write_n;
      pend_tile <= pend_tile_n;
      sealed <= sealed_n;
      untaken <= untaken_n;
    end
  end

  // block counters
  always_ff @(posedge clk) begin
    if (place & content) begin
      vtx_count[target] <= vtx_base + {6'd0, in_vtx_count};
      tri_count[target] <= tri_base + {6'd0, in_tri_end};
      code_bits[target] <= code_base + {6'd0, in_code_len};
    end
  end

  // vertex records 0 to 2 in header flops
  for (genvar b = 0; b < 2; b++) begin : g_header
    for (genvar r = 0; r < HEADER_RECORDS; r++) begin : g_record
      logic rec_en;
      logic rec_clk;
      logic [1:0] lane;
      logic [REC_W-1:0] rec_q;

      // lane of this item that carries block-local record r
      assign lane = 2'(r) - vtx_base[1:0];
      assign rec_en = rst | (place & (target == b) & (vtx_base <= 8'(r))
                             & ({6'd0, in_vtx_count} + vtx_base > 8'(r)));

      pbc_clock_gate u_gate (
        .clk     (clk),
        .en      (rec_en),
        .test_en (test_en),
        .gclk    (rec_clk)
      );

      always_ff @(posedge rec_clk) begin
        rec_q <= in_vtx[lane];
      end

      if (r == 0) begin : g_r0
        assign record0[b] = rec_q;
      end else if (r == 1) begin : g_r1
        assign record1[b] = rec_q;
      end else begin : g_r2
        assign record2[b] = rec_q;
      end
    end
  end

  // clipped boxes, one gated row each
  for (genvar b = 0; b < 2; b++) begin : g_box_buf
    for (genvar t = 0; t < BLOCK_TRIS; t++) begin : g_box
      logic row_en;
      logic row_clk;
      logic [BOX_W-1:0] row_q;

      assign row_en = rst | (place & in_tri_end & (target == b) & (tri_base == t));

      pbc_clock_gate u_gate (
        .clk     (clk),
        .en      (row_en),
        .test_en (test_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= in_box;
      end

      assign box_q[b][t] = row_q;
    end
  end

  for (genvar t = 0; t < BLOCK_TRIS; t++) begin : g_box_out
    assign box_table[t] = box_buf ? box_q[1][t] : box_q[0][t];
  end

  // vertex ring writes, records 3 and up
  assign vwrite = place & (in_vtx_count != 2'd0)
                & (vtx_base + {6'd0, in_vtx_count} > 8'(HEADER_RECORDS));
  assign vwrite_data = in_vtx[in_vtx_count - 2'd1];

  // stage 1 capture
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      s1_valid <= 1'b0;
      s1_close <= 1'b0;
    end else begin
      s1_valid <= place & content;
      s1_close <= close_token;
    end
  end

  always_ff @(posedge clk) begin
    s1_close_buf <= close_token_buf;
    if (place & content) begin
      s1_buf <= target;
      s1_first <= ~target_used;
      for (int k = 0; k < 3; k++) begin
        s1_lane_valid[k] <= k < in_vtx_count;
        s1_lane[k] <= in_vtx[k][95:0];
      end
      s1_code <= {32'd0, in_code & ((22'd1 << in_code_len) - 22'd1)} << code_base[4:0];
      s1_word <= code_base[10:5];
      s1_cross <= ({1'b0, code_base[4:0]} + {1'b0, in_code_len}) > 6'd31;
      s1_bits <= code_base + {6'd0, in_code_len};
      s1_tri_end <= in_tri_end;
      s1_box <= in_box;
      s1_box_empty <= (in_box[7:0] > in_box[23:16]) | (in_box[15:8] > in_box[31:24]);
    end
  end

  // code stream into index words
  always_comb begin
    iwrite_data = (s1_first ? 32'd0 : code_word[s1_buf]) | s1_code[31:0];
    iwrite = s1_valid & s1_cross;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      code_word[s1_buf] <= s1_cross ? {10'd0, s1_code[53:32]} : iwrite_data;
      full_words[s1_buf] <= s1_bits[10:5];
      index_words[s1_buf] <= {2'd0, s1_bits[10:5]} + {7'd0, s1_bits[4:0] != 5'd0};
    end
  end

  // footprint union
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      if (s1_first) begin
        footprint_valid[s1_buf] <= s1_tri_end & ~s1_box_empty;
        footprint[s1_buf] <= s1_box;
      end else if (s1_tri_end & ~s1_box_empty) begin
        footprint_valid[s1_buf] <= 1'b1;
        if (~footprint_valid[s1_buf]) begin
          footprint[s1_buf] <= s1_box;
        end else begin
          footprint[s1_buf][7:0] <= (s1_box[7:0] < footprint[s1_buf][7:0])
                                  ? s1_box[7:0] : footprint[s1_buf][7:0];
          footprint[s1_buf][15:8] <= (s1_box[15:8] < footprint[s1_buf][15:8])
                                   ? s1_box[15:8] : footprint[s1_buf][15:8];
          footprint[s1_buf][23:16] <= (s1_box[23:16] > footprint[s1_buf][23:16])
                                    ? s1_box[23:16] : footprint[s1_buf][23:16];
          footprint[s1_buf][31:24] <= (s1_box[31:24] > footprint[s1_buf][31:24])
                                    ? s1_box[31:24] : footprint[s1_buf][31:24];
        end
      end
    end
  end

  // stage 2, deltas against the anchor
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      s2_valid <= 1'b0;
      s2_close <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_close <= s1_close;
    end
  end

  always_ff @(posedge clk) begin
    logic [95:0] anchor;
    anchor = s1_first ? s1_lane[0] : record0[s1_buf][95:0];
    s2_buf <= s1_buf;
    s2_first <= s1_first;
    s2_lane_valid <= s1_lane_valid;
    s2_close_buf <= s1_close_buf;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 3; c++) begin
        s2_delta[k][c] <= s1_lane[k][32*c +: 32] - anchor[32*c +: 32];
      end
    end
  end

  // stage 3, width reduction
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      s3_valid <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_close <= s2_close;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] lane_width [3];
    for (int k = 0; k < 3; k++) begin
      lane_width[k] = max2(max2(width_code(s2_delta[k][0][31:7]), width_code(s2_delta[k][1][31:7])),
                           width_code(s2_delta[k][2][31:7]));
      if (~s2_lane_valid[k]) begin
        lane_width[k] = 2'd0;
      end
    end
    s3_buf <= s2_buf;
    s3_first <= s2_first;
    s3_any <= |s2_lane_valid;
    s3_width <= max2(max2(lane_width[0], lane_width[1]), lane_width[2]);
    s3_close_buf <= s2_close_buf;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      if (s3_first) begin
        width[s3_buf] <= s3_width;
      end else if (s3_any) begin
        width[s3_buf] <= max2(width[s3_buf], s3_width);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_block <= 1'b0;
    end else begin
      ev_block <= s3_close & ~frame_abort;
    end
  end

  // vertex ring
  // Records 3 and up of every block go in order into a ring of 256 records, even addresses in
  // memory pair 0 and odd ones in pair 1, and the vertex section reads them back in the same
  // order, so a block's reads may run on while the blocks after it are assembled. Writes wait
  // in a queue of two and take the pair that the read leaves free. A read and the queue head
  // can meet on one pair only once before the head gets the other pair, so the queue never
  // holds more than two records.
  assign write_head = (pend_count != 2'd0) & (~vertex_read_en | (ring_done[0] != ring_read[0]));
  assign write_second = write_head & ~vertex_read_en & (pend_count == 2'd2);
  assign pend_pop = {1'b0, write_head} + {1'b0, write_second};
  assign second_addr = ring_done + 8'd1;
  assign ring_room = (ring_write - ring_read) < 8'd236;
  assign ring_done_next = ring_done + {6'd0, pend_pop};
  assign ring_read_next = ring_read + {7'd0, vertex_read_en};
  // The block writer holds its reads while every record written has been read. The flag is a
  // register that takes the comparison of the pointers' next values, so that it equals
  // ring_done == ring_read in every cycle and the writer's read issue starts from a flop.
  assign vertex_read_hold = ring_empty_q;

  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      ring_write <= 8'd0;
      ring_done <= 8'd0;
      ring_read <= 8'd0;
      ring_empty_q <= 1'b1;
      ring_room_q <= 1'b1;
      pend_count <= 2'd0;
    end else begin
      ring_write <= ring_write + {7'd0, vwrite};
      ring_done <= ring_done_next;
      ring_read <= ring_read_next;
      ring_empty_q <= ring_done_next == ring_read_next;
      ring_room_q <= ring_room;
      pend_count <= pend_left + {1'b0, vwrite};
    end
  end

  // write queue
  assign pend_left = pend_count - pend_pop;

  always_ff @(posedge clk) begin
    if (pend_left == 2'd0) begin
      pend_data[0] <= vwrite_data;
    end else if (pend_pop == 2'd1) begin
      pend_data[0] <= pend_data[1];
    end
    if (pend_left == 2'd1) begin
      pend_data[1] <= vwrite_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_mem
    logic head_here;
    assign head_here = ring_done[0] == 1'(b);
    assign vsram_we[b] = head_here ? write_head : write_second;
    assign vsram_ce[b] = vsram_we[b] | (vertex_read_en & (ring_read[0] == 1'(b)));
    assign vsram_addr[b] = ~vsram_we[b] ? ring_read[7:1]
                         : (head_here ? ring_done[7:1] : second_addr[7:1]);
    assign isram_we[b] = iwrite & (s1_buf == b);
    assign isram_ce[b] = isram_we[b] | (index_read_en & (index_read_buf == b));
    assign isram_addr[b] = isram_we[b] ? {2'd0, s1_word} : index_read_addr;

    pbc_sram_128x64 u_vertex_lo (
      .clk   (clk),
      .ce    (vsram_ce[b]),
      .we    (vsram_we[b]),
      .addr  (vsram_addr[b]),
      .wdata (head_here ? pend_data[0][63:0] : pend_data[1][63:0]),
      .rdata (vsram_rdata_lo[b])
    );

    pbc_sram_128x64 u_vertex_hi (
      .clk   (clk),
      .ce    (vsram_ce[b]),
      .we    (vsram_we[b]),
      .addr  (vsram_addr[b]),
      .wdata (head_here ? pend_data[0][127:64] : pend_data[1][127:64]),
      .rdata (vsram_rdata_hi[b])
    );

    pbc_sram_256x32 u_index (
      .clk   (clk),
      .ce    (isram_ce[b]),
      .we    (isram_we[b]),
      .addr  (isram_addr[b]),
      .wdata (iwrite_data),
      .rdata (isram_rdata[b])
    );
  end

  // read data, the partial last word comes from its flop
  always_ff @(posedge clk) begin
    if (vertex_read_en) begin
      vread_pair_q <= ring_read[0];
    end
    if (index_read_en) begin
      iread_buf_q <= index_read_buf;
      iread_tail_q <= index_read_addr == {2'd0, full_words[index_read_buf]};
    end
  end

  assign vertex_read_data = {vsram_rdata_hi[vread_pair_q], vsram_rdata_lo[vread_pair_q]};
  assign index_read_data = iread_tail_q ? code_word[iread_buf_q] : isram_rdata[iread_buf_q];

  // closed block view
  assign asm_ready = ready_q;
  assign blk_sealed = sealed;
  assign blk_closed = closed;
  assign blk_pending_write = pend_write;
  assign blk_pending_tile = pend_tile;

  for (genvar b = 0; b < 2; b++) begin : g_view
    assign blk_tri_count[b] = tri_count[b];
    assign blk_vtx_count[b] = vtx_count[b];
    assign blk_width[b] = width[b];
    assign blk_index_words[b] = index_words[b];
    assign blk_footprint[b] = footprint[b] | {BOX_W{~footprint_valid[b]}};
    assign blk_record0[b] = record0[b];
    assign blk_record1[b] = record1[b];
    assign blk_record2[b] = record2[b];
  end

endmodule

module pbc_block_writer
  import pbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   frame_start,
  input  logic                   frame_abort,
  input  logic [34:0]            cfg_block_base,
  input  logic [31:0]            cfg_block_size,

  input  logic [1:0]             blk_sealed,
  input  logic [1:0]             blk_closed,
  input  logic [1:0]             blk_pending_write,
  input  logic [1:0][6:0]        blk_tri_count,
  input  logic [1:0][7:0]        blk_vtx_count,
  input  logic [1:0][1:0]        blk_width,
  input  logic [1:0][7:0]        blk_index_words,
  input  logic [1:0][BOX_W-1:0]  blk_footprint,
  input  logic [1:0][REC_W-1:0]  blk_record0,
  input  logic [1:0][REC_W-1:0]  blk_record1,
  input  logic [1:0][REC_W-1:0]  blk_record2,

  output logic                   vertex_read_en,
  input  logic [REC_W-1:0]       vertex_read_data,
  input  logic                   vertex_read_hold,
  output logic                   index_read_en,
  output logic                   index_read_buf,
  output logic [7:0]             index_read_addr,
  input  logic [31:0]            index_read_data,
  output logic [1:0]             vertex_taken,
  output logic [1:0]             vertex_release,
  output logic [1:0]             write_release,

  output logic [1:0][31:0]       blk_pointer,
  output logic [1:0]             blk_pointer_valid,
  output logic                   err_block_region,

  output logic                   block_beat_valid,
  input  logic                   block_beat_ready,
  output logic [ADDR_W-1:0]      block_beat_addr,
  output logic [3:0]             block_beat_len,
  output logic                   block_beat_first,
  output logic                   block_beat_last,
  output logic [DATA_W-1:0]      block_beat_data,
  output logic [DATA_W/8-1:0]    block_beat_strb,

  output logic                   index_beat_valid,
  input  logic                   index_beat_ready,
  output logic [ADDR_W-1:0]      index_beat_addr,
  output logic [3:0]             index_beat_len,
  output logic                   index_beat_first,
  output logic                   index_beat_last,
  output logic [DATA_W-1:0]      index_beat_data,
  output logic [DATA_W/8-1:0]    index_beat_strb,

  output logic                   writer_idle
);

  localparam int RQ_DEPTH = 5;

  logic flush;

  // pointer allocation
  logic        alloc_sel;
  logic        alloc_start;
  logic [4:0]  alloc_stage;
  logic [31:0] alloc_end;
  logic [7:0]  width_beats [4];
  logic [32:0] room_q;
  logic [34:0] next_addr_q;
  logic [23:0] next_upper_q;
  logic [7:0]  alloc_index_beats;
  logic [7:0]  alloc_vertex_beats;
  logic [7:0]  alloc_total;
  logic        alloc_bad;
  logic [31:0] next_pointer;
  logic [1:0]  ptr_valid;
  logic [1:0]  ptr_bad;
  logic [31:0] ptr_q [2];
  logic [34:0] addr_q [2];
  logic [27:0] addr_upper_q [2];
  logic [7:0]  vertex_beats_q [2];
  logic [7:0]  index_beats_q [2];
  logic [6:0]  page_last_q [2];
  logic [1:0]  section_valid;
  logic [1:0]  section_bad;

  // vertex reads, records 3 and up
  logic        v_sel;
  logic        v_dispatch;
  logic        v_reading;
  logic        v_buf;
  logic [7:0]  v_next;
  logic [7:0]  v_count;
  logic        v_issue;
  logic [6:0]  v_addr;
  logic        v_last_issue;
  logic        v_last_read;
  logic        v_credit;
  logic        v_free;
  logic        read_inflight;
  logic        read_last_q;
  logic        read_buf_q;
  logic [1:0]  vertex_release_q;
  logic [1:0]  vertex_taken_q;
  logic [95:0] read_anchor;
  logic        read_buf;
  logic [95:0] anchor_q;

  // first token from the header records
  logic [REC_W-1:0] first_lane [3];
  logic        first_held;
  logic        first_capture;
  logic        first_buf;
  logic        first_valid;
  logic        lanes_ready;
  logic        first_sel;
  logic [7:0]  first_count;
  logic [1:0]  first_width;
  logic        capture_sel;
  logic [1:0]  captured;
  logic [1:0]  dispatched;
  logic [7:0]  first_count_q;
  logic [1:0]  first_width_q;
  logic [95:0] first_anchor_q;
  logic [1:0]  cur_width;
  logic        cur_buf;

  // delta queue
  logic [REC_W-1:0] rq_delta [RQ_DEPTH];
  logic             rq_last [RQ_DEPTH];
  logic             rq_buf [RQ_DEPTH];
  logic [2:0]       rq_wr;
  logic [2:0]       rq_rd;
  logic [2:0]       rq_count;
  logic [1:0]       rq_pop;

  // token select
  logic             sel_valid;
  logic             sel_first;
  logic             sel_last;
  logic             sel_buf;
  logic [383:0]     sel_word;
  logic [5:0]       sel_end;
  logic             take_first;
  logic             tok_take;

  // token register ahead of the packer
  logic             tok_valid;
  logic             tok_first;
  logic             tok_last;
  logic             tok_buf;
  logic [383:0]     tok_word;
  logic [5:0]       tok_end;
  logic             tok_cross;
  logic             tok_end_zero;
  logic             vgo;

  // packer
  logic [255:0]     rotated;
  logic [255:0]     upper_mask;
  logic [255:0]     low_part;
  logic [255:0]     spill_part;
  logic [4:0]       fill_q;
  logic [6:0]       index_q;
  logic             write_sel;
  logic [1:0]       complete_now;
  logic             ok_write;
  logic             ok_other;

  // two beat accumulators, beats alternate between them
  logic [255:0]     acc_data [2];
  logic [1:0]       acc_full;
  logic [6:0]       acc_index [2];
  logic [1:0]       acc_buf;
  logic [1:0]       acc_end;
  logic             read_sel;
  logic             head_buf;
  logic             head_single;
  logic             second_ready;
  logic             block_free;
  logic             block_load;
  logic             head_drop;
  logic [1:0]       acc_free;
  logic [1:0]       acc_single;
  logic [1:0]       acc_ready;
  logic [1:0]       acc_drop;
  logic             burst_second;

  // header and index section
  logic             i_sel;
  logic             i_dispatch;
  logic             i_skip;
  logic             i_active;
  logic             i_buf;
  logic [7:0]       i_next;
  logic [7:0]       i_words;
  logic [34:0]      i_addr;
  logic             i_issue;
  logic             i_last_issue;
  logic             i_data_valid;
  logic             i_data_end;
  logic [2:0]       i_data_slot;
  logic             index_free;
  logic [255:0]     header_beat;
  logic [1:0]       release_pending;
  logic [1:0]       release_hold;
  logic [1:0]       release_fire;
  logic [1:0]       write_release_q;

  function automatic logic [383:0] compact(input logic [1:0] wc, input logic [127:0] l0,
                                           input logic [127:0] l1, input logic [127:0] l2);
    logic [383:0] word;
    word = '0;
    case (wc)
      2'd0: word[167:0] = {l2[127:96], l2[71:64], l2[39:32], l2[7:0],
                           l1[127:96], l1[71:64], l1[39:32], l1[7:0],
                           l0[127:96], l0[71:64], l0[39:32], l0[7:0]};
      2'd1: word[239:0] = {l2[127:96], l2[79:64], l2[47:32], l2[15:0],
                           l1[127:96], l1[79:64], l1[47:32], l1[15:0],
                           l0[127:96], l0[79:64], l0[47:32], l0[15:0]};
      2'd2: word[311:0] = {l2[127:96], l2[87:64], l2[55:32], l2[23:0],
                           l1[127:96], l1[87:64], l1[55:32], l1[23:0],
                           l0[127:96], l0[87:64], l0[55:32], l0[23:0]};
      default: word = {l2, l1, l0};
    endcase
    return word;
  endfunction

  function automatic logic [5:0] field_bytes(input logic [1:0] wc);
    return 6'd7 + {3'd0, wc, 1'b0} + {4'd0, wc};
  endfunction

  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {2'd0, step};
    if (sum >= 4'(RQ_DEPTH)) begin
      sum = sum - 4'(RQ_DEPTH);
    end
    return sum[2:0];
  endfunction

  function automatic logic [95:0] delta(input logic [95:0] rec, input logic [95:0] anchor);
    logic [95:0] d;
    for (int c = 0; c < 3; c++) begin
      d[32*c +: 32] = rec[32*c +: 32] - anchor[32*c +: 32];
    end
    return d;
  endfunction

  assign flush = frame_start | frame_abort;

  // allocation, a start step, a commit step in bit 4 of the step vector and a settle step in bit 3
  // The vertex beat counts for the four widths, the room left, the next block address and the
  // pointer's upper bits plus one are kept ready, so that the pointer is valid two cycles after
  // the block shows as closed. They follow the selected buffer and the pointer one cycle late,
  // hence the settle step.
  // A buffer is allocated again only once its previous vertex section has left the accumulators,
  // because completed beats find their section address by buffer.
  always_ff @(posedge clk) begin
    logic [7:0]  vtx;
    logic [14:0] bits [4];
    vtx = blk_vtx_count[alloc_sel];
    bits[0] = {1'b0, vtx, 6'd0} - {4'd0, vtx, 3'd0};
    bits[1] = {1'b0, vtx, 6'd0} + {3'd0, vtx, 4'd0};
    bits[2] = {1'b0, vtx, 6'd0} + {2'd0, vtx, 5'd0} + {4'd0, vtx, 3'd0};
    bits[3] = {vtx, 7'd0};
    for (int w = 0; w < 4; w++) begin
      width_beats[w] <= {1'b0, bits[w][14:8]} + {7'd0, bits[w][7:0] != 8'd0};
    end
    room_q <= {1'b0, cfg_block_size} - {1'b0, next_pointer};
    next_addr_q <= cfg_block_base + {3'd0, next_pointer};
    next_upper_q <= next_pointer[31:8] + 24'd1;
  end

  assign alloc_start = (alloc_stage == 5'd0) & blk_closed[alloc_sel] & ~ptr_valid[alloc_sel]
                     & ~section_valid[alloc_sel];
  assign alloc_bad = (room_q[32:8] == 25'd0) & (alloc_total > room_q[7:0]);
  always_comb begin
    logic [8:0] lower;
    lower = {1'b0, next_pointer[7:0]} + {1'b0, alloc_total};
    alloc_end = {lower[8] ? next_upper_q : next_pointer[31:8], lower[7:0]};
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      alloc_stage <= 5'd0;
      alloc_sel <= 1'b0;
      ptr_valid <= 2'b00;
      err_block_region <= 1'b0;
    end else begin
      err_block_region <= 1'b0;
      alloc_stage <= {alloc_start, alloc_stage[4], 3'd0};
      if (alloc_stage[4]) begin
        ptr_valid[alloc_sel] <= 1'b1;
        ptr_bad[alloc_sel] <= alloc_bad;
        err_block_region <= alloc_bad;
        alloc_sel <= ~alloc_sel;
      end
      for (int b = 0; b < 2; b++) begin
        if (~blk_closed[b]) begin
          ptr_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      next_pointer <= 32'd0;
    end else if (alloc_stage[4] & ~alloc_bad) begin
      next_pointer <= alloc_end;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] words;
    logic [7:0] index_beats;
    logic [7:0] vertex_beats;
    words = blk_index_words[alloc_sel];
    index_beats = {3'd0, words[7:3]} + {7'd0, words[2:0] != 3'd0};
    vertex_beats = width_beats[blk_width[alloc_sel]];
    if (alloc_start) begin
      alloc_vertex_beats <= vertex_beats;
      alloc_index_beats <= index_beats;
      alloc_total <= 8'd1 + vertex_beats + index_beats;
    end
    if (alloc_stage[4]) begin
      ptr_q[alloc_sel] <= next_pointer;
      addr_q[alloc_sel] <= next_addr_q;
      addr_upper_q[alloc_sel] <= next_addr_q[34:7] + 28'd1;
      vertex_beats_q[alloc_sel] <= alloc_vertex_beats;
      index_beats_q[alloc_sel] <= alloc_index_beats;
      page_last_q[alloc_sel] <= 7'h7e - next_addr_q[6:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pointer
    assign blk_pointer[b] = ptr_q[b];
  end
  assign blk_pointer_valid = ptr_valid;

  // vertex section starts as soon as the assembler seals the buffer
  // A read waits while its record is still in the assembler's write queue.
  assign v_credit = ((rq_count + {2'd0, read_inflight}) < 3'(RQ_DEPTH)) & ~vertex_read_hold;
  assign v_last_read = v_reading & v_credit & (v_next == v_count - 8'd1);
  assign v_free = (~v_reading | v_last_read) & (dispatched == 2'b00);
  assign v_dispatch = blk_sealed[v_sel] & v_free & ~vertex_release_q[v_sel];
  assign v_addr = v_reading ? v_next[6:0] : 7'd3;
  assign v_issue = v_credit & (v_reading | (v_dispatch & (blk_vtx_count[v_sel] > 8'd3)));
  assign v_last_issue = v_last_read
                      | (~v_reading & v_credit & v_dispatch & (blk_vtx_count[v_sel] == 8'd4));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      v_sel <= 1'b0;
      v_reading <= 1'b0;
      read_inflight <= 1'b0;
      vertex_release_q <= 2'b00;
    end else begin
      read_inflight <= v_issue;
      vertex_release_q <= 2'b00;
      if (v_last_issue) begin
        vertex_release_q[v_reading ? v_buf : v_sel] <= 1'b1;
      end
      if (v_dispatch) begin
        v_sel <= ~v_sel;
        if (blk_vtx_count[v_sel] <= 8'd3) begin
          vertex_release_q[v_sel] <= 1'b1;
        end
      end
      if (v_dispatch) begin
        v_reading <= (blk_vtx_count[v_sel] > 8'd3) & (v_reading | ~v_last_issue);
      end else if (v_last_issue) begin
        v_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_dispatch) begin
      v_buf <= v_sel;
      v_count <= blk_vtx_count[v_sel];
      v_next <= (v_issue & ~v_reading) ? 8'd4 : 8'd3;
    end else if (v_issue) begin
      v_next <= v_next + 8'd1;
    end
    read_last_q <= v_last_issue;
    read_buf_q <= read_buf;
  end

  // The anchor follows the read, not the dispatch: the last read of the previous block may
  // return in the cycle after the dispatch and still needs the previous anchor. A block's
  // header flops may already be handed back, and its anchor then comes from the first token.
  assign read_buf = v_reading ? v_buf : v_sel;
  assign read_anchor = (first_held & (first_buf == read_buf)) ? first_anchor_q
                     : read_buf ? blk_record0[1][95:0] : blk_record0[0][95:0];

  always_ff @(posedge clk) begin
    if (v_issue & (v_addr == 7'd3)) begin
      anchor_q <= read_anchor;
    end
  end

  assign vertex_read_en = v_issue;
  assign vertex_release = vertex_release_q;
  assign vertex_taken = vertex_taken_q;

  // delta queue
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      rq_count <= 3'd0;
      rq_wr <= 3'd0;
      rq_rd <= 3'd0;
    end else begin
      rq_count <= rq_count + {2'd0, read_inflight} - (tok_take ? {1'b0, rq_pop} : 3'd0);
      rq_wr <= advance(rq_wr, {1'b0, read_inflight});
      rq_rd <= advance(rq_rd, tok_take ? rq_pop : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      rq_delta[rq_wr] <= {vertex_read_data[127:96], delta(vertex_read_data[95:0], anchor_q)};
      rq_last[rq_wr] <= read_last_q;
      rq_buf[rq_wr] <= read_buf_q;
    end
  end

  // first token lanes
  // Records 0 to 2 sit in header flops, final once the block is closed. The first token of each
  // block is taken from them in block order as soon as the block closes and the token before
  // has gone to the packer, and the buffer's header flops are handed back then, so the next
  // block in that buffer does not wait for the vertex section. The token goes to the packer
  // once its block is dispatched, its first read is issued and every entry of the block before
  // is queued. The lanes' deltas are registered from both buffers and the result selected, to
  // keep the select tree off the adders.
  assign first_capture = ~first_held & lanes_ready & blk_closed[capture_sel] & ~captured[capture_sel];
  assign first_valid = first_held | first_capture;
  assign first_sel = first_held ? first_buf : capture_sel;
  assign first_count = first_held ? first_count_q : blk_vtx_count[capture_sel];
  assign first_width = first_held ? first_width_q : blk_width[capture_sel];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      first_held <= 1'b0;
      lanes_ready <= 1'b0;
      capture_sel <= 1'b0;
      captured <= 2'b00;
      dispatched <= 2'b00;
      vertex_taken_q <= 2'b00;
    end else begin
      vertex_taken_q <= 2'b00;
      lanes_ready <= ~first_held & ~first_capture;
      if (first_capture) begin
        first_held <= ~take_first;
        capture_sel <= ~capture_sel;
        captured[capture_sel] <= 1'b1;
        vertex_taken_q[capture_sel] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (~blk_closed[b]) begin
          captured[b] <= 1'b0;
        end
      end
      if (v_dispatch) begin
        dispatched[v_sel] <= 1'b1;
      end
      if (take_first & first_held) begin
        first_held <= 1'b0;
      end
      if (take_first) begin
        dispatched[first_sel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_capture) begin
      first_buf <= capture_sel;
      first_count_q <= blk_vtx_count[capture_sel];
      first_width_q <= blk_width[capture_sel];
      first_anchor_q <= capture_sel ? blk_record0[1][95:0] : blk_record0[0][95:0];
    end
  end

  always_ff @(posedge clk) begin
    logic lane_buf;
    logic [REC_W-1:0] rec0 [2];
    logic [REC_W-1:0] rec1 [2];
    logic [REC_W-1:0] rec2 [2];
    logic [95:0] delta1 [2];
    logic [95:0] delta2 [2];
    logic [7:0] count;
    lane_buf = capture_sel;
    for (int b = 0; b < 2; b++) begin
      rec0[b] = blk_record0[b];
      rec1[b] = blk_record1[b];
      rec2[b] = blk_record2[b];
      delta1[b] = delta(rec1[b][95:0], rec0[b][95:0]);
      delta2[b] = delta(rec2[b][95:0], rec0[b][95:0]);
    end
    count = blk_vtx_count[lane_buf];
    if (~first_held) begin
      first_lane[0] <= {rec0[lane_buf][127:96], 96'd0};
      first_lane[1] <= (count < 8'd2) ? '0 : {rec1[lane_buf][127:96], delta1[lane_buf]};
      first_lane[2] <= (count < 8'd3) ? '0 : {rec2[lane_buf][127:96], delta2[lane_buf]};
    end
  end

  // token select
  // The token is chosen, compacted and placed a cycle ahead of the packer, so that the queue
  // read pointer and its select trees stay out of the accumulator's cycle. Its end byte is
  // formed for both fills the packer may hold next cycle, the present one and the end of the
  // token it packs now, and picked by the packer's handshake.
  always_comb begin
    logic head_old;
    logic head_taken;
    logic first_early;
    logic two;
    logic [2:0] next_rd;
    logic [5:0] first_field;
    logic [5:0] first_bytes;
    logic [5:0] queue_field;
    logic [5:0] queue_end [2];
    logic [REC_W-1:0] queue_second;
    logic [383:0] first_word;
    logic [383:0] queue_word;
    head_old = (rq_count != 3'd0) & (rq_buf[rq_rd] != first_sel);
    head_taken = ~dispatched[rq_buf[rq_rd]];
    first_early = (read_inflight & (read_buf_q != first_sel))
                | (v_reading & (v_buf == first_sel) & (v_next == 8'd3));
    next_rd = advance(rq_rd, 2'd1);
    two = ~rq_last[rq_rd] & (rq_count > 3'd1);

    // first token from the header lanes
    first_field = field_bytes(first_width);
    case (first_count)
      8'd0, 8'd1: first_bytes = first_field;
      8'd2: first_bytes = {first_field[4:0], 1'b0};
      default: first_bytes = {first_field[4:0], 1'b0} + first_field;
    endcase
    first_word = compact(first_width, first_lane[0], first_lane[1], first_lane[2]);

    // one or two queue entries
    queue_field = field_bytes(cur_width);
    for (int m = 0; m < 2; m++) begin
      logic [4:0] fill;
      logic [5:0] one_end;
      logic [5:0] two_end;
      fill = (m == 1) ? tok_end[4:0] : fill_q;
      one_end = {1'b0, fill} + queue_field;
      two_end = {1'b0, fill} + {queue_field[4:0], 1'b0};
      queue_end[m] = two ? two_end : one_end;
    end
    queue_second = two ? rq_delta[next_rd] : '0;
    queue_word = compact(cur_width, rq_delta[rq_rd], queue_second, '0);

    sel_first = first_valid & dispatched[first_sel] & ~head_old;
    rq_pop = 2'd0;
    if (sel_first) begin
      sel_valid = ~first_early;
      sel_last = first_count <= 8'd3;
      sel_buf = first_sel;
      sel_word = first_word;
      sel_end = first_bytes;
    end else begin
      sel_valid = (rq_count != 3'd0) & head_taken;
      sel_last = two ? rq_last[next_rd] : rq_last[rq_rd];
      sel_buf = cur_buf;
      sel_word = queue_word;
      sel_end = vgo ? queue_end[1] : queue_end[0];
      if (sel_valid) begin
        rq_pop = two ? 2'd2 : 2'd1;
      end
    end
  end

  assign tok_take = ~tok_valid | vgo;
  assign take_first = tok_take & sel_valid & sel_first;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tok_valid <= 1'b0;
    end else if (tok_take) begin
      tok_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_take) begin
      tok_first <= sel_first;
      tok_last <= sel_last;
      tok_buf <= sel_buf;
      tok_word <= sel_word;
      tok_end <= sel_end;
    end
    if (take_first) begin
      cur_width <= first_width;
      cur_buf <= first_sel;
    end
  end

  assign tok_cross = tok_end[5];
  assign tok_end_zero = tok_end[4:0] == 5'd0;

  // pack at byte granularity
  // A first token starts at byte 0 and skips the rotator.
  always_comb begin
    logic [255:0] r;
    r = tok_word[255:0];
    for (int s = 0; s < 5; s++) begin
      if (fill_q[s]) begin
        r = (r << (8 << s)) | (r >> (256 - (8 << s)));
      end
    end
    rotated = r;
    for (int k = 0; k < 32; k++) begin
      upper_mask[8*k +: 8] = (5'(k) >= fill_q) ? 8'hff : 8'h00;
    end
    if (tok_first) begin
      low_part = tok_word[255:0];
      spill_part = {128'd0, tok_word[383:256]};
    end else begin
      low_part = rotated & upper_mask;
      spill_part = rotated & ~upper_mask;
    end
  end

  // beats completed by this token: the one being filled, and at the block end maybe the next
  assign complete_now[0] = tok_cross | tok_last;
  assign complete_now[1] = tok_cross & tok_last & ~tok_end_zero;
  assign ok_write = ~acc_full[write_sel] | acc_free[write_sel];
  assign ok_other = ~acc_full[~write_sel] | acc_free[~write_sel];
  assign vgo = tok_valid & ok_write & (~tok_cross | ok_other);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_sel <= 1'b0;
      acc_full <= 2'b00;
    end else begin
      acc_full <= acc_full & ~acc_free;
      if (vgo) begin
        if (complete_now[0]) begin
          acc_full[write_sel] <= 1'b1;
        end
        if (complete_now[1]) begin
          acc_full[~write_sel] <= 1'b1;
        end
        write_sel <= write_sel ^ (complete_now[0] & ~complete_now[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] index;
    index = tok_first ? 7'd0 : index_q;
    if (vgo) begin
      fill_q <= tok_end[4:0];
      index_q <= index + {6'd0, tok_cross};
      acc_data[write_sel] <= tok_first ? low_part : (acc_data[write_sel] | low_part);
      acc_index[write_sel] <= index;
      acc_buf[write_sel] <= tok_buf;
      acc_end[write_sel] <= tok_last & ~complete_now[1];
      if (tok_cross) begin
        acc_data[~write_sel] <= spill_part;
        acc_index[~write_sel] <= index + 7'd1;
        acc_buf[~write_sel] <= tok_buf;
        acc_end[~write_sel] <= tok_last;
      end
    end
  end

  // vertex port, two-beat bursts once both beats are complete, never across 4 KB
  // The second beat may complete in the cycle the first is loaded. Each accumulator's state
  // is decoded before the head is selected.
  for (genvar k = 0; k < 2; k++) begin : g_head
    logic page_end;
    assign page_end = acc_buf[k] ? (acc_index[k] == page_last_q[1])
                                 : (acc_index[k] == page_last_q[0]);
    assign acc_single[k] = acc_end[k] | page_end;
    assign acc_ready[k] = acc_full[k] & section_valid[acc_buf[k]] & ~section_bad[acc_buf[k]];
    assign acc_drop[k] = acc_full[k] & section_valid[acc_buf[k]] & section_bad[acc_buf[k]];
  end

  assign head_buf = acc_buf[read_sel];
  assign head_single = acc_single[read_sel];
  assign second_ready = acc_full[~read_sel]
                      | (tok_valid & (write_sel == ~read_sel) & (tok_cross | tok_last));
  assign block_free = ~block_beat_valid | block_beat_ready;
  assign head_drop = acc_drop[read_sel];
  assign block_load = block_free & acc_ready[read_sel]
                    & (burst_second | head_single | second_ready);
  assign acc_free[0] = ~read_sel & (block_load | head_drop);
  assign acc_free[1] = read_sel & (block_load | head_drop);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      section_valid <= 2'b00;
      read_sel <= 1'b0;
    end else begin
      if (alloc_stage[4]) begin
        section_valid[alloc_sel] <= 1'b1;
        section_bad[alloc_sel] <= alloc_bad;
      end
      if ((block_load | head_drop) & acc_end[read_sel]) begin
        section_valid[head_buf] <= 1'b0;
      end
      read_sel <= read_sel ^ (block_load | head_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      block_beat_valid <= 1'b0;
      burst_second <= 1'b0;
    end else begin
      if (block_load) begin
        block_beat_valid <= 1'b1;
        burst_second <= ~burst_second & ~head_single;
      end else if (block_beat_ready) begin
        block_beat_valid <= 1'b0;
      end
    end
  end

  // beat address, upper bits plus one kept from the allocation
  always_ff @(posedge clk) begin
    logic [7:0] lower;
    lower = {1'b0, addr_q[head_buf][6:0]} + {1'b0, acc_index[read_sel]} + 8'd1;
    if (block_load) begin
      block_beat_data <= acc_data[read_sel];
      block_beat_addr <= {lower[7] ? addr_upper_q[head_buf] : addr_q[head_buf][34:7],
                          lower[6:0], 5'd0};
      block_beat_first <= ~burst_second;
      block_beat_last <= burst_second | head_single;
      block_beat_len <= (~burst_second & ~head_single) ? 4'd1 : 4'd0;
    end
  end

  assign block_beat_strb = '1;

  // header and index section once the pointer is allocated
  // The release of a buffer waits until its first token is taken from the header flops.
  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_fire[b] = release_pending[b] & captured[b];
    assign release_hold[b] = release_pending[b] | write_release_q[b];
  end

  assign index_free = ~index_beat_valid | index_beat_ready;
  assign i_skip = ptr_valid[i_sel] & blk_pending_write[i_sel] & ptr_bad[i_sel]
                & (release_hold == 2'b00);
  assign i_dispatch = ptr_valid[i_sel] & blk_pending_write[i_sel] & ~ptr_bad[i_sel]
                    & (release_hold == 2'b00) & ~i_active & ~i_data_valid & index_free;
  assign i_issue = i_active & ((i_next[2:0] != 3'd0) | (index_free & ~(i_data_valid & i_data_end)));
  assign i_last_issue = i_issue & (i_next == i_words - 8'd1);

  always_comb begin
    logic [REC_W-1:0] record0;
    logic [95:0] anchor;
    record0 = blk_record0[i_sel];
    anchor = record0[95:0];
    header_beat = '0;
    header_beat[6:0] = blk_tri_count[i_sel];
    header_beat[15:8] = blk_vtx_count[i_sel];
    header_beat[17:16] = blk_width[i_sel];
    header_beat[31:24] = blk_index_words[i_sel];
    header_beat[127:32] = anchor;
    header_beat[159:128] = blk_footprint[i_sel];
    header_beat[167:160] = vertex_beats_q[i_sel];
    header_beat[175:168] = index_beats_q[i_sel];
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      i_sel <= 1'b0;
      i_active <= 1'b0;
      i_data_valid <= 1'b0;
      release_pending <= 2'b00;
      write_release_q <= 2'b00;
    end else begin
      i_data_valid <= i_issue;
      write_release_q <= release_fire;
      release_pending <= release_pending & ~release_fire;
      if (i_skip | i_dispatch) begin
        i_sel <= ~i_sel;
      end
      if (i_skip | (i_dispatch & (blk_index_words[i_sel] == 8'd0))) begin
        release_pending[i_sel] <= 1'b1;
      end
      if (i_last_issue) begin
        release_pending[i_buf] <= 1'b1;
      end
      if (i_dispatch) begin
        i_active <= blk_index_words[i_sel] != 8'd0;
      end else if (i_last_issue) begin
        i_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (i_dispatch) begin
      i_buf <= i_sel;
      i_next <= 8'd0;
      i_words <= blk_index_words[i_sel];
    end else if (i_issue) begin
      i_next <= i_next + 8'd1;
    end
    i_data_end <= i_issue & ((i_next[2:0] == 3'd7) | (i_next == i_words - 8'd1));
    i_data_slot <= i_next[2:0];
  end

  assign index_read_en = i_issue;
  assign index_read_buf = i_buf;
  assign index_read_addr = i_next;
  assign write_release = write_release_q;

  // index port, the beat is filled in the port register
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      index_beat_valid <= 1'b0;
    end else if (i_dispatch | (i_data_valid & i_data_end)) begin
      index_beat_valid <= 1'b1;
    end else if (index_beat_ready) begin
      index_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (i_dispatch) begin
      index_beat_data <= header_beat;
      index_beat_addr <= {addr_q[i_sel], 5'd0};
      i_addr <= addr_q[i_sel] + {26'd0, {1'b0, vertex_beats_q[i_sel]} + 9'd1};
    end else if (i_data_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (i_data_slot == 3'(k)) begin
          index_beat_data[32*k +: 32] <= index_read_data;
        end else if (i_data_slot == 3'd0) begin
          index_beat_data[32*k +: 32] <= 32'd0;
        end
      end
      if (i_data_slot == 3'd0) begin
        index_beat_addr <= {i_addr, 5'd0};
        i_addr <= i_addr + 35'd1;
      end
    end
  end

  assign index_beat_len = 4'd0;
  assign index_beat_first = 1'b1;
  assign index_beat_last = 1'b1;
  assign index_beat_strb = '1;

  // idle
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      writer_idle <= 1'b1;
    end else begin
      writer_idle <= (alloc_stage == 5'd0) & ~(|blk_closed) & ~(|blk_sealed) & ~v_reading
                   & ~first_held & (dispatched == 2'b00) & ~read_inflight & (rq_count == 3'd0) & ~tok_valid
                   & (acc_full == 2'b00) & ~block_beat_valid & ~i_active & ~i_data_valid
                   & ~index_beat_valid & (section_valid == 2'b00) & (release_pending == 2'b00);
    end
  end

endmodule

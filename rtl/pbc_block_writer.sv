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
  output logic                   vertex_read_buf,
  output logic [6:0]             vertex_read_addr,
  input  logic [REC_W-1:0]       vertex_read_data,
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

  localparam int VQ_DEPTH = 5;
  localparam int OQ_DEPTH = 4;
  localparam int IQ_DEPTH = 2;

  logic flush;

  // pointer allocation
  logic        alloc_sel;
  logic [4:0]  alloc_stage;
  logic [7:0]  alloc_vtx;
  logic [1:0]  alloc_width;
  logic [7:0]  alloc_words;
  logic [14:0] alloc_bits;
  logic [7:0]  alloc_index_beats;
  logic [7:0]  alloc_vertex_beats;
  logic [7:0]  alloc_total;
  logic [32:0] alloc_end;
  logic [34:0] alloc_addr;
  logic        alloc_bad;
  logic [31:0] next_pointer;
  logic [1:0]  ptr_valid;
  logic [1:0]  ptr_bad;
  logic [31:0] ptr_q [2];
  logic [34:0] addr_q [2];
  logic [34:0] index_addr_q [2];
  logic [7:0]  vertex_beats_q [2];
  logic [7:0]  index_beats_q [2];
  logic [1:0]  section_valid;
  logic [1:0]  section_bad;
  logic [34:0] section_addr [2];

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
  logic        width_ok;
  logic [1:0]  first_width;

  // records held from the header flops
  logic              first_pending;
  logic              third_pending;
  logic              first_buf;
  logic [REC_W-1:0]  first_rec0;
  logic [REC_W-1:0]  first_rec1;
  logic [REC_W-1:0]  first_rec2;
  logic [7:0]        first_count;
  logic [95:0]       anchor_q;
  logic [1:0]        cur_width;
  logic              cur_buf;

  // record queue
  logic [REC_W-1:0]  rq_rec [VQ_DEPTH];
  logic              rq_last [VQ_DEPTH];
  logic              rq_buf [VQ_DEPTH];
  logic [2:0]        rq_count;
  logic [1:0]        rq_pop;

  // token of up to two records
  logic              tok_valid;
  logic              tok_first;
  logic              tok_last;
  logic              tok_two;
  logic              tok_buf;
  logic [REC_W-1:0]  tok_lane [2];
  logic [95:0]       tok_anchor;
  logic [1:0]        tok_width;
  logic              take_first;
  logic              take_third;

  // packer pipeline
  logic              vgo;
  logic              d_valid;
  logic              d_first;
  logic              d_last;
  logic              d_two;
  logic              d_buf;
  logic [1:0]        d_width;
  logic [31:0]       d_delta [2][3];
  logic [31:0]       d_attr [2];
  logic              w_valid;
  logic              w_first;
  logic              w_last;
  logic              w_buf;
  logic [255:0]      w_word;
  logic [7:0]        w_fill;
  logic              w_cross;
  logic              w_end_zero;
  logic [7:0]        fill_q;
  logic              r1_valid;
  logic              r1_first;
  logic              r1_last;
  logic              r1_buf;
  logic [255:0]      r1_word;
  logic [7:0]        r1_fill;
  logic              r1_cross;
  logic              r1_end_zero;
  logic              r2_valid;
  logic              r2_first;
  logic              r2_last;
  logic              r2_buf;
  logic [255:0]      r2_word;
  logic [7:0]        r2_fill;
  logic              r2_cross;
  logic              r2_end_zero;
  logic [255:0]      current;
  logic [7:0]        beat_index;
  logic [255:0]      upper_mask;
  logic [255:0]      merged;
  logic              push0;
  logic              push1;
  logic [255:0]      push1_data;
  logic [7:0]        push0_index;
  logic              push0_end;
  logic              push1_end;

  // vertex beat queue and port
  logic [255:0]      oq_data [OQ_DEPTH];
  logic [7:0]        oq_index [OQ_DEPTH];
  logic              oq_buf [OQ_DEPTH];
  logic              oq_end [OQ_DEPTH];
  logic [1:0]        oq_wr;
  logic [1:0]        oq_rd;
  logic [2:0]        oq_count;
  logic [2:0]        oq_count_n;
  logic              oq_pop;
  logic              oq_drop;
  logic              head_ready;
  logic [6:0]        head_page;
  logic              block_load;
  logic              burst_second;
  logic              burst_two;

  // header and index section
  logic              i_sel;
  logic              i_dispatch;
  logic              i_skip;
  logic              i_active;
  logic              i_buf;
  logic [7:0]        i_next;
  logic [7:0]        i_words;
  logic [34:0]       i_addr;
  logic              i_issue;
  logic              i_last_issue;
  logic              i_data_valid;
  logic              i_data_end;
  logic [2:0]        i_data_slot;
  logic [1:0]        i_open;
  logic [255:0]      i_acc;
  logic [34:0]       i_beat_addr;
  logic              i_push_beat;
  logic [255:0]      i_beat;
  logic [255:0]      header_beat;
  logic [1:0]        write_release_q;
  logic [255:0]      iq_data [IQ_DEPTH];
  logic [34:0]       iq_addr [IQ_DEPTH];
  logic              iq_wr;
  logic              iq_rd;
  logic [1:0]        iq_count;
  logic              index_load;

  function automatic logic [127:0] field(input logic [1:0] wc, input logic [31:0] attr,
                                         input logic [31:0] dx, input logic [31:0] dy,
                                         input logic [31:0] dz);
    case (wc)
      2'd0: return {72'd0, attr, dz[7:0], dy[7:0], dx[7:0]};
      2'd1: return {48'd0, attr, dz[15:0], dy[15:0], dx[15:0]};
      2'd2: return {24'd0, attr, dz[23:0], dy[23:0], dx[23:0]};
      default: return {attr, dz, dy, dx};
    endcase
  endfunction

  function automatic logic [7:0] field_bits(input logic [1:0] wc);
    return 8'd56 + {1'b0, wc, 5'd0} - {3'd0, wc, 3'd0};
  endfunction

  assign flush = frame_start | frame_abort;

  // allocation, five steps a block
  // A buffer is allocated again only once its previous vertex section has left the queue,
  // because queued beats find their section address by buffer.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      alloc_stage <= 5'd0;
      alloc_sel <= 1'b0;
      ptr_valid <= 2'b00;
      err_block_region <= 1'b0;
    end else begin
      err_block_region <= 1'b0;
      alloc_stage <= {alloc_stage[3:0], 1'b0};
      if ((alloc_stage == 5'd0) & blk_closed[alloc_sel] & ~ptr_valid[alloc_sel]
          & ~section_valid[alloc_sel]) begin
        alloc_stage <= 5'd1;
      end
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

  assign alloc_bad = alloc_end > {1'b0, cfg_block_size};

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      next_pointer <= 32'd0;
    end else if (alloc_stage[4] & ~alloc_bad) begin
      next_pointer <= alloc_end[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_stage == 5'd0) begin
      alloc_vtx <= blk_vtx_count[alloc_sel];
      alloc_width <= blk_width[alloc_sel];
      alloc_words <= blk_index_words[alloc_sel];
    end
    if (alloc_stage[0]) begin
      case (alloc_width)
        2'd0: alloc_bits <= {1'b0, alloc_vtx, 6'd0} - {4'd0, alloc_vtx, 3'd0};
        2'd1: alloc_bits <= {1'b0, alloc_vtx, 6'd0} + {3'd0, alloc_vtx, 4'd0};
        2'd2: alloc_bits <= {1'b0, alloc_vtx, 6'd0} + {2'd0, alloc_vtx, 5'd0} + {4'd0, alloc_vtx, 3'd0};
        default: alloc_bits <= {alloc_vtx, 7'd0};
      endcase
      alloc_index_beats <= {3'd0, alloc_words[7:3]} + {7'd0, alloc_words[2:0] != 3'd0};
    end
    if (alloc_stage[1]) begin
      alloc_vertex_beats <= {1'b0, alloc_bits[14:8]} + {7'd0, alloc_bits[7:0] != 8'd0};
      alloc_total <= 8'd1 + {1'b0, alloc_bits[14:8]} + {7'd0, alloc_bits[7:0] != 8'd0}
                   + alloc_index_beats;
    end
    if (alloc_stage[2]) begin
      alloc_end <= {1'b0, next_pointer} + {25'd0, alloc_total};
      alloc_addr <= cfg_block_base + {3'd0, next_pointer};
    end
    if (alloc_stage[3]) begin
      ptr_q[alloc_sel] <= next_pointer;
      addr_q[alloc_sel] <= alloc_addr;
      index_addr_q[alloc_sel] <= alloc_addr + {27'd0, alloc_vertex_beats} + 35'd1;
      vertex_beats_q[alloc_sel] <= alloc_vertex_beats;
      index_beats_q[alloc_sel] <= alloc_index_beats;
      section_addr[alloc_sel] <= alloc_addr + 35'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pointer
    assign blk_pointer[b] = ptr_q[b];
  end
  assign blk_pointer_valid = ptr_valid;

  // vertex section starts as soon as the assembler seals the buffer
  assign v_credit = (rq_count + {2'd0, read_inflight}) < 3'(VQ_DEPTH);
  assign v_last_read = v_reading & v_credit & (v_next == v_count - 8'd1);
  assign v_free = (~v_reading | v_last_read) & ~first_pending & ~third_pending;
  assign v_dispatch = blk_sealed[v_sel] & v_free & (vertex_release_q == 2'b00);
  assign v_addr = v_reading ? v_next[6:0] : 7'd3;
  assign v_issue = v_credit & (v_reading | (v_dispatch & (blk_vtx_count[v_sel] > 8'd3)));
  assign v_last_issue = v_last_read
                      | (~v_reading & v_credit & v_dispatch & (blk_vtx_count[v_sel] == 8'd4));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      v_sel <= 1'b0;
      v_reading <= 1'b0;
      read_inflight <= 1'b0;
      first_pending <= 1'b0;
      third_pending <= 1'b0;
      vertex_release_q <= 2'b00;
      vertex_taken_q <= 2'b00;
      width_ok <= 1'b0;
    end else begin
      read_inflight <= v_issue;
      vertex_release_q <= 2'b00;
      vertex_taken_q <= 2'b00;
      // the width is final once the block is visible as closed
      if (v_dispatch) begin
        width_ok <= blk_closed[v_sel];
        vertex_taken_q[v_sel] <= blk_closed[v_sel];
      end else if (first_pending & ~width_ok & blk_closed[first_buf]) begin
        width_ok <= 1'b1;
        vertex_taken_q[first_buf] <= 1'b1;
      end
      if (v_last_issue) begin
        vertex_release_q[v_reading ? v_buf : v_sel] <= 1'b1;
      end
      if (v_dispatch) begin
        v_sel <= ~v_sel;
        first_pending <= 1'b1;
        if (blk_vtx_count[v_sel] <= 8'd3) begin
          vertex_release_q[v_sel] <= 1'b1;
        end
      end
      if (v_dispatch) begin
        v_reading <= (blk_vtx_count[v_sel] > 8'd3) & (v_reading | ~v_last_issue);
      end else if (v_last_issue) begin
        v_reading <= 1'b0;
      end
      if (take_first) begin
        first_pending <= 1'b0;
        third_pending <= first_count > 8'd2;
      end
      if (take_third) begin
        third_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_dispatch) begin
      v_buf <= v_sel;
      v_count <= blk_vtx_count[v_sel];
      v_next <= (v_issue & ~v_reading) ? 8'd4 : 8'd3;
      first_buf <= v_sel;
      first_rec0 <= blk_record0[v_sel];
      first_rec1 <= blk_record1[v_sel];
      first_rec2 <= blk_record2[v_sel];
      first_count <= blk_vtx_count[v_sel];
      first_width <= blk_width[v_sel];
    end else if (v_issue) begin
      v_next <= v_next + 8'd1;
    end
    if (~v_dispatch & first_pending & ~width_ok) begin
      first_width <= blk_width[first_buf];
    end
    read_last_q <= v_last_issue;
    read_buf_q <= v_reading ? v_buf : v_sel;
  end

  assign vertex_read_en = v_issue;
  assign vertex_read_buf = v_reading ? v_buf : v_sel;
  assign vertex_read_addr = v_addr;
  assign vertex_release = vertex_release_q;
  assign vertex_taken = vertex_taken_q;

  // token select
  // The first token waits for the block width, which is final once the block shows as closed.
  always_comb begin
    logic head_old;
    head_old = (rq_count != 3'd0) & (rq_buf[0] != first_buf);
    tok_valid = 1'b0;
    tok_first = 1'b0;
    tok_last = 1'b0;
    tok_two = 1'b0;
    tok_buf = cur_buf;
    take_first = 1'b0;
    take_third = 1'b0;
    rq_pop = 2'd0;
    tok_lane[0] = rq_rec[0];
    tok_lane[1] = rq_rec[1];
    tok_anchor = anchor_q;
    tok_width = cur_width;
    if (first_pending & ~head_old) begin
      if (width_ok | blk_closed[first_buf]) begin
        tok_valid = 1'b1;
        tok_first = 1'b1;
        tok_lane[0] = first_rec0;
        tok_lane[1] = first_rec1;
        tok_anchor = first_rec0[95:0];
        tok_width = width_ok ? first_width : blk_width[first_buf];
        tok_buf = first_buf;
        tok_two = first_count != 8'd1;
        tok_last = first_count <= 8'd2;
        take_first = vgo;
      end
    end else if (third_pending) begin
      tok_valid = 1'b1;
      tok_lane[0] = first_rec2;
      tok_lane[1] = rq_rec[0];
      tok_two = rq_count != 3'd0;
      tok_last = (first_count == 8'd3) | ((rq_count != 3'd0) & rq_last[0]);
      rq_pop = {1'b0, rq_count != 3'd0};
      take_third = vgo;
    end else if (rq_count != 3'd0) begin
      tok_valid = 1'b1;
      tok_two = ~rq_last[0] & (rq_count > 3'd1);
      tok_last = tok_two ? rq_last[1] : rq_last[0];
      rq_pop = tok_two ? 2'd2 : 2'd1;
    end
  end

  // record queue
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      rq_count <= 3'd0;
    end else begin
      rq_count <= rq_count + {2'd0, read_inflight} - (vgo ? {1'b0, rq_pop} : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] shift;
    logic [2:0] base;
    shift = vgo ? {1'b0, rq_pop} : 3'd0;
    base = rq_count - shift;
    for (int i = 0; i < VQ_DEPTH; i++) begin
      if (read_inflight & (3'(i) == base)) begin
        rq_rec[i] <= vertex_read_data;
        rq_last[i] <= read_last_q;
        rq_buf[i] <= read_buf_q;
      end else if ((i + int'(shift)) < VQ_DEPTH) begin
        rq_rec[i] <= rq_rec[i + int'(shift)];
        rq_last[i] <= rq_last[i + int'(shift)];
        rq_buf[i] <= rq_buf[i + int'(shift)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      anchor_q <= first_rec0[95:0];
      cur_width <= width_ok ? first_width : blk_width[first_buf];
      cur_buf <= first_buf;
    end
  end

  // deltas
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      d_valid <= 1'b0;
    end else if (vgo) begin
      d_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vgo) begin
      d_first <= tok_first;
      d_last <= tok_last;
      d_two <= tok_two;
      d_buf <= tok_buf;
      d_width <= tok_width;
      for (int k = 0; k < 2; k++) begin
        d_attr[k] <= tok_lane[k][127:96];
        for (int c = 0; c < 3; c++) begin
          d_delta[k][c] <= tok_lane[k][32*c +: 32] - tok_anchor[32*c +: 32];
        end
      end
    end
  end

  // fields at the block width
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      w_valid <= 1'b0;
    end else if (vgo) begin
      w_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [127:0] f [2];
    logic [7:0]   fbits;
    logic [8:0]   nbits;
    logic [7:0]   fill;
    logic [8:0]   fill_end;
    if (vgo & d_valid) begin
      for (int k = 0; k < 2; k++) begin
        f[k] = field(d_width, d_attr[k], d_delta[k][0], d_delta[k][1], d_delta[k][2]);
      end
      if (~d_two) begin
        f[1] = '0;
      end
      case (d_width)
        2'd0: w_word <= {144'd0, f[1][55:0], f[0][55:0]};
        2'd1: w_word <= {96'd0, f[1][79:0], f[0][79:0]};
        2'd2: w_word <= {48'd0, f[1][103:0], f[0][103:0]};
        default: w_word <= {f[1], f[0]};
      endcase
      fbits = field_bits(d_width);
      nbits = d_two ? {fbits, 1'b0} : {1'b0, fbits};
      fill = d_first ? 8'd0 : fill_q;
      fill_end = {1'b0, fill} + nbits;
      w_fill <= fill;
      w_cross <= fill_end[8];
      w_end_zero <= fill_end[7:0] == 8'd0;
      fill_q <= fill_end[7:0];
      w_first <= d_first;
      w_last <= d_last;
      w_buf <= d_buf;
    end
  end

  // rotate by the fill, two steps
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else if (vgo) begin
      r1_valid <= w_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vgo) begin
      r1_word <= (w_word << w_fill[4:0]) | (w_word >> (9'd256 - {4'd0, w_fill[4:0]}));
      r1_fill <= w_fill;
      r1_cross <= w_cross;
      r1_end_zero <= w_end_zero;
      r1_first <= w_first;
      r1_last <= w_last;
      r1_buf <= w_buf;
      r2_word <= (r1_word << {r1_fill[7:5], 5'd0}) | (r1_word >> (9'd256 - {1'b0, r1_fill[7:5], 5'd0}));
      r2_fill <= r1_fill;
      r2_cross <= r1_cross;
      r2_end_zero <= r1_end_zero;
      r2_first <= r1_first;
      r2_last <= r1_last;
      r2_buf <= r1_buf;
    end
  end

  // beat merge, the last token may close two beats
  // mask of bits at and above the fill, by 32-bit word
  always_comb begin
    logic [31:0] part;
    part = ~((32'd1 << r2_fill[4:0]) - 32'd1);
    for (int k = 0; k < 8; k++) begin
      if (3'(k) > r2_fill[7:5]) begin
        upper_mask[32*k +: 32] = '1;
      end else if (3'(k) == r2_fill[7:5]) begin
        upper_mask[32*k +: 32] = part;
      end else begin
        upper_mask[32*k +: 32] = '0;
      end
    end
  end

  always_comb begin
    merged = (r2_first ? 256'd0 : current) | (r2_word & upper_mask);
    push1_data = r2_word & ~upper_mask;
    push0 = 1'b0;
    push1 = 1'b0;
    push0_end = 1'b0;
    push1_end = 1'b0;
    push0_index = r2_first ? 8'd0 : beat_index;
    if (vgo & r2_valid) begin
      if (r2_cross) begin
        push0 = 1'b1;
        if (r2_last & ~r2_end_zero) begin
          push1 = 1'b1;
          push1_end = 1'b1;
        end else begin
          push0_end = r2_last;
        end
      end else if (r2_last) begin
        push0 = 1'b1;
        push0_end = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vgo & r2_valid) begin
      current <= r2_cross ? push1_data : merged;
      beat_index <= push0_index + {7'd0, push0};
    end
  end

  // vertex beat queue, two writes a cycle
  assign oq_count_n = oq_count + {2'd0, push0} + {2'd0, push1} - {2'd0, oq_pop};

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      oq_count <= 3'd0;
      oq_wr <= 2'd0;
      oq_rd <= 2'd0;
      vgo <= 1'b0;
    end else begin
      oq_count <= oq_count_n;
      oq_wr <= oq_wr + {1'b0, push0} + {1'b0, push1};
      oq_rd <= oq_rd + {1'b0, oq_pop};
      vgo <= oq_count_n <= 3'(OQ_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (push0) begin
      oq_data[oq_wr] <= merged;
      oq_index[oq_wr] <= push0_index;
      oq_buf[oq_wr] <= r2_buf;
      oq_end[oq_wr] <= push0_end;
    end
    if (push1) begin
      oq_data[oq_wr + 2'd1] <= push1_data;
      oq_index[oq_wr + 2'd1] <= push0_index + 8'd1;
      oq_buf[oq_wr + 2'd1] <= r2_buf;
      oq_end[oq_wr + 2'd1] <= push1_end;
    end
  end

  // vertex port, two-beat bursts once both beats are queued, never across 4 KB
  assign head_ready = (oq_count != 3'd0) & section_valid[oq_buf[oq_rd]];
  assign oq_drop = head_ready & section_bad[oq_buf[oq_rd]];
  assign head_page = section_addr[oq_buf[oq_rd]][6:0] + oq_index[oq_rd][6:0];
  assign burst_two = ~oq_end[oq_rd] & (head_page != 7'h7f);
  assign block_load = (~block_beat_valid | block_beat_ready) & head_ready & ~oq_drop
                    & (burst_second | (oq_count > 3'd1) | ~burst_two);
  assign oq_pop = block_load | oq_drop;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      section_valid <= 2'b00;
    end else begin
      if (alloc_stage[4]) begin
        section_valid[alloc_sel] <= 1'b1;
        section_bad[alloc_sel] <= alloc_bad;
      end
      if (oq_pop & oq_end[oq_rd]) begin
        section_valid[oq_buf[oq_rd]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      block_beat_valid <= 1'b0;
      burst_second <= 1'b0;
    end else begin
      if (block_load) begin
        block_beat_valid <= 1'b1;
        burst_second <= ~burst_second & burst_two;
      end else if (block_beat_ready) begin
        block_beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_load) begin
      block_beat_data <= oq_data[oq_rd];
      block_beat_addr <= {section_addr[oq_buf[oq_rd]] + {27'd0, oq_index[oq_rd]}, 5'd0};
      block_beat_first <= ~burst_second;
      block_beat_last <= burst_second | ~burst_two;
      block_beat_len <= (~burst_second & burst_two) ? 4'd1 : 4'd0;
    end
  end

  assign block_beat_strb = '1;

  // header and index section once the pointer is allocated
  assign i_skip = ptr_valid[i_sel] & blk_pending_write[i_sel] & ptr_bad[i_sel]
                & (write_release_q == 2'b00);
  assign i_dispatch = ptr_valid[i_sel] & blk_pending_write[i_sel] & ~ptr_bad[i_sel]
                    & (write_release_q == 2'b00) & ~i_active & ~i_data_valid
                    & (iq_count != 2'd2);
  assign i_issue = i_active & ((i_next[2:0] != 3'd0)
                             | ({1'b0, iq_count} + {1'b0, i_open} < 3'(IQ_DEPTH)));
  assign i_last_issue = i_issue & (i_next == i_words - 8'd1);

  always_comb begin
    logic [95:0] anchor;
    anchor = 96'(blk_record0[i_sel]);
    header_beat = '0;
    header_beat[6:0] = blk_tri_count[i_sel];
    header_beat[15:8] = blk_vtx_count[i_sel];
    header_beat[17:16] = blk_width[i_sel];
    header_beat[31:24] = blk_index_words[i_sel];
    header_beat[127:32] = anchor[95:0];
    header_beat[159:128] = blk_footprint[i_sel];
    header_beat[167:160] = vertex_beats_q[i_sel];
    header_beat[175:168] = index_beats_q[i_sel];
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      i_sel <= 1'b0;
      i_active <= 1'b0;
      i_data_valid <= 1'b0;
      i_open <= 2'd0;
      write_release_q <= 2'b00;
    end else begin
      i_data_valid <= i_issue;
      write_release_q <= 2'b00;
      if (i_skip | i_dispatch) begin
        i_sel <= ~i_sel;
      end
      if (i_skip | (i_dispatch & (blk_index_words[i_sel] == 8'd0))) begin
        write_release_q[i_sel] <= 1'b1;
      end
      if (i_last_issue) begin
        write_release_q[i_buf] <= 1'b1;
      end
      if (i_dispatch) begin
        i_active <= blk_index_words[i_sel] != 8'd0;
      end else if (i_last_issue) begin
        i_active <= 1'b0;
      end
      i_open <= i_open + {1'b0, i_issue & (i_next[2:0] == 3'd0)} - {1'b0, i_push_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (i_dispatch) begin
      i_buf <= i_sel;
      i_next <= 8'd0;
      i_words <= blk_index_words[i_sel];
      i_addr <= index_addr_q[i_sel];
    end else if (i_issue) begin
      i_next <= i_next + 8'd1;
    end
    i_data_end <= i_issue & ((i_next[2:0] == 3'd7) | (i_next == i_words - 8'd1));
    i_data_slot <= i_next[2:0];
    if (i_issue & (i_next[2:0] == 3'd0)) begin
      i_beat_addr <= i_addr + {30'd0, i_next[7:3]};
    end
  end

  assign index_read_en = i_issue;
  assign index_read_buf = i_buf;
  assign index_read_addr = i_next;
  assign write_release = write_release_q;

  always_comb begin
    i_beat = (i_data_slot == 3'd0) ? 256'd0 : i_acc;
    i_beat[32*i_data_slot +: 32] = index_read_data;
    i_push_beat = i_data_valid & i_data_end;
  end

  always_ff @(posedge clk) begin
    if (i_data_valid) begin
      i_acc <= i_beat;
    end
  end

  // header and index queue
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      iq_count <= 2'd0;
      iq_wr <= 1'b0;
      iq_rd <= 1'b0;
    end else begin
      iq_count <= iq_count + {1'b0, i_dispatch} + {1'b0, i_push_beat} - {1'b0, index_load};
      iq_wr <= iq_wr ^ i_dispatch ^ i_push_beat;
      iq_rd <= iq_rd ^ index_load;
    end
  end

  always_ff @(posedge clk) begin
    if (i_dispatch) begin
      iq_data[iq_wr] <= header_beat;
      iq_addr[iq_wr] <= addr_q[i_sel];
    end else if (i_push_beat) begin
      iq_data[iq_wr] <= i_beat;
      iq_addr[iq_wr] <= i_beat_addr;
    end
  end

  assign index_load = (~index_beat_valid | index_beat_ready) & (iq_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      index_beat_valid <= 1'b0;
    end else if (index_load) begin
      index_beat_valid <= 1'b1;
    end else if (index_beat_ready) begin
      index_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (index_load) begin
      index_beat_data <= iq_data[iq_rd];
      index_beat_addr <= {iq_addr[iq_rd], 5'd0};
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
                   & ~first_pending & ~third_pending & ~read_inflight & (rq_count == 3'd0)
                   & ~d_valid & ~w_valid & ~r1_valid & ~r2_valid & (oq_count == 3'd0)
                   & ~block_beat_valid & ~i_active & ~i_data_valid & (iq_count == 2'd0)
                   & ~index_beat_valid & (section_valid == 2'b00);
    end
  end

endmodule

module pbc_ref_coder
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic                  frame_close,
  input  logic                  emit_valid,
  output logic                  emit_take,
  input  logic                  emit_step,
  input  logic [2:0]            emit_perm,
  input  logic [SLOT_W-1:0]     emit_slot0,
  input  logic [SLOT_W-1:0]     emit_slot1,
  input  logic [SLOT_W-1:0]     emit_slot2,
  input  logic [BOX_W-1:0]      emit_box,
  input  logic                  emit_empty,
  input  logic                  emit_large,
  output logic                  rd_valid,
  output logic [SLOT_W-1:0]     rd_slot,
  output logic                  rd_capture,
  input  logic [REC_W-1:0]      rd_data,
  input  logic                  rd_block_valid,
  input  logic                  rd_block_bank,
  input  logic                  win_wr_valid,
  input  logic [SLOT_W-1:0]     win_wr_slot,
  input  logic [SLOT_W-1:0]     hold_slot,
  output logic                  hold_match,
  output logic                  asm_valid,
  input  logic                  asm_ready,
  output logic                  asm_open,
  output logic                  asm_close,
  output logic [1:0]            asm_vtx_count,
  output logic [REC_W-1:0]      asm_vtx0,
  output logic [REC_W-1:0]      asm_vtx1,
  output logic [REC_W-1:0]      asm_vtx2,
  output logic [CODE_W-1:0]     asm_code,
  output logic [CODE_LEN_W-1:0] asm_code_len,
  output logic                  asm_tri_end,
  output logic [BOX_W-1:0]      asm_tri_box,
  output logic                  asm_tri_large,
  output logic                  coder_idle
);

  localparam int F = FIFO_DEPTH;
  localparam int POS_W = $clog2(FIFO_DEPTH);

  logic              drop;

  // item expansion
  logic [1:0]        item;
  logic [1:0]        x_pos;
  logic [SLOT_W-1:0] x_ref;
  logic              x_first;
  logic              x_last;
  logic              x_move;

  // lookup stage
  logic              l_valid;
  logic              l_step;
  logic [2:0]        l_perm;
  logic [2:0][SLOT_W-1:0] l_slot;
  logic [1:0]        l_pos;
  logic [SLOT_W-1:0] l_ref;
  logic              l_first;
  logic              l_last;
  logic [BOX_W-1:0]  l_box;
  logic              l_empty;
  logic              l_large;
  logic              l_adv;
  logic              l_free;
  logic [F-1:0]      l_hits;
  logic [2:0]        l_near;
  logic              l_big_keep;
  logic              l_big_join;
  logic              l_big_new;

  // select stage
  logic              p_valid;
  logic              p_step;
  logic [2:0]        p_perm;
  logic [2:0][SLOT_W-1:0] p_slot;
  logic [1:0]        p_pos;
  logic [SLOT_W-1:0] p_ref;
  logic              p_first;
  logic              p_last;
  logic [BOX_W-1:0]  p_box;
  logic              p_empty;
  logic              p_large;
  logic [F-1:0]      p_hits;
  logic [2:0]        p_near;
  logic              p_big_keep;
  logic              p_big_join;
  logic              p_big_new;
  logic              p_prev_first;
  logic              p_prev_push;
  logic              p_prev_clear;
  logic              p_prev_three;
  logic [1:0]        p_prev_pos;
  logic              p_adv;
  logic              p_free;

  // format stage
  logic              f_valid;
  logic              f_step;
  logic [2:0]        f_perm;
  logic [1:0]        f_pos;
  logic              f_first;
  logic              f_last;
  logic              f_three;
  logic              f_hit;
  logic [POS_W-1:0]  f_index;
  logic              f_open;
  logic [BOX_W-1:0]  f_box;
  logic              f_large;
  logic              f_adv;
  logic              f_free;
  logic              o_free;

  // recent-vertex fifo, position 0 newest
  logic [F-1:0]      fifo_valid;
  logic [SLOT_W-1:0] fifo_slot [F];
  logic [F-1:0]      fifo_kill;
  logic              fifo_clk;

  // open block
  logic [6:0]        tri_count;
  logic [7:0]        vtx_count;
  logic              block_large;
  logic              foot_valid;
  logic [3:0][4:0]   foot;
  logic              tri_start;

  // select stage results
  logic [3:0][4:0]   box5;
  logic [3:0][4:0]   union5;
  logic              union_big;

  // footprint spans of the block, the select item and the lookup item
  logic [4:0]        src_lo_x [3];
  logic [4:0]        src_hi_x [3];
  logic [4:0]        src_lo_y [3];
  logic [4:0]        src_hi_y [3];
  logic [8:0]        span_x [3][3];
  logic [8:0]        span_y [3][3];
  logic [2:0]        keep_use;
  logic [2:0]        join_use;
  logic [2:0]        new_use;
  logic [8:0]        keep_x;
  logic [8:0]        keep_y;
  logic [8:0]        join_x;
  logic [8:0]        join_y;
  logic [8:0]        new_x;
  logic [8:0]        new_y;
  logic              close_now;
  logic              start_now;
  logic              block_start;
  logic [F-1:0]      seen;
  logic              seen_any;
  logic [POS_W-1:0]  seen_index;
  logic              p_hit;
  logic              p_clear;
  logic              p_three;
  logic              p_push;

  // read returns
  logic              rd_issued;
  logic              rec_cur;
  logic              rec_held;
  logic [REC_W-1:0]  rec_hold;
  logic [REC_W-1:0]  rec;
  logic              rec_cur_after;
  logic              hold_load;
  logic              hold_clk;

  // trailing edge records
  logic [REC_W-1:0]  edge_rec0;
  logic [REC_W-1:0]  edge_rec1;
  logic              edge0_load;
  logic              edge1_load;
  logic              edge0_clk;
  logic              edge1_clk;

  // flush close item
  logic              close_pend;
  logic              close_send;

  logic [5:0]        ref_code;
  logic [2:0]        ref_len;

  assign drop = frame_abort | frame_start;

  // handshakes, back to front
  assign o_free = ~asm_valid | asm_ready;
  assign f_adv = f_valid & o_free;
  assign f_free = ~f_valid | f_adv;
  assign p_adv = p_valid & f_free;
  assign p_free = ~p_valid | p_adv;
  assign l_adv = l_valid & p_free & ~drop & ~(rd_block_valid & (rd_block_bank == l_ref[0]));
  assign l_free = ~l_valid | l_adv;

  // one item a reference for a full triangle, one item for a strip step
  assign x_pos = emit_step ? emit_perm[1:0] : item;
  assign x_first = item == 2'd0;
  assign x_last = emit_step | (item == 2'd2);
  assign x_move = emit_valid & l_free & ~drop & ~close_pend;
  assign emit_take = x_move & x_last;

  always_comb begin
    case (x_pos)
      2'd0: x_ref = emit_slot0;
      2'd1: x_ref = emit_slot1;
      default: x_ref = emit_slot2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | drop) begin
      item <= 2'd0;
    end else if (x_move) begin
      item <= x_last ? 2'd0 : item + 2'd1;
    end
  end

  // lookup stage
  always_ff @(posedge clk) begin
    if (rst | drop) begin
      l_valid <= 1'b0;
    end else if (l_free) begin
      l_valid <= x_move;
    end
  end

  always_ff @(posedge clk) begin
    if (l_free) begin
      l_step <= emit_step;
      l_perm <= emit_perm;
      l_slot[0] <= emit_slot0;
      l_slot[1] <= emit_slot1;
      l_slot[2] <= emit_slot2;
      l_pos <= x_pos;
      l_ref <= x_ref;
      l_first <= x_first;
      l_last <= x_last;
      l_box <= emit_box;
      l_empty <= emit_empty;
      l_large <= emit_large;
    end
  end

  for (genvar i = 0; i < F; i++) begin : g_cam
    assign l_hits[i] = fifo_valid[i] & (fifo_slot[i] == l_ref);
  end

  // compare against the pushes of the item ahead, which the fifo does not show yet
  assign l_near[0] = l_ref == p_slot[0];
  assign l_near[1] = l_ref == p_slot[1];
  assign l_near[2] = l_ref == p_slot[2];

  // the window reads for the lookup item in every cycle that it waits, and keeps only the read that let it go
  assign rd_valid = l_valid & ~drop & ~(rd_block_valid & (rd_block_bank == l_ref[0]));
  assign rd_slot = l_ref;
  assign rd_capture = rd_issued;

  // union areas for the three footprints that the lookup item can meet in the select stage, which are the
  // current one, the current one joined by the select item's box, and that box alone after a block start
  assign src_lo_x[0] = foot[0];
  assign src_lo_y[0] = foot[1];
  assign src_hi_x[0] = foot[2];
  assign src_hi_y[0] = foot[3];
  assign src_lo_x[1] = p_box[4:0];
  assign src_lo_y[1] = p_box[12:8];
  assign src_hi_x[1] = p_box[20:16];
  assign src_hi_y[1] = p_box[28:24];
  assign src_lo_x[2] = l_box[4:0];
  assign src_lo_y[2] = l_box[12:8];
  assign src_hi_x[2] = l_box[20:16];
  assign src_hi_y[2] = l_box[28:24];

  for (genvar a = 0; a < 3; a++) begin : g_span_hi
    for (genvar b = 0; b < 3; b++) begin : g_span_lo
      pbc_span_limit u_span_x (
        .hi       (src_hi_x[a]),
        .lo       (src_lo_x[b]),
        .at_least (span_x[a][b])
      );

      pbc_span_limit u_span_y (
        .hi       (src_hi_y[a]),
        .lo       (src_lo_y[b]),
        .at_least (span_y[a][b])
      );
    end
  end

  assign keep_use = {1'b1, 1'b0, foot_valid};
  assign join_use = {1'b1, p_valid & ~p_empty, foot_valid};
  assign new_use = {1'b1, p_valid & ~p_empty, 1'b0};

  always_comb begin
    keep_x = '0;
    keep_y = '0;
    join_x = '0;
    join_y = '0;
    new_x = '0;
    new_y = '0;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        keep_x = keep_x | ({9{keep_use[a] & keep_use[b]}} & span_x[a][b]);
        keep_y = keep_y | ({9{keep_use[a] & keep_use[b]}} & span_y[a][b]);
        join_x = join_x | ({9{join_use[a] & join_use[b]}} & span_x[a][b]);
        join_y = join_y | ({9{join_use[a] & join_use[b]}} & span_y[a][b]);
        new_x = new_x | ({9{new_use[a] & new_use[b]}} & span_x[a][b]);
        new_y = new_y | ({9{new_use[a] & new_use[b]}} & span_y[a][b]);
      end
    end
  end

  pbc_area_over u_keep_over (
    .span_x (keep_x),
    .span_y (keep_y),
    .over   (l_big_keep)
  );

  pbc_area_over u_join_over (
    .span_x (join_x),
    .span_y (join_y),
    .over   (l_big_join)
  );

  pbc_area_over u_new_over (
    .span_x (new_x),
    .span_y (new_y),
    .over   (l_big_new)
  );

  // select stage
  always_ff @(posedge clk) begin
    if (rst | drop) begin
      p_valid <= 1'b0;
    end else if (p_free) begin
      p_valid <= l_adv;
    end
  end

  always_ff @(posedge clk) begin
    if (p_free) begin
      p_step <= l_step;
      p_perm <= l_perm;
      p_slot <= l_slot;
      p_pos <= l_pos;
      p_ref <= l_ref;
      p_first <= l_first;
      p_last <= l_last;
      p_box <= l_box;
      p_empty <= l_empty;
      p_large <= l_large;
      p_hits <= l_hits;
      p_near <= l_near;
      p_big_keep <= l_big_keep;
      p_big_join <= l_big_join;
      p_big_new <= l_big_new;
      p_prev_first <= p_adv & p_first;
      p_prev_push <= p_adv & p_push;
      p_prev_clear <= p_adv & p_clear;
      p_prev_three <= p_adv & p_three;
      p_prev_pos <= p_pos;
    end
  end

  // block close decision
  assign box5[0] = p_box[4:0];
  assign box5[1] = p_box[12:8];
  assign box5[2] = p_box[20:16];
  assign box5[3] = p_box[28:24];

  always_comb begin
    if (foot_valid) begin
      union5[0] = (foot[0] < box5[0]) ? foot[0] : box5[0];
      union5[1] = (foot[1] < box5[1]) ? foot[1] : box5[1];
      union5[2] = (foot[2] > box5[2]) ? foot[2] : box5[2];
      union5[3] = (foot[3] > box5[3]) ? foot[3] : box5[3];
    end else begin
      union5 = box5;
    end
  end

  assign union_big = ~p_empty & (p_prev_clear ? p_big_new : (p_prev_first ? p_big_join : p_big_keep));

  assign close_now = (tri_count == 7'd64) | (p_step ? vtx_count[7] : (vtx_count > 8'd125)) | union_big
                     | p_large | block_large;
  assign start_now = (tri_count == 7'd0) | close_now;
  assign block_start = p_first ? start_now : tri_start;

  // effective fifo view for this item
  always_comb begin
    if (p_prev_clear & p_prev_three) begin
      seen = {{(F-3){1'b0}}, p_near[0], p_near[1], p_near[2]};
    end else if (p_prev_clear) begin
      seen = {{(F-1){1'b0}}, p_near[p_prev_pos]};
    end else if (p_prev_push) begin
      seen = {p_hits[F-2:0], p_near[p_prev_pos]};
    end else begin
      seen = p_hits;
    end
  end

  // newest hit first, as a tree of two-way selects
  for (genvar lv = 0; lv <= POS_W; lv++) begin : g_first
    localparam int NODES = F >> lv;
    logic [NODES-1:0] hit;
    logic [POS_W-1:0] index [NODES];

    if (lv == 0) begin : g_base
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign hit[k] = seen[k];
        assign index[k] = POS_W'(k);
      end
    end else begin : g_up
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign hit[k] = g_first[lv-1].hit[2*k] | g_first[lv-1].hit[2*k+1];
        assign index[k] = g_first[lv-1].hit[2*k] ? g_first[lv-1].index[2*k] : g_first[lv-1].index[2*k+1];
      end
    end
  end

  assign seen_any = g_first[POS_W].hit[0];
  assign seen_index = g_first[POS_W].index[0];

  assign p_clear = p_first & block_start;
  assign p_three = p_step & p_clear;
  assign p_hit = seen_any & ~p_clear;
  assign p_push = ~p_hit;

  always_ff @(posedge clk) begin
    if (rst | drop | close_send) begin
      tri_count <= '0;
      vtx_count <= '0;
      block_large <= 1'b0;
      foot_valid <= 1'b0;
    end else if (p_adv) begin
      if (p_first) begin
        tri_count <= block_start ? 7'd1 : tri_count + 7'd1;
        if (block_start) begin
          block_large <= p_large;
          foot_valid <= ~p_empty;
        end else if (~p_empty) begin
          foot_valid <= 1'b1;
        end
      end
      if (p_three) begin
        vtx_count <= 8'd3;
      end else if (p_clear) begin
        vtx_count <= 8'd1;
      end else if (p_push) begin
        vtx_count <= vtx_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_adv & p_first) begin
      tri_start <= start_now;
      if (~p_empty) begin
        foot <= (block_start | ~foot_valid) ? box5 : union5;
      end
    end
  end

  // fifo update, invalidated by window writes
  for (genvar i = 0; i < F; i++) begin : g_kill
    assign fifo_kill[i] = win_wr_valid & (fifo_slot[i] == win_wr_slot);
  end

  always_ff @(posedge clk) begin
    if (rst | drop | close_send) begin
      fifo_valid <= '0;
    end else if (p_adv & p_three) begin
      fifo_valid <= {{(F-3){1'b0}}, 3'b111};
    end else if (p_adv & p_clear) begin
      fifo_valid <= {{(F-1){1'b0}}, 1'b1};
    end else if (p_adv & p_push) begin
      fifo_valid <= {fifo_valid[F-2:0] & ~fifo_kill[F-2:0], 1'b1};
    end else begin
      fifo_valid <= fifo_valid & ~fifo_kill;
    end
  end

  pbc_clock_gate u_fifo_gate (
    .clk     (clk),
    .en      ((p_adv & p_push) | rst),
    .test_en (test_en),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (p_three) begin
      fifo_slot[0] <= p_slot[2];
      fifo_slot[1] <= p_slot[1];
      fifo_slot[2] <= p_slot[0];
    end else begin
      fifo_slot[0] <= p_ref;
      fifo_slot[1] <= fifo_slot[0];
      fifo_slot[2] <= fifo_slot[1];
    end
    for (int i = 3; i < F; i++) begin
      fifo_slot[i] <= fifo_slot[i-1];
    end
  end

  // format stage
  always_ff @(posedge clk) begin
    if (rst | drop) begin
      f_valid <= 1'b0;
    end else if (f_free) begin
      f_valid <= p_adv;
    end
  end

  always_ff @(posedge clk) begin
    if (f_free) begin
      f_step <= p_step;
      f_perm <= p_perm;
      f_pos <= p_pos;
      f_first <= p_first;
      f_last <= p_last;
      f_three <= p_three;
      f_hit <= p_hit;
      f_index <= seen_index;
      f_open <= p_clear;
      f_box <= p_box;
      f_large <= p_large;
    end
  end

  // read data arrive two cycles after the read, oldest first from the hold register
  always_ff @(posedge clk) begin
    if (rst | drop) begin
      rd_issued <= 1'b0;
    end else begin
      rd_issued <= l_adv;
    end
  end

  assign rec = rec_held ? rec_hold : rd_data;
  assign rec_cur_after = rec_cur & ~(f_adv & ~rec_held);
  assign hold_load = rd_issued & rec_cur_after;

  always_ff @(posedge clk) begin
    if (rst | drop) begin
      rec_cur <= 1'b0;
      rec_held <= 1'b0;
    end else begin
      rec_cur <= rd_issued | rec_cur_after;
      rec_held <= hold_load | (rec_held & ~f_adv);
    end
  end

  pbc_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load | rst),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rec_hold <= rd_data;
  end

  // edge records follow the builder's edge
  assign edge0_load = f_adv & (f_step | (f_pos == 2'd1));
  assign edge1_load = f_adv & (f_step | (f_pos == 2'd2));

  pbc_clock_gate u_edge0_gate (
    .clk     (clk),
    .en      (edge0_load | rst),
    .test_en (test_en),
    .gclk    (edge0_clk)
  );

  pbc_clock_gate u_edge1_gate (
    .clk     (clk),
    .en      (edge1_load | rst),
    .test_en (test_en),
    .gclk    (edge1_clk)
  );

  always_ff @(posedge edge0_clk) begin
    edge_rec0 <= f_step ? edge_rec1 : rec;
  end

  always_ff @(posedge edge1_clk) begin
    edge_rec1 <= rec;
  end

  // reference code, flag first
  assign ref_code = f_hit ? {f_index, 1'b0} : 6'b000001;
  assign ref_len = f_hit ? 3'd6 : 3'd1;

  // flush close item
  assign close_send = close_pend & ~l_valid & ~p_valid & ~f_valid & o_free;

  always_ff @(posedge clk) begin
    if (rst | drop) begin
      close_pend <= 1'b0;
    end else if (frame_close) begin
      close_pend <= 1'b1;
    end else if (close_send) begin
      close_pend <= 1'b0;
    end
  end

  // output register to the assembler
  always_ff @(posedge clk) begin
    if (rst | drop) begin
      asm_valid <= 1'b0;
    end else if (f_adv | close_send) begin
      asm_valid <= 1'b1;
    end else if (asm_ready) begin
      asm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_send) begin
      asm_open <= 1'b0;
      asm_close <= 1'b1;
      asm_vtx_count <= 2'd0;
      asm_code <= '0;
      asm_code_len <= '0;
      asm_tri_end <= 1'b0;
      asm_tri_box <= '0;
      asm_tri_large <= 1'b0;
    end else if (f_adv) begin
      asm_open <= f_open;
      asm_close <= f_last & f_large;
      asm_tri_end <= f_last;
      asm_tri_box <= f_box;
      asm_tri_large <= f_large;
      if (f_three) begin
        asm_vtx_count <= 2'd3;
        asm_code <= {15'd0, 3'b111, f_perm, 1'b1};
        asm_code_len <= 5'd7;
      end else if (f_first) begin
        asm_vtx_count <= {1'b0, ~f_hit};
        asm_code <= {12'd0, ref_code, f_perm, ~f_step};
        asm_code_len <= 5'd4 + {2'd0, ref_len};
      end else begin
        asm_vtx_count <= {1'b0, ~f_hit};
        asm_code <= {16'd0, ref_code};
        asm_code_len <= {2'd0, ref_len};
      end
    end
  end

  // records in block-local index order
  // a block's first strip step takes its two edge records from the flops
  always_ff @(posedge clk) begin
    if (f_adv) begin
      if (f_three) begin
        case (f_perm[1:0])
          2'd0: begin
            asm_vtx0 <= rec;
            asm_vtx1 <= f_perm[2] ? edge_rec1 : edge_rec0;
            asm_vtx2 <= f_perm[2] ? edge_rec0 : edge_rec1;
          end
          2'd1: begin
            asm_vtx0 <= f_perm[2] ? edge_rec1 : edge_rec0;
            asm_vtx1 <= rec;
            asm_vtx2 <= f_perm[2] ? edge_rec0 : edge_rec1;
          end
          default: begin
            asm_vtx0 <= f_perm[2] ? edge_rec1 : edge_rec0;
            asm_vtx1 <= f_perm[2] ? edge_rec0 : edge_rec1;
            asm_vtx2 <= rec;
          end
        endcase
      end else begin
        asm_vtx0 <= rec;
      end
    end
  end

  // slot-reuse query over the items that still read or push
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_match <= 1'b0;
      coder_idle <= 1'b1;
    end else begin
      hold_match <= (l_valid & ((l_slot[0] == hold_slot) | (l_slot[1] == hold_slot) | (l_slot[2] == hold_slot)))
                  | (p_valid & ((p_slot[0] == hold_slot) | (p_slot[1] == hold_slot) | (p_slot[2] == hold_slot)));
      coder_idle <= ~l_valid & ~p_valid & ~f_valid & ~asm_valid & ~close_pend;
    end
  end

endmodule

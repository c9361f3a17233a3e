module pbc_tile_writer
  import pbc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 frame_start,
  input  logic                                 frame_abort,
  input  logic                                 frame_clear,
  input  logic                                 frame_dump,
  input  logic [29:0]                          cfg_chunk_base,
  input  logic [27:0]                          cfg_chunk_count,
  input  logic [34:0]                          cfg_dump_base,

  input  logic [1:0]                           blk_pending_tile,
  input  logic [1:0][6:0]                      blk_tri_count,
  input  logic [1:0][BOX_W-1:0]                blk_footprint,
  input  logic [1:0][31:0]                     blk_pointer,
  input  logic [1:0]                           blk_pointer_valid,
  output logic                                 box_buf,
  input  logic [BLOCK_TRIS-1:0][BOX_W-1:0]     box_table,
  output logic [1:0]                           tile_release,

  output logic                                 tile_beat_valid,
  input  logic                                 tile_beat_ready,
  output logic [ADDR_W-1:0]                    tile_beat_addr,
  output logic [3:0]                           tile_beat_len,
  output logic                                 tile_beat_first,
  output logic                                 tile_beat_last,
  output logic [DATA_W-1:0]                    tile_beat_data,
  output logic [DATA_W/8-1:0]                  tile_beat_strb,

  output logic                                 clear_done,
  output logic                                 dump_done,
  output logic                                 err_chunk_pool,
  output logic                                 ev_entry,
  output logic                                 tile_idle
);

  localparam int TAIL_W = CHUNK_W + FILL_W;
  localparam int TQ_DEPTH = 8;
  localparam int OQ_DEPTH = 4;
  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_DUMP = 2'd2;

  logic flush;

  // tail banks
  logic              bank_ce [4];
  logic              bank_we [4];
  logic [7:0]        bank_addr [4];
  logic [TAIL_W-1:0] bank_wdata [4];
  logic [TAIL_W-1:0] bank_rdata [4];

  // clear
  logic       clearing;
  logic       clear_finished;
  logic [7:0] clear_index;

  // walk setup
  logic        walk_sel;
  logic        walk_active;
  logic [2:0]  setup;
  logic [4:0]  fx_min;
  logic [4:0]  fy_min;
  logic [4:0]  fx_max;
  logic [4:0]  fy_max;
  logic [5:0]  fwidth;
  logic [31:0] walk_pointer;
  logic        pointer_ok;
  logic        e2_ready;
  logic [BLOCK_TRIS-1:0] tri_mask;
  logic        walk_start;
  logic [BOX_W-1:0] footprint;
  logic        walk_empty;
  logic        walk_end;
  logic        walk_read;
  logic        walk_released;
  logic        release_go;
  logic [1:0]  release_q;

  // reads, one iterator and one tail queue a bank
  logic [3:0]  rv;
  logic [4:0]  rx [4];
  logic [4:0]  ry [4];
  logic [3:0]  r_issue;
  logic [3:0]  r_back;
  logic [TAIL_W-1:0] tq_tail [4][TQ_DEPTH];
  logic [3:0]  tq_count [4];
  logic [3:0]  tq_pop;
  logic [1:0]  e0_bank;

  // entry walk
  logic        e0_valid;
  logic [4:0]  e0_x;
  logic [4:0]  e0_y;
  logic        e0_go;
  logic        e1_valid;
  logic [4:0]  e1_x;
  logic [4:0]  e1_y;
  logic [TAIL_W-1:0] e1_tail;
  logic        e1_go;
  logic        e2_valid;
  logic [4:0]  e2_x;
  logic [4:0]  e2_y;
  logic [BLOCK_TRIS-1:0] e2_mask;
  logic        e2_any;
  logic [TAIL_W-1:0] e2_tail;
  logic        e2_linked;
  logic        e2_done;
  logic        e2_push;
  logic        e2_write;
  logic [1:0]  e2_bank;
  logic        e2_link_step;
  logic        e2_drop;
  logic [TAIL_W-1:0] e2_new_tail;
  logic [27:0] e2_chunk;
  logic [5:0]  e2_slot_index;
  logic [29:0] e2_chunk_addr;

  // chunk pool
  logic [27:0] next_chunk;
  logic [27:0] chunks_left;
  logic        pool_empty;

  // dump
  logic        dumping;
  logic [7:0]  dump_index;
  logic [34:0] dump_addr;
  logic        dump_issue;
  logic        dump_back;
  logic [1:0]  dump_back_row;
  logic [34:0] dump_back_addr;
  logic [3:0]  dump_back_len;
  logic        dump_back_first;
  logic        dump_back_last;
  logic        dump_back_end;
  logic [3:0]  dump_left;
  logic [3:0]  dump_len;

  // output queue
  logic [1:0]   oq_kind [OQ_DEPTH];
  logic [35:0]  oq_addr [OQ_DEPTH];
  logic [3:0]   oq_len [OQ_DEPTH];
  logic         oq_first [OQ_DEPTH];
  logic         oq_last [OQ_DEPTH];
  logic         oq_end [OQ_DEPTH];
  logic [135:0] oq_payload [OQ_DEPTH];
  logic [1:0]   oq_wr;
  logic [1:0]   oq_rd;
  logic [2:0]   oq_count;
  logic [2:0]   oq_count_n;
  logic         oq_room;
  logic         oq_push;
  logic         oq_pop;
  logic [1:0]   push_kind;
  logic [35:0]  push_addr;
  logic [3:0]   push_len;
  logic         push_first;
  logic         push_last;
  logic         push_end;
  logic [135:0] push_payload;
  logic         out_load;
  logic         out_end;

  function automatic logic [1:0] bank_of(input logic [1:0] x, input logic [1:0] y);
    return x + y;
  endfunction

  assign flush = frame_start | frame_abort;

  // start clear, four banks a cycle from the cycle after START
  assign clearing = frame_clear & ~frame_start & ~clear_finished;

  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      clear_finished <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing & (clear_index == 8'hff);
      if (frame_start) begin
        clear_finished <= 1'b0;
      end else if (clearing & (clear_index == 8'hff)) begin
        clear_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
    end
  end

  // walk start
  assign walk_start = ~walk_active & ~dumping & ~clearing & (release_q == 2'b00)
                    & blk_pending_tile[walk_sel];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      walk_sel <= 1'b0;
      walk_active <= 1'b0;
      pointer_ok <= 1'b0;
      setup <= 3'd0;
      walk_released <= 1'b0;
      release_q <= 2'b00;
    end else begin
      setup <= {setup[1:0], walk_start};
      release_q <= {release_go & walk_sel, release_go & ~walk_sel};
      if (walk_start) begin
        walk_released <= 1'b0;
      end else if (release_go) begin
        walk_released <= 1'b1;
      end
      if (walk_start) begin
        pointer_ok <= 1'b0;
      end else if (walk_active & blk_pointer_valid[walk_sel]) begin
        pointer_ok <= 1'b1;
      end
      if (walk_start) begin
        walk_active <= 1'b1;
      end else if (walk_end) begin
        walk_active <= 1'b0;
        walk_sel <= ~walk_sel;
      end
    end
  end

  assign tile_release = release_q;
  assign box_buf = walk_sel;

  // The walk starts before the pointer is allocated, and entries wait for it.
  always_ff @(posedge clk) begin
    if (walk_active & ~pointer_ok) begin
      walk_pointer <= blk_pointer[walk_sel];
    end
  end

  assign footprint = blk_footprint[walk_sel];

  always_ff @(posedge clk) begin
    if (walk_start) begin
      fx_min <= footprint[4:0];
      fy_min <= footprint[12:8];
      fx_max <= footprint[20:16];
      fy_max <= footprint[28:24];
      walk_empty <= (footprint[7:0] > footprint[23:16]) | (footprint[15:8] > footprint[31:24]);
      for (int t = 0; t < BLOCK_TRIS; t++) begin
        tri_mask[t] <= t < int'(blk_tri_count[walk_sel]);
      end
    end
    if (setup[0]) begin
      fwidth <= {1'b0, fx_max} - {1'b0, fx_min} + 6'd1;
    end
  end

  // per bank read iterators, each in walk order within its bank
  always_ff @(posedge clk) begin
    logic [1:0] q;
    logic [5:0] y_next;
    logic [5:0] x_off;
    logic [1:0] row_skip;
    if (rst | flush) begin
      rv <= 4'd0;
    end else if (setup[2] & ~walk_empty) begin
      for (int j = 0; j < 4; j++) begin
        q = 2'(j) - fy_min[1:0] - fx_min[1:0];
        if ({4'd0, q} < fwidth) begin
          rx[j] <= fx_min + {3'd0, q};
          ry[j] <= fy_min;
          rv[j] <= 1'b1;
        end else begin
          row_skip = q - fwidth[1:0] + 2'd1;
          y_next = {1'b0, fy_min} + {4'd0, row_skip};
          rx[j] <= fx_min + fwidth[4:0] - 5'd1;
          ry[j] <= y_next[4:0];
          rv[j] <= y_next <= {1'b0, fy_max};
        end
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (r_issue[j]) begin
          x_off = {1'b0, rx[j]} - {1'b0, fx_min};
          if (x_off + 6'd4 < fwidth) begin
            rx[j] <= rx[j] + 5'd4;
          end else begin
            q = x_off[1:0] - 2'd1;
            if ({4'd0, q} < fwidth) begin
              row_skip = 2'd0;
              rx[j] <= fx_min + {3'd0, q};
            end else begin
              row_skip = q - fwidth[1:0] + 2'd1;
              rx[j] <= fx_min + fwidth[4:0] - 5'd1;
            end
            y_next = {1'b0, ry[j]} + {4'd0, row_skip} + 6'd1;
            ry[j] <= y_next[4:0];
            rv[j] <= y_next <= {1'b0, fy_max};
          end
        end
      end
    end
  end

  // The entry write-back owns its bank in its cycle, and a full tail queue holds its bank.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      r_issue[j] = rv[j] & ~(e2_valid & (e2_bank == 2'(j)))
                 & ((tq_count[j] + {3'd0, r_back[j]}) < 4'(TQ_DEPTH));
    end
  end

  // read returns into the tail queues
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      r_back <= 4'd0;
      for (int j = 0; j < 4; j++) begin
        tq_count[j] <= 4'd0;
      end
    end else begin
      r_back <= r_issue;
      for (int j = 0; j < 4; j++) begin
        tq_count[j] <= tq_count[j] + {3'd0, r_back[j]} - {3'd0, tq_pop[j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < TQ_DEPTH; i++) begin
        if (r_back[j] & (4'(i) == tq_count[j] - {3'd0, tq_pop[j]})) begin
          tq_tail[j][i] <= bank_rdata[j];
        end else if (tq_pop[j] & (i < TQ_DEPTH - 1)) begin
          tq_tail[j][i] <= tq_tail[j][i + 1];
        end
      end
    end
  end

  // walk order, one tile a cycle
  assign e0_bank = bank_of(e0_x[1:0], e0_y[1:0]);
  assign e0_go = e0_valid & (tq_count[e0_bank] != 4'd0) & ~(e1_valid & ~e1_go);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tq_pop[j] = e0_go & (e0_bank == 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e0_valid <= 1'b0;
    end else if (setup[2] & ~walk_empty) begin
      e0_valid <= 1'b1;
      e0_x <= fx_min;
      e0_y <= fy_min;
    end else if (e0_go) begin
      if (e0_x == fx_max) begin
        e0_x <= fx_min;
        e0_y <= e0_y + 5'd1;
        e0_valid <= e0_y != fy_max;
      end else begin
        e0_x <= e0_x + 5'd1;
      end
    end
  end

  // mask build between registers
  assign e1_go = e1_valid & ~(e2_valid & ~e2_done);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e1_valid <= 1'b0;
    end else if (e0_go) begin
      e1_valid <= 1'b1;
    end else if (e1_go) begin
      e1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_go) begin
      e1_x <= e0_x;
      e1_y <= e0_y;
      e1_tail <= tq_tail[e0_bank][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e2_valid <= 1'b0;
    end else if (e1_go) begin
      e2_valid <= 1'b1;
    end else if (e2_done) begin
      e2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic [BLOCK_TRIS-1:0] covered;
    logic [BOX_W-1:0] tri_box;
    for (int t = 0; t < BLOCK_TRIS; t++) begin
      tri_box = box_table[t];
      covered[t] = tri_mask[t]
                 & (tri_box[7:0] <= {3'd0, e1_x}) & (tri_box[23:16] >= {3'd0, e1_x})
                 & (tri_box[15:8] <= {3'd0, e1_y}) & (tri_box[31:24] >= {3'd0, e1_y});
    end
    if (e1_go) begin
      e2_x <= e1_x;
      e2_y <= e1_y;
      e2_tail <= e1_tail;
      e2_mask <= covered;
      e2_any <= |covered;
    end
  end

  // entry, link and tail write-back
  assign e2_bank = bank_of(e2_x[1:0], e2_y[1:0]);
  assign e2_link_step = (e2_tail[5:0] == 6'd63) & ~e2_linked;
  assign e2_drop = e2_link_step & pool_empty;
  assign e2_ready = e2_valid & pointer_ok;
  assign e2_push = e2_ready & e2_any & oq_room & ~e2_drop;
  assign e2_write = e2_push & ~e2_link_step;
  assign e2_done = e2_ready & (~e2_any | e2_drop | (oq_room & ~e2_link_step));

  always_comb begin
    if (e2_tail[5:0] != 6'd63) begin
      e2_chunk = e2_tail[33:6];
      e2_slot_index = e2_tail[5:0];
      e2_new_tail = {e2_tail[33:6], e2_tail[5:0] + 6'd1};
    end else if (e2_link_step) begin
      e2_chunk = e2_tail[33:6];
      e2_slot_index = 6'd63;
      e2_new_tail = e2_tail;
    end else begin
      e2_chunk = next_chunk;
      e2_slot_index = 6'd0;
      e2_new_tail = {next_chunk, 6'd1};
    end
    e2_chunk_addr = cfg_chunk_base + {2'd0, e2_chunk};
  end

  always_ff @(posedge clk) begin
    if (e1_go) begin
      e2_linked <= 1'b0;
    end else if (e2_push & e2_link_step) begin
      e2_linked <= 1'b1;
    end
  end

  // chunk pool from 1024 up
  always_ff @(posedge clk) begin
    logic [28:0] left;
    if (frame_start | clearing) begin
      next_chunk <= 28'(TILES);
      left = {1'b0, cfg_chunk_count} - 29'(TILES);
      chunks_left <= left[28] ? 28'd0 : left[27:0];
      pool_empty <= left[28] | (left[27:0] == 28'd0);
    end else if (e2_write & (e2_tail[5:0] == 6'd63)) begin
      next_chunk <= next_chunk + 28'd1;
      chunks_left <= chunks_left - 28'd1;
      pool_empty <= chunks_left == 28'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_chunk_pool <= 1'b0;
      ev_entry <= 1'b0;
    end else begin
      err_chunk_pool <= e2_ready & e2_any & e2_drop & ~frame_abort;
      ev_entry <= e2_write & ~frame_abort;
    end
  end

  // buffer release and walk end
  // The buffer is released once the last tile has taken its mask from the box table, not
  // once its entry has gone to the output queue, so that a beat slot lost to the other
  // sources on the W channel does not hold the assembler. The walk has its pointer by then,
  // because the assembler also waits for the block writer, which releases only after the
  // pointer is valid.
  assign walk_read = walk_active & ~walk_start & (setup == 3'd0)
                   & ((walk_empty & ~setup[2]) | (~e0_valid & ~e1_valid)) & (rv == 4'd0);
  assign release_go = walk_read & ~walk_released;
  assign walk_end = walk_read & (~e2_valid | e2_done) & (release_q == 2'b00);

  // dump, four tails a beat
  assign dump_issue = dumping & ((oq_count + {2'd0, dump_back}) < 3'(OQ_DEPTH));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      dumping <= 1'b0;
      dump_back <= 1'b0;
    end else begin
      dump_back <= dump_issue;
      if (frame_dump) begin
        dumping <= 1'b1;
      end else if (dump_issue & (dump_index == 8'hff)) begin
        dumping <= 1'b0;
      end
    end
  end

  always_comb begin
    logic [7:0] to_page;
    logic [8:0] remaining;
    to_page = 8'd128 - {1'b0, dump_addr[6:0]};
    remaining = 9'd256 - {1'b0, dump_index};
    dump_len = 4'd15;
    if (to_page < 8'd16) begin
      dump_len = 4'(to_page - 8'd1);
    end
    if (remaining < 9'd16) begin
      if (4'(remaining - 9'd1) < dump_len) begin
        dump_len = 4'(remaining - 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_dump) begin
      dump_index <= 8'd0;
      dump_addr <= cfg_dump_base;
      dump_left <= 4'd0;
    end else if (dump_issue) begin
      dump_index <= dump_index + 8'd1;
      dump_addr <= dump_addr + 35'd1;
      dump_left <= (dump_left == 4'd0) ? dump_len : dump_left - 4'd1;
    end
    if (dump_issue) begin
      dump_back_row <= dump_index[4:3];
      dump_back_addr <= dump_addr;
      dump_back_first <= dump_left == 4'd0;
      dump_back_len <= dump_len;
      dump_back_last <= (dump_left == 4'd1) | ((dump_left == 4'd0) & (dump_len == 4'd0));
      dump_back_end <= dump_index == 8'hff;
    end
  end

  // tail bank ports
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [1:0] x_low;
    logic [4:0] clear_y;

    assign clear_y = clear_index[7:3];
    assign x_low = 2'(j) - clear_y[1:0];

    always_comb begin
      bank_we[j] = clearing | (e2_write & (e2_bank == 2'(j)));
      bank_ce[j] = bank_we[j] | r_issue[j] | dump_issue;
      if (clearing) begin
        bank_addr[j] = clear_index;
        bank_wdata[j] = {18'd0, clear_y, clear_index[2:0], x_low, 6'd0};
      end else if (e2_write & (e2_bank == 2'(j))) begin
        bank_addr[j] = {e2_y, e2_x[4:2]};
        bank_wdata[j] = e2_new_tail;
      end else if (dumping) begin
        bank_addr[j] = dump_index;
        bank_wdata[j] = e2_new_tail;
      end else begin
        bank_addr[j] = {ry[j], rx[j][4:2]};
        bank_wdata[j] = e2_new_tail;
      end
    end

    pbc_sram_256x34 u_tail (
      .clk   (clk),
      .ce    (bank_ce[j]),
      .we    (bank_we[j]),
      .addr  (bank_addr[j]),
      .wdata (bank_wdata[j]),
      .rdata (bank_rdata[j])
    );
  end

  // output queue
  always_comb begin
    logic [1:0] lane_bank;
    lane_bank = 2'd0;
    oq_push = e2_push | dump_back;
    push_kind = KIND_ENTRY;
    push_addr = {e2_chunk_addr, e2_slot_index};
    push_len = 4'd0;
    push_first = 1'b1;
    push_last = 1'b1;
    push_end = 1'b0;
    push_payload = {40'd0, walk_pointer, e2_mask};
    if (dump_back) begin
      push_kind = KIND_DUMP;
      push_addr = {dump_back_addr, 1'b0};
      push_len = dump_back_len;
      push_first = dump_back_first;
      push_last = dump_back_last;
      push_end = dump_back_end;
      for (int k = 0; k < 4; k++) begin
        lane_bank = 2'(k) + dump_back_row[1:0];
        push_payload[34*k +: 34] = bank_rdata[lane_bank];
      end
    end else if (e2_link_step) begin
      push_kind = KIND_LINK;
      push_payload = {108'd0, next_chunk};
    end
  end

  assign oq_pop = out_load;
  assign oq_count_n = oq_count + {2'd0, oq_push} - {2'd0, oq_pop};

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      oq_count <= 3'd0;
      oq_wr <= 2'd0;
      oq_rd <= 2'd0;
      oq_room <= 1'b0;
    end else begin
      oq_count <= oq_count_n;
      oq_wr <= oq_wr + {1'b0, oq_push};
      oq_rd <= oq_rd + {1'b0, oq_pop};
      oq_room <= oq_count_n < 3'(OQ_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (oq_push) begin
      oq_kind[oq_wr] <= push_kind;
      oq_addr[oq_wr] <= push_addr;
      oq_len[oq_wr] <= push_len;
      oq_first[oq_wr] <= push_first;
      oq_last[oq_wr] <= push_last;
      oq_end[oq_wr] <= push_end;
      oq_payload[oq_wr] <= push_payload;
    end
  end

  // output register, entries in their half of the beat
  assign out_load = (~tile_beat_valid | tile_beat_ready) & (oq_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tile_beat_valid <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= tile_beat_valid & tile_beat_ready & out_end;
      if (out_load) begin
        tile_beat_valid <= 1'b1;
      end else if (tile_beat_ready) begin
        tile_beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tile_beat_addr <= {oq_addr[oq_rd], 4'd0};
      tile_beat_len <= oq_len[oq_rd];
      tile_beat_first <= oq_first[oq_rd];
      tile_beat_last <= oq_last[oq_rd];
      out_end <= oq_end[oq_rd];
      if (oq_kind[oq_rd] == KIND_DUMP) begin
        tile_beat_strb <= '1;
        for (int k = 0; k < 4; k++) begin
          tile_beat_data[64*k +: 64] <= {30'd0, oq_payload[oq_rd][34*k +: 34]};
        end
      end else if (oq_addr[oq_rd][0]) begin
        tile_beat_strb <= {{16{1'b1}}, 16'd0};
        tile_beat_data <= {oq_payload[oq_rd][127:0], 128'd0};
      end else begin
        tile_beat_strb <= {16'd0, {16{1'b1}}};
        tile_beat_data <= {128'd0, oq_payload[oq_rd][127:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tile_idle <= 1'b1;
    end else begin
      tile_idle <= ~walk_active & ~walk_start & (release_q == 2'b00) & ~dumping & ~dump_back
                 & ~frame_dump & (oq_count_n == 3'd0) & ~out_load
                 & ~(tile_beat_valid & ~tile_beat_ready);
    end
  end

endmodule

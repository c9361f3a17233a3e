module pbc_ref_coder_tb;
  import pbc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frame controls
  logic        frame_start = 1'b0;
  logic        frame_run = 1'b0;
  logic        frame_drain = 1'b0;
  logic        frame_close = 1'b0;
  logic        frame_abort = 1'b0;
  logic [5:0]  cfg_tiles_x = 6'd32;
  logic [5:0]  cfg_tiles_y = 6'd32;
  logic [15:0] cfg_drain_idle = 16'd64;

  // culler streams
  logic             vtx_valid = 1'b0;
  logic             vtx_ready;
  logic [7:0]       vtx_slot = '0;
  logic [127:0]     vtx_record = '0;
  logic             tri_valid = 1'b0;
  logic             tri_ready;
  logic [7:0]       tri_slot0 = '0;
  logic [7:0]       tri_slot1 = '0;
  logic [7:0]       tri_slot2 = '0;
  logic [31:0]      tri_bbox = '0;

  // links between the units
  logic             wb_valid;
  logic             wb_ready;
  logic [7:0]       wb_slot;
  logic [127:0]     wb_record;
  logic             strip_valid;
  logic             strip_ready;
  logic [7:0]       strip_slot0;
  logic [7:0]       strip_slot1;
  logic [7:0]       strip_slot2;
  logic [31:0]      strip_box;
  logic             strip_empty;
  logic             strip_large;
  logic             strip_hold;
  logic [7:0]       hold_slot;
  logic             hold_match_builder;
  logic             hold_match_coder;
  logic             win_wr_valid;
  logic [7:0]       win_wr_slot;
  logic             rd_valid;
  logic [7:0]       rd_slot;
  logic             rd_capture;
  logic [127:0]     rd_data;
  logic             rd_block_valid;
  logic             rd_block_bank;
  logic             emit_valid;
  logic             emit_take;
  logic             emit_step;
  logic [2:0]       emit_perm;
  logic [7:0]       emit_slot0;
  logic [7:0]       emit_slot1;
  logic [7:0]       emit_slot2;
  logic [31:0]      emit_box;
  logic             emit_empty;
  logic             emit_large;
  logic             asm_valid;
  logic             asm_ready = 1'b1;
  logic             asm_open;
  logic             asm_close;
  logic [1:0]       asm_vtx_count;
  logic [127:0]     asm_vtx0;
  logic [127:0]     asm_vtx1;
  logic [127:0]     asm_vtx2;
  logic [21:0]      asm_code;
  logic [4:0]       asm_code_len;
  logic             asm_tri_end;
  logic [31:0]      asm_tri_box;
  logic             asm_tri_large;
  logic             ev_triangle;
  logic             ev_vertex;
  logic             ev_restart;
  logic             intake_idle;
  logic             builder_idle;
  logic             coder_idle;

  pbc_intake u_intake (
    .clk (clk), .rst (rst), .frame_run (frame_run), .frame_abort (frame_abort),
    .cfg_tiles_x (cfg_tiles_x), .cfg_tiles_y (cfg_tiles_y),
    .vtx_valid (vtx_valid), .vtx_ready (vtx_ready), .vtx_slot (vtx_slot), .vtx_record (vtx_record),
    .tri_valid (tri_valid), .tri_ready (tri_ready), .tri_slot0 (tri_slot0), .tri_slot1 (tri_slot1),
    .tri_slot2 (tri_slot2), .tri_bbox (tri_bbox),
    .wb_valid (wb_valid), .wb_ready (wb_ready), .wb_slot (wb_slot), .wb_record (wb_record),
    .strip_valid (strip_valid), .strip_ready (strip_ready), .strip_slot0 (strip_slot0),
    .strip_slot1 (strip_slot1), .strip_slot2 (strip_slot2), .strip_box (strip_box),
    .strip_empty (strip_empty), .strip_large (strip_large), .strip_hold (strip_hold),
    .hold_slot (hold_slot), .hold_match_builder (hold_match_builder), .hold_match_coder (hold_match_coder),
    .ev_triangle (ev_triangle), .ev_vertex (ev_vertex), .intake_idle (intake_idle)
  );

  pbc_vertex_window u_vertex_window (
    .clk (clk), .rst (rst),
    .wb_valid (wb_valid), .wb_ready (wb_ready), .wb_slot (wb_slot), .wb_record (wb_record),
    .rd_valid (rd_valid), .rd_slot (rd_slot), .rd_capture (rd_capture), .rd_data (rd_data),
    .rd_block_valid (rd_block_valid), .rd_block_bank (rd_block_bank),
    .win_wr_valid (win_wr_valid), .win_wr_slot (win_wr_slot)
  );

  pbc_strip_builder u_strip_builder (
    .clk (clk), .rst (rst), .test_en (1'b0), .frame_start (frame_start), .frame_abort (frame_abort),
    .frame_drain (frame_drain), .cfg_drain_idle (cfg_drain_idle),
    .strip_valid (strip_valid), .strip_ready (strip_ready), .strip_slot0 (strip_slot0),
    .strip_slot1 (strip_slot1), .strip_slot2 (strip_slot2), .strip_box (strip_box),
    .strip_empty (strip_empty), .strip_large (strip_large), .strip_hold (strip_hold),
    .hold_slot (hold_slot), .hold_match (hold_match_builder),
    .win_wr_valid (win_wr_valid), .win_wr_slot (win_wr_slot),
    .emit_valid (emit_valid), .emit_take (emit_take), .emit_step (emit_step), .emit_perm (emit_perm),
    .emit_slot0 (emit_slot0), .emit_slot1 (emit_slot1), .emit_slot2 (emit_slot2), .emit_box (emit_box),
    .emit_empty (emit_empty), .emit_large (emit_large), .ev_restart (ev_restart), .builder_idle (builder_idle)
  );

  pbc_ref_coder u_ref_coder (
    .clk (clk), .rst (rst), .test_en (1'b0), .frame_start (frame_start), .frame_abort (frame_abort),
    .frame_close (frame_close),
    .emit_valid (emit_valid), .emit_take (emit_take), .emit_step (emit_step), .emit_perm (emit_perm),
    .emit_slot0 (emit_slot0), .emit_slot1 (emit_slot1), .emit_slot2 (emit_slot2), .emit_box (emit_box),
    .emit_empty (emit_empty), .emit_large (emit_large),
    .rd_valid (rd_valid), .rd_slot (rd_slot), .rd_capture (rd_capture), .rd_data (rd_data),
    .rd_block_valid (rd_block_valid), .rd_block_bank (rd_block_bank),
    .win_wr_valid (win_wr_valid), .win_wr_slot (win_wr_slot),
    .hold_slot (hold_slot), .hold_match (hold_match_coder),
    .asm_valid (asm_valid), .asm_ready (asm_ready), .asm_open (asm_open), .asm_close (asm_close),
    .asm_vtx_count (asm_vtx_count), .asm_vtx0 (asm_vtx0), .asm_vtx1 (asm_vtx1), .asm_vtx2 (asm_vtx2),
    .asm_code (asm_code), .asm_code_len (asm_code_len), .asm_tri_end (asm_tri_end),
    .asm_tri_box (asm_tri_box), .asm_tri_large (asm_tri_large), .coder_idle (coder_idle)
  );

  // operation list of vertex writes and triangles in culler order
  typedef struct {
    bit          is_tri;
    int          slot [3];
    logic [31:0] box;
    int          deps [$];
    int          done;
  } op_t;

  op_t ops [$];
  int  last_write [256];
  int  readers [256][$];
  int  serial = 0;
  int  errors = 0;

  // stream behaviour
  int  vtx_gap = 0;
  int  tri_gap = 0;
  int  asm_gap = 0;

  function automatic logic [127:0] record_of(int op);
    return {32'(op), 32'(ops[op].slot[0]), 32'h5a5a0000 + 32'(op), 32'(op * 7)};
  endfunction

  function automatic void add_vtx(int slot);
    op_t o;
    o.is_tri = 1'b0;
    o.slot[0] = slot;
    o.box = '0;
    o.done = -1;
    foreach (readers[slot][i]) o.deps.push_back(readers[slot][i]);
    readers[slot].delete();
    last_write[slot] = ops.size();
    ops.push_back(o);
  endfunction

  function automatic void add_tri(int s0, int s1, int s2, logic [31:0] box);
    op_t o;
    o.is_tri = 1'b1;
    o.slot[0] = s0;
    o.slot[1] = s1;
    o.slot[2] = s2;
    o.box = box;
    o.done = -1;
    for (int j = 0; j < 3; j++) begin
      if (last_write[o.slot[j]] >= 0) o.deps.push_back(last_write[o.slot[j]]);
      readers[o.slot[j]].push_back(ops.size());
    end
    ops.push_back(o);
  endfunction

  function automatic bit ready_to_offer(int op);
    foreach (ops[op].deps[i]) begin
      if (ops[ops[op].deps[i]].done < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // expected triangles, records as the slots held them at transfer
  typedef struct {
    logic [127:0] rec [3];
    logic [31:0]  box;
    bit           is_large;
  } tri_t;

  tri_t         expect_q [$];
  int           write_of [256];
  int           vptr;
  int           tptr;
  bit           v_xfer = 1'b0;
  bit           t_xfer = 1'b0;

  function automatic logic [31:0] clip(logic [31:0] b);
    logic [31:0] c;
    c = b;
    if (c[23:16] > 8'(cfg_tiles_x - 1)) c[23:16] = 8'(cfg_tiles_x - 1);
    if (c[31:24] > 8'(cfg_tiles_y - 1)) c[31:24] = 8'(cfg_tiles_y - 1);
    if (c[7:0] > c[23:16] || c[15:8] > c[31:24]) c[7:0] = 8'hff;
    return c;
  endfunction

  function automatic bit is_empty(logic [31:0] c);
    return (c[7:0] > c[23:16]) || (c[15:8] > c[31:24]);
  endfunction

  function automatic int area(logic [31:0] c);
    return (int'(c[23:16]) - int'(c[7:0]) + 1) * (int'(c[31:24]) - int'(c[15:8]) + 1);
  endfunction

  // stream drivers, decided at the falling edge for the next rising edge
  always @(negedge clk) begin
    if (v_xfer) begin
      ops[vptr].done = cycle;
      write_of[ops[vptr].slot[0]] = vptr;
      vptr++;
      while (vptr < ops.size() && ops[vptr].is_tri) vptr++;
    end
    if (t_xfer) begin
      tri_t t;
      ops[tptr].done = cycle;
      for (int j = 0; j < 3; j++) t.rec[j] = record_of(write_of[ops[tptr].slot[j]]);
      t.box = clip(ops[tptr].box);
      t.is_large = !is_empty(t.box) && area(t.box) > 32;
      expect_q.push_back(t);
      tptr++;
      while (tptr < ops.size() && !ops[tptr].is_tri) tptr++;
    end
    vtx_valid = 1'b0;
    tri_valid = 1'b0;
    if (!rst && vptr < ops.size() && ready_to_offer(vptr) && ($urandom % 100) >= vtx_gap) begin
      vtx_valid = 1'b1;
      vtx_slot = 8'(ops[vptr].slot[0]);
      vtx_record = record_of(vptr);
    end
    if (!rst && tptr < ops.size() && ready_to_offer(tptr) && ($urandom % 100) >= tri_gap) begin
      tri_valid = 1'b1;
      tri_slot0 = 8'(ops[tptr].slot[0]);
      tri_slot1 = 8'(ops[tptr].slot[1]);
      tri_slot2 = 8'(ops[tptr].slot[2]);
      tri_bbox = ops[tptr].box;
    end
    v_xfer = vtx_valid && vtx_ready;
    t_xfer = tri_valid && tri_ready;
  end

  // block decoder
  logic [127:0] blk_vtx [$];
  int           blk_fifo [32];
  int           blk_next;
  int           blk_tris;
  int           blk_need_prev;
  bit           blk_large;
  bit           foot_valid;
  int           foot [4];
  int           edge_a;
  int           edge_b;
  bit           tri_bits [$];
  bit           tri_open;
  int           tri_items;
  int           tri_three;
  int           tris_done;
  int           restarts_coded;
  int           restarts_seen;
  int           closes_seen;
  int           blocks_seen;
  int           end_cycle [$];
  int           open_plain = 0;
  int           open_swapped = 0;
  int           open_restart = 0;

  function automatic int take_bits(int at, int n);
    int v = 0;
    for (int i = 0; i < n; i++) v |= int'(tri_bits[at + i]) << i;
    return v;
  endfunction

  function automatic int decode_ref(inout int at, input bit first_block_tri);
    int idx;
    if (tri_bits[at]) begin
      at += 1;
      idx = blk_next++;
      for (int i = 31; i > 0; i--) blk_fifo[i] = blk_fifo[i-1];
      blk_fifo[0] = idx;
    end else begin
      int pos = take_bits(at + 1, 5);
      at += 6;
      if (first_block_tri && blk_fifo[pos] < 0) begin
        $display("ERROR %0d: first triangle of a block hits outside its own pushes", cycle);
        errors++;
      end
      idx = blk_fifo[pos];
      if (idx < 0) begin
        $display("ERROR %0d: hit on an empty position %0d", cycle, pos);
        errors++;
        idx = 0;
      end
    end
    return idx;
  endfunction

  function automatic void end_triangle(logic [31:0] box, bit big_box, bit close);
    int at = 0;
    int kind;
    int perm;
    int idx [3];
    int p;
    int o1;
    int o2;
    int found = -1;
    bit want_open;
    int need;
    logic [127:0] rec [3];

    kind = int'(tri_bits[0]);
    perm = take_bits(1, 3);
    at = 4;
    p = perm & 3;
    o1 = (p == 0) ? 1 : 0;
    o2 = (p == 2) ? 1 : 2;

    // close rule, checked against the open flag
    need = (kind == 0 || tri_items == 1) ? 1 : 3;
    if (blk_tris == 0) begin
      want_open = 1'b1;
    end else begin
      int u [4];
      bit big;
      u = foot;
      if (!is_empty(box)) begin
        if (!foot_valid) begin
          u[0] = box[7:0]; u[1] = box[15:8]; u[2] = box[23:16]; u[3] = box[31:24];
        end else begin
          u[0] = (u[0] < box[7:0]) ? u[0] : int'(box[7:0]);
          u[1] = (u[1] < box[15:8]) ? u[1] : int'(box[15:8]);
          u[2] = (u[2] > box[23:16]) ? u[2] : int'(box[23:16]);
          u[3] = (u[3] > box[31:24]) ? u[3] : int'(box[31:24]);
        end
      end
      big = foot_valid || !is_empty(box) ? ((u[2] - u[0] + 1) * (u[3] - u[1] + 1) > 32) : 1'b0;
      want_open = blk_tris == 64 || blk_next + need > 128 || big || big_box || blk_large;
    end
    if (want_open != tri_open) begin
      $display("ERROR %0d: block open %0b, close rule says %0b (tris %0d verts %0d)", cycle, tri_open, want_open,
               blk_tris, blk_next);
      errors++;
    end
    if (tri_open) begin
      blk_vtx_start();
      if (tri_items == 3) open_restart++;
      else if (perm & 4) open_swapped++;
      else open_plain++;
    end

    if (kind == 0) begin
      int n = decode_ref(at, 1'b0);
      if (tri_open) begin
        $display("ERROR %0d: block opens with a strip step", cycle);
        errors++;
      end
      idx[p] = n;
      idx[o1] = (perm & 4) ? edge_b : edge_a;
      idx[o2] = (perm & 4) ? edge_a : edge_b;
      edge_a = edge_b;
      edge_b = n;
    end else begin
      for (int j = 0; j < 3; j++) idx[j] = decode_ref(at, tri_open);
      edge_a = (perm & 4) ? idx[o1] : idx[o2];
      edge_b = idx[p];
      if (tri_items == 3) restarts_coded++;
    end
    if (at != tri_bits.size()) begin
      $display("ERROR %0d: code length %0d, decoded %0d", cycle, tri_bits.size(), at);
      errors++;
    end
    for (int j = 0; j < 3; j++) rec[j] = (idx[j] < blk_vtx.size()) ? blk_vtx[idx[j]] : 'x;
    foreach (expect_q[i]) begin
      if (found < 0 && expect_q[i].rec[0] === rec[0] && expect_q[i].rec[1] === rec[1] && expect_q[i].rec[2] === rec[2])
        found = i;
    end
    if (found < 0) begin
      $display("ERROR %0d: decoded triangle %0h %0h %0h not expected", cycle, rec[0][127:96], rec[1][127:96],
               rec[2][127:96]);
      errors++;
    end else begin
      if (expect_q[found].box !== box || expect_q[found].is_large !== big_box) begin
        $display("ERROR %0d: box %h big_box %0b, expected %h %0b", cycle, box, big_box, expect_q[found].box,
                 expect_q[found].is_large);
        errors++;
      end
      expect_q.delete(found);
    end
    if (big_box != close) begin
      $display("ERROR %0d: close flag %0b on a triangle with big_box %0b", cycle, close, big_box);
      errors++;
    end

    blk_tris++;
    blk_large = blk_large | big_box;
    if (!is_empty(box)) begin
      if (!foot_valid) begin
        foot[0] = box[7:0]; foot[1] = box[15:8]; foot[2] = box[23:16]; foot[3] = box[31:24];
      end else begin
        foot[0] = (foot[0] < box[7:0]) ? foot[0] : int'(box[7:0]);
        foot[1] = (foot[1] < box[15:8]) ? foot[1] : int'(box[15:8]);
        foot[2] = (foot[2] > box[23:16]) ? foot[2] : int'(box[23:16]);
        foot[3] = (foot[3] > box[31:24]) ? foot[3] : int'(box[31:24]);
      end
      foot_valid = 1'b1;
    end
    if (close) blk_tris = 0;
    if (blk_next != blk_vtx.size()) begin
      $display("ERROR %0d: %0d records for %0d new vertices", cycle, blk_vtx.size(), blk_next);
      errors++;
    end
    tris_done++;
    end_cycle.push_back(cycle);
  endfunction

  // records of the opening item were queued before the block state was reset
  logic [127:0] open_recs [$];

  function automatic void blk_vtx_start();
    blk_vtx.delete();
    foreach (open_recs[i]) blk_vtx.push_back(open_recs[i]);
    for (int i = 0; i < 32; i++) blk_fifo[i] = -1;
    blk_next = 0;
    blk_tris = 0;
    blk_large = 1'b0;
    foot_valid = 1'b0;
    blocks_seen++;
  endfunction

  always @(negedge clk) begin
    asm_ready = ($urandom % 100) >= asm_gap;
    if (!rst && asm_valid && asm_ready) begin
      if (tri_bits.size() == 0) begin
        tri_open = asm_open;
        tri_items = 0;
        open_recs.delete();
      end
      tri_items++;
      for (int i = 0; i < int'(asm_code_len); i++) tri_bits.push_back(asm_code[i]);
      if (asm_vtx_count > 0) open_recs.push_back(asm_vtx0);
      if (asm_vtx_count > 1) open_recs.push_back(asm_vtx1);
      if (asm_vtx_count > 2) open_recs.push_back(asm_vtx2);
      if (!tri_open) begin
        foreach (open_recs[i]) blk_vtx.push_back(open_recs[i]);
        open_recs.delete();
      end
      if (asm_tri_end) begin
        end_triangle(asm_tri_box, asm_tri_large, asm_close);
        tri_bits.delete();
        open_recs.delete();
      end else if (asm_close && asm_code_len == 0) begin
        closes_seen++;
        blk_tris = 0;
        tri_bits.delete();
      end
    end
  end

  int vertex_holds = 0;
  int strip_holds = 0;
  int bank_blocks = 0;

  always @(posedge clk) begin
    if (ev_restart) restarts_seen++;
    if (u_intake.vq_valid[0] && u_intake.v_conflict) vertex_holds++;
    if (strip_hold) strip_holds++;
    if (rd_block_valid) bank_blocks++;
  end

  // frame sequence
  task automatic reset_streams();
    ops.delete();
    for (int i = 0; i < 256; i++) begin
      last_write[i] = -1;
      readers[i].delete();
    end
    vptr = 0;
    tptr = 0;
  endtask

  task automatic start_list();
    while (vptr < ops.size() && ops[vptr].is_tri) vptr++;
    while (tptr < ops.size() && !ops[tptr].is_tri) tptr++;
  endtask

  task automatic run_frame(string name, int max_cycles);
    int t0;
    int idle_run;
    int closes0;
    int tris0;
    int restarts0;
    int seen0;
    closes0 = closes_seen;
    tris0 = tris_done;
    restarts0 = restarts_coded;
    seen0 = restarts_seen;
    end_cycle.delete();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_run = 1'b1;
    start_list();
    t0 = cycle;
    while ((vptr < ops.size() || tptr < ops.size()) && cycle - t0 < max_cycles) @(negedge clk);
    frame_run = 1'b0;
    frame_drain = 1'b1;
    idle_run = 0;
    while (idle_run < 8 && cycle - t0 < max_cycles) begin
      @(negedge clk);
      idle_run = (intake_idle && builder_idle && coder_idle) ? idle_run + 1 : 0;
    end
    frame_close = 1'b1;
    @(negedge clk);
    frame_close = 1'b0;
    while (closes_seen == closes0 && cycle - t0 < max_cycles) @(negedge clk);
    frame_drain = 1'b0;
    repeat (4) @(negedge clk);
    if (cycle - t0 >= max_cycles) begin
      $display("ERROR %s: timeout", name);
      errors++;
    end
    if (expect_q.size() != 0) begin
      $display("ERROR %s: %0d triangles not coded", name, expect_q.size());
      errors++;
      expect_q.delete();
    end
    if (restarts_coded - restarts0 != restarts_seen - seen0) begin
      $display("ERROR %s: %0d restarts coded, %0d emitted", name, restarts_coded - restarts0, restarts_seen - seen0);
      errors++;
    end
    $display("%s: %0d triangles, %0d restarts, %0d cycles, held vertex cycles %0d, held triangle cycles %0d, bank reservations %0d, errors so far %0d",
             name, tris_done - tris0, restarts_seen - seen0, cycle - t0, vertex_holds, strip_holds, bank_blocks, errors);
    vertex_holds = 0;
    strip_holds = 0;
    bank_blocks = 0;
  endtask

  // abort part-way through a frame, after which nothing of it may show
  task automatic run_abort(string name, int abort_after);
    int t0;
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_run = 1'b1;
    start_list();
    t0 = cycle;
    while (cycle - t0 < abort_after) @(negedge clk);
    frame_abort = 1'b1;
    frame_run = 1'b0;
    @(negedge clk);
    frame_abort = 1'b0;
    tptr = ops.size();
    while (vtx_valid) @(negedge clk);
    vptr = ops.size();
    repeat (20) @(negedge clk);
    if (asm_valid || !(intake_idle && builder_idle && coder_idle)) begin
      $display("ERROR %s: front end not empty after abort", name);
      errors++;
    end
    $display("%s: aborted at cycle %0d after %0d cycles with %0d triangles outstanding", name, t0 + abort_after, abort_after, expect_q.size());
    expect_q.delete();
    tri_bits.delete();
    blk_tris = 0;
  endtask

  // idle drain empties the window while the frame runs
  task automatic run_idle(string name, int idle);
    int t0;
    int tris0;
    tris0 = tris_done;
    cfg_drain_idle = 16'(idle);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_run = 1'b1;
    start_list();
    t0 = cycle;
    while (tptr < ops.size()) @(negedge clk);
    repeat (idle + 40) @(negedge clk);
    if (tris_done - tris0 != 5) begin
      $display("ERROR %s: %0d of 5 triangles coded before the flush", name, tris_done - tris0);
      errors++;
    end
    $display("%s: %0d triangles coded %0d cycles after the last transfer", name, tris_done - tris0,
             end_cycle[end_cycle.size() - 1] - ops[ops.size() - 1].done);
    frame_run = 1'b0;
    frame_drain = 1'b1;
    repeat (16) @(negedge clk);
    frame_close = 1'b1;
    @(negedge clk);
    frame_close = 1'b0;
    repeat (8) @(negedge clk);
    frame_drain = 1'b0;
    cfg_drain_idle = 16'd64;
  endtask

  function automatic real rate(int from, int to);
    return real'(end_cycle[to] - end_cycle[from]) / real'(to - from);
  endfunction

  function automatic int worst_gap(int from, int to);
    int g = 0;
    for (int i = from + 1; i <= to; i++) g = (end_cycle[i] - end_cycle[i-1] > g) ? end_cycle[i] - end_cycle[i-1] : g;
    return g;
  endfunction

  function automatic void set_box(int k, logic [31:0] box);
    int n = 0;
    foreach (ops[i]) begin
      if (ops[i].is_tri) begin
        if (n == k) ops[i].box = box;
        n++;
      end
    end
  endfunction

  function automatic logic [31:0] box_at(int x, int y, int w, int h);
    return {8'(y + h - 1), 8'(x + w - 1), 8'(y), 8'(x)};
  endfunction

  // strip of n triangles from slot base, vertices streamed alongside
  function automatic void add_strip(int base, int n, bit alternate, logic [31:0] box);
    for (int i = 0; i < 2; i++) add_vtx((base + i) % 256);
    for (int i = 0; i < n; i++) begin
      add_vtx((base + i + 2) % 256);
      if (alternate && (i % 2 == 1)) add_tri((base + i + 1) % 256, (base + i) % 256, (base + i + 2) % 256, box);
      else add_tri((base + i) % 256, (base + i + 1) % 256, (base + i + 2) % 256, box);
    end
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) write_of[i] = 0;
    reset_streams();
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // long strip at one triangle a clock, blocks close at 64 triangles
    reset_streams();
    add_strip(0, 400, 1'b0, box_at(0, 0, 1, 1));
    run_frame("long strip", 4000);
    $display("FIGURE strip_rate %0.3f clocks a triangle (triangles 20 to 380), worst gap %0d", rate(20, 380),
             worst_gap(20, 380));
    if (rate(20, 380) > 1.0) begin
      $display("ERROR long strip below one triangle a clock");
      errors++;
    end

    // alternating strip, block boundaries land on both perm orders
    reset_streams();
    add_strip(100, 200, 1'b1, box_at(3, 3, 2, 2));
    run_frame("alternating strip", 4000);
    reset_streams();
    add_vtx(90);
    add_vtx(91);
    add_vtx(92);
    add_tri(90, 91, 92, box_at(3, 3, 2, 2));
    add_strip(100, 200, 1'b1, box_at(3, 3, 2, 2));
    run_frame("alternating strip, shifted", 4000);

    // every write and every read in bank 0
    reset_streams();
    for (int i = 0; i < 2; i++) add_vtx(2 * i);
    for (int i = 0; i < 300; i++) begin
      add_vtx((2 * i + 4) % 256);
      add_tri((2 * i) % 256, (2 * i + 2) % 256, (2 * i + 4) % 256, box_at(0, 0, 1, 1));
    end
    run_frame("one bank", 4000);
    $display("FIGURE one_bank_rate %0.3f clocks a triangle, worst gap %0d", rate(20, 280), worst_gap(20, 280));

    // restarts only, three new vertices a triangle
    reset_streams();
    for (int i = 0; i < 120; i++) begin
      add_vtx((3 * i) % 256);
      add_vtx((3 * i + 1) % 256);
      add_vtx((3 * i + 2) % 256);
      add_tri((3 * i) % 256, (3 * i + 1) % 256, (3 * i + 2) % 256, box_at(i % 30, 0, 1, 1));
    end
    run_frame("restarts", 4000);
    $display("FIGURE restart_rate %0.3f clocks a triangle, worst gap %0d", rate(10, 110), worst_gap(10, 110));

    // slot 11 rewritten after (10, 11, 12) leaves the edge (11, 12), so (11, 12, 13) must restart
    reset_streams();
    add_vtx(10);
    add_vtx(11);
    add_vtx(12);
    add_vtx(13);
    add_tri(10, 11, 12, box_at(0, 0, 1, 1));
    add_vtx(11);
    add_tri(11, 12, 13, box_at(0, 0, 1, 1));
    run_frame("edge slot rewritten", 400);
    if (restarts_seen < 2) begin
      $display("ERROR rewritten edge slot did not restart");
      errors++;
    end

    // block closes on the footprint along a row, on the vertex count, and around large triangles
    reset_streams();
    add_strip(0, 100, 1'b1, '0);
    for (int i = 0; i < 100; i++) set_box(i, box_at(i % 32, i / 32, 1, 1));
    run_frame("footprint row", 2000);
    reset_streams();
    for (int i = 0; i < 90; i++) begin
      add_vtx((3 * i) % 256);
      add_vtx((3 * i + 1) % 256);
      add_vtx((3 * i + 2) % 256);
      add_tri((3 * i) % 256, (3 * i + 1) % 256, (3 * i + 2) % 256, '0);
    end
    run_frame("vertex count", 2000);
    reset_streams();
    add_strip(40, 60, 1'b0, box_at(1, 1, 2, 2));
    set_box(10, box_at(0, 0, 8, 4));
    set_box(11, box_at(0, 0, 9, 4));
    set_box(30, box_at(4, 4, 200, 200));
    set_box(31, box_at(1, 1, 1, 1));
    run_frame("large triangles", 2000);

    // slot reuse, where an older triangle still needs the slot and a younger one needs the new record
    reset_streams();
    for (int i = 20; i < 30; i++) add_vtx(i);
    add_tri(20, 21, 22, box_at(0, 0, 1, 1));
    add_vtx(20);
    add_tri(20, 23, 24, box_at(0, 0, 1, 1));
    add_tri(21, 22, 25, box_at(0, 0, 1, 1));
    add_vtx(21);
    add_vtx(22);
    add_tri(21, 22, 26, box_at(0, 0, 1, 1));
    add_tri(20, 21, 22, box_at(0, 0, 1, 1));
    run_frame("slot reuse", 1000);

    // abort during a strip, then a clean frame over the same slots
    reset_streams();
    add_strip(0, 300, 1'b0, box_at(0, 0, 1, 1));
    run_abort("abort", 150);
    reset_streams();
    add_strip(0, 100, 1'b1, box_at(0, 0, 1, 1));
    run_frame("after abort", 2000);

    // idle drain
    reset_streams();
    add_strip(60, 5, 1'b0, box_at(0, 0, 1, 1));
    end_cycle.delete();
    run_idle("idle drain", 30);

    // random traffic over a small slot pool with stalls on every port
    vtx_gap = 20;
    tri_gap = 20;
    asm_gap = 25;
    void'($value$plusargs("vtx_gap=%d", vtx_gap));
    void'($value$plusargs("tri_gap=%d", tri_gap));
    void'($value$plusargs("asm_gap=%d", asm_gap));
    reset_streams();
    for (int i = 0; i < 24; i++) add_vtx(i);
    for (int i = 0; i < 1500; i++) begin
      int a = $urandom % 24;
      int r = $urandom % 10;
      if (r < 3) add_vtx($urandom % 24);
      add_tri(a, (a + 1 + $urandom % 2) % 24, (a + 2 + $urandom % 3) % 24,
              ($urandom % 8 == 0) ? box_at($urandom % 40, $urandom % 40, 1 + $urandom % 10, 1 + $urandom % 10)
                                  : box_at($urandom % 8, $urandom % 8, 1 + $urandom % 2, 1 + $urandom % 2));
    end
    cfg_tiles_x = 6'd20;
    cfg_tiles_y = 6'd12;
    run_frame("random", 40000);
    vtx_gap = 0;
    tri_gap = 0;
    asm_gap = 0;
    cfg_tiles_x = 6'd32;
    cfg_tiles_y = 6'd32;

    $display("block openings: strip step (e0, e1) %0d, strip step (e1, e0) %0d, restart %0d", open_plain,
             open_swapped, open_restart);
    if (open_plain == 0 || open_swapped == 0 || open_restart == 0) begin
      $display("ERROR a block boundary variant was not reached");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule

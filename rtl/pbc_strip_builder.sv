module pbc_strip_builder
  import pbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              frame_start,
  input  logic              frame_abort,
  input  logic              frame_drain,
  input  logic [15:0]       cfg_drain_idle,
  input  logic              strip_valid,
  output logic              strip_ready,
  input  logic [SLOT_W-1:0] strip_slot0,
  input  logic [SLOT_W-1:0] strip_slot1,
  input  logic [SLOT_W-1:0] strip_slot2,
  input  logic [BOX_W-1:0]  strip_box,
  input  logic              strip_empty,
  input  logic              strip_large,
  input  logic              strip_hold,
  input  logic [SLOT_W-1:0] hold_slot,
  output logic              hold_match,
  input  logic              win_wr_valid,
  input  logic [SLOT_W-1:0] win_wr_slot,
  output logic              emit_valid,
  input  logic              emit_take,
  output logic              emit_step,
  output logic [2:0]        emit_perm,
  output logic [SLOT_W-1:0] emit_slot0,
  output logic [SLOT_W-1:0] emit_slot1,
  output logic [SLOT_W-1:0] emit_slot2,
  output logic [BOX_W-1:0]  emit_box,
  output logic              emit_empty,
  output logic              emit_large,
  output logic              ev_restart,
  output logic              builder_idle
);

  localparam int W = STRIP_WINDOW;
  localparam int DEPTH = $clog2(W);
  localparam int SIZE = 1 << DEPTH;
  localparam int P = W + 2;
  localparam int PTR_W = $clog2(P);

  typedef struct packed {
    logic [SLOT_W-1:0] sum;
    logic [2:0]        perm;
    logic [PTR_W-1:0]  ptr;
  } pick_t;

  // entries in arrival order, oldest at index 0
  // box and flags stay at a fixed payload position, so the select tree carries only a pointer
  logic [W-1:0]      ent_valid;
  logic [SLOT_W-1:0] ent_slot0 [W];
  logic [SLOT_W-1:0] ent_slot1 [W];
  logic [SLOT_W-1:0] ent_slot2 [W];
  logic [SLOT_W-1:0] ent_sum [W];
  logic [W-1:0]      ent_distinct;
  logic [W-1:0]      ent_edge_ok;
  logic [PTR_W-1:0]  ent_ptr [W];

  // payload positions
  logic [P-1:0]      pay_free;
  logic [BOX_W-1:0]  pay_box [P];
  logic [P-1:0]      pay_empty;
  logic [P-1:0]      pay_large;
  logic [PTR_W-1:0]  alloc;
  logic              alloc_ok;

  // trailing edge
  logic              edge_valid;
  logic [SLOT_W-1:0] edge0;
  logic [SLOT_W-1:0] edge1;
  logic [SLOT_W-1:0] edge_sum;
  logic              edge_live;
  logic              edge_hit;

  logic [W-1:0]      match;
  logic [2:0]        step_perm [W];
  logic [W-1:0]      older_match;
  logic              any_match;
  pick_t             leaf [SIZE];
  pick_t             picked;
  logic [SLOT_W-1:0] next_slot;

  // select stage, slots unarranged
  logic              sel_valid;
  logic              sel_step;
  logic [2:0]        sel_perm;
  logic [SLOT_W-1:0] sel_a;
  logic [SLOT_W-1:0] sel_b;
  logic [SLOT_W-1:0] sel_c;
  logic [PTR_W-1:0]  sel_ptr;
  logic              sel_move;
  logic [2:0][SLOT_W-1:0] sel_slot;

  // output queue, head at 0
  logic [1:0]        out_valid;
  logic              out_step [2];
  logic [2:0]        out_perm [2];
  logic [2:0][SLOT_W-1:0] out_slot [2];
  logic [BOX_W-1:0]  out_box [2];
  logic              out_empty [2];
  logic              out_large [2];
  logic [1:0]        out_place;

  logic              drain_idle;
  logic [15:0]       idle_count;
  logic              emit;
  logic              take_new;
  logic [W-1:0]      shift;
  logic [W-1:0]      new_at;
  logic [W-1:0]      ent_en;

  logic              new_distinct;
  logic              new_edge_ok;
  logic [SLOT_W-1:0] new_sum;
  logic [W-1:0]      hold_hits;
  logic              hold_sel;
  logic [1:0]        hold_out;

  // a window write to an edge slot kills the edge in this cycle
  assign edge_hit = win_wr_valid & ((win_wr_slot == edge0) | (win_wr_slot == edge1));
  assign edge_live = edge_valid & ~edge_hit;

  // edge match, six comparators an entry
  for (genvar i = 0; i < W; i++) begin : g_match
    logic [2:0] eq0;
    logic [2:0] eq1;

    assign eq0[0] = ent_slot0[i] == edge0;
    assign eq0[1] = ent_slot1[i] == edge0;
    assign eq0[2] = ent_slot2[i] == edge0;
    assign eq1[0] = ent_slot0[i] == edge1;
    assign eq1[1] = ent_slot1[i] == edge1;
    assign eq1[2] = ent_slot2[i] == edge1;

    assign match[i] = ent_valid[i] & ent_distinct[i] & (|eq0) & (|eq1);

    // new vertex position and edge order
    always_comb begin
      if (~eq0[0] & ~eq1[0]) begin
        step_perm[i] = {eq1[1], 2'd0};
      end else if (~eq0[1] & ~eq1[1]) begin
        step_perm[i] = {eq1[0], 2'd1};
      end else begin
        step_perm[i] = {eq1[0], 2'd2};
      end
    end
  end

  // oldest match first, as a tree of two-way selects
  for (genvar k = 0; k < SIZE; k++) begin : g_leaf
    if (k < W) begin : g_used
      assign leaf[k] = {ent_sum[k], step_perm[k], ent_ptr[k]};
    end else begin : g_pad
      assign leaf[k] = '0;
    end
  end

  for (genvar lv = 0; lv <= DEPTH; lv++) begin : g_tree
    localparam int NODES = SIZE >> lv;
    logic [NODES-1:0] hit;
    pick_t            node [NODES];

    if (lv == 0) begin : g_base
      for (genvar k = 0; k < NODES; k++) begin : g_node
        if (k < W) begin : g_used
          assign hit[k] = match[k];
        end else begin : g_pad
          assign hit[k] = 1'b0;
        end
        assign node[k] = leaf[k];
      end
    end else begin : g_up
      for (genvar k = 0; k < NODES; k++) begin : g_node
        assign hit[k] = g_tree[lv-1].hit[2*k] | g_tree[lv-1].hit[2*k+1];
        assign node[k] = g_tree[lv-1].hit[2*k] ? g_tree[lv-1].node[2*k] : g_tree[lv-1].node[2*k+1];
      end
    end
  end

  // the edge state gates the result late, off the tree
  assign any_match = g_tree[DEPTH].hit[0] & edge_live;
  assign picked = g_tree[DEPTH].node[0];

  // the three slots of a strip step sum to e0 ^ e1 ^ n
  assign next_slot = picked.sum ^ edge_sum;

  // entries at and above the emitted one move down
  for (genvar i = 0; i < W; i++) begin : g_older
    assign older_match[i] = |match[i:0];
  end

  // emit conditions
  // the select stage moves on whenever the queue has room, which the emit decision relies on
  assign sel_move = sel_valid & ~out_valid[1];
  assign emit = ent_valid[0] & (~sel_valid | sel_move) & ~frame_abort
              & (ent_valid[W-1] | frame_drain | drain_idle | strip_hold);
  assign strip_ready = ~frame_abort & alloc_ok & (~ent_valid[W-1] | emit);
  assign take_new = strip_valid & strip_ready;

  for (genvar i = 0; i < W; i++) begin : g_place
    if (i == 0) begin : g_first
      assign new_at[i] = take_new & (emit ? (ent_valid[0] & ~ent_valid[1]) : ~ent_valid[0]);
    end else if (i == W - 1) begin : g_last
      assign new_at[i] = take_new & (emit ? ent_valid[i] : (~ent_valid[i] & ent_valid[i-1]));
    end else begin : g_mid
      assign new_at[i] = take_new & (emit ? (ent_valid[i] & ~ent_valid[i+1]) : (~ent_valid[i] & ent_valid[i-1]));
    end
    assign shift[i] = emit & (~any_match | older_match[i]);
    assign ent_en[i] = new_at[i] | shift[i] | rst;
  end

  // new entry fields
  assign new_sum = strip_slot0 ^ strip_slot1 ^ strip_slot2;
  assign new_edge_ok = strip_slot1 != strip_slot2;
  assign new_distinct = (strip_slot0 != strip_slot1) & (strip_slot0 != strip_slot2) & new_edge_ok;

  // entry valid bits
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      ent_valid <= '0;
    end else begin
      for (int i = 0; i < W - 1; i++) begin
        ent_valid[i] <= new_at[i] | (shift[i] ? ent_valid[i+1] : ent_valid[i]);
      end
      ent_valid[W-1] <= new_at[W-1] | (~shift[W-1] & ent_valid[W-1]);
    end
  end

  // entry slots, one clock gate an entry
  for (genvar i = 0; i < W; i++) begin : g_entry
    logic              gclk;
    logic [SLOT_W-1:0] slot0;
    logic [SLOT_W-1:0] slot1;
    logic [SLOT_W-1:0] slot2;
    logic [SLOT_W-1:0] sum;
    logic              distinct;
    logic              edge_ok;
    logic [PTR_W-1:0]  ptr;

    pbc_clock_gate u_gate (
      .clk     (clk),
      .en      (ent_en[i]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    if (i == W - 1) begin : g_top
      always_ff @(posedge gclk) begin
        slot0 <= strip_slot0;
        slot1 <= strip_slot1;
        slot2 <= strip_slot2;
        sum <= new_sum;
        distinct <= new_distinct;
        edge_ok <= new_edge_ok;
        ptr <= alloc;
      end
    end else begin : g_low
      always_ff @(posedge gclk) begin
        if (new_at[i]) begin
          slot0 <= strip_slot0;
          slot1 <= strip_slot1;
          slot2 <= strip_slot2;
          sum <= new_sum;
          distinct <= new_distinct;
          edge_ok <= new_edge_ok;
          ptr <= alloc;
        end else begin
          slot0 <= ent_slot0[i+1];
          slot1 <= ent_slot1[i+1];
          slot2 <= ent_slot2[i+1];
          sum <= ent_sum[i+1];
          distinct <= ent_distinct[i+1];
          edge_ok <= ent_edge_ok[i+1];
          ptr <= ent_ptr[i+1];
        end
      end
    end

    assign ent_slot0[i] = slot0;
    assign ent_slot1[i] = slot1;
    assign ent_slot2[i] = slot2;
    assign ent_sum[i] = sum;
    assign ent_distinct[i] = distinct;
    assign ent_edge_ok[i] = edge_ok;
    assign ent_ptr[i] = ptr;
  end

  // lowest free payload position first
  // W + 2 positions cover a full window, the select stage and one position in release
  always_comb begin
    alloc = '0;
    for (int k = P - 1; k >= 0; k--) begin
      if (pay_free[k]) begin
        alloc = PTR_W'(k);
      end
    end
  end

  assign alloc_ok = |pay_free;

  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      pay_free <= '1;
    end else begin
      for (int k = 0; k < P; k++) begin
        if (take_new & (alloc == PTR_W'(k))) begin
          pay_free[k] <= 1'b0;
        end else if (sel_move & (sel_ptr == PTR_W'(k))) begin
          pay_free[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < P; k++) begin : g_payload
    logic             gclk;
    logic [BOX_W-1:0] box;
    logic             empty;
    logic             wide;

    pbc_clock_gate u_gate (
      .clk     (clk),
      .en      ((take_new & (alloc == PTR_W'(k))) | rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      box <= strip_box;
      empty <= strip_empty;
      wide <= strip_large;
    end

    assign pay_box[k] = box;
    assign pay_empty[k] = empty;
    assign pay_large[k] = wide;
  end

  // edge register
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      edge_valid <= 1'b0;
    end else if (emit) begin
      edge_valid <= any_match | ent_edge_ok[0];
    end else begin
      edge_valid <= edge_live;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (any_match) begin
        edge0 <= edge1;
        edge1 <= next_slot;
        edge_sum <= picked.sum ^ edge0;
      end else begin
        edge0 <= ent_slot1[0];
        edge1 <= ent_slot2[0];
        edge_sum <= ent_slot1[0] ^ ent_slot2[0];
      end
    end
  end

  // select stage
  // a restart keeps its slots in order, which perm 010 reproduces in the arrangement below
  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      sel_valid <= 1'b0;
    end else if (emit) begin
      sel_valid <= 1'b1;
    end else if (sel_move) begin
      sel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      sel_step <= any_match;
      if (any_match) begin
        sel_perm <= picked.perm;
        sel_a <= edge0;
        sel_b <= edge1;
        sel_c <= next_slot;
        sel_ptr <= picked.ptr;
      end else begin
        sel_perm <= 3'b010;
        sel_a <= ent_slot0[0];
        sel_b <= ent_slot1[0];
        sel_c <= ent_slot2[0];
        sel_ptr <= ent_ptr[0];
      end
    end
  end

  always_comb begin
    case (sel_perm[1:0])
      2'd0: begin
        sel_slot[0] = sel_c;
        sel_slot[1] = sel_perm[2] ? sel_b : sel_a;
        sel_slot[2] = sel_perm[2] ? sel_a : sel_b;
      end
      2'd1: begin
        sel_slot[0] = sel_perm[2] ? sel_b : sel_a;
        sel_slot[1] = sel_c;
        sel_slot[2] = sel_perm[2] ? sel_a : sel_b;
      end
      default: begin
        sel_slot[0] = sel_perm[2] ? sel_b : sel_a;
        sel_slot[1] = sel_perm[2] ? sel_a : sel_b;
        sel_slot[2] = sel_c;
      end
    endcase
  end

  // output queue to the coder
  // its registered fill keeps the coder's stall out of the emit decision
  assign out_place[0] = sel_move & (emit_take ? ~out_valid[1] : ~out_valid[0]);
  assign out_place[1] = sel_move & ~emit_take & out_valid[0];

  always_ff @(posedge clk) begin
    if (rst | frame_start | frame_abort) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= out_place[0] | (emit_take ? out_valid[1] : out_valid[0]);
      out_valid[1] <= out_place[1] | (~emit_take & out_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (out_place[q]) begin
        out_step[q] <= sel_step;
        out_perm[q] <= sel_perm;
        out_slot[q] <= sel_slot;
        out_box[q] <= pay_box[sel_ptr];
        out_empty[q] <= pay_empty[sel_ptr];
        out_large[q] <= pay_large[sel_ptr];
      end else if ((q == 0) & emit_take) begin
        out_step[q] <= out_step[1];
        out_perm[q] <= out_perm[1];
        out_slot[q] <= out_slot[1];
        out_box[q] <= out_box[1];
        out_empty[q] <= out_empty[1];
        out_large[q] <= out_large[1];
      end
    end
  end

  assign emit_valid = out_valid[0];
  assign emit_step = out_step[0];
  assign emit_perm = out_perm[0];
  assign emit_slot0 = out_slot[0][0];
  assign emit_slot1 = out_slot[0][1];
  assign emit_slot2 = out_slot[0][2];
  assign emit_box = out_box[0];
  assign emit_empty = out_empty[0];
  assign emit_large = out_large[0];

  // idle drain
  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      idle_count <= '0;
      drain_idle <= 1'b0;
    end else begin
      if (take_new) begin
        idle_count <= '0;
      end else if (idle_count != 16'hffff) begin
        idle_count <= idle_count + 16'd1;
      end
      drain_idle <= ~take_new & (idle_count >= cfg_drain_idle);
    end
  end

  // slot-reuse query over entries, the select stage and the output queue
  for (genvar i = 0; i < W; i++) begin : g_hold
    assign hold_hits[i] = ent_valid[i] & ((ent_slot0[i] == hold_slot) | (ent_slot1[i] == hold_slot) | (ent_slot2[i] == hold_slot));
  end

  assign hold_sel = sel_valid & ((sel_a == hold_slot) | (sel_b == hold_slot) | (sel_c == hold_slot));

  for (genvar q = 0; q < 2; q++) begin : g_hold_out
    assign hold_out[q] = out_valid[q] & ((out_slot[q][0] == hold_slot) | (out_slot[q][1] == hold_slot) | (out_slot[q][2] == hold_slot));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_match <= 1'b0;
      ev_restart <= 1'b0;
      builder_idle <= 1'b1;
    end else begin
      hold_match <= (|hold_hits) | hold_sel | (|hold_out);
      ev_restart <= emit & ~any_match;
      builder_idle <= ~ent_valid[0] & ~sel_valid & ~(|out_valid);
    end
  end

endmodule

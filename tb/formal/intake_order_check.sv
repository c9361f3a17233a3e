module intake_order_check
  import pbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_run,
  input  logic              frame_abort,
  input  logic [5:0]        cfg_tiles_x,
  input  logic [5:0]        cfg_tiles_y,
  input  logic              vtx_valid,
  input  logic [SLOT_W-1:0] vtx_slot,
  input  logic [REC_W-1:0]  vtx_record,
  input  logic              tri_valid,
  input  logic [SLOT_W-1:0] tri_slot0,
  input  logic [SLOT_W-1:0] tri_slot1,
  input  logic [SLOT_W-1:0] tri_slot2,
  input  logic [BOX_W-1:0]  tri_bbox,
  input  logic              wb_ready,
  input  logic              strip_ready,
  input  logic              hold_match_builder,
  input  logic              hold_match_coder
);

  localparam int VN = 6;
  localparam int TN = 7;

  logic              vtx_ready;
  logic              tri_ready;
  logic              wb_valid;
  logic [SLOT_W-1:0] wb_slot;
  logic [REC_W-1:0]  wb_record;
  logic              strip_valid;
  logic [SLOT_W-1:0] strip_slot0;
  logic [SLOT_W-1:0] strip_slot1;
  logic [SLOT_W-1:0] strip_slot2;
  logic [BOX_W-1:0]  strip_box;
  logic              strip_empty;
  logic              strip_large;
  logic              strip_hold;
  logic [SLOT_W-1:0] hold_slot;
  logic              ev_triangle;
  logic              ev_vertex;
  logic              intake_idle;

  pbc_intake dut (.*);

  // reference queues in transfer order, written from the ports alone
  // a triangle's ahead counts the vertices transferred in earlier cycles that have not left the intake
  logic              reset_seen;
  logic [VN-1:0]     ref_v_valid;
  logic [SLOT_W-1:0] ref_v_slot [VN];
  logic [TN-1:0]     ref_t_valid;
  logic [2:0][SLOT_W-1:0] ref_t_slot [TN];
  logic [3:0]        ref_t_ahead [TN];
  logic              port_t;
  logic [2:0][SLOT_W-1:0] port_t_slot;
  logic              port_v_late;
  logic              v_push;
  logic              v_pop;
  logic              t_push;
  logic              t_pop;
  logic [3:0]        v_count;
  logic [3:0]        t_count;
  logic [3:0]        push_ahead;

  assign v_push = vtx_valid & vtx_ready;
  assign v_pop = wb_valid;
  assign t_push = port_t & ~frame_abort;
  assign t_pop = strip_valid & strip_ready;

  always_comb begin
    v_count = '0;
    t_count = '0;
    for (int i = 0; i < VN; i++) v_count = v_count + {3'd0, ref_v_valid[i]};
    for (int i = 0; i < TN; i++) t_count = t_count + {3'd0, ref_t_valid[i]};
  end

  // a vertex transferred in the same cycle as the triangle counts after it
  assign push_ahead = v_count - {3'd0, port_v_late};

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    port_t <= tri_valid & tri_ready & ~frame_abort & ~rst;
    port_t_slot <= {tri_slot2, tri_slot1, tri_slot0};
    port_v_late <= v_push & ~rst;
  end

  // vertex queue
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_v_valid <= '0;
    end else begin
      for (int i = 0; i < VN; i++) begin
        logic [3:0] fill;
        fill = v_count - {3'd0, v_pop};
        if (v_pop & (i < VN - 1)) begin
          ref_v_valid[i] <= ref_v_valid[i + 1];
          ref_v_slot[i] <= ref_v_slot[i + 1];
        end
        if (v_pop & (i == VN - 1)) begin
          ref_v_valid[i] <= 1'b0;
        end
        if (v_push & (fill == 4'(i))) begin
          ref_v_valid[i] <= 1'b1;
          ref_v_slot[i] <= vtx_slot;
        end
      end
    end
  end

  // triangle queue
  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      ref_t_valid <= '0;
    end else begin
      for (int i = 0; i < TN; i++) begin
        logic [3:0] fill;
        fill = t_count - {3'd0, t_pop};
        if (t_pop & (i < TN - 1)) begin
          ref_t_valid[i] <= ref_t_valid[i + 1];
          ref_t_slot[i] <= ref_t_slot[i + 1];
          ref_t_ahead[i] <= ((ref_t_ahead[i + 1] != 4'd0) & v_pop) ? ref_t_ahead[i + 1] - 4'd1 : ref_t_ahead[i + 1];
        end else if (v_pop & (ref_t_ahead[i] != 4'd0)) begin
          ref_t_ahead[i] <= ref_t_ahead[i] - 4'd1;
        end
        if (t_pop & (i == TN - 1)) begin
          ref_t_valid[i] <= 1'b0;
        end
        if (t_push & (fill == 4'(i))) begin
          ref_t_valid[i] <= 1'b1;
          ref_t_slot[i] <= port_t_slot;
          ref_t_ahead[i] <= ((push_ahead != 4'd0) & v_pop) ? push_ahead - 4'd1 : push_ahead;
        end
      end
    end
  end

  // order of both streams, and no triangle passes a write to a slot that it names
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (reset_seen & ~rst) begin
      assert (~ref_v_valid[VN - 1]);
      assert (~ref_t_valid[TN - 1]);
      if (v_pop) begin
        assert (ref_v_valid[0] & (wb_slot == ref_v_slot[0]));
        for (int k = 0; k < TN; k++) begin
          if (ref_t_valid[k] & (ref_t_ahead[k] == 4'd0)) begin
            assert (ref_t_slot[k][0] != wb_slot);
            assert (ref_t_slot[k][1] != wb_slot);
            assert (ref_t_slot[k][2] != wb_slot);
          end
        end
        if (t_push & (push_ahead == 4'd0)) begin
          assert (port_t_slot[0] != wb_slot);
          assert (port_t_slot[1] != wb_slot);
          assert (port_t_slot[2] != wb_slot);
        end
      end
      if (t_pop) begin
        assert (ref_t_valid[0]);
        assert ({strip_slot2, strip_slot1, strip_slot0} == ref_t_slot[0]);
        for (int j = 0; j < VN; j++) begin
          if (4'(j) < ref_t_ahead[0]) begin
            assert (ref_v_slot[j] != strip_slot0);
            assert (ref_v_slot[j] != strip_slot1);
            assert (ref_v_slot[j] != strip_slot2);
          end
        end
      end
    end
  end

endmodule

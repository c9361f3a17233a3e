module builder_stream_check
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic frame_abort,
  input  logic frame_drain,
  input  logic [15:0] cfg_drain_idle,
  input  logic strip_valid,
  input  logic [SLOT_W-1:0] strip_slot0,
  input  logic [SLOT_W-1:0] strip_slot1,
  input  logic [SLOT_W-1:0] strip_slot2,
  input  logic [BOX_W-1:0] strip_box,
  input  logic strip_empty,
  input  logic strip_large,
  input  logic strip_hold,
  input  logic [SLOT_W-1:0] hold_slot,
  input  logic win_wr_valid,
  input  logic [SLOT_W-1:0] win_wr_slot,
  input  logic emit_take
);

  logic strip_ready;
  logic hold_match;
  logic emit_valid;
  logic emit_step;
  logic [2:0] emit_perm;
  logic [SLOT_W-1:0] emit_slot0;
  logic [SLOT_W-1:0] emit_slot1;
  logic [SLOT_W-1:0] emit_slot2;
  logic [BOX_W-1:0] emit_box;
  logic emit_empty;
  logic emit_large;
  logic ev_restart;
  logic builder_idle;

  pbc_strip_builder u_builder (.*, .test_en(1'b0));

  // the coder takes a triangle only while one is offered
  localparam int EMIT_W = 1 + 3 + 3 * SLOT_W + BOX_W + 2;

  logic              reset_seen;
  logic              drop;
  logic              held_valid;
  logic [EMIT_W-1:0] held_payload;
  logic [EMIT_W-1:0] payload;
  logic              taken;

  assign drop = rst | frame_start | frame_abort;
  assign payload = {emit_step, emit_perm, emit_slot0, emit_slot1, emit_slot2, emit_box, emit_empty, emit_large};

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    held_valid <= emit_valid & ~emit_take & ~drop;
    held_payload <= payload;
    if (drop) begin
      taken <= 1'b0;
    end else if (emit_take) begin
      taken <= 1'b1;
    end
  end

  // the guarantees that ref_coder_edge assumes
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    assume (~emit_take | emit_valid);
    if (reset_seen & held_valid) begin
      assert (emit_valid & (payload == held_payload));
    end
    if (reset_seen & emit_valid & emit_step) begin
      assert (taken);
    end
  end

endmodule

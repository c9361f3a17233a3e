module ref_coder_edge_check
  import pbc_pkg::*;
#(
  parameter bit NEIGHBOURS = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic                  frame_close,
  input  logic                  emit_valid,
  input  logic                  emit_step,
  input  logic [2:0]            emit_perm,
  input  logic [SLOT_W-1:0]     emit_slot0,
  input  logic [SLOT_W-1:0]     emit_slot1,
  input  logic [SLOT_W-1:0]     emit_slot2,
  input  logic [BOX_W-1:0]      emit_box,
  input  logic                  emit_empty,
  input  logic                  emit_large,
  input  logic [REC_W-1:0]      rd_data,
  input  logic                  rd_block_valid,
  input  logic                  rd_block_bank,
  input  logic                  win_wr_valid,
  input  logic [SLOT_W-1:0]     win_wr_slot,
  input  logic [SLOT_W-1:0]     hold_slot,
  input  logic                  asm_ready
);

  logic                  emit_take;
  logic                  rd_valid;
  logic [SLOT_W-1:0]     rd_slot;
  logic                  rd_capture;
  logic                  hold_match;
  logic                  asm_valid;
  logic                  asm_open;
  logic                  asm_close;
  logic [1:0]            asm_vtx_count;
  logic [REC_W-1:0]      asm_vtx0;
  logic [REC_W-1:0]      asm_vtx1;
  logic [REC_W-1:0]      asm_vtx2;
  logic [CODE_W-1:0]     asm_code;
  logic [CODE_LEN_W-1:0] asm_code_len;
  logic                  asm_tri_end;
  logic [BOX_W-1:0]      asm_tri_box;
  logic                  asm_tri_large;
  logic                  coder_idle;

  pbc_ref_coder u_coder (.*, .test_en(1'b0));

  // builder stream
  // The builder's output register holds its payload until taken and is emptied by reset,
  // START and abort. A strip step needs the builder's edge, which after such a drop only
  // an emitted triangle sets, and that triangle is taken first.
  localparam int EMIT_W = 1 + 3 + 3 * SLOT_W + BOX_W + 2;

  logic              drop;
  logic              held_valid;
  logic [EMIT_W-1:0] held_payload;
  logic [EMIT_W-1:0] payload;
  logic              taken;
  logic              reset_seen;

  assign drop = rst | frame_start | frame_abort;
  assign payload = {emit_step, emit_perm, emit_slot0, emit_slot1, emit_slot2, emit_box, emit_empty, emit_large};

  always_ff @(posedge clk) begin
    held_valid <= emit_valid & ~emit_take & ~drop;
    held_payload <= payload;
    if (drop) begin
      taken <= 1'b0;
    end else if (emit_take) begin
      taken <= 1'b1;
    end
    reset_seen <= reset_seen | rst;
  end

  // loads of edge_rec1 that the mutant's enable (f_adv) shares with the design's
  logic agreed;

  always_ff @(posedge clk) begin
    if (rst) begin
      agreed <= 1'b1;
    end else if (u_coder.f_adv) begin
      agreed <= u_coder.f_step | (u_coder.f_pos == 2'd2);
    end
  end

  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (held_valid) begin
      assume (emit_valid & (payload == held_payload));
    end
    if (NEIGHBOURS & emit_valid & emit_step) begin
      assume (taken);
    end
    if (reset_seen) begin
      assert (~u_coder.f_three | u_coder.f_step);
      assert (~(u_coder.f_adv & u_coder.f_step) | agreed);
      assert (~(asm_valid & (asm_code_len == '0)) | ((asm_vtx_count == 2'd0) & ~asm_tri_end));
    end
  end

endmodule

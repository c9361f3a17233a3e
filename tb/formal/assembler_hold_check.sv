module assembler_hold_check
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic frame_abort,
  input  logic asm_valid,
  input  logic asm_open,
  input  logic asm_close,
  input  logic [1:0] asm_vtx_count,
  input  logic [REC_W-1:0] asm_vtx0,
  input  logic [REC_W-1:0] asm_vtx1,
  input  logic [REC_W-1:0] asm_vtx2,
  input  logic [CODE_W-1:0] asm_code,
  input  logic [CODE_LEN_W-1:0] asm_code_len,
  input  logic asm_tri_end,
  input  logic [BOX_W-1:0] asm_tri_box,
  input  logic asm_tri_large,
  input  logic vertex_read_en,
  input  logic index_read_en,
  input  logic index_read_buf,
  input  logic [7:0] index_read_addr,
  input  logic box_buf,
  input  logic [1:0] vertex_taken,
  input  logic [1:0] vertex_release,
  input  logic [1:0] write_release,
  input  logic [1:0] tile_release
);

  logic asm_ready;
  logic [1:0] blk_sealed;
  logic [1:0] blk_closed;
  logic [1:0] blk_pending_write;
  logic [1:0] blk_pending_tile;
  logic [1:0][6:0] blk_tri_count;
  logic [1:0][7:0] blk_vtx_count;
  logic [1:0][1:0] blk_width;
  logic [1:0][7:0] blk_index_words;
  logic [1:0][BOX_W-1:0] blk_footprint;
  logic [1:0][REC_W-1:0] blk_record0;
  logic [1:0][REC_W-1:0] blk_record1;
  logic [1:0][REC_W-1:0] blk_record2;
  logic [REC_W-1:0] vertex_read_data;
  logic vertex_read_hold;
  logic [31:0] index_read_data;
  logic [BLOCK_TRIS-1:0][BOX_W-1:0] box_table;
  logic asm_idle;
  logic ev_block;

  pbc_block_assembler u_assembler (.*, .test_en(1'b0));

  // a pending block's footprint holds until its tile release, a drop or reset
  logic            reset_seen;
  logic [1:0]      pending_q;
  logic [1:0]      release_q;
  logic            flush_q;
  logic [BOX_W-1:0] footprint_q [2];

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    pending_q <= blk_pending_tile;
    release_q <= tile_release;
    flush_q <= rst | frame_start | frame_abort;
    footprint_q[0] <= blk_footprint[0];
    footprint_q[1] <= blk_footprint[1];
  end

  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    for (int b = 0; b < 2; b++) begin
      if (reset_seen & pending_q[b] & ~release_q[b] & ~flush_q) begin
        assert (blk_pending_tile[b] & (blk_footprint[b] == footprint_q[b]));
      end
    end

    // a block waits for its write only while it is closed, which writer_quiet assumes
    if (reset_seen) begin
      assert ((blk_pending_write & ~blk_closed) == 2'b00);
    end
  end

endmodule

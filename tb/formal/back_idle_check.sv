module back_idle_check
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic [34:0]           cfg_block_base,
  input  logic [31:0]           cfg_block_size,
  input  logic                  asm_valid,
  input  logic                  asm_open,
  input  logic                  asm_close,
  input  logic [1:0]            asm_vtx_count,
  input  logic [REC_W-1:0]      asm_vtx0,
  input  logic [REC_W-1:0]      asm_vtx1,
  input  logic [REC_W-1:0]      asm_vtx2,
  input  logic [CODE_W-1:0]     asm_code,
  input  logic [CODE_LEN_W-1:0] asm_code_len,
  input  logic                  asm_tri_end,
  input  logic [BOX_W-1:0]      asm_tri_box,
  input  logic                  asm_tri_large,
  input  logic                  box_buf,
  input  logic [1:0]            tile_release,
  input  logic                  block_beat_ready,
  input  logic                  index_beat_ready,
  input  logic                  tile_idle
);

  logic                             asm_ready;
  logic [1:0]                       blk_sealed;
  logic [1:0]                       blk_closed;
  logic [1:0]                       blk_pending_write;
  logic [1:0]                       blk_pending_tile;
  logic [1:0][6:0]                  blk_tri_count;
  logic [1:0][7:0]                  blk_vtx_count;
  logic [1:0][1:0]                  blk_width;
  logic [1:0][7:0]                  blk_index_words;
  logic [1:0][BOX_W-1:0]            blk_footprint;
  logic [1:0][REC_W-1:0]            blk_record0;
  logic [1:0][REC_W-1:0]            blk_record1;
  logic [1:0][REC_W-1:0]            blk_record2;
  logic                             vertex_read_en;
  logic                             vertex_read_buf;
  logic [6:0]                       vertex_read_addr;
  logic [REC_W-1:0]                 vertex_read_data;
  logic                             index_read_en;
  logic                             index_read_buf;
  logic [7:0]                       index_read_addr;
  logic [31:0]                      index_read_data;
  logic [BLOCK_TRIS-1:0][BOX_W-1:0] box_table;
  logic [1:0]                       vertex_taken;
  logic [1:0]                       vertex_release;
  logic [1:0]                       write_release;
  logic                             asm_idle;
  logic                             ev_block;
  logic [1:0][31:0]                 blk_pointer;
  logic [1:0]                       blk_pointer_valid;
  logic                             err_block_region;
  logic                             block_beat_valid;
  logic [ADDR_W-1:0]                block_beat_addr;
  logic [3:0]                       block_beat_len;
  logic                             block_beat_first;
  logic                             block_beat_last;
  logic [DATA_W-1:0]                block_beat_data;
  logic [DATA_W/8-1:0]              block_beat_strb;
  logic                             index_beat_valid;
  logic [ADDR_W-1:0]                index_beat_addr;
  logic [3:0]                       index_beat_len;
  logic                             index_beat_first;
  logic                             index_beat_last;
  logic [DATA_W-1:0]                index_beat_data;
  logic [DATA_W/8-1:0]              index_beat_strb;
  logic                             writer_idle;

  pbc_block_assembler u_assembler (.*, .test_en(1'b0));
  pbc_block_writer u_writer (.*);

  // the mutant's idle flag, without its first four terms
  logic reset_seen;
  logic idle_mutant;
  logic release_q;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    release_q <= |tile_release;
    if (rst | frame_start | frame_abort) begin
      idle_mutant <= 1'b1;
    end else begin
      idle_mutant <= ~u_writer.first_pending & ~u_writer.read_inflight & (u_writer.rq_count == 3'd0)
                   & ~u_writer.tok_valid & (u_writer.acc_full == 2'b00) & ~block_beat_valid
                   & ~u_writer.i_active & ~u_writer.i_data_valid & ~index_beat_valid
                   & (u_writer.section_valid == 2'b00) & (u_writer.release_pending == 2'b00);
    end
  end

  // the tile writer's idle flag is registered from a term that needs release_q, its tile
  // release, to be low, and every coder item but the close carries code bits (ref_coder_edge),
  // so every block has an index section
  // While the assembler and the tile writer are idle, the terms that the mutant drops add
  // nothing, so FLUSH sees the same back-end idle in every cycle.
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (release_q) begin
      assume (~tile_idle);
    end
    if (asm_valid & (asm_code_len == '0)) begin
      assume ((asm_vtx_count == 2'd0) & ~asm_tri_end);
    end
    if (reset_seen & asm_idle & tile_idle & idle_mutant) begin
      assert (writer_idle);
    end
  end

endmodule

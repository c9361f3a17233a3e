module writer_quiet_check
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic frame_abort,
  input  logic [34:0] cfg_block_base,
  input  logic [31:0] cfg_block_size,
  input  logic [1:0] blk_sealed,
  input  logic [1:0] blk_closed,
  input  logic [1:0] blk_pending_write,
  input  logic [1:0][6:0] blk_tri_count,
  input  logic [1:0][7:0] blk_vtx_count,
  input  logic [1:0][1:0] blk_width,
  input  logic [1:0][7:0] blk_index_words,
  input  logic [1:0][BOX_W-1:0] blk_footprint,
  input  logic [1:0][REC_W-1:0] blk_record0,
  input  logic [1:0][REC_W-1:0] blk_record1,
  input  logic [1:0][REC_W-1:0] blk_record2,
  input  logic [REC_W-1:0] vertex_read_data,
  input  logic vertex_read_hold,
  input  logic [31:0] index_read_data,
  input  logic block_beat_ready,
  input  logic index_beat_ready
);

  logic vertex_read_en;
  logic index_read_en;
  logic index_read_buf;
  logic [7:0] index_read_addr;
  logic [1:0] vertex_taken;
  logic [1:0] vertex_release;
  logic [1:0] write_release;
  logic [1:0][31:0] blk_pointer;
  logic [1:0] blk_pointer_valid;
  logic err_block_region;
  logic block_beat_valid;
  logic [ADDR_W-1:0] block_beat_addr;
  logic [3:0] block_beat_len;
  logic block_beat_first;
  logic block_beat_last;
  logic [DATA_W-1:0] block_beat_data;
  logic [DATA_W/8-1:0] block_beat_strb;
  logic index_beat_valid;
  logic [ADDR_W-1:0] index_beat_addr;
  logic [3:0] index_beat_len;
  logic index_beat_first;
  logic index_beat_last;
  logic [DATA_W-1:0] index_beat_data;
  logic [DATA_W/8-1:0] index_beat_strb;
  logic writer_idle;

  pbc_block_writer u_writer (.*);

  // once the writer shows idle, it offers no beat on either port until a block closes or is
  // sealed, a START or an abort; dump_lock assumes this for the tail dump, which FLUSH issues
  // after eight idle cycles of the writer, the assembler and the tile writer
  // The assembler only has a block waiting for its write while the block is closed
  // (assembler_hold).
  logic reset_seen;
  logic quiet;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    if (rst | frame_start | frame_abort | (|blk_closed) | (|blk_sealed)) begin
      quiet <= 1'b0;
    end else if (writer_idle) begin
      quiet <= 1'b1;
    end
  end

  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    assume ((blk_pending_write & ~blk_closed) == 2'b00);
    if (reset_seen & (quiet | writer_idle & ~(|blk_closed) & ~(|blk_sealed))) begin
      assert (~block_beat_valid & ~index_beat_valid);
    end
  end

endmodule

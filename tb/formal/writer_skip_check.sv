module writer_skip_check
  import pbc_pkg::*;
#(
  parameter bit NEIGHBOURS = 1'b1
) (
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

  // frame control
  // An allocation that does not fit pulses err_block_region, and the frame controller,
  // which sees it in RUN or FLUSH, aborts the frame in the next cycle. After an abort no
  // block closes until the next START, so no other allocation reaches the error.
  logic reset_seen;
  logic error_q;
  logic flush;
  logic skip_q;

  assign flush = rst | frame_start | frame_abort;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    error_q <= err_block_region & ~flush;
    skip_q <= u_writer.i_skip & u_writer.i_sel & ~flush;
  end

  // a skip of buffer 1, which the mutant loses, is followed by a flush before anything
  // that it sets is used, and the mutant's own dispatch of buffer 1 stays off meanwhile
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (NEIGHBOURS & error_q) begin
      assume (frame_abort | frame_start);
    end
    if (reset_seen & skip_q) begin
      assert (flush);
      assert (~u_writer.i_dispatch);
      assert (u_writer.ptr_bad[1]);
    end
  end

endmodule

module dump_beats_check
  import pbc_pkg::*;
#(
  parameter bit NEIGHBOURS = 1'b1
) (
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
  input  logic [BLOCK_TRIS-1:0][BOX_W-1:0]     box_table,
  input  logic                                 tile_beat_ready
);

  logic                box_buf;
  logic [1:0]          tile_release;
  logic                tile_beat_valid;
  logic [ADDR_W-1:0]   tile_beat_addr;
  logic [3:0]          tile_beat_len;
  logic                tile_beat_first;
  logic                tile_beat_last;
  logic [DATA_W-1:0]   tile_beat_data;
  logic [DATA_W/8-1:0] tile_beat_strb;
  logic                clear_done;
  logic                dump_done;
  logic                err_chunk_pool;
  logic                ev_entry;
  logic                tile_idle;

  pbc_tile_writer u_tile (.*);

  // frame control
  // The dump is issued once the tile writer has been idle for eight cycles in FLUSH, and no
  // block is pending until the dump ends or the frame is aborted. START comes only in IDLE.
  logic reset_seen;
  logic dumping;
  logic offered_q;
  logic last_q;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    offered_q <= tile_beat_valid & ~tile_beat_ready & ~(rst | frame_start | frame_abort);
    last_q <= tile_beat_last;
    if (rst | frame_start | frame_abort | dump_done) begin
      dumping <= 1'b0;
    end else if (frame_dump) begin
      dumping <= 1'b1;
    end
  end

  // a beat is held until taken, only dump bursts have more than one beat, and the beats of a
  // burst follow each other with no gap, which is what dump_lock assumes of the tile writer
  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (NEIGHBOURS & frame_dump) begin
      assume (tile_idle & ~dumping);
    end
    if (frame_start) begin
      assume (~dumping);
    end
    if (frame_dump | dumping) begin
      assume (blk_pending_tile == 2'b00);
    end
    if (reset_seen & tile_beat_valid & tile_beat_ready & ~tile_beat_last) begin
      assert (u_tile.out_load);
    end
    if (reset_seen & tile_beat_valid & ~tile_beat_last) begin
      assert (dumping);
    end
    if (reset_seen & offered_q) begin
      assert (tile_beat_valid & (tile_beat_last == last_q));
    end

    // the dump's own bookkeeping, which makes the above inductive
    if (reset_seen) begin
      assert (u_tile.oq_wr - u_tile.oq_rd == u_tile.oq_count[1:0]);
      assert (~tile_beat_valid | tile_beat_last | (u_tile.oq_count != 3'd0));
      assert ((u_tile.oq_count == 3'd0) | u_tile.oq_last[u_tile.oq_wr - 2'd1] | u_tile.dump_back | u_tile.dumping);
      assert (~u_tile.dump_back | u_tile.dump_back_last | u_tile.dumping);
      assert (~u_tile.dumping | u_tile.dump_back | (u_tile.oq_count >= 3'd3)
              | ((u_tile.oq_count == 3'd0) & ~tile_beat_valid & (u_tile.dump_index == 8'd0) & (u_tile.dump_left == 4'd0)));
      assert (~u_tile.dumping | ({5'd0, u_tile.dump_left} <= 9'd256 - {1'b0, u_tile.dump_index}));
    end
  end

endmodule

module tile_walk_rows_check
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

  // assembler
  // A closed block's footprint is final when the block shows as pending, and its buffer
  // takes no new triangle until the tile release frees it.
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

  // the mutant's row limit, loaded in every cycle but the walk start
  logic [4:0] fy_max_mutant;

  always_ff @(posedge clk) begin
    if (~u_tile.walk_start) begin
      fy_max_mutant <= u_tile.footprint[28:24];
    end
  end

  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    for (int b = 0; b < 2; b++) begin
      if (NEIGHBOURS & pending_q[b] & ~release_q[b] & ~flush_q) begin
        assume (blk_pending_tile[b] & (blk_footprint[b] == footprint_q[b]));
      end
    end
    if (reset_seen & ((u_tile.setup[2] & ~u_tile.walk_empty) | (|u_tile.r_issue) | u_tile.e0_go)) begin
      assert (fy_max_mutant == u_tile.fy_max);
    end

    // the walk's own bookkeeping, which makes the above inductive
    if (reset_seen) begin
      assert (~u_tile.walk_active | u_tile.walk_released | (u_tile.release_q == 2'b00));
      assert (~(u_tile.setup[0] | u_tile.setup[1] | u_tile.setup[2]) | (u_tile.walk_active & ~u_tile.walk_released));
      assert (~u_tile.walk_active | u_tile.setup[0] | u_tile.walk_released | (fy_max_mutant == u_tile.fy_max));
      assert (~u_tile.walk_active | u_tile.setup[0] | u_tile.walk_start | u_tile.walk_released
              | (u_tile.footprint[28:24] == u_tile.fy_max));
      assert (~((u_tile.rv != 4'd0) | u_tile.e0_valid)
              | (u_tile.walk_active & ~u_tile.setup[0] & ~u_tile.setup[1] & ~u_tile.walk_released));
      assert (~u_tile.walk_active | u_tile.setup[0] | u_tile.walk_released
              | (u_tile.blk_pending_tile[u_tile.walk_sel] & pending_q[u_tile.walk_sel] & ~flush_q));
    end
  end

endmodule

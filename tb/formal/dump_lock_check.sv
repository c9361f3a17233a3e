module dump_lock_check
  import pbc_pkg::*;
#(
  parameter bit NEIGHBOURS = 1'b1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                frame_start,
  input  logic                frame_abort,
  input  logic                block_beat_valid,
  input  logic [ADDR_W-1:0]   block_beat_addr,
  input  logic [3:0]          block_beat_len,
  input  logic                block_beat_first,
  input  logic                block_beat_last,
  input  logic [DATA_W-1:0]   block_beat_data,
  input  logic [DATA_W/8-1:0] block_beat_strb,
  input  logic                index_beat_valid,
  input  logic [ADDR_W-1:0]   index_beat_addr,
  input  logic [3:0]          index_beat_len,
  input  logic                index_beat_first,
  input  logic                index_beat_last,
  input  logic [DATA_W-1:0]   index_beat_data,
  input  logic [DATA_W/8-1:0] index_beat_strb,
  input  logic                tile_beat_valid,
  input  logic [ADDR_W-1:0]   tile_beat_addr,
  input  logic [3:0]          tile_beat_len,
  input  logic                tile_beat_first,
  input  logic                tile_beat_last,
  input  logic [DATA_W-1:0]   tile_beat_data,
  input  logic [DATA_W/8-1:0] tile_beat_strb,
  input  logic                m_axi_awready,
  input  logic                m_axi_wready,
  input  logic                m_axi_bvalid,
  input  logic [3:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp
);

  logic                block_beat_ready;
  logic                index_beat_ready;
  logic                tile_beat_ready;
  logic                m_axi_awvalid;
  logic [3:0]          m_axi_awid;
  logic [ADDR_W-1:0]   m_axi_awaddr;
  logic [7:0]          m_axi_awlen;
  logic [2:0]          m_axi_awsize;
  logic [1:0]          m_axi_awburst;
  logic [3:0]          m_axi_awcache;
  logic [2:0]          m_axi_awprot;
  logic [3:0]          m_axi_awqos;
  logic                m_axi_wvalid;
  logic [DATA_W-1:0]   m_axi_wdata;
  logic [DATA_W/8-1:0] m_axi_wstrb;
  logic                m_axi_wlast;
  logic                m_axi_bready;
  logic                axi_idle;
  logic                err_bresp;
  logic                ev_beat;

  pbc_axi_master u_axi (.*, .test_en(1'b0));

  // tile writer, block writer and frame control
  // A beat offered is held until taken, and the beat after a taken one that is not the last
  // of its burst is offered in the next cycle (dump_beats). Only tail dump bursts have more
  // than one beat. The dump is issued after eight cycles in which the block writer is idle, and
  // from then on neither block writer port offers a beat until the next START or abort
  // (writer_quiet). START comes only in IDLE, which the frame controller enters after eight
  // cycles of axi_idle.
  logic reset_seen;
  logic flush;
  logic offered_q;
  logic last_q;
  logic follow_q;
  logic in_burst;
  logic dump_seen;
  logic [3:0] quiet_count;

  assign flush = rst | frame_start | frame_abort;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    offered_q <= tile_beat_valid & ~tile_beat_ready & ~flush;
    last_q <= tile_beat_last;
    follow_q <= tile_beat_valid & tile_beat_ready & ~tile_beat_last & ~flush;
    if (flush | (tile_beat_valid & tile_beat_ready & tile_beat_last)) begin
      in_burst <= 1'b0;
    end else if (tile_beat_valid & tile_beat_ready) begin
      in_burst <= 1'b1;
    end
    if (flush) begin
      dump_seen <= 1'b0;
    end else if (tile_beat_valid & ~tile_beat_last) begin
      dump_seen <= 1'b1;
    end
    if (rst | block_beat_valid | index_beat_valid) begin
      quiet_count <= 4'd0;
    end else if (quiet_count != 4'd8) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  always_comb begin
    if (~reset_seen) begin
      assume (rst);
    end
    if (offered_q) begin
      assume (tile_beat_valid & (tile_beat_last == last_q));
    end
    if (follow_q) begin
      assume (tile_beat_valid);
    end
    if (frame_start) begin
      assume (~in_burst & ~tile_beat_valid & axi_idle);
    end
    if (NEIGHBOURS & tile_beat_valid & ~tile_beat_last) begin
      assume (quiet_count == 4'd8);
    end
    if (NEIGHBOURS & (dump_seen | (tile_beat_valid & ~tile_beat_last))) begin
      assume (~block_beat_valid & ~index_beat_valid);
    end

    // the mutant unlocks the arbiter after every tile beat, and the arbiter then picks the
    // tile writer again only while no other head is waiting
    if (reset_seen & (u_axi.grant == 2'd2) & u_axi.locked) begin
      assert (~u_axi.head_valid[0] & ~u_axi.head_valid[1]);
      assert (u_axi.head_valid[2]);
    end
  end

endmodule

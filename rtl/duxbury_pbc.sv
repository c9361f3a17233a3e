module duxbury_pbc
  import pbc_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  input  logic                vtx_valid,
  output logic                vtx_ready,
  input  logic [SLOT_W-1:0]   vtx_slot,
  input  logic [REC_W-1:0]    vtx_record,
  input  logic                tri_valid,
  output logic                tri_ready,
  input  logic [SLOT_W-1:0]   tri_slot0,
  input  logic [SLOT_W-1:0]   tri_slot1,
  input  logic [SLOT_W-1:0]   tri_slot2,
  input  logic [BOX_W-1:0]    tri_bbox,

  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [3:0]          m_axi_awid,
  output logic [ADDR_W-1:0]   m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic [3:0]          m_axi_awcache,
  output logic [2:0]          m_axi_awprot,
  output logic [3:0]          m_axi_awqos,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  output logic [DATA_W-1:0]   m_axi_wdata,
  output logic [DATA_W/8-1:0] m_axi_wstrb,
  output logic                m_axi_wlast,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  input  logic [3:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp,

  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic [2:0]          s_axil_awprot,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  input  logic [2:0]          s_axil_arprot,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                irq
);

  // test controls
  logic test_en;

  assign test_en = test_mode | scan_en;

  // the flow stitches the chains, so the ports stay open in the rtl
  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic rst_front;
  logic rst_back;
  logic rst_ctrl;
  logic rst_reg;

  pbc_sync u_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_sync_n)
  );

  pbc_sync u_sync_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_reg_sync_n)
  );

  // one reset register for each group of units, so that each tree stays local
  always_ff @(posedge clk_core) begin
    rst_front <= !rst_core_sync_n;
    rst_back <= !rst_core_sync_n;
    rst_ctrl <= !rst_core_sync_n;
  end

  always_ff @(posedge clk_reg) begin
    rst_reg <= !rst_reg_sync_n;
  end

  // frame control
  logic        frame_start;
  logic        frame_clear;
  logic        frame_run;
  logic        frame_drain;
  logic        frame_close;
  logic        frame_dump;
  logic        frame_abort;
  logic [34:0] cfg_block_base;
  logic [31:0] cfg_block_size;
  logic [29:0] cfg_chunk_base;
  logic [27:0] cfg_chunk_count;
  logic [34:0] cfg_dump_base;
  logic [5:0]  cfg_tiles_x;
  logic [5:0]  cfg_tiles_y;
  logic [15:0] cfg_drain_idle;

  logic front_idle;
  logic back_idle;
  logic clear_done;
  logic dump_done;
  logic axi_idle;
  logic err_bresp;
  logic err_block_region;
  logic err_chunk_pool;
  logic ev_triangle;
  logic ev_vertex;
  logic ev_restart;
  logic ev_block;
  logic ev_entry;
  logic ev_beat;

  // register domain
  logic [34:0] reg_block_base;
  logic [31:0] reg_block_size;
  logic [29:0] reg_chunk_base;
  logic [27:0] reg_chunk_count;
  logic [34:0] reg_dump_base;
  logic [5:0]  reg_tiles_x;
  logic [5:0]  reg_tiles_y;
  logic [15:0] reg_drain_idle;
  logic        reg_start_toggle;
  logic        reg_flush_toggle;
  logic        reg_clear_done_toggle;
  logic        reg_clear_error_toggle;
  logic        reg_clear_reject_toggle;
  logic        reg_in_reset;
  logic [2:0]  core_state;
  logic        core_done;
  logic        core_error;
  logic        core_reject;
  logic [3:0]  core_code;
  logic        core_in_reset;
  logic [31:0] core_triangles;
  logic [31:0] core_vertices;
  logic [31:0] core_blocks;
  logic [31:0] core_restarts;
  logic [31:0] core_entries;
  logic [31:0] core_beats;

  pbc_regs u_regs (
    .clk                     (clk_reg),
    .rst                     (rst_reg),
    .test_en                 (test_en),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .irq                     (irq),
    .reg_block_base          (reg_block_base),
    .reg_block_size          (reg_block_size),
    .reg_chunk_base          (reg_chunk_base),
    .reg_chunk_count         (reg_chunk_count),
    .reg_dump_base           (reg_dump_base),
    .reg_tiles_x             (reg_tiles_x),
    .reg_tiles_y             (reg_tiles_y),
    .reg_drain_idle          (reg_drain_idle),
    .reg_start_toggle        (reg_start_toggle),
    .reg_flush_toggle        (reg_flush_toggle),
    .reg_clear_done_toggle   (reg_clear_done_toggle),
    .reg_clear_error_toggle  (reg_clear_error_toggle),
    .reg_clear_reject_toggle (reg_clear_reject_toggle),
    .reg_in_reset            (reg_in_reset),
    .core_state              (core_state),
    .core_done               (core_done),
    .core_error              (core_error),
    .core_reject             (core_reject),
    .core_code               (core_code),
    .core_in_reset           (core_in_reset),
    .core_triangles          (core_triangles),
    .core_vertices           (core_vertices),
    .core_blocks             (core_blocks),
    .core_restarts           (core_restarts),
    .core_entries            (core_entries),
    .core_beats              (core_beats)
  );

  pbc_frame_ctrl u_frame_ctrl (
    .clk                     (clk_core),
    .rst                     (rst_ctrl),
    .reg_block_base          (reg_block_base),
    .reg_block_size          (reg_block_size),
    .reg_chunk_base          (reg_chunk_base),
    .reg_chunk_count         (reg_chunk_count),
    .reg_dump_base           (reg_dump_base),
    .reg_tiles_x             (reg_tiles_x),
    .reg_tiles_y             (reg_tiles_y),
    .reg_drain_idle          (reg_drain_idle),
    .reg_start_toggle        (reg_start_toggle),
    .reg_flush_toggle        (reg_flush_toggle),
    .reg_clear_done_toggle   (reg_clear_done_toggle),
    .reg_clear_error_toggle  (reg_clear_error_toggle),
    .reg_clear_reject_toggle (reg_clear_reject_toggle),
    .reg_in_reset            (reg_in_reset),
    .front_idle              (front_idle),
    .back_idle               (back_idle),
    .clear_done              (clear_done),
    .dump_done               (dump_done),
    .axi_idle                (axi_idle),
    .err_bresp               (err_bresp),
    .err_block_region        (err_block_region),
    .err_chunk_pool          (err_chunk_pool),
    .ev_triangle             (ev_triangle),
    .ev_vertex               (ev_vertex),
    .ev_restart              (ev_restart),
    .ev_block                (ev_block),
    .ev_entry                (ev_entry),
    .ev_beat                 (ev_beat),
    .frame_start             (frame_start),
    .frame_clear             (frame_clear),
    .frame_run               (frame_run),
    .frame_drain             (frame_drain),
    .frame_close             (frame_close),
    .frame_dump              (frame_dump),
    .frame_abort             (frame_abort),
    .cfg_block_base          (cfg_block_base),
    .cfg_block_size          (cfg_block_size),
    .cfg_chunk_base          (cfg_chunk_base),
    .cfg_chunk_count         (cfg_chunk_count),
    .cfg_dump_base           (cfg_dump_base),
    .cfg_tiles_x             (cfg_tiles_x),
    .cfg_tiles_y             (cfg_tiles_y),
    .cfg_drain_idle          (cfg_drain_idle),
    .core_state              (core_state),
    .core_done               (core_done),
    .core_error              (core_error),
    .core_reject             (core_reject),
    .core_code               (core_code),
    .core_in_reset           (core_in_reset),
    .core_triangles          (core_triangles),
    .core_vertices           (core_vertices),
    .core_blocks             (core_blocks),
    .core_restarts           (core_restarts),
    .core_entries            (core_entries),
    .core_beats              (core_beats)
  );

  // intake to window and builder
  logic              wb_valid;
  logic              wb_ready;
  logic [SLOT_W-1:0] wb_slot;
  logic [REC_W-1:0]  wb_record;
  logic              strip_valid;
  logic              strip_ready;
  logic [SLOT_W-1:0] strip_slot0;
  logic [SLOT_W-1:0] strip_slot1;
  logic [SLOT_W-1:0] strip_slot2;
  logic [BOX_W-1:0]  strip_box;
  logic              strip_empty;
  logic              strip_large;
  logic              strip_hold;
  logic [SLOT_W-1:0] hold_slot;
  logic              hold_match_builder;
  logic              hold_match_coder;
  logic              intake_idle;

  pbc_intake u_intake (
    .clk                (clk_core),
    .rst                (rst_front),
    .frame_run          (frame_run),
    .frame_abort        (frame_abort),
    .cfg_tiles_x        (cfg_tiles_x),
    .cfg_tiles_y        (cfg_tiles_y),
    .vtx_valid          (vtx_valid),
    .vtx_ready          (vtx_ready),
    .vtx_slot           (vtx_slot),
    .vtx_record         (vtx_record),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_slot0          (tri_slot0),
    .tri_slot1          (tri_slot1),
    .tri_slot2          (tri_slot2),
    .tri_bbox           (tri_bbox),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_slot            (wb_slot),
    .wb_record          (wb_record),
    .strip_valid        (strip_valid),
    .strip_ready        (strip_ready),
    .strip_slot0        (strip_slot0),
    .strip_slot1        (strip_slot1),
    .strip_slot2        (strip_slot2),
    .strip_box          (strip_box),
    .strip_empty        (strip_empty),
    .strip_large        (strip_large),
    .strip_hold         (strip_hold),
    .hold_slot          (hold_slot),
    .hold_match_builder (hold_match_builder),
    .hold_match_coder   (hold_match_coder),
    .ev_triangle        (ev_triangle),
    .ev_vertex          (ev_vertex),
    .intake_idle        (intake_idle)
  );

  // vertex window
  logic              rd_valid;
  logic [SLOT_W-1:0] rd_slot;
  logic              rd_capture;
  logic [REC_W-1:0]  rd_data;
  logic              rd_block_valid;
  logic              rd_block_bank;
  logic              win_wr_valid;
  logic [SLOT_W-1:0] win_wr_slot;

  pbc_vertex_window u_vertex_window (
    .clk            (clk_core),
    .rst            (rst_front),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_slot        (wb_slot),
    .wb_record      (wb_record),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_capture     (rd_capture),
    .rd_data        (rd_data),
    .rd_block_valid (rd_block_valid),
    .rd_block_bank  (rd_block_bank),
    .win_wr_valid   (win_wr_valid),
    .win_wr_slot    (win_wr_slot)
  );

  // strip builder
  logic              emit_valid;
  logic              emit_take;
  logic              emit_step;
  logic [2:0]        emit_perm;
  logic [SLOT_W-1:0] emit_slot0;
  logic [SLOT_W-1:0] emit_slot1;
  logic [SLOT_W-1:0] emit_slot2;
  logic [BOX_W-1:0]  emit_box;
  logic              emit_empty;
  logic              emit_large;
  logic              builder_idle;

  pbc_strip_builder u_strip_builder (
    .clk            (clk_core),
    .rst            (rst_front),
    .test_en        (test_en),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .frame_drain    (frame_drain),
    .cfg_drain_idle (cfg_drain_idle),
    .strip_valid    (strip_valid),
    .strip_ready    (strip_ready),
    .strip_slot0    (strip_slot0),
    .strip_slot1    (strip_slot1),
    .strip_slot2    (strip_slot2),
    .strip_box      (strip_box),
    .strip_empty    (strip_empty),
    .strip_large    (strip_large),
    .strip_hold     (strip_hold),
    .hold_slot      (hold_slot),
    .hold_match     (hold_match_builder),
    .win_wr_valid   (win_wr_valid),
    .win_wr_slot    (win_wr_slot),
    .emit_valid     (emit_valid),
    .emit_take      (emit_take),
    .emit_step      (emit_step),
    .emit_perm      (emit_perm),
    .emit_slot0     (emit_slot0),
    .emit_slot1     (emit_slot1),
    .emit_slot2     (emit_slot2),
    .emit_box       (emit_box),
    .emit_empty     (emit_empty),
    .emit_large     (emit_large),
    .ev_restart     (ev_restart),
    .builder_idle   (builder_idle)
  );

  // reference coder
  logic                  asm_valid;
  logic                  asm_ready;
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

  pbc_ref_coder u_ref_coder (
    .clk            (clk_core),
    .rst            (rst_front),
    .test_en        (test_en),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .frame_close    (frame_close),
    .emit_valid     (emit_valid),
    .emit_take      (emit_take),
    .emit_step      (emit_step),
    .emit_perm      (emit_perm),
    .emit_slot0     (emit_slot0),
    .emit_slot1     (emit_slot1),
    .emit_slot2     (emit_slot2),
    .emit_box       (emit_box),
    .emit_empty     (emit_empty),
    .emit_large     (emit_large),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_capture     (rd_capture),
    .rd_data        (rd_data),
    .rd_block_valid (rd_block_valid),
    .rd_block_bank  (rd_block_bank),
    .win_wr_valid   (win_wr_valid),
    .win_wr_slot    (win_wr_slot),
    .hold_slot      (hold_slot),
    .hold_match     (hold_match_coder),
    .asm_valid      (asm_valid),
    .asm_ready      (asm_ready),
    .asm_open       (asm_open),
    .asm_close      (asm_close),
    .asm_vtx_count  (asm_vtx_count),
    .asm_vtx0       (asm_vtx0),
    .asm_vtx1       (asm_vtx1),
    .asm_vtx2       (asm_vtx2),
    .asm_code       (asm_code),
    .asm_code_len   (asm_code_len),
    .asm_tri_end    (asm_tri_end),
    .asm_tri_box    (asm_tri_box),
    .asm_tri_large  (asm_tri_large),
    .coder_idle     (coder_idle)
  );

  assign front_idle = intake_idle & builder_idle & coder_idle;

  // block assembler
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
  logic                             vertex_read_hold;
  logic [REC_W-1:0]                 vertex_read_data;
  logic                             index_read_en;
  logic                             index_read_buf;
  logic [7:0]                       index_read_addr;
  logic [31:0]                      index_read_data;
  logic                             box_buf;
  logic [BLOCK_TRIS-1:0][BOX_W-1:0] box_table;
  logic [1:0]                       vertex_taken;
  logic [1:0]                       vertex_release;
  logic [1:0]                       write_release;
  logic [1:0]                       tile_release;
  logic                             asm_idle;

  pbc_block_assembler u_block_assembler (
    .clk               (clk_core),
    .rst               (rst_back),
    .test_en           (test_en),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .asm_valid         (asm_valid),
    .asm_ready         (asm_ready),
    .asm_open          (asm_open),
    .asm_close         (asm_close),
    .asm_vtx_count     (asm_vtx_count),
    .asm_vtx0          (asm_vtx0),
    .asm_vtx1          (asm_vtx1),
    .asm_vtx2          (asm_vtx2),
    .asm_code          (asm_code),
    .asm_code_len      (asm_code_len),
    .asm_tri_end       (asm_tri_end),
    .asm_tri_box       (asm_tri_box),
    .asm_tri_large     (asm_tri_large),
    .blk_sealed        (blk_sealed),
    .blk_closed        (blk_closed),
    .blk_pending_write (blk_pending_write),
    .blk_pending_tile  (blk_pending_tile),
    .blk_tri_count     (blk_tri_count),
    .blk_vtx_count     (blk_vtx_count),
    .blk_width         (blk_width),
    .blk_index_words   (blk_index_words),
    .blk_footprint     (blk_footprint),
    .blk_record0       (blk_record0),
    .blk_record1       (blk_record1),
    .blk_record2       (blk_record2),
    .vertex_read_en    (vertex_read_en),
    .vertex_read_data  (vertex_read_data),
    .vertex_read_hold  (vertex_read_hold),
    .index_read_en     (index_read_en),
    .index_read_buf    (index_read_buf),
    .index_read_addr   (index_read_addr),
    .index_read_data   (index_read_data),
    .box_buf           (box_buf),
    .box_table         (box_table),
    .vertex_taken      (vertex_taken),
    .vertex_release    (vertex_release),
    .write_release     (write_release),
    .tile_release      (tile_release),
    .asm_idle          (asm_idle),
    .ev_block          (ev_block)
  );

  // block writer
  logic [1:0][31:0]        blk_pointer;
  logic [1:0]              blk_pointer_valid;
  logic                    block_beat_valid;
  logic                    block_beat_ready;
  logic [ADDR_W-1:0]       block_beat_addr;
  logic [3:0]              block_beat_len;
  logic                    block_beat_first;
  logic                    block_beat_last;
  logic [DATA_W-1:0]       block_beat_data;
  logic [DATA_W/8-1:0]     block_beat_strb;
  logic                    index_beat_valid;
  logic                    index_beat_ready;
  logic [ADDR_W-1:0]       index_beat_addr;
  logic [3:0]              index_beat_len;
  logic                    index_beat_first;
  logic                    index_beat_last;
  logic [DATA_W-1:0]       index_beat_data;
  logic [DATA_W/8-1:0]     index_beat_strb;
  logic                    writer_idle;

  pbc_block_writer u_block_writer (
    .clk               (clk_core),
    .rst               (rst_back),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .cfg_block_base    (cfg_block_base),
    .cfg_block_size    (cfg_block_size),
    .blk_sealed        (blk_sealed),
    .blk_closed        (blk_closed),
    .blk_pending_write (blk_pending_write),
    .blk_tri_count     (blk_tri_count),
    .blk_vtx_count     (blk_vtx_count),
    .blk_width         (blk_width),
    .blk_index_words   (blk_index_words),
    .blk_footprint     (blk_footprint),
    .blk_record0       (blk_record0),
    .blk_record1       (blk_record1),
    .blk_record2       (blk_record2),
    .vertex_read_en    (vertex_read_en),
    .vertex_read_data  (vertex_read_data),
    .vertex_read_hold  (vertex_read_hold),
    .index_read_en     (index_read_en),
    .index_read_buf    (index_read_buf),
    .index_read_addr   (index_read_addr),
    .index_read_data   (index_read_data),
    .vertex_taken      (vertex_taken),
    .vertex_release    (vertex_release),
    .write_release     (write_release),
    .blk_pointer       (blk_pointer),
    .blk_pointer_valid (blk_pointer_valid),
    .err_block_region  (err_block_region),
    .block_beat_valid  (block_beat_valid),
    .block_beat_ready  (block_beat_ready),
    .block_beat_addr   (block_beat_addr),
    .block_beat_len    (block_beat_len),
    .block_beat_first  (block_beat_first),
    .block_beat_last   (block_beat_last),
    .block_beat_data   (block_beat_data),
    .block_beat_strb   (block_beat_strb),
    .index_beat_valid  (index_beat_valid),
    .index_beat_ready  (index_beat_ready),
    .index_beat_addr   (index_beat_addr),
    .index_beat_len    (index_beat_len),
    .index_beat_first  (index_beat_first),
    .index_beat_last   (index_beat_last),
    .index_beat_data   (index_beat_data),
    .index_beat_strb   (index_beat_strb),
    .writer_idle       (writer_idle)
  );

  // tile list writer
  logic                tile_beat_valid;
  logic                tile_beat_ready;
  logic [ADDR_W-1:0]   tile_beat_addr;
  logic [3:0]          tile_beat_len;
  logic                tile_beat_first;
  logic                tile_beat_last;
  logic [DATA_W-1:0]   tile_beat_data;
  logic [DATA_W/8-1:0] tile_beat_strb;
  logic                tile_idle;

  pbc_tile_writer u_tile_writer (
    .clk               (clk_core),
    .rst               (rst_back),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .frame_clear       (frame_clear),
    .frame_dump        (frame_dump),
    .cfg_chunk_base    (cfg_chunk_base),
    .cfg_chunk_count   (cfg_chunk_count),
    .cfg_dump_base     (cfg_dump_base),
    .blk_pending_tile  (blk_pending_tile),
    .blk_tri_count     (blk_tri_count),
    .blk_footprint     (blk_footprint),
    .blk_pointer       (blk_pointer),
    .blk_pointer_valid (blk_pointer_valid),
    .box_buf           (box_buf),
    .box_table         (box_table),
    .tile_release      (tile_release),
    .tile_beat_valid   (tile_beat_valid),
    .tile_beat_ready   (tile_beat_ready),
    .tile_beat_addr    (tile_beat_addr),
    .tile_beat_len     (tile_beat_len),
    .tile_beat_first   (tile_beat_first),
    .tile_beat_last    (tile_beat_last),
    .tile_beat_data    (tile_beat_data),
    .tile_beat_strb    (tile_beat_strb),
    .clear_done        (clear_done),
    .dump_done         (dump_done),
    .err_chunk_pool    (err_chunk_pool),
    .ev_entry          (ev_entry),
    .tile_idle         (tile_idle)
  );

  assign back_idle = asm_idle & writer_idle & tile_idle;

  // write master
  pbc_axi_master u_axi_master (
    .clk              (clk_core),
    .rst              (rst_back),
    .test_en          (test_en),
    .frame_abort      (frame_abort),
    .block_beat_valid (block_beat_valid),
    .block_beat_ready (block_beat_ready),
    .block_beat_addr  (block_beat_addr),
    .block_beat_len   (block_beat_len),
    .block_beat_first (block_beat_first),
    .block_beat_last  (block_beat_last),
    .block_beat_data  (block_beat_data),
    .block_beat_strb  (block_beat_strb),
    .index_beat_valid (index_beat_valid),
    .index_beat_ready (index_beat_ready),
    .index_beat_addr  (index_beat_addr),
    .index_beat_len   (index_beat_len),
    .index_beat_first (index_beat_first),
    .index_beat_last  (index_beat_last),
    .index_beat_data  (index_beat_data),
    .index_beat_strb  (index_beat_strb),
    .tile_beat_valid  (tile_beat_valid),
    .tile_beat_ready  (tile_beat_ready),
    .tile_beat_addr   (tile_beat_addr),
    .tile_beat_len    (tile_beat_len),
    .tile_beat_first  (tile_beat_first),
    .tile_beat_last   (tile_beat_last),
    .tile_beat_data   (tile_beat_data),
    .tile_beat_strb   (tile_beat_strb),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .axi_idle         (axi_idle),
    .err_bresp        (err_bresp),
    .ev_beat          (ev_beat)
  );

endmodule

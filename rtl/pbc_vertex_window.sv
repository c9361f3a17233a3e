module pbc_vertex_window
  import pbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              wb_valid,
  output logic              wb_ready,
  input  logic [SLOT_W-1:0] wb_slot,
  input  logic [REC_W-1:0]  wb_record,
  input  logic              rd_valid,
  input  logic [SLOT_W-1:0] rd_slot,
  input  logic              rd_capture,
  output logic [REC_W-1:0]  rd_data,
  output logic              rd_block_valid,
  output logic              rd_block_bank,
  output logic              win_wr_valid,
  output logic [SLOT_W-1:0] win_wr_slot
);

  localparam int B = 3;

  // write buffer, oldest at 0
  logic [B-1:0]      buf_valid;
  logic [SLOT_W-1:0] buf_slot [B];
  logic [REC_W-1:0]  buf_record [B];
  logic [1:0]        buf_count;
  logic [1:0]        buf_count_next;
  logic [B-1:0]      buf_free_bank;
  logic [B-1:0]      drain_sel;
  logic              drain;
  logic [SLOT_W-1:0] drain_slot;
  logic [REC_W-1:0]  drain_record;
  logic [B-1:0]      shift;
  logic [B-1:0]      place;
  logic              head_bank_next;

  // bypass of reads that the buffer holds
  logic [B-1:0]      rd_hits;
  logic              bypass;
  logic [1:0]        bypass_index;
  logic [1:0]        bypass_index_next;
  logic              rd_bank;

  // banks
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [6:0]        bank_addr [2];
  logic [63:0]       bank_lo [2];
  logic [63:0]       bank_hi [2];

  // the oldest entry whose bank no read uses drains
  for (genvar i = 0; i < B; i++) begin : g_free
    assign buf_free_bank[i] = buf_valid[i] & ~(rd_valid & (buf_slot[i][0] == rd_slot[0]));
  end

  assign drain_sel[0] = buf_free_bank[0];
  assign drain_sel[1] = buf_free_bank[1] & ~buf_free_bank[0];
  assign drain_sel[2] = buf_free_bank[2] & ~buf_free_bank[1] & ~buf_free_bank[0];
  assign drain = |buf_free_bank;

  always_comb begin
    drain_slot = '0;
    drain_record = '0;
    for (int i = 0; i < B; i++) begin
      drain_slot = drain_slot | ({SLOT_W{drain_sel[i]}} & buf_slot[i]);
      drain_record = drain_record | ({REC_W{drain_sel[i]}} & buf_record[i]);
    end
  end

  // compaction and append
  assign shift[0] = drain_sel[0];
  assign shift[1] = drain_sel[0] | drain_sel[1];
  assign shift[2] = drain;
  assign buf_count_next = buf_count + {1'b0, wb_valid} - {1'b0, drain};

  for (genvar i = 0; i < B; i++) begin : g_place
    assign place[i] = wb_valid & (buf_count_next == 2'(i + 1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= '0;
      buf_count <= '0;
    end else begin
      buf_count <= buf_count_next;
      for (int i = 0; i < B; i++) begin
        buf_valid[i] <= buf_count_next > 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < B; i++) begin
      if (place[i]) begin
        buf_slot[i] <= wb_slot;
        buf_record[i] <= wb_record;
      end else if (shift[i] & (i < B - 1)) begin
        buf_slot[i] <= buf_slot[(i + 1) % B];
        buf_record[i] <= buf_record[(i + 1) % B];
      end
    end
  end

  always_comb begin
    if (shift[0] & buf_valid[1]) begin
      head_bank_next = buf_slot[1][0];
    end else if (~shift[0] & buf_valid[0]) begin
      head_bank_next = buf_slot[0][0];
    end else begin
      head_bank_next = wb_slot[0];
    end
  end

  // a full buffer keeps the bank of its oldest entry for a write in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ready <= 1'b0;
      rd_block_valid <= 1'b0;
      win_wr_valid <= 1'b0;
    end else begin
      wb_ready <= buf_count_next != 2'(B);
      rd_block_valid <= buf_count_next == 2'(B);
      win_wr_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_block_bank <= head_bank_next;
    win_wr_slot <= wb_slot;
  end

  // newest buffered record of the read slot, index after this cycle's compaction
  for (genvar i = 0; i < B; i++) begin : g_hit
    assign rd_hits[i] = buf_valid[i] & (buf_slot[i] == rd_slot);
  end

  always_comb begin
    if (rd_hits[2]) begin
      bypass_index_next = drain ? 2'd1 : 2'd2;
    end else if (rd_hits[1]) begin
      bypass_index_next = drain_sel[0] ? 2'd0 : 2'd1;
    end else begin
      bypass_index_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      bypass <= |rd_hits;
      bypass_index <= bypass_index_next;
      rd_bank <= rd_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_capture) begin
      if (bypass) begin
        rd_data <= buf_record[bypass_index];
      end else begin
        rd_data <= {bank_hi[rd_bank], bank_lo[rd_bank]};
      end
    end
  end

  // two banks by slot bit 0, reads first
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic rd_here;

    assign rd_here = rd_valid & (rd_slot[0] == 1'(b));
    assign bank_ce[b] = rd_here | (drain & (drain_slot[0] == 1'(b)));
    assign bank_we[b] = ~rd_here;
    assign bank_addr[b] = rd_here ? rd_slot[7:1] : drain_slot[7:1];

    pbc_sram_128x64 u_lo (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (drain_record[63:0]),
      .rdata (bank_lo[b])
    );

    pbc_sram_128x64 u_hi (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (drain_record[127:64]),
      .rdata (bank_hi[b])
    );
  end

endmodule

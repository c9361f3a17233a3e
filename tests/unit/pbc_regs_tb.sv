`timescale 1ps / 1ps

module pbc_regs_tb;
  import pbc_pkg::*;

  // register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_BLOCK_BASE_LO = 12'h010;
  localparam logic [11:0] A_BLOCK_BASE_HI = 12'h014;
  localparam logic [11:0] A_BLOCK_SIZE = 12'h018;
  localparam logic [11:0] A_CHUNK_BASE_LO = 12'h01C;
  localparam logic [11:0] A_CHUNK_BASE_HI = 12'h020;
  localparam logic [11:0] A_CHUNK_COUNT = 12'h024;
  localparam logic [11:0] A_GRID = 12'h028;
  localparam logic [11:0] A_DRAIN_IDLE = 12'h02C;
  localparam logic [11:0] A_DUMP_BASE_LO = 12'h030;
  localparam logic [11:0] A_DUMP_BASE_HI = 12'h034;
  localparam logic [11:0] A_TRIANGLES = 12'h040;

  localparam int CLEAR_CYCLES = 256;

  // clocks: clk_reg rises with every second rising edge of clk_core
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    forever begin
      #625;
      clk_core = ~clk_core;
    end
  end

  initial begin
    #625;
    forever begin
      clk_reg = ~clk_reg;
      #1250;
    end
  end

  // pins
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  // reset paths as in the top: synchronizer, then one register
  logic sync_core_n;
  logic sync_reg_n;
  logic rst_core;
  logic rst_reg;

  pbc_sync u_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (sync_core_n)
  );

  pbc_sync u_sync_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_n_sync (sync_reg_n)
  );

  always @(posedge clk_core) rst_core <= ~sync_core_n;
  always @(posedge clk_reg) rst_reg <= ~sync_reg_n;

  // register domain to core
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

  // core side, driven by the fake units below
  logic front_idle;
  logic back_idle;
  logic clear_done;
  logic dump_done;
  logic axi_idle;
  logic err_bresp = 1'b0;
  logic err_block_region = 1'b0;
  logic err_chunk_pool = 1'b0;
  logic [5:0] ev;
  logic frame_start;
  logic frame_clear;
  logic frame_run;
  logic frame_drain;
  logic frame_close;
  logic frame_dump;
  logic frame_abort;
  logic [34:0] cfg_block_base;
  logic [31:0] cfg_block_size;
  logic [29:0] cfg_chunk_base;
  logic [27:0] cfg_chunk_count;
  logic [34:0] cfg_dump_base;
  logic [5:0]  cfg_tiles_x;
  logic [5:0]  cfg_tiles_y;
  logic [15:0] cfg_drain_idle;

  pbc_regs u_regs (
    .clk                     (clk_reg),
    .rst                     (rst_reg),
    .test_en                 (test_mode | scan_en),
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
    .rst                     (rst_core),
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
    .ev_triangle             (ev[0]),
    .ev_vertex               (ev[1]),
    .ev_block                (ev[2]),
    .ev_restart              (ev[3]),
    .ev_entry                (ev[4]),
    .ev_beat                 (ev[5]),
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

  int errors;
  int checks;
  string phase = "reset";

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0t ps in %s: %s", $time, phase, what);
    end
  endtask

  // fake core units
  // tile writer clear: clear_done CLEAR_CYCLES after frame_start
  int clear_timer;
  always @(posedge clk_core) begin
    clear_done <= 1'b0;
    if (rst_core) begin
      clear_timer <= 0;
    end else if (frame_start) begin
      clear_timer <= CLEAR_CYCLES;
    end else if (clear_timer > 0) begin
      clear_timer <= clear_timer - 1;
      if (clear_timer == 1) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Front: busy for a while after FLUSH, with a single idle cycle in the
  // middle that the controller must not take as empty. Back: stale idle for
  // three cycles after the close, then busy. AXI: busy from the dump until
  // some cycles after dump_done.
  int  flush_cycle;
  int  close_cycle;
  int  dump_cycle;
  int  front_busy_len = 20;
  int  back_busy_len = 30;
  int  dump_len = 40;
  int  axi_tail_len = 12;
  bit  drain_seen;
  always @(posedge clk_core) begin
    if (rst_core) begin
      flush_cycle <= -1;
      close_cycle <= -1;
      dump_cycle <= -1;
      drain_seen <= 1'b0;
      front_idle <= 1'b1;
      back_idle <= 1'b1;
      dump_done <= 1'b0;
    end else begin
      dump_done <= 1'b0;
      drain_seen <= frame_drain;
      if (frame_drain & ~drain_seen) begin
        flush_cycle <= 0;
      end else if (flush_cycle >= 0) begin
        flush_cycle <= flush_cycle + 1;
      end
      // a triangle taken in the first FLUSH cycle shows two cycles later
      front_idle <= ~((flush_cycle >= 1) & (flush_cycle < 1 + front_busy_len) & (flush_cycle != 8));
      if (frame_close) begin
        close_cycle <= 0;
      end else if (close_cycle >= 0) begin
        close_cycle <= close_cycle + 1;
      end
      back_idle <= ~((close_cycle >= 2) & (close_cycle < 2 + back_busy_len));
      if (frame_dump) begin
        dump_cycle <= 0;
      end else if (dump_cycle >= 0) begin
        dump_cycle <= dump_cycle + 1;
      end
      if (dump_cycle == dump_len) begin
        dump_done <= 1'b1;
      end
      if (!frame_drain) begin
        flush_cycle <= -1;
        close_cycle <= -1;
        dump_cycle <= -1;
      end
    end
  end

  int stop_cycle;
  always @(posedge clk_core) begin
    if (rst_core) begin
      stop_cycle <= -1;
    end else if (frame_abort) begin
      stop_cycle <= 0;
    end else if (stop_cycle >= 0) begin
      stop_cycle <= stop_cycle + 1;
    end
    if (core_state == FRAME_IDLE) begin
      stop_cycle <= -1;
    end
    axi_idle <= !(((dump_cycle >= 1) && (dump_cycle < dump_len + axi_tail_len)) || ((stop_cycle >= 1) && (stop_cycle < 25)));
  end

  // events in RUN, counted here too
  // The counters restart one cycle before frame_start, so the model counts
  // from the event of that cycle.
  bit ev_enable;
  int ev_model [6];
  logic [5:0] ev_prev;
  always @(posedge clk_core) begin
    ev <= (ev_enable && !rst_core) ? 6'($urandom) : 6'd0;
    ev_prev <= ev;
    for (int i = 0; i < 6; i++) begin
      if (frame_start) begin
        ev_model[i] <= 32'(ev_prev[i]) + 32'(ev[i]);
      end else if (ev[i]) begin
        ev_model[i] <= ev_model[i] + 1;
      end
    end
  end

  // monitors
  int start_pulses;
  int close_pulses;
  int dump_pulses;
  int abort_pulses;
  bit [1:0] front_history;
  bit [1:0] back_history;
  bit closed;
  bit dump_seen_done;
  bit [1:0] axi_history;
  bit done_prev;
  always @(posedge clk_core) begin
    front_history <= {front_history[0], front_idle};
    back_history <= {back_history[0], back_idle};
    axi_history <= {axi_history[0], axi_idle};
    done_prev <= core_done;
    if (frame_start) start_pulses <= start_pulses + 1;
    if (frame_abort) abort_pulses <= abort_pulses + 1;
    if (!rst_core) begin
      check(frame_clear == (core_state == FRAME_CLEAR), "frame_clear follows CLEAR");
      check(frame_run == (core_state == FRAME_RUN), "frame_run follows RUN");
    end
    if (frame_close) begin
      close_pulses <= close_pulses + 1;
      check(front_history[1:0] == 2'b11, "frame_close without two idle front cycles");
      check(flush_cycle > front_busy_len, "frame_close before the front drained");
    end
    if (frame_dump) begin
      dump_pulses <= dump_pulses + 1;
      check(closed, "frame_dump before frame_close");
      check(back_history[1:0] == 2'b11, "frame_dump without two idle back cycles");
      check(close_cycle > 2 + back_busy_len, "frame_dump before the back drained");
    end
    if (frame_close) closed <= 1'b1;
    if (frame_start) closed <= 1'b0;
    if (dump_done) dump_seen_done <= 1'b1;
    if (frame_start) dump_seen_done <= 1'b0;
    if (core_done & ~done_prev & ~rst_core) begin
      check(dump_seen_done, "DONE before dump_done");
      check(axi_history[1:0] == 2'b11, "DONE without axi_idle");
    end
    if (frame_drain) begin
      check(~frame_run, "frame_run and frame_drain together");
    end
  end

  // register port master
  // Inputs change at falling clk_reg edges. A ready seen high there is still
  // high at the next rising edge, where the transfer then happens.
  bit bfm_abort;

  task automatic aw_send(input logic [11:0] addr);
    @(negedge clk_reg);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    while (!s_axil_awready && !bfm_abort) @(negedge clk_reg);
    @(negedge clk_reg);
    s_axil_awvalid = 1'b0;
  endtask

  task automatic w_send(input logic [31:0] data, input logic [3:0] strb);
    @(negedge clk_reg);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    while (!s_axil_wready && !bfm_abort) @(negedge clk_reg);
    @(negedge clk_reg);
    s_axil_wvalid = 1'b0;
  endtask

  // responses are counted at the rising edge where they transfer
  int b_count;
  int r_count;
  logic [31:0] r_data;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  always @(posedge clk_reg) begin
    if (s_axil_bvalid && s_axil_bready) begin
      b_count <= b_count + 1;
      b_resp <= s_axil_bresp;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_count <= r_count + 1;
      r_data <= s_axil_rdata;
      r_resp <= s_axil_rresp;
    end
  end

  task automatic b_wait(input int count_before);
    while ((b_count == count_before) && !bfm_abort) @(negedge clk_reg);
    if (!bfm_abort) begin
      check(b_resp == 2'b00, "BRESP not OKAY");
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int count_before;
    count_before = b_count;
    fork
      aw_send(addr);
      w_send(data, strb);
    join
    b_wait(count_before);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int count_before;
    count_before = r_count;
    @(negedge clk_reg);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    while (!s_axil_arready && !bfm_abort) @(negedge clk_reg);
    @(negedge clk_reg);
    s_axil_arvalid = 1'b0;
    while ((r_count == count_before) && !bfm_abort) @(negedge clk_reg);
    data = r_data;
    if (!bfm_abort) begin
      check(r_resp == 2'b00, "RRESP not OKAY");
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == value, $sformatf("%s: read 0x%08x at 0x%03x, expected 0x%08x", what, data, addr, value));
  endtask

  task automatic reg_cycles(input int n);
    repeat (n) @(negedge clk_reg);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit, input string what);
    int n;
    n = 0;
    while ((core_state != state) && (n < limit)) begin
      @(negedge clk_reg);
      n++;
    end
    check(core_state == state, what);
  endtask

  // both resets from the pins, longer than their minimum
  task automatic reset_both();
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_cycles(12);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_cycles(8);
  endtask

  task automatic reset_reg_pin(input int len);
    bfm_abort = 1'b1;
    @(negedge clk_reg);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    rst_reg_n = 1'b0;
    reg_cycles(len);
    rst_reg_n = 1'b1;
    bfm_abort = 1'b0;
    reg_cycles(6);
  endtask

  task automatic reset_core_pin(input int len);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (len) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  // START through CLEAR to RUN
  task automatic frame_begin();
    reg_write(A_CTRL, 32'h1);
    wait_state(FRAME_CLEAR, 4, "START takes the core to CLEAR");
    wait_state(FRAME_RUN, CLEAR_CYCLES / 2 + 8, "CLEAR ends in RUN after clear_done");
  endtask

  task automatic frame_flush();
    reg_write(A_CTRL, 32'h2);
    wait_state(FRAME_FLUSH, 4, "FLUSH takes the core to FLUSH");
    wait_state(FRAME_IDLE, 200, "FLUSH ends in IDLE");
  endtask

  logic [31:0] status;
  int starts_before;
  int result_taken;
  int result_dropped;

  initial begin
    reset_both();

    // reset values and identification
    phase = "reset values and identification";
    expect_read(A_ID, 32'h5042_4301, "ID");
    expect_read(A_DRAIN_IDLE, 32'd64, "DRAIN_IDLE reset value");
    expect_read(A_STATUS, 32'h0, "STATUS after reset");
    expect_read(A_CTRL, 32'h0, "CTRL reads 0");
    check(irq == 1'b0, "irq low after reset");

    // write and read back through the field masks
    phase = "write and read back through the field masks";
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(A_BLOCK_BASE_LO, 32'hFFFF_FFFF);
    reg_write(A_BLOCK_BASE_HI, 32'hFFFF_FFFF);
    reg_write(A_BLOCK_SIZE, 32'hDEAD_BEEF);
    reg_write(A_CHUNK_BASE_LO, 32'hFFFF_FFFF);
    reg_write(A_CHUNK_BASE_HI, 32'h0000_00A5);
    reg_write(A_CHUNK_COUNT, 32'hFFFF_FFFF);
    reg_write(A_GRID, 32'hFFFF_FFFF);
    reg_write(A_DRAIN_IDLE, 32'h1234_5678);
    reg_write(A_DUMP_BASE_LO, 32'h1357_9BDF);
    reg_write(A_DUMP_BASE_HI, 32'h0000_003C);
    expect_read(A_IRQ_ENABLE, 32'h3, "IRQ_ENABLE mask");
    expect_read(A_BLOCK_BASE_LO, 32'hFFFF_FFE0, "BLOCK_BASE_LO mask");
    expect_read(A_BLOCK_BASE_HI, 32'hFF, "BLOCK_BASE_HI mask");
    expect_read(A_BLOCK_SIZE, 32'hDEAD_BEEF, "BLOCK_SIZE");
    expect_read(A_CHUNK_BASE_LO, 32'hFFFF_FC00, "CHUNK_BASE_LO mask");
    expect_read(A_CHUNK_BASE_HI, 32'hA5, "CHUNK_BASE_HI");
    expect_read(A_CHUNK_COUNT, 32'h0FFF_FFFF, "CHUNK_COUNT mask");
    expect_read(A_GRID, 32'h3F3F, "GRID mask");
    expect_read(A_DRAIN_IDLE, 32'h5678, "DRAIN_IDLE mask");
    expect_read(A_DUMP_BASE_LO, 32'h1357_9BC0, "DUMP_BASE_LO mask");
    expect_read(A_DUMP_BASE_HI, 32'h3C, "DUMP_BASE_HI");
    check(reg_block_base == {8'hFF, 27'h7FF_FFFF}, "reg_block_base");
    check(reg_chunk_base == {8'hA5, 22'h3F_FFFF}, "reg_chunk_base");
    check(reg_dump_base == {8'h3C, 27'(32'h1357_9BC0 >> 5)}, "reg_dump_base");
    check(reg_drain_idle == 16'h5678, "reg_drain_idle");

    // byte strobes
    phase = "byte strobes";
    reg_write(A_BLOCK_SIZE, 32'h1122_3344, 4'b0101);
    expect_read(A_BLOCK_SIZE, 32'hDE22_BE44, "BLOCK_SIZE with wstrb 0101");
    reg_write(A_BLOCK_SIZE, 32'h5566_7788, 4'b1000);
    expect_read(A_BLOCK_SIZE, 32'h5522_BE44, "BLOCK_SIZE with wstrb 1000");
    reg_write(A_BLOCK_SIZE, 32'hFFFF_FFFF, 4'b0000);
    expect_read(A_BLOCK_SIZE, 32'h5522_BE44, "BLOCK_SIZE with wstrb 0000");

    // read-only and unmapped addresses
    phase = "read-only and unmapped addresses";
    reg_write(A_ID, 32'h0);
    expect_read(A_ID, 32'h5042_4301, "ID after a write");
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    expect_read(12'h0FC, 32'h0, "unmapped reads 0");
    reg_write(A_TRIANGLES, 32'hFFFF_FFFF);
    expect_read(A_TRIANGLES, 32'h0, "TRIANGLES after a write");
    expect_read(12'h038, 32'h0, "hole at 0x038 reads 0");

    // a read and a write in the same cycle: the read is served first
    phase = "a read and a write in the same cycle: the read is served first";
    reg_write(A_BLOCK_SIZE, 32'h0000_0100);
    fork
      reg_write(A_BLOCK_SIZE, 32'h0000_0200);
      expect_read(A_BLOCK_SIZE, 32'h0000_0100, "read before a write of the same cycle");
    join
    expect_read(A_BLOCK_SIZE, 32'h0000_0200, "write after the read");

    // bready low holds the response
    phase = "bready low holds the response";
    fork
      reg_write(A_CHUNK_COUNT, 32'h0000_0400);
      begin
        s_axil_bready = 1'b0;
        reg_cycles(10);
        check(s_axil_bvalid == 1'b1, "bvalid held while bready low");
        s_axil_bready = 1'b1;
      end
    join
    expect_read(A_CHUNK_COUNT, 32'h0000_0400, "CHUNK_COUNT after a held response");

    // frame with configuration copy, GRID 0 taken as 32
    phase = "frame with configuration copy, GRID 0 taken as 32";
    reg_write(A_GRID, 32'h0000_0500);
    reg_write(A_IRQ_ENABLE, 32'h1);
    reg_write(A_DRAIN_IDLE, 32'd64);
    ev_enable = 1'b1;
    frame_begin();
    check(start_pulses == 1, "one frame_start");
    check(cfg_tiles_x == 6'd32, "GRID.TILES_X 0 taken as 32");
    check(cfg_tiles_y == 6'd5, "GRID.TILES_Y copied");
    check(cfg_block_size == 32'h200, "BLOCK_SIZE copied");
    check(cfg_chunk_count == 28'h400, "CHUNK_COUNT copied");
    check(cfg_block_base == reg_block_base, "BLOCK_BASE copied");
    check(cfg_chunk_base == reg_chunk_base, "CHUNK_BASE copied");
    check(cfg_dump_base == reg_dump_base, "DUMP_BASE copied");
    check(cfg_drain_idle == 16'd64, "DRAIN_IDLE copied");
    reg_write(A_BLOCK_SIZE, 32'h0000_0300);
    expect_read(A_BLOCK_SIZE, 32'h0000_0300, "register written during RUN reads back");
    check(cfg_block_size == 32'h200, "copy unchanged by a write during RUN");

    // rejections
    phase = "rejections";
    reg_write(A_CTRL, 32'h1);
    reg_read(A_STATUS, status);
    check(status[6] == 1'b1, "START in RUN sets REJECT");
    check(status[2:0] == FRAME_RUN, "START in RUN leaves RUN");
    check(start_pulses == 1, "rejected START gives no frame_start");
    reg_write(A_STATUS, 32'h40);
    reg_read(A_STATUS, status);
    check(status[6] == 1'b0, "REJECT cleared by W1C");

    // FLUSH through close, dump and the AXI wait
    phase = "FLUSH through close, dump and the AXI wait";
    reg_cycles(40);
    ev_enable = 1'b0;
    reg_cycles(4);
    frame_flush();
    check(close_pulses == 1, "one frame_close");
    check(dump_pulses == 1, "one frame_dump");
    reg_read(A_STATUS, status);
    check(status[4] == 1'b1, "DONE after FLUSH");
    check(status[2:0] == FRAME_IDLE, "IDLE after FLUSH");
    reg_cycles(2);
    check(irq == 1'b1, "irq with DONE enabled");
    for (int i = 0; i < 6; i++) begin
      expect_read(A_TRIANGLES + 12'(4 * i), ev_model[i], $sformatf("counter %0d", i));
    end
    check(ev_model[0] > 0, "events were counted");

    // W1C of DONE and irq
    phase = "W1C of DONE and irq";
    reg_write(A_STATUS, 32'h10);
    reg_read(A_STATUS, status);
    check(status[4] == 1'b0, "DONE cleared by W1C");
    reg_cycles(2);
    check(irq == 1'b0, "irq low after W1C");

    // FLUSH in IDLE is rejected, START with FLUSH rejects the FLUSH
    phase = "FLUSH in IDLE is rejected, START with FLUSH rejects the FLUSH";
    reg_write(A_CTRL, 32'h2);
    reg_read(A_STATUS, status);
    check(status[6] == 1'b1, "FLUSH in IDLE sets REJECT");
    check(status[2:0] == FRAME_IDLE, "FLUSH in IDLE stays IDLE");
    reg_write(A_STATUS, 32'h40);
    reg_write(A_CTRL, 32'h3);
    reg_read(A_STATUS, status);
    check(status[6] == 1'b1, "START with FLUSH rejects the FLUSH");
    check(status[2:0] == FRAME_CLEAR, "START with FLUSH takes START");
    check(start_pulses == 2, "START with FLUSH gives one frame_start");
    for (int i = 0; i < 6; i++) begin
      expect_read(A_TRIANGLES + 12'(4 * i), 32'd0, $sformatf("counter %0d cleared at START", i));
    end
    reg_write(A_STATUS, 32'h40);
    wait_state(FRAME_RUN, CLEAR_CYCLES, "RUN after START with FLUSH");

    // error: STOP, wait for the AXI side, first code kept
    phase = "error: STOP, wait for the AXI side, first code kept";
    reg_write(A_IRQ_ENABLE, 32'h2);
    @(negedge clk_core);
    err_block_region = 1'b1;
    @(negedge clk_core);
    err_block_region = 1'b0;
    err_bresp = 1'b1;
    @(negedge clk_core);
    err_bresp = 1'b0;
    reg_read(A_STATUS, status);
    check(status[2:0] == FRAME_STOP, "error takes the core to STOP");
    check(status[5] == 1'b0, "ERROR waits for axi_idle");
    check(abort_pulses == 1, "one frame_abort");
    wait_state(FRAME_IDLE, 100, "STOP ends in IDLE");
    reg_read(A_STATUS, status);
    check(status[5] == 1'b1, "ERROR set");
    check(status[11:8] == 4'd2, "first error code kept");
    reg_cycles(2);
    check(irq == 1'b1, "irq with ERROR enabled");
    reg_write(A_STATUS, 32'h20);
    reg_read(A_STATUS, status);
    check(status[5] == 1'b0 && status[11:8] == 4'd0, "ERROR and CODE cleared by W1C");
    reg_cycles(2);
    check(irq == 1'b0, "irq low after ERROR W1C");

    // register reset alone in the middle of a START
    phase = "register reset alone in the middle of a START";
    result_taken = 0;
    result_dropped = 0;
    for (int k = 0; k < 12; k++) begin
      reset_both();
      starts_before = start_pulses;
      fork
        reg_write(A_CTRL, 32'h1);
        begin
          reg_cycles(k);
          reset_reg_pin(9);
        end
      join
      reg_cycles(20);
      reg_read(A_STATUS, status);
      check(start_pulses - starts_before <= 1, $sformatf("reg reset at %0d: START seen twice", k));
      check(status[6] == 1'b0, $sformatf("reg reset at %0d: REJECT invented", k));
      if (start_pulses - starts_before == 1) begin
        result_taken++;
        check(status[2:0] == FRAME_CLEAR, $sformatf("reg reset at %0d: taken START not in CLEAR", k));
      end else begin
        result_dropped++;
        check(status[2:0] == FRAME_IDLE, $sformatf("reg reset at %0d: dropped START not in IDLE", k));
      end
    end
    check(result_taken > 0 && result_dropped > 0, "register reset sweep covers both outcomes");
    $display("register reset during START: %0d taken, %0d dropped", result_taken, result_dropped);

    // register reset alone in the middle of a FLUSH, frame completes
    phase = "register reset alone in the middle of a FLUSH, frame completes";
    result_taken = 0;
    result_dropped = 0;
    for (int k = 0; k < 12; k++) begin
      reset_both();
      frame_begin();
      fork
        reg_write(A_CTRL, 32'h2);
        begin
          reg_cycles(k);
          reset_reg_pin(9);
        end
      join
      reg_cycles(150);
      reg_read(A_STATUS, status);
      check(status[6] == 1'b0, $sformatf("reg reset at %0d: FLUSH seen twice", k));
      if (status[4]) begin
        result_taken++;
        check(status[2:0] == FRAME_IDLE, $sformatf("reg reset at %0d: DONE not in IDLE", k));
      end else begin
        result_dropped++;
        check(status[2:0] == FRAME_RUN, $sformatf("reg reset at %0d: dropped FLUSH not in RUN", k));
      end
    end
    check(result_taken > 0 && result_dropped > 0, "register reset FLUSH sweep covers both outcomes");
    $display("register reset during FLUSH: %0d taken, %0d dropped", result_taken, result_dropped);

    // core reset alone in the middle of a START
    phase = "core reset alone in the middle of a START";
    for (int k = 0; k < 16; k++) begin
      reset_both();
      fork
        reg_write(A_CTRL, 32'h1);
        begin
          repeat (k) @(negedge clk_core);
          reset_core_pin(20);
        end
      join
      starts_before = start_pulses;
      reg_cycles(20);
      reg_read(A_STATUS, status);
      check(start_pulses == starts_before, $sformatf("core reset at %0d: START invented after reset", k));
      check(status[6] == 1'b0, $sformatf("core reset at %0d: REJECT set", k));
      check(status[2:0] == FRAME_IDLE, $sformatf("core reset at %0d: not IDLE", k));
      frame_begin();
      check(start_pulses == starts_before + 1, $sformatf("core reset at %0d: next START not taken once", k));
    end

    // commands during core reset are ignored without REJECT, status reads reset values
    phase = "commands during core reset are ignored without REJECT, status reads reset values";
    reset_both();
    frame_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reg_cycles(4);
    reg_read(A_STATUS, status);
    check(status == 32'h80, "STATUS in core reset is IDLE with bit 7");
    expect_read(A_TRIANGLES, 32'd0, "TRIANGLES in core reset");
    starts_before = start_pulses;
    reg_write(A_CTRL, 32'h1);
    reg_write(A_CTRL, 32'h2);
    reg_cycles(4);
    rst_core_n = 1'b1;
    reg_cycles(10);
    reg_read(A_STATUS, status);
    check(status == 32'h0, "commands in core reset ignored without REJECT");
    check(start_pulses == starts_before, "no frame_start from a command in core reset");

    // first access after the register reset: transfers waiting during reset
    phase = "first access after the register reset: transfers waiting during reset";
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_cycles(9);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = A_BLOCK_SIZE;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_0777;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = A_ID;
    check(~s_axil_awready & ~s_axil_wready & ~s_axil_arready, "readies low in reset");
    check(~s_axil_bvalid & ~s_axil_rvalid & ~irq, "valids and irq low in reset");
    rst_reg_n = 1'b1;
    begin
      int n;
      n = 0;
      while (!s_axil_arready && n < 20) begin
        @(negedge clk_reg);
        n++;
      end
      check(s_axil_arready & s_axil_awready & s_axil_wready, "readies rise together after reset");
      @(negedge clk_reg);
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      check(~s_axil_arready & ~s_axil_awready & ~s_axil_wready, "first transfers taken");
      n = 0;
      while (!s_axil_rvalid && n < 10) begin
        @(negedge clk_reg);
        n++;
      end
      check(s_axil_rvalid && s_axil_rdata == 32'h5042_4301, "first read after reset answered");
      @(negedge clk_reg);
      n = 0;
      while (!s_axil_bvalid && n < 10) begin
        @(negedge clk_reg);
        n++;
      end
      check(s_axil_bvalid, "first write after reset answered");
      @(negedge clk_reg);
    end
    expect_read(A_BLOCK_SIZE, 32'h0000_0777, "first write after reset stored");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "pbc_regs_tb FAILED");
    end
    $display("pbc_regs_tb PASSED");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "pbc_regs_tb timeout");
  end

endmodule

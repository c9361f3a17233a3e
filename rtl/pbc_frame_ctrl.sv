module pbc_frame_ctrl
  import pbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [34:0] reg_block_base,
  input  logic [31:0] reg_block_size,
  input  logic [29:0] reg_chunk_base,
  input  logic [27:0] reg_chunk_count,
  input  logic [34:0] reg_dump_base,
  input  logic [5:0]  reg_tiles_x,
  input  logic [5:0]  reg_tiles_y,
  input  logic [15:0] reg_drain_idle,
  input  logic        reg_start_toggle,
  input  logic        reg_flush_toggle,
  input  logic        reg_clear_done_toggle,
  input  logic        reg_clear_error_toggle,
  input  logic        reg_clear_reject_toggle,
  input  logic        reg_in_reset,

  input  logic        front_idle,
  input  logic        back_idle,
  input  logic        clear_done,
  input  logic        dump_done,
  input  logic        axi_idle,
  input  logic        err_bresp,
  input  logic        err_block_region,
  input  logic        err_chunk_pool,
  input  logic        ev_triangle,
  input  logic        ev_vertex,
  input  logic        ev_restart,
  input  logic        ev_block,
  input  logic        ev_entry,
  input  logic        ev_beat,

  output logic        frame_start,
  output logic        frame_clear,
  output logic        frame_run,
  output logic        frame_drain,
  output logic        frame_close,
  output logic        frame_dump,
  output logic        frame_abort,
  output logic [34:0] cfg_block_base,
  output logic [31:0] cfg_block_size,
  output logic [29:0] cfg_chunk_base,
  output logic [27:0] cfg_chunk_count,
  output logic [34:0] cfg_dump_base,
  output logic [5:0]  cfg_tiles_x,
  output logic [5:0]  cfg_tiles_y,
  output logic [15:0] cfg_drain_idle,

  output logic [2:0]  core_state,
  output logic        core_done,
  output logic        core_error,
  output logic        core_reject,
  output logic [3:0]  core_code,
  output logic        core_in_reset,
  output logic [31:0] core_triangles,
  output logic [31:0] core_vertices,
  output logic [31:0] core_blocks,
  output logic [31:0] core_restarts,
  output logic [31:0] core_entries,
  output logic [31:0] core_beats
);

  // flush steps
  localparam logic [1:0] STEP_FRONT = 2'd0;
  localparam logic [1:0] STEP_BACK = 2'd1;
  localparam logic [1:0] STEP_DUMP = 2'd2;
  localparam logic [1:0] STEP_AXI = 2'd3;

  // An idle input counts only after it has been high for eight cycles in a
  // row within the step. Up to four cover the registered path from a state
  // change or pulse of this unit through a unit's input register and state to
  // its registered idle (a triangle can still be transferred in the first
  // FLUSH cycle, and the close item needs the coder and the assembler input).
  // The other four cover an item moving between units whose idles are
  // registered at different stages.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  localparam int COUNTERS = 6;

  logic [2:0]  state;
  logic [1:0]  step;
  logic [2:0]  idle_count;
  logic [3:0]  stop_code;
  logic        done_q;
  logic        error_q;
  logic        reject_q;
  logic [3:0]  code_q;
  logic        in_reset_q;

  logic        start_seen;
  logic        flush_seen;
  logic        clear_done_seen;
  logic        clear_error_seen;
  logic        clear_reject_seen;

  logic        frame_start_q;
  logic        frame_clear_q;
  logic        frame_run_q;
  logic        frame_drain_q;
  logic        frame_close_q;
  logic        frame_dump_q;
  logic        frame_abort_q;

  logic [34:0] block_base_q;
  logic [31:0] block_size_q;
  logic [29:0] chunk_base_q;
  logic [27:0] chunk_count_q;
  logic [34:0] dump_base_q;
  logic [5:0]  tiles_x_q;
  logic [5:0]  tiles_y_q;
  logic [15:0] drain_idle_q;

  logic [31:0] count_q [COUNTERS];
  logic [COUNTERS-1:0] events;

  logic        start_cmd;
  logic        flush_cmd;
  logic        clear_done_cmd;
  logic        clear_error_cmd;
  logic        clear_reject_cmd;
  logic        start_take;
  logic        start_q;
  logic        flush_take;
  logic        reject_set;
  logic        error_event;
  logic [3:0]  error_code;
  logic        watched_idle;
  logic        settled;
  logic        close_issue;
  logic        dump_issue;
  logic        flush_end;
  logic        stop_end;
  logic [2:0]  state_next;
  logic [1:0]  step_next;

  // command toggles
  // The copies follow the toggles in every cycle and have no reset, so a
  // toggle that moves while either domain is in reset is absorbed, never acted on.
  always_ff @(posedge clk) begin
    start_seen <= reg_start_toggle;
    flush_seen <= reg_flush_toggle;
    clear_done_seen <= reg_clear_done_toggle;
    clear_error_seen <= reg_clear_error_toggle;
    clear_reject_seen <= reg_clear_reject_toggle;
  end

  assign start_cmd = (reg_start_toggle ^ start_seen) & ~reg_in_reset;
  assign flush_cmd = (reg_flush_toggle ^ flush_seen) & ~reg_in_reset;
  assign clear_done_cmd = (reg_clear_done_toggle ^ clear_done_seen) & ~reg_in_reset;
  assign clear_error_cmd = (reg_clear_error_toggle ^ clear_error_seen) & ~reg_in_reset;
  assign clear_reject_cmd = (reg_clear_reject_toggle ^ clear_reject_seen) & ~reg_in_reset;

  // errors, lowest code first
  assign error_event = ((state == FRAME_RUN) | (state == FRAME_FLUSH)) & (err_bresp | err_block_region | err_chunk_pool);

  always_comb begin
    if (err_bresp) begin
      error_code = ERR_BRESP;
    end else if (err_block_region) begin
      error_code = ERR_BLOCK_REGION;
    end else begin
      error_code = ERR_CHUNK_POOL;
    end
  end

  // a FLUSH written with START sees the state after the START, which is never RUN
  assign start_take = start_cmd & (state == FRAME_IDLE) & ~start_q;
  assign flush_take = flush_cmd & (state == FRAME_RUN) & ~error_event;
  assign reject_set = (start_cmd & ~start_take) | (flush_cmd & ~flush_take);

  // consecutive idle cycles
  always_comb begin
    if ((state == FRAME_FLUSH) & (step == STEP_FRONT)) begin
      watched_idle = front_idle;
    end else if ((state == FRAME_FLUSH) & (step == STEP_BACK)) begin
      watched_idle = back_idle;
    end else begin
      watched_idle = axi_idle;
    end
  end

  assign settled = watched_idle & (idle_count == SETTLE_LAST);

  assign close_issue = (state == FRAME_FLUSH) & (step == STEP_FRONT) & settled & ~error_event;
  assign dump_issue = (state == FRAME_FLUSH) & (step == STEP_BACK) & settled & ~error_event;
  assign flush_end = (state == FRAME_FLUSH) & (step == STEP_AXI) & settled & ~error_event;
  assign stop_end = (state == FRAME_STOP) & settled;

  // next state
  always_comb begin
    state_next = state;
    step_next = step;
    case (state)
      FRAME_IDLE: begin
        if (start_q) begin
          state_next = FRAME_CLEAR;
        end
      end
      FRAME_CLEAR: begin
        if (clear_done) begin
          state_next = FRAME_RUN;
        end
      end
      FRAME_RUN: begin
        if (error_event) begin
          state_next = FRAME_STOP;
        end else if (flush_take) begin
          state_next = FRAME_FLUSH;
          step_next = STEP_FRONT;
        end
      end
      FRAME_FLUSH: begin
        if (error_event) begin
          state_next = FRAME_STOP;
        end else if (close_issue) begin
          step_next = STEP_BACK;
        end else if (dump_issue) begin
          step_next = STEP_DUMP;
        end else if ((step == STEP_DUMP) & dump_done) begin
          step_next = STEP_AXI;
        end else if (flush_end) begin
          state_next = FRAME_IDLE;
        end
      end
      FRAME_STOP: begin
        if (stop_end) begin
          state_next = FRAME_IDLE;
        end
      end
      default: begin
        state_next = FRAME_IDLE;
      end
    endcase
  end

  // A taken START waits one cycle in a flop, which then drives the wide
  // configuration copy and counter clear instead of the toggle compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start_take;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FRAME_IDLE;
      step <= STEP_FRONT;
      idle_count <= 3'd0;
    end else begin
      state <= state_next;
      step <= step_next;
      if ((state_next != state) | (step_next != step) | ~watched_idle) begin
        idle_count <= 3'd0;
      end else if (idle_count != SETTLE_LAST) begin
        idle_count <= idle_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_event & (state_next == FRAME_STOP)) begin
      stop_code <= error_code;
    end
  end

  // frame controls
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_q <= 1'b0;
      frame_clear_q <= 1'b0;
      frame_run_q <= 1'b0;
      frame_drain_q <= 1'b0;
      frame_close_q <= 1'b0;
      frame_dump_q <= 1'b0;
      frame_abort_q <= 1'b0;
    end else begin
      frame_start_q <= start_q;
      frame_clear_q <= state_next == FRAME_CLEAR;
      frame_run_q <= state_next == FRAME_RUN;
      frame_drain_q <= state_next == FRAME_FLUSH;
      frame_close_q <= close_issue;
      frame_dump_q <= dump_issue;
      frame_abort_q <= (state != FRAME_STOP) & (state_next == FRAME_STOP);
    end
  end

  // configuration copy at START
  always_ff @(posedge clk) begin
    if (start_q) begin
      block_base_q <= reg_block_base;
      block_size_q <= reg_block_size;
      chunk_base_q <= reg_chunk_base;
      chunk_count_q <= reg_chunk_count;
      dump_base_q <= reg_dump_base;
      drain_idle_q <= reg_drain_idle;
      tiles_x_q <= reg_tiles_x;
      tiles_y_q <= reg_tiles_y;
      // grid 0 stands for 32, and larger values are held to 32
      if ((reg_tiles_x == 6'd0) | (reg_tiles_x > 6'd32)) begin
        tiles_x_q <= 6'd32;
      end
      if ((reg_tiles_y == 6'd0) | (reg_tiles_y > 6'd32)) begin
        tiles_y_q <= 6'd32;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      reject_q <= 1'b0;
      code_q <= 4'd0;
    end else begin
      if (flush_end) begin
        done_q <= 1'b1;
      end else if (clear_done_cmd) begin
        done_q <= 1'b0;
      end

      if (stop_end & ~error_q) begin
        error_q <= 1'b1;
        code_q <= stop_code;
      end else if (clear_error_cmd) begin
        error_q <= 1'b0;
        code_q <= 4'd0;
      end

      if (reject_set) begin
        reject_q <= 1'b1;
      end else if (clear_reject_cmd) begin
        reject_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_reset_q <= rst;
  end

  // event counters
  assign events = {ev_beat, ev_entry, ev_restart, ev_block, ev_vertex, ev_triangle};

  // The increment carries are formed by a parallel prefix of the count bits,
  // written out so that synthesis keeps a five-level carry instead of a ripple.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [31:0] prefix [6];
    logic [31:0] count_plus;

    assign prefix[0] = count_q[c];

    for (genvar l = 0; l < 5; l++) begin : g_level
      for (genvar i = 0; i < 32; i++) begin : g_bit
        if (i >= (1 << l)) begin : g_join
          assign prefix[l + 1][i] = prefix[l][i] & prefix[l][i - (1 << l)];
        end else begin : g_pass
          assign prefix[l + 1][i] = prefix[l][i];
        end
      end
    end

    assign count_plus = count_q[c] ^ {prefix[5][30:0], 1'b1};

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[c] <= 32'd0;
      end else if (start_q) begin
        count_q[c] <= {31'd0, events[c]};
      end else if (events[c]) begin
        count_q[c] <= count_plus;
      end
    end
  end

  // outputs
  assign frame_start = frame_start_q;
  assign frame_clear = frame_clear_q;
  assign frame_run = frame_run_q;
  assign frame_drain = frame_drain_q;
  assign frame_close = frame_close_q;
  assign frame_dump = frame_dump_q;
  assign frame_abort = frame_abort_q;

  assign cfg_block_base = block_base_q;
  assign cfg_block_size = block_size_q;
  assign cfg_chunk_base = chunk_base_q;
  assign cfg_chunk_count = chunk_count_q;
  assign cfg_dump_base = dump_base_q;
  assign cfg_tiles_x = tiles_x_q;
  assign cfg_tiles_y = tiles_y_q;
  assign cfg_drain_idle = drain_idle_q;

  assign core_state = state;
  assign core_done = done_q;
  assign core_error = error_q;
  assign core_reject = reject_q;
  assign core_code = code_q;
  assign core_in_reset = in_reset_q;
  assign core_triangles = count_q[0];
  assign core_vertices = count_q[1];
  assign core_blocks = count_q[2];
  assign core_restarts = count_q[3];
  assign core_entries = count_q[4];
  assign core_beats = count_q[5];

endmodule

`timescale 1ps/1ps

module reset_xsim_tb;

  localparam int CORE_HALF_PS = 625;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int CONTROL_COUNT = 11;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  logic        m_axi_awready = 1'b0;
  logic        m_axi_wready = 1'b0;
  logic        m_axi_bvalid = 1'b0;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bready = 1'b0;
  logic        s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rready = 1'b0;

  logic         vtx_ready;
  logic         tri_ready;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  // valid and ready inputs idle, payload inputs unknown while not valid
  duxbury_pbc dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .vtx_valid      (1'b0),
    .vtx_ready      (vtx_ready),
    .vtx_slot       ('x),
    .vtx_record     ('x),
    .tri_valid      (1'b0),
    .tri_ready      (tri_ready),
    .tri_slot0      ('x),
    .tri_slot1      ('x),
    .tri_slot2      ('x),
    .tri_bbox       ('x),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  ('x),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  ('x),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // clk_reg rises with every second rising edge of clk_core
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #CORE_HALF_PS;
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #CORE_HALF_PS;
      clk_core = 1'b0;
    end
  end

  // both resets from time zero, each released after its minimum length
  int core_edges = 0;
  int reg_edges = 0;

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  // sample mid-cycle, before a release on the same falling edge
  string names [CONTROL_COUNT] = '{"vtx_ready", "tri_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
                                   "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
                                   "s_axil_rvalid", "irq"};
  logic [CONTROL_COUNT-1:0] control;
  int known_from [CONTROL_COUNT];
  int unknown_samples = 0;
  int payload_unknown_samples = 0;
  string phase = "end of reset";

  assign control = {irq, s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready, s_axil_awready,
                    m_axi_bready, m_axi_wvalid, m_axi_awvalid, tri_ready, vtx_ready};

  initial begin
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      known_from[i] = -1;
    end
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if ($isunknown(control[i])) begin
        known_from[i] = -1;
        if (core_edges >= CORE_RESET_CYCLES) begin
          $display("UNKNOWN %s = %b after clk_core edge %0d (%s)", names[i], control[i], core_edges, phase);
          unknown_samples++;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = core_edges;
      end
    end

    if (core_edges == CORE_RESET_CYCLES) begin
      $display("END_OF_RESET control %b awlen %h wlast %b", control, m_axi_awlen, m_axi_wlast);
      phase = "idle";
    end
    if (core_edges >= CORE_RESET_CYCLES && core_edges <= CORE_RESET_CYCLES + IDLE_CYCLES
        && $isunknown({m_axi_awlen, m_axi_wlast})) begin
      payload_unknown_samples++;
    end

    if (core_edges == CORE_RESET_CYCLES) begin
      rst_core_n = 1'b1;
    end
    if (reg_edges == REG_RESET_CYCLES && !rst_reg_n) begin
      rst_reg_n = 1'b1;
    end
  end

  // fabric slave, always ready, one OKAY response for each burst
  int bursts_open = 0;

  always @(posedge clk_core) begin
    if (m_axi_awvalid && m_axi_awready) begin
      bursts_open++;
    end
    if (m_axi_bvalid && m_axi_bready) begin
      bursts_open--;
    end
  end

  always @(negedge clk_core) begin
    m_axi_bvalid = bursts_open > 0;
    m_axi_bid = m_axi_bvalid ? 4'h0 : 'x;
    m_axi_bresp = m_axi_bvalid ? 2'b00 : 'x;
  end

  // register port accesses, driven mid-cycle of clk_core
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;

    @(negedge clk_core);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_reg);
      address_taken |= s_axil_awvalid && s_axil_awready;
      data_taken |= s_axil_wvalid && s_axil_wready;
      @(negedge clk_core);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
    do begin
      @(posedge clk_reg);
    end while (!s_axil_bvalid);
    @(negedge clk_core);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_core);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    do begin
      @(posedge clk_reg);
    end while (!s_axil_arready);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    do begin
      @(posedge clk_reg);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(negedge clk_core);
    s_axil_rready = 1'b0;
  endtask

  // an empty frame with every register at its reset value, so that DONE meets IRQ_ENABLE
  logic [31:0] status;

  initial begin
    wait (core_edges == CORE_RESET_CYCLES + IDLE_CYCLES);
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      $display("KNOWN %s from clk_core edge %0d", names[i], known_from[i]);
    end
    $display("PAYLOAD awlen %h wlast %b, unknown in %0d of %0d idle samples", m_axi_awlen, m_axi_wlast,
             payload_unknown_samples, IDLE_CYCLES + 1);

    phase = "empty frame";
    @(negedge clk_core);
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    register_write(12'h004, 32'h1);
    repeat (400) @(posedge clk_core);
    register_write(12'h004, 32'h2);
    status = 'x;
    for (int poll = 0; poll < 40; poll++) begin
      repeat (100) @(posedge clk_core);
      register_read(12'h008, status);
      if ($isunknown(status) || status[4] || status[5]) begin
        break;
      end
    end
    repeat (16) @(posedge clk_core);
    $display("FRAME status %h at clk_core edge %0d, irq %b", status, core_edges, irq);
    $display("DONE unknown_samples %0d", unknown_samples);
    $finish;
  end

endmodule

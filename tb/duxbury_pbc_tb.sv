`timescale 1ns/1ps

typedef struct {
  bit [7:0] slot;
  bit [127:0] rec;
  longint unsigned dep;
} vtx_item_t;

typedef struct {
  bit [7:0] s0;
  bit [7:0] s1;
  bit [7:0] s2;
  bit [31:0] bbox;
  longint unsigned dep;
  int unsigned pause = 0;
} tri_item_t;

class pbc_mesh_gen;

  bit gen_serial;
  longint unsigned gen_vtx_n;
  longint unsigned gen_tri_n;
  longint unsigned slot_vtx_idx [256];
  longint unsigned slot_tri_dep [256];
  bit gen_slot_ok [256];
  bit [7:0] next_slot;
  int slot_policy;
  int unsigned attr_serial;
  bit [7:0] recent_slots [$];

  vtx_item_t vq [$];
  tri_item_t tq [$];
  longint unsigned rng;

  function new();
    rng = 64'h2545_F491_4F6C_DD1D;
    gen_serial = 0;
    gen_vtx_n = 0;
    gen_tri_n = 0;
    next_slot = 0;
    slot_policy = 0;
    attr_serial = 0;
    gen_reset_slots();
  endfunction

  function void seed(int unsigned value);
    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
    void'(rnd());
  endfunction

  function int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function int unsigned urange(int unsigned lo, int unsigned hi);
    return lo + rnd() % (hi - lo + 1);
  endfunction

  function bit chance(int pct);
    return (rnd() % 100) < pct;
  endfunction

  function bit [31:0] make_box(int xmin, int ymin, int xmax, int ymax);
    return {ymax[7:0], xmax[7:0], ymin[7:0], xmin[7:0]};
  endfunction

  function void gen_reset_slots();
    for (int s = 0; s < 256; s++) begin
      gen_slot_ok[s] = 0;
      slot_vtx_idx[s] = 0;
      slot_tri_dep[s] = 0;
    end
    recent_slots.delete();
  endfunction

  function void gen_vertex(bit [7:0] slot, bit [127:0] rec);
    vtx_item_t it;
    it.slot = slot;
    it.rec = rec;
    it.dep = gen_serial ? gen_tri_n : slot_tri_dep[slot];
    vq.push_back(it);
    slot_vtx_idx[slot] = gen_vtx_n;
    slot_tri_dep[slot] = 0;
    gen_slot_ok[slot] = 1;
    gen_vtx_n++;
  endfunction

  function void gen_triangle(bit [7:0] s0, bit [7:0] s1, bit [7:0] s2, bit [31:0] bbox);
    tri_item_t it;
    longint unsigned d;
    it.s0 = s0;
    it.s1 = s1;
    it.s2 = s2;
    it.bbox = bbox;
    if (gen_serial) begin
      d = gen_vtx_n;
    end else begin
      d = 0;
      if (slot_vtx_idx[s0] + 1 > d) d = slot_vtx_idx[s0] + 1;
      if (slot_vtx_idx[s1] + 1 > d) d = slot_vtx_idx[s1] + 1;
      if (slot_vtx_idx[s2] + 1 > d) d = slot_vtx_idx[s2] + 1;
    end
    it.dep = d;
    tq.push_back(it);
    gen_tri_n++;
    slot_tri_dep[s0] = gen_tri_n;
    slot_tri_dep[s1] = gen_tri_n;
    slot_tri_dep[s2] = gen_tri_n;
  endfunction

  function bit [127:0] make_rec(int x, int y, int z);
    attr_serial++;
    return {attr_serial, z, y, x};
  endfunction

  function bit [7:0] alloc_slot();
    bit [7:0] s;
    if (slot_policy == 1) begin
      s = rnd();
    end else if (slot_policy == 2) begin
      s = next_slot;
      next_slot = 8'(next_slot + 1 + (rnd() % 3));
      return s;
    end else begin
      s = next_slot;
      next_slot++;
    end
    return s;
  endfunction

  function bit [7:0] new_vertex(int x, int y, int z);
    bit [7:0] s;
    s = alloc_slot();
    gen_vertex(s, make_rec(x, y, z));
    recent_slots.push_back(s);
    if (recent_slots.size() > 48) void'(recent_slots.pop_front());
    return s;
  endfunction

  function void gen_strip(int n, int x0, int y0, int step, bit [31:0] box_fixed, int box_mode);
    bit [7:0] a;
    bit [7:0] b;
    bit [7:0] nw;
    bit [31:0] box;
    a = new_vertex(x0, y0, 1000);
    b = new_vertex(x0 + step, y0 + 50, 1001);
    for (int k = 0; k < n; k++) begin
      nw = new_vertex(x0 + (k + 2) * step, y0 + ((k % 2) ? 50 : 0), 1002 + k);
      if (box_mode == 0) begin
        box = box_fixed;
      end else if (box_mode == 1) begin
        box = make_box((k / 128) % 32, 5, (k / 128) % 32, 5);
      end else begin
        box = make_box(k % 32, (k / 32) % 32, k % 32, (k / 32) % 32);
      end
      gen_triangle(a, b, nw, box);
      a = b;
      b = nw;
    end
  endfunction

  function void gen_restarts(int n, int x0, bit [31:0] box);
    bit [7:0] s0;
    bit [7:0] s1;
    bit [7:0] s2;
    for (int k = 0; k < n; k++) begin
      s0 = new_vertex(x0 + 30 * k, 10, 7);
      s1 = new_vertex(x0 + 30 * k + 10, 20, 8);
      s2 = new_vertex(x0 + 30 * k + 20, 10, 9);
      gen_triangle(s0, s1, s2, box);
    end
  endfunction

  // strip over slots taken in order, each vertex offered lead triangles before its first use, with a restart
  // of three new slots every period triangles and, once every group_every triangles, 16 slots written even
  // offsets first
  function void gen_lead_strip(int n, int period, int group_every, int lead, bit wide, int box_mode);
    int restart_at [$];
    if (period > 0) begin
      for (int k = period; k < n; k += period) restart_at.push_back(k);
    end
    gen_restart_strip(n, restart_at, group_every, lead, wide ? 32 : 8, box_mode);
  endfunction

  // the same strip with a restart at each triangle listed in restart_at (ascending), and positions that make
  // every block of 64 triangles 8, 16 or 32 bits wide
  function void gen_restart_strip(int n, int restart_at [$], int group_every, int lead, int width, int box_mode);
    int use_of [$];
    int last_use [$];
    int order [$];
    int pos_of [$];
    int tv [$];
    bit [31:0] tbox [$];
    int e0;
    int e1;
    int nv;
    int v0;
    int v;
    int k0;
    int dep;
    int lead_vertices;
    int blk;
    int j;
    int next_restart;
    bit restart;
    bit [7:0] slot0;
    bit [7:0] slot;
    bit [31:0] x;
    longint unsigned vbase;
    longint unsigned tbase;
    vtx_item_t vi;
    tri_item_t ti;
    slot0 = next_slot;
    vbase = gen_vtx_n;
    tbase = gen_tri_n;

    // triangles over vertex numbers in order of first use
    nv = 0;
    next_restart = 0;
    for (int k = 0; k < n; k++) begin
      restart = (k == 0);
      while (next_restart < restart_at.size() && restart_at[next_restart] <= k) begin
        if (restart_at[next_restart] == k) restart = 1;
        next_restart++;
      end
      if (restart) begin
        for (int i = 0; i < 3; i++) begin
          use_of.push_back(k);
          last_use.push_back(k);
        end
        tv.push_back(nv);
        tv.push_back(nv + 1);
        tv.push_back(nv + 2);
        e0 = nv + 1;
        e1 = nv + 2;
        nv += 3;
      end else begin
        use_of.push_back(k);
        last_use.push_back(k);
        tv.push_back(e0);
        tv.push_back(e1);
        tv.push_back(nv);
        last_use[e0] = k;
        last_use[e1] = k;
        e0 = e1;
        e1 = nv;
        nv++;
      end
      // one tile a triangle, in a 4 x 4 area or in a 4 x 7 rectangle that moves every 64 triangles
      if (box_mode == 0) begin
        tbox.push_back(make_box(2 + k % 4, 3 + (k / 4) % 4, 2 + k % 4, 3 + (k / 4) % 4));
      end else begin
        blk = k / 64;
        j = k % 64;
        tbox.push_back(make_box(4 * (blk % 8) + j % 4, 7 * ((blk / 8) % 4) + (j / 4) % 7,
          4 * (blk % 8) + j % 4, 7 * ((blk / 8) % 4) + (j / 4) % 7));
      end
    end

    // write order
    for (int p = 0; p < nv; p++) order.push_back(p);
    if (group_every > 0) begin
      for (k0 = group_every / 2; k0 < n; k0 += group_every) begin
        v0 = tv[3 * k0 + 2];
        if (v0 + 16 > nv) break;
        for (int i = 0; i < 8; i++) begin
          order[v0 + i] = v0 + 2 * i;
          order[v0 + 8 + i] = v0 + 2 * i + 1;
        end
      end
    end
    for (int p = 0; p < nv; p++) pos_of.push_back(0);
    for (int p = 0; p < nv; p++) pos_of[order[p]] = p;

    // vertices: the write time goes with the position, the slot with the vertex
    for (int p = 0; p < nv; p++) begin
      v = order[p];
      slot = 8'(slot0 + v);
      dep = use_of[p] - lead;
      if (dep < 0) dep = 0;
      vi.dep = tbase + longint'(dep);
      if (v >= 256) begin
        if (tbase + last_use[v - 256] + 1 > vi.dep) vi.dep = tbase + last_use[v - 256] + 1;
      end else if (slot_tri_dep[slot] > vi.dep) begin
        vi.dep = slot_tri_dep[slot];
      end
      // 32 bits: every other vertex 2^30 away; 16 bits: x steps by 4, past 8 bits within 33 vertices
      if (width == 32) begin
        x = ((v % 2) ? 32'h4000_0000 : 32'h0) + 32'(v % 64);
      end else if (width == 16) begin
        x = 32'(4 * v);
      end else begin
        x = 32'((v % 32) * 3);
      end
      vi.slot = slot;
      vi.rec = {32'(v) ^ 32'h5A00_0000, 32'(500 + v % 8), 32'((v % 2) * 40), x};
      vq.push_back(vi);
    end

    // triangles wait for their vertices' transfers
    // the first also waits for every vertex offered at the start, so the vertex stream does lead by lead
    // triangles; the two streams then move one transfer a clock each and would keep only the lead they started with
    lead_vertices = 0;
    for (int p = 0; p < nv; p++) begin
      if (use_of[p] <= lead) lead_vertices++;
    end
    for (int k = 0; k < n; k++) begin
      dep = pos_of[tv[3 * k]];
      if (pos_of[tv[3 * k + 1]] > dep) dep = pos_of[tv[3 * k + 1]];
      if (pos_of[tv[3 * k + 2]] > dep) dep = pos_of[tv[3 * k + 2]];
      if (k == 0 && lead_vertices - 1 > dep) dep = lead_vertices - 1;
      ti.s0 = 8'(slot0 + tv[3 * k]);
      ti.s1 = 8'(slot0 + tv[3 * k + 1]);
      ti.s2 = 8'(slot0 + tv[3 * k + 2]);
      ti.bbox = tbox[k];
      ti.dep = vbase + longint'(dep) + 1;
      tq.push_back(ti);
    end

    // generator state for what follows
    for (int p = 0; p < nv; p++) begin
      slot = 8'(slot0 + p);
      slot_vtx_idx[slot] = vbase + pos_of[p];
      slot_tri_dep[slot] = tbase + last_use[p] + 1;
      gen_slot_ok[slot] = 1;
    end
    gen_vtx_n += nv;
    gen_tri_n += n;
    next_slot = 8'(slot0 + nv);
  endfunction

  function bit [31:0] random_box(int cx, int cy, int tiles_x);
    int kind;
    int x0;
    int y0;
    int x1;
    int y1;
    kind = urange(0, 99);
    if (kind < 70) begin
      x0 = cx + urange(0, 2);
      y0 = cy + urange(0, 2);
      x1 = x0 + urange(0, 2);
      y1 = y0 + urange(0, 2);
    end else if (kind < 78) begin
      x0 = urange(0, 8);
      y0 = urange(0, 8);
      x1 = x0 + urange(4, 40);
      y1 = y0 + urange(4, 40);
    end else if (kind < 86) begin
      x0 = urange(1, 40);
      y0 = urange(0, 40);
      x1 = x0 - urange(1, 3);
      y1 = y0 + 1;
    end else if (kind < 93) begin
      x0 = tiles_x + urange(0, 3);
      y0 = cy;
      x1 = x0 + urange(0, 2);
      y1 = y0 + 1;
    end else begin
      x0 = cx;
      y0 = cy;
      x1 = 255;
      y1 = y0 + urange(0, 1);
    end
    if (x0 > 255) x0 = 255;
    if (y0 > 255) y0 = 255;
    if (x1 > 255) x1 = 255;
    if (y1 > 255) y1 = 255;
    if (x1 < 0) x1 = 0;
    return make_box(x0, y0, x1, y1);
  endfunction

  function int rand_coord(int base, int spread);
    if (spread <= 0) return int'(rnd());
    return base + int'(rnd() % (2 * spread + 1)) - spread;
  endfunction

  function void gen_random_mesh(int ntri, int tiles_x);
    int made;
    int seg;
    int len;
    int spread;
    int bx;
    int by;
    int bz;
    int cx;
    int cy;
    bit [7:0] a;
    bit [7:0] b;
    bit [7:0] nw;
    bit [7:0] s [3];
    bit [7:0] t;
    int sp;
    int back;
    made = 0;
    while (made < ntri) begin
      seg = urange(0, 99);
      sp = urange(0, 9);
      spread = (sp < 4) ? 100 : (sp < 7) ? 20000 : (sp < 9) ? 4000000 : 0;
      bx = int'(rnd());
      by = int'(rnd());
      bz = int'(rnd());
      cx = urange(0, 33);
      cy = urange(0, 33);
      len = urange(1, 60);
      if (seg < 40) begin
        a = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
        b = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
        for (int k = 0; k < len && made < ntri; k++) begin
          if (chance(8) && recent_slots.size() > 4) begin
            nw = recent_slots[urange(0, recent_slots.size() - 1)];
            if (nw == a || nw == b) nw = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          end else begin
            nw = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          end
          case (urange(0, 5))
            0: gen_triangle(a, b, nw, random_box(cx, cy, tiles_x));
            1: gen_triangle(b, a, nw, random_box(cx, cy, tiles_x));
            2: gen_triangle(nw, a, b, random_box(cx, cy, tiles_x));
            3: gen_triangle(a, nw, b, random_box(cx, cy, tiles_x));
            4: gen_triangle(b, nw, a, random_box(cx, cy, tiles_x));
            default: gen_triangle(nw, b, a, random_box(cx, cy, tiles_x));
          endcase
          made++;
          if (chance(50)) a = b;
          b = nw;
          if (chance(3)) cx = cx + 1;
        end
      end else if (seg < 60) begin
        for (int k = 0; k < 4; k++) void'(new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread)));
        for (int k = 0; k < len && made < ntri; k++) begin
          for (int j = 0; j < 3; j++) begin
            s[j] = recent_slots[recent_slots.size() - 1 - urange(0, (recent_slots.size() > 12) ? 11 : recent_slots.size() - 1)];
          end
          if (s[0] == s[1] || s[1] == s[2] || s[0] == s[2]) s[2] = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          gen_triangle(s[0], s[1], s[2], random_box(cx, cy, tiles_x));
          made++;
        end
      end else if (seg < 68) begin
        for (int k = 0; k < 3 && made < ntri; k++) begin
          a = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          // a read past the front of the queue returns slot 0, which may never have been written
          back = urange(0, 3);
          if (back > recent_slots.size() - 1) back = recent_slots.size() - 1;
          b = recent_slots[recent_slots.size() - 1 - back];
          case (urange(0, 3))
            0: gen_triangle(a, a, b, random_box(cx, cy, tiles_x));
            1: gen_triangle(a, b, a, random_box(cx, cy, tiles_x));
            2: gen_triangle(b, a, a, random_box(cx, cy, tiles_x));
            default: gen_triangle(a, a, a, random_box(cx, cy, tiles_x));
          endcase
          made++;
        end
      end else if (seg < 85) begin
        for (int k = 0; k < len && made < ntri; k++) begin
          s[0] = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          s[1] = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          s[2] = new_vertex(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread));
          if (s[0] == s[1] || s[1] == s[2] || s[0] == s[2]) continue;
          gen_triangle(s[0], s[1], s[2], random_box(cx, cy, tiles_x));
          made++;
        end
      end else begin
        // rewrite recently used slots, then use them again
        if (recent_slots.size() < 8) continue;
        for (int k = 0; k < 3; k++) begin
          t = recent_slots[recent_slots.size() - 1 - urange(0, 7)];
          gen_vertex(t, make_rec(rand_coord(bx, spread), rand_coord(by, spread), rand_coord(bz, spread)));
        end
        for (int k = 0; k < 4 && made < ntri; k++) begin
          for (int j = 0; j < 3; j++) s[j] = recent_slots[recent_slots.size() - 1 - urange(0, 7)];
          if (s[0] == s[1] || s[1] == s[2] || s[0] == s[2]) continue;
          gen_triangle(s[0], s[1], s[2], random_box(cx, cy, tiles_x));
          made++;
        end
      end
    end
  endfunction

endclass

module duxbury_pbc_tb;

  // register map
  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] CTRL_ADDR = 12'h004;
  localparam bit [11:0] STATUS_ADDR = 12'h008;
  localparam bit [11:0] IRQ_ENABLE_ADDR = 12'h00C;
  localparam bit [11:0] BLOCK_BASE_LO_ADDR = 12'h010;
  localparam bit [11:0] BLOCK_BASE_HI_ADDR = 12'h014;
  localparam bit [11:0] BLOCK_SIZE_ADDR = 12'h018;
  localparam bit [11:0] CHUNK_BASE_LO_ADDR = 12'h01C;
  localparam bit [11:0] CHUNK_BASE_HI_ADDR = 12'h020;
  localparam bit [11:0] CHUNK_COUNT_ADDR = 12'h024;
  localparam bit [11:0] GRID_ADDR = 12'h028;
  localparam bit [11:0] DRAIN_IDLE_ADDR = 12'h02C;
  localparam bit [11:0] DUMP_BASE_LO_ADDR = 12'h030;
  localparam bit [11:0] DUMP_BASE_HI_ADDR = 12'h034;
  localparam bit [11:0] TRIANGLES_ADDR = 12'h040;
  localparam bit [11:0] VERTICES_ADDR = 12'h044;
  localparam bit [11:0] BLOCKS_ADDR = 12'h048;
  localparam bit [11:0] RESTARTS_ADDR = 12'h04C;
  localparam bit [11:0] ENTRIES_ADDR = 12'h050;
  localparam bit [11:0] BEATS_ADDR = 12'h054;

  localparam bit [31:0] ID_VALUE = 32'h50424301;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_RUN = 2;
  localparam int STATE_FLUSH = 3;
  localparam int STATE_STOP = 4;

  localparam int RNG_GEN = 0;
  localparam int RNG_CULLER = 1;
  localparam int RNG_AXI = 2;
  localparam int RNG_LITE = 3;

  localparam int MAX_LINES = 65536;
  localparam int MAX_MEM_LINES = 40000;

  // dut ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic vtx_valid;
  logic vtx_ready;
  logic [7:0] vtx_slot;
  logic [127:0] vtx_record;
  logic tri_valid;
  logic tri_ready;
  logic [7:0] tri_slot0;
  logic [7:0] tri_slot1;
  logic [7:0] tri_slot2;
  logic [31:0] tri_bbox;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  duxbury_pbc dut (.*);

  // inputs are driven from these, a half core cycle after the edge
  logic vtx_valid_q;
  logic [7:0] vtx_slot_q;
  logic [127:0] vtx_record_q;
  logic tri_valid_q;
  logic [7:0] tri_slot0_q;
  logic [7:0] tri_slot1_q;
  logic [7:0] tri_slot2_q;
  logic [31:0] tri_bbox_q;
  logic m_axi_awready_q;
  logic m_axi_wready_q;
  logic m_axi_bvalid_q;
  logic [1:0] m_axi_bresp_q;
  logic [3:0] m_axi_bid_q;
  logic s_axil_awvalid_q;
  logic [11:0] s_axil_awaddr_q;
  logic [2:0] s_axil_awprot_q;
  logic s_axil_wvalid_q;
  logic [31:0] s_axil_wdata_q;
  logic [3:0] s_axil_wstrb_q;
  logic s_axil_bready_q;
  logic s_axil_arvalid_q;
  logic [11:0] s_axil_araddr_q;
  logic [2:0] s_axil_arprot_q;
  logic s_axil_rready_q;

  always @(negedge clk_core) begin
    vtx_valid = vtx_valid_q;
    vtx_slot = vtx_slot_q;
    vtx_record = vtx_record_q;
    tri_valid = tri_valid_q;
    tri_slot0 = tri_slot0_q;
    tri_slot1 = tri_slot1_q;
    tri_slot2 = tri_slot2_q;
    tri_bbox = tri_bbox_q;
    // the WVALID-first slave answers the address in the cycle in which it sees data
    m_axi_awready = (aw_ready_mode == 3) ? m_axi_wvalid : m_axi_awready_q;
    m_axi_wready = m_axi_wready_q;
    m_axi_bvalid = m_axi_bvalid_q;
    m_axi_bresp = m_axi_bresp_q;
    m_axi_bid = m_axi_bid_q;
    s_axil_awvalid = s_axil_awvalid_q;
    s_axil_awaddr = s_axil_awaddr_q;
    s_axil_awprot = s_axil_awprot_q;
    s_axil_wvalid = s_axil_wvalid_q;
    s_axil_wdata = s_axil_wdata_q;
    s_axil_wstrb = s_axil_wstrb_q;
    s_axil_bready = s_axil_bready_q;
    s_axil_arvalid = s_axil_arvalid_q;
    s_axil_araddr = s_axil_araddr_q;
    s_axil_arprot = s_axil_arprot_q;
    s_axil_rready = s_axil_rready_q;
  end

  // types
  typedef struct {
    bit [39:0] block_base;
    longint unsigned block_size;
    bit [39:0] chunk_base;
    longint unsigned chunk_count;
    int tiles_x;
    int tiles_y;
    bit [15:0] drain_idle;
    bit [39:0] dump_base;
  } cfg_t;

  typedef struct {
    bit [127:0] r0;
    bit [127:0] r1;
    bit [127:0] r2;
    bit [31:0] bbox;
    longint unsigned cycle = 0;
  } ref_tri_t;

  typedef struct {
    int xmin;
    int ymin;
    int xmax;
    int ymax;
    bit empty;
  } box_t;

  typedef struct {
    int ptr;
    int size;
    int ntri;
    int nvtx;
    int width;
    bit [31:0] fp;
    int first;
  } dblock_t;

  typedef struct {
    bit [127:0] r0;
    bit [127:0] r1;
    bit [127:0] r2;
    int block;
    int pos;
    int ref_index;
  } dtri_t;

  typedef struct {
    bit [39:0] addr;
    int len;
    int done;
  } aw_t;

  typedef struct {
    longint unsigned due;
    bit [1:0] resp;
  } b_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strb;
    bit last;
  } w_t;

  // bench state
  real period_ns;
  string test_name;
  int unsigned seed;
  int errors;
  longint unsigned cycle;
  longint unsigned watchdog_cycles;
  bit checks_on = 0;
  bit selftest;
  longint unsigned rng_state [4];

  // reference of the accepted input
  bit [127:0] ref_window [256];
  ref_tri_t frame_ref [$];
  bit frame_active = 0;
  cfg_t frame_cfg;
  longint unsigned frame_vtx_base;
  bit frame_vtx_exact;
  longint unsigned frame_beats;
  longint unsigned vtx_done;
  longint unsigned tri_done;
  longint unsigned tri_cycles [$];
  bit core_reset_window;

  // culler
  pbc_mesh_gen g = new();
  int vtx_gap_pct;
  int tri_gap_pct;
  bit vtx_wait_start = 0;
  bit tri_wait_ready = 0;
  longint unsigned tri_last_at = 0;
  bit culler_drop = 0;
  longint unsigned vtx_held_at [$];
  longint unsigned tri_held_at [$];
  longint unsigned tri_waiting_at [$];

  // fabric model
  bit [255:0] mem_data [bit [34:0]];
  bit [31:0] mem_mask [bit [34:0]];
  aw_t aw_q [$];
  b_t b_q [$];
  w_t w_q [$];
  int w_q_bursts;
  int w_idle;
  bit w_hang;
  bit w_hang_recover;
  int aw_ready_mode;
  int aw_ready_pct;
  int aw_ready_delay;
  int w_ready_mode;
  int w_ready_pct;
  int w_ready_delay;
  int aw_transfers;
  int w_transfers;
  int hold_aw_after;
  int hold_w_after;
  int hold_cycles;
  bit dump_started;
  int writes_after_dump;
  int b_delay_min;
  int b_delay_max;
  int aw_waited;
  int w_waited;
  int burst_count;
  int err_burst;
  int err_dump_burst;
  int dump_burst_count;
  bit [1:0] err_resp;
  longint unsigned err_b_cycle;
  bit err_b_seen;
  longint unsigned aw_start_cycle;
  bit prev_awvalid;
  bit prev_awready;
  bit [67:0] prev_aw_payload;
  bit prev_wvalid;
  bit prev_wready;
  bit [288:0] prev_w_payload;
  bit w_in_burst;
  bit check_w_bubbles;
  int w_bubbles;
  longint unsigned entry_first_cycle [int];
  bit [255:0] order_data [bit [34:0]];
  bit [31:0] order_mask [bit [34:0]];

  // register port
  bit [31:0] shadow [bit [11:0]];
  int lite_ready_pct;
  bit lite_skew;
  int lite_aw_count;
  int lite_w_count;
  int lite_b_count;
  int lite_ar_count;
  int lite_r_count;
  bit prev_bvalid;
  bit prev_bready;
  bit [1:0] prev_bresp;
  bit prev_rvalid;
  bit prev_rready;
  bit [33:0] prev_r_payload;
  int core_reset_cycles;
  int reg_reset_cycles;

  // decoder results
  dblock_t dblocks [$];
  dtri_t dtris [$];
  int exp_entries;
  int exp_links;
  int got_entries;
  int got_links;

  // case files
  bit [31:0] case_cfg [2*4096];
  bit [135:0] case_vtx [MAX_LINES];
  bit [55:0] case_tri [MAX_LINES];
  bit [3:0] case_seq [2*MAX_LINES];
  bit [255:0] case_mem [3*MAX_MEM_LINES];
  bit [31:0] case_sum [5];
  string case_files [6] = '{".cfg.hex", ".vtx.hex", ".tri.hex", ".seq.hex", ".mem.hex", ".sum.hex"};

  // frame check work arrays
  bit [127:0] exp_list [1024][$];
  int exp_chain [1024][$];
  bit [127:0] got_list [1024][$];
  int got_chain [1024][$];
  int tail_chunk [1024];
  int tail_fill [1024];
  bit [31:0] accounted [bit [34:0]];

  // helpers
  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
    if (errors == 400) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned rnd(int k);
    longint unsigned s;
    s = rng_state[k];
    s ^= s << 13;
    s ^= s >> 7;
    s ^= s << 17;
    rng_state[k] = s;
    return s[63:32];
  endfunction

  function automatic int unsigned urange(int k, int unsigned lo, int unsigned hi);
    return lo + rnd(k) % (hi - lo + 1);
  endfunction

  function automatic bit chance(int k, int pct);
    return (rnd(k) % 100) < pct;
  endfunction

  function automatic bit [31:0] sext(bit [31:0] v, int w);
    bit [31:0] m;
    m = (w >= 32) ? 32'hFFFF_FFFF : ((32'h1 << w) - 32'h1);
    v = v & m;
    if (w < 32 && v[w-1]) begin
      v = v | ~m;
    end
    return v;
  endfunction

  function automatic int width_of(bit [31:0] d);
    int signed s;
    s = d;
    if (s >= -128 && s <= 127) return 8;
    if (s >= -32768 && s <= 32767) return 16;
    if (s >= -8388608 && s <= 8388607) return 24;
    return 32;
  endfunction

  function automatic box_t clip_box(bit [31:0] b, int tx, int ty);
    box_t r;
    r.xmin = b[7:0];
    r.ymin = b[15:8];
    r.xmax = b[23:16];
    r.ymax = b[31:24];
    if (r.xmax > tx - 1) r.xmax = tx - 1;
    if (r.ymax > ty - 1) r.ymax = ty - 1;
    r.empty = (r.xmin > r.xmax) || (r.ymin > r.ymax);
    return r;
  endfunction

  function automatic int box_area(box_t b);
    if (b.empty) return 0;
    return (b.xmax - b.xmin + 1) * (b.ymax - b.ymin + 1);
  endfunction

  function automatic box_t box_union(box_t a, box_t b);
    box_t r;
    if (a.empty) return b;
    if (b.empty) return a;
    r.empty = 0;
    r.xmin = (a.xmin < b.xmin) ? a.xmin : b.xmin;
    r.ymin = (a.ymin < b.ymin) ? a.ymin : b.ymin;
    r.xmax = (a.xmax > b.xmax) ? a.xmax : b.xmax;
    r.ymax = (a.ymax > b.ymax) ? a.ymax : b.ymax;
    return r;
  endfunction

  function automatic bit [31:0] box_word(box_t b);
    if (b.empty) return 32'hFFFF_FFFF;
    return {b.ymax[7:0], b.xmax[7:0], b.ymin[7:0], b.xmin[7:0]};
  endfunction

  function automatic bit [31:0] make_box(int xmin, int ymin, int xmax, int ymax);
    return {ymax[7:0], xmax[7:0], ymin[7:0], xmin[7:0]};
  endfunction

  // clocks
  initial begin
    clk_core = 0;
    clk_reg = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_reg = !clk_reg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // cycle count and watchdog
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset values at the outputs
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
    end
    if (checks_on && !rst_core_n && core_reset_cycles >= 12) begin
      if (vtx_ready || tri_ready || m_axi_awvalid || m_axi_wvalid || m_axi_bready) begin
        fail($sformatf("core outputs not at reset values in core reset: vtx_ready %0d tri_ready %0d awvalid %0d wvalid %0d bready %0d",
          vtx_ready, tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      end
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_cycles <= reg_reset_cycles + 1;
    end else begin
      reg_reset_cycles <= 0;
    end
    if (checks_on && !rst_reg_n && reg_reset_cycles >= 6) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq) begin
        fail("register port outputs not at reset values in register reset");
      end
    end
  end

  // culler
  always @(posedge clk_core) begin
    bit vtx_hold;
    bit tri_hold;
    ref_tri_t r;
    vtx_hold = vtx_valid && !vtx_ready;
    tri_hold = tri_valid && !tri_ready;
    if (rst_core_n && frame_active) begin
      if (vtx_hold) vtx_held_at.push_back(cycle);
      if (tri_hold) tri_held_at.push_back(cycle);
      if (!tri_valid && g.tq.size() > 0) tri_waiting_at.push_back(cycle);
    end

    if (tri_valid && tri_ready) begin
      r.r0 = ref_window[tri_slot0];
      r.r1 = ref_window[tri_slot1];
      r.r2 = ref_window[tri_slot2];
      r.bbox = tri_bbox;
      r.cycle = cycle;
      if (frame_active) begin
        frame_ref.push_back(r);
      end else if (checks_on && !core_reset_window && rst_core_n) begin
        fail("triangle accepted outside a frame");
      end
      tri_done = tri_done + 1;
      tri_cycles.push_back(cycle);
      tri_last_at = cycle;
      if (g.tq.size() > 0) begin
        void'(g.tq.pop_front());
      end
    end

    if (vtx_valid && vtx_ready) begin
      ref_window[vtx_slot] = vtx_record;
      vtx_done = vtx_done + 1;
      if (g.vq.size() > 0) begin
        void'(g.vq.pop_front());
      end
    end

    if (culler_drop) begin
      g.vq.delete();
      g.tq.delete();
      culler_drop = 0;
      vtx_hold = 0;
      tri_hold = 0;
    end

    // the vertex stream may wait for the register port to take a write of START
    // Only an edge of clk_reg, which rises with this one, counts, because the port's valid and ready are
    // already both high at the core edge before the handshake.
    if (vtx_wait_start && clk_reg && s_axil_wvalid && s_axil_wready && s_axil_awaddr == CTRL_ADDR && s_axil_wdata[0]) begin
      vtx_wait_start = 0;
    end
    if (!vtx_hold) begin
      if (g.vq.size() > 0 && g.vq[0].dep <= tri_done && !vtx_wait_start && !(vtx_gap_pct > 0 && chance(RNG_CULLER, vtx_gap_pct))) begin
        vtx_valid_q <= 1;
        vtx_slot_q <= g.vq[0].slot;
        vtx_record_q <= g.vq[0].rec;
      end else begin
        vtx_valid_q <= 0;
        vtx_slot_q <= rnd(RNG_CULLER);
        vtx_record_q <= {rnd(RNG_CULLER), rnd(RNG_CULLER), rnd(RNG_CULLER), rnd(RNG_CULLER)};
      end
    end

    // the triangle stream may wait for the first tri_ready, and an item with a pause waits that many cycles
    // after the last transfer
    if (tri_wait_ready && tri_ready) tri_wait_ready = 0;
    if (!tri_hold) begin
      if (g.tq.size() > 0 && g.tq[0].dep <= vtx_done && !tri_wait_ready && cycle >= tri_last_at + g.tq[0].pause
          && !(tri_gap_pct > 0 && chance(RNG_CULLER, tri_gap_pct))) begin
        tri_valid_q <= 1;
        tri_slot0_q <= g.tq[0].s0;
        tri_slot1_q <= g.tq[0].s1;
        tri_slot2_q <= g.tq[0].s2;
        tri_bbox_q <= g.tq[0].bbox;
      end else begin
        tri_valid_q <= 0;
        tri_slot0_q <= rnd(RNG_CULLER);
        tri_slot1_q <= rnd(RNG_CULLER);
        tri_slot2_q <= rnd(RNG_CULLER);
        tri_bbox_q <= rnd(RNG_CULLER);
      end
    end
  end

  // stream stability
  bit prev_vtx_valid;
  bit prev_vtx_ready;
  bit [135:0] prev_vtx_payload;
  bit prev_tri_valid;
  bit prev_tri_ready;
  bit [55:0] prev_tri_payload;

  always @(posedge clk_core) begin
    if (checks_on && prev_vtx_valid && !prev_vtx_ready && rst_core_n) begin
      if (!vtx_valid || {vtx_slot, vtx_record} != prev_vtx_payload) begin
        fail("bench vertex stream broke the stream rule");
      end
    end
    if (checks_on && prev_tri_valid && !prev_tri_ready && rst_core_n) begin
      if (!tri_valid || {tri_slot0, tri_slot1, tri_slot2, tri_bbox} != prev_tri_payload) begin
        fail("bench triangle stream broke the stream rule");
      end
    end
    prev_vtx_valid <= vtx_valid && !culler_drop;
    prev_vtx_ready <= vtx_ready;
    prev_vtx_payload <= {vtx_slot, vtx_record};
    prev_tri_valid <= tri_valid && !culler_drop;
    prev_tri_ready <= tri_ready;
    prev_tri_payload <= {tri_slot0, tri_slot1, tri_slot2, tri_bbox};
  end

  // fabric memory
  function automatic bit [255:0] mem_beat(bit [39:0] a);
    if (mem_data.exists(a[39:5])) return mem_data[a[39:5]];
    return '0;
  endfunction

  function automatic bit [31:0] mem_beat_mask(bit [39:0] a);
    if (mem_mask.exists(a[39:5])) return mem_mask[a[39:5]];
    return '0;
  endfunction

  function automatic void mem_clear();
    mem_data.delete();
    mem_mask.delete();
  endfunction

  function automatic bit in_range(longint unsigned a, longint unsigned base, longint unsigned len);
    return a >= base && a < base + len;
  endfunction

  function automatic void mem_write(bit [39:0] a, bit [255:0] d, bit [31:0] strb);
    bit [34:0] key;
    bit [31:0] old;
    bit [255:0] v;
    longint unsigned la;
    bit [127:0] half;
    key = a[39:5];
    la = {a[39:5], 5'b0};
    if (!frame_active) begin
      if (checks_on) fail($sformatf("write outside a frame at %h", a));
      return;
    end
    if (!in_range(la, frame_cfg.block_base, frame_cfg.block_size * 32)
        && !in_range(la, frame_cfg.chunk_base, frame_cfg.chunk_count * 1024)
        && !in_range(la, frame_cfg.dump_base, 256 * 32)) begin
      fail($sformatf("write outside the block region, chunk pool and dump area at %h", la));
    end
    old = mem_beat_mask(a);
    if ((old & strb) != 0) begin
      fail($sformatf("bytes written twice at %h: mask %h strobes %h", la, old, strb));
    end
    v = mem_beat(a);
    for (int i = 0; i < 32; i++) begin
      if (strb[i]) v[8*i +: 8] = d[8*i +: 8];
    end
    mem_data[key] = v;
    mem_mask[key] = old | strb;
    frame_beats++;

    // entry timing for the walk figures
    if (in_range(la, frame_cfg.chunk_base, frame_cfg.chunk_count * 1024)) begin
      for (int h = 0; h < 2; h++) begin
        if (strb[16*h +: 16] != 0) begin
          half = d[128*h +: 128];
          if (half[63:28] != 0 || half[95:64] != 0) begin
            if (!entry_first_cycle.exists(int'(half[95:64]))) entry_first_cycle[int'(half[95:64])] = cycle;
          end
        end
      end
    end
  endfunction

  // fabric ready generation
  function automatic bit ready_next(int mode, int pct, int delay, int waited, bit valid);
    if (mode == 0) return 1;
    if (mode == 1) return chance(RNG_AXI, pct);
    return valid && waited >= delay;
  endfunction

  // write slave and its protocol checks
  always @(posedge clk_core) begin
    aw_t a;
    b_t b;
    bit [39:0] beat_addr;
    int offset;
    if (!rst_core_n || !checks_on) begin
      aw_q.delete();
      b_q.delete();
      w_q.delete();
      w_q_bursts = 0;
      w_idle = 0;
      m_axi_bvalid_q <= 0;
      m_axi_bresp_q <= 0;
      m_axi_awready_q <= checks_on ? 1'b0 : rnd(RNG_AXI);
      m_axi_wready_q <= checks_on ? 1'b0 : rnd(RNG_AXI);
      prev_awvalid = 0;
      prev_wvalid = 0;
      w_in_burst = 0;
      aw_waited = 0;
      w_waited = 0;
    end else begin
      // address channel
      if (prev_awvalid && !prev_awready) begin
        if (!m_axi_awvalid) begin
          fail("awvalid fell before awready");
        end else if ({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awcache, m_axi_awprot, m_axi_awqos} != prev_aw_payload) begin
          fail("AW payload changed while awvalid waited");
        end
      end
      if (m_axi_awvalid && (!prev_awvalid || prev_awready)) begin
        aw_start_cycle = cycle;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        offset = m_axi_awaddr[11:0];
        if (m_axi_awlen > 15) fail($sformatf("awlen %0d above 15", m_axi_awlen));
        if (m_axi_awsize != 5) fail($sformatf("awsize %0d", m_axi_awsize));
        if (m_axi_awburst != 1) fail($sformatf("awburst %0d", m_axi_awburst));
        if (m_axi_awid != 0 || m_axi_awcache != 4'b0011 || m_axi_awprot != 0 || m_axi_awqos != 0) begin
          fail("AW id, cache, prot or qos not at their fixed values");
        end
        if (m_axi_awaddr[3:0] != 0 || (m_axi_awaddr[4] && m_axi_awlen != 0)) begin
          fail($sformatf("AW address %h not beat aligned", m_axi_awaddr));
        end
        if ((offset & ~31) + (m_axi_awlen + 1) * 32 > 4096) begin
          fail($sformatf("burst at %h length %0d crosses 4 KB", m_axi_awaddr, m_axi_awlen + 1));
        end
        if (err_b_seen && aw_start_cycle > err_b_cycle + 6) begin
          fail($sformatf("new address %h issued after an error response", m_axi_awaddr));
        end
        a.addr = m_axi_awaddr;
        a.len = m_axi_awlen;
        a.done = 0;
        aw_q.push_back(a);
        aw_waited = 0;
        aw_transfers++;
        if (in_range({m_axi_awaddr[39:5], 5'b0}, frame_cfg.dump_base, 256 * 32)) begin
          dump_started = 1;
        end else if (dump_started) begin
          writes_after_dump++;
        end
      end else if (m_axi_awvalid) begin
        aw_waited++;
      end

      // data channel
      if (prev_wvalid && !prev_wready) begin
        if (!m_axi_wvalid) begin
          fail("wvalid fell before wready");
        end else if ({m_axi_wdata, m_axi_wstrb, m_axi_wlast} != prev_w_payload) begin
          fail("W payload changed while wvalid waited");
        end
      end
      if (check_w_bubbles && w_in_burst && prev_wready && m_axi_wready && !m_axi_wvalid) begin
        w_bubbles++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_t beat;
        beat.data = m_axi_wdata;
        beat.strb = m_axi_wstrb;
        beat.last = m_axi_wlast;
        w_q.push_back(beat);
        if (m_axi_wlast) w_q_bursts++;
        w_in_burst = !m_axi_wlast;
        w_waited = 0;
        w_transfers++;
        w_idle = 0;
      end else begin
        if (m_axi_wvalid) w_waited++;
        if (m_axi_awvalid || m_axi_wvalid || aw_q.size() > 0) w_idle++;
        else w_idle = 0;
      end

      // beats meet their burst's address, which may come after them
      while (aw_q.size() > 0 && w_q.size() > 0) begin
        w_t beat;
        beat = w_q.pop_front();
        if (beat.last) w_q_bursts--;
        a = aw_q[0];
        beat_addr = {a.addr[39:5], 5'b0} + 40'(32 * a.done);
        if (beat.last != (a.done == a.len)) begin
          fail($sformatf("wlast %0d on beat %0d of a burst of %0d", beat.last, a.done, a.len + 1));
        end
        if (a.done == 0 && a.addr[4] && beat.strb[15:0] != 0) begin
          fail("strobes below the start address of an unaligned burst");
        end
        mem_write(beat_addr, beat.data, beat.strb);
        aw_q[0].done = a.done + 1;
        if (a.done == a.len) begin
          void'(aw_q.pop_front());
          b.due = cycle + urange(RNG_AXI, b_delay_min, b_delay_max);
          b.resp = (burst_count == err_burst) ? err_resp : 2'b00;
          if (frame_active && in_range({a.addr[39:5], 5'b0}, frame_cfg.dump_base, 256 * 32)) begin
            if (dump_burst_count == err_dump_burst) b.resp = err_resp;
            dump_burst_count++;
          end
          burst_count++;
          b_q.push_back(b);
        end
      end

      // a write that makes no progress on W is a hang
      if (w_idle == 20000) begin
        fail($sformatf("no W transfer for 20000 cycles with a write pending: awvalid %0d wvalid %0d, %0d addresses and %0d beats held",
          m_axi_awvalid, m_axi_wvalid, aw_q.size(), w_q.size()));
        w_hang = 1;
        if (!w_hang_recover) begin
          $display("BENCH FAIL");
          $finish;
        end
      end

      // response channel
      if (m_axi_bvalid && m_axi_bready) begin
        if (b_q.size() > 0) begin
          if (b_q[0].resp != 0 && !err_b_seen) begin
            err_b_seen = 1;
            err_b_cycle = cycle;
          end
          void'(b_q.pop_front());
        end else begin
          fail("B response without an outstanding burst");
        end
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        if (b_q.size() > 0 && b_q[0].due <= cycle) begin
          m_axi_bvalid_q <= 1;
          m_axi_bresp_q <= b_q[0].resp;
        end else begin
          m_axi_bvalid_q <= 0;
          m_axi_bresp_q <= 0;
        end
      end

      if (aw_ready_mode == 4) begin
        m_axi_awready_q <= (w_q_bursts > 0);
      end else begin
        m_axi_awready_q <= ready_next(aw_ready_mode, aw_ready_pct, aw_ready_delay, aw_waited, m_axi_awvalid && !m_axi_awready);
      end
      m_axi_wready_q <= ready_next(w_ready_mode, w_ready_pct, w_ready_delay, w_waited, m_axi_wvalid && !m_axi_wready);

      // hold after a set number of transfers in the frame
      // The hold counts from the first channel that stops, and both channels are released together.
      if (hold_cycles > 0 && ((hold_aw_after >= 0 && aw_transfers >= hold_aw_after)
                              || (hold_w_after >= 0 && w_transfers >= hold_w_after))) begin
        hold_cycles--;
        if (hold_aw_after >= 0 && aw_transfers >= hold_aw_after) m_axi_awready_q <= 0;
        if (hold_w_after >= 0 && w_transfers >= hold_w_after) m_axi_wready_q <= 0;
      end

      prev_awvalid = m_axi_awvalid;
      prev_awready = m_axi_awready;
      prev_aw_payload = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awcache, m_axi_awprot, m_axi_awqos};
      prev_wvalid = m_axi_wvalid;
      prev_wready = m_axi_wready;
      prev_w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    end
  end

  // register port protocol checks
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      lite_aw_count = 0;
      lite_w_count = 0;
      lite_b_count = 0;
      lite_ar_count = 0;
      lite_r_count = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
    end else if (checks_on) begin
      if (prev_bvalid && !prev_bready && (!s_axil_bvalid || s_axil_bresp != prev_bresp)) begin
        fail("s_axil B channel changed before bready");
      end
      if (prev_rvalid && !prev_rready && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != prev_r_payload)) begin
        fail("s_axil R channel changed before rready");
      end
      if (s_axil_awvalid && s_axil_awready) lite_aw_count++;
      if (s_axil_wvalid && s_axil_wready) lite_w_count++;
      if (s_axil_arvalid && s_axil_arready) lite_ar_count++;
      if (s_axil_bvalid && !prev_bvalid && lite_b_count >= ((lite_aw_count < lite_w_count) ? lite_aw_count : lite_w_count)) begin
        fail("s_axil write response without a write");
      end
      if (s_axil_rvalid && !prev_rvalid && lite_r_count >= lite_ar_count) begin
        fail("s_axil read response without a read");
      end
      if (s_axil_bvalid && s_axil_bready) begin
        lite_b_count++;
        if (s_axil_bresp != 0) fail("s_axil bresp not OKAY");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        lite_r_count++;
        if (s_axil_rresp != 0) fail("s_axil rresp not OKAY");
      end
      prev_bvalid = s_axil_bvalid;
      prev_bready = s_axil_bready;
      prev_bresp = s_axil_bresp;
      prev_rvalid = s_axil_rvalid;
      prev_rready = s_axil_rready;
      prev_r_payload = {s_axil_rdata, s_axil_rresp};
    end
  end

  // register shadow
  function automatic bit [31:0] rw_mask(bit [11:0] a);
    case (a)
      IRQ_ENABLE_ADDR: return 32'h0000_0003;
      BLOCK_BASE_LO_ADDR: return 32'hFFFF_FFE0;
      BLOCK_BASE_HI_ADDR: return 32'h0000_00FF;
      BLOCK_SIZE_ADDR: return 32'hFFFF_FFFF;
      CHUNK_BASE_LO_ADDR: return 32'hFFFF_FC00;
      CHUNK_BASE_HI_ADDR: return 32'h0000_00FF;
      CHUNK_COUNT_ADDR: return 32'h0FFF_FFFF;
      GRID_ADDR: return 32'h0000_3F3F;
      DRAIN_IDLE_ADDR: return 32'h0000_FFFF;
      DUMP_BASE_LO_ADDR: return 32'hFFFF_FFE0;
      DUMP_BASE_HI_ADDR: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    for (int a = 'h0C; a <= 'h34; a += 4) begin
      shadow[12'(a)] = 0;
    end
    shadow[DRAIN_IDLE_ADDR] = 64;
  endfunction

  function automatic void shadow_write(bit [11:0] a, bit [31:0] d, bit [3:0] strb);
    bit [31:0] bm;
    if (rw_mask(a) == 0) return;
    bm = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    shadow[a] = ((shadow[a] & ~bm) | (d & bm)) & rw_mask(a);
  endfunction

  function automatic cfg_t cfg_from_shadow();
    cfg_t c;
    c.block_base = {shadow[BLOCK_BASE_HI_ADDR][7:0], shadow[BLOCK_BASE_LO_ADDR][31:5], 5'b0};
    c.block_size = shadow[BLOCK_SIZE_ADDR];
    c.chunk_base = {shadow[CHUNK_BASE_HI_ADDR][7:0], shadow[CHUNK_BASE_LO_ADDR][31:10], 10'b0};
    c.chunk_count = shadow[CHUNK_COUNT_ADDR][27:0];
    c.tiles_x = (shadow[GRID_ADDR][5:0] == 0) ? 32 : shadow[GRID_ADDR][5:0];
    c.tiles_y = (shadow[GRID_ADDR][13:8] == 0) ? 32 : shadow[GRID_ADDR][13:8];
    c.drain_idle = shadow[DRAIN_IDLE_ADDR][15:0];
    c.dump_base = {shadow[DUMP_BASE_HI_ADDR][7:0], shadow[DUMP_BASE_LO_ADDR][31:5], 5'b0};
    return c;
  endfunction

  // register port master
  task automatic lite_idle();
    s_axil_awvalid_q <= 0;
    s_axil_wvalid_q <= 0;
    s_axil_arvalid_q <= 0;
    s_axil_bready_q <= 0;
    s_axil_rready_q <= 0;
  endtask

  task automatic lite_do_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb);
    bit aw_done;
    bit w_done;
    int aw_delay;
    int w_delay;
    int waited;
    aw_delay = lite_skew ? urange(RNG_LITE, 0, 2) : 0;
    w_delay = lite_skew ? urange(RNG_LITE, 0, 2) : 0;
    @(posedge clk_reg);
    s_axil_awaddr_q <= addr;
    s_axil_awprot_q <= 0;
    s_axil_wdata_q <= data;
    s_axil_wstrb_q <= strb;
    s_axil_awvalid_q <= (aw_delay == 0);
    s_axil_wvalid_q <= (w_delay == 0);
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        lite_idle();
        return;
      end
      if (!aw_done) begin
        if (s_axil_awvalid && s_axil_awready) begin
          aw_done = 1;
          s_axil_awvalid_q <= 0;
        end else if (!s_axil_awvalid) begin
          aw_delay--;
          if (aw_delay <= 0) s_axil_awvalid_q <= 1;
        end
      end
      if (!w_done) begin
        if (s_axil_wvalid && s_axil_wready) begin
          w_done = 1;
          s_axil_wvalid_q <= 0;
        end else if (!s_axil_wvalid) begin
          w_delay--;
          if (w_delay <= 0) s_axil_wvalid_q <= 1;
        end
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register write to %h not accepted", addr));
        lite_idle();
        return;
      end
    end
    s_axil_bready_q <= chance(RNG_LITE, lite_ready_pct);
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        lite_idle();
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bready_q <= 0;
        break;
      end
      s_axil_bready_q <= chance(RNG_LITE, lite_ready_pct);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register write to %h got no response", addr));
        lite_idle();
        return;
      end
    end
    shadow_write(addr, data, strb);
  endtask

  task automatic lite_do_read(input bit [11:0] addr, output bit [31:0] data);
    int waited;
    data = 0;
    @(posedge clk_reg);
    s_axil_araddr_q <= addr;
    s_axil_arprot_q <= 0;
    s_axil_arvalid_q <= 1;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        lite_idle();
        return;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid_q <= 0;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register read of %h not accepted", addr));
        lite_idle();
        return;
      end
    end
    s_axil_rready_q <= chance(RNG_LITE, lite_ready_pct);
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        lite_idle();
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        s_axil_rready_q <= 0;
        break;
      end
      s_axil_rready_q <= chance(RNG_LITE, lite_ready_pct);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register read of %h got no data", addr));
        lite_idle();
        return;
      end
    end
  endtask

  // one process owns the register port, so its access code exists once
  bit lite_busy = 0;
  bit lite_is_read;
  bit [11:0] lite_addr;
  bit [31:0] lite_data;
  bit [3:0] lite_strb;
  bit [31:0] lite_rdata;

  initial begin
    lite_busy = 0;
    forever begin
      wait (lite_busy);
      if (lite_is_read) begin
        lite_do_read(lite_addr, lite_rdata);
      end else begin
        lite_do_write(lite_addr, lite_data, lite_strb);
      end
      lite_busy = 0;
    end
  end

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    lite_addr = addr;
    lite_data = data;
    lite_strb = strb;
    lite_is_read = 0;
    lite_busy = 1;
    wait (!lite_busy);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    lite_addr = addr;
    lite_is_read = 1;
    lite_busy = 1;
    wait (!lite_busy);
    data = lite_rdata;
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] d;
    reg_read(addr, d);
    if (d != value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, d, value));
    end
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_state_run(input int state, input int timeout, output bit [31:0] st);
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(STATUS_ADDR, st);
      if (st[2:0] == state) return;
      if (cycle - start > timeout) begin
        fail($sformatf("state %0d not reached, STATUS %h", state, st));
        return;
      end
      wait_core(8);
    end
  endtask

  task automatic wait_end_run(input int timeout, output bit [31:0] st);
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(STATUS_ADDR, st);
      if (st[4] || st[5]) return;
      if (cycle - start > timeout) begin
        fail($sformatf("frame did not end, STATUS %h", st));
        return;
      end
      wait_core(16);
    end
  endtask

  task automatic wait_culler_run(int timeout);
    longint unsigned start;
    start = cycle;
    while (g.vq.size() > 0 || g.tq.size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("culler streams stalled: %0d vertices and %0d triangles left", g.vq.size(), g.tq.size()));
        return;
      end
    end
    @(posedge clk_core);
  endtask

  // resets
  task automatic core_reset_pulse(int n);
    @(negedge clk_core);
    rst_core_n = 0;
    core_reset_window = 1;
    frame_active = 0;
    frame_ref.delete();
    repeat (12) @(negedge clk_core);

    // the culler is reset with the core, after the readies are low
    culler_drop = 1;
    repeat (n - 12) @(negedge clk_core);
    g.gen_vtx_n = vtx_done;
    g.gen_tri_n = tri_done;
    g.gen_reset_slots();
    rst_core_n = 1;
  endtask

  task automatic reg_reset_pulse(int n);
    @(negedge clk_core);
    rst_reg_n = 0;
    repeat (2 * n) @(negedge clk_core);
    rst_reg_n = 1;
    shadow_reset();
  endtask

  // tile list decoder
  function automatic longint unsigned tri_hash(bit [127:0] r0, bit [127:0] r1, bit [127:0] r2);
    bit [383:0] all;
    longint unsigned h;
    all = {r2, r1, r0};
    h = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < 6; i++) begin
      h = h ^ all[64*i +: 64];
      h = h * 64'h0000_0100_0000_01B3;
      h = h ^ (h >> 29);
    end
    return h;
  endfunction

  function automatic bit [127:0] get_bits(bit [39:0] base, int off, int n);
    bit [511:0] two;
    int b;
    int s;
    bit [127:0] m;
    b = off / 256;
    s = off % 256;
    two = {mem_beat(base + 40'(32 * (b + 1))), mem_beat(base + 40'(32 * b))};
    two = two >> s;
    m = (n >= 128) ? '1 : ((128'h1 << n) - 128'h1);
    return two[127:0] & m;
  endfunction

  // decodes one block, returns its size in beats or 0
  function automatic int decode_block(cfg_t c, int ptr);
    bit [39:0] a;
    bit [255:0] hdr;
    int ntri;
    int nvtx;
    int w;
    int iwords;
    int vbeats;
    int ibeats;
    int size;
    int vbits;
    int need;
    bit [31:0] ax;
    bit [31:0] ay;
    bit [31:0] az;
    bit [127:0] field;
    bit [31:0] dx;
    bit [31:0] dy;
    bit [31:0] dz;
    bit [127:0] recs [128];
    bit [39:0] ibase;
    int pos;
    int pushes;
    int fifo [32];
    bit edge_ok;
    int e0;
    int e1;
    int v [3];
    int kind;
    int perm;
    int p;
    int i0;
    int i1;
    bit bad;
    dblock_t blk;
    dtri_t dt;
    string where;

    a = c.block_base + 40'(32 * ptr);
    where = $sformatf("block at pointer %0d", ptr);
    hdr = mem_beat(a);
    ntri = hdr[7:0];
    nvtx = hdr[15:8];
    w = 8 * (hdr[17:16] + 1);
    iwords = hdr[31:24];
    ax = hdr[63:32];
    ay = hdr[95:64];
    az = hdr[127:96];
    vbeats = hdr[167:160];
    ibeats = hdr[175:168];
    vbits = 3 * w + 32;
    if (ntri < 1 || ntri > 64) begin
      fail($sformatf("%s: triangle count %0d", where, ntri));
      return 0;
    end
    if (nvtx < 1 || nvtx > 128) begin
      fail($sformatf("%s: vertex count %0d", where, nvtx));
      return 0;
    end
    if (hdr[23:18] != 0 || hdr[255:176] != 0) fail($sformatf("%s: header reserved bits not zero", where));
    if (vbeats != (nvtx * vbits + 255) / 256) fail($sformatf("%s: vertex beats %0d for %0d vertices at width %0d", where, vbeats, nvtx, w));
    if (ibeats != (iwords + 7) / 8) fail($sformatf("%s: index beats %0d for %0d words", where, ibeats, iwords));
    size = 1 + vbeats + ibeats;
    if (longint'(ptr) + size > c.block_size) fail($sformatf("%s: block of %0d beats beyond the block region", where, size));
    for (int i = 0; i < size; i++) begin
      if (mem_beat_mask(a + 40'(32 * i)) != 32'hFFFF_FFFF) begin
        fail($sformatf("%s: beat %0d not fully written (mask %h)", where, i, mem_beat_mask(a + 40'(32 * i))));
      end
    end

    // vertex section
    need = 8;
    for (int i = 0; i < nvtx; i++) begin
      field = get_bits(a + 40'd32, i * vbits, vbits);
      dx = sext(field[31:0], w);
      dy = sext(32'(field >> w), w);
      dz = sext(32'(field >> (2 * w)), w);
      recs[i] = {32'(field >> (3 * w)), az + dz, ay + dy, ax + dx};
      if (i == 0 && (dx != 0 || dy != 0 || dz != 0)) fail($sformatf("%s: vertex 0 has non-zero deltas", where));
      if (width_of(dx) > need) need = width_of(dx);
      if (width_of(dy) > need) need = width_of(dy);
      if (width_of(dz) > need) need = width_of(dz);
    end
    if (need != w) fail($sformatf("%s: width %0d, smallest fitting width %0d", where, w, need));
    for (int k = nvtx * vbits; k < vbeats * 256; k += 128) begin
      int n;
      n = (vbeats * 256 - k > 128) ? 128 : vbeats * 256 - k;
      if (get_bits(a + 40'd32, k, n) != 0) begin
        fail($sformatf("%s: bits after the last vertex not zero", where));
        break;
      end
    end

    // index section
    ibase = a + 40'(32 * (1 + vbeats));
    pos = 0;
    pushes = 0;
    edge_ok = 0;
    e0 = 0;
    e1 = 0;
    bad = 0;
    blk.ptr = ptr;
    blk.size = size;
    blk.ntri = ntri;
    blk.nvtx = nvtx;
    blk.width = w;
    blk.fp = hdr[159:128];
    blk.first = dtris.size();
    for (int t = 0; t < ntri && !bad; t++) begin
      kind = get_bits(ibase, pos, 1);
      perm = get_bits(ibase, pos + 1, 3);
      pos += 4;
      if (t == 0 && kind != 1) begin
        fail($sformatf("%s: first triangle not coded as a full triangle", where));
        bad = 1;
      end
      if (perm[1:0] == 3) begin
        fail($sformatf("%s: triangle %0d has perm %0d", where, t, perm));
        bad = 1;
      end
      if (kind == 0 && !edge_ok) begin
        fail($sformatf("%s: strip step %0d without an edge", where, t));
        bad = 1;
      end
      for (int j = 0; j < ((kind == 1) ? 3 : 1) && !bad; j++) begin
        int r;
        if (get_bits(ibase, pos, 1) == 1) begin
          pos += 1;
          r = pushes;
          pushes++;
          for (int q = 31; q > 0; q--) fifo[q] = fifo[q-1];
          fifo[0] = r;
          if (r >= nvtx) begin
            fail($sformatf("%s: triangle %0d pushes vertex %0d of %0d", where, t, r, nvtx));
            bad = 1;
          end
        end else begin
          p = get_bits(ibase, pos + 1, 5);
          pos += 6;
          if (p >= pushes || p >= 32) begin
            fail($sformatf("%s: triangle %0d hits empty FIFO position %0d (%0d pushes)", where, t, p, pushes));
            bad = 1;
            r = 0;
          end else begin
            r = fifo[p];
          end
        end
        if (kind == 1) begin
          v[j] = r;
        end else begin
          p = perm[1:0];
          i0 = (p == 0) ? 1 : 0;
          i1 = (p == 2) ? 1 : 2;
          v[p] = r;
          v[i0] = perm[2] ? e1 : e0;
          v[i1] = perm[2] ? e0 : e1;
          if (r == e0 || r == e1) fail($sformatf("%s: strip step %0d repeats an edge vertex", where, t));
        end
      end
      if (bad) break;
      if (pos > iwords * 32) begin
        fail($sformatf("%s: code stream longer than %0d index words", where, iwords));
        bad = 1;
        break;
      end
      if (kind == 1) begin
        p = perm[1:0];
        i0 = (p == 0) ? 1 : 0;
        i1 = (p == 2) ? 1 : 2;
        e1 = v[p];
        e0 = perm[2] ? v[i0] : v[i1];
      end else begin
        e0 = e1;
        e1 = v[perm[1:0]];
      end
      edge_ok = 1;
      dt.r0 = recs[v[0]];
      dt.r1 = recs[v[1]];
      dt.r2 = recs[v[2]];
      dt.block = dblocks.size();
      dt.pos = t;
      dt.ref_index = -1;
      dtris.push_back(dt);
    end
    if (!bad) begin
      if (pushes != nvtx) fail($sformatf("%s: %0d vertices pushed, header says %0d", where, pushes, nvtx));
      if (iwords != (pos + 31) / 32) fail($sformatf("%s: %0d index words for %0d code bits", where, iwords, pos));
      for (int k = pos; k < ibeats * 256; k += 128) begin
        int n;
        n = (ibeats * 256 - k > 128) ? 128 : ibeats * 256 - k;
        if (get_bits(ibase, k, n) != 0) begin
          fail($sformatf("%s: unused index bits not zero", where));
          break;
        end
      end
    end
    if (bad) begin
      while (dtris.size() > blk.first) void'(dtris.pop_back());
      blk.ntri = 0;
    end
    dblocks.push_back(blk);
    return size;
  endfunction

  function automatic void account_entry(bit [39:0] ea);
    bit [31:0] m;
    m = ea[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    if (accounted.exists(ea[39:5])) m = m | accounted[ea[39:5]];
    accounted[ea[39:5]] = m;
  endfunction

  // decodes and checks a completed frame against the reference
  task automatic check_frame_body(input cfg_t c, input bit use_counters);
    int ptr;
    int size;
    int head [longint unsigned];
    int tail [longint unsigned];
    int next_same [];
    bit matched [];
    int blk_of [];
    longint unsigned h;
    int k;
    int missing;
    box_t boxes [64];
    box_t fp;
    box_t u;
    box_t nb;
    bit big_tri;
    longint unsigned next_chunk;
    bit [39:0] ea;
    bit [63:0] mask;
    bit [63:0] dumped;
    bit [255:0] beat;
    bit [127:0] ent;
    int chunk;
    int fill;
    int guard;
    bit [31:0] cnt;
    bit chunk_used [int];

    dblocks.delete();
    dtris.delete();
    accounted.delete();
    for (int t = 0; t < 1024; t++) begin
      exp_list[t].delete();
      exp_chain[t].delete();
      got_list[t].delete();
      got_chain[t].delete();
    end

    // block region walk
    ptr = 0;
    while (longint'(ptr) < c.block_size && dblocks.size() < 100000) begin
      if (mem_beat_mask(c.block_base + 40'(32 * ptr)) == 0) break;
      size = decode_block(c, ptr);
      if (size == 0) break;
      for (int i = 0; i < size; i++) accounted[35'((c.block_base + 40'(32 * (ptr + i))) >> 5)] = 32'hFFFF_FFFF;
      ptr += size;
    end

    // triangle match
    next_same = new[frame_ref.size()];
    matched = new[frame_ref.size()];
    for (int i = 0; i < frame_ref.size(); i++) begin
      h = tri_hash(frame_ref[i].r0, frame_ref[i].r1, frame_ref[i].r2);
      next_same[i] = -1;
      matched[i] = 0;
      if (head.exists(h)) begin
        next_same[tail[h]] = i;
      end else begin
        head[h] = i;
      end
      tail[h] = i;
    end
    for (int i = 0; i < dtris.size(); i++) begin
      h = tri_hash(dtris[i].r0, dtris[i].r1, dtris[i].r2);
      k = head.exists(h) ? head[h] : -1;
      while (k >= 0) begin
        if (!matched[k] && frame_ref[k].r0 == dtris[i].r0 && frame_ref[k].r1 == dtris[i].r1 && frame_ref[k].r2 == dtris[i].r2) break;
        k = next_same[k];
      end
      if (k < 0) begin
        fail($sformatf("block at pointer %0d triangle %0d decodes to records not transferred in the frame: %h %h %h",
          dblocks[dtris[i].block].ptr, dtris[i].pos, dtris[i].r0, dtris[i].r1, dtris[i].r2));
      end else begin
        matched[k] = 1;
        dtris[i].ref_index = k;
      end
    end
    missing = 0;
    for (int i = 0; i < frame_ref.size(); i++) begin
      if (!matched[i]) begin
        missing++;
        if (missing <= 4) fail($sformatf("transferred triangle %0d of the frame (%h %h %h) is in no block", i, frame_ref[i].r0, frame_ref[i].r1, frame_ref[i].r2));
      end
    end
    if (missing > 4) fail($sformatf("%0d transferred triangles are in no block", missing));

    // block limits, footprints and tile lists
    for (int t = 0; t < 1024; t++) begin
      tail_chunk[t] = t;
      tail_fill[t] = 0;
      exp_chain[t].push_back(t);
    end
    next_chunk = 1024;
    exp_entries = 0;
    exp_links = 0;
    for (int b = 0; b < dblocks.size(); b++) begin
      int n;
      n = dblocks[b].ntri;
      fp.empty = 1;
      big_tri = 0;
      for (int t = 0; t < n; t++) begin
        k = dtris[dblocks[b].first + t].ref_index;
        if (k < 0) begin
          boxes[t].empty = 1;
        end else begin
          boxes[t] = clip_box(frame_ref[k].bbox, c.tiles_x, c.tiles_y);
        end
        if (box_area(boxes[t]) > 32) big_tri = 1;
        fp = box_union(fp, boxes[t]);
      end
      if (n == 0) continue;
      if (dblocks[b].fp != box_word(fp)) begin
        fail($sformatf("block at pointer %0d: footprint %h, expected %h", dblocks[b].ptr, dblocks[b].fp, box_word(fp)));
      end
      if (big_tri && n != 1) fail($sformatf("block at pointer %0d: big_tri triangle shares a block of %0d", dblocks[b].ptr, n));
      if (!big_tri && box_area(fp) > 32) fail($sformatf("block at pointer %0d: footprint of %0d tiles", dblocks[b].ptr, box_area(fp)));
      if (b + 1 < dblocks.size() && dblocks[b + 1].ntri > 0) begin
        k = dtris[dblocks[b + 1].first].ref_index;
        if (k >= 0) begin
          nb = clip_box(frame_ref[k].bbox, c.tiles_x, c.tiles_y);
          u = box_union(fp, nb);
          if (!(n == 64 || dblocks[b].nvtx + 3 > 128 || box_area(u) > 32 || box_area(nb) > 32 || big_tri)) begin
            fail($sformatf("block at pointer %0d closed after %0d triangles and %0d vertices without a close rule", dblocks[b].ptr, n, dblocks[b].nvtx));
          end
        end
      end

      // expected entries in walk order
      if (!fp.empty) begin
        for (int y = fp.ymin; y <= fp.ymax; y++) begin
          for (int x = fp.xmin; x <= fp.xmax; x++) begin
            int id;
            mask = 0;
            for (int t = 0; t < n; t++) begin
              if (!boxes[t].empty && x >= boxes[t].xmin && x <= boxes[t].xmax && y >= boxes[t].ymin && y <= boxes[t].ymax) mask[t] = 1;
            end
            if (mask == 0) continue;
            id = 32 * y + x;
            exp_entries++;
            exp_list[id].push_back({32'b0, 32'(dblocks[b].ptr), mask});
            if (tail_fill[id] < 63) begin
              tail_fill[id]++;
            end else begin
              if (next_chunk >= c.chunk_count) fail("chunk pool exhausted in a frame that completed");
              exp_links++;
              tail_chunk[id] = next_chunk;
              exp_chain[id].push_back(int'(next_chunk));
              next_chunk++;
              tail_fill[id] = 1;
            end
          end
        end
      end
    end

    // tail dump and list walk
    got_entries = 0;
    got_links = 0;
    for (int i = 0; i < 256; i++) accounted[35'((c.dump_base + 40'(32 * i)) >> 5)] = 32'hFFFF_FFFF;
    for (int id = 0; id < 1024; id++) begin
      beat = mem_beat(c.dump_base + 40'(32 * (id / 4)));
      dumped = beat[64 * (id % 4) +: 64];
      if (dumped != {30'b0, 28'(tail_chunk[id]), 6'(tail_fill[id])}) begin
        fail($sformatf("tail of tile %0d dumped as chunk %0d fill %0d (%h), expected chunk %0d fill %0d",
          id, dumped[33:6], dumped[5:0], dumped, tail_chunk[id], tail_fill[id]));
        continue;
      end
      chunk = id;
      guard = 0;
      got_chain[id].push_back(chunk);
      forever begin
        int last;
        last = (chunk == dumped[33:6]);
        fill = last ? dumped[5:0] : 63;
        for (int s = 0; s < fill + (last ? 0 : 1); s++) begin
          ea = c.chunk_base + 40'(1024 * longint'(chunk)) + 40'(16 * s);
          beat = mem_beat(ea);
          ent = ea[4] ? beat[255:128] : beat[127:0];
          account_entry(ea);
          if (s < 63) begin
            got_entries++;
            got_list[id].push_back(ent);
          end
        end
        if (last) break;
        ea = c.chunk_base + 40'(1024 * longint'(chunk)) + 40'(16 * 63);
        beat = mem_beat(ea);
        ent = beat[255:128];
        got_links++;
        if (ent[127:28] != 0) fail($sformatf("link of tile %0d chunk %0d has bits above 27 set: %h", id, chunk, ent));
        chunk = ent[27:0];
        got_chain[id].push_back(chunk);
        if (chunk < 1024 || chunk >= c.chunk_count || chunk_used.exists(chunk)) begin
          fail($sformatf("tile %0d links to chunk %0d", id, chunk));
          break;
        end
        chunk_used[chunk] = 1;
        guard++;
        if (guard > 100000) break;
      end
      if (got_chain[id].size() != exp_chain[id].size()) begin
        fail($sformatf("tile %0d uses %0d chunks, expected %0d", id, got_chain[id].size(), exp_chain[id].size()));
      end else begin
        for (int e = 0; e < got_chain[id].size(); e++) begin
          if (got_chain[id][e] != exp_chain[id][e]) begin
            fail($sformatf("tile %0d chunk %0d is %0d, the allocation order gives %0d", id, e, got_chain[id][e], exp_chain[id][e]));
            break;
          end
        end
      end
      if (got_list[id].size() != exp_list[id].size()) begin
        fail($sformatf("tile %0d lists %0d entries, expected %0d", id, got_list[id].size(), exp_list[id].size()));
      end else begin
        for (int e = 0; e < got_list[id].size(); e++) begin
          if (got_list[id][e] != exp_list[id][e]) begin
            fail($sformatf("tile %0d entry %0d is %h, expected %h", id, e, got_list[id][e], exp_list[id][e]));
            break;
          end
        end
      end
    end

    if (got_entries != exp_entries || got_links != exp_links) begin
      fail($sformatf("lists hold %0d entries and %0d links, expected %0d and %0d", got_entries, got_links, exp_entries, exp_links));
    end

    // nothing else written
    foreach (mem_mask[key]) begin
      bit [31:0] acc;
      acc = accounted.exists(key) ? accounted[key] : 0;
      if (mem_mask[key] != acc) begin
        fail($sformatf("beat %h written with mask %h, the formats account for %h", {key, 5'b0}, mem_mask[key], acc));
      end
    end
    foreach (accounted[key]) begin
      if (!mem_mask.exists(key)) fail($sformatf("beat %h of the frame's image never written", {key, 5'b0}));
    end

    // counters
    if (use_counters) begin
      reg_expect(TRIANGLES_ADDR, frame_ref.size(), "TRIANGLES");
      reg_expect(BLOCKS_ADDR, dblocks.size(), "BLOCKS");
      reg_expect(ENTRIES_ADDR, exp_entries, "ENTRIES");
      reg_expect(BEATS_ADDR, frame_beats, "BEATS");
      if (frame_vtx_exact) reg_expect(VERTICES_ADDR, vtx_done - frame_vtx_base, "VERTICES");
    end
    $display("frame: %0d triangles, %0d blocks, %0d entries, %0d links, %0d beats", frame_ref.size(), dblocks.size(), exp_entries, exp_links, frame_beats);
  endtask

  bit check_busy = 0;
  cfg_t check_cfg;
  bit check_counters;

  initial begin
    check_busy = 0;
    forever begin
      wait (check_busy);
      check_frame_body(check_cfg, check_counters);
      check_busy = 0;
    end
  end

  task automatic check_frame(input cfg_t c, input bit use_counters);
    check_cfg = c;
    check_counters = use_counters;
    check_busy = 1;
    wait (!check_busy);
  endtask

  // frame control
  task automatic frame_start_run(input bit wait_run = 1);
    bit [31:0] st;
    longint unsigned v0;
    mem_clear();
    frame_ref.delete();
    frame_cfg = cfg_from_shadow();
    frame_beats = 0;
    burst_count = 0;
    dump_burst_count = 0;
    aw_transfers = 0;
    w_transfers = 0;
    dump_started = 0;
    writes_after_dump = 0;
    err_b_seen = 0;
    entry_first_cycle.delete();
    frame_active = 1;
    v0 = vtx_done;
    reg_write(CTRL_ADDR, 32'h1);
    frame_vtx_base = v0;
    frame_vtx_exact = 0;
    if (wait_run) begin
      wait_state_run(STATE_RUN, 2000, st);
      frame_vtx_exact = (vtx_done == v0);
    end
  endtask

  task automatic frame_flush(input int timeout, output bit [31:0] st);
    reg_write(CTRL_ADDR, 32'h2);
    wait_end_run(timeout, st);
  endtask

  task automatic frame_finish_run(input int timeout = 200000);
    bit [31:0] st;
    frame_flush(timeout, st);
    if (!st[4] || st[5] || st[2:0] != STATE_IDLE) begin
      fail($sformatf("frame ended with STATUS %h", st));
    end
    if (aw_q.size() != 0 || b_q.size() != 0) fail("DONE before every burst had its response");
    if (w_q.size() != 0) fail($sformatf("DONE with %0d W beats that no burst address claimed", w_q.size()));
    check_frame(frame_cfg, 1);
    reg_write(STATUS_ADDR, 32'h70);
    frame_active = 0;
  endtask

  task automatic frame_finish_error_run(input int code, input int timeout = 200000);
    bit [31:0] st;
    wait_end_run(timeout, st);
    if (!st[5] || st[4] || st[2:0] != STATE_IDLE || st[11:8] != code) begin
      fail($sformatf("frame with error %0d ended with STATUS %h", code, st));
    end
    wait_core(4);
    if (aw_q.size() != 0 || b_q.size() != 0) fail("ERROR before every issued burst was completed and answered");
    if (w_q.size() != 0) fail($sformatf("ERROR with %0d W beats that no burst address claimed", w_q.size()));
    frame_active = 0;
    reg_write(STATUS_ADDR, 32'h70);
    reg_expect(STATUS_ADDR, 32'h0, "STATUS after clearing the error");
  endtask

  task automatic apply_cfg_run(input cfg_t c);
    reg_write(BLOCK_BASE_LO_ADDR, c.block_base[31:0]);
    reg_write(BLOCK_BASE_HI_ADDR, {24'b0, c.block_base[39:32]});
    reg_write(BLOCK_SIZE_ADDR, 32'(c.block_size));
    reg_write(CHUNK_BASE_LO_ADDR, c.chunk_base[31:0]);
    reg_write(CHUNK_BASE_HI_ADDR, {24'b0, c.chunk_base[39:32]});
    reg_write(CHUNK_COUNT_ADDR, 32'(c.chunk_count));
    reg_write(GRID_ADDR, {18'b0, 6'(c.tiles_y), 2'b0, 6'(c.tiles_x)});
    reg_write(DRAIN_IDLE_ADDR, {16'b0, c.drain_idle});
    reg_write(DUMP_BASE_LO_ADDR, c.dump_base[31:0]);
    reg_write(DUMP_BASE_HI_ADDR, {24'b0, c.dump_base[39:32]});
  endtask

  function automatic cfg_t default_cfg();
    cfg_t c;
    c.block_base = 40'h01_0000_0000;
    c.block_size = 32'h0010_0000;
    c.chunk_base = 40'h02_0000_0000;
    c.chunk_count = 4096;
    c.tiles_x = 32;
    c.tiles_y = 32;
    c.drain_idle = 64;
    c.dump_base = 40'h03_0000_0000;
    return c;
  endfunction

  function automatic void fabric_fast();
    aw_ready_mode = 0;
    w_ready_mode = 0;
    b_delay_min = 0;
    b_delay_max = 0;
    err_burst = -1;
    err_dump_burst = -1;
  endfunction

  function automatic void fabric_random();
    aw_ready_mode = urange(RNG_GEN, 0, 2);
    aw_ready_pct = urange(RNG_GEN, 20, 95);
    aw_ready_delay = urange(RNG_GEN, 0, 4);
    w_ready_mode = urange(RNG_GEN, 0, 2);
    w_ready_pct = urange(RNG_GEN, 20, 95);
    w_ready_delay = urange(RNG_GEN, 0, 3);
    b_delay_min = urange(RNG_GEN, 0, 4);
    b_delay_max = b_delay_min + urange(RNG_GEN, 0, 40);
    err_burst = -1;
    err_dump_burst = -1;

    // slaves that take data before the address
    if (chance(RNG_GEN, 25)) begin
      aw_ready_mode = urange(RNG_GEN, 3, 4);
      w_ready_mode = 0;
    end
  endfunction

  function automatic real rate(longint unsigned first, longint unsigned count);
    if (count == 0 || first + count > tri_cycles.size()) return 0.0;
    return real'(tri_cycles[first + count - 1] - tri_cycles[first] + 1) / real'(count);
  endfunction

  function automatic void report_stalls(string what, longint unsigned first, longint unsigned count, int expected_gap);
    string where;
    int lost;
    int shown;
    lost = 0;
    shown = 0;
    where = "";
    for (longint unsigned i = first + 1; i < first + count && i < tri_cycles.size(); i++) begin
      if (tri_cycles[i] - tri_cycles[i - 1] > expected_gap) begin
        lost += int'(tri_cycles[i] - tri_cycles[i - 1]) - expected_gap;
        if (shown < 8) where = {where, $sformatf(" %0d(+%0d)", i - first, int'(tri_cycles[i] - tri_cycles[i - 1]) - expected_gap)};
        shown++;
      end
    end
    $display("%s: %0d cycles lost at %0d triangles:%s", what, lost, shown, where);
  endfunction

  // workload
  task automatic test_workload();
    cfg_t c;
    longint unsigned first;
    int n_strip;
    int n_restart;
    real strip_rate;
    real restart_rate;
    c = default_cfg();
    apply_cfg(c);
    fabric_fast();
    frame_start();
    n_strip = 1088;
    n_restart = 240;
    first = tri_done;
    g.gen_strip(n_strip, 1000, 2000, 100, 0, 1);
    wait_culler(40000);
    strip_rate = rate(first, n_strip);
    report_stalls("strip stalls", first, n_strip, 1);
    first = tri_done;
    g.gen_restarts(n_restart, 5000, make_box(3, 7, 3, 7));
    wait_culler(40000);
    restart_rate = rate(first, n_restart);
    report_stalls("restart stalls", first, n_restart, 3);
    $display("FIGURE strip_cycles_per_triangle %0.4f", strip_rate);
    $display("FIGURE restart_cycles_per_triangle %0.4f", restart_rate);
    $display("strip rate %0.4f against the goal 1.0: %s", strip_rate, (strip_rate <= 1.0) ? "met" : "missed");
    $display("restart rate %0.4f against the goal 3.0: %s", restart_rate, (restart_rate <= 3.0) ? "met" : "missed");
    frame_finish();
    reg_expect(RESTARTS_ADDR, 1 + n_restart, "RESTARTS of the workload");
  endtask

  // rates along a strip at one triangle a clock
  function automatic real period_extra(longint unsigned first, int period, int periods);
    longint unsigned span;
    if (first + period * (periods + 1) >= tri_cycles.size()) return 99.0;
    span = tri_cycles[first + period * (periods + 1)] - tri_cycles[first + period];
    return real'(longint'(span) - longint'(period * periods)) / real'(periods);
  endfunction

  function automatic int cycles_within(ref longint unsigned at [$], longint unsigned from, longint unsigned to);
    int n;
    n = 0;
    foreach (at[i]) if (at[i] >= from && at[i] < to) n++;
    return n;
  endfunction

  // where the lost cycles of a measured stretch went, seen at the culler ports
  function automatic void report_ports(string what, longint unsigned first, int count);
    longint unsigned from;
    longint unsigned to;
    if (first + count >= tri_cycles.size()) return;
    from = tri_cycles[first];
    to = tri_cycles[first + count];
    $display("%s: %0d cycles for %0d triangles, a triangle waiting for its vertices in %0d, tri_ready low in %0d, vtx_ready low against a vertex in %0d",
      what, to - from, count, cycles_within(tri_waiting_at, from, to), cycles_within(tri_held_at, from, to),
      cycles_within(vtx_held_at, from, to));
  endfunction

  function automatic void clear_port_records();
    vtx_held_at.delete();
    tri_held_at.delete();
    tri_waiting_at.delete();
  endfunction

  // one strip frame from a core reset, offered at one triangle a clock
  // The cost is every cycle in which tri_ready is low against an offered triangle, over the whole frame, for
  // each restart with the first triangle counted as one.
  task automatic restart_frame(input string what, input cfg_t c, input int n, input int restart_at [$], input int width,
                               output real extra);
    longint unsigned first;
    int held;
    int restarts;
    int short_blocks;
    core_reset_pulse(16);
    after_core_reset();
    apply_cfg(c);
    fabric_fast();
    frame_start();
    g.next_slot = 0;
    first = tri_done;
    clear_port_records();
    g.gen_restart_strip(n, restart_at, 0, 8, width, 0);
    wait_culler(40000);
    held = tri_held_at.size();
    report_stalls(what, first, n, 1);
    report_ports(what, first, n - 1);
    frame_finish();

    restarts = restart_at.size() + 1;
    reg_expect(RESTARTS_ADDR, restarts, {"RESTARTS of ", what});
    reg_expect(TRIANGLES_ADDR, n, {"TRIANGLES of ", what});
    extra = real'(held) / real'(restarts);
    $display("%s: %0d triangles, %0d restarts, tri_ready low against a triangle in %0d cycles, %0.4f a restart",
      what, n, restarts, held, extra);

    // every block but the last holds 64 triangles at the strip's width
    short_blocks = 0;
    foreach (dblocks[i]) begin
      if (dblocks[i].ntri != 64) short_blocks++;
      if (dblocks[i].width != width) begin
        fail($sformatf("%s: block %0d is %0d bits wide, expected %0d", what, i, dblocks[i].width, width));
      end
    end
    if (dblocks.size() != (n + 63) / 64 || short_blocks > ((n % 64 == 0) ? 0 : 1)) begin
      fail($sformatf("%s: %0d blocks, %0d of them short, expected %0d", what, dblocks.size(), short_blocks, (n + 63) / 64));
    end
  endtask

  // one strip over all 256 slots from a reset of both domains, each slot rewritten as soon as the culler's
  // second rule allows
  // Vertex k goes to slot k mod 256. The first 256 are offered from the cycle after the START write, so that
  // they are in before RUN. A lead of 253 triangles leaves every later vertex waiting only for the transfer of
  // the last triangle that names its slot's old record, so the vertex stream runs a window ahead and the intake
  // holds each write until that triangle has been read. No triangle names a held slot, so only the first, a
  // restart, may find tri_ready low. Triangles start at the first tri_ready and, with pause_every above 0, stop
  // for 20 to 600 cycles before every pause_every-th one.
  task automatic reuse_frame(input string what, input cfg_t c, input int n, input int pause_every, output int held);
    int none [$];
    longint unsigned first_vtx;
    longint unsigned first_tri;
    longint unsigned from;
    longint unsigned to;
    string pauses;
    string stretches;
    core_reset_pulse(16);
    reg_reset_pulse(8);
    after_core_reset();
    apply_cfg(c);
    fabric_fast();
    clear_port_records();
    first_vtx = vtx_done;
    first_tri = tri_done;

    // both streams are loaded before START and wait at the culler
    vtx_wait_start = 1;
    tri_wait_ready = 1;
    g.next_slot = 0;
    g.gen_restart_strip(n, none, 0, 256 - 3, 16, 0);
    pauses = "";
    if (pause_every > 0) begin
      for (int k = pause_every; k < n; k += pause_every) begin
        g.tq[k].pause = urange(RNG_GEN, 20, 600);
        pauses = {pauses, $sformatf(" %0d", g.tq[k].pause)};
      end
    end
    frame_start(0);
    wait (!tri_wait_ready);
    if (vtx_done - first_vtx != 256) begin
      fail($sformatf("%s: %0d vertices in when tri_ready rose, expected all 256 during the clear", what, vtx_done - first_vtx));
    end
    wait_culler(40000);
    held = tri_held_at.size();

    // held cycles up to the last triangle before each pause
    stretches = "";
    from = 0;
    if (pause_every > 0) begin
      for (int k = pause_every; k < n + pause_every; k += pause_every) begin
        to = tri_cycles[first_tri + ((k < n) ? k : n) - 1] + 1;
        stretches = {stretches, $sformatf(" %0d", cycles_within(tri_held_at, from, to))};
        from = to;
      end
    end
    frame_finish();

    reg_expect(RESTARTS_ADDR, 1, {"RESTARTS of ", what});
    reg_expect(TRIANGLES_ADDR, n, {"TRIANGLES of ", what});
    $display("%s: %0d triangles in %0d cycles, tri_ready low against a triangle in %0d cycles, vtx_ready low against a vertex in %0d",
      what, n, tri_cycles[first_tri + n - 1] - tri_cycles[first_tri] + 1, held, vtx_held_at.size());
    if (pause_every > 0) $display("%s: pauses of%s cycles, tri_ready low by stretch:%s", what, pauses, stretches);

    // blocks of 64 triangles at 16 bits, the last one short
    if (dblocks.size() != (n + 63) / 64) fail($sformatf("%s: %0d blocks, expected %0d", what, dblocks.size(), (n + 63) / 64));
    foreach (dblocks[i]) begin
      if (i + 1 < dblocks.size() && (dblocks[i].ntri != 64 || dblocks[i].width != 16)) begin
        fail($sformatf("%s: block %0d holds %0d triangles at %0d bits, expected 64 at 16", what, i, dblocks[i].ntri, dblocks[i].width));
      end
    end
  endtask

  task automatic test_strip();
    cfg_t c;
    int restart_at [$];
    int n;
    int last;
    real extra;
    real worst;
    int held;
    int held_paused;

    // a restart every 108 triangles, whose 17 restarts meet every block phase
    n = 108 * 17 + 24;
    for (int k = 108; k < n; k += 108) restart_at.push_back(k);
    restart_frame("restarts every 108", default_cfg(), n, restart_at, 8, extra);
    worst = extra;

    c = default_cfg();
    c.block_base = 40'h00_1000_0000;
    c.chunk_base = 40'h00_4000_0000;
    c.tiles_x = 0;
    c.tiles_y = 0;
    c.dump_base = 40'h00_8000_0000;

    // triangles 20 and 40 of every 192: a block with two restarts, then two blocks without
    n = 3000;
    restart_at.delete();
    for (int k = 0; k < n; k++) if (k % 192 == 20 || k % 192 == 40) restart_at.push_back(k);
    restart_frame("restart pairs", c, n, restart_at, 16, extra);
    if (extra > worst) worst = extra;

    // one restart in 40 triangles on average, at least 4 apart
    restart_at.delete();
    last = 0;
    for (int k = 4; k < n; k++) begin
      if (k - last >= 4 && urange(RNG_GEN, 0, 36) == 0) begin
        restart_at.push_back(k);
        last = k;
      end
    end
    restart_frame("random restarts", c, n, restart_at, 16, extra);
    if (extra > worst) worst = extra;

    $display("FIGURE strip_restart_extra_cycles %0.4f", worst);
    if (worst > 2.0) fail($sformatf("a restart inside a strip costs up to %0.4f cycles, the bound is 2", worst));

    // slot reuse a window ahead, without and with pauses in the triangle stream
    reuse_frame("slot reuse", c, 2000, 0, held);
    reuse_frame("slot reuse with pauses", c, 2000, 250, held_paused);
    if (held_paused > held) held = held_paused;
    $display("FIGURE strip_reuse_stall_cycles %0d", held);
    if (held > 2) fail($sformatf("held slot writes cost the strip %0d cycles at tri_ready, the bound is 2 for its first triangle", held));

    // held writes with the vertex stream ahead (also +test=reuse), run here to keep the bench at twelve runs
    test_reuse();
  endtask

  // write-out envelope: 50 blocks of 64 triangles at 32 bits, 28 tile entries each
  task automatic envelope_32();
    cfg_t c;
    longint unsigned first;
    real r;
    int bad;
    box_t fp;
    c = default_cfg();
    c.block_base = 40'h00_1000_0000;
    apply_cfg(c);
    fabric_fast();
    frame_start();
    g.next_slot = 0;
    first = tri_done;
    g.gen_lead_strip(3200, 0, 0, 8, 1, 1);
    wait_culler(40000);
    r = rate(first + 64, 64 * 48);
    report_stalls("envelope strip stalls", first + 64, 64 * 48, 1);
    frame_finish();
    bad = 0;
    foreach (dblocks[i]) begin
      fp = clip_box(dblocks[i].fp, 32, 32);
      if (dblocks[i].ntri != 64 || dblocks[i].width != 32 || dblocks[i].size != 36 || box_area(fp) != 28) begin
        bad++;
        if (bad <= 4) fail($sformatf("envelope block %0d: %0d triangles, width %0d, %0d beats, footprint %h", i,
          dblocks[i].ntri, dblocks[i].width, dblocks[i].size, dblocks[i].fp));
      end
    end
    if (dblocks.size() != 50 || exp_entries != 28 * 50 || exp_links != 0) begin
      fail($sformatf("envelope frame: %0d blocks, %0d entries, %0d links, expected 50, 1400 and 0", dblocks.size(), exp_entries, exp_links));
    end
    $display("FIGURE envelope32_cycles_per_triangle %0.4f", r);
    if (r > 1.0) fail($sformatf("32-bit blocks with 28 entries at %0.4f cycles a triangle, the rate is 1.0", r));
  endtask

  // write slaves that take data before the address
  task automatic fabric_order_frame(input string what, input bit compare);
    bit [31:0] st;
    longint unsigned start;
    int mism;
    frame_start();
    g.next_slot = 0;
    g.gen_lead_strip(300, 108, 0, 8, 0, 0);
    start = cycle;
    while ((g.vq.size() > 0 || g.tq.size() > 0) && !w_hang && cycle - start < 100000) wait_core(16);
    st = 0;
    if (!w_hang) begin
      reg_write(CTRL_ADDR, 32'h2);
      while (!w_hang && cycle - start < 100000) begin
        reg_read(STATUS_ADDR, st);
        if (st[4] || st[5]) break;
        wait_core(16);
      end
    end

    // a hang leaves the core to a reset
    if (w_hang || !st[4]) begin
      fail($sformatf("%s: frame did not complete, STATUS %h", what, st));
      core_reset_pulse(40);
      after_core_reset();
      w_hang = 0;
      reg_write(STATUS_ADDR, 32'h70);
      return;
    end
    if (st[5] || st[2:0] != STATE_IDLE) fail($sformatf("%s: frame ended with STATUS %h", what, st));
    if (aw_q.size() != 0 || b_q.size() != 0 || w_q.size() != 0) fail($sformatf("%s: DONE with writes still open", what));
    check_frame(frame_cfg, 1);
    reg_write(STATUS_ADDR, 32'h70);
    frame_active = 0;
    if (!compare) return;
    mism = 0;
    foreach (mem_mask[key]) begin
      if (!order_mask.exists(key) || order_mask[key] != mem_mask[key] || order_data[key] != mem_data[key]) mism++;
    end
    if (mism > 0 || mem_mask.num() != order_mask.num()) begin
      fail($sformatf("%s: %0d of %0d beats differ from the image written through an ordinary fabric (%0d beats)", what,
        mism, mem_mask.num(), order_mask.num()));
    end else begin
      $display("%s: image matches the ordinary fabric's, %0d beats", what, mem_mask.num());
    end
  endtask

  task automatic fabric_slaves();
    cfg_t c;
    c = default_cfg();
    apply_cfg(c);
    w_hang_recover = 1;

    fabric_fast();
    fabric_order_frame("ordinary fabric", 0);
    order_data = mem_data;
    order_mask = mem_mask;

    // awready follows wvalid, wready always high
    fabric_fast();
    aw_ready_mode = 3;
    fabric_order_frame("WVALID-first slave", 1);

    // all beats of a burst taken before its address
    fabric_fast();
    aw_ready_mode = 4;
    fabric_order_frame("beats-first slave", 1);

    fabric_fast();
    w_hang_recover = 0;
  endtask

  // slaves that stop taking addresses, data or both near the end of the last block's writes
  // The stop is placed by transfer count, one to nine bursts or beats before the tail dump, so that the
  // block writer's last beat waits inside the write master while the dump's first burst is offered. A
  // frame with the same triangles and no stop gives the counts. A frame reaches the case when a write
  // outside the dump area is addressed after the dump's first burst.
  task automatic held_frame(input int tail, input bit [31:0] box, input int aw_after, input int w_after);
    fabric_fast();
    hold_aw_after = aw_after;
    hold_w_after = w_after;
    hold_cycles = 300;
    frame_start();
    g.gen_strip(tail, 0, 0, 30, box, 0);
    wait_culler(20000);
    frame_finish();
    hold_cycles = 0;
    hold_aw_after = -1;
    hold_w_after = -1;
  endtask

  task automatic fabric_hold_frames();
    cfg_t c;
    int tails [3] = '{31, 37, 43};
    bit [31:0] box;
    int bursts;
    int beats;
    int frames;
    int reached;
    c = default_cfg();
    apply_cfg(c);
    frames = 0;
    reached = 0;
    foreach (tails[t]) begin
      box = make_box(t, 1, t + (t % 2), 1);
      held_frame(tails[t], box, -1, -1);
      bursts = burst_count - dump_burst_count;
      beats = int'(frame_beats) - 256;
      for (int d = 1; d <= 9; d++) begin
        for (int mode = 0; mode < 3; mode++) begin
          held_frame(tails[t], box, (mode != 1) ? bursts - d : -1, (mode != 0) ? beats - d : -1);
          frames++;
          if (writes_after_dump > 0) reached++;
        end
      end
    end
    $display("held fabric: %0d frames, %0d with a write held across the dump's first burst", frames, reached);
    if (reached == 0) fail("held fabric: no frame kept a write waiting across the dump's first burst");
  endtask

  // bank conflicts of a write order against one read a clock from alternating banks
  // A conflict is a cycle in which the three-entry buffer holds entries of the read's bank only, so nothing drains
  // and the next write has to wait. It is counted when that write lies in from to to-1.
  function automatic int forced_conflicts(ref bit banks [$], input int phase, input int from, input int to);
    bit entry [$];
    int next;
    int n;
    int t;
    next = 0;
    n = 0;
    t = 0;
    while (next < banks.size()) begin
      foreach (entry[i]) begin
        if (entry[i] != 1'((t + phase) % 2)) begin
          entry.delete(i);
          break;
        end
      end
      if (entry.size() < 3) begin
        entry.push_back(banks[next]);
        next++;
      end else if (next >= from && next < to) begin
        n++;
      end
      t++;
    end
    return n;
  endfunction

  task automatic test_conflict();
    cfg_t c;
    longint unsigned first;
    bit banks [$];
    int period;
    int periods;
    int conflicts;
    int other;
    real extra;
    real y;
    c = default_cfg();
    apply_cfg(c);
    fabric_fast();
    period = 108;
    periods = 16;

    // bank conflicts
    // Once a period 8 slots of one parity are written in a row, then 8 of the other, while the coder reads one
    // new vertex a clock from alternating banks. A bank drains only while the read uses the other one, so the
    // buffer fills and meets reads of its bank several times in each run. The count comes from the bank rule run
    // over this write order, in the read phase that gives fewer. A write held at the vertex port delays the
    // triangle that names it, so the cost is taken at the triangle port whichever stream waits.
    frame_start();
    g.next_slot = 0;
    first = tri_done;
    clear_port_records();
    g.gen_lead_strip(period * (periods + 1) + 24, 0, period, 16, 0, 0);
    foreach (g.vq[i]) banks.push_back(g.vq[i].slot[0]);
    conflicts = forced_conflicts(banks, 0, period, period * (periods + 1));
    other = forced_conflicts(banks, 1, period, period * (periods + 1));
    if (other < conflicts) conflicts = other;
    wait_culler(40000);
    extra = period_extra(first, period, periods) * periods;
    report_stalls("conflict strip stalls", first + period, period * periods, 1);
    report_ports("conflict strip", first + period, period * periods);
    frame_finish();
    reg_expect(RESTARTS_ADDR, 1, "RESTARTS of the conflict strip");
    $display("conflict strip: %0.0f cycles over the rate for %0d bank conflicts", extra, conflicts);
    if (conflicts < periods) begin
      fail($sformatf("conflict strip: the write order forces %0d bank conflicts, at least one a period expected", conflicts));
      conflicts = periods;
    end
    y = extra / real'(conflicts);
    $display("FIGURE strip_conflict_extra_cycles %0.4f", y);
    if (y > 2.0) fail($sformatf("a window bank conflict inside a strip costs %0.4f cycles, the bound is 2", y));
  endtask

  // longest run of consecutive cycles in a sorted record, with its first cycle
  function automatic int longest_run(ref longint unsigned at [$], output longint unsigned from);
    int run;
    int best;
    run = 0;
    best = 0;
    from = 0;
    foreach (at[i]) begin
      run = (i > 0 && at[i] == at[i - 1] + 1) ? run + 1 : 1;
      if (run > best) begin
        best = run;
        from = at[i] - longint'(run - 1);
      end
    end
    return best;
  endfunction

  // held slot writes with the vertex stream ahead of the triangles
  task automatic test_reuse();
    localparam int DRAIN = 4096;
    localparam int BOUND = 64;
    int counts [5] = '{1, 3, 3, 11, 11};
    cfg_t c;
    bit [7:0] s [$];
    bit [7:0] v [$];
    bit [7:0] held;
    bit [127:0] rec;
    int count;
    int named;
    int lead;
    int wait_len;
    int worst;
    int reached;
    longint unsigned from;
    string what;
    c = default_cfg();
    c.drain_idle = DRAIN;
    apply_cfg(c);
    fabric_fast();
    worst = 0;
    reached = 0;

    // vertex intake full
    // A short strip waits in the builder, a slot that one of its triangles names is rewritten, and lead new
    // vertices follow. The next triangle names the last of them, so the culler offers it only once that vertex
    // is in. The held write and the vertices behind it fill the intake with no triangle offered, and the vertex
    // gets in only when the builder releases the write. The bound leaves room for W triangles coded at the
    // restart rate, far below the idle drain.
    foreach (counts[k]) begin
      count = counts[k];
      named = (k % 2) ? 0 : count - 1;
      lead = 3 + k % 2;
      frame_start();
      clear_port_records();
      s.delete();
      v.delete();
      for (int i = 0; i < count + 2; i++) s.push_back(g.new_vertex(20 * i, 10 * (i % 2), 100 + i));
      for (int i = 0; i < count; i++) g.gen_triangle(s[i], s[i + 1], s[i + 2], make_box(i % 4, 1, i % 4, 1));
      held = s[named + k % 3];
      rec = g.make_rec(7000 + k, 8000 + k, 9000 + k);
      g.gen_vertex(held, rec);
      for (int i = 0; i < lead; i++) v.push_back(g.new_vertex(500 + 20 * i, 30, 200 + i));
      g.gen_triangle(held, v[lead - 2], v[lead - 1], make_box(2, 2, 2, 2));
      wait_culler(3 * DRAIN);

      wait_len = longest_run(vtx_held_at, from);
      what = $sformatf("reuse ahead %0d (%0d triangles waiting, slot %0d of triangle %0d rewritten, %0d vertices behind it)",
        k, count, held, named, lead);
      $display("%s: longest vertex wait %0d cycles from cycle %0d", what, wait_len, from);
      if (wait_len > 0) reached++;
      if (wait_len > worst) worst = wait_len;
      if (wait_len > BOUND) begin
        fail($sformatf("%s: vtx_ready low against a vertex for %0d cycles from cycle %0d, the bound is %0d", what, wait_len,
          from, BOUND));
      end
      frame_finish();
      reg_expect(TRIANGLES_ADDR, count + 1, {what, ": TRIANGLES"});
      if (frame_ref.size() != count + 1 || frame_ref[count].r0 != rec) fail({what, ": last triangle not transferred with the new record"});
    end
    $display("reuse ahead: %0d of %0d frames filled the vertex intake, longest vertex wait %0d cycles", reached, $size(counts), worst);
    if (reached == 0) fail("reuse ahead: no frame held a vertex at vtx_ready low");

    // held write alone
    // X and Y wait in the builder and Y's first slot is rewritten. Z names no held slot and continues X's strip,
    // and the culler offers it only after the rewrite, 100 cycles after Y. The intake is not full and no triangle
    // waits, so nothing is emitted before FLUSH: X restarts, Z follows it as a strip step and Y restarts.
    frame_start();
    s.delete();
    for (int i = 0; i < 7; i++) s.push_back(g.new_vertex(40 * i, 20 * (i % 2), 300 + i));
    g.gen_triangle(s[0], s[1], s[2], make_box(1, 1, 1, 1));
    g.gen_triangle(s[4], s[5], s[6], make_box(3, 1, 3, 1));
    g.gen_vertex(s[4], g.make_rec(6000, 6100, 6200));
    g.gen_triangle(s[1], s[2], s[3], make_box(2, 1, 2, 1));
    g.tq[g.tq.size() - 1].dep = g.gen_vtx_n;
    g.tq[g.tq.size() - 1].pause = 100;
    wait_culler(3 * DRAIN);
    frame_finish();
    reg_expect(RESTARTS_ADDR, 2, "held write alone: RESTARTS");
    if (dtris.size() != 3 || dtris[0].ref_index != 0 || dtris[1].ref_index != 2 || dtris[2].ref_index != 1) begin
      fail($sformatf("held write alone: block holds %0d triangles in the order %0d %0d %0d, expected X Z Y (0 2 1)", dtris.size(),
        (dtris.size() > 0) ? dtris[0].ref_index : -1, (dtris.size() > 1) ? dtris[1].ref_index : -1,
        (dtris.size() > 2) ? dtris[2].ref_index : -1));
    end
  endtask

  // image comparison against the model's cases
  task automatic run_case(input string name);
    int fd;
    int nv;
    int nt;
    int ns;
    int ncfg;
    int nmem;
    int vi;
    int ti;
    bit [31:0] st;
    bit [39:0] a;
    bit [31:0] d;
    int mism;
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 2 * 4096; i++) case_cfg[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 2 * MAX_LINES; i++) case_seq[i] = 4'hF;
    for (int i = 0; i < 3 * MAX_MEM_LINES; i += 3) case_mem[i] = '1;
    case_sum[0] = 0;
    case_sum[1] = 0;
    case_sum[2] = 0;
    case_sum[3] = 0;
    case_sum[4] = 32'hFFFF_FFFF;
    foreach (case_files[i]) begin
      fd = $fopen({base, case_files[i]}, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s%s missing", base, case_files[i]));
        return;
      end
      $fclose(fd);
    end
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".vtx.hex"}, case_vtx);
    $readmemh({base, ".tri.hex"}, case_tri);
    $readmemh({base, ".seq.hex"}, case_seq);
    $readmemh({base, ".mem.hex"}, case_mem);
    $readmemh({base, ".sum.hex"}, case_sum);
    ncfg = 0;
    while (ncfg < 4096 && case_cfg[2 * ncfg] != 32'hFFFF_FFFF) ncfg++;
    ns = 0;
    nv = 0;
    nt = 0;
    while (ns < 2 * MAX_LINES && case_seq[ns] != 4'hF) begin
      if (case_seq[ns] == 0) nv++;
      else nt++;
      ns++;
    end
    nmem = 0;
    while (nmem < MAX_MEM_LINES && case_mem[3 * nmem] != '1) nmem++;
    $display("case %s: %0d register writes, %0d vertices, %0d triangles, %0d image beats", name, ncfg, nv, nt, nmem);

    for (int i = 0; i < ncfg; i++) begin
      if (!selftest) begin
        reg_write(case_cfg[2 * i][11:0], case_cfg[2 * i + 1]);
      end else begin
        shadow_write(case_cfg[2 * i][11:0], case_cfg[2 * i + 1], 4'hF);
      end
    end

    if (selftest) begin
      frame_cfg = cfg_from_shadow();
      frame_ref.delete();
      mem_clear();
      vi = 0;
      ti = 0;
      for (int i = 0; i < ns; i++) begin
        if (case_seq[i] == 0) begin
          ref_window[case_vtx[vi][135:128]] = case_vtx[vi][127:0];
          vi++;
        end else begin
          ref_tri_t r;
          r.r0 = ref_window[case_tri[ti][55:48]];
          r.r1 = ref_window[case_tri[ti][47:40]];
          r.r2 = ref_window[case_tri[ti][39:32]];
          r.bbox = case_tri[ti][31:0];
          frame_ref.push_back(r);
          ti++;
        end
      end
      for (int i = 0; i < nmem; i++) begin
        a = case_mem[3 * i][39:0];
        mem_data[a[39:5]] = case_mem[3 * i + 1];
        mem_mask[a[39:5]] = case_mem[3 * i + 2][31:0];
      end
      check_frame(frame_cfg, 0);
    end else begin
      fabric_fast();
      frame_start();
      vi = 0;
      ti = 0;
      for (int i = 0; i < ns; i++) begin
        if (case_seq[i] == 0) begin
          g.gen_vertex(case_vtx[vi][135:128], case_vtx[vi][127:0]);
          vi++;
        end else begin
          g.gen_triangle(case_tri[ti][55:48], case_tri[ti][47:40], case_tri[ti][39:32], case_tri[ti][31:0]);
          ti++;
        end
      end
      wait_culler(200000);
      frame_finish();

      // restarts against the model's count, which no decoder can recover
      if (case_sum[4] == 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: summary has no restart count", name));
      end else begin
        reg_read(RESTARTS_ADDR, d);
        if (d != case_sum[4]) fail($sformatf("case %s: RESTARTS %0d, the model emits %0d restarts", name, d, case_sum[4]));
      end

      // bit for bit
      mism = 0;
      for (int i = 0; i < nmem; i++) begin
        a = case_mem[3 * i][39:0];
        if (mem_beat_mask(a) != case_mem[3 * i + 2][31:0] || mem_beat(a) != case_mem[3 * i + 1]) begin
          mism++;
          if (mism <= 4) fail($sformatf("case %s: beat %h is %h mask %h, expected %h mask %h", name, a,
            mem_beat(a), mem_beat_mask(a), case_mem[3 * i + 1], case_mem[3 * i + 2][31:0]));
        end
      end
      if (mem_mask.num() != nmem) begin
        mism++;
        fail($sformatf("case %s: %0d beats written, the expected image has %0d", name, mem_mask.num(), nmem));
      end
      if (mism > 4) fail($sformatf("case %s: %0d beats differ", name, mism));
      if (mism == 0) $display("case %s: image matches bit for bit", name);
    end
    if (dblocks.size() != case_sum[0] || exp_entries != case_sum[1] || exp_links != case_sum[2] || frame_ref.size() != case_sum[3]) begin
      fail($sformatf("case %s: decoded %0d blocks %0d entries %0d links %0d triangles, summary says %0d %0d %0d %0d", name,
        dblocks.size(), exp_entries, exp_links, frame_ref.size(), case_sum[0], case_sum[1], case_sum[2], case_sum[3]));
    end
  endtask

  task automatic test_image();
    int fd;
    int n;
    string name;
    string names [$];
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/index.txt missing, no case to compare");
      return;
    end
    while (!$feof(fd)) begin
      name = "";
      n = $fscanf(fd, "%s\n", name);
      if (n == 1 && name.len() > 0 && name.getc(0) != "#") names.push_back(name);
    end
    $fclose(fd);
    if (names.size() == 0) fail("tests/cases/index.txt lists no case");
    g.gen_serial = 1;
    foreach (names[i]) run_case(names[i]);
    g.gen_serial = 0;

    // the same strip frame through slaves that take W before AW
    fabric_slaves();

    // slaves that stop just before the tail dump
    fabric_hold_frames();
  endtask

  // random meshes and backpressure
  function automatic cfg_t random_cfg();
    cfg_t c;
    c = default_cfg();
    c.block_base = {8'h12, rnd(RNG_GEN)} & 40'hFF_FFFF_FFE0;
    if (chance(RNG_GEN, 30)) c.block_base[31:0] = 32'hFFFF_0000 | (rnd(RNG_GEN) & 32'h0000_FFE0);
    c.chunk_base = {8'h34, rnd(RNG_GEN)} & 40'hFF_FFFF_FC00;
    if (chance(RNG_GEN, 30)) c.chunk_base[31:0] = 32'hFFF0_0000 | (rnd(RNG_GEN) & 32'h000F_FC00);
    c.chunk_count = 1024 + urange(RNG_GEN, 64, 2000);
    c.dump_base = {8'h56, rnd(RNG_GEN)} & 40'hFF_FFFF_FFE0;
    c.block_size = 32'h0100_0000;
    c.tiles_x = chance(RNG_GEN, 20) ? 0 : urange(RNG_GEN, 1, 32);
    c.tiles_y = chance(RNG_GEN, 20) ? 0 : urange(RNG_GEN, 1, 32);
    c.drain_idle = chance(RNG_GEN, 50) ? urange(RNG_GEN, 1, 40) : urange(RNG_GEN, 41, 2000);
    return c;
  endfunction

  task automatic test_random();
    cfg_t c;
    bit [31:0] d;
    int frames;
    frames = 6;
    for (int f = 0; f < frames; f++) begin
      c = random_cfg();
      apply_cfg(c);
      fabric_random();
      g.slot_policy = urange(RNG_GEN, 0, 2);
      vtx_gap_pct = chance(RNG_GEN, 50) ? 0 : urange(RNG_GEN, 5, 60);
      tri_gap_pct = chance(RNG_GEN, 50) ? 0 : urange(RNG_GEN, 5, 60);
      lite_ready_pct = urange(RNG_GEN, 20, 100);
      lite_skew = 1;
      $display("random frame %0d: grid %0dx%0d drain %0d slots %0d gaps %0d/%0d fabric %0d/%0d", f,
        cfg_from_shadow().tiles_x, cfg_from_shadow().tiles_y, c.drain_idle, g.slot_policy, vtx_gap_pct, tri_gap_pct, aw_ready_mode, w_ready_mode);
      frame_start(chance(RNG_GEN, 50));
      g.gen_random_mesh(urange(RNG_GEN, 150, 450), cfg_from_shadow().tiles_x);
      while (g.tq.size() > 0) begin
        reg_read(chance(RNG_GEN, 50) ? STATUS_ADDR : TRIANGLES_ADDR, d);
        wait_core(urange(RNG_GEN, 10, 200));
      end
      wait_culler(100000);
      if (chance(RNG_GEN, 50)) wait_core(urange(RNG_GEN, 0, 300));
      frame_finish();
      if (chance(RNG_GEN, 50)) begin
        for (int k = 0; k < 20; k++) void'(g.new_vertex(int'(rnd(RNG_GEN)), int'(rnd(RNG_GEN)), int'(rnd(RNG_GEN))));
        wait_culler(10000);
      end
    end
  endtask

  // AXI errors and exhaustion
  task automatic test_errors();
    cfg_t c;
    bit [31:0] d;
    int total;
    c = default_cfg();
    apply_cfg(c);
    reg_write(IRQ_ENABLE_ADDR, 32'h3);

    // slave error in the middle of the frame
    fabric_random();
    err_burst = 5;
    err_resp = 2'b10;
    frame_start();
    g.gen_strip(300, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    frame_finish_error(1);

    // decode error on a dump burst at the end of the frame
    fabric_random();
    err_dump_burst = 3;
    err_resp = 2'b11;
    frame_start();
    g.gen_strip(100, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    wait_culler(20000);
    reg_write(CTRL_ADDR, 32'h2);
    frame_finish_error(1);

    // a clean frame after errors, its size for the region test
    fabric_fast();
    frame_start();
    g.gen_strip(150, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    g.gen_restarts(20, 0, make_box(4, 4, 4, 4));
    wait_culler(20000);
    frame_finish();
    total = 0;
    foreach (dblocks[i]) total += dblocks[i].size;

    // region that holds exactly the frame
    c.block_size = total;
    apply_cfg(c);
    frame_start();
    g.gen_strip(150, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    g.gen_restarts(20, 0, make_box(4, 4, 4, 4));
    wait_culler(20000);
    frame_finish();

    // one beat short
    c.block_size = total - 1;
    apply_cfg(c);
    frame_start();
    g.gen_strip(150, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    g.gen_restarts(20, 0, make_box(4, 4, 4, 4));
    wait_culler(20000);
    reg_write(CTRL_ADDR, 32'h2);
    frame_finish_error(2);

    // the second of three blocks does not fit, so the error meets the other block buffer
    // The third block is short enough to be transferred whole before the error stops the frame.
    c.block_size = 32'h0010_0000;
    apply_cfg(c);
    frame_start();
    g.gen_strip(128, 0, 0, 40, make_box(1, 1, 2, 2), 0);
    g.gen_restarts(4, 0, make_box(4, 4, 4, 4));
    wait_culler(20000);
    frame_finish();
    if (dblocks.size() != 3) begin
      fail($sformatf("second-buffer region test made %0d blocks, expected 3", dblocks.size()));
    end else begin
      c.block_size = dblocks[0].size + dblocks[1].size - 1;
      apply_cfg(c);
      frame_start();
      g.gen_strip(128, 0, 0, 40, make_box(1, 1, 2, 2), 0);
      g.gen_restarts(4, 0, make_box(4, 4, 4, 4));
      wait_culler(20000);
      frame_finish_error(2);
    end

    // chunk pool, two allocations fit in 1026 chunks but not in 1025
    c.block_size = 32'h0010_0000;
    for (int pass = 0; pass < 2; pass++) begin
      c.chunk_count = (pass == 0) ? 1026 : 1025;
      apply_cfg(c);
      frame_start();
      for (int k = 0; k < 65; k++) begin
        g.gen_restarts(1, 0, make_box(0, 0, 0, 0));
        g.gen_restarts(1, 0, make_box(31, 31, 31, 31));
      end
      wait_culler(40000);
      if (pass == 0) begin
        frame_finish();
        if (exp_links != 2) fail($sformatf("chunk test made %0d links, expected 2", exp_links));
      end else begin
        reg_write(CTRL_ADDR, 32'h2);
        frame_finish_error(3);
      end
    end
    reg_read(STATUS_ADDR, d);
    if (irq) fail("irq high with no event pending");
  endtask

  // footprints and walk rates
  task automatic footprint_blocks(input string what, input bit [31:0] box_a, input bit [31:0] box_b, input int n);
    int ptrs [$];
    real walk;
    frame_start();
    for (int k = 0; k < n; k++) g.gen_restarts(1, 0, (k % 2) ? box_b : box_a);
    wait_culler(40000);
    frame_finish();
    foreach (dblocks[i]) begin
      if (dblocks[i].ntri != 1) fail($sformatf("%s: block %0d holds %0d triangles", what, i, dblocks[i].ntri));
      if (entry_first_cycle.exists(dblocks[i].ptr)) ptrs.push_back(dblocks[i].ptr);
    end
    if (ptrs.size() < 4) begin
      fail($sformatf("%s: too few blocks with entries", what));
      return;
    end
    walk = real'(entry_first_cycle[ptrs[ptrs.size() - 1]] - entry_first_cycle[ptrs[1]]) / real'(ptrs.size() - 2);
    $display("FIGURE walk_cycles_%s %0.2f", what, walk);
    if (walk >= 64.0) fail($sformatf("%s: walk takes %0.2f cycles a block, one bank would need 64", what, walk));
  endtask

  task automatic test_footprint();
    cfg_t c;
    longint unsigned first;
    real r;
    c = default_cfg();
    apply_cfg(c);
    fabric_fast();

    footprint_blocks("1x32", make_box(3, 0, 3, 31), make_box(20, 0, 20, 31), 16);
    footprint_blocks("32x1", make_box(0, 3, 31, 3), make_box(0, 20, 31, 20), 16);
    footprint_blocks("2x16", make_box(5, 0, 6, 15), make_box(5, 16, 6, 31), 16);

    // footprint-bound strip along tile rows
    frame_start();
    first = tri_done;
    g.gen_strip(640, 0, 0, 100, 0, 2);
    wait_culler(40000);
    r = rate(first, 640);
    frame_finish();
    $display("FIGURE row_strip_cycles_per_triangle %0.4f", r);
    if (r > 1.5) fail($sformatf("footprint-bound strip at %0.4f cycles a triangle, the bound is 1.5", r));

    // big_tri and out-of-grid boxes on a partial grid
    c.tiles_x = 20;
    c.tiles_y = 12;
    apply_cfg(c);
    frame_start();
    g.gen_restarts(4, 0, make_box(0, 0, 255, 255));
    g.gen_strip(20, 0, 0, 50, make_box(2, 2, 9, 9), 0);
    g.gen_strip(10, 0, 0, 50, make_box(22, 3, 25, 4), 0);
    g.gen_strip(10, 0, 0, 50, make_box(18, 10, 40, 30), 0);
    g.gen_strip(10, 0, 0, 50, make_box(5, 5, 4, 6), 0);
    g.gen_restarts(3, 0, make_box(0, 0, 5, 5));
    g.gen_restarts(3, 0, make_box(0, 0, 3, 7));
    g.gen_restarts(3, 0, make_box(14, 6, 19, 11));
    for (int k = 0; k < 60; k++) g.gen_restarts(1, 0, g.random_box(urange(RNG_GEN, 0, 24), urange(RNG_GEN, 0, 14), cfg_from_shadow().tiles_x));
    wait_culler(40000);
    frame_finish();
  endtask

  // frame commands
  task automatic expect_reject_run(input string what);
    bit [31:0] st;
    wait_core(20);
    reg_read(STATUS_ADDR, st);
    if (!st[6]) fail($sformatf("%s: REJECT not set, STATUS %h", what, st));
    reg_write(STATUS_ADDR, 32'h40);
    reg_read(STATUS_ADDR, st);
    if (st[6]) fail($sformatf("%s: REJECT not cleared by W1C", what));
  endtask

  // the builder drains on its own after DRAIN_IDLE idle cycles, seen as the first restart
  task automatic idle_drain_check(input int drain);
    localparam int TRIANGLES = 5;
    localparam int LATENCY = 40;
    longint unsigned last;
    longint unsigned due;
    longint unsigned issued;
    longint unsigned previous_issued;
    longint unsigned answered;
    bit [31:0] d;
    reg_write(DRAIN_IDLE_ADDR, drain);
    frame_start();
    g.gen_restarts(TRIANGLES, 0, make_box(2, 2, 3, 3));
    wait_culler(20000);
    last = tri_cycles[tri_done - 1];
    due = last + drain;
    previous_issued = cycle;
    d = 0;
    forever begin
      issued = cycle;
      reg_read(RESTARTS_ADDR, d);
      answered = cycle;
      if (d != 0) break;
      previous_issued = issued;
      if (cycle > due + 4 * LATENCY) break;
    end
    if (d == 0) begin
      fail($sformatf("DRAIN_IDLE %0d: nothing emitted %0d cycles after the last triangle", drain, cycle - last));
    end else begin
      $display("DRAIN_IDLE %0d: first restart read between %0d and %0d cycles after the last triangle",
        drain, previous_issued - last, answered - last);
      if (answered < due) fail($sformatf("DRAIN_IDLE %0d: restart read %0d cycles after the last triangle, before the drain was due",
        drain, answered - last));
      if (previous_issued > due + LATENCY) fail($sformatf("DRAIN_IDLE %0d: no restart %0d cycles after the drain was due",
        drain, previous_issued - due));
    end
    frame_finish();
    reg_expect(RESTARTS_ADDR, TRIANGLES, "RESTARTS after an idle drain");
  endtask

  task automatic test_commands();
    cfg_t c;
    cfg_t c2;
    bit [31:0] st;
    c = default_cfg();
    apply_cfg(c);
    fabric_fast();

    // flush in idle
    reg_write(CTRL_ADDR, 32'h2);
    wait_core(20);
    expect_reject("FLUSH in IDLE");
    reg_expect(STATUS_ADDR, 32'h0, "STATUS after a rejected FLUSH");

    // start and flush in one write, then commands during clear and run
    mem_clear();
    frame_ref.delete();
    frame_cfg = cfg_from_shadow();
    frame_beats = 0;
    frame_active = 1;
    frame_vtx_exact = 0;
    reg_write(CTRL_ADDR, 32'h3);
    wait_state(STATE_CLEAR, 100, st);
    expect_reject("FLUSH with START");
    reg_write(CTRL_ADDR, 32'h1);
    expect_reject("START during CLEAR");
    reg_write(CTRL_ADDR, 32'h2);
    expect_reject("FLUSH during CLEAR");
    wait_state(STATE_RUN, 2000, st);
    reg_write(CTRL_ADDR, 32'h1);
    expect_reject("START during RUN");

    // register writes while the frame runs
    c2 = default_cfg();
    c2.block_base = 40'h07_0000_0400;
    c2.chunk_base = 40'h08_0000_0000;
    c2.dump_base = 40'h09_0000_0020;
    c2.tiles_x = 7;
    c2.tiles_y = 5;
    c2.drain_idle = 5;
    c2.chunk_count = 1500;
    apply_cfg(c2);
    reg_expect(GRID_ADDR, 32'h0000_0507, "GRID written during RUN");
    reg_expect(BLOCK_BASE_LO_ADDR, 32'h0000_0400, "BLOCK_BASE_LO written during RUN");
    g.gen_strip(100, 0, 0, 30, make_box(10, 10, 12, 11), 0);
    wait_culler(20000);
    frame_finish();

    // flush while triangles stream, the rest waits for the next frame
    fabric_random();
    frame_start();
    g.gen_strip(400, 0, 0, 30, make_box(1, 1, 2, 3), 0);
    wait_core(150);
    reg_write(CTRL_ADDR, 32'h2);
    reg_write(CTRL_ADDR, 32'h2);
    expect_reject("FLUSH during FLUSH");
    reg_write(CTRL_ADDR, 32'h1);
    expect_reject("START during FLUSH");
    wait_end(200000, st);
    if (!st[4]) fail($sformatf("flush during traffic ended with STATUS %h", st));
    if (g.tq.size() == 0) fail("all triangles transferred before FLUSH took effect");
    check_frame(frame_cfg, 1);
    reg_write(STATUS_ADDR, 32'h10);
    frame_active = 0;
    wait_core(100);
    frame_start(0);
    wait_culler(40000);
    frame_finish();

    // flush at the start of run, an empty frame
    frame_start();
    frame_finish();

    // flush right after start
    frame_start(0);
    reg_write(CTRL_ADDR, 32'h2);
    wait_core(30);
    reg_read(STATUS_ADDR, st);
    if (st[6]) begin
      reg_write(STATUS_ADDR, 32'h40);
      wait_state(STATE_RUN, 2000, st);
    end
    g.gen_restarts(5, 0, make_box(0, 0, 1, 1));
    wait_culler(20000);
    frame_finish();

    // idle drain without FLUSH, at the reset value and on both sides of it
    fabric_fast();
    idle_drain_check(64);
    idle_drain_check(40);
    idle_drain_check(100);
  endtask

  // resets
  task automatic quick_frame_run(input int n);
    frame_start_run();
    for (int k = 0; k < n; k++) g.gen_restarts(1, 0, make_box(k % 4, 2, k % 4, 3));
    g.gen_strip(n, 0, 0, 20, make_box(1, 1, 2, 2), 0);
    wait_culler_run(20000);
    frame_finish_run();
  endtask

  task automatic after_core_reset();
    wait_core(24);
    core_reset_window = 0;
  endtask

  task automatic test_resets();
    cfg_t c;
    bit [31:0] st;
    bit [31:0] d;
    bit [7:0] s0;
    bit [7:0] s1;
    bit [7:0] s2;

    c = default_cfg();
    apply_cfg(c);
    fabric_random();
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    quick_frame(10);

    // core reset alone in mid-traffic, with register reads during it
    frame_start();
    g.gen_strip(300, 0, 0, 20, make_box(1, 1, 2, 2), 0);
    wait_core(200);
    fork
      core_reset_pulse(40);
      begin
        wait_core(20);
        reg_read(STATUS_ADDR, st);
        if (st[7] != 1 || st[2:0] != STATE_IDLE || st[5:4] != 0) fail($sformatf("STATUS during core reset %h", st));
        reg_expect(TRIANGLES_ADDR, 0, "TRIANGLES during core reset");
        reg_write(CTRL_ADDR, 32'h1);
        reg_read(STATUS_ADDR, st);
        if (st[6]) fail("START during core reset set REJECT");
      end
    join
    after_core_reset();
    reg_read(STATUS_ADDR, st);
    if (st != 0) fail($sformatf("STATUS after core reset %h", st));
    quick_frame(10);

    // done cleared by a core reset
    frame_start();
    g.gen_restarts(3, 0, make_box(0, 0, 0, 0));
    wait_culler(2000);
    reg_write(CTRL_ADDR, 32'h2);
    wait_end(100000, st);
    check_frame(frame_cfg, 1);
    if (!irq) fail("irq low with DONE pending and enabled");
    core_reset_pulse(16);
    after_core_reset();
    reg_expect(STATUS_ADDR, 0, "DONE after a core reset");
    if (irq) fail("irq high after a core reset cleared DONE");

    // register reset alone in mid-frame, the frame completes
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    frame_start();
    g.gen_strip(300, 0, 0, 20, make_box(1, 1, 2, 2), 0);
    wait_core(150);
    reg_reset_pulse(8);
    reg_expect(BLOCK_BASE_LO_ADDR, 0, "BLOCK_BASE_LO after register reset");
    reg_expect(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE after register reset");
    reg_expect(DRAIN_IDLE_ADDR, 64, "DRAIN_IDLE after register reset");
    wait_culler(40000);
    frame_finish();
    apply_cfg(c);

    // register reset while the frame flushes, DONE visible afterwards
    frame_start();
    g.gen_strip(200, 0, 0, 20, make_box(1, 1, 2, 2), 0);
    wait_culler(40000);
    reg_write(CTRL_ADDR, 32'h2);
    reg_reset_pulse(8);
    wait_end(100000, st);
    if (!st[4]) fail($sformatf("frame across a register reset ended with STATUS %h", st));
    check_frame(frame_cfg, 1);
    reg_write(STATUS_ADDR, 32'h70);
    frame_active = 0;
    apply_cfg(c);

    // both together in mid-traffic
    frame_start();
    g.gen_strip(300, 0, 0, 20, make_box(1, 1, 2, 2), 0);
    wait_core(180);
    fork
      core_reset_pulse(16);
      reg_reset_pulse(8);
    join
    after_core_reset();
    reg_expect(STATUS_ADDR, 0, "STATUS after both resets");
    apply_cfg(c);
    quick_frame(8);

    // core reset released before the register reset, and the other order
    for (int order = 0; order < 2; order++) begin
      fork
        core_reset_pulse(order ? 40 : 16);
        reg_reset_pulse(order ? 8 : 20);
      join
      after_core_reset();
      apply_cfg(c);
      quick_frame(4);
    end

    // a reset in each cycle of a command transfer
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 10; k++) begin
        mem_clear();
        frame_ref.delete();
        frame_cfg = cfg_from_shadow();
        frame_beats = 0;
        frame_active = 1;
        frame_vtx_exact = 0;
        fork
          reg_write(CTRL_ADDR, 32'h1);
          begin
            bit aw_seen;
            bit w_seen;
            aw_seen = 0;
            w_seen = 0;
            while (!(aw_seen && w_seen)) begin
              @(posedge clk_reg);
              if (s_axil_awvalid && s_axil_awready) aw_seen = 1;
              if (s_axil_wvalid && s_axil_wready) w_seen = 1;
            end
            repeat (k) @(posedge clk_core);
            if (which == 0) begin
              reg_reset_pulse(8);
            end else if (which == 1) begin
              core_reset_pulse(16);
            end else begin
              fork
                core_reset_pulse(16);
                reg_reset_pulse(8);
              join
            end
          end
        join
        if (which != 0) after_core_reset();
        wait_core(40);
        apply_cfg(c);
        reg_read(STATUS_ADDR, st);
        if (st[2:0] == STATE_CLEAR) wait_state(STATE_RUN, 2000, st);
        wait_core(60);
        reg_read(STATUS_ADDR, d);
        if (d[2:0] != st[2:0]) fail($sformatf("state moved from %0d to %0d with no command after a reset", st[2:0], d[2:0]));
        if (which != 0 && d[2:0] != STATE_IDLE) fail($sformatf("core reset during a START transfer left state %0d", d[2:0]));
        if (d[6]) fail("REJECT set by a reset during a command transfer");
        if (d[2:0] == STATE_RUN) begin
          frame_finish();
        end else begin
          if (d[2:0] != STATE_IDLE) fail($sformatf("state %0d after a reset during a command transfer", d[2:0]));
          if (mem_mask.num() != 0) fail("fabric writes from a dropped command");
          frame_active = 0;
        end
        quick_frame(1);
      end
    end

    // first access after each reset ends
    for (int which = 0; which < 2; which++) begin
      fork
        if (which == 0) core_reset_pulse(16);
        else reg_reset_pulse(8);
        begin
          wait (rst_core_n == 0 || rst_reg_n == 0);
          wait (rst_core_n == 1 && rst_reg_n == 1);
          if (which == 0) begin
            s0 = g.new_vertex(5, 6, 7);
            s1 = g.new_vertex(15, 6, 7);
            s2 = g.new_vertex(5, 16, 7);
          end else begin
            reg_expect(ID_ADDR, ID_VALUE, "first read after a register reset");
          end
        end
      join
      wait_core(30);
      core_reset_window = 0;
      if (which == 0) begin
        reg_expect(STATUS_ADDR, 0, "STATUS after a core reset");
        frame_start();
        g.gen_triangle(s0, s1, s2, make_box(0, 0, 0, 0));
        wait_culler(2000);
        frame_finish();
        if (dtris.size() != 1 || dtris[0].ref_index != 0) fail("vertices offered at the end of a core reset not taken");
      end else begin
        reg_write(GRID_ADDR, 32'h0000_0203);
        reg_expect(GRID_ADDR, 32'h0000_0203, "first write after a register reset");
        apply_cfg(c);
      end
    end
    reg_reset_pulse(8);
    reg_write(DRAIN_IDLE_ADDR, 32'h0000_0033);
    reg_expect(DRAIN_IDLE_ADDR, 32'h0000_0033, "write presented at the end of a register reset");
    apply_cfg(c);
    quick_frame(3);
  endtask

  // design-review cases
  task automatic test_review();
    cfg_t c;
    bit [7:0] s [16];
    bit [7:0] a;
    bit [7:0] b;
    bit [7:0] x;
    bit [127:0] rx;
    longint unsigned first;
    real r_pre;
    real r_along;
    c = default_cfg();
    apply_cfg(c);
    fabric_fast();

    // R1 strip of 200 across block boundaries
    frame_start();
    g.gen_strip(200, 0, 0, 20, make_box(1, 1, 1, 1), 0);
    wait_culler(20000);
    frame_finish();
    if (dblocks.size() != 4 || dblocks[0].ntri != 64 || dblocks[1].ntri != 64 || dblocks[2].ntri != 64 || dblocks[3].ntri != 8) begin
      fail($sformatf("R1: strip of 200 made %0d blocks", dblocks.size()));
    end
    for (int i = 0; i < dblocks.size() && i < 3; i++) begin
      if (dblocks[i].nvtx != 66) fail($sformatf("R1: strip block %0d holds %0d vertices", i, dblocks[i].nvtx));
    end

    // R1 restart at 127 vertices
    frame_start();
    g.gen_restarts(32, 0, make_box(2, 2, 2, 2));
    a = g.recent_slots[g.recent_slots.size() - 2];
    b = g.recent_slots[g.recent_slots.size() - 1];
    for (int k = 0; k < 31; k++) begin
      x = g.new_vertex(100 + k, 3, 4);
      g.gen_triangle(a, b, x, make_box(2, 2, 2, 2));
      a = b;
      b = x;
    end
    g.gen_restarts(3, 0, make_box(2, 2, 2, 2));
    wait_culler(20000);
    frame_finish();
    if (dblocks.size() != 2 || dblocks[0].ntri != 63 || dblocks[0].nvtx != 127 || dblocks[1].ntri != 3) begin
      fail($sformatf("R1: restart at 127 vertices made %0d blocks, first %0d triangles %0d vertices",
        dblocks.size(), dblocks.size() ? dblocks[0].ntri : 0, dblocks.size() ? dblocks[0].nvtx : 0));
    end

    // R2 rewritten edge slot, after T1 left and while T1 waits
    c.drain_idle = 8;
    apply_cfg(c);
    for (int variant = 0; variant < 2; variant++) begin
      frame_start();
      g.slot_policy = 0;
      g.next_slot = 10;
      s[0] = g.new_vertex(0, 0, 0);
      s[1] = g.new_vertex(10, 0, 0);
      s[2] = g.new_vertex(0, 10, 0);
      s[3] = g.new_vertex(10, 10, 0);
      g.gen_triangle(s[0], s[1], s[2], make_box(0, 0, 0, 0));
      wait_culler(2000);
      if (variant == 0) wait_core(60);
      rx = g.make_rec(77, 88, 99);
      g.gen_vertex(s[1], rx);
      g.gen_triangle(s[1], s[2], s[3], make_box(0, 0, 0, 0));
      wait_culler(2000);
      frame_finish();
      if (frame_ref.size() != 2 || frame_ref[1].r0 != rx) fail("R2: T2 was not transferred after the rewrite of slot 11");
    end
    c.drain_idle = 64;
    apply_cfg(c);

    // R5 strip rate with vertices alongside against preloaded vertices
    frame_start();
    g.next_slot = 0;
    first = tri_done;
    begin
      bit [7:0] v [$];
      for (int k = 0; k < 252; k++) v.push_back(g.new_vertex(k * 40, (k % 2) * 40, k));
      wait_culler(4000);
      for (int k = 0; k < 250; k++) g.gen_triangle(v[k], v[k + 1], v[k + 2], make_box(3, 3, 3, 3));
    end
    wait_culler(4000);
    r_pre = rate(first, 250);
    report_stalls("R5 preloaded stalls", first, 250, 1);
    first = tri_done;
    g.gen_strip(250, 0, 0, 40, make_box(3, 3, 3, 3), 0);
    wait_culler(4000);
    r_along = rate(first, 250);
    report_stalls("R5 alongside stalls", first, 250, 1);
    frame_finish();
    $display("R5: strip %0.4f cycles a triangle with vertices alongside, %0.4f with vertices preloaded", r_along, r_pre);
    if (r_along > r_pre * 1.02) fail("R5: vertices alongside slow the strip by more than 2 %");

    // R9 random wready, then a ready fabric without bubbles
    w_ready_mode = 1;
    w_ready_pct = 50;
    frame_start();
    g.gen_strip(300, 0, 0, 2000, make_box(1, 1, 3, 3), 0);
    g.gen_restarts(30, 0, make_box(0, 0, 1, 5));
    wait_culler(20000);
    frame_finish();
    fabric_fast();
    w_bubbles = 0;
    check_w_bubbles = 1;
    frame_start();
    g.gen_strip(300, 0, 0, 2000, make_box(1, 1, 3, 3), 0);
    wait_culler(20000);
    frame_finish();
    check_w_bubbles = 0;
    $display("R9: %0d W bubbles inside bursts with wready high", w_bubbles);
    if (w_bubbles != 0) fail("R9: W channel idles inside a burst while wready is high");

    // second review case 1: T1 waits using S, S rewritten, T2 uses the new S at once
    c.drain_idle = 16'hFFFF;
    apply_cfg(c);
    frame_start();
    for (int i = 0; i < 6; i++) s[i] = g.new_vertex(i * 3, i * 5, i * 7);
    g.gen_triangle(s[0], s[1], s[2], make_box(0, 0, 0, 0));
    rx = g.make_rec(1111, 2222, 3333);
    g.gen_vertex(s[1], rx);
    g.gen_triangle(s[1], s[3], s[4], make_box(0, 0, 0, 0));
    wait_culler(4000);
    frame_finish();
    if (frame_ref.size() != 2 || frame_ref[1].r0 != rx || frame_ref[0].r1 == rx) fail("second review case 1: records not transferred as offered");

    // second review case 2: triangle offered while tri_ready is low keeps its record
    frame_start(0);
    for (int i = 0; i < 8; i++) s[i] = g.new_vertex(i * 11, i * 13, i * 17);
    g.gen_triangle(s[0], s[1], s[2], make_box(1, 0, 1, 0));
    g.gen_vertex(s[1], g.make_rec(4444, 5555, 6666));
    g.gen_triangle(s[1], s[3], s[4], make_box(1, 0, 1, 0));
    g.gen_vertex(s[0], g.make_rec(7777, 8888, 9999));
    g.gen_vertex(s[2], g.make_rec(1212, 3434, 5656));
    g.gen_triangle(s[0], s[2], s[3], make_box(1, 0, 1, 0));
    g.gen_triangle(s[5], s[6], s[7], make_box(1, 0, 1, 0));
    wait_culler(4000);
    frame_finish();
    c.drain_idle = 64;
    apply_cfg(c);

    // 32-bit blocks at the edge of the write-out envelope
    envelope_32();
  endtask

  // register port
  // one write with its address and data apart
  // After each handshake the channel carries another payload, which the slave must not take.
  task automatic lite_split_write(input bit [11:0] addr, input bit [11:0] other, input bit [31:0] data,
                                  input bit addr_first, input int gap);
    int waited;
    bit done;
    @(posedge clk_reg);
    s_axil_awaddr_q <= addr;
    s_axil_awprot_q <= 0;
    s_axil_wdata_q <= data;
    s_axil_wstrb_q <= 4'hF;
    s_axil_awvalid_q <= addr_first;
    s_axil_wvalid_q <= ~addr_first;
    done = 0;
    waited = 0;
    while (!done && waited < 200) begin
      @(posedge clk_reg);
      waited++;
      if (addr_first && s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid_q <= 0;
        s_axil_awaddr_q <= other;
        done = 1;
      end
      if (!addr_first && s_axil_wvalid && s_axil_wready) begin
        s_axil_wvalid_q <= 0;
        s_axil_wdata_q <= ~data;
        s_axil_wstrb_q <= 4'h0;
        done = 1;
      end
    end
    if (!done) fail($sformatf("split write to %h, first channel not accepted", addr));
    repeat (gap) @(posedge clk_reg);
    s_axil_awvalid_q <= ~addr_first;
    s_axil_wvalid_q <= addr_first;
    done = 0;
    waited = 0;
    while (!done && waited < 200) begin
      @(posedge clk_reg);
      waited++;
      if (!addr_first && s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid_q <= 0;
        s_axil_awaddr_q <= other;
        done = 1;
      end
      if (addr_first && s_axil_wvalid && s_axil_wready) begin
        s_axil_wvalid_q <= 0;
        s_axil_wdata_q <= ~data;
        done = 1;
      end
    end
    if (!done) fail($sformatf("split write to %h, second channel not accepted", addr));
    s_axil_bready_q <= 1;
    done = 0;
    waited = 0;
    while (!done && waited < 200) begin
      @(posedge clk_reg);
      waited++;
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bready_q <= 0;
        done = 1;
      end
    end
    if (!done) fail($sformatf("split write to %h got no response", addr));
    shadow_write(addr, data, 4'hF);
  endtask

  task automatic test_regs();
    bit [11:0] rw [11] = '{IRQ_ENABLE_ADDR, BLOCK_BASE_LO_ADDR, BLOCK_BASE_HI_ADDR, BLOCK_SIZE_ADDR, CHUNK_BASE_LO_ADDR,
      CHUNK_BASE_HI_ADDR, CHUNK_COUNT_ADDR, GRID_ADDR, DRAIN_IDLE_ADDR, DUMP_BASE_LO_ADDR, DUMP_BASE_HI_ADDR};
    bit [11:0] ro [7] = '{ID_ADDR, TRIANGLES_ADDR, VERTICES_ADDR, BLOCKS_ADDR, RESTARTS_ADDR, ENTRIES_ADDR, BEATS_ADDR};
    bit [11:0] unmapped [6] = '{12'h038, 12'h03C, 12'h058, 12'h100, 12'h804, 12'hFFC};
    bit [31:0] d;
    bit [31:0] v;
    bit [3:0] strb;
    bit [31:0] st;
    cfg_t c;
    lite_ready_pct = 40;
    lite_skew = 1;

    // reset values
    reg_expect(ID_ADDR, ID_VALUE, "ID");
    reg_expect(CTRL_ADDR, 0, "CTRL");
    reg_expect(STATUS_ADDR, 0, "STATUS");
    foreach (rw[i]) reg_expect(rw[i], shadow[rw[i]], "reset value");
    for (int i = 1; i < 7; i++) reg_expect(ro[i], 0, "counter reset value");
    foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped address");

    // read-write registers with strobes
    foreach (rw[i]) begin
      reg_write(rw[i], 32'hFFFF_FFFF);
      reg_expect(rw[i], rw_mask(rw[i]), "all ones");
      reg_write(rw[i], 32'h0);
      reg_expect(rw[i], 0, "all zeros");
      for (int k = 0; k < 3; k++) begin
        v = rnd(RNG_GEN);
        strb = urange(RNG_GEN, 0, 15);
        reg_write(rw[i], v, strb);
        reg_expect(rw[i], shadow[rw[i]], $sformatf("write %h strobes %b", v, strb));
      end
    end
    foreach (ro[i]) begin
      reg_write(ro[i], 32'h5A5A_A5A5);
      reg_expect(ro[i], (i == 0) ? ID_VALUE : 0, "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address after a write");
    end
    reg_write(CTRL_ADDR, 32'h1, 4'hE);
    wait_core(20);
    reg_expect(STATUS_ADDR, 0, "START with byte 0 not strobed");

    // status flags and irq
    c = default_cfg();
    apply_cfg(c);
    fabric_random();
    reg_write(CTRL_ADDR, 32'h2);
    wait_core(20);
    reg_expect(STATUS_ADDR, 32'h40, "REJECT");
    reg_write(STATUS_ADDR, 32'h40, 4'hE);
    reg_expect(STATUS_ADDR, 32'h40, "REJECT after W1C without byte 0");
    reg_write(STATUS_ADDR, 32'h0000_0F87);
    reg_expect(STATUS_ADDR, 32'h40, "REJECT after writing other bits");
    reg_write(STATUS_ADDR, 32'h40);
    reg_expect(STATUS_ADDR, 0, "REJECT after W1C");
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    frame_start();
    g.gen_restarts(10, 0, make_box(1, 1, 2, 2));
    g.gen_strip(30, 0, 0, 9, make_box(0, 0, 1, 1), 0);
    wait_culler(10000);
    reg_write(CTRL_ADDR, 32'h2);
    wait_end(100000, st);
    check_frame(frame_cfg, 1);
    reg_read(RESTARTS_ADDR, d);
    if (d != 11) fail($sformatf("RESTARTS %0d, expected 11", d));
    wait_core(10);
    if (!irq) fail("irq low with DONE pending and enabled");
    reg_write(IRQ_ENABLE_ADDR, 32'h2);
    wait_core(10);
    if (irq) fail("irq high with DONE pending but not enabled");
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    wait_core(10);
    if (!irq) fail("irq low after enabling DONE again");
    reg_write(STATUS_ADDR, 32'h10, 4'h0);
    reg_expect(STATUS_ADDR, 32'h10, "DONE after a write without strobes");
    reg_write(STATUS_ADDR, 32'h10);
    reg_expect(STATUS_ADDR, 0, "DONE after W1C");
    wait_core(10);
    if (irq) fail("irq high after DONE cleared");
    frame_active = 0;
    reg_expect(TRIANGLES_ADDR, 40, "TRIANGLES after the frame");
    reg_expect(BLOCKS_ADDR, dblocks.size(), "BLOCKS after the frame");

    // read and write presented together, the read is served first
    reg_write(BLOCK_SIZE_ADDR, 32'h1234_5678);
    @(posedge clk_reg);
    s_axil_araddr_q <= BLOCK_SIZE_ADDR;
    s_axil_arvalid_q <= 1;
    s_axil_awaddr_q <= BLOCK_SIZE_ADDR;
    s_axil_awvalid_q <= 1;
    s_axil_wdata_q <= 32'h8765_4321;
    s_axil_wstrb_q <= 4'hF;
    s_axil_wvalid_q <= 1;
    s_axil_rready_q <= 1;
    s_axil_bready_q <= 1;
    begin
      bit got_r;
      bit got_b;
      bit ar_done;
      bit aw_done;
      bit w_done;
      int waited;
      got_r = 0;
      got_b = 0;
      ar_done = 0;
      aw_done = 0;
      w_done = 0;
      waited = 0;
      while (!(got_r && got_b) && waited < 200) begin
        @(posedge clk_reg);
        waited++;
        if (s_axil_arvalid && s_axil_arready) begin
          ar_done = 1;
          s_axil_arvalid_q <= 0;
        end
        if (s_axil_awvalid && s_axil_awready) begin
          aw_done = 1;
          s_axil_awvalid_q <= 0;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_done = 1;
          s_axil_wvalid_q <= 0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          got_r = 1;
          d = s_axil_rdata;
          s_axil_rready_q <= 0;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          got_b = 1;
          s_axil_bready_q <= 0;
        end
      end
      if (!(got_r && got_b)) fail("read and write presented together not both answered");
      if (d != 32'h1234_5678) fail($sformatf("read presented with a write returned %h, expected the old value", d));
      shadow_write(BLOCK_SIZE_ADDR, 32'h8765_4321, 4'hF);
      reg_expect(BLOCK_SIZE_ADDR, 32'h8765_4321, "write presented with a read");
    end

    // address and data apart, with the bus payload changed after each handshake
    reg_write(BLOCK_SIZE_ADDR, 32'h0);
    reg_write(DRAIN_IDLE_ADDR, 32'h40);
    lite_split_write(BLOCK_SIZE_ADDR, DRAIN_IDLE_ADDR, 32'hC0DE_0123, 1, 4);
    reg_expect(BLOCK_SIZE_ADDR, 32'hC0DE_0123, "write with its data four cycles after the address");
    reg_expect(DRAIN_IDLE_ADDR, 32'h40, "register named on the bus after an address handshake");
    lite_split_write(BLOCK_SIZE_ADDR, DRAIN_IDLE_ADDR, 32'h0BAD_F00D, 0, 4);
    reg_expect(BLOCK_SIZE_ADDR, 32'h0BAD_F00D, "write with its address four cycles after the data");
    reg_expect(DRAIN_IDLE_ADDR, 32'h40, "register named on the bus after a data handshake");

    // counters of a second frame
    apply_cfg(c);
    frame_start();
    g.gen_random_mesh(120, cfg_from_shadow().tiles_x);
    wait_culler(20000);
    frame_finish();
    reg_expect(VERTICES_ADDR, vtx_done - frame_vtx_base, "VERTICES after the frame");
  endtask

  // one process runs the timed helpers, so each body is emitted once
  bit op_busy = 0;
  int op_code;
  int op_i0;
  int op_i1;
  bit [31:0] op_st;
  cfg_t op_cfg;
  string op_text;

  initial begin
    op_busy = 0;
    forever begin
      wait (op_busy);
      case (op_code)
        0: wait_culler_run(op_i0);
        2: wait_state_run(op_i0, op_i1, op_st);
        3: wait_end_run(op_i0, op_st);
        4: frame_start_run(op_i0);
        5: frame_finish_run(op_i0);
        6: frame_finish_error_run(op_i0, op_i1);
        7: apply_cfg_run(op_cfg);
        8: expect_reject_run(op_text);
        default: quick_frame_run(op_i0);
      endcase
      op_busy = 0;
    end
  end

  task automatic op_call(input int code);
    op_code = code;
    op_busy = 1;
    wait (!op_busy);
  endtask

  task automatic wait_culler(input int timeout);
    op_i0 = timeout;
    op_call(0);
  endtask

  task automatic wait_state(input int state, input int timeout, output bit [31:0] st);
    op_i0 = state;
    op_i1 = timeout;
    op_call(2);
    st = op_st;
  endtask

  task automatic wait_end(input int timeout, output bit [31:0] st);
    op_i0 = timeout;
    op_call(3);
    st = op_st;
  endtask

  task automatic frame_start(input bit wait_run = 1);
    op_i0 = wait_run;
    op_call(4);
  endtask

  task automatic frame_finish(input int timeout = 200000);
    op_i0 = timeout;
    op_call(5);
  endtask

  task automatic frame_finish_error(input int code, input int timeout = 200000);
    op_i0 = code;
    op_i1 = timeout;
    op_call(6);
  endtask

  task automatic apply_cfg(input cfg_t c);
    op_cfg = c;
    op_call(7);
  endtask

  task automatic expect_reject(input string what);
    op_text = what;
    op_call(8);
  endtask

  task automatic quick_frame(input int n);
    op_i0 = n;
    op_call(9);
  endtask

  // one process per test
  string test_names [12] = '{"workload", "image", "random", "errors", "footprint", "commands", "resets", "review", "regs",
    "strip", "conflict", "reuse"};
  bit test_go = 0;
  bit test_over = 0;
  bit known;

  initial begin
    test_over = 0;
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "image") begin
      test_image();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "footprint") begin
      test_footprint();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "commands") begin
      test_commands();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "review") begin
      test_review();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "regs") begin
      test_regs();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "strip") begin
      test_strip();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "conflict") begin
      test_conflict();
      test_over = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reuse") begin
      test_reuse();
      test_over = 1;
    end
  end

  // main
  initial begin
    test_go = 0;
    errors = 0;
    cycle = 0;
    watchdog_cycles = 400000;
    checks_on = 1;
    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    vtx_valid_q = 0;
    tri_valid_q = 0;
    vtx_slot_q = 0;
    vtx_record_q = 0;
    tri_slot0_q = 0;
    tri_slot1_q = 0;
    tri_slot2_q = 0;
    tri_bbox_q = 0;
    m_axi_awready_q = 0;
    m_axi_wready_q = 0;
    m_axi_bvalid_q = 0;
    m_axi_bid_q = 0;
    m_axi_bresp_q = 0;
    s_axil_awvalid_q = 0;
    s_axil_awaddr_q = 0;
    s_axil_awprot_q = 0;
    s_axil_wvalid_q = 0;
    s_axil_wdata_q = 0;
    s_axil_wstrb_q = 0;
    s_axil_bready_q = 0;
    s_axil_arvalid_q = 0;
    s_axil_araddr_q = 0;
    s_axil_arprot_q = 0;
    s_axil_rready_q = 0;
    frame_active = 0;
    core_reset_window = 1;
    vtx_done = 0;
    tri_done = 0;
    vtx_gap_pct = 0;
    tri_gap_pct = 0;
    vtx_wait_start = 0;
    tri_wait_ready = 0;
    tri_last_at = 0;
    culler_drop = 0;
    w_hang = 0;
    w_hang_recover = 0;
    aw_transfers = 0;
    w_transfers = 0;
    dump_started = 0;
    writes_after_dump = 0;
    hold_aw_after = -1;
    hold_w_after = -1;
    hold_cycles = 0;
    g.gen_serial = 0;
    g.gen_vtx_n = 0;
    g.gen_tri_n = 0;
    g.next_slot = 0;
    g.slot_policy = 0;
    g.attr_serial = 0;
    lite_ready_pct = 100;
    lite_skew = 0;
    check_w_bubbles = 0;
    err_burst = -1;
    err_dump_burst = -1;
    dump_burst_count = 0;
    err_resp = 2'b10;
    err_b_seen = 0;
    burst_count = 0;
    frame_beats = 0;
    core_reset_cycles = 0;
    reg_reset_cycles = 0;
    for (int i = 0; i < 256; i++) ref_window[i] = 0;
    g.gen_reset_slots();
    shadow_reset();
    fabric_fast();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    selftest = $test$plusargs("selftest");
    for (int k = 0; k < 4; k++) begin
      rng_state[k] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(k + 1) * 64'h94D0_49BB_1331_11EB);
      void'(rnd(k));
    end
    g.seed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // random start state before the first reset
    if (test_name == "resets") begin
      checks_on = 0;
      rst_core_n = 1;
      rst_reg_n = 1;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk_core);
        vtx_valid_q = rnd(RNG_GEN);
        tri_valid_q = rnd(RNG_GEN);
        vtx_slot_q = rnd(RNG_GEN);
        vtx_record_q = {rnd(RNG_GEN), rnd(RNG_GEN), rnd(RNG_GEN), rnd(RNG_GEN)};
        tri_bbox_q = rnd(RNG_GEN);
        s_axil_awvalid_q = rnd(RNG_GEN);
        s_axil_wvalid_q = rnd(RNG_GEN);
        s_axil_arvalid_q = rnd(RNG_GEN);
        s_axil_awaddr_q = rnd(RNG_GEN);
        s_axil_wdata_q = rnd(RNG_GEN);
        s_axil_wstrb_q = rnd(RNG_GEN);
        s_axil_bready_q = rnd(RNG_GEN);
        s_axil_rready_q = rnd(RNG_GEN);
        if (i == 20) rst_reg_n = rnd(RNG_GEN);
      end
      @(negedge clk_core);
      rst_core_n = 0;
      rst_reg_n = 0;
      vtx_valid_q = 0;
      tri_valid_q = 0;
      s_axil_awvalid_q = 0;
      s_axil_wvalid_q = 0;
      s_axil_arvalid_q = 0;
      s_axil_bready_q = 0;
      s_axil_rready_q = 0;
      g.vq.delete();
      g.tq.delete();
      checks_on = 1;
    end

    // power-on reset at the minimum lengths
    // the reset discards every transfer counted before it, such as one seen at the first edge from undriven
    // ports, so the culler's dependencies count from here as after a core reset
    repeat (16) @(negedge clk_core);
    g.gen_vtx_n = vtx_done;
    g.gen_tri_n = tri_done;
    rst_core_n = 1;
    rst_reg_n = 1;
    wait_core(24);
    core_reset_window = 0;

    known = 0;
    foreach (test_names[i]) if (test_names[i] == test_name) known = 1;
    if (!known) fail($sformatf("unknown test %s", test_name));
    test_go = known;
    if (known) wait (test_over);

    wait_core(20);
    $display("test %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module pbc_intake
  import pbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_run,
  input  logic              frame_abort,
  input  logic [5:0]        cfg_tiles_x,
  input  logic [5:0]        cfg_tiles_y,
  input  logic              vtx_valid,
  output logic              vtx_ready,
  input  logic [SLOT_W-1:0] vtx_slot,
  input  logic [REC_W-1:0]  vtx_record,
  input  logic              tri_valid,
  output logic              tri_ready,
  input  logic [SLOT_W-1:0] tri_slot0,
  input  logic [SLOT_W-1:0] tri_slot1,
  input  logic [SLOT_W-1:0] tri_slot2,
  input  logic [BOX_W-1:0]  tri_bbox,
  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [SLOT_W-1:0] wb_slot,
  output logic [REC_W-1:0]  wb_record,
  output logic              strip_valid,
  input  logic              strip_ready,
  output logic [SLOT_W-1:0] strip_slot0,
  output logic [SLOT_W-1:0] strip_slot1,
  output logic [SLOT_W-1:0] strip_slot2,
  output logic [BOX_W-1:0]  strip_box,
  output logic              strip_empty,
  output logic              strip_large,
  output logic              strip_hold,
  output logic [SLOT_W-1:0] hold_slot,
  input  logic              hold_match_builder,
  input  logic              hold_match_coder,
  output logic              ev_triangle,
  output logic              ev_vertex,
  output logic              intake_idle
);

  localparam int D = 3;
  // two triangles beyond the ready latency, so that a restart's extra cycles do not reach the port
  localparam int TD = 5;

  // port registers
  logic              vin_valid;
  logic              vin_ready;
  logic [SLOT_W-1:0] vin_slot;
  logic [REC_W-1:0]  vin_record;
  logic              vin_take;
  logic              tin_valid;
  logic              tin_ready;
  logic [2:0][SLOT_W-1:0] tin_slot;
  logic [BOX_W-1:0]  tin_box;
  logic [1:0]        tin_ahead;
  logic              tin_take;
  logic              abort_late;

  // vertex skid, head at 0
  logic [D-1:0]      vq_valid;
  logic [SLOT_W-1:0] vq_slot [D];
  logic [REC_W-1:0]  vq_record [D];
  logic [1:0]        vq_count;
  logic [1:0]        vq_count_next;
  logic              v_pop;
  logic [D-1:0]      vq_place;
  logic              v_conflict;
  logic              own_match;

  // triangle skid, head at 0
  // ahead counts the vertices transferred before a triangle that have not entered the window yet, and wait
  // marks those of them whose slot the triangle names, by position in the vertex skid
  logic [TD-1:0]      tq_valid;
  logic [2:0][SLOT_W-1:0] tq_slot [TD];
  logic [BOX_W-1:0]  tq_box [TD];
  logic [TD-1:0]      tq_empty;
  logic [1:0]        tq_ahead [TD];
  logic [D-1:0]      tq_wait [TD];
  logic [2:0]        tq_count;
  logic [2:0]        tq_count_next;
  logic              t_pop;
  logic [TD-1:0]      tq_place;

  // clipping
  logic [7:0]        last_x;
  logic [7:0]        last_y;
  logic [BOX_W-1:0]  clip_box;
  logic              clip_empty;
  logic [1:0]        clip_ahead;
  logic [D-1:0]      tin_wait;
  logic [D-1:0]      clip_wait;
  logic [8:0]        span_x;
  logic [8:0]        span_y;
  logic              area_over;

  // hold query
  logic [TD-1:0]      tq_before;
  logic [TD-1:0]      tq_names;
  logic              tin_before;
  logic              tin_names;

  // capture
  always_ff @(posedge clk) begin
    if (rst) begin
      vin_valid <= 1'b0;
      tin_valid <= 1'b0;
      vin_ready <= 1'b0;
      tin_ready <= 1'b0;
      abort_late <= 1'b0;
    end else begin
      vin_valid <= vtx_valid;
      tin_valid <= tri_valid;
      vin_ready <= vtx_ready;
      tin_ready <= tri_ready;
      abort_late <= frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    vin_slot <= vtx_slot;
    vin_record <= vtx_record;
    tin_slot[0] <= tri_slot0;
    tin_slot[1] <= tri_slot1;
    tin_slot[2] <= tri_slot2;
    tin_box <= tri_bbox;
    tin_ahead <= vq_count_next;
  end

  assign vin_take = vin_valid & vin_ready;
  // the registered ready admits one more transfer after the abort, and that one is dropped too
  assign tin_take = tin_valid & tin_ready & ~frame_abort & ~abort_late;

  // vertex skid
  assign v_conflict = hold_match_builder | hold_match_coder | own_match;
  assign v_pop = vq_valid[0] & ~v_conflict & wb_ready;
  assign vq_count_next = vq_count + {1'b0, vin_take} - {1'b0, v_pop};

  for (genvar i = 0; i < D; i++) begin : g_vplace
    assign vq_place[i] = vin_take & (vq_count_next == 2'(i + 1));
  end

  assign vq_count = {1'b0, vq_valid[0]} + {1'b0, vq_valid[1]} + {1'b0, vq_valid[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_valid <= '0;
    end else begin
      for (int i = 0; i < D; i++) begin
        vq_valid[i] <= vq_count_next > 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      if (vq_place[i]) begin
        vq_slot[i] <= vin_slot;
        vq_record[i] <= vin_record;
      end else if (v_pop & (i < D - 1)) begin
        vq_slot[i] <= vq_slot[(i + 1) % D];
        vq_record[i] <= vq_record[(i + 1) % D];
      end
    end
  end

  assign wb_valid = v_pop;
  assign wb_slot = vq_slot[0];
  assign wb_record = vq_record[0];

  // the query names the vertex that heads the skid in the next cycle
  always_comb begin
    if (v_pop & vq_valid[1]) begin
      hold_slot = vq_slot[1];
    end else if (~v_pop & vq_valid[0]) begin
      hold_slot = vq_slot[0];
    end else begin
      hold_slot = vin_slot;
    end
  end

  // triangles transferred before that vertex
  for (genvar i = 0; i < TD; i++) begin : g_tq_hold
    assign tq_before[i] = tq_valid[i] & ((tq_ahead[i] == 2'd0) | ((tq_ahead[i] == 2'd1) & v_pop));
    assign tq_names[i] = (tq_slot[i][0] == hold_slot) | (tq_slot[i][1] == hold_slot) | (tq_slot[i][2] == hold_slot);
  end

  assign tin_before = tin_take & ((tin_ahead == 2'd0) | ((tin_ahead == 2'd1) & v_pop));
  assign tin_names = (tin_slot[0] == hold_slot) | (tin_slot[1] == hold_slot) | (tin_slot[2] == hold_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      own_match <= 1'b0;
    end else begin
      own_match <= (|(tq_before & tq_names)) | (tin_before & tin_names);
    end
  end

  // box clipping
  always_ff @(posedge clk) begin
    last_x <= {2'd0, cfg_tiles_x - 6'd1};
    last_y <= {2'd0, cfg_tiles_y - 6'd1};
  end

  // an empty box leaves with xmin above xmax, also when only its y range is empty
  always_comb begin
    clip_box = tin_box;
    if (tin_box[23:16] > last_x) begin
      clip_box[23:16] = last_x;
    end
    if (tin_box[31:24] > last_y) begin
      clip_box[31:24] = last_y;
    end
    clip_empty = (clip_box[7:0] > clip_box[23:16]) | (clip_box[15:8] > clip_box[31:24]);
    if (clip_empty) begin
      clip_box[7:0] = 8'hff;
    end
  end
  assign clip_ahead = (v_pop & (tin_ahead != 2'd0)) ? tin_ahead - 2'd1 : tin_ahead;

  // slots named by a write still ahead of the triangle
  for (genvar j = 0; j < D; j++) begin : g_tin_wait
    assign tin_wait[j] = (tin_ahead > 2'(j))
                       & ((tin_slot[0] == vq_slot[j]) | (tin_slot[1] == vq_slot[j]) | (tin_slot[2] == vq_slot[j]));
  end

  assign clip_wait = v_pop ? (tin_wait >> 1) : tin_wait;

  // triangle skid
  assign t_pop = strip_valid & strip_ready;
  assign tq_count_next = tq_count + {2'b0, tin_take} - {2'b0, t_pop};

  for (genvar i = 0; i < TD; i++) begin : g_tplace
    assign tq_place[i] = tin_take & (tq_count_next == 3'(i + 1));
  end

  always_ff @(posedge clk) begin
    if (rst | frame_abort) begin
      tq_valid <= '0;
      tq_count <= '0;
    end else begin
      tq_count <= tq_count_next;
      for (int i = 0; i < TD; i++) begin
        tq_valid[i] <= tq_count_next > 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TD; i++) begin
      if (tq_place[i]) begin
        tq_slot[i] <= tin_slot;
        tq_box[i] <= clip_box;
        tq_empty[i] <= clip_empty;
        tq_ahead[i] <= clip_ahead;
        tq_wait[i] <= clip_wait;
      end else if (t_pop & (i < TD - 1)) begin
        tq_slot[i] <= tq_slot[(i + 1) % TD];
        tq_box[i] <= tq_box[(i + 1) % TD];
        tq_empty[i] <= tq_empty[(i + 1) % TD];
        tq_ahead[i] <= (v_pop & (tq_ahead[(i + 1) % TD] != 2'd0)) ? tq_ahead[(i + 1) % TD] - 2'd1 : tq_ahead[(i + 1) % TD];
        tq_wait[i] <= v_pop ? (tq_wait[(i + 1) % TD] >> 1) : tq_wait[(i + 1) % TD];
      end else if (v_pop) begin
        tq_ahead[i] <= (tq_ahead[i] != 2'd0) ? tq_ahead[i] - 2'd1 : tq_ahead[i];
        tq_wait[i] <= tq_wait[i] >> 1;
      end
    end
  end

  // a triangle waits only for writes transferred before it to the slots that it names, so a write held for
  // its slot's last reader delays no other triangle
  assign strip_valid = tq_valid[0] & ~(|tq_wait[0]);
  assign strip_slot0 = tq_slot[0][0];
  assign strip_slot1 = tq_slot[0][1];
  assign strip_slot2 = tq_slot[0][2];
  assign strip_box = tq_box[0];
  assign strip_empty = tq_empty[0];

  // large boxes, area above the footprint limit
  pbc_span_limit u_span_x (
    .hi       (tq_box[0][20:16]),
    .lo       (tq_box[0][4:0]),
    .at_least (span_x)
  );

  pbc_span_limit u_span_y (
    .hi       (tq_box[0][28:24]),
    .lo       (tq_box[0][12:8]),
    .at_least (span_y)
  );

  pbc_area_over u_area (
    .span_x (span_x),
    .span_y (span_y),
    .over   (area_over)
  );

  assign strip_large = ~tq_empty[0] & area_over;

  // ready outputs, skid depth covers the captured transfer and the one in flight
  // the builder is also asked to release a held write when the vertex skid has filled behind it, since the
  // culler may then wait on its vertex stream with no triangle sent
  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_ready <= 1'b0;
      tri_ready <= 1'b0;
      strip_hold <= 1'b0;
      ev_vertex <= 1'b0;
      ev_triangle <= 1'b0;
      intake_idle <= 1'b1;
    end else begin
      vtx_ready <= {1'b0, vq_count_next} + {2'd0, vtx_ready} < 3'(D);
      tri_ready <= frame_run & ~frame_abort & ({1'b0, tq_count_next} + {3'd0, tri_ready} < 4'(TD));
      strip_hold <= vq_valid[0] & v_conflict & ((tq_valid[0] & (|tq_wait[0])) | vq_valid[D-1]);
      ev_vertex <= vin_take;
      ev_triangle <= tin_valid & tin_ready;
      intake_idle <= ~tin_take & ~(|tq_valid);
    end
  end

endmodule

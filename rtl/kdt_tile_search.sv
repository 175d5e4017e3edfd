// Search barrel of one tile. Each of the six phases owns a context that travels round the
// barrel with it and visits one node per round: V0 read, V1 bank mux, V2 and V3 distances,
// V4 compares, V5 list insert and next node. Requests and the turns of the last phase's
// sharers are handled where a context passes from V5 back to V0. A finished search leaves its
// context there for a small buffer that offers it to the top and sends its result beats, so
// the context starts its next search in the same round.
module kdt_tile_search
  import kdt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // port registers
  input  logic                 req_valid,
  input  logic [1:0]           req_kind,
  input  logic [84:0]          req_data,
  input  logic                 accept_valid,
  input  logic [SLOT_W-1:0]    accept_slot,

  // towards the output registers
  output logic                 free_valid,
  output logic [1:0]           free_kind,
  output logic                 offer_valid,
  output logic [SLOT_W-1:0]    offer_slot,
  output logic [BEAT_W-1:0]    offer_data,
  output logic                 res_valid,
  output logic [BEAT_W-1:0]    res_data,
  output logic                 visit,

  // tree root
  input  logic                 root_valid,
  input  logic [IDX_W-1:0]     root_index,

  // update context rounds
  input  logic                 update_round_request,
  input  logic                 update_read,
  input  logic [IDX_W-1:0]     update_read_index,
  input  logic                 update_stack,
  input  logic                 update_stack_write,
  input  logic [4:0]           update_stack_position,
  input  logic [IDX_W-1:0]     update_stack_wdata,
  output logic                 update_v0,
  output logic                 update_v1,
  output logic                 update_v2,
  output logic [3*64-1:0]      update_node,
  output logic [IDX_W-1:0]     update_stack_rdata,
  output logic [7:0]           running,

  // node store and stack
  output logic                 read_enable,
  output logic [IDX_W-1:0]     read_index,
  input  logic [3*64-1:0]      read_data,
  output logic                 stack_enable,
  output logic                 stack_write,
  output logic [6:0]           stack_address,
  output logic [63:0]          stack_wdata,
  input  logic [62:0]          stack_rdata
);

  localparam logic [2:0] ID_NONE = 3'd6;
  localparam logic [2:0] ID_FOLLOW = 3'd7;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_LOAD = 3'd1;
  localparam logic [2:0] S_RUN = 3'd2;
  localparam logic [2:0] S_DONE = 3'd3;

  // finished-search buffer entries, the slots' first and the follow-up context's last
  localparam int FINISHED = FINISHED_SLOTS + 1;
  localparam int FINISHED_W = $clog2(FINISHED);
  localparam logic [FINISHED_W-1:0] FINISHED_FOLLOW = FINISHED_W'(FINISHED_SLOTS);

  localparam logic [6:0] UPDATE_BASE = 7'((SEARCH_SLOTS + 1) * STACK_ENTRIES);

  typedef struct packed {
    logic [2:0]                        id;
    logic                              last;
    logic                              hold;
    logic [TAG_W-1:0]                  tag;
    logic [POINT_W-1:0]                query;
    logic [NEIGHBORS-1:0][POINT_W-1:0] kept_point;
    logic [NEIGHBORS-1:0][DIST_W-1:0]  kept_distance;
    logic [NEIGHBORS-1:0]              kept_present;
    logic                              next_valid;
    logic [IDX_W-1:0]                  next_index;
    logic                              top_valid;
    logic [IDX_W-1:0]                  top_index;
    logic [DIST_W-1:0]                 top_bound;
    logic                              push_valid;
    logic [IDX_W-1:0]                  push_index;
    logic [DIST_W-1:0]                 push_bound;
    logic [4:0]                        depth;
    logic [DIST_W-1:0]                 below;
  } context_t;

  function automatic logic [2:0] phase_id(int k);
    if (k < SEARCH_SLOTS) begin
      return 3'(k);
    end else if (k == SEARCH_SLOTS) begin
      return ID_FOLLOW;
    end
    return ID_NONE;
  endfunction

  function automatic logic [6:0] segment_base(logic [2:0] id);
    if (id == ID_FOLLOW) begin
      return 7'(SEARCH_SLOTS * STACK_ENTRIES);
    end
    return 7'(id * STACK_ENTRIES);
  endfunction

  function automatic context_t start_search(context_t c, logic valid, logic [IDX_W-1:0] index);
    context_t r;
    r = c;
    r.next_valid = valid;
    r.next_index = index;
    r.top_valid = 1'b0;
    r.push_valid = 1'b0;
    r.depth = '0;
    r.below = DIST_NONE;
    return r;
  endfunction

  // Each stack entry keeps a rounded-down copy of the least bound beneath it, so that a
  // context can drop its whole stack at once when nothing left in it can beat the fifth.
  function automatic logic [16:0] floor_code(logic [DIST_W-1:0] value);
    logic [4:0] shift;
    shift = '0;
    for (int k = 12; k < DIST_W; k++) begin
      if (value[k]) begin
        shift = 5'(k - 11);
      end
    end
    return {shift, 12'(value >> shift)};
  endfunction

  function automatic logic [DIST_W-1:0] floor_value(logic [16:0] code);
    return DIST_W'(code[11:0]) << code[16:12];
  endfunction

  // context state, outside the ring
  logic [2:0] state [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      running[i] = state[i] == S_RUN;
    end
  end

  // Request intake

  logic [2:0]                   beat;
  logic                         assembling;
  logic                         assembly_skip;
  logic [2:0]                   assembly_target;
  logic [5:0]                   field_full;
  logic [5:0][2:0]              field_target;
  logic [TAG_W+POINT_W-1:0]     field_header;
  logic [NEIGHBORS-1:0][84:0]   field_neighbor;
  logic                         assembly_inbox;
  logic                         inbox_full;
  logic                         inbox_follow;
  logic [TAG_W+POINT_W-1:0]     inbox;
  logic [NEIGHBORS-1:0][84:0]   inbox_neighbor;

  // target of a new request
  logic       slot_free;
  logic [2:0] slot_lowest;
  logic       first_beat;
  logic       to_context;
  logic       to_inbox;
  logic [2:0] target;

  always_comb begin
    slot_free = 1'b0;
    slot_lowest = '0;
    for (int i = SEARCH_SLOTS - 1; i >= 0; i--) begin
      if (state[i] == S_IDLE) begin
        slot_free = 1'b1;
        slot_lowest = 3'(i);
      end
    end
  end

  assign first_beat = req_valid && beat == 3'd0;

  always_comb begin
    to_context = 1'b0;
    to_inbox = 1'b0;
    target = ID_NONE;
    case (req_kind)
      KIND_HOME: begin
        to_context = slot_free;
        to_inbox = !slot_free;
        target = slot_lowest;
      end
      KIND_FOLLOW_SLOT: begin
        to_context = slot_free;
        to_inbox = !slot_free;
        target = slot_lowest;
      end
      KIND_FOLLOW_CONTEXT: begin
        to_context = 1'b1;
        target = ID_FOLLOW;
      end
      default: begin
      end
    endcase
  end

  // A home query in the inbox can be taken in the cycle of its header, a follow-up only once
  // its last beat is in.
  logic inbox_filling;
  logic inbox_follow_filled;
  logic inbox_taken;

  assign inbox_filling = first_beat && to_inbox && req_kind == KIND_HOME;
  assign inbox_follow_filled = req_valid && beat == 3'd5 && assembly_inbox;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      assembling <= 1'b0;
      assembly_skip <= 1'b0;
      assembly_target <= ID_NONE;
      assembly_inbox <= 1'b0;
      inbox_full <= 1'b0;
    end else begin
      if (req_valid) begin
        beat <= (beat == 3'd5) ? 3'd0 : beat + 3'd1;
        if (beat == 3'd0) begin
          assembling <= to_context;
          assembly_skip <= !to_context;
          assembly_target <= target;
          assembly_inbox <= to_inbox && req_kind == KIND_FOLLOW_SLOT;
        end else if (beat == 3'd5) begin
          assembling <= 1'b0;
          assembly_inbox <= 1'b0;
        end
      end

      if ((inbox_filling || inbox_follow_filled) && !inbox_taken) begin
        inbox_full <= 1'b1;
      end else if (inbox_taken) begin
        inbox_full <= 1'b0;
      end
    end
  end

  // We keep one copy of each request field. A context takes its fields on its next two passes
  // through V0 entry (or at once when parked), and both passes come before the next request
  // can overwrite them.
  logic intake_clk;

  kdt_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (req_valid),
    .test_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (req_valid) begin
      if (beat == 3'd0) begin
        if (to_context) begin
          field_header <= req_data[TAG_W+POINT_W-1:0];
        end
        if (to_inbox) begin
          inbox <= req_data[TAG_W+POINT_W-1:0];
          inbox_follow <= req_kind == KIND_FOLLOW_SLOT;
        end
      end else if (assembly_inbox) begin
        inbox_neighbor[beat-3'd1] <= req_data[84:0];
      end else if (!assembly_skip) begin
        field_neighbor[beat-3'd1] <= req_data[84:0];
      end
    end
  end

  logic [5:0] field_set;
  logic [5:0] take_entry;
  logic [5:0] take_park;

  always_comb begin
    field_set = '0;
    if (req_valid) begin
      if (beat == 3'd0) begin
        field_set[0] = to_context;
      end else begin
        field_set[beat] = !assembly_skip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_full <= '0;
    end else begin
      field_full <= (field_full & ~take_entry & ~take_park) | field_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (field_set[j]) begin
        field_target[j] <= (j == 0) ? target : assembly_target;
      end
    end
  end

  function automatic context_t load_fields(context_t c, logic [5:0] take,
                                           logic [TAG_W+POINT_W-1:0] header,
                                           logic [NEIGHBORS-1:0][84:0] neighbor);
    context_t r;
    r = c;
    if (take[0]) begin
      r.tag = header[TAG_W-1:0];
      r.query = header[TAG_W +: POINT_W];
    end
    for (int i = 0; i < NEIGHBORS; i++) begin
      if (take[i+1]) begin
        r.kept_present[i] = neighbor[i][84];
        r.kept_point[i] = neighbor[i][84] ? neighbor[i][POINT_W-1:0] : '0;
        r.kept_distance[i] = neighbor[i][84] ? neighbor[i][POINT_W +: DIST_W] : DIST_NONE;
      end
    end
    return r;
  endfunction

  function automatic logic [5:0] fields_for(logic [2:0] id, logic [5:0] full, logic [5:0][2:0] owner);
    logic [5:0] r;
    for (int j = 0; j < 6; j++) begin
      r[j] = full[j] && owner[j] == id;
    end
    return r;
  endfunction

  // Barrel

  context_t ring [PHASES];

  // V0 to V1
  logic              s1_active;
  logic              s1_popped;
  logic [DIST_W-1:0] s1_pop_bound;
  logic              s1_refill;
  logic              s1_finish;
  logic              s1_update_read;

  // V1 to V2
  logic              s2_active;
  logic              s2_popped;
  logic [DIST_W-1:0] s2_pop_bound;
  logic              s2_finish;
  logic              s2_update_read;
  logic [3*64-1:0]   s2_node;

  // V2 to V3
  logic              s3_active;
  logic              s3_popped;
  logic [DIST_W-1:0] s3_pop_bound;
  logic              s3_finish;
  logic              s3_update_read;
  logic              s3_goes_right;
  logic [POINT_W-1:0] s3_point;
  logic              s3_point_deleted;
  logic              s3_subtree_deleted;
  logic [IDX_W:0]    s3_left;
  logic [IDX_W:0]    s3_right;

  // V3 to V4
  logic              s4_active;
  logic              s4_popped;
  logic [DIST_W-1:0] s4_pop_bound;
  logic              s4_finish;
  logic              s4_update_read;
  logic              s4_goes_right;
  logic [POINT_W-1:0] s4_point;
  logic              s4_point_deleted;
  logic              s4_subtree_deleted;
  logic [IDX_W:0]    s4_left;
  logic [IDX_W:0]    s4_right;
  logic [DIST_W-1:0] s4_distance;
  logic [DIST_W-1:0] s4_box_distance;
  logic [DIST_W-1:0] s4_plane_distance;

  // V4 to V5
  logic              s5_walk;
  logic              s5_retire;
  logic              s5_update_read;
  logic              s5_insert;
  logic [NEIGHBORS-1:0] s5_keep;
  logic [POINT_W-1:0] s5_point;
  logic [DIST_W-1:0] s5_distance;
  logic              s5_next_valid;
  logic [IDX_W-1:0]  s5_next_index;
  logic              s5_push_valid;
  logic              s5_stack_dead;
  logic              s5_top_dead;
  logic [IDX_W-1:0]  s5_push_index;
  logic [DIST_W-1:0] s5_push_bound;

  // V0: node read and stack access, as planned when the context entered V0
  context_t          v0;
  logic              plan_read;
  logic [IDX_W-1:0]  plan_index;
  logic              plan_active;
  logic              plan_pop;
  logic              plan_push;
  logic              plan_refill;
  logic              plan_drop;
  logic              plan_finish;
  logic              plan_stack;
  logic              plan_stack_write;
  logic [6:0]        plan_stack_address;
  logic              s1_update_read_next;

  assign read_enable = plan_read;
  assign read_index = plan_index;
  assign stack_enable = plan_stack;
  assign stack_write = plan_stack_write;
  assign stack_address = plan_stack_address;
  assign s1_update_read_next = ring[0].hold && plan_read;

  always_comb begin
    v0 = ring[0];
    stack_wdata = {1'b0, floor_code(ring[0].below), ring[0].top_bound, ring[0].top_index};
    if (ring[0].hold) begin
      stack_wdata = {54'd0, update_stack_wdata};
    end

    if (plan_active && !plan_pop) begin
      v0.next_valid = 1'b0;
    end
    if (plan_push) begin
      if (ring[0].top_valid) begin
        v0.depth = ring[0].depth + 5'd1;
        if (ring[0].top_bound < ring[0].below) begin
          v0.below = ring[0].top_bound;
        end
      end
      v0.top_valid = 1'b1;
      v0.top_index = ring[0].push_index;
      v0.top_bound = ring[0].push_bound;
      v0.push_valid = 1'b0;
    end
    if (plan_pop || plan_drop) begin
      v0.top_valid = 1'b0;
    end
    if (plan_refill) begin
      v0.depth = ring[0].depth - 5'd1;
    end
  end

  assign update_v0 = ring[0].hold;
  assign update_v1 = ring[1].hold;
  assign update_v2 = ring[2].hold;
  assign update_node = s2_node;
  assign update_stack_rdata = stack_rdata[IDX_W-1:0];

  // V1: bank data and stack refill
  context_t v1;

  always_comb begin
    v1 = ring[1];
    if (s1_refill) begin
      v1.top_valid = 1'b1;
      v1.top_index = stack_rdata[IDX_W-1:0];
      v1.top_bound = stack_rdata[IDX_W +: DIST_W];
      v1.below = (ring[1].depth == '0) ? DIST_NONE : floor_value(stack_rdata[IDX_W+DIST_W +: 17]);
    end
  end

  // V2: node fields, order and distance partial products
  logic [POINT_W-1:0] node_point;
  logic [POINT_W-1:0] node_low;
  logic [POINT_W-1:0] node_high;
  logic [1:0]         node_axis;
  logic               goes_right;
  logic               unused_equal;

  assign node_point = s2_node[POINT_W-1:0];
  assign node_low = {s2_node[64+16 +: 16], s2_node[64 +: 16], s2_node[48 +: 16]};
  assign node_high = {s2_node[128 +: 16], s2_node[64+48 +: 16], s2_node[64+32 +: 16]};
  assign node_axis = s2_node[128+16 +: 2];

  kdt_tile_order u_order (
    .point      (ring[2].query),
    .node_point (node_point),
    .axis       (node_axis),
    .goes_right (goes_right),
    .equal      (unused_equal)
  );

  kdt_tile_distance u_distance (
    .clk            (clk),
    .query          (ring[2].query),
    .node_point     (node_point),
    .box_low        (node_low),
    .box_high       (node_high),
    .axis           (node_axis),
    .point_distance (s4_distance),
    .box_distance   (s4_box_distance),
    .plane_distance (s4_plane_distance)
  );

  // V4: prune, list position and next node
  logic [DIST_W-1:0]    fifth;
  logic                 discarded;
  logic                 pruned;
  logic                 visited;
  logic                 top_dead;
  logic                 stack_dead;
  logic [NEIGHBORS-1:0] keep;
  logic                 near_present;
  logic [IDX_W-1:0]     near_index;
  logic                 far_present;
  logic [IDX_W-1:0]     far_index;

  assign fifth = ring[4].kept_distance[NEIGHBORS-1];
  assign discarded = s4_popped & (s4_pop_bound >= fifth);
  assign pruned = s4_subtree_deleted | (s4_box_distance >= fifth);
  assign visited = s4_active & !discarded & !pruned;
  assign top_dead = ring[4].top_bound >= fifth;
  assign stack_dead = top_dead && ring[4].below >= fifth;

  always_comb begin
    for (int i = 0; i < NEIGHBORS; i++) begin
      keep[i] = ring[4].kept_distance[i] <= s4_distance;
    end
  end

  assign near_present = s4_goes_right ? s4_right[IDX_W] : s4_left[IDX_W];
  assign near_index = s4_goes_right ? s4_right[IDX_W-1:0] : s4_left[IDX_W-1:0];
  assign far_present = s4_goes_right ? s4_left[IDX_W] : s4_right[IDX_W];
  assign far_index = s4_goes_right ? s4_left[IDX_W-1:0] : s4_right[IDX_W-1:0];

  // V5: list insert and next node
  context_t v5;
  logic     v5_done;

  always_comb begin
    v5 = ring[5];
    if (s5_walk) begin
      v5.next_valid = s5_next_valid;
      v5.next_index = s5_next_index;
      v5.push_valid = s5_push_valid;
      v5.push_index = s5_push_index;
      v5.push_bound = s5_push_bound;
    end
    if (s5_insert) begin
      for (int i = 0; i < NEIGHBORS; i++) begin
        if (!s5_keep[i]) begin
          if (i == 0 || s5_keep[i-1]) begin
            v5.kept_point[i] = s5_point;
            v5.kept_distance[i] = s5_distance;
            v5.kept_present[i] = 1'b1;
          end else begin
            v5.kept_point[i] = ring[5].kept_point[i-1];
            v5.kept_distance[i] = ring[5].kept_distance[i-1];
            v5.kept_present[i] = ring[5].kept_present[i-1];
          end
        end
      end
    end
  end

  assign v5_done = s5_walk && !s5_next_valid && (!ring[5].top_valid || s5_stack_dead);

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_active <= 1'b0;
      s1_refill <= 1'b0;
      s1_finish <= 1'b0;
      s1_update_read <= 1'b0;
      s2_active <= 1'b0;
      s2_finish <= 1'b0;
      s2_update_read <= 1'b0;
      s3_active <= 1'b0;
      s3_finish <= 1'b0;
      s3_update_read <= 1'b0;
      s4_active <= 1'b0;
      s4_finish <= 1'b0;
      s4_update_read <= 1'b0;
      s5_walk <= 1'b0;
      s5_retire <= 1'b0;
      s5_update_read <= 1'b0;
      s5_insert <= 1'b0;
    end else begin
      s1_active <= plan_active;
      s1_refill <= plan_refill;
      s1_finish <= plan_finish;
      s1_update_read <= s1_update_read_next;

      s2_active <= s1_active;
      s2_finish <= s1_finish;
      s2_update_read <= s1_update_read;

      s3_active <= s2_active;
      s3_finish <= s2_finish;
      s3_update_read <= s2_update_read;

      s4_active <= s3_active;
      s4_finish <= s3_finish;
      s4_update_read <= s3_update_read;

      s5_walk <= s4_active | s4_finish;
      s5_retire <= s4_active & !discarded;
      s5_update_read <= s4_update_read;
      s5_insert <= visited & !s4_point_deleted & !keep[NEIGHBORS-1];
    end
  end

  always_ff @(posedge clk) begin
    s1_popped <= plan_pop;
    s1_pop_bound <= ring[0].top_bound;

    s2_popped <= s1_popped;
    s2_pop_bound <= s1_pop_bound;
    if (s1_active || s1_update_read) begin
      s2_node <= read_data;
    end

    s3_popped <= s2_popped;
    s3_pop_bound <= s2_pop_bound;
    s3_goes_right <= goes_right;
    s3_point <= node_point;
    s3_point_deleted <= s2_node[128+18];
    s3_subtree_deleted <= s2_node[128+19];
    s3_left <= {s2_node[128+30], s2_node[128+20 +: IDX_W]};
    s3_right <= {s2_node[128+41], s2_node[128+31 +: IDX_W]};

    s4_popped <= s3_popped;
    s4_pop_bound <= s3_pop_bound;
    s4_goes_right <= s3_goes_right;
    s4_point <= s3_point;
    s4_point_deleted <= s3_point_deleted;
    s4_subtree_deleted <= s3_subtree_deleted;
    s4_left <= s3_left;
    s4_right <= s3_right;

    s5_keep <= keep;
    s5_point <= s4_point;
    s5_distance <= s4_distance;
    s5_next_valid <= visited & (near_present | far_present);
    s5_next_index <= near_present ? near_index : far_index;
    s5_push_valid <= visited & near_present & far_present;
    s5_push_index <= far_index;
    s5_stack_dead <= stack_dead;
    s5_top_dead <= top_dead;
    s5_push_bound <= s4_plane_distance;
  end

  assign visit = s5_retire | s5_update_read;

  // V0 entry: loads, finished searches and the last phase's turn

  context_t                 entry;
  logic [2:0]               entry_state;
  logic [5:0]               take_fields;
  logic [TAG_W+POINT_W-1:0] inbox_header;
  logic                     finishing;
  logic                     follow_entry;
  logic [FINISHED-1:0]      finished_full;
  logic                     finished_room;
  logic [FINISHED_W-1:0]    finished_free;
  logic                     capture;
  logic [FINISHED_W-1:0]    capture_entry;

  assign inbox_header = inbox_full ? inbox : req_data[TAG_W+POINT_W-1:0];
  assign follow_entry = v5.id == ID_FOLLOW;

  always_comb begin
    finished_free = '0;
    for (int e = FINISHED_SLOTS - 1; e >= 0; e--) begin
      if (!finished_full[e]) begin
        finished_free = FINISHED_W'(e);
      end
    end
  end

  always_comb begin
    if (follow_entry) begin
      finished_room = !finished_full[FINISHED_FOLLOW];
      capture_entry = FINISHED_FOLLOW;
    end else begin
      finished_room = !(&finished_full[FINISHED_SLOTS-1:0]);
      capture_entry = finished_free;
    end
  end

  assign finishing = (state[v5.id] == S_RUN && v5_done) || state[v5.id] == S_DONE;
  assign capture = finishing && finished_room;

  always_comb begin
    entry = v5;
    entry_state = state[v5.id];
    inbox_taken = 1'b0;
    free_valid = 1'b0;
    free_kind = FREE_SLOT;
    take_fields = fields_for(v5.id, field_full, field_target);
    take_entry = '0;

    if (state[v5.id] == S_LOAD) begin
      take_entry = take_fields;
      entry = load_fields(v5, take_fields, field_header, field_neighbor);
      if (!(assembling && assembly_target == v5.id)) begin
        entry_state = S_RUN;
        entry = start_search(entry, root_valid, root_index);
      end
    end

    // A finished search waits in its context only while the buffer has no entry for it.
    if (finishing) begin
      entry_state = S_DONE;
    end

    if (capture) begin
      free_valid = 1'b1;
      if (!follow_entry && (inbox_full || inbox_filling)) begin
        free_kind = FREE_INBOX;
        inbox_taken = 1'b1;
        entry_state = S_RUN;
        entry.tag = inbox_header[TAG_W-1:0];
        entry.query = inbox_header[TAG_W +: POINT_W];
        entry.kept_present = '0;
        for (int i = 0; i < NEIGHBORS; i++) begin
          entry.kept_point[i] = '0;
          entry.kept_distance[i] = DIST_NONE;
        end
        if (inbox_full && inbox_follow) begin
          entry = load_fields(entry, 6'b111110, inbox_header, inbox_neighbor);
        end
        entry = start_search(entry, root_valid, root_index);
      end else begin
        entry_state = S_IDLE;
        free_kind = follow_entry ? FREE_FOLLOW : FREE_SLOT;
      end
    end
  end

  // Each finished search is offered once, as it enters the buffer.
  assign offer_valid = capture;
  assign offer_slot = follow_entry ? SLOT_FOLLOW : SLOT_W'(capture_entry);
  assign offer_data = {v5.kept_distance[NEIGHBORS-1], v5.query, v5.tag};

  // last phase: round-robin among the ring context, the parked context and the update context
  localparam logic [1:0] TURN_RING = 2'd0;
  localparam logic [1:0] TURN_PARK = 2'd1;
  localparam logic [1:0] TURN_UPDATE = 2'd2;

  logic [1:0] last_turn;
  logic [1:0] turn;
  logic       park_need;
  logic       ring_need;
  logic [2:0] need;

  assign ring_need = entry_state == S_RUN;
  assign need = {update_round_request, park_need, ring_need};

  always_comb begin
    turn = TURN_RING;
    case (last_turn)
      TURN_RING: begin
        if (need[1]) begin
          turn = TURN_PARK;
        end else if (need[2]) begin
          turn = TURN_UPDATE;
        end
      end
      TURN_PARK: begin
        if (need[2]) begin
          turn = TURN_UPDATE;
        end else if (need[0]) begin
          turn = TURN_RING;
        end else if (need[1]) begin
          turn = TURN_PARK;
        end
      end
      default: begin
        if (need[0]) begin
          turn = TURN_RING;
        end else if (need[1]) begin
          turn = TURN_PARK;
        end else if (need[2]) begin
          turn = TURN_UPDATE;
        end
      end
    endcase
    if (!v5.last) begin
      turn = TURN_RING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_turn <= TURN_RING;
    end else if (v5.last && |need) begin
      last_turn <= turn;
    end
  end

  // parked context, used when six slots share the last phase with the follow-up context
  context_t park;
  context_t park_loaded;
  logic     park_start;

  if (SEARCH_SLOTS == PHASES) begin : g_park
    assign park_need = state[park.id] == S_RUN || state[park.id] == S_DONE;
    assign take_park = (state[park.id] == S_LOAD) ? fields_for(park.id, field_full, field_target) : '0;
    assign park_start = state[park.id] == S_LOAD && !(assembling && assembly_target == park.id);

    always_comb begin
      park_loaded = load_fields(park, take_park, field_header, field_neighbor);
      if (park_start) begin
        park_loaded = start_search(park_loaded, root_valid, root_index);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park.id <= ID_FOLLOW;
        park.last <= 1'b1;
        park.hold <= 1'b0;
        park.next_valid <= 1'b0;
        park.top_valid <= 1'b0;
        park.push_valid <= 1'b0;
      end else if (v5.last && turn == TURN_PARK) begin
        park <= entry;
        park.hold <= 1'b0;
      end else begin
        park <= park_loaded;
      end
    end
  end else begin : g_no_park
    assign park_need = 1'b0;
    assign take_park = '0;
    assign park_start = 1'b0;
    assign park_loaded = park;
    assign park = '0;
  end

  // plan of the next V0, from the context that enters it
  context_t   incoming;
  logic       incoming_hold;
  logic [2:0] incoming_state;
  logic       incoming_run;
  logic       incoming_top_dead;
  logic       incoming_drop;
  logic       incoming_refill;

  always_comb begin
    if (v5.last && turn == TURN_PARK) begin
      incoming = park_loaded;
      incoming_hold = 1'b0;
      incoming_state = state[park.id];
      incoming_top_dead = 1'b0;
    end else begin
      incoming = entry;
      incoming_hold = v5.last && turn == TURN_UPDATE;
      incoming_state = entry_state;
      incoming_top_dead = s5_top_dead;
    end
    incoming_run = incoming_state == S_RUN && !incoming_hold;
  end

  // A context that goes down without a push leaves the stack port free, so it drops a top
  // entry that can no longer beat the fifth and refills it from the stack. Otherwise the
  // entry would cost a round without a visit when it is popped. The test uses the fifth from
  // before this round's insert, which only keeps an entry that could have gone.
  assign incoming_drop = incoming_run && incoming.next_valid && !incoming.push_valid
                      && incoming.top_valid && incoming_top_dead;
  assign incoming_refill = incoming_run && (!incoming.next_valid || incoming_drop)
                        && incoming.top_valid && incoming.depth != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_read <= 1'b0;
      plan_active <= 1'b0;
      plan_pop <= 1'b0;
      plan_push <= 1'b0;
      plan_refill <= 1'b0;
      plan_drop <= 1'b0;
      plan_finish <= 1'b0;
      plan_stack <= 1'b0;
      plan_stack_write <= 1'b0;
    end else if (incoming_hold) begin
      plan_read <= update_read;
      plan_active <= 1'b0;
      plan_pop <= 1'b0;
      plan_push <= 1'b0;
      plan_refill <= 1'b0;
      plan_drop <= 1'b0;
      plan_finish <= 1'b0;
      plan_stack <= update_stack;
      plan_stack_write <= update_stack_write;
    end else begin
      plan_read <= incoming_run && (incoming.next_valid || incoming.top_valid);
      plan_active <= incoming_run && (incoming.next_valid || incoming.top_valid);
      plan_pop <= incoming_run && !incoming.next_valid && incoming.top_valid;
      plan_push <= incoming_run && incoming.next_valid && incoming.push_valid;
      plan_refill <= incoming_refill;
      plan_drop <= incoming_drop;
      plan_finish <= incoming_run && !incoming.next_valid && !incoming.top_valid;
      plan_stack <= incoming_refill
                 || (incoming_run && incoming.next_valid && incoming.push_valid && incoming.top_valid);
      plan_stack_write <= incoming_run && incoming.next_valid && incoming.push_valid && incoming.top_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_hold) begin
      plan_index <= update_read_index;
      plan_stack_address <= UPDATE_BASE + 7'(update_stack_position);
    end else begin
      plan_index <= incoming.next_valid ? incoming.next_index : incoming.top_index;
      plan_stack_address <= segment_base(incoming.id) + 7'(incoming.depth) - 7'(incoming_refill);
    end
  end

  // ring registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PHASES; k++) begin
        ring[k].id <= phase_id(k);
        ring[k].last <= k == PHASES - 1;
        ring[k].hold <= 1'b0;
        ring[k].next_valid <= 1'b0;
        ring[k].top_valid <= 1'b0;
        ring[k].push_valid <= 1'b0;
      end
    end else begin
      ring[0] <= incoming;
      ring[0].hold <= incoming_hold;
      ring[1] <= v0;
      ring[2] <= v1;
      ring[3] <= ring[2];
      ring[4] <= ring[3];
      ring[5] <= ring[4];
    end
  end

  // context states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        state[i] <= S_IDLE;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (v5.id == 3'(i)) begin
          state[i] <= entry_state;
        end
        if (park_start && park.id == 3'(i)) begin
          state[i] <= S_RUN;
        end
        if (first_beat && to_context && target == 3'(i)) begin
          state[i] <= S_LOAD;
        end
      end
      state[ID_NONE] <= S_IDLE;
    end
  end

  // Finished-search buffer

  typedef struct packed {
    logic [TAG_W-1:0]                  tag;
    logic [POINT_W-1:0]                query;
    logic [NEIGHBORS-1:0][POINT_W-1:0] kept_point;
    logic [NEIGHBORS-1:0][DIST_W-1:0]  kept_distance;
    logic [NEIGHBORS-1:0]              kept_present;
  } finished_t;

  finished_t [FINISHED-1:0] finished;
  logic [FINISHED-1:0]      finished_clk;
  logic                     sending;
  logic [2:0]               send_count;
  logic [FINISHED_W-1:0]    send_entry;
  logic [FINISHED_W-1:0]    accept_entry;
  logic [FINISHED_W-1:0]    beat_entry;
  logic [2:0]               beat_index;
  finished_t                beat_source;

  assign accept_entry = (accept_slot == SLOT_FOLLOW) ? FINISHED_FOLLOW : FINISHED_W'(accept_slot);

  for (genvar e = 0; e < FINISHED; e++) begin : g_finished
    kdt_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && capture_entry == FINISHED_W'(e)),
      .test_en   (scan_en),
      .gated_clk (finished_clk[e])
    );

    finished_t held;

    always_ff @(posedge finished_clk[e]) begin
      held.tag <= v5.tag;
      held.query <= v5.query;
      held.kept_point <= v5.kept_point;
      held.kept_distance <= v5.kept_distance;
      held.kept_present <= v5.kept_present;
    end

    assign finished[e] = held;
  end

  // Result beats. The top accepts one search at a time, and its header beat leaves in the
  // cycle of the accept.
  assign beat_entry = accept_valid ? accept_entry : send_entry;
  assign beat_index = accept_valid ? 3'd0 : send_count;
  assign beat_source = finished[beat_entry];
  assign res_valid = accept_valid || sending;

  always_comb begin
    res_data = {beat_source.kept_distance[NEIGHBORS-1], beat_source.query, beat_source.tag};
    for (int j = 1; j < BEATS; j++) begin
      if (beat_index == 3'(j)) begin
        res_data = {15'd0, beat_source.kept_present[j-1], beat_source.kept_distance[j-1],
                    beat_source.kept_point[j-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_count <= '0;
      send_entry <= '0;
      finished_full <= '0;
    end else begin
      if (accept_valid) begin
        sending <= 1'b1;
        send_count <= 3'd1;
        send_entry <= accept_entry;
      end else if (sending) begin
        send_count <= send_count + 3'd1;
        if (send_count == 3'(BEATS - 1)) begin
          sending <= 1'b0;
        end
      end

      for (int e = 0; e < FINISHED; e++) begin
        if (capture && capture_entry == FINISHED_W'(e)) begin
          finished_full[e] <= 1'b1;
        end else if (res_valid && beat_index == 3'(BEATS - 1) && beat_entry == FINISHED_W'(e)) begin
          finished_full[e] <= 1'b0;
        end
      end
    end
  end

endmodule

// Search dispatcher and switch. It counts each tile's free search resources from free_*,
// sends ring heads to their home tiles as six-beat home requests, and keeps the routed offer
// of every finished search that a tile buffers until it accepts it. Each tile's waiting
// searches take turns, and each destination accepts round-robin among the tiles when it has
// room. An accepted search reserves its destination's request link, or one of the two result
// assembly buffers, until its six result beats have been passed through.
module kdt_top_search_switch
  import kdt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     cell_size,
  input  logic                           hold,

  // ring heads
  input  logic [TILES-1:0]               head_valid,
  input  logic [TILES-1:0][Q_W-1:0]      head_data,
  output logic [TILES-1:0]               head_take,

  // routed offers
  input  logic [TILES-1:0]               route_valid,
  input  logic [TILES-1:0][SLOT_W-1:0]   route_slot,
  input  logic [TILES-1:0][2:0]          route_dest,

  // tile links
  input  logic [TILES-1:0]               free_valid,
  input  logic [TILES-1:0][1:0]          free_kind,
  input  logic [TILES-1:0]               res_valid,
  input  logic [TILES-1:0][BEAT_W-1:0]   res_data,
  output logic [TILES-1:0]               req_valid,
  output logic [TILES-1:0][1:0]          req_kind,
  output logic [TILES-1:0][BEAT_W-1:0]   req_data,
  output logic [TILES-1:0]               accept_valid,
  output logic [TILES-1:0][SLOT_W-1:0]   accept_slot,

  // result assembly
  input  logic [1:0]                     result_room,
  output logic [1:0]                     result_reserve,
  output logic [1:0]                     result_beat_valid,
  output logic [1:0][2:0]                result_beat_index,
  output logic [1:0][BEAT_W-1:0]         result_beat_data,
  input  logic                           result_left,
  output logic                           queries_idle
);

  localparam int DESTS = TILES + 1;
  localparam logic [2:0] DEST_RESULT = 3'd4;
  localparam int POOL_W = $clog2(SEARCH_SLOTS + 2);
  localparam int FLIGHT_W = 6;
  localparam int OFFERS = FINISHED_SLOTS + 1;
  localparam logic [1:0] OFFER_FOLLOW = 2'(FINISHED_SLOTS);
  localparam logic [BEAT_W-1:0] MISSING_BEAT = {{(BEAT_W - POINT_W - DIST_W){1'b0}}, DIST_NONE,
                                                {POINT_W{1'b0}}};

  logic [TILES-1:0][POOL_W-1:0]       pool_free;
  logic [TILES-1:0]                   follow_free;
  logic [TILES-1:0]                   link_reserved;
  logic [TILES-1:0]                   follow_waiting;
  logic [TILES-1:0][2:0]              home_beats;
  logic [TILES-1:0]                   source_busy;
  logic [TILES-1:0][2:0]              source_dest;
  logic [TILES-1:0][OFFERS-1:0]       offer_waiting;
  logic [TILES-1:0][OFFERS-1:0][2:0]  offer_dest;
  logic [TILES-1:0][1:0]              offer_first;
  logic [TILES-1:0][1:0]              route_entry;
  logic [TILES-1:0][3:0]              pick_request;
  logic [TILES-1:0]                   pick_any;
  logic [TILES-1:0][1:0]              pick_entry;
  logic [TILES-1:0][2:0]              pick_dest;
  logic [TILES-1:0]                   waiting_for;
  logic [TILES-1:0][1:0]              source_kind;
  logic [TILES-1:0][2:0]              source_beat;
  logic [TILES-1:0]                   source_buffer;
  logic [DESTS-1:0][1:0]              accept_first;
  logic [1:0]                         ring_first;
  logic [FLIGHT_W-1:0]                in_flight;

  logic [TILES-1:0]                   link_idle;
  logic [DESTS-1:0]                   room;
  logic [DESTS-1:0][TILES-1:0]        accept_request;
  logic [DESTS-1:0]                   accept_any;
  logic [DESTS-1:0][1:0]              accept_winner;
  logic [DESTS-1:0]                   accept_grant;
  logic [TILES-1:0]                   tile_grant;
  logic [TILES-1:0][1:0]              head_home;
  logic [TILES-1:0][1:0]              ring_target;
  logic [TILES-1:0]                   target_known;
  logic [3:0]                         target_cell_size;
  logic [1:0]                         header_ring;
  logic [TILES-1:0]                   ring_request;
  logic                               dispatch;
  logic [1:0]                         dispatch_ring;
  logic [1:0]                         dispatch_tile;
  logic [TILES-1:0]                   beat_passing;
  logic [TILES-1:0]                   beat_last;

  // room at each destination
  //
  // We count the slots and the inbox as one pool, because a request sent to a full tile's
  // inbox may find a slot freed on the way and take that instead. Home queries and follow-ups
  // both take a free slot, else the inbox.
  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      link_idle[d] = !link_reserved[d] && (home_beats[d] == '0);
      room[d] = link_idle[d] && (follow_free[d] || pool_free[d] != '0);
    end
    room[TILES] = (result_room != '0);
  end

  // waiting searches of each tile, one candidate per tile whose destination has room
  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      route_entry[s] = (route_slot[s] == SLOT_FOLLOW) ? OFFER_FOLLOW : route_slot[s][1:0];
      pick_request[s] = '0;
      for (int e = 0; e < OFFERS; e++) begin
        pick_request[s][e] = offer_waiting[s][e] && room[offer_dest[s][e]] && !source_busy[s];
      end
    end
  end

  for (genvar s = 0; s < TILES; s++) begin : g_pick
    kdt_top_round_robin u_pick (
      .request (pick_request[s]),
      .first   (offer_first[s]),
      .any     (pick_any[s]),
      .winner  (pick_entry[s])
    );

    assign pick_dest[s] = offer_dest[s][pick_entry[s]];
  end

  // accept, round-robin per destination
  for (genvar d = 0; d < DESTS; d++) begin : g_accept
    always_comb begin
      for (int s = 0; s < TILES; s++) begin
        accept_request[d][s] = pick_any[s] && pick_dest[s] == 3'(d);
      end
    end

    kdt_top_round_robin u_pick (
      .request (accept_request[d]),
      .first   (accept_first[d]),
      .any     (accept_any[d]),
      .winner  (accept_winner[d])
    );

    assign accept_grant[d] = accept_any[d];
  end

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      accept_valid[s] = 1'b0;
      for (int d = 0; d < DESTS; d++) begin
        if (accept_grant[d] && accept_winner[d] == 2'(s)) begin
          accept_valid[s] = 1'b1;
        end
      end
      accept_slot[s] = (pick_entry[s] == OFFER_FOLLOW) ? SLOT_FOLLOW : SLOT_W'(pick_entry[s]);
    end
  end

  // Tiles that a search still waits for after this cycle get no home query.
  always_comb begin
    waiting_for = '0;
    for (int s = 0; s < TILES; s++) begin
      for (int e = 0; e < OFFERS; e++) begin
        if (offer_waiting[s][e] && !(accept_valid[s] && pick_entry[s] == 2'(e))
            && offer_dest[s][e] != DEST_RESULT) begin
          waiting_for[offer_dest[s][e][1:0]] = 1'b1;
        end
      end
      if (route_valid[s] && route_dest[s] != DEST_RESULT) begin
        waiting_for[route_dest[s][1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_waiting <= '0;
      offer_first <= '0;
    end else begin
      for (int s = 0; s < TILES; s++) begin
        for (int e = 0; e < OFFERS; e++) begin
          if (route_valid[s] && route_entry[s] == 2'(e)) begin
            offer_waiting[s][e] <= 1'b1;
          end else if (accept_valid[s] && pick_entry[s] == 2'(e)) begin
            offer_waiting[s][e] <= 1'b0;
          end
        end
        if (accept_valid[s]) begin
          offer_first[s] <= pick_entry[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TILES; s++) begin
      for (int e = 0; e < OFFERS; e++) begin
        if (route_valid[s] && route_entry[s] == 2'(e)) begin
          offer_dest[s][e] <= route_dest[s];
        end
      end
    end
  end

  // Buffer 1 is the result port's output register, so we fill buffer 0 first.
  assign result_reserve[0] = accept_grant[TILES] && result_room[0];
  assign result_reserve[1] = accept_grant[TILES] && !result_room[0];
  assign tile_grant = accept_grant[TILES-1:0];

  // home dispatch, one ring per cycle
  //
  // A tile that a finished search waits for gets no new home query. Otherwise home queries
  // fill every slot, follow-ups queue for the one follow-up context, and the searches that
  // wait to send them fill the tiles' buffers.
  //
  // Each head's home tile is registered, so a head waits one cycle before its first try. A
  // target worked out under another cell size is not used.
  for (genvar i = 0; i < TILES; i++) begin : g_ring
    kdt_top_home_tile u_home (
      .plane     (head_data[i][2*COORD_W-1:0]),
      .cell_size (cell_size),
      .tile      (head_home[i])
    );
  end

  always_ff @(posedge clk) begin
    ring_target <= head_home;
    target_cell_size <= cell_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_known <= '0;
    end else begin
      target_known <= head_valid & ~head_take;
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      ring_request[i] = head_valid[i] && target_known[i] && target_cell_size == cell_size &&
                        !hold && link_idle[ring_target[i]] && !follow_waiting[ring_target[i]] &&
                        !tile_grant[ring_target[i]] &&
                        (pool_free[ring_target[i]] != '0);
    end
  end

  kdt_top_round_robin u_ring_pick (
    .request (ring_request),
    .first   (ring_first),
    .any     (dispatch),
    .winner  (dispatch_ring)
  );

  assign dispatch_tile = ring_target[dispatch_ring];

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      head_take[i] = dispatch && dispatch_ring == 2'(i);
    end
  end

  // beats passing through from accepted searches
  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      beat_passing[s] = res_valid[s] && source_busy[s];
      beat_last[s] = beat_passing[s] && source_beat[s] == 3'(BEATS - 1);
    end
  end

  // request links
  //
  // A home request starts the cycle after its dispatch. Its ring's head register still
  // holds the query then, because a new head lands two cycles after the take at the earliest.
  // A tile never routes a search to itself, so each link muxes the other three tiles only.
  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      req_valid[d] = 1'b0;
      req_kind[d] = KIND_HOME;
      req_data[d] = MISSING_BEAT;
      if (home_beats[d] == 3'(BEATS)) begin
        req_valid[d] = 1'b1;
        req_data[d] = {DIST_NONE, head_data[header_ring][POINT_W-1:0],
                       head_data[header_ring][Q_W-1 -: TAG_W]};
      end else if (home_beats[d] != '0) begin
        req_valid[d] = 1'b1;
      end else begin
        for (int s = 0; s < TILES; s++) begin
          if (s != d && beat_passing[s] && source_dest[s] == 3'(d)) begin
            req_valid[d] = 1'b1;
            req_kind[d] = source_kind[s];
            req_data[d] = res_data[s];
          end
        end
      end
    end
  end

  // result beats
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      result_beat_valid[b] = 1'b0;
      result_beat_index[b] = '0;
      result_beat_data[b] = res_data[0];
      for (int s = 0; s < TILES; s++) begin
        if (beat_passing[s] && source_dest[s] == DEST_RESULT && source_buffer[s] == 1'(b)) begin
          result_beat_valid[b] = 1'b1;
          result_beat_index[b] = source_beat[s];
          result_beat_data[b] = res_data[s];
        end
      end
    end
  end

  // source state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_busy <= '0;
      source_beat <= '0;
    end else begin
      for (int s = 0; s < TILES; s++) begin
        if (accept_valid[s]) begin
          source_busy[s] <= 1'b1;
          source_beat[s] <= '0;
        end else if (beat_passing[s]) begin
          source_busy[s] <= !beat_last[s];
          source_beat[s] <= source_beat[s] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TILES; s++) begin
      if (accept_valid[s]) begin
        source_dest[s] <= pick_dest[s];
        source_buffer[s] <= !result_room[0];
        if (pick_dest[s] != DEST_RESULT && follow_free[pick_dest[s][1:0]]) begin
          source_kind[s] <= KIND_FOLLOW_CONTEXT;
        end else begin
          source_kind[s] <= KIND_FOLLOW_SLOT;
        end
      end
    end
  end

  // destination state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= {TILES{POOL_W'(SEARCH_SLOTS + 1)}};
      follow_free <= '1;
      link_reserved <= '0;
      follow_waiting <= '0;
      home_beats <= '0;
      accept_first <= '0;
      ring_first <= '0;
      header_ring <= '0;
    end else begin
      for (int d = 0; d < TILES; d++) begin
        logic release_link;
        logic take_follow;
        logic take_pool;
        logic give_pool;
        logic home_here;
        release_link = 1'b0;
        for (int s = 0; s < TILES; s++) begin
          if (beat_last[s] && source_dest[s] == 3'(d)) begin
            release_link = 1'b1;
          end
        end
        home_here = dispatch && dispatch_tile == 2'(d);
        take_follow = accept_grant[d] && follow_free[d];
        take_pool = (accept_grant[d] && !follow_free[d]) || home_here;
        give_pool = free_valid[d] && (free_kind[d] == FREE_SLOT || free_kind[d] == FREE_INBOX);

        if (accept_grant[d]) begin
          link_reserved[d] <= 1'b1;
        end else if (release_link) begin
          link_reserved[d] <= 1'b0;
        end

        follow_waiting[d] <= waiting_for[d];

        if (home_here) begin
          home_beats[d] <= 3'(BEATS);
        end else if (home_beats[d] != '0) begin
          home_beats[d] <= home_beats[d] - 3'd1;
        end

        pool_free[d] <= pool_free[d] - POOL_W'(take_pool) + POOL_W'(give_pool);
        if (take_follow) begin
          follow_free[d] <= 1'b0;
        end else if (free_valid[d] && free_kind[d] == FREE_FOLLOW) begin
          follow_free[d] <= 1'b1;
        end
      end

      for (int d = 0; d < DESTS; d++) begin
        if (accept_grant[d]) begin
          accept_first[d] <= accept_winner[d] + 2'd1;
        end
      end
      if (dispatch) begin
        ring_first <= dispatch_ring + 2'd1;
        header_ring <= dispatch_ring;
      end
    end
  end

  // queries between dispatch and r_*
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_W'(dispatch) - FLIGHT_W'(result_left);
    end
  end

  assign queries_idle = (in_flight == '0);

endmodule

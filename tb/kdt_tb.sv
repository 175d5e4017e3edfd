// Self-checking top-level testbench of kdt_top with a brute-force scoreboard
module kdt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kdt_pkg::*;

  // clocks, resets and ports
  localparam int FE_OFFSET_PS = 370;
  localparam int FE_HALF_PS = 1000;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;

  logic q_valid = 1'b0;
  logic q_ready;
  logic [Q_W-1:0] q_data = '0;
  logic r_valid;
  logic r_ready = 1'b0;
  logic [R_W-1:0] r_data;
  logic u_valid = 1'b0;
  logic u_ready;
  logic [U_W-1:0] u_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  kdt_top dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .u_valid(u_valid),
    .u_ready(u_ready),
    .u_data(u_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real core_period_ns = 1.25;
  int core_half_ps = 625;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_ps = int'(core_period_ns * 500.0);
    forever begin
      #(core_half_ps * 1ps);
      clk_core = ~clk_core;
    end
  end

  // The front-end clock starts off the core clock's edge grid, so that no edge of one
  // ever coincides with an edge of the other.
  initial begin
    #(FE_OFFSET_PS * 1ps);
    forever begin
      clk_fe = ~clk_fe;
      #(FE_HALF_PS * 1ps);
    end
  end

  // run control
  string test_name = "random";
  int seed = 1;
  int errors = 0;
  longint core_cycle = 0;
  bit in_reset_core = 1'b0;
  bit in_reset_fe = 1'b0;
  bit checks_on = 1'b0;

  // A reset's window at a port runs from the reset's assertion to the edge of the port's own
  // clock at which its ready falls, the third after the assertion, or the third or fourth where
  // the reset fell less than 50 ps before the first (Shortwing-KDT interface, Reset). Updates
  // and queries taken inside it are dropped, and results taken inside it count as usual.
  localparam int RESET_SETUP_PS = 50;

  bit core_window = 1'b0;
  longint core_window_ps = 0;
  int core_window_edges = 0;
  bit core_window_setup = 1'b0;
  bit core_port_down = 1'b0;
  bit core_port_started = 1'b0;
  int core_fall_edge = 0;
  bit [1:5] q_ready_seen;
  bit [1:5] r_valid_seen;

  bit fe_window = 1'b0;
  longint fe_window_ps = 0;
  int fe_window_edges = 0;
  bit fe_window_setup = 1'b0;
  bit fe_port_down = 1'b0;
  int fe_fall_edge = 0;
  bit [1:5] u_ready_seen;

  longint queries_dropped = 0;
  logic [U_W-1:0] dropped_updates[$];

  // first transfer after a port's ready rises
  bit q_rise_pending = 1'b0;
  bit u_rise_pending = 1'b0;
  bit q_first_taken = 1'b0;
  bit u_first_taken = 1'b0;

  longint total_cycles = 0;
  longint watchdog_cycles = 600000;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    total_cycles <= total_cycles + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("note %s: %s (core cycle %0d)", test_name, message, core_cycle);
  endfunction

  // Time in ps. $realtime goes through a variable, because one of the simulators takes it as
  // whole ns inside an expression.
  function automatic longint time_ps();
    real now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  // random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    longint span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(next_random()) % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // points and distances
  typedef logic [POINT_W-1:0] point_t;

  function automatic point_t make_point(int x, int y, int z);
    point_t p;
    p[15:0] = 16'(x);
    p[31:16] = 16'(y);
    p[47:32] = 16'(z);
    return p;
  endfunction

  function automatic longint squared_distance(point_t a, point_t b);
    longint dx = longint'($signed(a[15:0])) - longint'($signed(b[15:0]));
    longint dy = longint'($signed(a[31:16])) - longint'($signed(b[31:16]));
    longint dz = longint'($signed(a[47:32])) - longint'($signed(b[47:32]));
    return dx * dx + dy * dy + dz * dz;
  endfunction

  function automatic string point_text(point_t p);
    return $sformatf("(%0d, %0d, %0d)", $signed(p[15:0]), $signed(p[31:16]), $signed(p[47:32]));
  endfunction

  int cell_size = CELL_SIZE_DEFAULT;
  bit cell_size_known = 1'b1;

  function automatic int tile_of(point_t p);
    return int'(p[cell_size]) + 2 * int'(p[16 + cell_size]);
  endfunction

  function automatic point_t random_point(int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
    return make_point(random_range(x_low, x_high), random_range(y_low, y_high), random_range(z_low, z_high));
  endfunction

  // A point in the given tile, drawn from a box and moved by whole cells until it lands there.
  function automatic point_t random_point_in_tile(int tile, int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
    point_t p;
    int x;
    int y;
    p = random_point(x_low, x_high, y_low, y_high, z_low, z_high);
    x = $signed(p[15:0]);
    y = $signed(p[31:16]);
    if (p[cell_size] != 1'(tile & 1)) begin
      x = (x + (1 << cell_size) <= x_high) ? x + (1 << cell_size) : x - (1 << cell_size);
    end
    if (p[16 + cell_size] != 1'(tile >> 1)) begin
      y = (y + (1 << cell_size) <= y_high) ? y + (1 << cell_size) : y - (1 << cell_size);
    end
    return make_point(x, y, $signed(p[47:32]));
  endfunction

  // scoreboard state
  typedef struct {
    logic [3:0] opcode;
    logic [95:0] payload;
    bit maybe_dropped;
    longint sent_cycle;
  } update_entry_t;

  typedef struct {
    point_t point;
    int window_low;
    longint accepted_cycle;
  } query_entry_t;

  update_entry_t update_log[$];
  int confirmed = 0;

  int count_min[point_t];
  int count_max[point_t];
  bit uncertain[point_t];
  bit ever_inserted[point_t];
  int pending_delete[point_t];
  int tile_min[TILES];
  int tile_max[TILES];
  bit inserted_min = 1'b0;
  bit inserted_max = 1'b0;
  point_t live_list[$];

  query_entry_t outstanding[int];
  bit tag_busy[int];
  logic [R_W-1:0] finished[int];
  bit want_result[int];
  int next_query_tag = 0;
  int next_status_tag = 0;
  int status_index[int];
  logic [31:0] last_counter[12];

  bit strict_refusals = 1'b0;
  longint result_shown = -1;
  int latency_of[int];
  longint accepted_of[int];
  int results_checked = 0;
  int statuses_checked = 0;
  int probes_resolved = 0;
  int results_across_clear = 0;
  longint last_result_cycle = 0;

  // traffic queues
  logic [Q_W-1:0] q_fifo[$];
  logic [U_W-1:0] u_fifo[$];
  int q_gap_percent = 0;
  int u_gap_percent = 0;
  int r_ready_mode = 0;
  int r_stretch = 0;
  bit r_ready_held = 1'b0;

  // query port driver
  bit q_hold = 1'b0;
  longint q_transfers = 0;
  longint q_stalls = 0;
  longint q_idle = 0;
  longint results_taken = 0;

  always @(posedge clk_core) begin
    automatic int tag;
    if (q_valid && !q_ready) q_stalls++;
    if (!q_valid) q_idle++;
    if (q_valid && q_ready) begin
      q_transfers++;
      tag = int'(q_data[63:48]);
      if (core_window) begin
        queries_dropped++;
        tag_busy.delete(tag);
      end else begin
        // The result watchdog counts from the last result or, after a time with no query in
        // the engine, from this one.
        if (outstanding.size() == 0) last_result_cycle = core_cycle;
        outstanding[tag] = '{point: q_data[47:0], window_low: confirmed, accepted_cycle: core_cycle};
      end
      void'(q_fifo.pop_front());
      q_hold = 1'b0;
    end
    if (!q_hold) begin
      if (q_fifo.size() > 0 && !chance(q_gap_percent)) begin
        q_valid <= 1'b1;
        q_data <= q_fifo[0];
        q_hold = 1'b1;
      end else begin
        q_valid <= 1'b0;
        q_data <= {16'h0, 48'(next_random())};
      end
    end
  end

  // update port driver
  bit u_hold = 1'b0;
  longint u_stalls = 0;
  longint r_held = 0;

  always @(posedge clk_fe) begin
    automatic update_entry_t entry;
    if (u_valid && !u_ready && rst_fe_n && rst_core_n) u_stalls++;
    if (u_valid && u_ready) begin
      entry.opcode = u_data[127:124];
      entry.payload = u_data[95:0];
      entry.maybe_dropped = 1'b0;
      entry.sent_cycle = core_cycle;
      if (fe_window) begin
        automatic point_t p = entry.payload[47:0];
        dropped_updates.push_back(u_data);
        if (entry.opcode == OP_STATUS) tag_busy.delete(int'(u_data[15:0]));
        if (entry.opcode == OP_DELETE && pending_delete.exists(p)) begin
          pending_delete[p]--;
          if (pending_delete[p] <= 0) pending_delete.delete(p);
        end
      end else begin
        if (entry.opcode == OP_STATUS) begin
          status_index[int'(u_data[15:0])] = update_log.size();
        end
        update_log.push_back(entry);
      end
      void'(u_fifo.pop_front());
      u_hold = 1'b0;
    end
    if (!u_hold) begin
      if (u_fifo.size() > 0 && !chance(u_gap_percent)) begin
        u_valid <= 1'b1;
        u_data <= u_fifo[0];
        u_hold = 1'b1;
      end else begin
        u_valid <= 1'b0;
        u_data <= {next_random(), next_random(), next_random(), next_random()};
      end
    end
  end

  // result port: ready pattern and monitor
  always @(posedge clk_core) begin
    if (r_valid === 1'b1 && result_shown < 0) result_shown = core_cycle;
    if (r_valid && r_ready && core_port_started && !core_port_down && checks_on) begin
      take_result(r_data);
    end
    if (r_valid && r_ready) result_shown = -1;
    if (r_valid && !r_ready) r_held++;
    case (r_ready_mode)
      0: r_ready <= 1'b1;
      1: r_ready <= chance(70);
      3: r_ready <= r_ready_held;
      default: begin
        // long stretches low, short ones high
        if (r_stretch > 0) begin
          r_stretch <= r_stretch - 1;
        end else begin
          r_ready <= ~r_ready;
          r_stretch <= r_ready ? random_range(300, 2500) : random_range(20, 120);
        end
      end
    endcase
  end

  // port protocol assertions
  logic r_valid_prev = 1'b0;
  logic r_ready_prev = 1'b0;
  logic [R_W-1:0] r_data_prev = '0;

  // The three port signals are registers of their own clocks, so any change between two rising
  // edges of that clock is an error, whether or not a reset is asserted.
  always @(u_ready) begin
    automatic longint t = time_ps();
    if (checks_on && (t < FE_OFFSET_PS || (t - FE_OFFSET_PS) % (2 * FE_HALF_PS) != 0)) begin
      fail($sformatf("u_ready changed to %b between rising edges of clk_fe", u_ready));
    end
  end

  always @(q_ready) begin
    if (checks_on && time_ps() % (2 * core_half_ps) != core_half_ps) begin
      fail($sformatf("q_ready changed to %b between rising edges of clk_core", q_ready));
    end
  end

  always @(r_valid) begin
    if (checks_on && time_ps() % (2 * core_half_ps) != core_half_ps) begin
      fail($sformatf("r_valid changed to %b between rising edges of clk_core", r_valid));
    end
  end

  // Samples at the edges after rst_core_n asserted: q_ready and r_valid are seen low from the
  // fourth edge, or from the fourth or fifth when the reset fell less than 50 ps before the first.
  always @(posedge clk_core) begin
    if (core_window) begin
      core_window_edges++;
      if (core_window_edges == 1) core_window_setup = time_ps() - core_window_ps < RESET_SETUP_PS;
      if (core_window_edges <= 5) begin
        q_ready_seen[core_window_edges] = q_ready === 1'b1;
        r_valid_seen[core_window_edges] = r_valid === 1'b1;
      end
      if (core_window_edges >= 4 && !(core_window_edges == 4 && core_window_setup && (q_ready === 1'b1 || r_valid === 1'b1))) begin
        if (checks_on && (q_ready === 1'b1 || r_valid === 1'b1)) begin
          fail($sformatf("q_ready %b and r_valid %b after clk_core edge %0d of the core reset", q_ready, r_valid,
                         core_window_edges - 1));
        end
        core_fall_edge = core_window_edges - 1;
        core_window = 1'b0;
        core_port_down = 1'b1;
        core_port_started = 1'b1;
        reset_core_model();
      end
    end

    if (checks_on) begin
      if (core_port_down) begin
        assert (q_ready !== 1'b1) else fail("q_ready high while the core domain is in reset");
        assert (r_valid !== 1'b1) else fail("r_valid high while the core domain is in reset");
      end
      if (rst_core_n) begin
        assert (!$isunknown(q_ready) && !$isunknown(r_valid)) else fail("q_ready or r_valid unknown after reset");
      end
      if (r_valid_prev && !r_ready_prev && core_port_started && !core_port_down) begin
        assert (r_valid === 1'b1) else fail("r_valid dropped before the transfer");
        assert (r_data === r_data_prev) else fail("r_data changed before the transfer");
      end
      if (q_rise_pending && q_ready === 1'b1) begin
        q_first_taken = q_valid === 1'b1;
        q_rise_pending = 1'b0;
      end
    end
    r_valid_prev <= r_valid;
    r_ready_prev <= r_ready;
    r_data_prev <= r_data;
  end

  logic q_valid_prev = 1'b0;
  logic q_ready_prev = 1'b0;
  logic [Q_W-1:0] q_data_prev = '0;

  always @(posedge clk_core) begin
    if (checks_on && q_valid_prev && !q_ready_prev) begin
      assert (q_valid && q_data == q_data_prev) else fail("query not held until its transfer");
    end
    q_valid_prev <= q_valid;
    q_ready_prev <= q_ready;
    q_data_prev <= q_data;
  end

  logic u_valid_prev = 1'b0;
  logic u_ready_prev = 1'b0;
  logic [U_W-1:0] u_data_prev = '0;

  // Samples at the edges after either reset asserted, as for the core's ports
  always @(posedge clk_fe) begin
    if (fe_window) begin
      fe_window_edges++;
      if (fe_window_edges == 1) fe_window_setup = time_ps() - fe_window_ps < RESET_SETUP_PS;
      if (fe_window_edges <= 5) u_ready_seen[fe_window_edges] = u_ready === 1'b1;
      if (fe_window_edges >= 4 && !(fe_window_edges == 4 && fe_window_setup && u_ready === 1'b1)) begin
        if (checks_on && u_ready === 1'b1) fail($sformatf("u_ready high after clk_fe edge %0d of the reset", fe_window_edges - 1));
        fe_fall_edge = fe_window_edges - 1;
        fe_window = 1'b0;
        fe_port_down = 1'b1;
      end
    end

    if (checks_on) begin
      if (fe_port_down) begin
        assert (u_ready !== 1'b1) else fail("u_ready high while a domain is in reset");
      end else if (!in_reset_fe && !in_reset_core) begin
        assert (!$isunknown(u_ready)) else fail("u_ready unknown after reset");
      end
      if (u_rise_pending && u_ready === 1'b1) begin
        u_first_taken = u_valid === 1'b1;
        u_rise_pending = 1'b0;
      end
      if (u_valid_prev && !u_ready_prev) begin
        assert (u_valid && u_data == u_data_prev) else fail("update not held until its transfer");
      end
    end
    u_valid_prev <= u_valid;
    u_ready_prev <= u_ready;
    u_data_prev <= u_data;
  end

  // point bookkeeping
  function automatic void add_count(point_t p, int delta_min, int delta_max);
    int t = tile_of(p);
    if (!count_min.exists(p)) begin
      count_min[p] = 0;
      count_max[p] = 0;
    end
    count_min[p] += delta_min;
    count_max[p] += delta_max;
    tile_min[t] += delta_min;
    tile_max[t] += delta_max;
    if (count_min[p] != count_max[p]) begin
      uncertain[p] = 1'b1;
    end else if (uncertain.exists(p)) begin
      uncertain.delete(p);
    end
    if (count_max[p] == 0) begin
      count_min.delete(p);
      count_max.delete(p);
    end
  endfunction

  function automatic int min_of(point_t p);
    return count_min.exists(p) ? count_min[p] : 0;
  endfunction

  function automatic int max_of(point_t p);
    return count_max.exists(p) ? count_max[p] : 0;
  endfunction

  function automatic void clear_map_state(bit certain);
    if (certain) begin
      count_min.delete();
      count_max.delete();
      uncertain.delete();
      foreach (tile_min[t]) begin
        tile_min[t] = 0;
        tile_max[t] = 0;
      end
      inserted_max = 1'b0;
    end else begin
      foreach (count_min[p]) begin
        int t = tile_of(p);
        tile_min[t] = tile_min[t] - count_min[p];
        count_min[p] = 0;
        uncertain[p] = 1'b1;
      end
    end
    inserted_min = 1'b0;
  endfunction

  // Counters checked at each status: refused_full, refused_depth, ignored_cell_size,
  // ignored_box, unknown_opcode, delete_miss.
  int expect_low[6];
  int expect_high[6];

  // refusals as the status words report them, and where the first one fell
  int inserts_confirmed = 0;
  int refused_total[2] = '{0, 0};
  int first_refusal_from = -1;
  int first_refusal_to = -1;
  int first_refusal_live_low[TILES];
  int first_refusal_live_high[TILES];

  function automatic void confirm_through(int index, logic [R_W-1:0] word);
    int tentative[$];
    logic [31:0] counter[12];
    logic [31:0] delta[12];
    bit cell_size_changed = 1'b0;
    bit inserted_at_start = inserted_min;
    int refused;
    int inserts_before = inserts_confirmed;
    int live_before[TILES] = tile_min;
    foreach (expect_low[k]) begin
      expect_low[k] = 0;
      expect_high[k] = 0;
    end

    // apply the updates that the status result confirms
    for (int i = confirmed; i < index; i++) begin
      update_entry_t e = update_log[i];
      point_t p = e.payload[47:0];
      int sure = e.maybe_dropped ? 0 : 1;
      case (e.opcode)
        OP_INSERT: begin
          int t = tile_of(p);
          ever_inserted[p] = 1'b1;
          inserts_confirmed++;
          if (tile_min[t] >= LIVE_LIMIT) begin
            expect_low[0] += sure;
            expect_high[0]++;
          end else if (tile_max[t] >= LIVE_LIMIT || e.maybe_dropped) begin
            if (tile_max[t] >= LIVE_LIMIT) expect_high[0]++;
            add_count(p, 0, 1);
            inserted_max = 1'b1;
          end else begin
            add_count(p, 1, 1);
            tentative.push_back(i);
            inserted_min = 1'b1;
            inserted_max = 1'b1;
          end
        end
        OP_DELETE: begin
          if (pending_delete.exists(p)) begin
            pending_delete[p]--;
            if (pending_delete[p] <= 0) pending_delete.delete(p);
          end
          if (min_of(p) >= 1) begin
            add_count(p, -1, -sure);
          end else if (max_of(p) == 0) begin
            expect_low[5] += sure;
            expect_high[5]++;
          end else begin
            expect_high[5]++;
            add_count(p, 0, -1);
          end
        end
        OP_BOX_DELETE: begin
          expect_low[3] += sure;
          expect_high[3]++;
        end
        OP_CELL_SIZE: begin
          if (!inserted_max && sure == 1) begin
            cell_size = int'(e.payload[3:0]);
            cell_size_changed = 1'b1;
          end else if (inserted_min) begin
            expect_low[2] += sure;
            expect_high[2]++;
          end else begin
            expect_high[2]++;
            cell_size_known = 1'b0;
          end
        end
        OP_CLEAR: begin
          clear_map_state(sure == 1);
        end
        OP_NOP, OP_THRESHOLDS, OP_STATUS: begin
        end
        default: begin
          expect_low[4] += sure;
          expect_high[4]++;
        end
      endcase
    end

    // compare the counters
    for (int k = 0; k < 12; k++) begin
      counter[k] = word[16 + 32 * k +: 32];
      delta[k] = counter[k] - last_counter[k];
    end
    refused = int'(delta[0]) + int'(delta[1]);
    refused_total[0] += int'(delta[0]);
    refused_total[1] += int'(delta[1]);
    if (refused > 0 && first_refusal_from < 0) begin
      first_refusal_from = inserts_before;
      first_refusal_to = inserts_confirmed;
      first_refusal_live_low = live_before;
      first_refusal_live_high = tile_max;
    end
    if (int'(delta[0]) < expect_low[0]) begin
      fail($sformatf("status %0d: refused_full rose by %0d, expected at least %0d", index, delta[0], expect_low[0]));
    end
    if (strict_refusals && (delta[1] != 0 || int'(delta[0]) > expect_high[0])) begin
      fail($sformatf("status %0d: %0d inserts refused as full and %0d by depth, expected %0d and 0",
                     index, delta[0], delta[1], expect_high[0]));
    end
    if (refused > expect_high[0] + tentative.size()) begin
      fail($sformatf("status %0d: %0d inserts refused, only %0d could be", index, refused,
                     expect_high[0] + tentative.size()));
    end else if (refused > expect_high[0] || delta[1] != 0) begin
      // The depth limit and the free-node count depend on the tree, so each insert that the
      // scoreboard took as applied may have been refused. Probes settle them later.
      note($sformatf("status %0d: %0d inserts refused as full and %0d by depth, %0d predicted",
                     index, delta[0], delta[1], expect_high[0]));
      foreach (tentative[j]) begin
        add_count(update_log[tentative[j]].payload[47:0], -1, 0);
      end
      inserted_min = inserted_at_start;
    end
    for (int k = 2; k < 6; k++) begin
      if (int'(delta[k]) < expect_low[k] || int'(delta[k]) > expect_high[k]) begin
        fail($sformatf("status %0d: counter %0d rose by %0d, expected %0d to %0d", index, k, delta[k],
                       expect_low[k], expect_high[k]));
      end
    end
    if (delta[6] > 32'd1000) begin
      fail($sformatf("status %0d: jobs_done jumped by %0d", index, delta[6]));
    end
    for (int k = 8; k < 12; k++) begin
      if (delta[k] > 32'd12 * delta[7] + 32'd12) begin
        fail($sformatf("status %0d: visits_%0d rose by %0d in %0d cycles", index, k - 8, delta[k], delta[7]));
      end
    end
    if (word[403:400] != 4'(SEARCH_SLOTS)) begin
      fail($sformatf("status %0d: SEARCH_SLOTS field %0d", index, word[403:400]));
    end
    if (cell_size_known && int'(word[407:404]) != cell_size) begin
      fail($sformatf("status %0d: cell size field %0d, expected %0d", index, word[407:404], cell_size));
    end
    if (!cell_size_known) begin
      cell_size = int'(word[407:404]);
      cell_size_known = 1'b1;
    end
    if (word[415:408] != 8'h0) begin
      fail($sformatf("status %0d: bits [415:408] are %0h", index, word[415:408]));
    end
    if (cell_size_changed) begin
      note($sformatf("cell size %0d", cell_size));
    end
    last_counter = counter;
    confirmed = index + 1;
    statuses_checked++;
  endfunction

  // status results arrive at r_*; each confirms the updates before it
  function automatic void take_status(int tag, logic [R_W-1:0] word);
    int index = status_index[tag];
    logic [31:0] cycles = word[16 + 32 * 7 +: 32];
    status_index.delete(tag);
    tag_busy.delete(tag);
    if (index < confirmed) begin
      note($sformatf("status %0d arrived after a later one", index));
      if (want_result.exists(tag)) finished[tag] = word;
      return;
    end
    if (longint'(cycles) > core_cycle + 16) begin
      fail($sformatf("status %0d: cycles %0d, but only %0d core cycles since reset", index, cycles, core_cycle));
    end
    if (longint'(cycles) + 32 < update_log[index].sent_cycle) begin
      fail($sformatf("status %0d: cycles %0d, sent at cycle %0d", index, cycles, update_log[index].sent_cycle));
    end
    confirm_through(index, word);
    if (want_result.exists(tag)) begin
      finished[tag] = word;
    end
  endfunction

  // inserts before the latest clear seen by a result, kept between results
  int before_clear[point_t];
  int before_clear_end = -1;

  // query results: the five nearest of some S, with the points live throughout the query
  // in S and S within the points live at some time
  function automatic void check_result(int tag, logic [R_W-1:0] word);
    query_entry_t q = outstanding[tag];
    int high = update_log.size();
    int extra_up[point_t];
    int extra_down[point_t];
    int result_count[point_t];
    bit clear_in_window = 1'b0;
    int last_clear = 0;
    int after_clear[point_t];
    bit all_after = 1'b1;
    bit all_before = 1'b1;
    int present = 0;
    longint exact[NEIGHBORS];
    longint fifth;
    string where;

    outstanding.delete(tag);
    tag_busy.delete(tag);
    where = $sformatf("query %0h at %s", tag, point_text(q.point));

    // updates that may have been applied during the query
    for (int i = q.window_low; i < high; i++) begin
      point_t p = update_log[i].payload[47:0];
      if (update_log[i].opcode == OP_CLEAR) begin
        clear_in_window = 1'b1;
        last_clear = i;
        after_clear.delete();
      end
      if (update_log[i].opcode == OP_INSERT) begin
        after_clear[p] = (after_clear.exists(p) ? after_clear[p] : 0) + 1;
        if (i < confirmed) extra_down[p] = (extra_down.exists(p) ? extra_down[p] : 0) + 1;
        else extra_up[p] = (extra_up.exists(p) ? extra_up[p] : 0) + 1;
      end
      if (update_log[i].opcode == OP_DELETE) begin
        if (i < confirmed) extra_up[p] = (extra_up.exists(p) ? extra_up[p] : 0) + 1;
        else extra_down[p] = (extra_down.exists(p) ? extra_down[p] : 0) + 1;
      end
    end

    // form of each neighbor
    for (int i = 0; i < NEIGHBORS; i++) begin
      point_t p = word[16 + 80 * i +: 48];
      logic [31:0] shown = word[16 + 80 * i + 48 +: 32];
      if ($isunknown(word[16 + 80 * i +: 80])) begin
        fail($sformatf("%s: neighbor %0d is unknown", where, i));
        return;
      end
      if (shown == 32'hFFFF_FFFF) begin
        if (p != '0) fail($sformatf("%s: missing neighbor %0d has point %s", where, i, point_text(p)));
        continue;
      end
      if (present != i) begin
        fail($sformatf("%s: neighbor %0d follows a missing one", where, i));
        return;
      end
      exact[i] = squared_distance(p, q.point);
      if (shown != ((exact[i] > 64'hFFFF_FFFE) ? 32'hFFFF_FFFE : 32'(exact[i]))) begin
        fail($sformatf("%s: neighbor %0d %s has distance %0d, exact %0d", where, i, point_text(p), shown, exact[i]));
      end
      if (i > 0 && exact[i] < exact[i - 1]) begin
        fail($sformatf("%s: neighbor %0d is nearer than neighbor %0d", where, i, i - 1));
      end
      result_count[p] = (result_count.exists(p) ? result_count[p] : 0) + 1;
      present++;
    end
    fifth = (present == NEIGHBORS) ? exact[NEIGHBORS - 1] : 64'h7FFF_FFFF_FFFF_FFFF;

    // every returned point was live at some time
    foreach (result_count[p]) begin
      int bound = max_of(p) + (extra_up.exists(p) ? extra_up[p] : 0);
      if (!clear_in_window && result_count[p] > bound) begin
        fail($sformatf("%s: returned %s %0d times, at most %0d live", where, point_text(p), result_count[p], bound));
      end
    end

    // A clear waits for the dispatched queries and the queued ones then run on the new map,
    // so a result holds points from one side of the last clear only.
    if (clear_in_window) begin
      if (before_clear_end != last_clear) begin
        before_clear.delete();
        for (int i = 0; i < last_clear; i++) begin
          if (update_log[i].opcode == OP_INSERT) begin
            point_t p = update_log[i].payload[47:0];
            before_clear[p] = (before_clear.exists(p) ? before_clear[p] : 0) + 1;
          end
        end
        before_clear_end = last_clear;
      end
      foreach (result_count[p]) begin
        if (!after_clear.exists(p) || after_clear[p] < result_count[p]) all_after = 1'b0;
        if (!before_clear.exists(p) || before_clear[p] < result_count[p]) all_before = 1'b0;
      end
      if (!all_after && !all_before) fail($sformatf("%s: result mixes points from both sides of a clear", where));
      results_across_clear++;
    end

    // no point live throughout is missed
    if (!clear_in_window) begin
      foreach (count_min[p]) begin
        if (squared_distance(p, q.point) < fifth) begin
          int must = count_min[p] - (extra_down.exists(p) ? extra_down[p] : 0);
          int got = result_count.exists(p) ? result_count[p] : 0;
          if (got < must) begin
            fail($sformatf("%s: missed %s at %0d (fifth %0d, %0d present)", where, point_text(p),
                           squared_distance(p, q.point), fifth, present));
          end
        end
      end
    end

    // settle uncertain points once nothing is in flight
    if (q.window_low == high && high == confirmed && uncertain.size() > 0) begin
      point_t settled[$];
      foreach (uncertain[p]) begin
        if (squared_distance(p, q.point) < fifth) settled.push_back(p);
      end
      foreach (settled[j]) begin
        point_t p = settled[j];
        int got = result_count.exists(p) ? result_count[p] : 0;
        if (got < min_of(p) || got > max_of(p)) begin
          fail($sformatf("%s: %s returned %0d times, expected %0d to %0d", where, point_text(p), got, min_of(p), max_of(p)));
        end else begin
          add_count(p, got - min_of(p), got - max_of(p));
          probes_resolved++;
        end
      end
    end
    results_checked++;
  endfunction

  function automatic void take_result(logic [R_W-1:0] word);
    int tag = int'(word[15:0]);
    last_result_cycle = core_cycle;
    results_taken++;
    if ($isunknown(word[15:0])) begin
      fail("result with an unknown tag value");
    end else if (status_index.exists(tag)) begin
      take_status(tag, word);
    end else if (outstanding.exists(tag)) begin
      if (want_result.exists(tag)) begin
        latency_of[tag] = int'(result_shown - outstanding[tag].accepted_cycle);
        accepted_of[tag] = outstanding[tag].accepted_cycle;
      end
      check_result(tag, word);
      if (want_result.exists(tag)) finished[tag] = word;
    end else begin
      fail($sformatf("result with tag %0h that no query or status is waiting for", tag));
    end
  endfunction

  // stimulus tasks
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic int new_query_tag();
    int tag;
    do begin
      tag = next_query_tag;
      next_query_tag = (next_query_tag + 1) & 16'h7FFF;
    end while (tag_busy.exists(tag));
    tag_busy[tag] = 1'b1;
    return tag;
  endfunction

  function automatic int query(point_t p);
    int tag = new_query_tag();
    q_fifo.push_back({16'(tag), p});
    return tag;
  endfunction

  task automatic query_wait(point_t p, output logic [R_W-1:0] word);
    int tag = query(p);
    want_result[tag] = 1'b1;
    while (!finished.exists(tag)) @(posedge clk_core);
    word = finished[tag];
    finished.delete(tag);
    want_result.delete(tag);
  endtask

  // A lone query and its latency, from the cycle of its transfer at q_* to the first cycle
  // in which r_valid shows its result, and the index of its transfer edge since the reset.
  task automatic query_timed(point_t p, output logic [R_W-1:0] word, output int latency, output int edge_index);
    int tag = query(p);
    want_result[tag] = 1'b1;
    while (!finished.exists(tag)) @(posedge clk_core);
    word = finished[tag];
    latency = latency_of[tag];
    edge_index = int'(accepted_of[tag]);
    finished.delete(tag);
    want_result.delete(tag);
    latency_of.delete(tag);
    accepted_of.delete(tag);
  endtask

  // updates for the tree model, taken in order by its own process
  logic [POINT_W+3:0] model_queue[$];
  bit model_on = 1'b0;

  function automatic void send_update(logic [3:0] opcode, logic [95:0] payload, int used_bits);
    logic [123:0] filler = {next_random(), next_random(), next_random(), next_random()};
    logic [123:0] word = filler;
    for (int b = 0; b < used_bits; b++) word[b] = payload[b];
    u_fifo.push_back({opcode, word});
    if (model_on) model_queue.push_back({opcode, payload[47:0]});
  endfunction

  function automatic void insert(point_t p);
    send_update(OP_INSERT, 96'(p), POINT_W);
    live_list.push_back(p);
  endfunction

  function automatic void delete_point(point_t p);
    send_update(OP_DELETE, 96'(p), POINT_W);
    pending_delete[p] = (pending_delete.exists(p) ? pending_delete[p] : 0) + 1;
  endfunction

  // A live point that is certain to be in the map once the deletes already sent are applied.
  function automatic bit pick_live(output point_t p);
    for (int tries = 0; tries < 64 && live_list.size() > 0; tries++) begin
      int i = random_range(0, live_list.size() - 1);
      point_t c = live_list[i];
      if (min_of(c) - (pending_delete.exists(c) ? pending_delete[c] : 0) >= 1) begin
        p = c;
        return 1'b1;
      end
      if (max_of(c) == 0 && ever_inserted.exists(c)) begin
        live_list[i] = live_list[live_list.size() - 1];
        void'(live_list.pop_back());
      end
    end
    return 1'b0;
  endfunction

  function automatic int send_status();
    int tag = 16'h8000 | next_status_tag;
    next_status_tag = (next_status_tag + 1) & 16'h7FFF;
    tag_busy[tag] = 1'b1;
    send_update(OP_STATUS, 96'(tag), TAG_W);
    return tag;
  endfunction

  // Send a status packet and wait until its result has confirmed every earlier update.
  task automatic sync(output logic [R_W-1:0] word);
    int tag = send_status();
    want_result[tag] = 1'b1;
    while (!finished.exists(tag)) @(posedge clk_core);
    word = finished[tag];
    finished.delete(tag);
    want_result.delete(tag);
  endtask

  task automatic sync_quiet();
    logic [R_W-1:0] word;
    sync(word);
  endtask

  task automatic wait_queries();
    while (q_fifo.size() > 0 || outstanding.size() > 0) @(posedge clk_core);
  endtask

  task automatic wait_updates_sent();
    while (u_fifo.size() > 0 || u_valid) @(posedge clk_fe);
  endtask

  // Query every uncertain point with nothing in flight, so that its count becomes known.
  task automatic settle();
    point_t probes[$];
    logic [R_W-1:0] word;
    sync_quiet();
    foreach (uncertain[p]) probes.push_back(p);
    foreach (probes[i]) begin
      query_wait(probes[i], word);
    end
    if (uncertain.size() > 0) begin
      note($sformatf("%0d points still uncertain after probes", uncertain.size()));
    end
  endtask

  function automatic int counter_of(logic [R_W-1:0] word, int k);
    return int'(word[16 + 32 * k +: 32]);
  endfunction

  // background query traffic
  bit traffic_on = 1'b0;
  int traffic_depth = 48;
  int traffic_kind = 0;
  int traffic_tile = 0;
  int region_x = 0;
  int region_y = 0;
  int region_half = 3000;

  function automatic point_t traffic_point();
    int corner_x;
    int corner_y;
    case (traffic_kind)
      1: begin
        // near a cell corner, so that the search visits every tile
        corner_x = (random_range(-3, 3)) << cell_size;
        corner_y = (random_range(-3, 3)) << cell_size;
        return random_point(corner_x - 48, corner_x + 48, corner_y - 48, corner_y + 48, -200, 200);
      end
      2: begin
        return random_point_in_tile(traffic_tile, region_x - region_half, region_x + region_half - 1,
                                    region_y - region_half, region_y + region_half - 1, -300, 300);
      end
      3: begin
        return make_point(256 * random_range(-9, 8) + random_range(-1, 1) * 128, 256 * random_range(-9, 8), 256 * random_range(-1, 3));
      end
      default: begin
        return random_point(region_x - region_half, region_x + region_half - 1, region_y - region_half,
                            region_y + region_half - 1, -300, 300);
      end
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      while (traffic_on && q_fifo.size() < traffic_depth && outstanding.size() + q_fifo.size() < 30000) begin
        void'(query(traffic_point()));
      end
    end
  end

  // resets
  function automatic void reset_core_model();
    foreach (outstanding[tag]) tag_busy.delete(tag);
    outstanding.delete();
    foreach (status_index[tag]) tag_busy.delete(tag);
    status_index.delete();
    finished.delete();
    update_log.delete();
    before_clear.delete();
    before_clear_end = -1;
    confirmed = 0;
    count_min.delete();
    count_max.delete();
    uncertain.delete();
    pending_delete.delete();
    live_list.delete();
    foreach (tile_min[t]) begin
      tile_min[t] = 0;
      tile_max[t] = 0;
    end
    inserted_min = 1'b0;
    inserted_max = 1'b0;
    cell_size = CELL_SIZE_DEFAULT;
    cell_size_known = 1'b1;
    foreach (last_counter[k]) last_counter[k] = '0;
  endfunction

  function automatic void reset_fe_model();
    // Queued updates are dropped, but one that already left the queue is applied.
    for (int i = confirmed; i < update_log.size(); i++) update_log[i].maybe_dropped = 1'b1;
  endfunction

  localparam longint RESET_MIN_PS = 16000;

  // A reset time that lies on no clock edge, so that no race decides the outcome.
  function automatic longint off_grid(longint t_ps);
    while (t_ps % core_half_ps == 0 || (t_ps - FE_OFFSET_PS) % FE_HALF_PS == 0) t_ps += 7;
    return t_ps;
  endfunction

  task automatic wait_until_ps(longint t_ps);
    longint now_ps = time_ps();
    if (t_ps > now_ps) #((t_ps - now_ps) * 1ps);
  endtask

  // Hold a reset for length_ps and check that its ports come back within a bound.
  int log_size_at_reset = 0;

  task automatic pulse_reset(bit core, bit fe, longint length_ps);
    longint start_ps = off_grid(time_ps() + 1);
    wait_until_ps(start_ps);
    log_size_at_reset = update_log.size();
    if (core) begin
      rst_core_n = 1'b0;
      in_reset_core = 1'b1;
      core_window = 1'b1;
      core_window_ps = start_ps;
      core_window_edges = 0;
      q_ready_seen = '0;
      r_valid_seen = '0;
    end
    if (fe) begin
      rst_fe_n = 1'b0;
      in_reset_fe = 1'b1;
    end
    fe_window = 1'b1;
    fe_window_ps = start_ps;
    fe_window_edges = 0;
    u_ready_seen = '0;
    if (fe && !core) reset_fe_model();
    wait_until_ps(off_grid(start_ps + length_ps));
    if (core_window || fe_window) fail("reset released before its ports fell");
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    core_port_down = 1'b0;
    fe_port_down = 1'b0;
    q_rise_pending = core;
    u_rise_pending = 1'b1;
    q_first_taken = 1'b0;
    u_first_taken = 1'b0;
    if (core) begin
      core_cycle = 0;
      last_result_cycle = 0;
    end
    fork
      begin
        int waited = 0;
        while (core && q_ready !== 1'b1 && waited < 64) begin
          @(posedge clk_core);
          waited++;
        end
        if (core && q_ready !== 1'b1) fail("q_ready not up 64 core cycles after the core reset");
        if (core) note($sformatf("q_ready up %0d core cycles after the reset", waited));
        in_reset_core = 1'b0;
      end
      begin
        int waited = 0;
        while (u_ready !== 1'b1 && waited < 48) begin
          @(posedge clk_fe);
          waited++;
        end
        if (u_ready !== 1'b1) fail("u_ready not up 48 front-end cycles after reset");
        note($sformatf("u_ready up %0d front-end cycles after the reset", waited));
        in_reset_fe = 1'b0;
      end
    join
  endtask

  // The monitors note the first transfer after a ready rises at an edge that may come after
  // pulse_reset has returned.
  task automatic wait_first_transfers();
    for (int i = 0; i < 8 && (q_rise_pending || u_rise_pending); i++) @(negedge clk_fe);
  endtask

  // figures and the workload window
  function automatic longint visits_of(logic [R_W-1:0] word);
    longint total = 0;
    for (int k = 8; k < 12; k++) total += longint'(word[16 + 32 * k +: 32]);
    return total;
  endfunction

  // shared steps of the runs
  function automatic void covers(string findings);
    $display("COVERS %s: review findings %s", test_name, findings);
  endfunction

  function automatic void set_thresholds(int balance, int deleted);
    send_update(OP_THRESHOLDS, 96'({4'(deleted), 4'(balance)}), 8);
  endfunction

  function automatic void set_cell_size(int size);
    send_update(OP_CELL_SIZE, 96'(size), 4);
  endfunction

  // A status follows each clear, so that queries soon stop counting it as in flight.
  function automatic void clear_map();
    send_update(OP_CLEAR, '0, 0);
    void'(send_status());
  endfunction

  // Keep the update queue from growing without bound while a run streams updates.
  task automatic throttle(int limit);
    while (u_fifo.size() > limit) @(posedge clk_fe);
  endtask

  task automatic fill(int count, int half, int z_half);
    for (int i = 0; i < count; i++) begin
      insert(random_point(region_x - half, region_x + half - 1, region_y - half, region_y + half - 1, -z_half, z_half));
      if (i % 64 == 63) void'(send_status());
      throttle(32);
    end
  endtask

  task automatic fill_tile(int tile, int count, int half);
    for (int i = 0; i < count; i++) begin
      insert(random_point_in_tile(tile, region_x - half, region_x + half - 1, region_y - half, region_y + half - 1, -300, 300));
      if (i % 64 == 63) void'(send_status());
      throttle(32);
    end
  endtask

  task automatic fill_box(int count, int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
    for (int i = 0; i < count; i++) begin
      insert(random_point(x_low, x_high, y_low, y_high, z_low, z_high));
      if (i % 64 == 63) void'(send_status());
      throttle(32);
    end
  endtask

  // Poll status words until jobs_done passes a value; returns the last word.
  task automatic wait_jobs(int above, int interval, int limit, output logic [R_W-1:0] word);
    int polls = 0;
    sync(word);
    while (counter_of(word, 6) <= above && polls < limit) begin
      wait_core(interval);
      sync(word);
      polls++;
    end
  endtask

  // Wait until jobs_done holds still over an interval, so that no job is left running.
  task automatic wait_jobs_idle(int interval, output logic [R_W-1:0] word);
    logic [R_W-1:0] later;
    sync(word);
    for (int polls = 0; polls < 20; polls++) begin
      wait_core(interval);
      sync(later);
      if (counter_of(later, 6) == counter_of(word, 6)) break;
      word = later;
    end
    word = later;
  endtask

  function automatic point_t absent_point();
    point_t p;
    do p = random_point(-20000, 20000, -20000, 20000, 5000, 9000);
    while (max_of(p) != 0 || pending_delete.exists(p));
    return p;
  endfunction

  function automatic void check_all_missing(logic [R_W-1:0] word, int present, string what);
    for (int i = present; i < NEIGHBORS; i++) begin
      if (word[16 + 80 * i + 48 +: 32] != 32'hFFFF_FFFF) fail($sformatf("%s: neighbor %0d should be missing", what, i));
    end
    for (int i = 0; i < present; i++) begin
      if (word[16 + 80 * i + 48 +: 32] == 32'hFFFF_FFFF) fail($sformatf("%s: neighbor %0d should be present", what, i));
    end
  endfunction

  // random mix of searches, inserts and deletes
  task automatic test_random();
    point_t p;
    covers("none alone; every result and status word is checked");
    region_half = 3000;
    traffic_on = 1'b1;
    traffic_depth = 16;
    r_ready_mode = 1;
    q_gap_percent = 10;
    u_gap_percent = 20;
    fill(400, 3000, 300);
    for (int step = 0; step < 1000; step++) begin
      int choice = random_range(0, 99);
      if (choice < 45) begin
        if (chance(10) && pick_live(p)) insert(p);
        else insert(random_point(-3000, 2999, -3000, 2999, -300, 300));
      end else if (choice < 80) begin
        if (pick_live(p)) delete_point(p);
      end else if (choice < 84) begin
        delete_point(absent_point());
      end else if (choice < 90) begin
        void'(send_status());
      end else if (choice < 92) begin
        set_thresholds(random_range(9, 14), random_range(5, 12));
      end else begin
        wait_core(random_range(1, 60));
      end
      throttle(48);
    end
    traffic_on = 1'b0;
  endtask

  // rebuild jobs under search traffic
  task automatic test_rebuild();
    logic [R_W-1:0] word;
    point_t p;
    int jobs;
    covers("1 (stale, repeated and nested rebuild requests, clear between swap and release)");
    region_half = 4096;
    traffic_on = 1'b1;
    traffic_depth = 32;

    // tile 2 is left unbalanced while a job runs in tile 1
    fill(300, 4096, 300);
    sync(word);
    set_thresholds(8, 8);
    insert(random_point_in_tile(1, -4096, 4095, -4096, 4095, -300, 300));
    for (int i = 0; i < 12; i++) begin
      insert(random_point_in_tile(2, 1024, 2047, 1024, 2047, -300, 300));
    end
    for (int i = 0; i < 12; i++) begin
      if (pick_live(p) && tile_of(p) == 2) delete_point(p);
      insert(random_point_in_tile(2, -4096, 4095, -4096, 4095, -300, 300));
    end
    set_thresholds(11, 8);
    wait_jobs(counter_of(word, 6) + 1, 200, 400, word);
    note($sformatf("jobs_done %0d after the unbalanced phase", counter_of(word, 6)));

    // nested deleted-heavy subtrees in tile 3
    set_thresholds(15, 4);
    fill_tile(3, 150, 4096);
    sync(word);
    foreach (live_list[i]) begin
      p = live_list[i];
      if (tile_of(p) == 3 && $signed(p[15:0]) > 0 && $signed(p[31:16]) > 0 && chance(70)
          && min_of(p) - (pending_delete.exists(p) ? pending_delete[p] : 0) >= 1) begin
        delete_point(p);
      end
      throttle(32);
    end
    foreach (live_list[i]) begin
      p = live_list[i];
      if (tile_of(p) == 3 && chance(40) && min_of(p) - (pending_delete.exists(p) ? pending_delete[p] : 0) >= 1) begin
        delete_point(p);
      end
      throttle(32);
    end
    set_thresholds(11, 8);
    wait_jobs(counter_of(word, 6), 200, 200, word);

    // clear right after a swap, while searches in the old copy hold the release back
    for (int trial = 0; trial < 2; trial++) begin
      clear_map();
      fill_tile(0, 100 + 60 * trial, 4096);
      fill(60, 4096, 300);
      wait_jobs_idle(1000, word);
      traffic_kind = 2;
      traffic_tile = 0;
      traffic_depth = 64;
      wait_core(200);
      jobs = counter_of(word, 6);
      set_thresholds(8, 8);
      insert(random_point_in_tile(0, -4096, 4095, -4096, 4095, -300, 300));
      wait_jobs(jobs, 8, 400, word);
      clear_map();
      set_thresholds(11, 8);
      fill(60, 4096, 300);
      traffic_kind = 0;
      sync(word);
      wait_core(500);
      note($sformatf("clear trial %0d after jobs_done %0d", trial, counter_of(word, 6)));
    end
    traffic_on = 1'b0;
    swap_under_searches(5);
    large_job();
  endtask

  // A job over more than 384 live points, so that records land in all four SRAMs of both
  // rebuild buffers (points in records 0 to 511, node slots from 512). Tile 1 gets 450
  // points in balanced order with no job, then with alpha_bal at 0 the delete of one leaf makes
  // its whole path unbalanced, and the job takes the highest node there that fits the
  // job limit: the root, where jobs may hold 512 points. Every point is then searched for.
  localparam int LARGE_JOB_POINTS = 450;

  task automatic large_job();
    logic [R_W-1:0] word;
    point_t points[$];
    point_t order[$];
    bit used[point_t];
    int jobs;
    wait_queries();
    clear_map();
    set_thresholds(15, 15);
    while (points.size() < LARGE_JOB_POINTS) begin
      point_t p = random_point_in_tile(1, -4096, 4095, -4096, 4095, -300, 300);
      if (used.exists(p)) continue;
      used[p] = 1'b1;
      points.push_back(p);
    end
    balanced_order(points, order);
    foreach (order[i]) begin
      insert(order[i]);
      throttle(32);
    end
    wait_jobs_idle(1000, word);
    jobs = counter_of(word, 6);

    set_thresholds(0, 15);
    delete_point(order[order.size() - 1]);
    set_thresholds(15, 15);
    wait_jobs(jobs, 200, 400, word);
    if (counter_of(word, 6) <= jobs) fail("no job after a delete with alpha_bal at 0 in a tile of 450 points");
    wait_jobs_idle(1000, word);
    note($sformatf("large job: %0d jobs in tile 1", counter_of(word, 6) - jobs));
    for (int i = 0; i + 1 < order.size(); i++) begin
      void'(query(order[i]));
      if (i % 32 == 31) wait_queries();
    end
    repeat (60) void'(query(random_point(-4096, 4095, -4096, 4095, -300, 300)));
    wait_queries();
    set_thresholds(11, 8);
  endtask

  // Jobs over a whole tile while searches run there in pairs: a short one in the first slot
  // and, in the second, one from high above the far corner. The highest points lie in the
  // near corner, which that search reaches last and a release frees first, so it is still
  // walking the old copy towards them after most swaps. Each result must still be exact.
  task automatic swap_under_searches(int rounds);
    logic [R_W-1:0] word;
    int jobs;
    bit pairs_on = 1'b1;
    wait_queries();
    clear_map();
    fill_box(110, 0, 1023, 0, 1023, -300, 0);
    fill_box(30, 0, 255, 0, 255, 100, 300);
    wait_jobs_idle(500, word);
    fork
      while (pairs_on) begin
        void'(query(random_point(0, 1023, 0, 1023, -300, 300)));
        void'(query(random_point(960, 1023, 960, 1023, 20000, 30000)));
        wait_queries();
      end
      begin
        // With alpha_bal at 0 every node of an update's path is unbalanced, so the delete of
        // any point asks for the whole tile. A deleted leaf is spliced out and flags nothing, so
        // alpha_del could not do it.
        for (int round = 0; round < rounds; round++) begin
          point_t p;
          jobs = counter_of(word, 6);
          set_thresholds(0, 8);
          if (pick_live(p)) delete_point(p);
          set_thresholds(11, 8);
          wait_jobs(jobs, 100, 100, word);
          note($sformatf("swap round %0d: jobs_done %0d to %0d", round, jobs, counter_of(word, 6)));
        end
        pairs_on = 1'b0;
      end
    join
  endtask

  // coarse grid with shared coordinates and duplicate points
  function automatic point_t grid_point();
    return make_point(256 * random_range(-8, 7), 256 * random_range(-8, 7), 256 * random_range(0, 2));
  endfunction

  task automatic test_grid();
    logic [R_W-1:0] word;
    point_t p;
    int jobs;
    covers("3 (equal coordinates on both sides of a split, deletes after rebuilds)");
    traffic_on = 1'b1;
    traffic_kind = 3;
    traffic_depth = 24;
    for (int i = 0; i < 420; i++) begin
      p = grid_point();
      if (max_of(p) + 2 < 4 || chance(50)) insert(p);
      throttle(32);
    end
    sync(word);
    jobs = counter_of(word, 6);
    set_thresholds(9, 6);
    for (int i = 0; i < 100; i++) begin
      p = grid_point();
      if (max_of(p) < 3) insert(p);
      throttle(32);
    end
    wait_jobs(jobs + 3, 200, 300, word);
    note($sformatf("jobs_done %0d before the deletes", counter_of(word, 6)));
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 120; i++) begin
        if (pick_live(p)) delete_point(p);
        if (chance(10)) delete_point(make_point(256 * random_range(-8, 7) + 128, 256 * random_range(-8, 7), 0));
        if (chance(20)) insert(grid_point());
        throttle(32);
      end
      sync(word);
      wait_jobs(counter_of(word, 6), 200, 100, word);
    end
    set_thresholds(11, 8);
    traffic_on = 1'b0;
  endtask

  // one tile filled to its cap, and inserts held behind a rebuild above 518 nodes
  task automatic test_capacity();
    logic [R_W-1:0] word;
    int jobs;
    int refused_before;
    covers("2 (one tile filled to 768 by skewed inserts), 8 (inserts queued during a rebuild above 518 nodes)");
    watchdog_cycles = 1600000;
    // Tile 0 takes 800 skewed inserts and tile 1 takes 600 in between, both by the 64-unit
    // cells of c = 6, so that a design that ignored the cell size would spread them.
    set_cell_size(6);
    sync(word);
    region_half = 2048;
    traffic_depth = 16;

    // Searches join once tile 0 is close to its cap. Before that, inserts alone fill it
    // faster, and the other runs check searches against inserts.
    for (int i = 0; i < 800; i++) begin
      traffic_on = i >= 700;
      if (chance(80)) insert(random_point_in_tile(0, 1024, 2047, -2048, 2047, -300, 300));
      else insert(random_point_in_tile(0, -2048, 1023, -2048, 2047, -300, 300));
      if (i % 4 != 3) insert(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300));
      if (i % 32 == 31) void'(send_status());
      throttle(32);
    end
    sync(word);
    if (counter_of(word, 0) < 32) fail($sformatf("refused_full is %0d after 800 inserts into one tile", counter_of(word, 0)));
    note($sformatf("tile 0 holds %0d to %0d points and tile 1 %0d, refused_full %0d, refused_depth %0d", tile_min[0],
                   tile_max[0], tile_min[1], counter_of(word, 0), counter_of(word, 1)));

    // a job in tile 1 above 518 nodes, with inserts queued behind it
    wait_jobs_idle(1000, word);
    jobs = counter_of(word, 6);
    refused_before = counter_of(word, 0) + counter_of(word, 1);
    strict_refusals = 1'b1;
    set_thresholds(8, 8);
    insert(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300));
    set_thresholds(11, 8);
    for (int i = 0; i < 60; i++) insert(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300));
    sync(word);
    if (counter_of(word, 6) <= jobs) note("no job swapped while the inserts were held");
    if (counter_of(word, 0) + counter_of(word, 1) != refused_before) fail("inserts held behind a rebuild were refused");
    note($sformatf("tile 1 holds %0d points after %0d jobs", tile_min[1], counter_of(word, 6) - jobs));
    strict_refusals = 1'b0;
    traffic_on = 1'b0;
    deleted_inner_nodes(1'b0);
    deleted_inner_nodes(1'b1);
  endtask

  // Shape of the tree that inserts in balanced_order build from count points: each node's
  // parent, children, depth and subtree size, indexed by insert order.
  function automatic void balanced_shape(int count, output int parent[$], output int left[$], output int right[$],
                                         output int depth[$], output int size[$]);
    int segment_count[$];
    int segment_parent[$];
    bit segment_right[$];
    parent.delete();
    left.delete();
    right.delete();
    depth.delete();
    size.delete();
    segment_count.push_back(count);
    segment_parent.push_back(-1);
    segment_right.push_back(1'b0);
    while (segment_count.size() > 0) begin
      int n = segment_count.pop_front();
      int up = segment_parent.pop_front();
      bit is_right = segment_right.pop_front();
      int node = parent.size();
      if (n == 0) continue;
      parent.push_back(up);
      left.push_back(-1);
      right.push_back(-1);
      depth.push_back(up < 0 ? 0 : depth[up] + 1);
      size.push_back(n);
      if (up >= 0 && is_right) right[up] = node;
      else if (up >= 0) left[up] = node;
      segment_count.push_back(n / 2);
      segment_parent.push_back(node);
      segment_right.push_back(1'b0);
      segment_count.push_back(n - n / 2 - 1);
      segment_parent.push_back(node);
      segment_right.push_back(1'b1);
    end
  endfunction

  // Deleted nodes for the capacity test: each has a child that stays live, and no subtree
  // ends up with more than half of its nodes deleted, so no node becomes deleted-heavy at the
  // default alpha_del of 8. The first pass takes one node at every depth that has inner nodes,
  // the second fills up from the deepest nodes.
  function automatic int choose_deleted(int count, int wanted, output bit deleted[$]);
    int parent[$];
    int left[$];
    int right[$];
    int depth[$];
    int size[$];
    int deleted_below[$];
    bit pinned[$];
    int total = 0;
    int deepest = 0;
    balanced_shape(count, parent, left, right, depth, size);
    deleted.delete();
    foreach (size[i]) begin
      deleted.push_back(1'b0);
      deleted_below.push_back(0);
      pinned.push_back(1'b0);
      if (depth[i] > deepest) deepest = depth[i];
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = (pass == 0) ? 0 : deepest; (pass == 0) ? d <= deepest : d >= 0; d += (pass == 0) ? 1 : -1) begin
        foreach (size[i]) begin
          int keep;
          bit fits = 1'b1;
          if (total >= wanted) break;
          if (depth[i] != d || deleted[i] || pinned[i]) continue;
          keep = (left[i] >= 0 && !deleted[left[i]]) ? left[i] : (right[i] >= 0 && !deleted[right[i]]) ? right[i] : -1;
          if (keep < 0) continue;
          for (int a = i; a >= 0; a = parent[a]) begin
            if (2 * (deleted_below[a] + 1) > size[a]) fits = 1'b0;
          end
          if (!fits) continue;
          deleted[i] = 1'b1;
          pinned[keep] = 1'b1;
          for (int a = i; a >= 0; a = parent[a]) deleted_below[a]++;
          total++;
          if (pass == 0) break;
        end
      end
    end
    return total;
  endfunction

  // Nodes with both children, drawn at random, for the reclaim phase. Each stays in the tree
  // as a flagged router, since a delete splices only a node with fewer children.
  function automatic int choose_routers(int count, int wanted, output bit deleted[$]);
    int parent[$];
    int left[$];
    int right[$];
    int depth[$];
    int size[$];
    int routers[$];
    balanced_shape(count, parent, left, right, depth, size);
    deleted.delete();
    foreach (size[i]) begin
      deleted.push_back(1'b0);
      if (left[i] >= 0 && right[i] >= 0) routers.push_back(i);
    end
    routers.shuffle();
    foreach (routers[k]) begin
      if (k >= wanted) break;
      deleted[routers[k]] = 1'b1;
    end
    return routers.size() < wanted ? routers.size() : wanted;
  endfunction

  // Every tile gets a balanced tree of 767 points, then deletes of 300 inner nodes that leave
  // each subtree at most half deleted, so no job may take them. The tile now holds 467 live
  // points in 767 nodes, and the 301 inserts that bring it to 768 live points need 1,068
  // nodes: it can reach 768 only by taking deleted nodes out of the tree. Each of those
  // inserts must be accepted, and one more must be refused as full.
  //
  // alpha_bal stays at 15 throughout, so that no imbalance job removes deleted nodes by chance.
  // Some of the deleted nodes have one child and are spliced out, which frees room without a
  // job. The reclaim phase therefore builds 768 points, whose tree has 256 nodes with two
  // children, and deletes all 256 with alpha_del at 15 as well. They stay as flagged routers,
  // 255 nodes can be taken, and the 256 inserts back to 768 live points can only be placed
  // through reclaim jobs, which start once fewer than 64 nodes are free. Churn at the limit
  // follows, so that the counts that those jobs left are used again.
  // jobs_done and the refusal counters against the tree model, once the jobs that it expects
  // have swapped; settle gives a job that the model drops the time to show up.
  int model_job_offset = 0;

  task automatic model_check(string what, int settle);
    logic [R_W-1:0] word;
    sync(word);
    if (counter_of(word, 6) - model_job_offset < model_jobs) begin
      wait_jobs(model_job_offset + model_jobs - 1, 100, 400, word);
    end else if (settle > 0) begin
      wait_core(settle);
      sync(word);
    end
    if (counter_of(word, 6) - model_job_offset != model_jobs) begin
      fail($sformatf("job sequence, %s: jobs_done %0d, the tree model has %0d", what, counter_of(word, 6) - model_job_offset,
                     model_jobs));
      model_job_offset = counter_of(word, 6) - model_jobs;
    end
  endtask

  // While tile 3's longest job holds the rebuild, tile 0 takes a leaf delete that asks for
  // nothing and then one that asks for a job, which must wait for the grant and run after it.
  // The delete before them asks from a node two or more levels above its leaf's parent, so an
  // update walk that kept its finding into the next delete would raise a request for nothing
  // there and leave no room for the one that counts.
  task automatic busy_rebuild_deletes(ref point_t removed[$]);
    int leaves[$];
    int path[$];
    int job;
    bit high;
    int longest = 0;
    int quiet_path[$];
    point_t asking;
    point_t long_leaf;
    point_t quiet;
    point_t wanted;
    bit found = 1'b0;

    // a delete whose request comes from above the parent
    model_leaves(0, leaves);
    foreach (leaves[i]) begin
      if (leaf_outcome(0, leaves[i], job, high, path) && job >= 0 && high) begin
        asking = node_point[leaves[i]];
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail("job sequence: no leaf of tile 0 whose delete asks from above its parent");
      return;
    end
    delete_point(asking);
    removed.push_back(asking);
    model_check("leaf delete that asks from above its parent", 0);

    // tile 3's longest job at a low deleted share, under way before the thresholds go back
    set_thresholds(15, 3);
    while (model_queue.size() > 0) @(posedge clk_core);
    model_leaves(3, leaves);
    foreach (leaves[i]) begin
      if (leaf_outcome(3, leaves[i], job, high, path) && job >= 0
          && node_size[job] - node_deleted[job] > longest) begin
        longest = node_size[job] - node_deleted[job];
        long_leaf = node_point[leaves[i]];
      end
    end
    if (longest > 0) begin
      delete_point(long_leaf);
      sync_quiet();
    end
    set_thresholds(13, 5);
    while (model_queue.size() > 0) @(posedge clk_core);

    // the quiet delete and the asking one in tile 0
    found = 1'b0;
    model_leaves(0, leaves);
    foreach (leaves[i]) begin
      if (leaf_outcome(0, leaves[i], job, high, quiet_path) && job == -1) begin
        quiet = node_point[leaves[i]];
        found = 1'b1;
        break;
      end
    end
    if (longest == 0 || !found) begin
      fail($sformatf("job sequence: no job in tile 3 (%0d points) or no quiet leaf delete in tile 0", longest));
      return;
    end
    found = 1'b0;
    foreach (leaves[i]) begin
      bit apart = 1'b1;
      if (!leaf_outcome(0, leaves[i], job, high, path) || job < 0) continue;
      foreach (quiet_path[k]) if (quiet_path[k] == job || quiet_path[k] == leaves[i]) apart = 1'b0;
      if (apart) begin
        wanted = node_point[leaves[i]];
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail("job sequence: no leaf of tile 0 whose job lies off the quiet delete's path");
      return;
    end
    delete_point(quiet);
    delete_point(wanted);
    removed.push_back(quiet);
    removed.push_back(wanted);
    model_check($sformatf("quiet and asking deletes in tile 0 behind a job of %0d points in tile 3", longest), 0);
    insert(long_leaf);
    model_check("tile 3 leaf inserted again", 0);
  endtask

  // Tile 0 at 768 live points with flagged routers left from the reclaim fill. Deletes of
  // routers and refills make reclaim jobs, a deleted-share request over a router too large
  // for the free nodes must be dropped, and leaf deletes, each spliced out, are tested with
  // the sizes after the splice. Other tiles take no update until the last steps: a leaf delete
  // in tile 1, whose request comes from the sizes after the splice alone, and a router delete in
  // tile 2, whose router is the one node of its path out of balance. So jobs_done counts one tile
  // at a time, but for the tile 3 job that keeps the rebuild busy behind tile 0's deletes.
  task automatic job_sequence(output point_t removed[$], output point_t added[$]);
    point_t picks[$];
    point_t leaf;
    point_t shaped[$];
    int need;
    int balance;
    removed.delete();
    added.delete();
    model_stepped = 1'b1;

    // routers flagged, then refilled through reclaim jobs
    model_pick(0, 1'b1, 4, 10, 3, 48, picks);
    foreach (picks[i]) begin
      delete_point(picks[i]);
      removed.push_back(picks[i]);
    end
    sync_quiet();
    need = LIVE_LIMIT - tile_live[0];
    for (int i = 0; i < need; i++) begin
      point_t p = random_point_in_tile(0, -2048, 2047, -2048, 2047, -300, 300);
      insert(p);
      added.push_back(p);
      throttle(32);
    end
    model_check("router deletes and refill", 0);
    note($sformatf("job sequence: %0d jobs, %0d of them reclaim jobs, tile 0 holds %0d free nodes and %0d flagged", model_jobs,
                   model_reclaim_jobs, NODES - tile_linked[0], tile_flagged[0]));

    // a request with no node that fits, right after the reclaim jobs
    model_alpha_del = 3;
    if (model_dropped_leaf(0, leaf)) begin
      int dropped = model_dropped;
      set_thresholds(15, 3);
      delete_point(leaf);
      removed.push_back(leaf);
      model_check("leaf delete with a request that no node can take", 6000);
      if (model_dropped == dropped) fail("job sequence: the leaf delete made no request that the model drops");
    end else begin
      fail("job sequence: no leaf of tile 0 gives a request that no node can take");
    end
    set_thresholds(15, 0);
    model_pick(0, 1'b1, 2, 5, 1, 2, picks);
    if (picks.size() < 2) fail($sformatf("job sequence: %0d live routers at levels 2 to 5 of tile 0", picks.size()));
    foreach (picks[i]) begin
      delete_point(picks[i]);
      removed.push_back(picks[i]);
      model_check($sformatf("router delete %0d with alpha_del at 0", i), 0);
    end

    // leaf deletes, one at a time
    set_thresholds(13, 5);
    model_pick(0, 1'b0, 6, 12, 5, 16, picks);
    foreach (picks[i]) begin
      delete_point(picks[i]);
      removed.push_back(picks[i]);
      model_check($sformatf("leaf delete %0d", i), 0);
    end
    busy_rebuild_deletes(removed);
    set_thresholds(15, 15);
    sync_quiet();
    need = LIVE_LIMIT - tile_live[0];
    for (int i = 0; i < need; i++) begin
      point_t p = random_point_in_tile(0, -2048, 2047, -2048, 2047, -300, 300);
      insert(p);
      added.push_back(p);
      throttle(32);
    end
    model_check("refill", 0);

    // tile 1: a leaf delete that one node above the parent answers only with the sizes after the
    // splice, from a tree cut down to such a case where it holds none
    for (int round = 0; round < 4 && !model_balance_leaf(1, balance, leaf); round++) shape_balance_leaf(1, shaped);
    if (model_balance_leaf(1, balance, leaf)) begin
      set_thresholds(balance, 15);
      delete_point(leaf);
      model_check($sformatf("tile 1 leaf delete at alpha_bal %0d", balance), 0);
      set_thresholds(15, 15);
      insert(leaf);
      model_check("tile 1 leaf inserted again", 0);
    end else begin
      fail($sformatf("job sequence: no leaf of tile 1 whose delete unbalances a node with the sizes after the splice alone, %0d leaves cut",
                     shaped.size()));
    end
    if (shaped.size() > 0) begin
      while (shaped.size() > 0) insert(shaped.pop_back());
      model_check("tile 1 points of the case inserted again", 0);
    end

    // tile 2: a flagging delete of a router that is the one node of its path out of balance,
    // so the job's walk must read the router's child to take it
    if (model_balance_router(2, balance, leaf)) begin
      set_thresholds(balance, 15);
      delete_point(leaf);
      model_check($sformatf("tile 2 router delete at alpha_bal %0d", balance), 0);
      set_thresholds(15, 15);
      insert(leaf);
      model_check("tile 2 router point inserted again", 0);
    end else begin
      fail("job sequence: no router of tile 2 that is the one node of its path out of balance");
    end
    note($sformatf("job sequence: %0d jobs, %0d of them reclaim jobs, %0d dropped", model_jobs, model_reclaim_jobs, model_dropped));
    model_stepped = 1'b0;
  endtask

  localparam int INNER_BUILT = 767;
  localparam int INNER_DELETED = 300;
  localparam int RECLAIM_BUILT = 768;
  localparam int RECLAIM_DELETED = 256;

  task automatic deleted_inner_nodes(bit reclaim);
    logic [R_W-1:0] word;
    point_t order[TILES][$];
    bit deleted[$];
    bit used[point_t];
    int chosen;
    int jobs;
    int refused_before[2];
    int inserts_before;
    int built = reclaim ? RECLAIM_BUILT : INNER_BUILT;
    int model_jobs_before;
    point_t removed[$];
    point_t added[$];
    point_t kept[$];
    bit gone[point_t];
    int wanted = reclaim ? RECLAIM_DELETED : INNER_DELETED;
    point_t held[TILES][$];
    if (reclaim) covers("14 (300 flagged routers a tile and 256 free nodes, filled to 768 live points by reclaim jobs)");
    else covers("14 (more than 256 deleted nodes a tile below the deleted-share threshold, then inserts up to 768 live points)");
    wait_queries();
    model_on = reclaim;
    model_stepped = 1'b0;
    clear_map();
    set_thresholds(15, reclaim ? 15 : 8);
    if (reclaim) chosen = choose_routers(built, wanted, deleted);
    else chosen = choose_deleted(built, wanted, deleted);
    if (chosen != wanted) fail($sformatf("only %0d nodes can be deleted under the threshold", chosen));

    // balanced trees, the four tiles in turn
    for (int t = 0; t < TILES; t++) begin
      point_t points[$];
      while (points.size() < built) begin
        point_t p = random_point_in_tile(t, -2048, 2047, -2048, 2047, -300, 300);
        if (used.exists(p)) continue;
        used[p] = 1'b1;
        points.push_back(p);
      end
      balanced_order(points, order[t]);
    end
    for (int i = 0; i < built; i++) begin
      for (int t = 0; t < TILES; t++) insert(order[t][i]);
      if (i % 16 == 15) void'(send_status());
      throttle(32);
    end
    sync(word);
    jobs = counter_of(word, 6);
    model_jobs_before = model_jobs;

    // inner nodes deleted at every depth
    foreach (deleted[i]) begin
      if (!deleted[i]) continue;
      for (int t = 0; t < TILES; t++) delete_point(order[t][i]);
      throttle(32);
    end
    sync(word);
    if (counter_of(word, 6) != jobs) fail($sformatf("%0d jobs ran while the deleted nodes were set up", counter_of(word, 6) - jobs));
    if (counter_of(word, 5) != last_counter[5]) fail("a delete of the set-up missed");
    note($sformatf("tiles hold %0d %0d %0d %0d live points in %0d nodes each", tile_min[0], tile_min[1], tile_min[2],
                   tile_min[3], built));

    // inserts up to 768 live points in every tile
    refused_before[0] = refused_total[0];
    refused_before[1] = refused_total[1];
    inserts_before = inserts_confirmed;
    first_refusal_from = -1;
    for (int i = 0; i < LIVE_LIMIT - (built - wanted); i++) begin
      for (int t = 0; t < TILES; t++) begin
        point_t p;
        int depth_path[$];
        // With the tree model on, its tree is brought up to date and a point whose leaf would
        // land at DEEP_LEVEL or deeper is drawn again: a deep insert's request outside a stepped
        // phase has no job that the model can place in time, so the fill keeps to reclaim jobs.
        if (model_on) while (model_queue.size() > 0) @(posedge clk_core);
        do begin
          p = random_point_in_tile(t, -2048, 2047, -2048, 2047, -300, 300);
          if (model_on) insert_path(t, p, depth_path);
        end while (used.exists(p) || (model_on && depth_path.size() + 1 >= DEEP_LEVEL));
        used[p] = 1'b1;
        insert(p);
        held[t].push_back(p);
      end
      if (i % 16 == 15) void'(send_status());
      throttle(32);
    end
    sync(word);
    $display("deleted inner nodes%s: %0d inserts refused as full and %0d by depth below %0d live points, %0d jobs",
             reclaim ? " (reclaim)" : "", refused_total[0] - refused_before[0], refused_total[1] - refused_before[1],
             LIVE_LIMIT, counter_of(word, 6) - jobs);
    if (reclaim) begin
      note($sformatf("tree model: %0d jobs, %0d of them reclaim jobs, %0d dropped; tile 0 holds %0d live points in %0d nodes, %0d flagged",
                     model_jobs - model_jobs_before, model_reclaim_jobs, model_dropped, tile_live[0], tile_linked[0], tile_flagged[0]));
      if (counter_of(word, 6) - jobs != model_jobs - model_jobs_before) begin
        fail($sformatf("%0d jobs swapped in during the fill, the tree model has %0d", counter_of(word, 6) - jobs,
                       model_jobs - model_jobs_before));
      end
      model_job_offset = counter_of(word, 6) - model_jobs;
    end
    if (reclaim && counter_of(word, 6) - jobs < TILES) fail($sformatf("%0d jobs swapped in during the fill, fewer than one a tile",
                                                                        counter_of(word, 6) - jobs));
    if (first_refusal_from >= 0) begin
      fail($sformatf("first refusal among inserts %0d to %0d of the fill, with %0d to %0d live points (tiles %0d-%0d, %0d-%0d, %0d-%0d, %0d-%0d)",
                     first_refusal_from - inserts_before + 1, first_refusal_to - inserts_before,
                     first_refusal_live_low.sum(), first_refusal_live_high.sum(),
                     first_refusal_live_low[0], first_refusal_live_high[0], first_refusal_live_low[1], first_refusal_live_high[1],
                     first_refusal_live_low[2], first_refusal_live_high[2], first_refusal_live_low[3], first_refusal_live_high[3]));
    end

    // one more in each tile, refused as full
    foreach (tile_min[t]) begin
      if (tile_min[t] != LIVE_LIMIT) fail($sformatf("tile %0d holds %0d live points, expected %0d", t, tile_min[t], LIVE_LIMIT));
    end
    for (int t = 0; t < TILES; t++) insert(random_point_in_tile(t, -2048, 2047, -2048, 2047, -300, 300));
    sync(word);
    if (refused_total[0] - refused_before[0] != TILES || refused_total[1] != refused_before[1]) begin
      fail($sformatf("inserts past %0d live points: %0d refused as full and %0d by depth, expected %0d and 0", LIVE_LIMIT,
                     refused_total[0] - refused_before[0], refused_total[1] - refused_before[1], TILES));
    end
    repeat (40) void'(query(random_point(-2048, 2047, -2048, 2047, -300, 300)));
    wait_queries();

    if (reclaim) job_sequence(removed, added);
    model_on = 1'b0;

    // Churn at the limit: each tile drops 96 points and takes 96 new ones, three times, with
    // reclaim jobs making room again, and no insert may be refused.
    if (reclaim) begin
      foreach (deleted[i]) begin
        if (deleted[i]) continue;
        for (int t = 0; t < TILES; t++) held[t].push_back(order[t][i]);
      end
      foreach (removed[i]) gone[removed[i]] = 1'b1;
      while (held[0].size() > 0) begin
        point_t p = held[0].pop_front();
        if (!gone.exists(p)) kept.push_back(p);
      end
      held[0] = kept;
      // A point that the job sequence inserted and then deleted again is not held.
      foreach (added[i]) begin
        used[added[i]] = 1'b1;
        if (!gone.exists(added[i])) held[0].push_back(added[i]);
      end
      refused_before[0] = refused_total[0];
      refused_before[1] = refused_total[1];
      for (int round = 0; round < 3; round++) begin
        for (int t = 0; t < TILES; t++) begin
          held[t].shuffle();
          repeat (96) delete_point(held[t].pop_front());
        end
        for (int i = 0; i < 96; i++) begin
          for (int t = 0; t < TILES; t++) begin
            point_t p;
            do p = random_point_in_tile(t, -2048, 2047, -2048, 2047, -300, 300);
            while (used.exists(p));
            used[p] = 1'b1;
            insert(p);
            held[t].push_back(p);
          end
          if (i % 16 == 15) void'(send_status());
          throttle(32);
        end
        repeat (16) void'(query(random_point(-2048, 2047, -2048, 2047, -300, 300)));
      end
      sync(word);
      wait_queries();
      if (refused_total[0] != refused_before[0] || refused_total[1] != refused_before[1]) begin
        fail($sformatf("churn at 768 live points: %0d inserts refused as full and %0d by depth",
                       refused_total[0] - refused_before[0], refused_total[1] - refused_before[1]));
      end
      foreach (tile_min[t]) begin
        if (tile_min[t] != LIVE_LIMIT) fail($sformatf("tile %0d holds %0d live points after the churn", t, tile_min[t]));
      end
      note($sformatf("churn: %0d jobs in all since the set-up", counter_of(word, 6) - jobs));
    end
    set_thresholds(11, 8);
  endtask

  // back-pressure on every port with searches that cross cell corners
  task automatic test_stress();
    point_t p;
    covers("4 (no deadlock and no lost result with r_ready low for long stretches and every query near a cell corner)");
    region_half = 3072;
    fill(600, 3072, 200);
    sync_quiet();
    traffic_on = 1'b1;
    traffic_kind = 1;
    traffic_depth = 200;
    r_ready_mode = 2;
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 200; i++) begin
        if (chance(60)) insert(random_point(-3072, 3071, -3072, 3071, -200, 200));
        else if (pick_live(p)) delete_point(p);
      end
      void'(send_status());
      wait_core(6000);
    end
    r_ready_mode = 1;
    wait_core(4000);
    traffic_on = 1'b0;
    r_ready_mode = 0;
  endtask

  // A window that drifts with the vehicle. It sweeps +x and takes new points in its two
  // leading cells. Each tile drops its oldest point for each one it takes, so the deletes
  // follow the trailing edge. The updates go to the four tiles in turn, so that the decoder
  // keeps all of them busy, and a query into the window goes with each round of them.
  //
  // The sign-off run holds 150 live points a tile over three turnovers of the map (2,400
  // inserts). +drift_live=600 +drift_inserts=15200 gives the long run: about 600 live points a
  // tile over five turnovers after the fill, which takes about 12 million core cycles behind
  // the rebuild jobs and runs as a bench run of its own.
  //
  // Once a status word has shown a refusal the run is failed, so it stops 64 rounds later to
  // save time.
  task automatic test_drift();
    logic [R_W-1:0] word;
    point_t held[TILES][$];
    int drift_live = 150;
    int drift_inserts = 2400;
    int step_x = 4;
    int front = -29000;
    int y_low = 6000;
    int total;
    int after_refusal = 0;
    void'($value$plusargs("drift_live=%d", drift_live));
    void'($value$plusargs("drift_inserts=%d", drift_inserts));
    covers("5 (a drifting window spreads over all tiles), 11 (a window drifting in +x over three or more turnovers, every refusal an error)");
    note($sformatf("%0d live points a tile, %0d inserts", drift_live, drift_inserts));
    // about 1,000 core cycles an insert at 600 live points a tile, with room to spare
    watchdog_cycles = longint'(drift_inserts) * 1500 + 600000;
    region_y = y_low + 2048;
    region_half = 2048;
    sync(word);

    for (int step = 0; step < drift_inserts / TILES && after_refusal < 64; step++) begin
      front += TILES * step_x;
      region_x = front - drift_live * step_x / 2;
      for (int t = 0; t < TILES; t++) begin
        point_t p = random_point_in_tile(t, front - 2048, front - 1, y_low, y_low + 4095, -300, 300);
        insert(p);
        held[t].push_back(p);
      end
      for (int t = 0; t < TILES; t++) begin
        if (held[t].size() > drift_live) delete_point(held[t].pop_front());
      end
      if (outstanding.size() + q_fifo.size() < 2) void'(query(traffic_point()));
      if (step % 16 == 15) void'(send_status());
      if (first_refusal_from >= 0) after_refusal++;
      throttle(32);
    end
    sync(word);
    wait_queries();

    total = tile_min[0] + tile_min[1] + tile_min[2] + tile_min[3];
    note($sformatf("%0d inserts, tiles hold %0d %0d %0d %0d points, %0d jobs", inserts_confirmed, tile_min[0], tile_min[1],
                   tile_min[2], tile_min[3], counter_of(word, 6)));
    foreach (tile_min[t]) begin
      if (tile_min[t] * 8 < total) fail($sformatf("tile %0d holds %0d of %0d points", t, tile_min[t], total));
    end
    $display("drift: %0d inserts refused as full and %0d by depth", refused_total[0], refused_total[1]);
    if (first_refusal_from >= 0) begin
      fail($sformatf("first refusal among inserts %0d to %0d, with %0d to %0d live points (tiles %0d-%0d, %0d-%0d, %0d-%0d, %0d-%0d)",
                     first_refusal_from + 1, first_refusal_to,
                     first_refusal_live_low.sum(), first_refusal_live_high.sum(),
                     first_refusal_live_low[0], first_refusal_live_high[0], first_refusal_live_low[1], first_refusal_live_high[1],
                     first_refusal_live_low[2], first_refusal_live_high[2], first_refusal_live_low[3], first_refusal_live_high[3]));
    end
  endtask

  // Queries in runs for one home tile at a time, longer than one ring.
  task automatic azimuth_runs(int runs, int length, output longint visits, output longint cycles);
    logic [R_W-1:0] first;
    logic [R_W-1:0] last;
    sync(first);
    for (int run = 0; run < runs; run++) begin
      repeat (length) begin
        void'(query(random_point_in_tile(run % TILES, region_x - region_half, region_x + region_half - 1,
                                         region_y - region_half, region_y + region_half - 1, -300, 300)));
      end
      while (q_fifo.size() > length / 2) @(posedge clk_core);
    end
    sync(last);
    visits = visits_of(last) - visits_of(first);
    cycles = longint'(counter_of(last, 7)) - longint'(counter_of(first, 7));
  endtask

  task automatic test_azimuth();
    longint visits;
    longint cycles;
    covers("9 (azimuth-ordered query runs for one tile at a time)");
    region_half = 3072;
    fill(1000, 3072, 300);
    sync_quiet();
    azimuth_runs(16, 48, visits, cycles);
    wait_queries();
    $display("azimuth runs: %0d visits in %0d cycles, %0d per 1000 cycles", visits, cycles,
             cycles > 0 ? 1000 * visits / cycles : 0);
  endtask

  // limits
  task automatic test_limits();
    logic [R_W-1:0] word;
    logic [R_W-1:0] status_word;
    point_t p;
    int depth_before;
    int miss_before;
    covers("7 (far query across the map), 3 (identical points on one path, deleted copy by copy)");

    // no node visits while nothing searches or updates
    sync(status_word);
    wait_core(400);
    sync(word);
    for (int k = 8; k < 12; k++) begin
      if (counter_of(word, k) != counter_of(status_word, k)) begin
        fail($sformatf("tile %0d counted %0d visits on an idle empty map", k - 8,
                       counter_of(word, k) - counter_of(status_word, k)));
      end
    end

    empty_tiles();
    deep_stream();
    lone_latency();
    clear_map();
    sync_quiet();

    // empty map, then fewer than five
    query_wait(make_point(10, 20, 30), word);
    check_all_missing(word, 0, "empty map");
    insert(make_point(100, 0, 0));
    insert(make_point(0, 200, 0));
    insert(make_point(0, 0, -300));
    sync_quiet();
    query_wait(make_point(0, 0, 0), word);
    check_all_missing(word, 3, "three points");

    // equal distances, and ties for the fifth place
    insert(make_point(540, 500, 0));
    insert(make_point(460, 500, 0));
    insert(make_point(500, 540, 0));
    insert(make_point(500, 460, 0));
    insert(make_point(500, 500, 40));
    insert(make_point(500, 500, -40));
    sync_quiet();
    query_wait(make_point(500, 500, 0), word);
    for (int i = 0; i < NEIGHBORS; i++) begin
      if (word[16 + 80 * i + 48 +: 32] != 32'd1600) fail("equal distances: each of the five should be at 1600");
    end

    // points on the region split at c = 10
    for (int dx = -2; dx <= 1; dx++) begin
      for (int dy = -2; dy <= 1; dy++) begin
        insert(make_point(1024 + dx, -1024 + dy, 7));
        insert(make_point(dx, dy, 9));
      end
    end
    sync_quiet();
    for (int dx = -3; dx <= 2; dx++) begin
      query_wait(make_point(1024 + dx, -1024 - dx, 8), word);
      query_wait(make_point(dx, -dx, 8), word);
    end

    // the far query: the only points lie in another tile's region 4.6e9 away
    clear_map();
    for (int i = 0; i < 10; i++) insert(make_point(30000 + i % 3, 30000 + i / 3, 0));
    sync_quiet();
    query_wait(make_point(-32000, -32000, 0), word);
    check_all_missing(word, 5, "far query");
    for (int i = 0; i < NEIGHBORS; i++) begin
      if (word[16 + 80 * i + 48 +: 32] != 32'hFFFF_FFFE) fail("far query: distances should saturate at 0xFFFFFFFE");
    end

    // extreme coordinates
    insert(make_point(-32768, -32768, -32768));
    insert(make_point(32767, 32767, 32767));
    sync_quiet();
    query_wait(make_point(-32768, -32768, -32768), word);
    query_wait(make_point(32767, -32768, 0), word);

    // maximum depth: identical points form one chain, so copies 19 and 20 are refused
    clear_map();
    sync(status_word);
    depth_before = counter_of(status_word, 1);
    p = make_point(100, 100, 100);
    repeat (MAX_DEPTH + 2) insert(p);
    sync(status_word);
    if (counter_of(status_word, 1) - depth_before != 2) begin
      fail($sformatf("maximum depth: %0d of %0d identical inserts refused by depth, expected 2",
                     counter_of(status_word, 1) - depth_before, MAX_DEPTH + 2));
    end
    add_count(p, MAX_DEPTH - min_of(p), MAX_DEPTH - max_of(p));
    query_wait(p, word);
    query_wait(make_point(101, 100, 100), word);
    miss_before = counter_of(status_word, 5);
    repeat (MAX_DEPTH + 1) delete_point(p);
    sync(status_word);
    if (counter_of(status_word, 5) - miss_before != 1) fail("maximum depth: deleting the chain should miss exactly once");
    query_wait(p, word);
    check_all_missing(word, 0, "after the chain was deleted");

    unbalanced_root();
    deep_flatten();
    split_axis_visits();
    home_only_visits();
    released_nodes_reused();
  endtask

  // Distinct points along a line through all four tiles, sent as fast as u_ready takes them,
  // with a query near every third. Each tile takes its points in sorted order, so its paths grow
  // past MAX_DEPTH before the one rebuild partition can serve every request, and each insert
  // that goes too deep must wait for a job rather than be refused. x passes 32767 at the last
  // four points and wraps, which keeps them distinct.
  localparam int DEEP_STREAM_POINTS = 600;

  task automatic deep_stream();
    logic [R_W-1:0] earlier;
    logic [R_W-1:0] later;
    clear_map();
    sync(earlier);
    for (int i = 0; i < DEEP_STREAM_POINTS; i++) begin
      int x = -25000 + 97 * i;
      int y = -25000 + 89 * i;
      int z = -25000 + 83 * i;
      insert(make_point(x, y, z));
      if (i % 3 == 2) void'(query(make_point(x + 5, y - 3, z + 2)));
    end
    sync(later);
    wait_queries();
    note($sformatf("deep stream: %0d jobs, %0d inserts refused by depth and %0d as full", counter_of(later, 6) - counter_of(earlier, 6),
                   counter_of(later, 1) - counter_of(earlier, 1), counter_of(later, 0) - counter_of(earlier, 0)));
    if (counter_of(later, 1) != counter_of(earlier, 1) || counter_of(later, 0) != counter_of(earlier, 0)) begin
      fail($sformatf("deep stream: %0d of %0d inserts refused by depth and %0d as full", counter_of(later, 1) - counter_of(earlier, 1),
                     DEEP_STREAM_POINTS, counter_of(later, 0) - counter_of(earlier, 0)));
    end
  endtask

  // In each tile, a root with six points on its right takes one on its left. Its larger child
  // then holds 6 of 8 points, more than the default 11/16, so that insert must lead to a job.
  task automatic unbalanced_root();
    logic [R_W-1:0] word;
    int jobs;
    for (int tile = 0; tile < TILES; tile++) begin
      int x = 500 + ((tile & 1) << cell_size);
      int y = 500 + ((tile >> 1) << cell_size);
      clear_map();
      set_thresholds(15, 8);
      for (int i = 0; i < 7; i++) insert(make_point(x + 10 * i, y + 10 * i, 10 * i));
      sync(word);
      jobs = counter_of(word, 6);
      set_thresholds(11, 8);
      insert(make_point(x - 100, y - 100, -100));
      wait_jobs(jobs, 100, 40, word);
      if (counter_of(word, 6) <= jobs) begin
        fail($sformatf("tile %0d: no job after its root was left holding 6 of 8 points in one child", tile));
      end
    end
  endtask

  // A left spine of twelve points, each with one point to its right, rebuilt as one job. The
  // walk that flattens it holds all twelve right points at once, and each must come back.
  task automatic deep_flatten();
    logic [R_W-1:0] word;
    int jobs;
    clear_map();
    set_thresholds(15, 8);
    for (int i = 0; i < 12; i++) begin
      insert(make_point(900 - 30 * i, 900 - 30 * i, 900 - 30 * i));
      insert(make_point(901 - 30 * i, 901 - 30 * i, 901 - 30 * i));
    end
    sync(word);
    jobs = counter_of(word, 6);
    set_thresholds(8, 8);
    insert(make_point(500, 500, 500));
    set_thresholds(11, 8);
    wait_jobs(jobs, 100, 100, word);
    if (counter_of(word, 6) <= jobs) fail("no job after the spine was unbalanced");
    for (int i = 0; i < 12; i++) begin
      query_wait(make_point(901 - 30 * i, 901 - 30 * i, 901 - 30 * i), word);
    end
  endtask

  // rebuilt tree model
  point_t tree_point[$];
  point_t tree_low[$];
  point_t tree_high[$];
  int tree_axis[$];
  int tree_left[$];
  int tree_right[$];

  function automatic bit order_before(point_t a, point_t b, int axis);
    for (int i = 0; i < 3; i++) begin
      int k = (axis + i) % 3;
      int ka = $signed(a[16 * k +: 16]);
      int kb = $signed(b[16 * k +: 16]);
      if (ka != kb) return ka < kb;
    end
    return 1'b0;
  endfunction

  point_t work[$];

  function automatic void sort_work(int low, int count, int axis);
    for (int i = low + 1; i < low + count; i++) begin
      point_t p = work[i];
      int j = i;
      while (j > low && order_before(p, work[j - 1], axis)) begin
        work[j] = work[j - 1];
        j--;
      end
      work[j] = p;
    end
  endfunction

  // A rebuild sorts each segment on its widest axis, ties to the lowest, and takes the point
  // at floor(n/2), moved down to the first of its run of identical points, as the node.
  function automatic int build_tree(point_t points[$]);
    int segment_low[$];
    int segment_count[$];
    int segment_parent[$];
    bit segment_right[$];
    int root = -1;
    work = points;
    tree_point.delete();
    tree_low.delete();
    tree_high.delete();
    tree_axis.delete();
    tree_left.delete();
    tree_right.delete();
    segment_low.push_back(0);
    segment_count.push_back(work.size());
    segment_parent.push_back(-1);
    segment_right.push_back(1'b0);
    while (segment_low.size() > 0) begin
      int low;
      int count;
      int parent;
      bit right;
      int extent[3];
      int axis;
      int middle;
      int node;
      point_t box_low;
      point_t box_high;
      low = segment_low.pop_back();
      count = segment_count.pop_back();
      parent = segment_parent.pop_back();
      right = segment_right.pop_back();
      if (count == 0) continue;

      // box and widest axis
      box_low = work[low];
      box_high = work[low];
      for (int i = low + 1; i < low + count; i++) begin
        for (int k = 0; k < 3; k++) begin
          if ($signed(work[i][16 * k +: 16]) < $signed(box_low[16 * k +: 16])) box_low[16 * k +: 16] = work[i][16 * k +: 16];
          if ($signed(work[i][16 * k +: 16]) > $signed(box_high[16 * k +: 16])) box_high[16 * k +: 16] = work[i][16 * k +: 16];
        end
      end
      for (int k = 0; k < 3; k++) extent[k] = $signed(box_high[16 * k +: 16]) - $signed(box_low[16 * k +: 16]);
      if (extent[0] >= extent[1] && extent[0] >= extent[2]) axis = 0;
      else if (extent[1] >= extent[2]) axis = 1;
      else axis = 2;

      // sort and take the median
      sort_work(low, count, axis);
      middle = count / 2;
      while (middle > 0 && work[low + middle - 1] == work[low + middle]) middle--;

      node = tree_point.size();
      tree_point.push_back(work[low + middle]);
      tree_low.push_back(box_low);
      tree_high.push_back(box_high);
      tree_axis.push_back(axis);
      tree_left.push_back(-1);
      tree_right.push_back(-1);
      if (parent < 0) root = node;
      else if (right) tree_right[parent] = node;
      else tree_left[parent] = node;

      segment_low.push_back(low);
      segment_count.push_back(middle);
      segment_parent.push_back(node);
      segment_right.push_back(1'b0);
      segment_low.push_back(low + middle + 1);
      segment_count.push_back(count - middle - 1);
      segment_parent.push_back(node);
      segment_right.push_back(1'b1);
    end
    return root;
  endfunction

  // Medians level by level, on the axis that an inserted leaf takes at that depth, so that
  // inserts in this order build a tree that is balanced all the way.
  function automatic void balanced_order(point_t points[$], output point_t order[$]);
    int segment_low[$];
    int segment_count[$];
    int segment_axis[$];
    work = points;
    order.delete();
    segment_low.push_back(0);
    segment_count.push_back(work.size());
    segment_axis.push_back(0);
    while (segment_low.size() > 0) begin
      int low;
      int count;
      int axis;
      low = segment_low.pop_front();
      count = segment_count.pop_front();
      axis = segment_axis.pop_front();
      if (count == 0) continue;
      sort_work(low, count, axis);
      order.push_back(work[low + count / 2]);
      segment_low.push_back(low);
      segment_count.push_back(count / 2);
      segment_axis.push_back((axis + 1) % 3);
      segment_low.push_back(low + count / 2 + 1);
      segment_count.push_back(count - count / 2 - 1);
      segment_axis.push_back((axis + 1) % 3);
    end
  endfunction

  function automatic longint box_distance(point_t q, point_t low, point_t high);
    longint total = 0;
    for (int k = 0; k < 3; k++) begin
      longint c = $signed(q[16 * k +: 16]);
      longint d = 0;
      if (c < $signed(low[16 * k +: 16])) d = longint'($signed(low[16 * k +: 16])) - c;
      if (c > $signed(high[16 * k +: 16])) d = c - longint'($signed(high[16 * k +: 16]));
      total += d * d;
    end
    return total;
  endfunction

  // Every node read counts as a visit, even when its box prunes it. A popped entry that can no
  // longer beat the fifth is dropped without one.
  function automatic int model_visits(point_t q, int root);
    longint kept[NEIGHBORS];
    int stack_node[$];
    longint stack_bound[$];
    int node = root;
    int visits = 0;
    foreach (kept[i]) kept[i] = longint'(DIST_NONE);
    forever begin
      longint distance;
      int near;
      int far;
      while (node < 0 && stack_node.size() > 0) begin
        int entry;
        longint bound;
        entry = stack_node.pop_back();
        bound = stack_bound.pop_back();
        if (bound < kept[NEIGHBORS - 1]) node = entry;
      end
      if (node < 0) break;
      visits++;
      if (box_distance(q, tree_low[node], tree_high[node]) >= kept[NEIGHBORS - 1]) begin
        node = -1;
        continue;
      end

      // kept list
      distance = squared_distance(q, tree_point[node]);
      if (distance < kept[NEIGHBORS - 1]) begin
        int i = NEIGHBORS - 1;
        while (i > 0 && kept[i - 1] > distance) begin
          kept[i] = kept[i - 1];
          i--;
        end
        kept[i] = distance;
      end

      // near child first
      if (order_before(q, tree_point[node], tree_axis[node])) begin
        near = tree_left[node];
        far = tree_right[node];
      end else begin
        near = tree_right[node];
        far = tree_left[node];
      end
      if (near >= 0 && far >= 0) begin
        longint plane = longint'($signed(q[16 * tree_axis[node] +: 16])) - longint'($signed(tree_point[node][16 * tree_axis[node] +: 16]));
        stack_node.push_back(far);
        stack_bound.push_back(plane * plane);
        node = near;
      end else begin
        node = (near >= 0) ? near : far;
      end
    end
    return visits;
  endfunction

  // Tree model of every tile, for the job sequence. It follows the update walks, requests and
  // jobs of the specification and counts the jobs that swap. A job is taken at once after the
  // update that asked for it, so the runs that use it wait for each job before the next update
  // to that tile, unless the thresholds keep every request but the reclaim away. Retired nodes
  // count as free again at the next update, since no search runs while the model is on.
  localparam int STATUS_DONE = 0;
  localparam int STATUS_FULL = 1;
  localparam int STATUS_DEPTH = 2;
  localparam int STATUS_MISS = 3;

  point_t node_point[$];
  int node_axis[$];
  int node_left[$];
  int node_right[$];
  int node_size[$];
  int node_deleted[$];
  bit node_flagged[$];

  int tile_root[TILES];
  int tile_linked[TILES];
  int tile_live[TILES];
  int tile_flagged[TILES];
  bit tile_request[TILES];
  bit tile_deep[TILES];
  int tile_path[TILES][$];
  int model_alpha_bal = ALPHA_BAL_DEFAULT;
  int model_alpha_del = ALPHA_DEL_DEFAULT;
  int model_jobs = 0;
  int model_reclaim_jobs = 0;
  int model_dropped = 0;
  int model_job_level = 0;
  bit model_stepped = 1'b0;

  function automatic void model_clear();
    node_point.delete();
    node_axis.delete();
    node_left.delete();
    node_right.delete();
    node_size.delete();
    node_deleted.delete();
    node_flagged.delete();
    for (int t = 0; t < TILES; t++) begin
      tile_root[t] = -1;
      tile_linked[t] = 0;
      tile_live[t] = 0;
      tile_flagged[t] = 0;
      tile_request[t] = 1'b0;
      tile_path[t].delete();
    end
  endfunction

  function automatic int model_node(point_t p, int axis);
    node_point.push_back(p);
    node_axis.push_back(axis);
    node_left.push_back(-1);
    node_right.push_back(-1);
    node_size.push_back(1);
    node_deleted.push_back(0);
    node_flagged.push_back(1'b0);
    return node_point.size() - 1;
  endfunction

  function automatic int child_size(int node);
    return node < 0 ? 0 : node_size[node];
  endfunction

  function automatic bit unbalanced_node(int node);
    int larger = child_size(node_left[node]) > child_size(node_right[node]) ? child_size(node_left[node])
                                                                             : child_size(node_right[node]);
    return 16 * larger > model_alpha_bal * node_size[node];
  endfunction

  function automatic bit heavy_node(int node);
    return 16 * node_deleted[node] > model_alpha_del * node_size[node];
  endfunction

  function automatic bit qualifies(int node);
    return unbalanced_node(node) || heavy_node(node);
  endfunction

  function automatic int job_room(int tile);
    int free_nodes = NODES - tile_linked[tile];
    return free_nodes < JOB_LIMIT ? free_nodes : JOB_LIMIT;
  endfunction

  function automatic bit fits(int tile, int node);
    return node_size[node] - node_deleted[node] <= job_room(tile);
  endfunction

  // Replace the link to old_child in parent, or the root register when parent is -1.
  function automatic void relink(int tile, int parent, int old_child, int new_child);
    if (parent < 0) tile_root[tile] = new_child;
    else if (node_left[parent] == old_child) node_left[parent] = new_child;
    else node_right[parent] = new_child;
  endfunction

  // Nodes of p's insert path, from the root down.
  function automatic void insert_path(int tile, point_t p, output int path[$]);
    int node = tile_root[tile];
    path.delete();
    while (node >= 0) begin
      path.push_back(node);
      node = order_before(p, node_point[node], node_axis[node]) ? node_left[node] : node_right[node];
    end
  endfunction

  function automatic void live_points_below(int node, output point_t points[$]);
    int stack[$];
    points.delete();
    stack.push_back(node);
    while (stack.size() > 0) begin
      int n = stack.pop_back();
      if (!node_flagged[n]) points.push_back(node_point[n]);
      if (node_right[n] >= 0) stack.push_back(node_right[n]);
      if (node_left[n] >= 0) stack.push_back(node_left[n]);
    end
  endfunction

  // Flatten, build, swap: the subtree at node becomes the rebuilt copy of its live points.
  // above holds the kept path down to node's parent.
  function automatic void model_rebuild(int tile, int node, int above[$]);
    point_t points[$];
    int built;
    int first;
    int removed = node_deleted[node];
    int child;
    live_points_below(node, points);
    model_job_level = above.size() + 1;
    built = -1;
    if (points.size() > 0) begin
      int root = build_tree(points);
      first = node_point.size();
      foreach (tree_point[i]) void'(model_node(tree_point[i], tree_axis[i]));
      for (int i = tree_point.size() - 1; i >= 0; i--) begin
        node_left[first + i] = tree_left[i] < 0 ? -1 : first + tree_left[i];
        node_right[first + i] = tree_right[i] < 0 ? -1 : first + tree_right[i];
        node_size[first + i] = 1 + child_size(node_left[first + i]) + child_size(node_right[first + i]);
      end
      built = first + root;
    end
    tile_linked[tile] += points.size() - node_size[node];
    tile_flagged[tile] -= removed;
    relink(tile, above.size() > 0 ? above[above.size() - 1] : -1, node, built);
    foreach (above[i]) begin
      node_size[above[i]] -= removed;
      node_deleted[above[i]] -= removed;
    end

    // An empty copy lets each flagged router above it go, up to the first node that keeps two
    // children or is live.
    child = built;
    for (int i = above.size() - 1; i >= 0 && child < 0; i--) begin
      int router = above[i];
      if (!node_flagged[router]) break;
      child = node_left[router] >= 0 ? node_left[router] : node_right[router];
      relink(tile, i > 0 ? above[i - 1] : -1, router, child);
      for (int j = 0; j < i; j++) begin
        node_size[above[j]]--;
        node_deleted[above[j]]--;
      end
      tile_linked[tile]--;
      tile_flagged[tile]--;
    end
    model_jobs++;
  endfunction

  // Reclaim walk: depth-first, left child first, through subtrees with a deleted count, to
  // the first node whose live points fit. Returns 0 when the job is dropped.
  function automatic bit model_reclaim(int tile);
    int stack[$];
    int found = -1;
    int path[$];
    if (tile_root[tile] >= 0) stack.push_back(tile_root[tile]);
    while (stack.size() > 0 && found < 0) begin
      int node = stack.pop_back();
      if (node_deleted[node] == 0) continue;
      if (fits(tile, node)) found = node;
      else begin
        if (node_right[node] >= 0) stack.push_back(node_right[node]);
        if (node_left[node] >= 0) stack.push_back(node_left[node]);
      end
    end
    if (found < 0) begin
      model_dropped++;
      return 1'b0;
    end
    insert_path(tile, node_point[found], path);
    while (path[path.size() - 1] != found) void'(path.pop_back());
    void'(path.pop_back());
    model_rebuild(tile, found, path);
    model_reclaim_jobs++;
    return 1'b1;
  endfunction

  // A granted balance or deleted-share request: the highest node of the kept path that
  // qualifies and fits, or for a deep insert the highest that fits.
  function automatic void model_grant(int tile);
    int above[$];
    tile_request[tile] = 1'b0;
    foreach (tile_path[tile][i]) begin
      int node = tile_path[tile][i];
      if ((tile_deep[tile] || qualifies(node)) && fits(tile, node)) begin
        model_rebuild(tile, node, above);
        return;
      end
      above.push_back(node);
    end
    model_dropped++;
  endfunction

  function automatic void keep_request(int tile, int path[$], bit qualified, bit deep);
    if (tile_request[tile] || !(qualified || deep) || path.size() == 0) return;
    tile_request[tile] = 1'b1;
    tile_deep[tile] = deep;
    tile_path[tile] = path;
  endfunction

  function automatic int model_insert(int tile, point_t p);
    int path[$];
    int leaf;
    bit qualified = 1'b0;
    if (tile_live[tile] >= LIVE_LIMIT) return STATUS_FULL;

    // reclaim jobs while free nodes are short, until one is dropped
    while (NODES - tile_linked[tile] < RECLAIM_NODES && tile_flagged[tile] > 0) begin
      if (!model_reclaim(tile)) break;
    end
    if (NODES - tile_linked[tile] <= 1) return STATUS_FULL;
    insert_path(tile, p, path);
    if (path.size() + 1 > MAX_DEPTH) return STATUS_DEPTH;

    // second walk
    leaf = model_node(p, path.size() == 0 ? 0 : (node_axis[path[path.size() - 1]] + 1) % 3);
    foreach (path[i]) node_size[path[i]]++;
    if (path.size() == 0) tile_root[tile] = leaf;
    else if (order_before(p, node_point[path[path.size() - 1]], node_axis[path[path.size() - 1]])) node_left[path[path.size() - 1]] = leaf;
    else node_right[path[path.size() - 1]] = leaf;
    tile_linked[tile]++;
    tile_live[tile]++;
    foreach (path[i]) qualified |= qualifies(path[i]);
    path.push_back(leaf);
    keep_request(tile, path, qualified, path.size() >= DEEP_LEVEL);
    return STATUS_DONE;
  endfunction

  function automatic int model_delete(int tile, point_t p);
    int path[$];
    int found = -1;
    int kept[$];
    bit qualified = 1'b0;
    insert_path(tile, p, path);
    foreach (path[i]) begin
      if (found < 0 && node_point[path[i]] == p && !node_flagged[path[i]]) found = i;
    end
    if (found < 0) return STATUS_MISS;
    tile_live[tile]--;
    if (node_left[path[found]] >= 0 && node_right[path[found]] >= 0) begin
      // a router stays, flagged
      node_flagged[path[found]] = 1'b1;
      tile_flagged[tile]++;
      for (int i = 0; i <= found; i++) begin
        node_deleted[path[i]]++;
        kept.push_back(path[i]);
      end
    end else begin
      // splice the node and the flagged routers above it that it leaves with one child
      int top = found;
      int rest = node_left[path[found]] >= 0 ? node_left[path[found]] : node_right[path[found]];
      int spliced;
      while (top > 0 && node_flagged[path[top - 1]]) begin
        int router = path[top - 1];
        int other = node_left[router] == path[top] ? node_right[router] : node_left[router];
        if (other >= 0 && rest >= 0) break;
        rest = rest >= 0 ? rest : other;
        top--;
      end
      spliced = found - top + 1;
      relink(tile, top > 0 ? path[top - 1] : -1, path[top], rest);
      for (int i = 0; i < top; i++) begin
        node_size[path[i]] -= spliced;
        node_deleted[path[i]] -= spliced - 1;
        kept.push_back(path[i]);
      end
      tile_linked[tile] -= spliced;
      tile_flagged[tile] -= spliced - 1;
    end
    foreach (kept[i]) qualified |= qualifies(kept[i]);
    keep_request(tile, kept, qualified, 1'b0);
    return STATUS_DONE;
  endfunction

  // Live points of a tile's tree at depths low to high (root 1), with two children or none,
  // every stride-th in breadth-first order.
  function automatic void model_pick(int tile, bit router, int low, int high, int stride, int count, output point_t picks[$]);
    int level[$];
    int nodes[$];
    int seen = 0;
    picks.delete();
    if (tile_root[tile] < 0) return;
    nodes.push_back(tile_root[tile]);
    level.push_back(1);
    while (nodes.size() > 0 && picks.size() < count) begin
      int node = nodes.pop_front();
      int depth = level.pop_front();
      bit both = node_left[node] >= 0 && node_right[node] >= 0;
      bit none = node_left[node] < 0 && node_right[node] < 0;
      if (!node_flagged[node] && depth >= low && depth <= high && (router ? both : none)) begin
        if (seen % stride == 0) picks.push_back(node_point[node]);
        seen++;
      end
      if (node_left[node] >= 0) begin
        nodes.push_back(node_left[node]);
        level.push_back(depth + 1);
      end
      if (node_right[node] >= 0) begin
        nodes.push_back(node_right[node]);
        level.push_back(depth + 1);
      end
    end
  endfunction

  // A live leaf below a live parent whose delete, with the thresholds in force, makes some node
  // above it qualify and none of those fit: its request must be dropped.
  function automatic bit model_dropped_leaf(int tile, output point_t p);
    int nodes[$];
    if (tile_root[tile] >= 0) nodes.push_back(tile_root[tile]);
    while (nodes.size() > 0) begin
      int node = nodes.pop_front();
      if (node_left[node] >= 0) nodes.push_back(node_left[node]);
      if (node_right[node] >= 0) nodes.push_back(node_right[node]);
      if (!node_flagged[node] && node_left[node] < 0 && node_right[node] < 0 && node != tile_root[tile]) begin
        int path[$];
        bit any = 1'b0;
        bit taken = 1'b0;
        insert_path(tile, node_point[node], path);
        if (path[path.size() - 1] != node || node_flagged[path[path.size() - 2]]) continue;
        void'(path.pop_back());

        // sizes after the splice of the leaf
        foreach (path[i]) node_size[path[i]]--;
        if (node_left[path[path.size() - 1]] == node) node_left[path[path.size() - 1]] = -1;
        else node_right[path[path.size() - 1]] = -1;
        foreach (path[i]) begin
          if (qualifies(path[i])) begin
            any = 1'b1;
            if (node_size[path[i]] - node_deleted[path[i]] <= job_room(tile) - 1) taken = 1'b1;
          end
        end
        foreach (path[i]) node_size[path[i]]++;
        if (order_before(node_point[node], node_point[path[path.size() - 1]], node_axis[path[path.size() - 1]])) node_left[path[path.size() - 1]] = node;
        else node_right[path[path.size() - 1]] = node;
        if (any && !taken) begin
          p = node_point[node];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Live leaves of a tile below a live parent, breadth-first
  function automatic void model_leaves(int tile, output int leaves[$]);
    int nodes[$];
    leaves.delete();
    if (tile_root[tile] >= 0) nodes.push_back(tile_root[tile]);
    while (nodes.size() > 0) begin
      int node = nodes.pop_front();
      if (node_left[node] >= 0) nodes.push_back(node_left[node]);
      if (node_right[node] >= 0) nodes.push_back(node_right[node]);
      if (!node_flagged[node] && node_left[node] < 0 && node_right[node] < 0 && node != tile_root[tile]) leaves.push_back(node);
    end
  endfunction

  // What the delete of a leaf would ask for under the thresholds in force, with the sizes after
  // the splice: the node that its job takes (-1 when no node qualifies, -2 when none that
  // qualifies fits), whether a node two or more levels above the leaf's parent qualifies, and
  // the leaf's path. A leaf whose path holds a node within one of fitting is not taken.
  function automatic bit leaf_outcome(int tile, int leaf, output int job, output bit high, output int path[$]);
    int parent;
    bit sure = 1'b1;
    job = -1;
    high = 1'b0;
    insert_path(tile, node_point[leaf], path);
    if (path[path.size() - 1] != leaf || path.size() < 2 || node_flagged[path[path.size() - 2]]) return 1'b0;
    void'(path.pop_back());
    parent = path[path.size() - 1];
    foreach (path[i]) node_size[path[i]]--;
    if (node_left[parent] == leaf) node_left[parent] = -1;
    else node_right[parent] = -1;
    foreach (path[i]) begin
      int live = node_size[path[i]] - node_deleted[path[i]];
      if (!qualifies(path[i])) continue;
      if (i + 1 < path.size()) high = 1'b1;
      if (job < 0 && live <= job_room(tile) - 1) job = path[i];
      else if (job < 0 && live <= job_room(tile) + 1) sure = 1'b0;
      else if (job == -1) job = -2;
    end
    foreach (path[i]) node_size[path[i]]++;
    if (order_before(node_point[leaf], node_point[parent], node_axis[parent])) node_left[parent] = leaf;
    else node_right[parent] = leaf;
    path.push_back(leaf);
    return sure;
  endfunction

  function automatic bit job_probe_parent();
    string probe = "";
    void'($value$plusargs("job_probe=%s", probe));
    return probe == "parent";
  endfunction

  // A live leaf below a live parent whose delete leaves one node above the parent unbalanced at
  // alpha_bal balance with the sizes after the splice, and not with those before it, nor with
  // the node's size after the splice against its path child's size before. That node must fit
  // a job, and every other node of the path, the parent too, must stay clear of the thresholds
  // by one node, so only the sizes after the splice make the request and its job. The parent,
  // the last node of the kept path, is left out here; with +job_probe=parent it is the one node
  // that must qualify, and the job walk must take it (make job-walk-parent).
  function automatic bit model_balance_leaf(int tile, output int balance, output point_t p);
    bit parent_only = job_probe_parent();
    for (int alpha = 15; alpha >= 8; alpha--) begin
      int nodes[$];
      if (tile_root[tile] >= 0) nodes.push_back(tile_root[tile]);
      while (nodes.size() > 0) begin
        int node = nodes.pop_front();
        int path[$];
        int found = 0;
        bit clear = 1'b1;
        if (node_left[node] >= 0) nodes.push_back(node_left[node]);
        if (node_right[node] >= 0) nodes.push_back(node_right[node]);
        if (node_flagged[node] || node_left[node] >= 0 || node_right[node] >= 0 || node == tile_root[tile]) continue;
        insert_path(tile, node_point[node], path);
        if (path[path.size() - 1] != node || path.size() < 3 || node_flagged[path[path.size() - 2]]) continue;
        for (int i = 0; i < path.size() - 1; i++) begin
          int above = path[i];
          int size = node_size[above];
          int on_path = child_size(path[i + 1]);
          int off_path = size - 1 - on_path;
          int spliced = on_path - 1 > off_path ? on_path - 1 : off_path;
          int whole = on_path > off_path ? on_path : off_path;
          int mixed = on_path > off_path - 1 ? on_path : off_path - 1;
          if (node_point[above] == node_point[node] || 16 * node_deleted[above] > 15 * (size - 1)) clear = 1'b0;
          else if (16 * whole <= alpha * (size - 1)) continue;
          else if ((parent_only ? i == path.size() - 2 : i < path.size() - 2)
                   && 16 * spliced > alpha * (size - 1) && 16 * whole <= alpha * size
                   && 16 * mixed <= alpha * (size - 1) && size - 1 - node_deleted[above] <= job_room(tile) - 1) found++;
          else clear = 1'b0;
        end
        if (clear && found == 1) begin
          balance = alpha;
          p = node_point[node];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The largest size up to most for the other side of a node with on_path nodes on its leaf's
  // side, such that the leaf's splice unbalances the node at alpha with the sizes after it and
  // not with those before, nor with the mixed ones (model_balance_leaf). 0 when none.
  function automatic int balance_other_side(int alpha, int on_path, int most);
    for (int off_path = most < 64 ? most : 64; off_path > 0; off_path--) begin
      int size = 1 + on_path + off_path;
      int spliced = on_path - 1 > off_path ? on_path - 1 : off_path;
      int whole = on_path > off_path ? on_path : off_path;
      int mixed = on_path > off_path - 1 ? on_path : off_path - 1;
      if (16 * spliced > alpha * (size - 1) && 16 * whole <= alpha * size && 16 * mixed <= alpha * (size - 1)) return off_path;
    end
    return 0;
  endfunction

  // The node to shape into a case for model_balance_leaf with the fewest nodes cut. Its leaf
  // side keeps a live child with two leaves, or one leaf when the parent must qualify, and its
  // other side keeps other_size nodes. Every node above it must stay clear of alpha_bal alpha
  // by one node once the cut nodes are gone.
  function automatic bit plan_balance_case(int tile, bit parent_only, output int node, output bit leaf_right,
                                           output int alpha, output int other_size);
    int nodes[$];
    int best = NODES;
    int on_path = parent_only ? 1 : 3;
    if (tile_root[tile] >= 0) nodes.push_back(tile_root[tile]);
    while (nodes.size() > 0) begin
      int candidate = nodes.pop_front();
      int path[$];
      int at = -1;
      if (node_left[candidate] >= 0) nodes.push_back(node_left[candidate]);
      if (node_right[candidate] >= 0) nodes.push_back(node_right[candidate]);
      insert_path(tile, node_point[candidate], path);
      foreach (path[i]) if (at < 0 && path[i] == candidate) at = i;
      if (at < 0 || (parent_only && (at == 0 || node_flagged[candidate]))) continue;
      for (int side = 0; side < 2; side++) begin
        int kept = side ? node_right[candidate] : node_left[candidate];
        int other = side ? node_left[candidate] : node_right[candidate];
        if (kept < 0) continue;
        if (!parent_only && (node_flagged[kept] || node_left[kept] < 0 || node_right[kept] < 0)) continue;
        for (int a = 15; a >= 8; a--) begin
          int size = balance_other_side(a, on_path, child_size(other));
          int cut = node_size[candidate] - 1 - on_path - size;
          bit clear = 1'b1;
          if (size == 0 || cut >= best || on_path + size > job_room(tile) - 1) continue;
          for (int i = 0; i < at; i++) begin
            int above = node_size[path[i]] - cut;
            int on_side = child_size(path[i + 1]) - cut;
            int off_side = node_size[path[i]] - 1 - child_size(path[i + 1]);
            int larger = on_side > off_side ? on_side : off_side;
            if (16 * larger > a * (above - 1) || 16 * node_deleted[path[i]] > 15 * (above - 1)) clear = 1'b0;
          end
          if (!clear) continue;
          best = cut;
          node = candidate;
          leaf_right = side;
          alpha = a;
          other_size = size;
        end
      end
    end
    return best < NODES;
  endfunction

  // The leaf to delete next below top: the deepest, and one under a live parent before one under
  // a router, which would go with it.
  function automatic int deepest_leaf(int top);
    int nodes[$];
    int parents[$];
    int pick = -1;
    nodes.push_back(top);
    parents.push_back(top);
    for (int i = 0; i < nodes.size(); i++) begin
      int n = nodes[i];
      if (node_left[n] >= 0) begin
        nodes.push_back(node_left[n]);
        parents.push_back(n);
      end
      if (node_right[n] >= 0) begin
        nodes.push_back(node_right[n]);
        parents.push_back(n);
      end
      if (node_left[n] < 0 && node_right[n] < 0 && (pick < 0 || node_flagged[parents[pick]] || !node_flagged[parents[i]])) pick = i;
    end
    return nodes[pick];
  endfunction

  task automatic cut_leaf(int leaf, ref point_t cut[$]);
    delete_point(node_point[leaf]);
    cut.push_back(node_point[leaf]);
    model_check($sformatf("leaf delete %0d that shapes a case", cut.size()), 0);
  endtask

  // A case for model_balance_leaf cut out of a tile that holds none. The other side is cut
  // first and the leaf side after it, the larger half first, so that no node passes alpha_bal
  // 15 on the way. A job would move the nodes, so the cut stops at one. The points cut are
  // added to cut in the order of their deletes.
  task automatic shape_balance_leaf(int tile, ref point_t cut[$]);
    int node;
    bit leaf_right;
    int alpha;
    int other_size;
    int kept;
    int cut_before = cut.size();
    int jobs = model_jobs;
    bit parent_only = job_probe_parent();
    if (!plan_balance_case(tile, parent_only, node, leaf_right, alpha, other_size)) return;
    while (model_jobs == jobs && child_size(leaf_right ? node_left[node] : node_right[node]) > other_size) begin
      cut_leaf(deepest_leaf(leaf_right ? node_left[node] : node_right[node]), cut);
    end
    if (parent_only) begin
      while (model_jobs == jobs && child_size(leaf_right ? node_right[node] : node_left[node]) > 1) begin
        cut_leaf(deepest_leaf(leaf_right ? node_right[node] : node_left[node]), cut);
      end
    end else begin
      kept = leaf_right ? node_right[node] : node_left[node];
      while (model_jobs == jobs && (child_size(node_left[kept]) > 1 || child_size(node_right[kept]) > 1)) begin
        cut_leaf(deepest_leaf(child_size(node_left[kept]) > child_size(node_right[kept]) ? node_left[kept] : node_right[kept]), cut);
      end
    end
    note($sformatf("job sequence: tile %0d cut by %0d leaf deletes to a node with %0d and %0d nodes on its sides for alpha_bal %0d",
                   tile, cut.size() - cut_before, child_size(leaf_right ? node_right[node] : node_left[node]),
                   child_size(leaf_right ? node_left[node] : node_right[node]), alpha));
    if (model_jobs != jobs) note($sformatf("job sequence: a job in tile %0d stopped the cut", tile));
  endtask

  // A live router whose flagging delete leaves it the one node of its path that qualifies, by
  // its own balance at the highest alpha_bal that allows it, with alpha_del at 15. Its size
  // does not change, so the delete walk and the job's walk must both test it from its child.
  function automatic bit model_balance_router(int tile, output int balance, output point_t p);
    for (int alpha = 15; alpha >= 8; alpha--) begin
      int nodes[$];
      if (tile_root[tile] >= 0) nodes.push_back(tile_root[tile]);
      while (nodes.size() > 0) begin
        int node = nodes.pop_front();
        int path[$];
        int at = -1;
        bit clear = 1'b1;
        int larger;
        if (node_left[node] >= 0) nodes.push_back(node_left[node]);
        if (node_right[node] >= 0) nodes.push_back(node_right[node]);
        if (node_flagged[node] || node_left[node] < 0 || node_right[node] < 0) continue;
        insert_path(tile, node_point[node], path);
        foreach (path[i]) begin
          if (at < 0 && node_point[path[i]] == node_point[node] && !node_flagged[path[i]]) at = i;
        end
        if (at < 0 || path[at] != node) continue;
        for (int i = 0; i < at; i++) begin
          int above = path[i];
          int wider = child_size(node_left[above]) > child_size(node_right[above]) ? child_size(node_left[above])
                                                                                  : child_size(node_right[above]);
          if (16 * wider > alpha * node_size[above] || 16 * (node_deleted[above] + 1) > 15 * node_size[above]) clear = 1'b0;
        end
        larger = child_size(node_left[node]) > child_size(node_right[node]) ? child_size(node_left[node])
                                                                            : child_size(node_right[node]);
        if (clear && 16 * larger > alpha * node_size[node] && 16 * (node_deleted[node] + 1) <= 15 * node_size[node]
            && node_size[node] - node_deleted[node] - 1 <= job_room(tile) - 1) begin
          balance = alpha;
          p = node_point[node];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // One update for the model, with the job that it asks for when the run waits for jobs.
  int model_refused[2] = '{0, 0};
  int model_misses = 0;

  function automatic int model_update(logic [3:0] opcode, point_t p);
    int tile = tile_of(p);
    int status = STATUS_DONE;
    case (opcode)
      OP_INSERT: status = model_insert(tile, p);
      OP_DELETE: status = model_delete(tile, p);
      OP_THRESHOLDS: begin
        model_alpha_bal = p[3:0];
        model_alpha_del = p[7:4];
      end
      OP_CLEAR: model_clear();
      default: begin
      end
    endcase
    if (opcode == OP_INSERT || opcode == OP_DELETE) begin
      if (model_stepped && tile_request[tile]) model_grant(tile);
      else if (tile_request[tile]) fail($sformatf("the tree model holds a request of tile %0d outside a stepped phase", tile));
    end
    if (status == STATUS_FULL) model_refused[0]++;
    if (status == STATUS_DEPTH) model_refused[1]++;
    if (status == STATUS_MISS) model_misses++;
    return status;
  endfunction

  initial begin
    logic [POINT_W+3:0] entry;
    forever begin
      @(posedge clk_core);
      while (model_queue.size() > 0) begin
        entry = model_queue.pop_front();
        void'(model_update(entry[POINT_W+3:POINT_W], entry[POINT_W-1:0]));
      end
    end
  end

  // Tiles 0 to 2 each get a map of 63 points whose rebuild meets an edge of the split-axis
  // choice, then single searches whose visits must stay within those of the rebuilt tree. A
  // wrong axis or a box that is too wide leaves results right but costs visits.
  task automatic split_axis_visits();
    logic [R_W-1:0] earlier;
    logic [R_W-1:0] later;
    point_t maps[3][$];
    point_t spare[3];
    int jobs;
    int root;
    int total_model = 0;
    int total_seen = 0;
    clear_map();

    // x extent 682 against y extent 300
    for (int i = 0; i < 63; i++) begin
      maps[0].push_back(make_point(100 + 11 * i, (i == 40) ? 600 : 300 + 4 * random_range(0, 1), random_range(0, 3)));
    end

    // z extent two below x extent
    for (int i = 0; i < 63; i++) begin
      int z = (i == 0) ? 4 : (i == 20) ? 312 : random_range(4, 7);
      maps[1].push_back(make_point(1124 + 5 * i, 300 + random_range(0, 1), z));
    end

    // equal extents in the right half
    for (int i = 0; i < 63; i++) begin
      maps[2].push_back(make_point(100 + 10 * i, (i == 46) ? 1524 : 1224 + random_range(0, 1), random_range(0, 3)));
    end
    foreach (spare[t]) spare[t] = make_point(((t & 1) << 10) + 900, ((t >> 1) << 10) + 900, 900);

    // balanced inserts, with no job
    for (int t = 0; t < 3; t++) begin
      point_t order[$];
      balanced_order(maps[t], order);
      foreach (order[i]) begin
        insert(order[i]);
        throttle(32);
      end
      insert(spare[t]);
    end
    wait_jobs_idle(2000, earlier);
    jobs = counter_of(earlier, 6);

    // With alpha_bal at 0 every node of the delete's path is unbalanced, so each job takes the
    // whole tile. The spare is a leaf, which the delete splices out without a flag.
    set_thresholds(0, 8);
    for (int t = 0; t < 3; t++) delete_point(spare[t]);
    wait_jobs(jobs + 2, 200, 400, earlier);
    if (counter_of(earlier, 6) != jobs + 3) fail($sformatf("%0d jobs where 3 whole-tile jobs were due", counter_of(earlier, 6) - jobs));

    // The thresholds wait in each tile until its job's release, so no release walk adds to
    // the visits that follow.
    set_thresholds(11, 8);
    sync(earlier);

    // searches one at a time
    for (int t = 0; t < 3; t++) begin
      root = build_tree(maps[t]);
      for (int n = 0; n < 12; n++) begin
        logic [R_W-1:0] word;
        int seen;
        int expected;
        point_t q = maps[t][random_range(2, 60)];
        q = make_point($signed(q[15:0]) + random_range(-3, 3), $signed(q[31:16]) + random_range(-2, 2), random_range(0, 5));
        query_wait(q, word);
        sync(later);
        seen = counter_of(later, 8 + t) - counter_of(earlier, 8 + t);
        expected = model_visits(q, root);
        total_model += expected;
        total_seen += seen;
        if (seen > expected) begin
          fail($sformatf("tile %0d: query at %s took %0d visits, the rebuilt tree needs %0d", t, point_text(q), seen, expected));
        end
        earlier = later;
      end
    end
    note($sformatf("split choice: %0d visits against %0d from the rebuilt trees", total_seen, total_model));
  endtask

  // fifth nearest distance within the query's home tile
  function automatic longint home_fifth(point_t q);
    longint best[NEIGHBORS];
    foreach (best[i]) best[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (count_min[p]) begin
      if (tile_of(p) == tile_of(q)) begin
        for (int copy = 0; copy < count_min[p]; copy++) begin
          longint d = squared_distance(p, q);
          for (int i = 0; i < NEIGHBORS; i++) begin
            if (d < best[i]) begin
              longint swap = best[i];
              best[i] = d;
              d = swap;
            end
          end
        end
      end
    end
    return best[NEIGHBORS - 1];
  endfunction

  // gap along one axis to the nearest cell of the other parity
  function automatic longint cell_gap(logic [15:0] coord);
    int size = 1 << cell_size;
    int offset = int'(coord) & (size - 1);
    return (offset + 1 < size - offset) ? offset + 1 : size - offset;
  endfunction

  // Queries near the middle of their cells in a dense map, so that every other tile's nearest
  // cell lies at or beyond the fifth distance of the home search. Those tiles must retire no
  // visit, and a route that sends a search on anyway shows only there.
  task automatic home_only_visits();
    logic [R_W-1:0] earlier;
    logic [R_W-1:0] later;
    int size = 1 << cell_size;
    int jobs;
    clear_map();
    set_thresholds(15, 15);
    fill_box(480, -2 * size, 2 * size - 1, -2 * size, 2 * size - 1, -100, 100);
    sync(earlier);
    jobs = counter_of(earlier, 6);
    for (int home = 0; home < TILES; home++) begin
      int sent = 0;
      for (int tries = 0; tries < 400 && sent < 40; tries++) begin
        int cell_x = 2 * random_range(-1, 0) + (home & 1);
        int cell_y = 2 * random_range(-1, 0) + (home >> 1);
        point_t q = make_point(cell_x * size + size / 2 + random_range(-size / 4, size / 4),
                               cell_y * size + size / 2 + random_range(-size / 4, size / 4), random_range(-100, 100));
        longint gap_x = cell_gap(q[15:0]);
        longint gap_y = cell_gap(q[31:16]);
        longint fifth = home_fifth(q);
        if (fifth <= gap_x * gap_x && fifth <= gap_y * gap_y) begin
          void'(query(q));
          sent++;
        end
      end
      wait_queries();
      sync(later);
      for (int t = 0; t < TILES; t++) begin
        int seen = counter_of(later, 8 + t) - counter_of(earlier, 8 + t);
        if (t != home && seen != 0) begin
          fail($sformatf("tile %0d retired %0d visits for %0d searches that tile %0d settles alone", t, seen, sent, home));
        end
        if (t == home && sent > 0 && seen == 0) fail($sformatf("tile %0d retired no visit for its %0d searches", t, sent));
      end
      if (sent < 20) fail($sformatf("only %0d queries of home tile %0d lie far enough from the other tiles", sent, home));
      earlier = later;
    end
    if (counter_of(earlier, 6) != jobs) fail("a job ran while the home searches were counted");
    set_thresholds(11, 8);
  endtask

  // Jobs on one subtree of tile 2 at a time, each new copy in free nodes and each old one
  // released, until the tile has allocated more nodes than it holds. The root and the nodes
  // near it were allocated first and never move, so an allocator that lost the released
  // nodes would come back over them.
  task automatic released_nodes_reused();
    logic [R_W-1:0] word;
    point_t points[$];
    point_t order[$];
    int jobs;
    clear_map();
    set_thresholds(15, 15);
    for (int i = 0; i < 300; i++) points.push_back(random_point_in_tile(2, -2048, 2047, -2048, 2047, -300, 300));
    balanced_order(points, order);
    foreach (order[i]) begin
      insert(order[i]);
      throttle(32);
    end
    wait_jobs_idle(1000, word);

    // With alpha_bal at 0 every node of the delete's path is unbalanced, and the highest node
    // there that fits is the root, about 300 live points. A deleted leaf is spliced out and
    // flags nothing, so alpha_del could not ask for the job.
    for (int round = 0; round < 6; round++) begin
      jobs = counter_of(word, 6);
      set_thresholds(0, 15);
      delete_point(order[order.size() - 1 - round]);
      set_thresholds(15, 15);
      wait_jobs(jobs, 200, 200, word);
      if (counter_of(word, 6) <= jobs) fail($sformatf("round %0d: no job after a delete with alpha_bal at 0", round));
    end
    for (int i = 0; i < 40; i++) insert(random_point_in_tile(2, -2048, 2047, -2048, 2047, -300, 300));
    sync(word);
    for (int i = 0; i < 60; i++) void'(query(random_point_in_tile(2, -2048, 2047, -2048, 2047, -300, 300)));
    wait_queries();
    set_thresholds(11, 8);
  endtask

  // Queries into every tile and across cell corners, so that searches start in and go on to
  // the empty tiles as well as the others.
  function automatic void spread_queries(int count);
    for (int i = 0; i < count; i++) begin
      int corner_x = random_range(-3, 3) << cell_size;
      int corner_y = random_range(-3, 3) << cell_size;
      case (i % 3)
        0: void'(query(random_point_in_tile(i % TILES, -3072, 3071, -3072, 3071, -300, 300)));
        1: void'(query(random_point(corner_x - 64, corner_x + 64, corner_y - 64, corner_y + 64, -300, 300)));
        default: void'(query(random_point(-3072, 3071, -3072, 3071, -300, 300)));
      endcase
    end
  endfunction

  // Searches while tiles hold no point: tile 3 never written since reset, tile 1 after all of
  // its points were deleted, and every tile after a clear. Each result is checked against the
  // scoreboard, and a tile that holds no node must retire no visit.
  task automatic empty_tiles();
    logic [R_W-1:0] earlier;
    logic [R_W-1:0] later;
    logic [R_W-1:0] word;
    point_t tile1[$];
    sync(earlier);
    for (int i = 0; i < 120; i++) begin
      point_t p = random_point_in_tile(i % 3, -3072, 3071, -3072, 3071, -300, 300);
      insert(p);
      if (i % 3 == 1) tile1.push_back(p);
    end
    sync_quiet();
    spread_queries(60);
    wait_queries();
    sync(later);
    if (counter_of(later, 11) != counter_of(earlier, 11)) begin
      fail($sformatf("tile 3 holds no node but retired %0d visits", counter_of(later, 11) - counter_of(earlier, 11)));
    end

    // tile 1 emptied, with searches running while its deletes and any job go on
    foreach (tile1[i]) delete_point(tile1[i]);
    spread_queries(30);
    wait_queries();
    wait_jobs_idle(1000, word);
    spread_queries(60);
    wait_queries();

    // a cleared map, then each tile on its own
    clear_map();
    sync_quiet();
    spread_queries(30);
    wait_queries();
    for (int t = 0; t < TILES; t++) begin
      clear_map();
      repeat (7) insert(random_point_in_tile(t, -3072, 3071, -3072, 3071, -300, 300));
      sync_quiet();
      spread_queries(24);
      wait_queries();
    end
    clear_map();
    sync_quiet();
    query_wait(make_point(-5, 7, 0), word);
    check_all_missing(word, 0, "after a clear");
  endtask

  // Latency of lone searches on an idle engine (Shortwing-KDT interface, Latency). Each map
  // holds five points near the query in its home tile and one point in every other tile, so
  // the home search makes five visits and each follow-up one. The query is taken in each of
  // the six cycles of the barrel's turn, counted from the first clk_core edge after the core
  // reset. At edge n the latency must be the route's figure plus (4 - n) mod 6 for home tiles
  // 0 and 1, and plus (5 - n) mod 6 for home tiles 2 and 3.
  localparam int LATENCY_ROUTES = 10;
  localparam int LATENCY_PHASE[2] = '{4, 5};

  // Two home-only searches in tiles 0 and 1, taken at edges n and n + 1, leave in the other
  // order: the second one's result shows at edge n plus the figure for n mod 6, and the first
  // one's at the edge after.
  localparam int LATENCY_PAIR[PHASES] = '{69, 68, 67, 71, 71, 70};

  // Query, radius of the five points, tiles searched and figure of each route. The five points
  // sit at distances from radius^2 up to a fifth of 4 + (radius + 4)^2, and the comments give the
  // distance from the query to each other tile's nearest cell at c = 10.
  function automatic void latency_route(int index, output point_t q, output int radius, output bit [TILES-1:0] route,
                                        output int cycles);
    case (index)
      // tiles 1 and 2 at 24^2, tile 3 at 2 x 24^2
      0: begin q = make_point(1000, 1000, 0); radius = 10; route = 4'b0001; cycles = 65; end
      1: begin q = make_point(1000, 1000, 0); radius = 28; route = 4'b0111; cycles = 123; end
      2: begin q = make_point(1000, 1000, 0); radius = 36; route = 4'b1111; cycles = 147; end
      // tile 1 at 24^2, tiles 2 and 3 far
      3: begin q = make_point(1000, 500, 0); radius = 28; route = 4'b0011; cycles = 96; end
      // tile 2 at 24^2, tiles 1 and 3 far
      4: begin q = make_point(500, 1000, 0); radius = 28; route = 4'b0101; cycles = 93; end
      // home tile 2: tile 3 at 24^2, tile 0 at 77^2
      5: begin q = make_point(1000, 1100, 0); radius = 10; route = 4'b0100; cycles = 61; end
      6: begin q = make_point(1000, 1100, 0); radius = 28; route = 4'b1100; cycles = 86; end
      // tile 0 at 7^2, tiles 1 and 3 far
      7: begin q = make_point(500, 1030, 0); radius = 10; route = 4'b0101; cycles = 89; end
      // tile 0 at 7^2, tile 3 at 24^2, tile 1 at 25^2
      8: begin q = make_point(1000, 1030, 0); radius = 20; route = 4'b1101; cycles = 116; end
      default: begin q = make_point(1000, 1030, 0); radius = 28; route = 4'b1111; cycles = 146; end
    endcase
  endfunction

  task automatic lone_latency();
    logic [R_W-1:0] earlier;
    logic [R_W-1:0] later;
    logic [R_W-1:0] word;
    for (int index = 0; index < LATENCY_ROUTES; index++) begin
      point_t q;
      int radius;
      bit [TILES-1:0] route;
      int cycles;
      int home;
      string name;
      int low = 1 << 30;
      int high = 0;
      latency_route(index, q, radius, route, cycles);
      home = tile_of(q);
      name = $sformatf("%0d", home);
      for (int t = 0; t < TILES; t++) if (route[t] && t != home) name = $sformatf("%s-%0d", name, t);
      clear_map();
      for (int i = 0; i < NEIGHBORS; i++) insert(make_point($signed(q[15:0]) + ((i % 2) ? 1 : -1) * (i / 2), $signed(q[31:16]), radius + i));
      for (int t = 0; t < TILES; t++) begin
        if (t != home) insert(make_point((t & 1) ? 1500 : 300, (t >> 1) ? 1500 : 300, 500));
      end
      sync_quiet();
      for (int phase = 0; phase < PHASES; phase++) begin
        int latency;
        int edge_index;
        int due;
        sync(earlier);
        wait_core(20);
        do @(negedge clk_core); while (core_cycle % PHASES != phase);
        query_timed(q, word, latency, edge_index);
        sync(later);
        for (int t = 0; t < TILES; t++) begin
          int seen = counter_of(later, 8 + t) - counter_of(earlier, 8 + t);
          int visits = (t == home) ? NEIGHBORS : route[t] ? 1 : 0;
          if (seen != visits) fail($sformatf("latency, route %s: tile %0d retired %0d visits, expected %0d", name, t, seen, visits));
        end
        due = cycles + (LATENCY_PHASE[home / 2] - edge_index % PHASES + PHASES) % PHASES;
        if (latency != due) begin
          fail($sformatf("lone search on route %s taken at edge %0d (n mod 6 = %0d): latency %0d cycles, expected %0d", name,
                         edge_index, edge_index % PHASES, latency, due));
        end
        if (latency < low) low = latency;
        if (latency > high) high = latency;
      end
      $display("latency of a lone search on route %s: %0d to %0d cycles", name, low, high);
    end

    // two home-only searches at once
    begin
      point_t q[2];
      q[0] = make_point(1000, 1000, 0);
      q[1] = make_point(1048, 1000, 0);
      clear_map();
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < NEIGHBORS; i++) insert(make_point($signed(q[k][15:0]) + ((i % 2) ? 1 : -1) * (i / 2), $signed(q[k][31:16]), 10 + i));
      end
      sync_quiet();
      for (int phase = 0; phase < PHASES; phase++) begin
        int tag[2];
        longint shown[2];
        longint due;
        do @(negedge clk_core); while (core_cycle % PHASES != phase);
        foreach (tag[k]) begin
          tag[k] = query(q[k]);
          want_result[tag[k]] = 1'b1;
        end
        foreach (tag[k]) while (!finished.exists(tag[k])) @(posedge clk_core);
        foreach (tag[k]) shown[k] = accepted_of[tag[k]] + latency_of[tag[k]];
        due = accepted_of[tag[0]] + LATENCY_PAIR[accepted_of[tag[0]] % PHASES];
        if (accepted_of[tag[1]] != accepted_of[tag[0]] + 1 || shown[1] != due || shown[0] != due + 1) begin
          fail($sformatf("two searches taken at edges %0d and %0d (n mod 6 = %0d): results shown at edges %0d and %0d, expected %0d and %0d",
                         accepted_of[tag[0]], accepted_of[tag[1]], accepted_of[tag[0]] % PHASES, shown[0], shown[1], due + 1, due));
        end
        foreach (tag[k]) begin
          finished.delete(tag[k]);
          want_result.delete(tag[k]);
          latency_of.delete(tag[k]);
          accepted_of.delete(tag[k]);
        end
        sync_quiet();
        wait_core(20);
      end
    end
  endtask

  // configuration packets
  task automatic test_config();
    logic [R_W-1:0] word;
    point_t p;
    covers("none alone; cell size, thresholds, clear with queries in flight and status");
    sync(word);
    if (counter_of(word, 0) != 0 || counter_of(word, 6) != 0) fail("counters not zero after reset");
    set_cell_size(8);
    sync(word);
    region_half = 2048;
    fill(200, 2048, 300);
    set_cell_size(6);
    sync(word);
    traffic_on = 1'b1;
    traffic_depth = 40;
    for (int i = 0; i < 4; i++) begin
      set_thresholds(random_range(10, 15), random_range(4, 15));
      fill(50, 2048, 300);
      repeat (20) if (pick_live(p)) delete_point(p);
    end
    wait_core(300);

    // clear with queries queued and running, then a new cell size on the empty map
    traffic_depth = 120;
    wait_core(100);
    clear_map();
    set_cell_size(12);
    sync(word);
    traffic_depth = 40;
    region_half = 8192;
    fill(200, 8192, 300);
    sync(word);

    // ignored and counted packets
    repeat (3) send_update(OP_BOX_DELETE, {next_random(), next_random(), next_random()}, 96);
    for (int op = 8; op < 16; op++) send_update(4'(op), {next_random(), next_random(), next_random()}, 96);
    repeat (2) send_update(OP_NOP, {next_random(), next_random(), next_random()}, 96);
    repeat (5) delete_point(absent_point());
    sync(word);

    // a map emptied by deletes is not empty for the cell size
    clear_map();
    insert(make_point(5, 5, 5));
    delete_point(make_point(5, 5, 5));
    set_cell_size(9);
    sync(word);
    if (int'(word[407:404]) != 12) fail("cell size changed after an insert since the clear");
    clear_map();
    set_cell_size(10);
    region_half = 3000;
    fill(150, 3000, 300);
    sync(word);
    wait_core(300);
    traffic_on = 1'b0;
    wait_queries();

    // every cell size, with points and queries spread over a few cells of that size
    for (int size = 0; size < 16; size++) begin
      int reach = (size >= 12) ? 32000 : (4 << size) + 64;
      int height = reach / 8 + 1;
      clear_map();
      set_cell_size(size);
      sync(word);
      if (int'(word[407:404]) != size) fail($sformatf("cell size %0d not taken on an empty map", size));
      repeat (40) insert(random_point(-reach, reach - 1, -reach, reach - 1, -height, height));
      sync_quiet();
      repeat (16) void'(query(random_point(-reach, reach - 1, -reach, reach - 1, -height, height)));
      wait_queries();
    end
  endtask

  // resets alone and together, in mid-traffic and at their minimum length

  task automatic test_reset();
    logic [R_W-1:0] word;
    point_t p;
    covers("6 (each reset alone in mid-traffic, both together, minimum length, access in the first cycle after each)");
    region_half = 3000;
    traffic_on = 1'b1;
    traffic_depth = 24;
    fill(300, 3000, 300);
    sync_quiet();

    // core reset alone with an update burst and queries in flight
    fill(40, 3000, 300);
    wait_core(random_range(5, 40));
    pulse_reset(1'b1, 1'b0, RESET_MIN_PS);
    sync(word);
    if (int'(word[407:404]) != CELL_SIZE_DEFAULT) fail("cell size survived the core reset");
    query_wait(make_point(0, 0, 0), word);
    fill(200, 3000, 300);
    sync_quiet();

    // front-end reset alone with an update burst in flight
    repeat (30) begin
      if (pick_live(p) && chance(30)) delete_point(p);
      else insert(random_point(-3000, 2999, -3000, 2999, -300, 300));
    end
    wait_core(random_range(5, 40));
    pulse_reset(1'b0, 1'b1, RESET_MIN_PS);
    settle();
    fill(100, 3000, 300);
    sync_quiet();

    // both together in mid-traffic
    fill(40, 3000, 300);
    wait_core(random_range(5, 40));
    pulse_reset(1'b1, 1'b1, RESET_MIN_PS);
    sync_quiet();
    fill(100, 3000, 300);
    sync_quiet();

    // each alone and both at the minimum length while quiet, with a query and an update
    // held on the ports so that each transfers in the first cycle that ready allows
    traffic_on = 1'b0;
    wait_queries();
    for (int kind = 0; kind < 3; kind++) begin
      point_t p = random_point(-3000, 2999, -3000, 2999, -300, 300);
      wait_core(20);
      fork
        pulse_reset(kind != 1, kind != 0, RESET_MIN_PS);
        begin
          // Offered once the readies have fallen, since a word taken before would be dropped.
          do @(posedge clk_fe); while (core_window || fe_window);
          void'(query(random_point(-3000, 2999, -3000, 2999, -300, 300)));
          insert(p);
        end
      join
      wait_first_transfers();
      if (kind != 1 && !q_first_taken) fail($sformatf("reset kind %0d: held query not taken in the first cycle of q_ready", kind));
      if (!u_first_taken) fail($sformatf("reset kind %0d: held update not taken in the first cycle of u_ready", kind));
      wait_queries();
      settle();
      query_wait(p, word);
    end

    reset_near_fe_edge();
    reset_under_queries(1'b0);
    reset_under_queries(1'b1);
    traffic_on = 1'b1;
    fill(100, 3000, 300);
    sync_quiet();
    traffic_on = 1'b0;
  endtask

  // rst_core_n a few tens of ps before a rising edge of clk_fe while inserts stream in, one a
  // cycle. u_ready must stay high up to the third edge, or the fourth since the reset fell
  // inside a setup time, and fall there. Each insert taken at those edges must be lost, and
  // those that the bench still held must be applied after the reset.
  localparam int RESET_NEAR_EDGE_PS = 30;

  task automatic reset_near_fe_edge();
    logic [R_W-1:0] word;
    point_t stream[$];
    int dropped_from = dropped_updates.size();
    longint edge_ps;
    int taken;
    wait_queries();
    sync_quiet();
    for (int i = 0; i < 12; i++) begin
      point_t p = make_point(-2900 + 500 * i, 2700 - 450 * i, 350 + i);
      stream.push_back(p);
      insert(p);
    end
    while (u_fifo.size() > 9) @(posedge clk_fe);

    // a rising edge of clk_fe at least one cycle ahead
    edge_ps = time_ps() + 2 * FE_HALF_PS;
    edge_ps += 2 * FE_HALF_PS - (edge_ps - FE_OFFSET_PS) % (2 * FE_HALF_PS);
    wait_until_ps(edge_ps - RESET_NEAR_EDGE_PS - 1);
    pulse_reset(1'b1, 1'b0, RESET_MIN_PS);
    wait_first_transfers();
    taken = dropped_updates.size() - dropped_from;
    note($sformatf("core reset %0d ps before a clk_fe edge: u_ready seen %b at edges 1 to 5, fell at edge %0d, %0d updates dropped",
                   edge_ps - fe_window_ps, u_ready_seen, fe_fall_edge, taken));
    if (u_ready_seen[1:3] != 3'b111) fail($sformatf("u_ready fell before the third clk_fe edge of the core reset (seen %b)", u_ready_seen));
    if (taken != fe_fall_edge) fail($sformatf("%0d updates taken between the core reset and the fall of u_ready, expected %0d", taken, fe_fall_edge));
    if (!u_first_taken) fail("held update not taken in the first cycle of u_ready after the core reset");

    // Every insert taken before the fall is gone with the map or the queue.
    sync_quiet();
    foreach (stream[i]) begin
      bit present;
      query_wait(stream[i], word);
      present = word[16 + 48 +: 32] == 32'd0;
      if (present != (min_of(stream[i]) > 0)) begin
        fail($sformatf("insert %0d of the stream at %s %s after the core reset", i, point_text(stream[i]), present ? "applied" : "lost"));
      end
    end
  endtask

  // rst_core_n between edges of clk_core while queries stream in and a result waits at r_*.
  // q_ready and r_valid must stay high up to the third edge and fall there. The queries taken
  // at those edges are dropped, and the waiting result is either taken at the third edge as a
  // normal result or falls there untaken.
  task automatic reset_under_queries(bit take_at_fall);
    longint dropped_from;
    int checked_from;
    int taken;
    wait_queries();
    r_ready_held = 1'b0;
    r_ready_mode = 3;
    void'(query(make_point(0, 0, 0)));
    while (r_valid !== 1'b1) @(posedge clk_core);
    repeat (10) void'(query(random_point(-3000, 2999, -3000, 2999, -300, 300)));
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    #(200ps);
    dropped_from = queries_dropped;
    checked_from = results_checked;
    fork
      pulse_reset(1'b1, 1'b0, RESET_MIN_PS);
      if (take_at_fall) begin
        // r_ready set after the first edge is seen at the third
        @(posedge clk_core);
        @(negedge clk_core);
        r_ready_held = 1'b1;
      end
    join
    wait_first_transfers();
    taken = int'(queries_dropped - dropped_from);
    note($sformatf("core reset between clk_core edges: q_ready seen %b and r_valid %b at edges 1 to 5, fell at edge %0d, %0d queries dropped, %0d results taken",
                   q_ready_seen, r_valid_seen, core_fall_edge, taken, results_checked - checked_from));
    if (q_ready_seen[1:3] != 3'b111) fail($sformatf("q_ready fell before the third clk_core edge of the core reset (seen %b)", q_ready_seen));
    if (r_valid_seen[1:3] != 3'b111) fail($sformatf("r_valid fell before the third clk_core edge of the core reset (seen %b)", r_valid_seen));
    if (taken != 3) fail($sformatf("%0d queries taken between the core reset and the fall of q_ready, expected 3", taken));
    if (results_checked - checked_from != int'(take_at_fall)) begin
      fail($sformatf("%0d results taken in the core reset's window, expected %0d", results_checked - checked_from, take_at_fall));
    end
    if (!q_first_taken) fail("held query not taken in the first cycle of q_ready after the core reset");
    r_ready_mode = 0;
    wait_queries();
  endtask

  // a reset edge swept across an update's crossing, front-end reset then core reset
  task automatic test_reset_sweep();
    logic [R_W-1:0] word;
    point_t fresh[3];
    int size_before;
    longint start_ps;
    int count[3];
    int sent_before;
    int dropped_from;
    int in_window;
    int window_total = 0;
    int applied = 0;
    int dropped = 0;
    covers("6 (a reset in each cycle of a transfer between clocks)");
    region_half = 3000;
    fill(60, 3000, 300);
    sync_quiet();
    for (int step = 0; step < 64; step++) begin
      bit core = step >= 32;
      wait_updates_sent();
      size_before = update_log.size();
      foreach (fresh[i]) begin
        fresh[i] = make_point(-2000 + 150 * step + 40 * i, 1500 - 60 * step, 11 + i);
        insert(fresh[i]);
      end
      while (update_log.size() == size_before) @(posedge clk_fe);
      start_ps = time_ps();
      wait_until_ps(off_grid(start_ps + 5 + (step % 32) * 430));
      dropped_from = dropped_updates.size();
      pulse_reset(core, !core, RESET_MIN_PS);
      sent_before = log_size_at_reset - size_before;
      in_window = dropped_updates.size() - dropped_from;
      window_total += in_window;
      settle();
      foreach (fresh[i]) begin
        count[i] = min_of(fresh[i]);
        if (count[i] != max_of(fresh[i])) fail($sformatf("step %0d: insert %0d still uncertain after its probe", step, i));
      end

      // Words that crossed before a front-end reset are applied as a prefix of the queue, those
      // taken between the reset and the fall of u_ready are dropped, and the words still held by
      // the bench are sent after it. A core reset empties the map.
      for (int i = 0; i < 3; i++) begin
        if (i >= sent_before + in_window && count[i] != 1) fail($sformatf("step %0d: insert %0d sent after the reset was lost", step, i));
        if (i >= sent_before && i < sent_before + in_window) begin
          query_wait(fresh[i], word);
          if (word[16 + 48 +: 32] == 32'd0) fail($sformatf("step %0d: insert %0d taken after the reset asserted was applied", step, i));
        end
        if (i > 0 && i < sent_before && count[i] > count[i - 1]) begin
          fail($sformatf("step %0d: inserts applied %0d %0d %0d are not a prefix of the queue", step, count[0], count[1], count[2]));
        end
      end
      if (!core && sent_before > 0) begin
        if (count[0] == 1) applied++;
        else dropped++;
      end
      if (core) fill(10, 3000, 300);
    end
    $display("front-end resets: the first insert was applied in %0d steps and dropped in %0d", applied, dropped);
    $display("%0d inserts taken between a reset and the fall of u_ready, each dropped", window_total);
  endtask

  // sustained workload with a rebuild running
  task automatic test_workload();
    logic [R_W-1:0] idle_word;
    logic [R_W-1:0] start;
    logic [R_W-1:0] stop;
    logic [R_W-1:0] after;
    longint visits;
    longint cycles;
    longint rate;
    int window = 3000;
    longint transfers;
    longint stalls;
    longint idle;
    longint results;
    bit within_job = 1'b0;
    covers("4 (visits per cycle during a rebuild), 9 (azimuth-ordered phase)");
    region_half = 4096;
    fill(1600, 4096, 300);
    sync(idle_word);
    traffic_on = 1'b1;
    traffic_depth = 160;
    wait_core(1000);

    // the same load before the trigger, for comparison
    sync(start);
    wait_core(window);
    sync(stop);
    visits = visits_of(stop) - visits_of(start);
    cycles = longint'(counter_of(stop, 7)) - longint'(counter_of(start, 7));
    $display("before the trigger: %0d visits in %0d cycles, %0d per 1000 cycles, jobs_done %0d to %0d", visits, cycles,
             cycles > 0 ? 1000 * visits / cycles : 0, counter_of(start, 6), counter_of(stop, 6));

    for (int attempt = 0; attempt < 3 && !within_job; attempt++) begin
      wait_jobs_idle(1500, idle_word);
      set_thresholds(8, 8);
      insert(random_point_in_tile(attempt % TILES, -4096, 4095, -4096, 4095, -300, 300));
      sync(start);
      transfers = q_transfers;
      stalls = q_stalls;
      idle = q_idle;
      results = results_taken;
      wait_core(window);
      sync(stop);
      $display("window %0d: %0d queries taken, %0d cycles stalled by q_ready, %0d idle, %0d results", attempt,
               q_transfers - transfers, q_stalls - stalls, q_idle - idle, results_taken - results);
      set_thresholds(11, 8);
      sync(after);
      within_job = counter_of(start, 6) == counter_of(stop, 6) && counter_of(after, 6) != counter_of(stop, 6);
      $display("window %0d: jobs_done %0d at its start, %0d at its end, %0d after it", attempt,
               counter_of(start, 6), counter_of(stop, 6), counter_of(after, 6));
      if (!within_job) window = window / 2;
    end
    if (!within_job) fail("no window lay inside a rebuild job");
    for (int k = 8; k < 12; k++) begin
      if (counter_of(stop, k) == counter_of(start, k)) fail($sformatf("tile %0d retired no visit in the window", k - 8));
    end
    visits = visits_of(stop) - visits_of(start);
    cycles = longint'(counter_of(stop, 7)) - longint'(counter_of(start, 7));
    rate = cycles > 0 ? 1000 * visits / cycles : 0;
    $display("window: %0d visits in %0d cycles, target %0d per 1000 cycles", visits, cycles,
             8 * TILES * SEARCH_SLOTS * 1000 / (10 * PHASES));
    $display("FIGURE visits_per_kcycle %0d", rate);
    if (rate * 10 * PHASES < 8 * TILES * SEARCH_SLOTS * 1000) fail($sformatf("%0d visits per 1000 cycles, below 80%% of the ideal", rate));
    $display("FIGURE searches_per_tile %0d", SEARCH_SLOTS);
    traffic_on = 1'b0;
    wait_queries();
    azimuth_runs(8, 48, visits, cycles);
    wait_queries();
    $display("azimuth runs: %0d visits in %0d cycles, %0d per 1000 cycles", visits, cycles,
             cycles > 0 ? 1000 * visits / cycles : 0);
  endtask

  task automatic run_test();
    case (test_name)
      "random": test_random();
      "rebuild": test_rebuild();
      "grid": test_grid();
      "capacity": test_capacity();
      "stress": test_stress();
      "drift": test_drift();
      "azimuth": test_azimuth();
      "limits": test_limits();
      "config": test_config();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog

  initial begin
    forever begin
      @(posedge clk_core);
      if (total_cycles > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog after %0d core cycles, %0d queries outstanding, %0d queued, %0d updates queued, %0d of %0d confirmed",
                 test_name, total_cycles, outstanding.size(), q_fifo.size(), u_fifo.size(), confirmed, update_log.size());
        $fatal(1, "watchdog");
      end
      if (checks_on && outstanding.size() > 0 && r_ready_mode == 0 && !in_reset_core
          && core_cycle - last_result_cycle > 40000) begin
        $display("BENCH FAIL %s: no result for 40000 cycles with %0d queries outstanding", test_name, outstanding.size());
        $fatal(1, "result watchdog");
      end
    end
  end

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (8) void'(next_random());
    foreach (last_counter[k]) last_counter[k] = '0;
    foreach (tile_min[t]) begin
      tile_min[t] = 0;
      tile_max[t] = 0;
    end

    // Both resets fall after time 0, so that an asynchronous reset sees its edge whatever
    // state the simulator started the design in. The reset run powers up with each reset
    // alone and then both, each at the minimum length, so that a start from random state
    // must be cleared by exactly what the interface promises.
    #(300ps);
    checks_on = 1'b1;
    if (test_name == "reset") begin
      pulse_reset(1'b1, 1'b0, RESET_MIN_PS);
      pulse_reset(1'b0, 1'b1, RESET_MIN_PS);
      pulse_reset(1'b1, 1'b1, RESET_MIN_PS);
    end else begin
      pulse_reset(1'b1, 1'b1, 40000);
    end
    $display("run %s seed %0d, core period %0d ps", test_name, seed, 2 * core_half_ps);
    run_test();
    traffic_on = 1'b0;
    r_ready_mode = 0;
    settle();
    for (int waited = 0; waited < 100000 && (q_fifo.size() > 0 || outstanding.size() > 0); waited++) begin
      @(posedge clk_core);
    end
    if (outstanding.size() > 0) begin
      foreach (outstanding[tag]) begin
        fail($sformatf("lost result: query %0h at %s accepted at cycle %0d", tag, point_text(outstanding[tag].point),
                       outstanding[tag].accepted_cycle));
      end
    end
    sync_quiet();
    $display("checked %0d results (%0d across a clear) and %0d status words, %0d uncertain inserts settled by probes",
             results_checked, results_across_clear, statuses_checked, probes_resolved);
    $display("ports: %0d queries taken, q_ready low for %0d offered cycles, u_ready low for %0d, r_valid held for %0d",
             q_transfers, q_stalls, u_stalls, r_held);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule

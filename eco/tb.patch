diff --git a/tb/kdt_tb.sv b/tb/kdt_tb.sv
index 54e754f..7f0f337 100644
--- a/tb/kdt_tb.sv
+++ b/tb/kdt_tb.sv
@@ -509,6 +509,47 @@
     end
   endfunction
 
+  // Box delete: both corners belong to the box, and a box with low above high on any axis
+  // is empty.
+  function automatic bit box_is_empty(point_t low, point_t high);
+    for (int k = 0; k < 3; k++) begin
+      if ($signed(low[16 * k +: 16]) > $signed(high[16 * k +: 16])) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit inside_box(point_t p, point_t low, point_t high);
+    for (int k = 0; k < 3; k++) begin
+      if ($signed(p[16 * k +: 16]) < $signed(low[16 * k +: 16])) return 1'b0;
+      if ($signed(p[16 * k +: 16]) > $signed(high[16 * k +: 16])) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // copies that each confirmed box took out, by update index, for queries that overlap it
+  typedef struct {
+    point_t point;
+    int copies;
+  } removal_t;
+
+  removal_t box_removed[int][$];
+  int boxes_applied = 0;
+  int box_copies_removed = 0;
+
+  function automatic void apply_box(int index, point_t low, point_t high, bit sure);
+    point_t hit[$];
+    foreach (count_max[p]) begin
+      if (inside_box(p, low, high)) hit.push_back(p);
+    end
+    foreach (hit[j]) begin
+      point_t p = hit[j];
+      box_removed[index].push_back('{point: p, copies: count_max[p]});
+      box_copies_removed += count_min[p];
+      add_count(p, -count_min[p], sure ? -count_max[p] : 0);
+    end
+    boxes_applied++;
+  endfunction
+
   function automatic int min_of(point_t p);
     return count_min.exists(p) ? count_min[p] : 0;
   endfunction
@@ -605,8 +646,12 @@
           end
         end
         OP_BOX_DELETE: begin
-          expect_low[3] += sure;
-          expect_high[3]++;
+          if (box_is_empty(e.payload[47:0], e.payload[95:48])) begin
+            expect_low[3] += sure;
+            expect_high[3]++;
+          end else begin
+            apply_box(i, e.payload[47:0], e.payload[95:48], sure == 1);
+          end
         end
         OP_CELL_SIZE: begin
           if (!inserted_max && sure == 1) begin
@@ -662,7 +707,7 @@
       note($sformatf("status %0d: %0d inserts refused as full and %0d by depth, %0d predicted",
                      index, delta[0], delta[1], expect_high[0]));
       foreach (tentative[j]) begin
-        add_count(update_log[tentative[j]].payload[47:0], -1, 0);
+        if (min_of(update_log[tentative[j]].payload[47:0]) > 0) add_count(update_log[tentative[j]].payload[47:0], -1, 0);
       end
       inserted_min = inserted_at_start;
     end
@@ -739,6 +784,8 @@
     bit clear_in_window = 1'b0;
     int last_clear = 0;
     int after_clear[point_t];
+    point_t open_low[$];
+    point_t open_high[$];
     bit all_after = 1'b1;
     bit all_before = 1'b1;
     int present = 0;
@@ -767,6 +814,20 @@
         if (i < confirmed) extra_up[p] = (extra_up.exists(p) ? extra_up[p] : 0) + 1;
         else extra_down[p] = (extra_down.exists(p) ? extra_down[p] : 0) + 1;
       end
+      // A confirmed box may have taken its points out after the query began, and one not yet
+      // confirmed may take out any point inside it before the query ends.
+      if (update_log[i].opcode == OP_BOX_DELETE && i < confirmed && box_removed.exists(i)) begin
+        removal_t removed[$] = box_removed[i];
+        foreach (removed[j]) begin
+          point_t r = removed[j].point;
+          extra_up[r] = (extra_up.exists(r) ? extra_up[r] : 0) + removed[j].copies;
+        end
+      end
+      if (update_log[i].opcode == OP_BOX_DELETE && i >= confirmed
+          && !box_is_empty(update_log[i].payload[47:0], update_log[i].payload[95:48])) begin
+        open_low.push_back(update_log[i].payload[47:0]);
+        open_high.push_back(update_log[i].payload[95:48]);
+      end
     end
 
     // form of each neighbor
@@ -832,6 +893,9 @@
         if (squared_distance(p, q.point) < fifth) begin
           int must = count_min[p] - (extra_down.exists(p) ? extra_down[p] : 0);
           int got = result_count.exists(p) ? result_count[p] : 0;
+          foreach (open_low[b]) begin
+            if (inside_box(p, open_low[b], open_high[b])) must = 0;
+          end
           if (got < must) begin
             fail($sformatf("%s: missed %s at %0d (fifth %0d, %0d present)", where, point_text(p),
                            squared_distance(p, q.point), fifth, present));
@@ -931,9 +995,10 @@
 
   function automatic void send_update(logic [3:0] opcode, logic [95:0] payload, int used_bits);
     logic [123:0] filler = {next_random(), next_random(), next_random(), next_random()};
-    logic [123:0] word = filler;
-    for (int b = 0; b < used_bits; b++) word[b] = payload[b];
-    u_fifo.push_back({opcode, word});
+    logic [123:0] mask = (124'(1) << used_bits) - 124'(1);
+    // A mask rather than a loop over the bits, since the simulator unrolls the loop at every
+    // call and the bench would take far longer to compile.
+    u_fifo.push_back({opcode, (filler & ~mask) | (124'(payload) & mask)});
     if (model_on) model_queue.push_back({opcode, payload[47:0]});
   endfunction
 
@@ -1063,6 +1128,7 @@
     status_index.delete();
     finished.delete();
     update_log.delete();
+    box_removed.delete();
     before_clear.delete();
     before_clear_end = -1;
     confirmed = 0;
@@ -3648,8 +3714,27 @@
     fill(200, 8192, 300);
     sync(word);
 
+    // two empty boxes, which are counted, and one that takes out the points inside it
+    for (int b = 0; b < 3; b++) begin
+      point_t low = random_point(-8192, 8191, -8192, 8191, -300, 300);
+      point_t high = random_point(-8192, 8191, -8192, 8191, -300, 300);
+      int axis = random_range(0, 2);
+      for (int k = 0; k < 3; k++) begin
+        if ($signed(low[16 * k +: 16]) > $signed(high[16 * k +: 16])) begin
+          logic [15:0] swap = low[16 * k +: 16];
+          low[16 * k +: 16] = high[16 * k +: 16];
+          high[16 * k +: 16] = swap;
+        end
+      end
+      if (b < 2) begin
+        logic [15:0] swap = low[16 * axis +: 16];
+        low[16 * axis +: 16] = high[16 * axis +: 16] + 16'd1;
+        high[16 * axis +: 16] = swap;
+      end
+      box_delete(low, high);
+    end
+
     // ignored and counted packets
-    repeat (3) send_update(OP_BOX_DELETE, {next_random(), next_random(), next_random()}, 96);
     for (int op = 8; op < 16; op++) send_update(4'(op), {next_random(), next_random(), next_random()}, 96);
     repeat (2) send_update(OP_NOP, {next_random(), next_random(), next_random()}, 96);
     repeat (5) delete_point(absent_point());
@@ -3983,8 +4068,740 @@
              cycles > 0 ? 1000 * visits / cycles : 0);
   endtask
 
+  // box-delete runs
+
+  localparam int COORD_LOW = -32768;
+  localparam int COORD_HIGH = 32767;
+
+  function automatic void box_delete(point_t low, point_t high);
+    send_update(OP_BOX_DELETE, {high, low}, 96);
+  endfunction
+
+  function automatic int clamp_coord(int value);
+    return (value < COORD_LOW) ? COORD_LOW : (value > COORD_HIGH) ? COORD_HIGH : value;
+  endfunction
+
+  function automatic point_t clamped_point(int x, int y, int z);
+    return make_point(clamp_coord(x), clamp_coord(y), clamp_coord(z));
+  endfunction
+
+  function automatic void bounds_of(point_t points[$], output point_t low, output point_t high);
+    low = points[0];
+    high = points[0];
+    foreach (points[i]) begin
+      for (int k = 0; k < 3; k++) begin
+        if ($signed(points[i][16 * k +: 16]) < $signed(low[16 * k +: 16])) low[16 * k +: 16] = points[i][16 * k +: 16];
+        if ($signed(points[i][16 * k +: 16]) > $signed(high[16 * k +: 16])) high[16 * k +: 16] = points[i][16 * k +: 16];
+      end
+    end
+  endfunction
+
+  function automatic point_t random_point_in_box(point_t low, point_t high);
+    return random_point($signed(low[15:0]), $signed(high[15:0]), $signed(low[31:16]), $signed(high[31:16]),
+                        $signed(low[47:32]), $signed(high[47:32]));
+  endfunction
+
+  // points of the subtree under a node of the shape that balanced_shape gives
+  function automatic void subtree_of(point_t order[$], int left[$], int right[$], int node, output point_t members[$]);
+    int stack[$];
+    members.delete();
+    stack.push_back(node);
+    while (stack.size() > 0) begin
+      int n = stack.pop_back();
+      members.push_back(order[n]);
+      if (left[n] >= 0) stack.push_back(left[n]);
+      if (right[n] >= 0) stack.push_back(right[n]);
+    end
+  endfunction
+
+  function automatic void distinct_points(int tile, int count, ref bit used[point_t], ref point_t points[$]);
+    points.delete();
+    while (points.size() < count) begin
+      point_t p = random_point_in_tile(tile, -2048, 2047, -2048, 2047, -300, 300);
+      if (used.exists(p)) continue;
+      used[p] = 1'b1;
+      points.push_back(p);
+    end
+  endfunction
+
+  // Query up to limit points of a list, spread over it, and wait for every result.
+  task automatic probe(point_t points[$], int limit);
+    int step = (points.size() + limit - 1) / limit;
+    if (step < 1) step = 1;
+    for (int i = 0; i < points.size(); i += step) void'(query(points[i]));
+    wait_queries();
+  endtask
+
+  // A query at a point, with nothing in flight: an exact copy of it must be in the result
+  // exactly when the point is live.
+  task automatic expect_at(point_t p, bit live, string what);
+    logic [R_W-1:0] word;
+    bit found = 1'b0;
+    sync_quiet();
+    query_wait(p, word);
+    for (int i = 0; i < NEIGHBORS; i++) begin
+      if (word[16 + 80 * i + 48 +: 32] == 32'd0 && word[16 + 80 * i +: 48] == p) found = 1'b1;
+    end
+    if (found != live) fail($sformatf("%s: %s %s", what, point_text(p), live ? "missing, though kept" : "returned, though removed"));
+  endtask
+
+  function automatic void live_inside(point_t low, point_t high, output point_t points[$]);
+    points.delete();
+    foreach (count_max[p]) begin
+      if (inside_box(p, low, high)) points.push_back(p);
+    end
+  endfunction
+
+  // Every box run starts on an empty map with the default cell size and thresholds.
+  task automatic box_start();
+    traffic_on = 1'b0;
+    traffic_kind = 0;
+    traffic_depth = 48;
+    r_ready_mode = 0;
+    q_gap_percent = 0;
+    u_gap_percent = 0;
+    region_x = 0;
+    region_y = 0;
+    region_half = 3000;
+    wait_queries();
+    clear_map();
+    set_cell_size(CELL_SIZE_DEFAULT);
+    set_thresholds(11, 8);
+    sync_quiet();
+  endtask
+
+  // Boxes over a whole subtree, part of one, none of the points, the empty boxes and the whole
+  // map, in tile 0 built in balanced order so that its subtrees are known.
+  task automatic test_box_shapes();
+    logic [R_W-1:0] word;
+    point_t points[$];
+    point_t order[$];
+    point_t members[$];
+    point_t low;
+    point_t high;
+    point_t full_low = make_point(COORD_LOW, COORD_LOW, COORD_LOW);
+    point_t full_high = make_point(COORD_HIGH, COORD_HIGH, COORD_HIGH);
+    int parent[$];
+    int left[$];
+    int right[$];
+    int depth[$];
+    int size[$];
+    int xs[$];
+    int gap_low;
+    int gap_high;
+    int jobs;
+    int ignored_before;
+    bit used[point_t];
+    box_start();
+    set_thresholds(15, 15);
+    distinct_points(0, 255, used, points);
+    balanced_order(points, order);
+    balanced_shape(order.size(), parent, left, right, depth, size);
+    foreach (order[i]) begin
+      insert(order[i]);
+      throttle(32);
+    end
+    for (int t = 1; t < TILES; t++) begin
+      repeat (40) insert(random_point_in_tile(t, -2048, 2047, -2048, 2047, -300, 300));
+    end
+    sync(word);
+
+    // a whole subtree of 63 points: its node is flagged, and a job must follow
+    jobs = counter_of(word, 6);
+    subtree_of(order, left, right, 3, members);
+    bounds_of(members, low, high);
+    box_delete(low, high);
+    wait_jobs(jobs, 100, 100, word);
+    if (counter_of(word, 6) <= jobs) fail("no job after a box took out the whole subtree of a node");
+    sync_quiet();
+    probe(members, 24);
+    probe(order, 32);
+
+    // part of a subtree, cut at its median x
+    subtree_of(order, left, right, 5, members);
+    bounds_of(members, low, high);
+    foreach (members[i]) xs.push_back($signed(members[i][15:0]));
+    xs.sort();
+    low[15:0] = 16'(xs[xs.size() / 2]);
+    box_delete(low, high);
+    sync_quiet();
+    probe(members, 32);
+
+    // boxes that hold no point: a slice between two x coordinates, which meets the bounds of
+    // most nodes, and one above every point, which misses the root's bounds
+    xs.delete();
+    foreach (count_max[p]) xs.push_back($signed(p[15:0]));
+    xs.sort();
+    gap_low = xs[0];
+    gap_high = xs[0];
+    for (int i = 1; i < xs.size(); i++) begin
+      if (xs[i] - xs[i - 1] > gap_high - gap_low) begin
+        gap_low = xs[i - 1];
+        gap_high = xs[i];
+      end
+    end
+    if (gap_high - gap_low < 2) fail("no gap between the x coordinates for an empty slice");
+    sync(word);
+    ignored_before = counter_of(word, 3);
+    box_delete(make_point(gap_low + 1, COORD_LOW, COORD_LOW), make_point(gap_high - 1, COORD_HIGH, COORD_HIGH));
+    box_delete(make_point(COORD_LOW, COORD_LOW, 1000), make_point(COORD_HIGH, COORD_HIGH, 2000));
+
+    // empty boxes, low above high by one on each axis in turn and on all three
+    for (int k = 0; k < 3; k++) begin
+      low = full_low;
+      high = full_high;
+      low[16 * k +: 16] = 16'(101);
+      high[16 * k +: 16] = 16'(100);
+      box_delete(low, high);
+    end
+    box_delete(full_high, full_low);
+    sync(word);
+    if (counter_of(word, 3) - ignored_before != 4) begin
+      fail($sformatf("ignored_box rose by %0d over two boxes that hold no point and four empty ones, expected 4",
+                     counter_of(word, 3) - ignored_before));
+    end
+    probe(order, 32);
+
+    // the whole map, then new points
+    box_delete(full_low, full_high);
+    sync_quiet();
+    query_wait(make_point(0, 0, 0), word);
+    check_all_missing(word, 0, "after a box over the whole map");
+    query_wait(order[0], word);
+    check_all_missing(word, 0, "after a box over the whole map");
+    points.delete();
+    for (int i = 0; i < 24; i++) begin
+      points.push_back(random_point_in_tile(i % TILES, -2048, 2047, -2048, 2047, -300, 300));
+      insert(points[i]);
+    end
+    sync_quiet();
+    probe(points, 24);
+    set_thresholds(11, 8);
+  endtask
+
+  // Points on the faces, edges and corners of boxes, one unit outside them, across tiles and
+  // cell boundaries, at the ends of the coordinate range, and boxes of one point.
+  task automatic test_box_edges();
+    logic [R_W-1:0] word;
+    point_t points[$];
+    point_t low;
+    point_t high;
+    point_t p;
+    int values_x[$];
+    int values_z[$];
+    int miss_before;
+    box_start();
+
+    // the example of Shortwing-KDT interface, Box delete
+    low = make_point(-10, 20, -30);
+    high = make_point(10, 40, -20);
+    points = '{make_point(-10, 20, -30), make_point(10, 40, -20), make_point(0, 30, -25), make_point(11, 30, -25),
+               make_point(0, 19, -25), make_point(0, 30, -19)};
+    foreach (points[i]) insert(points[i]);
+    sync_quiet();
+    box_delete(low, high);
+    foreach (points[i]) expect_at(points[i], i >= 3, "interface example");
+
+    // a box across the corner of four cells at (1024, 1024)
+    values_x = '{999, 1000, 1023, 1024, 1048, 1049};
+    values_z = '{-21, -20, 0, 20, 21};
+    points.delete();
+    foreach (values_x[i]) foreach (values_x[j]) foreach (values_z[k]) begin
+      points.push_back(make_point(values_x[i], values_x[j], values_z[k]));
+      insert(points[points.size() - 1]);
+      throttle(32);
+    end
+    sync_quiet();
+    box_delete(make_point(1000, 1000, -20), make_point(1048, 1048, 20));
+    sync_quiet();
+    probe(points, points.size());
+
+    // a box across the origin, with negative low corners
+    values_x = '{-8, -7, -1, 0, 6, 7};
+    values_z = '{-301, -300, 5, 6};
+    points.delete();
+    foreach (values_x[i]) foreach (values_x[j]) foreach (values_z[k]) begin
+      points.push_back(make_point(values_x[i], values_x[j], values_z[k]));
+      insert(points[points.size() - 1]);
+      throttle(32);
+    end
+    sync_quiet();
+    box_delete(make_point(-7, -7, -300), make_point(6, 6, 5));
+    sync_quiet();
+    probe(points, points.size());
+
+    // the ends of the coordinate range
+    points = '{make_point(COORD_LOW, 0, 0), make_point(COORD_LOW + 1, 0, 0), make_point(COORD_HIGH, 5, 5),
+               make_point(COORD_HIGH - 1, 5, 5), make_point(9, 9, COORD_HIGH), make_point(9, 9, COORD_HIGH - 1)};
+    foreach (points[i]) insert(points[i]);
+    sync_quiet();
+    box_delete(make_point(COORD_LOW, COORD_LOW, COORD_LOW), make_point(COORD_LOW, COORD_HIGH, COORD_HIGH));
+    box_delete(make_point(COORD_HIGH, COORD_LOW, COORD_LOW), make_point(COORD_HIGH, COORD_HIGH, COORD_HIGH));
+    box_delete(make_point(COORD_LOW, COORD_LOW, COORD_HIGH), make_point(COORD_HIGH, COORD_HIGH, COORD_HIGH));
+    foreach (points[i]) expect_at(points[i], i % 2 == 1, "ends of the range");
+
+    // equal corners take out every copy of one point and nothing next to it
+    p = make_point(300, -200, 50);
+    repeat (4) insert(p);
+    points.delete();
+    for (int k = 0; k < 3; k++) begin
+      point_t below = p;
+      point_t above = p;
+      below[16 * k +: 16] = below[16 * k +: 16] - 16'd1;
+      above[16 * k +: 16] = above[16 * k +: 16] + 16'd1;
+      points.push_back(below);
+      points.push_back(above);
+      insert(below);
+      insert(above);
+    end
+    sync(word);
+    miss_before = counter_of(word, 5);
+    box_delete(p, p);
+    expect_at(p, 1'b0, "box of one point");
+    probe(points, points.size());
+    delete_point(p);
+    sync(word);
+    if (counter_of(word, 5) - miss_before != 1) fail("a delete of a point that a box of one point took out is not one delete_miss");
+    insert(p);
+    expect_at(p, 1'b1, "a point inserted again after its box");
+    box_delete(p, p);
+    expect_at(p, 1'b0, "box of one point, second time");
+
+    // small cells, so that one box spans several cells of every tile
+    clear_map();
+    set_cell_size(6);
+    fill_box(160, -512, 511, -512, 511, -300, 300);
+    sync_quiet();
+    low = make_point(-300, -250, -200);
+    high = make_point(200, 260, 100);
+    live_inside(low, high, points);
+    box_delete(low, high);
+    sync_quiet();
+    probe(points, 32);
+    repeat (32) void'(query(random_point(-512, 511, -512, 511, -300, 300)));
+    wait_queries();
+  endtask
+
+  // Inserts behind a box into the subtree it flagged, through that node, and deletes of the
+  // points it took out. In the first round a job over the whole of tile 0 holds the engine's
+  // rebuild, so the request that the box raises in tile 2 waits and the inserts meet the flag.
+  task automatic test_box_inserts();
+    logic [R_W-1:0] word;
+    point_t big[$];
+    point_t big_order[$];
+    point_t points[$];
+    point_t order[$];
+    point_t members[$];
+    point_t again[$];
+    point_t low;
+    point_t high;
+    point_t ahead;
+    int parent[$];
+    int left[$];
+    int right[$];
+    int depth[$];
+    int size[$];
+    int jobs;
+    int miss_before;
+    int node;
+    bit used[point_t];
+    box_start();
+    set_thresholds(15, 15);
+    distinct_points(0, 200, used, big);
+    balanced_order(big, big_order);
+    distinct_points(2, 255, used, points);
+    balanced_order(points, order);
+    balanced_shape(order.size(), parent, left, right, depth, size);
+    foreach (order[i]) begin
+      insert(order[i]);
+      if (i < big_order.size()) insert(big_order[i]);
+      throttle(32);
+    end
+    repeat (30) insert(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300));
+    repeat (30) insert(random_point_in_tile(3, -2048, 2047, -2048, 2047, -300, 300));
+    sync(word);
+    jobs = counter_of(word, 6);
+
+    for (int round = 0; round < 2; round++) begin
+      // round 0: a subtree of 63 points under a whole-tile job in tile 0; round 1: one of 15
+      node = (round == 0) ? 4 : left[left[6]];
+      if (round == 0) begin
+        set_thresholds(0, 15);
+        delete_point(big_order[big_order.size() - 1]);
+        set_thresholds(15, 15);
+      end
+      subtree_of(order, left, right, node, members);
+      bounds_of(members, low, high);
+      ahead = make_point(($signed(low[15:0]) + $signed(high[15:0])) / 2, ($signed(low[31:16]) + $signed(high[31:16])) / 2,
+                         ($signed(low[47:32]) + $signed(high[47:32])) / 2);
+      insert(ahead);
+      box_delete(low, high);
+
+      // behind the box: copies of removed points, points one unit above them, the point
+      // that the box took out ahead of it, and updates for the tile under the job
+      again.delete();
+      for (int j = 0; j < members.size() && again.size() < 12; j += 3) begin
+        point_t shifted = members[j];
+        shifted[47:32] = shifted[47:32] + 16'd1;
+        again.push_back(members[j]);
+        again.push_back(shifted);
+        insert(members[j]);
+        insert(shifted);
+      end
+      insert(ahead);
+      again.push_back(ahead);
+      if (round == 0) begin
+        repeat (3) insert(random_point_in_tile(0, -2048, 2047, -2048, 2047, -300, 300));
+      end
+      sync_quiet();
+      probe(again, again.size());
+      probe(members, 32);
+
+      // deletes of removed points are misses, and of copies inserted again are not
+      sync(word);
+      miss_before = counter_of(word, 5);
+      for (int j = 1; j < members.size() && j < 16; j += 3) delete_point(members[j]);
+      delete_point(members[0]);
+      sync(word);
+      if (counter_of(word, 5) - miss_before != 5) begin
+        fail($sformatf("round %0d: %0d delete misses after a box, expected 5", round, counter_of(word, 5) - miss_before));
+      end
+      expect_at(members[0], 1'b0, "a copy inserted behind a box, then deleted");
+      expect_at(members[3], 1'b1, "a copy inserted behind a box");
+      wait_jobs(jobs, 200, 100, word);
+      if (counter_of(word, 6) <= jobs) fail($sformatf("round %0d: no job after the box flagged a subtree", round));
+      wait_jobs_idle(500, word);
+      jobs = counter_of(word, 6);
+      probe(again, again.size());
+    end
+    probe(order, 40);
+    set_thresholds(11, 8);
+  endtask
+
+  // A box right behind the insert that asks for a job, at delays that put it before the
+  // grant, during the job and near its swap and release, with searches running.
+  task automatic test_box_rebuild();
+    logic [R_W-1:0] word;
+    point_t held[$];
+    point_t low;
+    point_t high;
+    point_t p;
+    int delays[6] = '{0, 30, 150, 600, 1500, 3000};
+    int jobs;
+    box_start();
+    region_half = 4096;
+    fill(300, 4096, 300);
+    traffic_on = 1'b1;
+    traffic_depth = 24;
+    sync(word);
+    foreach (delays[trial]) begin
+      int t = trial % TILES;
+      wait_jobs_idle(500, word);
+      jobs = counter_of(word, 6);
+      p = random_point_in_tile(t, -4096, 4095, -4096, 4095, -300, 300);
+      set_thresholds(8, 8);
+      insert(p);
+      set_thresholds(11, 8);
+      wait_updates_sent();
+      wait_core(delays[trial]);
+      low = clamped_point($signed(p[15:0]) - 1500, $signed(p[31:16]) - 1500, -200);
+      high = clamped_point($signed(p[15:0]) + 1500, $signed(p[31:16]) + 1500, 300);
+      box_delete(low, high);
+      repeat (3) insert(random_point_in_box(low, high));
+      sync(word);
+      note($sformatf("box %0d cycles after a job was asked for in tile %0d: jobs_done %0d to %0d", delays[trial], t, jobs,
+                     counter_of(word, 6)));
+      // Searches keep running, so the probes are queued behind them and not waited for.
+      live_inside(low, high, held);
+      for (int i = 0; i < held.size() && i < 8; i++) void'(query(held[i]));
+      repeat (12) void'(query(random_point_in_box(low, high)));
+      fill(20, 4096, 300);
+    end
+    traffic_on = 1'b0;
+    wait_queries();
+  endtask
+
+  // Boxes while searches run near them: a query accepted before the box's completion may
+  // still return its points, one accepted after the status behind it has returned may not.
+  task automatic test_box_search();
+    point_t held[$];
+    point_t low;
+    point_t high;
+    box_start();
+    region_half = 2048;
+    fill(400, 2048, 300);
+    sync_quiet();
+    traffic_on = 1'b1;
+    traffic_depth = 48;
+    for (int round = 0; round < 8; round++) begin
+      int x = random_range(-1800, 1800);
+      int y = random_range(-1800, 1800);
+      int half = random_range(200, 900);
+      if (round == 4) traffic_kind = 1;
+      low = make_point(x - half, y - half, random_range(-300, 0));
+      high = make_point(x + half, y + half, random_range(0, 300));
+      repeat (12) void'(query(random_point_in_box(low, high)));
+      box_delete(low, high);
+      void'(send_status());
+      repeat (12) void'(query(random_point_in_box(low, high)));
+      wait_core(random_range(0, 400));
+      repeat (6) insert(random_point_in_box(low, high));
+      if (round % 2 == 1) begin
+        sync_quiet();
+        live_inside(low, high, held);
+        repeat (12) void'(query(random_point_in_box(low, high)));
+      end
+    end
+    sync_quiet();
+    traffic_on = 1'b0;
+    wait_queries();
+    probe(live_list, 48);
+  endtask
+
+  // A box, then a clear; a cell size behind a box that took out every point is ignored.
+  task automatic test_box_clear();
+    logic [R_W-1:0] word;
+    point_t full_low = make_point(COORD_LOW, COORD_LOW, COORD_LOW);
+    point_t full_high = make_point(COORD_HIGH, COORD_HIGH, COORD_HIGH);
+    int ignored_before;
+    int size_ignored_before;
+    box_start();
+    fill(120, 3000, 300);
+    sync_quiet();
+
+    // box, clear and new points with queries queued and running
+    traffic_on = 1'b1;
+    traffic_depth = 40;
+    wait_core(200);
+    box_delete(make_point(-1000, -1000, -300), make_point(1000, 1000, 300));
+    clear_map();
+    fill(60, 3000, 300);
+    sync(word);
+    size_ignored_before = counter_of(word, 2);
+
+    // every point taken out by a box: the map is still not empty for a cell size
+    box_delete(full_low, full_high);
+    set_cell_size(8);
+    sync(word);
+    if (int'(word[407:404]) != CELL_SIZE_DEFAULT) fail("a cell size behind a box that took out every point was taken");
+    if (counter_of(word, 2) - size_ignored_before != 1) fail("a cell size behind a box that took out every point was not counted");
+    traffic_on = 1'b0;
+    wait_queries();
+    query_wait(make_point(100, -100, 0), word);
+    check_all_missing(word, 0, "after a box over the whole map");
+
+    // boxes on a cleared map change nothing, and the cell size is then taken
+    clear_map();
+    sync(word);
+    ignored_before = counter_of(word, 3);
+    box_delete(full_low, full_high);
+    box_delete(full_high, full_low);
+    set_cell_size(8);
+    sync(word);
+    if (int'(word[407:404]) != 8) fail("a cell size on a cleared map behind two boxes was not taken");
+    if (counter_of(word, 3) - ignored_before != 1) fail("ignored_box did not count exactly the empty one of two boxes");
+
+    // box, clear, cell size and box in one burst with queries in flight
+    fill(100, 3000, 300);
+    sync_quiet();
+    traffic_on = 1'b1;
+    wait_core(100);
+    box_delete(make_point(0, 0, -300), make_point(2000, 2000, 300));
+    clear_map();
+    set_cell_size(CELL_SIZE_DEFAULT);
+    fill(80, 3000, 300);
+    box_delete(make_point(-2000, -2000, -300), make_point(0, 0, 300));
+    sync(word);
+    if (int'(word[407:404]) != CELL_SIZE_DEFAULT) fail("a cell size behind a box and a clear was not taken");
+    wait_core(300);
+    traffic_on = 1'b0;
+    wait_queries();
+    probe(live_list, 32);
+  endtask
+
+  // The drift run with boxes as the trailing deletes: each box takes out every point behind
+  // the window. +box_drift_live and +box_drift_inserts set the live points a tile and the
+  // inserts. Every refusal is an error.
+  task automatic test_box_drift();
+    logic [R_W-1:0] word;
+    int live = 100;
+    int inserts = 800;
+    int step_x = 4;
+    int front = -29000;
+    int y_low = 6000;
+    int depth_of_window;
+    int refused_before[2];
+    int total;
+    void'($value$plusargs("box_drift_live=%d", live));
+    void'($value$plusargs("box_drift_inserts=%d", inserts));
+    box_start();
+    watchdog_cycles = total_cycles + longint'(inserts) * 1500 + 400000;
+    // A point lands uniformly in the 2,048 units behind the front, so a window of 1,024 +
+    // live x 16 units keeps about that many points a tile.
+    depth_of_window = 1024 + live * TILES * step_x;
+    region_y = y_low + 2048;
+    region_half = 2048;
+    sync(word);
+    refused_before = refused_total;
+    for (int step = 0; step < inserts / TILES; step++) begin
+      front += TILES * step_x;
+      region_x = front - depth_of_window / 2;
+      for (int t = 0; t < TILES; t++) insert(random_point_in_tile(t, front - 2048, front - 1, y_low, y_low + 4095, -300, 300));
+      if (step % 8 == 7) begin
+        box_delete(make_point(COORD_LOW, COORD_LOW, COORD_LOW), make_point(front - depth_of_window - 1, COORD_HIGH, COORD_HIGH));
+      end
+      if (outstanding.size() + q_fifo.size() < 2) void'(query(traffic_point()));
+      if (step % 16 == 15) void'(send_status());
+      throttle(32);
+    end
+    sync(word);
+    wait_queries();
+    total = tile_min[0] + tile_min[1] + tile_min[2] + tile_min[3];
+    note($sformatf("box drift: %0d inserts, tiles hold %0d %0d %0d %0d points, jobs_done %0d", inserts, tile_min[0],
+                   tile_min[1], tile_min[2], tile_min[3], counter_of(word, 6)));
+    foreach (tile_min[t]) begin
+      if (tile_min[t] * 8 < total) fail($sformatf("tile %0d holds %0d of %0d points", t, tile_min[t], total));
+    end
+    if (refused_total[0] != refused_before[0] || refused_total[1] != refused_before[1]) begin
+      fail($sformatf("box drift: %0d inserts refused as full and %0d by depth", refused_total[0] - refused_before[0],
+                     refused_total[1] - refused_before[1]));
+    end
+    probe(live_list, 32);
+  endtask
+
+  // The deleted-node run with a box as the deletes: tile 1 holds 767 points in balanced order,
+  // a box takes out every point with z from -300 to -66, about 300 of them, cutting through
+  // the tree, and inserts bring the tile to 768 live points. That takes more than the tile's
+  // 1,024 nodes, so it must get the flagged nodes back. Each of those inserts must be
+  // accepted, and one more must be refused as full.
+  task automatic test_box_capacity();
+    logic [R_W-1:0] word;
+    point_t points[$];
+    point_t order[$];
+    bit used[point_t];
+    int refused_before[2];
+    int inserts_before;
+    int needed;
+    box_start();
+    set_thresholds(15, 15);
+    distinct_points(1, INNER_BUILT, used, points);
+    balanced_order(points, order);
+    foreach (order[i]) begin
+      insert(order[i]);
+      if (i % 64 == 63) void'(send_status());
+      throttle(32);
+    end
+    sync(word);
+    box_delete(make_point(COORD_LOW, COORD_LOW, -300), make_point(COORD_HIGH, COORD_HIGH, -66));
+    sync(word);
+    needed = LIVE_LIMIT - tile_min[1];
+    note($sformatf("box capacity: tile 1 holds %0d live points in %0d nodes, %0d inserts to %0d", tile_min[1], INNER_BUILT,
+                   needed, LIVE_LIMIT));
+    refused_before = refused_total;
+    inserts_before = inserts_confirmed;
+    first_refusal_from = -1;
+    for (int i = 0; i < needed; i++) begin
+      point_t p;
+      do p = random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300);
+      while (used.exists(p));
+      used[p] = 1'b1;
+      insert(p);
+      if (i % 32 == 31) void'(send_status());
+      throttle(32);
+    end
+    sync(word);
+    if (first_refusal_from >= 0) begin
+      fail($sformatf("box capacity: first refusal among inserts %0d to %0d of the fill, with %0d to %0d live points in tile 1",
+                     first_refusal_from - inserts_before + 1, first_refusal_to - inserts_before, first_refusal_live_low[1],
+                     first_refusal_live_high[1]));
+    end
+    if (tile_min[1] != LIVE_LIMIT) fail($sformatf("box capacity: tile 1 holds %0d live points, expected %0d", tile_min[1], LIVE_LIMIT));
+    insert(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300));
+    sync(word);
+    if (refused_total[0] - refused_before[0] != 1 || refused_total[1] != refused_before[1]) begin
+      fail($sformatf("box capacity: %0d refused as full and %0d by depth, expected 1 and 0", refused_total[0] - refused_before[0],
+                     refused_total[1] - refused_before[1]));
+    end
+    repeat (40) void'(query(random_point_in_tile(1, -2048, 2047, -2048, 2047, -300, 300)));
+    wait_queries();
+    set_thresholds(11, 8);
+  endtask
+
+  // The workload with boxes in its mix, on the map that the workload run left. A job is
+  // asked for before the window opens, and small boxes with inserts behind them go in while
+  // searches run. The boxes raise deleted-share jobs of their own, and a box waits in a tile
+  // with a job until its release, so the window must hold at least one swap.
+  task automatic test_box_workload();
+    logic [R_W-1:0] idle_word;
+    logic [R_W-1:0] start;
+    logic [R_W-1:0] stop;
+    longint visits;
+    longint cycles;
+    longint rate;
+    longint target = 8 * TILES * SEARCH_SLOTS * 1000 / (10 * PHASES);
+    bit within_job = 1'b0;
+    int window = 3000;
+    traffic_on = 1'b0;
+    wait_queries();
+    region_x = 0;
+    region_y = 0;
+    region_half = 4096;
+    traffic_kind = 0;
+    traffic_on = 1'b1;
+    traffic_depth = 160;
+    wait_core(1000);
+    for (int attempt = 0; attempt < 3 && !within_job; attempt++) begin
+      wait_jobs_idle(1500, idle_word);
+      set_thresholds(8, 8);
+      insert(random_point_in_tile(attempt % TILES, -4096, 4095, -4096, 4095, -300, 300));
+      set_thresholds(11, 8);
+      sync(start);
+      for (int k = 0; k < 5; k++) begin
+        int x = random_range(-3800, 3800);
+        int y = random_range(-3800, 3800);
+        point_t low = make_point(x - 200, y - 200, COORD_LOW);
+        point_t high = make_point(x + 200, y + 200, COORD_HIGH);
+        wait_core(window / 5);
+        box_delete(low, high);
+        repeat (4) insert(random_point_in_box(low, make_point(x + 200, y + 200, 300)));
+      end
+      sync(stop);
+      within_job = counter_of(stop, 6) != counter_of(start, 6);
+      $display("box workload window %0d: jobs_done %0d before, %0d at its start, %0d at its end", attempt,
+               counter_of(idle_word, 6), counter_of(start, 6), counter_of(stop, 6));
+    end
+    if (!within_job) fail("no box workload window held a job's swap");
+    visits = visits_of(stop) - visits_of(start);
+    cycles = longint'(counter_of(stop, 7)) - longint'(counter_of(start, 7));
+    rate = cycles > 0 ? 1000 * visits / cycles : 0;
+    $display("box workload: %0d visits in %0d cycles, %0d per 1000 cycles, target %0d", visits, cycles, rate, target);
+    $display("FIGURE box_visits_per_kcycle %0d", rate);
+    if (rate < target) fail($sformatf("box workload: %0d visits per 1000 cycles, below %0d", rate, target));
+    traffic_on = 1'b0;
+    wait_queries();
+  endtask
+
+  // +test takes a list of runs separated by commas, which run one after another on the same
+  // engine, so that the box runs share the simulations of the base's runs.
   task automatic run_test();
-    case (test_name)
+    string names[$];
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      longint first_cycle = total_cycles;
+      if (i > 0) watchdog_cycles = total_cycles + 600000;
+      run_one(names[i]);
+      $display("phase %s: %0d core cycles", names[i], total_cycles - first_cycle);
+    end
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "random": test_random();
       "rebuild": test_rebuild();
       "grid": test_grid();
@@ -3997,7 +4814,16 @@
       "reset": test_reset();
       "reset_sweep": test_reset_sweep();
       "workload": test_workload();
-      default: fail($sformatf("unknown test %s", test_name));
+      "box_shapes": test_box_shapes();
+      "box_edges": test_box_edges();
+      "box_inserts": test_box_inserts();
+      "box_rebuild": test_box_rebuild();
+      "box_search": test_box_search();
+      "box_clear": test_box_clear();
+      "box_drift": test_box_drift();
+      "box_capacity": test_box_capacity();
+      "box_workload": test_box_workload();
+      default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
@@ -4063,6 +4889,8 @@
              results_checked, results_across_clear, statuses_checked, probes_resolved);
     $display("ports: %0d queries taken, q_ready low for %0d offered cycles, u_ready low for %0d, r_valid held for %0d",
              q_transfers, q_stalls, u_stalls, r_held);
+    $display("boxes: %0d applied, %0d copies taken out; run of %0d core cycles", boxes_applied, box_copies_removed,
+             total_cycles);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin

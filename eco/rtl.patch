diff --git a/rtl/kdt_pkg.sv b/rtl/kdt_pkg.sv
index 8159866..077eb77 100644
--- a/rtl/kdt_pkg.sv
+++ b/rtl/kdt_pkg.sv
@@ -25,6 +25,7 @@ package kdt_pkg;
   localparam int JOB_LIMIT = 512;
   localparam int RECLAIM_NODES = 64;
   localparam int DEEP_LEVEL = 15;
+  localparam int UPDATE_ENTRY_W = 3 * IDX_W + 1;
 
   // top ports
   localparam int Q_W = 64;
diff --git a/rtl/kdt_tile.sv b/rtl/kdt_tile.sv
index 3e80f73..84a4df8 100644
--- a/rtl/kdt_tile.sv
+++ b/rtl/kdt_tile.sv
@@ -62,6 +62,7 @@ module kdt_tile
   logic                  upd_valid_q;
   logic [3:0]            upd_opcode_q;
   logic [POINT_W-1:0]    upd_point_q;
+  logic [POINT_W-1:0]    upd_high_q;
   logic                  rb_grant_q;
   logic                  rt_valid_q;
   logic [3:0]            rt_type_q;
@@ -89,6 +90,7 @@ module kdt_tile
     accept_slot_q <= accept_slot;
     upd_opcode_q <= upd_data[99:96];
     upd_point_q <= upd_data[POINT_W-1:0];
+    upd_high_q <= upd_data[2*POINT_W-1:POINT_W];
     rt_type_q <= rt_data[RB_W-1 -: 4];
     rt_payload_q <= rt_data[59:0];
   end
@@ -112,12 +114,12 @@ module kdt_tile
   logic                  update_stack;
   logic                  update_stack_write;
   logic [4:0]            update_stack_position;
-  logic [IDX_W-1:0]      update_stack_wdata;
+  logic [UPDATE_ENTRY_W-1:0] update_stack_wdata;
   logic                  update_v0;
   logic                  update_v1;
   logic                  update_v2;
   logic [3*64-1:0]       update_node;
-  logic [IDX_W-1:0]      update_stack_rdata;
+  logic [UPDATE_ENTRY_W-1:0] update_stack_rdata;
   logic [7:0]            running;
 
   logic                  read_enable;
@@ -193,6 +195,7 @@ module kdt_tile
     .upd_valid      (upd_valid_q),
     .upd_opcode     (upd_opcode_q),
     .upd_point      (upd_point_q),
+    .upd_high       (upd_high_q),
     .rb_grant       (rb_grant_q),
     .rt_valid       (rt_valid_q),
     .rt_type        (rt_type_q),
diff --git a/rtl/kdt_tile_search.sv b/rtl/kdt_tile_search.sv
index 759fbc4..a2514b9 100644
--- a/rtl/kdt_tile_search.sv
+++ b/rtl/kdt_tile_search.sv
@@ -39,12 +39,12 @@ module kdt_tile_search
   input  logic                 update_stack,
   input  logic                 update_stack_write,
   input  logic [4:0]           update_stack_position,
-  input  logic [IDX_W-1:0]     update_stack_wdata,
+  input  logic [UPDATE_ENTRY_W-1:0] update_stack_wdata,
   output logic                 update_v0,
   output logic                 update_v1,
   output logic                 update_v2,
   output logic [3*64-1:0]      update_node,
-  output logic [IDX_W-1:0]     update_stack_rdata,
+  output logic [UPDATE_ENTRY_W-1:0] update_stack_rdata,
   output logic [7:0]           running,
 
   // node store and stack
@@ -427,7 +427,7 @@ module kdt_tile_search
     v0 = ring[0];
     stack_wdata = {1'b0, floor_code(ring[0].below), ring[0].top_bound, ring[0].top_index};
     if (ring[0].hold) begin
-      stack_wdata = {54'd0, update_stack_wdata};
+      stack_wdata = 64'(update_stack_wdata);
     end
 
     if (plan_active && !plan_pop) begin
@@ -457,7 +457,7 @@ module kdt_tile_search
   assign update_v1 = ring[1].hold;
   assign update_v2 = ring[2].hold;
   assign update_node = s2_node;
-  assign update_stack_rdata = stack_rdata[IDX_W-1:0];
+  assign update_stack_rdata = stack_rdata[UPDATE_ENTRY_W-1:0];
 
   // V1: bank data and stack refill
   context_t v1;
diff --git a/rtl/kdt_tile_update.sv b/rtl/kdt_tile_update.sv
index 0b70a46..1e08e75 100644
--- a/rtl/kdt_tile_update.sv
+++ b/rtl/kdt_tile_update.sv
@@ -1,10 +1,11 @@
-// Update context of one tile, for inserts, deletes and the walks of a rebuild job. It reads
-// nodes in the last phase's rounds that it wins and writes them through a one-node buffer into
-// banks that no search reads in that cycle. Inserts and deletes walk twice, so that a refused
-// insert or a missed delete writes nothing. Nodes that a delete or a swap unlinks, and the old
-// copy of a job's subtree, are freed only after every search that was running at the unlink
-// has finished. An insert that finds the free list short waits here for a reclaim job, and one
-// that would go too deep waits for a job on its own path before it is refused.
+// Update context of one tile, for inserts, deletes, box deletes and the walks of a rebuild job.
+// It reads nodes in the last phase's rounds that it wins and writes them through a one-node
+// buffer into banks that no search reads in that cycle. Inserts and deletes walk twice, so that
+// a refused insert or a missed delete writes nothing, while a box walks the tree once. Nodes
+// that a delete or a swap unlinks, and the old copy of a job's subtree, are freed only after
+// every search that was running at the unlink has finished. An insert that finds the free list
+// short waits here for a reclaim job, and one that would go too deep waits for a job on its own
+// path before it is refused.
 module kdt_tile_update
   import kdt_pkg::*;
 (
@@ -16,6 +17,7 @@ module kdt_tile_update
   input  logic                 upd_valid,
   input  logic [3:0]           upd_opcode,
   input  logic [POINT_W-1:0]   upd_point,
+  input  logic [POINT_W-1:0]   upd_high,
   input  logic                 rb_grant,
   input  logic                 rt_valid,
   input  logic [3:0]           rt_type,
@@ -40,12 +42,12 @@ module kdt_tile_update
   output logic                 stack,
   output logic                 stack_write,
   output logic [4:0]           stack_position,
-  output logic [IDX_W-1:0]     stack_wdata,
+  output logic [UPDATE_ENTRY_W-1:0] stack_wdata,
   input  logic                 v0,
   input  logic                 v1,
   input  logic                 v2,
   input  logic [3*64-1:0]      node,
-  input  logic [IDX_W-1:0]     stack_rdata,
+  input  logic [UPDATE_ENTRY_W-1:0] stack_rdata,
   input  logic [7:0]           running,
 
   // node writes
@@ -65,6 +67,7 @@ module kdt_tile_update
     S_INS_ALLOCATED,
     S_INS_BEGIN2,
     S_INS_WALK2,
+    S_INS_PUSH,
     S_INS_LINK,
     S_INS_ROOT,
     S_DEL_WALK1,
@@ -93,7 +96,10 @@ module kdt_tile_update
     S_REL_POP,
     S_JOB_END,
     S_RETIRE_NODE,
-    S_RETIRE_END
+    S_RETIRE_END,
+    S_BOX_NODE,
+    S_BOX_POP,
+    S_BOX_FINISH
   } step_t;
 
   typedef struct packed {
@@ -109,6 +115,13 @@ module kdt_tile_update
     logic [IDX_W-1:0]   deleted;
   } node_t;
 
+  // stack entry of the box walk, of which the other walks use the index alone
+  typedef struct packed {
+    logic [IDX_W-1:0] tally;
+    logic [IDX_W:0]   child;
+    logic [IDX_W-1:0] index;
+  } entry_t;
+
   function automatic node_t unpack_node(logic [3*64-1:0] w);
     node_t n;
     n.point = w[POINT_W-1:0];
@@ -146,6 +159,15 @@ module kdt_tile_update
     return w;
   endfunction
 
+  // word 2 of a child that an insert's push-down flags
+  function automatic logic [3*64-1:0] flag_subtree(logic [3*64-1:0] w);
+    node_t f;
+    f = unpack_node(w);
+    f.subtree_deleted = 1'b1;
+    f.deleted = f.size;
+    return pack_node(f);
+  endfunction
+
   function automatic logic [POINT_W-1:0] widen_low(logic [POINT_W-1:0] low, logic [POINT_W-1:0] p);
     logic [POINT_W-1:0] r;
     for (int k = 0; k < 3; k++) begin
@@ -191,10 +213,11 @@ module kdt_tile_update
   logic [3:0]            alpha_bal;
   logic [3:0]            alpha_del;
 
-  // command
+  // command, with the low corner of a box in point
   logic                  command_pending;
   logic [3:0]            opcode;
   logic [POINT_W-1:0]    point;
+  logic [POINT_W-1:0]    high_corner;
   logic                  grant_pending;
   logic                  deep_wait;
   logic                  deep_own;
@@ -215,7 +238,7 @@ module kdt_tile_update
   logic [IDX_W:0]        pivot_other;
   logic [IDX_W:0]        replacement;
   logic [3*64-1:0]       node_word;
-  logic [IDX_W-1:0]      popped;
+  entry_t                popped;
   logic                  previous_valid;
   logic [IDX_W-1:0]      previous_size;
   logic [IDX_W-1:0]      previous_deleted;
@@ -225,6 +248,13 @@ module kdt_tile_update
   logic                  qualified;
   logic                  deep;
   logic [IDX_W-1:0]      new_index;
+  logic                  pushed;
+  logic                  push_right;
+
+  // box walk
+  logic [IDX_W-1:0]      box_tally;
+  logic [IDX_W-1:0]      box_carry;
+  logic                  box_request;
 
   // kept path, or a reclaim request without one
   logic                  path_valid;
@@ -272,7 +302,7 @@ module kdt_tile_update
   logic                  request_stack;
   logic                  request_stack_write;
   logic [4:0]            request_stack_position;
-  logic [IDX_W-1:0]      request_stack_wdata;
+  entry_t                request_stack_wdata;
   logic                  request_served;
 
   // write buffer
@@ -390,6 +420,8 @@ module kdt_tile_update
     widened.low = widen_low(n.low, point);
     widened.high = widen_high(n.high, point);
     widened.size = size_plus;
+    widened.point_deleted = n.point_deleted | n.subtree_deleted;
+    widened.subtree_deleted = 1'b0;
   end
 
   node_t leaf;
@@ -419,14 +451,62 @@ module kdt_tile_update
     rebuilt.size = rebuilt_size;
   end
 
-  // Outputs
-
   logic skip_subtree;
   logic live_point;
 
   assign skip_subtree = n.subtree_deleted || n.deleted == n.size;
   assign live_point = !skip_subtree && !n.point_deleted;
 
+  // box tests on the node just read
+  logic box_miss;
+  logic box_cover;
+  logic box_point;
+
+  always_comb begin
+    box_miss = 1'b0;
+    box_cover = 1'b1;
+    box_point = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      if ($signed(n.high[k*COORD_W +: COORD_W]) < $signed(point[k*COORD_W +: COORD_W])
+          || $signed(n.low[k*COORD_W +: COORD_W]) > $signed(high_corner[k*COORD_W +: COORD_W])) begin
+        box_miss = 1'b1;
+      end
+      if ($signed(n.low[k*COORD_W +: COORD_W]) < $signed(point[k*COORD_W +: COORD_W])
+          || $signed(n.high[k*COORD_W +: COORD_W]) > $signed(high_corner[k*COORD_W +: COORD_W])) begin
+        box_cover = 1'b0;
+      end
+      if ($signed(n.point[k*COORD_W +: COORD_W]) < $signed(point[k*COORD_W +: COORD_W])
+          || $signed(n.point[k*COORD_W +: COORD_W]) > $signed(high_corner[k*COORD_W +: COORD_W])) begin
+        box_point = 1'b0;
+      end
+    end
+  end
+
+  // node that the box walk writes, covered or finished with its tally
+  node_t            boxed;
+  logic [IDX_W-1:0] box_added;
+  logic             boxed_heavy;
+
+  always_comb begin
+    box_added = (step == S_BOX_FINISH) ? box_tally : IDX_W'(1);
+    boxed = n;
+    if (step == S_BOX_NODE && box_cover) begin
+      boxed.subtree_deleted = 1'b1;
+      boxed.deleted = n.size;
+    end else begin
+      boxed.point_deleted = n.point_deleted | box_point;
+      boxed.deleted = n.deleted + box_added;
+    end
+  end
+
+  assign boxed_heavy = heavy(boxed.deleted, n.size, alpha_del);
+
+  logic [IDX_W-1:0] popped_tally;
+
+  assign popped_tally = popped.tally + box_carry;
+
+  // Outputs
+
   assign upd_done = step == S_FINISH && !write_pending;
   assign upd_status = status;
   assign rb_done = (step == S_JOB_END && !write_pending) || step == S_JOB_DROP;
@@ -464,6 +544,7 @@ module kdt_tile_update
       deep_wait <= 1'b0;
       deep_own <= 1'b0;
       rb_req <= 1'b0;
+      box_request <= 1'b0;
       path_valid <= 1'b0;
       reclaim <= 1'b0;
       collect_valid <= 1'b0;
@@ -478,6 +559,7 @@ module kdt_tile_update
         command_pending <= 1'b1;
         opcode <= upd_opcode;
         point <= upd_point;
+        high_corner <= upd_high;
         reclaim_tried <= 1'b0;
       end
       if (rb_grant) begin
@@ -552,6 +634,12 @@ module kdt_tile_update
                   issue_read(root_index, S_DEL_WALK1);
                 end
               end
+              OP_BOX_DELETE: begin
+                if (root_valid) begin
+                  depth <= 5'd1;
+                  issue_read(root_index, S_BOX_NODE);
+                end
+              end
               OP_THRESHOLDS: begin
                 alpha_bal <= point[3:0];
                 alpha_del <= point[7:4];
@@ -581,7 +669,11 @@ module kdt_tile_update
             request_served <= 1'b1;
           end else if (request_served && request_read && v2) begin
             request_served <= 1'b0;
-            node_word <= node;
+            if (after == S_INS_PUSH) begin
+              post_write(request_index, 3'b100, flag_subtree(node));
+            end else begin
+              node_word <= node;
+            end
             step <= after;
           end else if (request_served && !request_read && v1) begin
             request_served <= 1'b0;
@@ -596,6 +688,10 @@ module kdt_tile_update
             deep_own <= 1'b0;
             step <= S_IDLE;
           end
+          if (box_request) begin
+            box_request <= 1'b0;
+            rb_req <= 1'b1;
+          end
         end
 
         // First insert walk: place and depth, no writes. An insert that would go too deep is held
@@ -649,6 +745,7 @@ module kdt_tile_update
         S_INS_BEGIN2: begin
           previous_valid <= 1'b0;
           qualified <= 1'b0;
+          pushed <= 1'b0;
           if (root_valid) begin
             depth <= 5'd1;
             issue_read(root_index, S_INS_WALK2);
@@ -658,12 +755,17 @@ module kdt_tile_update
           end
         end
 
-        // second insert walk: widen, count, then the leaf and its link
+        // Second insert walk: widen, count, then the leaf and its link. A subtree-deleted node
+        // first passes its flag to its children, so that the new point is not hidden under it.
         S_INS_WALK2: begin
           if (!path_valid) begin
             path[depth-5'd1] <= current;
           end
-          if (child[IDX_W]) begin
+          if (n.subtree_deleted && !pushed && (n.left[IDX_W] || n.right[IDX_W])) begin
+            push_right <= n.left[IDX_W] && n.right[IDX_W];
+            read_child(n.left[IDX_W] ? n.left[IDX_W-1:0] : n.right[IDX_W-1:0]);
+          end else if (child[IDX_W]) begin
+            pushed <= 1'b0;
             post_write(current, 3'b111, pack_node(widened));
             previous_valid <= 1'b1;
             previous_size <= size_plus;
@@ -685,6 +787,17 @@ module kdt_tile_update
           end
         end
 
+        // The child's flagged word was posted as it was read.
+        S_INS_PUSH: begin
+          if (push_right) begin
+            push_right <= 1'b0;
+            read_child(n.right[IDX_W-1:0]);
+          end else if (!write_pending) begin
+            pushed <= 1'b1;
+            step <= S_INS_WALK2;
+          end
+        end
+
         S_INS_LINK: begin
           if (!write_pending) begin
             node_t linked;
@@ -736,6 +849,9 @@ module kdt_tile_update
             previous_valid <= 1'b0;
             qualified <= 1'b0;
             issue_read(root_index, S_DEL_WALK2);
+          end else if (n.subtree_deleted) begin
+            status <= UPD_DELETE_MISS;
+            step <= S_FINISH;
           end else if (child[IDX_W]) begin
             if (n.point_deleted && other_empty) begin
               run_valid <= 1'b1;
@@ -925,7 +1041,7 @@ module kdt_tile_update
         end
 
         S_RECLAIM_POP: begin
-          issue_read(popped, S_RECLAIM_NODE);
+          issue_read(popped.index, S_RECLAIM_NODE);
         end
 
         // the found node's path for the swap, down its point's insert path
@@ -962,7 +1078,7 @@ module kdt_tile_update
         end
 
         S_FLAT_POP: begin
-          issue_read(popped, S_FLAT_NODE);
+          issue_read(popped.index, S_FLAT_NODE);
         end
 
         S_FLAT_END: begin
@@ -1124,7 +1240,7 @@ module kdt_tile_update
         end
 
         S_REL_POP: begin
-          issue_read(popped, S_REL_NODE);
+          issue_read(popped.index, S_REL_NODE);
         end
 
         S_JOB_END: begin
@@ -1158,6 +1274,59 @@ module kdt_tile_update
           end
         end
 
+        // Box walk, depth-first. The stack holds an entry for each level above the current
+        // node, and the tally of a finished subtree is carried up to its parent's entry.
+        S_BOX_NODE: begin
+          if (!path_valid) begin
+            path[depth-5'd1] <= current;
+          end
+          if (skip_subtree || box_miss) begin
+            box_return('0);
+          end else if (box_cover) begin
+            post_write(current, 3'b100, pack_node(boxed));
+            keep_box_path();
+            box_return(live_points);
+          end else if (n.left[IDX_W] || n.right[IDX_W]) begin
+            entry_t entry;
+            entry.index = current;
+            entry.child = (n.left[IDX_W] && n.right[IDX_W]) ? n.right : '0;
+            entry.tally = IDX_W'(live_point && box_point);
+            issue_read(n.left[IDX_W] ? n.left[IDX_W-1:0] : n.right[IDX_W-1:0], S_BOX_NODE);
+            push_entry(entry);
+            depth <= depth + 5'd1;
+          end else if (live_point && box_point) begin
+            post_write(current, 3'b100, pack_node(boxed));
+            keep_box_path();
+            box_return(IDX_W'(1));
+          end else begin
+            box_return('0);
+          end
+        end
+
+        S_BOX_POP: begin
+          if (popped.child[IDX_W]) begin
+            entry_t entry;
+            entry.index = popped.index;
+            entry.child = '0;
+            entry.tally = popped_tally;
+            issue_read(popped.child[IDX_W-1:0], S_BOX_NODE);
+            push_entry(entry);
+            depth <= depth + 5'd1;
+          end else if (popped_tally != '0) begin
+            box_tally <= popped_tally;
+            issue_read(popped.index, S_BOX_FINISH);
+          end else begin
+            box_return('0);
+          end
+        end
+
+        // The node was read again, since its write needs the whole third word.
+        S_BOX_FINISH: begin
+          post_write(current, 3'b100, pack_node(boxed));
+          keep_box_path();
+          box_return(box_tally);
+        end
+
         default: begin
           step <= S_IDLE;
         end
@@ -1186,6 +1355,53 @@ module kdt_tile_update
     write_value <= value;
   endtask
 
+  task automatic read_child(input logic [IDX_W-1:0] index);
+    request_armed <= 1'b1;
+    request_read <= 1'b1;
+    request_index <= index;
+    request_stack <= 1'b0;
+    request_stack_write <= 1'b0;
+    after <= S_INS_PUSH;
+    step <= S_READ;
+  endtask
+
+  task automatic push_entry(input entry_t entry);
+    request_stack <= 1'b1;
+    request_stack_write <= 1'b1;
+    request_stack_position <= depth - 5'd1;
+    request_stack_wdata <= entry;
+  endtask
+
+  // The first written node that is deleted-heavy keeps the path down to it. The request is
+  // raised only when the walk ends, so that a long walk never holds a grant.
+  task automatic keep_box_path();
+    if (!path_valid && boxed_heavy) begin
+      path_valid <= 1'b1;
+      path_deep <= 1'b0;
+      path_length <= depth;
+      box_request <= 1'b1;
+    end
+  endtask
+
+  // A finished subtree hands its tally to the parent's entry, or at the root ends the walk.
+  task automatic box_return(input logic [IDX_W-1:0] removed);
+    if (depth == 5'd1) begin
+      live <= live - removed;
+      flagged <= flagged + removed;
+      step <= S_FINISH;
+    end else begin
+      box_carry <= removed;
+      request_armed <= 1'b1;
+      request_read <= 1'b0;
+      request_stack <= 1'b1;
+      request_stack_write <= 1'b0;
+      request_stack_position <= depth - 5'd2;
+      depth <= depth - 5'd1;
+      after <= S_BOX_POP;
+      step <= S_READ;
+    end
+  endtask
+
   task automatic start_flatten(input logic [IDX_W-1:0] index);
     stack_depth <= '0;
     flat_count <= '0;
@@ -1200,7 +1416,7 @@ module kdt_tile_update
       request_stack <= 1'b1;
       request_stack_write <= 1'b1;
       request_stack_position <= stack_depth;
-      request_stack_wdata <= n.right[IDX_W-1:0];
+      request_stack_wdata <= UPDATE_ENTRY_W'(n.right[IDX_W-1:0]);
       stack_depth <= stack_depth + 5'd1;
     end else if (descend && (n.left[IDX_W] || n.right[IDX_W])) begin
       issue_read(n.left[IDX_W] ? n.left[IDX_W-1:0] : n.right[IDX_W-1:0], visit_step);
diff --git a/rtl/kdt_top_decoder.sv b/rtl/kdt_top_decoder.sv
index 828c75b..cc94b43 100644
--- a/rtl/kdt_top_decoder.sv
+++ b/rtl/kdt_top_decoder.sv
@@ -57,6 +57,7 @@ module kdt_top_decoder
   logic             cell_applied;
   logic             cell_ignored;
   logic             box_seen;
+  logic             box_empty;
   logic             unknown_seen;
   logic [2:0]       refused_full_hits;
   logic [2:0]       refused_depth_hits;
@@ -76,6 +77,16 @@ module kdt_top_decoder
   assign tiles_idle = (busy == '0);
   assign drained = queries_idle && !job_active && tiles_idle;
 
+  // empty box, low above high on some axis
+  always_comb begin
+    box_empty = 1'b0;
+    for (int k = 0; k < 3; k++) begin
+      if ($signed(in_data[k*COORD_W +: COORD_W]) > $signed(in_data[POINT_W + k*COORD_W +: COORD_W])) begin
+        box_empty = 1'b1;
+      end
+    end
+  end
+
   // decode
   always_comb begin
     in_pop = 1'b0;
@@ -97,9 +108,9 @@ module kdt_top_decoder
           in_pop = send_home;
         end
         OP_BOX_DELETE: begin
-          send_all = tiles_idle;
-          box_seen = tiles_idle;
-          in_pop = tiles_idle;
+          send_all = tiles_idle && !box_empty;
+          box_seen = box_empty;
+          in_pop = tiles_idle || box_empty;
         end
         OP_CELL_SIZE: begin
           cell_ignored = map_filled;

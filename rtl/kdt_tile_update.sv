// Update context of one tile, for inserts, deletes and the walks of a rebuild job. It reads
// nodes in the last phase's rounds that it wins and writes them through a one-node buffer into
// banks that no search reads in that cycle. Inserts and deletes walk twice, so that a refused
// insert or a missed delete writes nothing. Nodes that a delete or a swap unlinks, and the old
// copy of a job's subtree, are freed only after every search that was running at the unlink
// has finished. An insert that finds the free list short waits here for a reclaim job, and one
// that would go too deep waits for a job on its own path before it is refused.
module kdt_tile_update
  import kdt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // port registers
  input  logic                 upd_valid,
  input  logic [3:0]           upd_opcode,
  input  logic [POINT_W-1:0]   upd_point,
  input  logic                 rb_grant,
  input  logic                 rt_valid,
  input  logic [3:0]           rt_type,
  input  logic [59:0]          rt_payload,

  // towards the output registers
  output logic                 upd_done,
  output logic [1:0]           upd_status,
  output logic                 rb_req,
  output logic                 rb_done,
  output logic                 tr_valid,
  output logic [RB_W-1:0]      tr_data,

  // tree root for new searches
  output logic                 root_valid,
  output logic [IDX_W-1:0]     root_index,

  // rounds in the last phase
  output logic                 round_request,
  output logic                 read,
  output logic [IDX_W-1:0]     read_index,
  output logic                 stack,
  output logic                 stack_write,
  output logic [4:0]           stack_position,
  output logic [IDX_W-1:0]     stack_wdata,
  input  logic                 v0,
  input  logic                 v1,
  input  logic                 v2,
  input  logic [3*64-1:0]      node,
  input  logic [IDX_W-1:0]     stack_rdata,
  input  logic [7:0]           running,

  // node writes
  output logic                 write_request,
  output logic [IDX_W-1:0]     write_index,
  output logic [2:0]           write_mask,
  output logic [3*64-1:0]      write_data,
  input  logic                 write_grant
);

  typedef enum logic [5:0] {
    S_IDLE,
    S_READ,
    S_FINISH,
    S_INS_WALK1,
    S_INS_ALLOCATE,
    S_INS_ALLOCATED,
    S_INS_BEGIN2,
    S_INS_WALK2,
    S_INS_LINK,
    S_INS_ROOT,
    S_DEL_WALK1,
    S_DEL_WALK2,
    S_JOB_WALK,
    S_JOB_LAST,
    S_DEL_BALANCE,
    S_RECLAIM_NODE,
    S_RECLAIM_POP,
    S_RECLAIM_PATH,
    S_JOB_DROP,
    S_FLAT_NODE,
    S_FLAT_POP,
    S_FLAT_END,
    S_WB_WAIT,
    S_WB_ALLOCATE,
    S_WB_ALLOCATED,
    S_WB_WRITE,
    S_WB_INDEX,
    S_SWAP_START,
    S_SWAP_NODE,
    S_SWAP_DRAIN,
    S_SWAP_SETTLE,
    S_RELEASE_WAIT,
    S_REL_NODE,
    S_REL_POP,
    S_JOB_END,
    S_RETIRE_NODE,
    S_RETIRE_END
  } step_t;

  typedef struct packed {
    logic [POINT_W-1:0] point;
    logic [POINT_W-1:0] low;
    logic [POINT_W-1:0] high;
    logic [1:0]         axis;
    logic               point_deleted;
    logic               subtree_deleted;
    logic [IDX_W:0]     left;
    logic [IDX_W:0]     right;
    logic [IDX_W-1:0]   size;
    logic [IDX_W-1:0]   deleted;
  } node_t;

  function automatic node_t unpack_node(logic [3*64-1:0] w);
    node_t n;
    n.point = w[POINT_W-1:0];
    n.low = {w[64+16 +: 16], w[64 +: 16], w[48 +: 16]};
    n.high = {w[128 +: 16], w[64+48 +: 16], w[64+32 +: 16]};
    n.axis = w[128+16 +: 2];
    n.point_deleted = w[128+18];
    n.subtree_deleted = w[128+19];
    n.left = {w[128+30], w[128+20 +: IDX_W]};
    n.right = {w[128+41], w[128+31 +: IDX_W]};
    n.size = w[128+42 +: IDX_W];
    n.deleted = w[128+52 +: IDX_W];
    return n;
  endfunction

  function automatic logic [3*64-1:0] pack_node(node_t n);
    logic [3*64-1:0] w;
    w = '0;
    w[POINT_W-1:0] = n.point;
    w[48 +: 16] = n.low[15:0];
    w[64 +: 16] = n.low[31:16];
    w[64+16 +: 16] = n.low[47:32];
    w[64+32 +: 16] = n.high[15:0];
    w[64+48 +: 16] = n.high[31:16];
    w[128 +: 16] = n.high[47:32];
    w[128+16 +: 2] = n.axis;
    w[128+18] = n.point_deleted;
    w[128+19] = n.subtree_deleted;
    w[128+20 +: IDX_W] = n.left[IDX_W-1:0];
    w[128+30] = n.left[IDX_W];
    w[128+31 +: IDX_W] = n.right[IDX_W-1:0];
    w[128+41] = n.right[IDX_W];
    w[128+42 +: IDX_W] = n.size;
    w[128+52 +: IDX_W] = n.deleted;
    return w;
  endfunction

  function automatic logic [POINT_W-1:0] widen_low(logic [POINT_W-1:0] low, logic [POINT_W-1:0] p);
    logic [POINT_W-1:0] r;
    for (int k = 0; k < 3; k++) begin
      r[k*COORD_W +: COORD_W] = ($signed(p[k*COORD_W +: COORD_W]) < $signed(low[k*COORD_W +: COORD_W]))
                              ? p[k*COORD_W +: COORD_W] : low[k*COORD_W +: COORD_W];
    end
    return r;
  endfunction

  function automatic logic [POINT_W-1:0] widen_high(logic [POINT_W-1:0] high, logic [POINT_W-1:0] p);
    logic [POINT_W-1:0] r;
    for (int k = 0; k < 3; k++) begin
      r[k*COORD_W +: COORD_W] = ($signed(p[k*COORD_W +: COORD_W]) > $signed(high[k*COORD_W +: COORD_W]))
                              ? p[k*COORD_W +: COORD_W] : high[k*COORD_W +: COORD_W];
    end
    return r;
  endfunction

  // The larger child is the path child or the rest of the subtree beside it.
  function automatic logic unbalanced(logic [IDX_W-1:0] size, logic [IDX_W-1:0] child, logic [3:0] alpha);
    logic [IDX_W-1:0] other;
    logic [IDX_W-1:0] larger;
    other = size - child - IDX_W'(1);
    larger = (child > other) ? child : other;
    return {larger, 4'd0} > (14'(alpha) * 14'(size));
  endfunction

  function automatic logic heavy(logic [IDX_W-1:0] deleted, logic [IDX_W-1:0] size, logic [3:0] alpha);
    return {deleted, 4'd0} > (14'(alpha) * 14'(size));
  endfunction

  // Registers of this context sit behind one clock gate: it is idle between updates.

  step_t                 step;

  // map state
  logic                  head_valid;
  logic [IDX_W-1:0]      head;
  logic [IDX_W:0]        high_water;
  logic [IDX_W:0]        free_nodes;
  logic [IDX_W-1:0]      live;
  logic [IDX_W-1:0]      flagged;
  logic [3:0]            alpha_bal;
  logic [3:0]            alpha_del;

  // command
  logic                  command_pending;
  logic [3:0]            opcode;
  logic [POINT_W-1:0]    point;
  logic                  grant_pending;
  logic                  deep_wait;
  logic                  deep_own;

  // walk
  step_t                 after;
  logic [1:0]            status;
  logic [IDX_W-1:0]      current;
  logic [4:0]            depth;
  logic [4:0]            found_depth;
  logic [4:0]            splice_depth;
  logic [4:0]            splice_count;
  logic                  found_splice;
  logic                  run_valid;
  logic [4:0]            run_start;
  logic                  pivot_valid;
  logic [4:0]            pivot_top;
  logic [IDX_W:0]        pivot_other;
  logic [IDX_W:0]        replacement;
  logic [3*64-1:0]       node_word;
  logic [IDX_W-1:0]      popped;
  logic                  previous_valid;
  logic [IDX_W-1:0]      previous_size;
  logic [IDX_W-1:0]      previous_deleted;
  logic                  previous_heavy;
  logic                  previous_fits;
  logic                  previous_room;
  logic                  qualified;
  logic                  deep;
  logic [IDX_W-1:0]      new_index;

  // kept path, or a reclaim request without one
  logic                  path_valid;
  logic                  path_deep;
  logic                  reclaim;
  logic                  reclaim_tried;
  logic [4:0]            path_length;
  logic [IDX_W-1:0]      path [MAX_DEPTH];
  logic [IDX_W-1:0]      next_on_path;

  // job
  logic [4:0]            job_level;
  logic                  job_right;
  logic                  current_right;
  logic                  previous_right;
  logic [IDX_W-1:0]      previous_index;
  logic [IDX_W-1:0]      job_root;
  logic [IDX_W-1:0]      job_deleted;
  logic                  swap_linking;
  logic [IDX_W:0]        job_new;
  logic [4:0]            stack_depth;
  logic [IDX_W-1:0]      flat_count;
  logic [7:0]            busy;

  // retired lists, threaded through the size field
  logic                  collect_valid;
  logic [IDX_W-1:0]      collect_head;
  logic                  wait_valid;
  logic [IDX_W-1:0]      wait_head;
  logic [7:0]            retire_busy;

  // rebuilt node beats
  logic [POINT_W-1:0]    rebuilt_point;
  logic [1:0]            rebuilt_axis;
  logic [IDX_W-1:0]      rebuilt_size;
  logic [POINT_W-1:0]    rebuilt_low;
  logic [IDX_W:0]        rebuilt_left;
  logic [POINT_W-1:0]    rebuilt_high;
  logic [IDX_W:0]        rebuilt_right;

  // round request
  logic                  request_armed;
  logic                  request_read;
  logic [IDX_W-1:0]      request_index;
  logic                  request_stack;
  logic                  request_stack_write;
  logic [4:0]            request_stack_position;
  logic [IDX_W-1:0]      request_stack_wdata;
  logic                  request_served;

  // write buffer
  logic                  write_pending;
  logic [IDX_W-1:0]      write_node;
  logic [2:0]            write_words;
  logic [3*64-1:0]       write_value;

  logic                  gated_clk;
  logic                  active;

  assign active = step != S_IDLE || command_pending || grant_pending || write_pending
                || collect_valid || wait_valid || upd_valid || rb_grant || rt_valid || !rst_n;

  kdt_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign round_request = request_armed && !write_pending;
  assign read = request_read;
  assign read_index = request_index;
  assign stack = request_stack;
  assign stack_write = request_stack_write;
  assign stack_position = request_stack_position;
  assign stack_wdata = request_stack_wdata;

  assign write_request = write_pending;
  assign write_index = write_node;
  assign write_mask = write_words;
  assign write_data = write_value;

  // Decoded node and tests

  node_t            n;
  logic             goes_right;
  logic             same_point;
  logic [IDX_W:0]   child;
  logic [IDX_W:0]   job_limit;
  logic             previous_qualifies;
  logic [IDX_W-1:0] size_plus;
  logic [IDX_W-1:0] deleted_plus;
  logic [IDX_W-1:0] size_spliced;
  logic [IDX_W-1:0] deleted_spliced;
  logic [IDX_W-1:0] live_points;
  logic             fits;
  logic             room;
  logic [4:0]       path_look;
  logic [POINT_W-1:0] order_point;
  logic             retire_ready;
  logic             reclaim_wanted;
  logic             request_pending;
  logic             other_empty;
  logic [IDX_W:0]   other_child;

  assign n = unpack_node(node_word);

  // A job walk looks up the path entry below the current depth, a splicing delete the entry at
  // the depth of the topmost node it removes. Both are read a cycle ahead, while the read waits.
  assign path_look = (after == S_DEL_WALK2) ? splice_depth - 5'd1 : depth + 5'd1;

  always_ff @(posedge gated_clk) begin
    next_on_path <= (path_look < 5'(MAX_DEPTH)) ? path[path_look] : '0;
  end

  // The path walk of a reclaim job follows the found node's point, which waits in the
  // write-back's point register, so the held insert keeps its own.
  assign order_point = (step == S_RECLAIM_PATH) ? rebuilt_point : point;

  kdt_tile_order u_order (
    .point      (order_point),
    .node_point (n.point),
    .axis       (n.axis),
    .goes_right (goes_right),
    .equal      (same_point)
  );

  assign child = goes_right ? n.right : n.left;
  assign job_limit = (free_nodes < (IDX_W+1)'(JOB_LIMIT)) ? free_nodes : (IDX_W+1)'(JOB_LIMIT);
  assign size_plus = n.size + IDX_W'(1);
  assign deleted_plus = n.deleted + IDX_W'(1);
  assign size_spliced = n.size - IDX_W'(splice_count);
  assign deleted_spliced = n.deleted - IDX_W'(splice_count) + IDX_W'(1);
  assign live_points = n.size - n.deleted;
  assign fits = (IDX_W+1)'(live_points) <= job_limit;

  // A balanced copy of the node's live points, at the job walk's depth, leaves a level below it
  // for the held insert: live points below 2^(MAX_DEPTH - 1 - depth).
  assign room = 32'(live_points) < (32'd1 << (5'(MAX_DEPTH - 1) - depth));
  assign other_child = goes_right ? n.left : n.right;
  assign other_empty = !other_child[IDX_W];
  assign retire_ready = wait_valid && (retire_busy & running) == '0;
  assign request_pending = rb_req || grant_pending;
  assign reclaim_wanted = free_nodes < (IDX_W+1)'(RECLAIM_NODES) && flagged != '0 && !reclaim_tried;

  always_comb begin
    logic [IDX_W-1:0] path_child_size;
    path_child_size = n.size;
    if (step == S_INS_WALK2) begin
      path_child_size = size_plus;
    end else if (step == S_DEL_WALK2 && found_splice) begin
      path_child_size = size_spliced;
    end
    previous_qualifies = previous_valid
                       && (previous_heavy || unbalanced(previous_size, path_child_size, alpha_bal));
  end

  // node written by the second insert walk
  node_t widened;

  always_comb begin
    widened = n;
    widened.low = widen_low(n.low, point);
    widened.high = widen_high(n.high, point);
    widened.size = size_plus;
  end

  node_t leaf;

  always_comb begin
    leaf = '0;
    leaf.point = point;
    leaf.low = point;
    leaf.high = point;
    leaf.axis = 2'd0;
    if (step == S_INS_LINK || step == S_INS_WALK2) begin
      leaf.axis = (n.axis == 2'd2) ? 2'd0 : n.axis + 2'd1;
    end
    leaf.size = IDX_W'(1);
  end

  node_t rebuilt;

  always_comb begin
    rebuilt = '0;
    rebuilt.point = rebuilt_point;
    rebuilt.low = rebuilt_low;
    rebuilt.high = rebuilt_high;
    rebuilt.axis = rebuilt_axis;
    rebuilt.left = rebuilt_left;
    rebuilt.right = rebuilt_right;
    rebuilt.size = rebuilt_size;
  end

  // Outputs

  logic skip_subtree;
  logic live_point;

  assign skip_subtree = n.subtree_deleted || n.deleted == n.size;
  assign live_point = !skip_subtree && !n.point_deleted;

  assign upd_done = step == S_FINISH && !write_pending;
  assign upd_status = status;
  assign rb_done = (step == S_JOB_END && !write_pending) || step == S_JOB_DROP;

  always_comb begin
    tr_valid = 1'b0;
    tr_data = '0;
    if (step == S_FLAT_NODE && live_point) begin
      tr_valid = 1'b1;
      tr_data = {RB_POINT, 20'd0, n.point};
    end else if (step == S_FLAT_END) begin
      tr_valid = 1'b1;
      tr_data = {RB_FLAT_END, 58'd0, flat_count};
    end else if (step == S_WB_INDEX && !write_pending) begin
      tr_valid = 1'b1;
      tr_data = {RB_INDEX, 58'd0, new_index};
    end
  end

  // Control

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= S_IDLE;
      root_valid <= 1'b0;
      head_valid <= 1'b0;
      high_water <= '0;
      free_nodes <= (IDX_W+1)'(NODES);
      live <= '0;
      flagged <= '0;
      alpha_bal <= ALPHA_BAL_DEFAULT;
      alpha_del <= ALPHA_DEL_DEFAULT;
      command_pending <= 1'b0;
      grant_pending <= 1'b0;
      deep_wait <= 1'b0;
      deep_own <= 1'b0;
      rb_req <= 1'b0;
      path_valid <= 1'b0;
      reclaim <= 1'b0;
      collect_valid <= 1'b0;
      wait_valid <= 1'b0;
      request_armed <= 1'b0;
      request_served <= 1'b0;
      write_pending <= 1'b0;
    end else begin

      // inputs
      if (upd_valid) begin
        command_pending <= 1'b1;
        opcode <= upd_opcode;
        point <= upd_point;
        reclaim_tried <= 1'b0;
      end
      if (rb_grant) begin
        grant_pending <= 1'b1;
        rb_req <= 1'b0;
      end

      if (write_grant) begin
        write_pending <= 1'b0;
      end

      retire_busy <= retire_busy & running;

      case (step)
        S_IDLE: begin
          // The unlinking writes of the collecting list are all stored by now.
          if (collect_valid && !wait_valid && !write_pending) begin
            collect_valid <= 1'b0;
            wait_valid <= 1'b1;
            wait_head <= collect_head;
            retire_busy <= running;
          end

          if (retire_ready) begin
            issue_read(wait_head, S_RETIRE_NODE);
          end else if (grant_pending) begin
            grant_pending <= 1'b0;
            previous_valid <= 1'b0;
            current_right <= 1'b0;
            depth <= '0;
            stack_depth <= '0;
            if (reclaim && root_valid) begin
              issue_read(root_index, S_RECLAIM_NODE);
            end else if (path_valid && !reclaim && path_length != '0) begin
              issue_read(path[0], S_JOB_WALK);
            end else begin
              step <= S_JOB_DROP;
            end
          end else if (command_pending && deep_wait && request_pending) begin
            // The insert that went too deep waits for the tile's job.
          end else if (command_pending && opcode == OP_INSERT && live < IDX_W'(LIVE_LIMIT)
                       && (reclaim_wanted || (free_nodes <= (IDX_W+1)'(1) && (collect_valid || wait_valid)))) begin
            // The insert waits for a job of this tile or for retired nodes.
            if (reclaim_wanted && !request_pending) begin
              reclaim <= 1'b1;
              rb_req <= 1'b1;
            end
          end else if (command_pending) begin
            command_pending <= 1'b0;
            status <= UPD_DONE;
            step <= S_FINISH;
            case (opcode)
              OP_INSERT: begin
                // The last free node stays free, so that no size reaches 1,024.
                if (live >= IDX_W'(LIVE_LIMIT) || free_nodes <= (IDX_W+1)'(1)) begin
                  status <= UPD_REFUSED_FULL;
                end else if (!root_valid) begin
                  depth <= '0;
                  step <= S_INS_ALLOCATE;
                end else begin
                  depth <= 5'd1;
                  issue_read(root_index, S_INS_WALK1);
                end
              end
              OP_DELETE: begin
                if (!root_valid) begin
                  status <= UPD_DELETE_MISS;
                end else begin
                  depth <= 5'd1;
                  run_valid <= 1'b0;
                  pivot_valid <= 1'b0;
                  issue_read(root_index, S_DEL_WALK1);
                end
              end
              OP_THRESHOLDS: begin
                alpha_bal <= point[3:0];
                alpha_del <= point[7:4];
              end
              OP_CLEAR: begin
                root_valid <= 1'b0;
                head_valid <= 1'b0;
                high_water <= '0;
                free_nodes <= (IDX_W+1)'(NODES);
                live <= '0;
                flagged <= '0;
                rb_req <= 1'b0;
                path_valid <= 1'b0;
                reclaim <= 1'b0;
                collect_valid <= 1'b0;
                wait_valid <= 1'b0;
              end
              default: begin
              end
            endcase
          end
        end

        S_READ: begin
          if (request_armed && v0) begin
            request_armed <= 1'b0;
            request_served <= 1'b1;
          end else if (request_served && request_read && v2) begin
            request_served <= 1'b0;
            node_word <= node;
            step <= after;
          end else if (request_served && !request_read && v1) begin
            request_served <= 1'b0;
            popped <= stack_rdata;
            step <= after;
          end
        end

        S_FINISH: begin
          if (!write_pending) begin
            deep_wait <= 1'b0;
            deep_own <= 1'b0;
            step <= S_IDLE;
          end
        end

        // First insert walk: place and depth, no writes. An insert that would go too deep is held
        // and walks again after the pending job, or after a job on its own path, which it keeps
        // and requests. It is refused only when it is still too deep after its own path's job.
        S_INS_WALK1: begin
          if (!path_valid) begin
            path[depth-5'd1] <= current;
          end
          if (child[IDX_W]) begin
            depth <= depth + 5'd1;
            issue_read(child[IDX_W-1:0], S_INS_WALK1);
          end else if (depth >= 5'(MAX_DEPTH) && deep_own) begin
            status <= UPD_REFUSED_DEPTH;
            step <= S_FINISH;
          end else if (depth >= 5'(MAX_DEPTH)) begin
            command_pending <= 1'b1;
            deep_wait <= 1'b1;
            step <= S_IDLE;
            if (!request_pending) begin
              deep_own <= 1'b1;
              path_valid <= 1'b1;
              path_deep <= 1'b1;
              path_length <= depth;
              rb_req <= 1'b1;
            end
          end else begin
            step <= S_INS_ALLOCATE;
          end
        end

        S_INS_ALLOCATE: begin
          if (head_valid) begin
            issue_read(head, S_INS_ALLOCATED);
          end else begin
            new_index <= high_water[IDX_W-1:0];
            high_water <= high_water + 1'b1;
            free_nodes <= free_nodes - 1'b1;
            step <= S_INS_BEGIN2;
          end
        end

        S_INS_ALLOCATED: begin
          new_index <= head;
          head <= n.left[IDX_W-1:0];
          head_valid <= n.left[IDX_W];
          free_nodes <= free_nodes - 1'b1;
          step <= S_INS_BEGIN2;
        end

        S_INS_BEGIN2: begin
          previous_valid <= 1'b0;
          qualified <= 1'b0;
          if (root_valid) begin
            depth <= 5'd1;
            issue_read(root_index, S_INS_WALK2);
          end else begin
            post_write(new_index, 3'b111, pack_node(leaf));
            step <= S_INS_ROOT;
          end
        end

        // second insert walk: widen, count, then the leaf and its link
        S_INS_WALK2: begin
          if (!path_valid) begin
            path[depth-5'd1] <= current;
          end
          if (child[IDX_W]) begin
            post_write(current, 3'b111, pack_node(widened));
            previous_valid <= 1'b1;
            previous_size <= size_plus;
            previous_heavy <= heavy(n.deleted, size_plus, alpha_del);
            qualified <= qualified | previous_qualifies;
            depth <= depth + 5'd1;
            issue_read(child[IDX_W-1:0], S_INS_WALK2);
          end else begin
            qualified <= qualified | previous_qualifies
                       | heavy(n.deleted, size_plus, alpha_del)
                       | unbalanced(size_plus, IDX_W'(1), alpha_bal);
            if (!path_valid) begin
              path[depth] <= new_index;
              path_length <= depth + 5'd1;
            end
            deep <= depth + 5'd1 >= 5'(DEEP_LEVEL);
            post_write(new_index, 3'b111, pack_node(leaf));
            step <= S_INS_LINK;
          end
        end

        S_INS_LINK: begin
          if (!write_pending) begin
            node_t linked;
            linked = widened;
            if (goes_right) begin
              linked.right = {1'b1, new_index};
            end else begin
              linked.left = {1'b1, new_index};
            end
            post_write(current, 3'b111, pack_node(linked));
            live <= live + 1'b1;
            if (!path_valid && (qualified || deep)) begin
              path_valid <= 1'b1;
              path_deep <= deep;
              rb_req <= 1'b1;
            end
            step <= S_FINISH;
          end
        end

        S_INS_ROOT: begin
          if (!write_pending) begin
            root_valid <= 1'b1;
            root_index <= new_index;
            live <= live + 1'b1;
            step <= S_FINISH;
          end
        end

        // First delete walk: find a live equal point on the insert path. A found node with at
        // most one child is spliced, with the flagged routers above it that would be left
        // with one child. Going down we keep the run of flagged routers whose other child is
        // empty and the lowest flagged router with both, whose other child replaces the chain
        // when the found node is a leaf.
        S_DEL_WALK1: begin
          if (same_point && !n.point_deleted && !n.subtree_deleted) begin
            logic [4:0] top;
            found_depth <= depth;
            found_splice <= !(n.left[IDX_W] && n.right[IDX_W]);
            top = run_valid ? run_start : depth;
            replacement <= n.left[IDX_W] ? n.left : n.right;
            if (!n.left[IDX_W] && !n.right[IDX_W] && pivot_valid) begin
              top = pivot_top;
              replacement <= pivot_other;
            end
            splice_depth <= top;
            splice_count <= depth - top + 5'd1;
            depth <= 5'd1;
            previous_valid <= 1'b0;
            qualified <= 1'b0;
            issue_read(root_index, S_DEL_WALK2);
          end else if (child[IDX_W]) begin
            if (n.point_deleted && other_empty) begin
              run_valid <= 1'b1;
              if (!run_valid) begin
                run_start <= depth;
              end
            end else if (n.point_deleted) begin
              pivot_valid <= 1'b1;
              pivot_top <= run_valid ? run_start : depth;
              pivot_other <= other_child;
              run_valid <= 1'b0;
            end else begin
              run_valid <= 1'b0;
              pivot_valid <= 1'b0;
            end
            depth <= depth + 5'd1;
            issue_read(child[IDX_W-1:0], S_DEL_WALK1);
          end else begin
            status <= UPD_DELETE_MISS;
            step <= S_FINISH;
          end
        end

        // second delete walk: count down the same path, then flag or splice
        S_DEL_WALK2: begin
          node_t counted;
          node_t retired;
          counted = n;
          counted.deleted = deleted_plus;
          if (found_splice) begin
            counted.size = size_spliced;
            counted.deleted = deleted_spliced;
          end
          retired = n;
          retired.point_deleted = 1'b1;
          retired.size = collect_valid ? collect_head : current;
          if (!path_valid) begin
            path[depth-5'd1] <= current;
          end
          if (found_splice && depth >= splice_depth) begin
            post_write(current, 3'b100, pack_node(retired));
            collect_valid <= 1'b1;
            collect_head <= current;
            if (depth == splice_depth) begin
              if (depth == 5'd1) begin
                root_valid <= replacement[IDX_W];
                root_index <= replacement[IDX_W-1:0];
              end
              // A kept path through a spliced node is dropped, and its request with it.
              if (path_valid && splice_depth <= path_length && next_on_path == current) begin
                path_valid <= 1'b0;
              end
              if (!path_valid) begin
                path_length <= depth - 5'd1;
                if ((qualified || previous_qualifies) && depth != 5'd1) begin
                  path_valid <= 1'b1;
                  path_deep <= 1'b0;
                  rb_req <= 1'b1;
                end
              end
            end
            if (depth == found_depth) begin
              live <= live - 1'b1;
              flagged <= flagged - IDX_W'(splice_count) + IDX_W'(1);
              step <= S_FINISH;
            end else begin
              depth <= depth + 5'd1;
              issue_read(child[IDX_W-1:0], S_DEL_WALK2);
            end
          end else if (depth == found_depth) begin
            counted.point_deleted = 1'b1;
            post_write(current, 3'b100, pack_node(counted));
            live <= live - 1'b1;
            flagged <= flagged + 1'b1;
            step <= S_FINISH;
            if (!path_valid) begin
              path_length <= depth;
              if (qualified || previous_qualifies || heavy(deleted_plus, n.size, alpha_del)) begin
                path_valid <= 1'b1;
                path_deep <= 1'b0;
                rb_req <= 1'b1;
              end else begin
                // The flagged router has both children: its own balance needs one child's size.
                previous_size <= n.size;
                issue_read(n.left[IDX_W-1:0], S_DEL_BALANCE);
              end
            end
          end else begin
            if (found_splice && depth + 5'd1 == splice_depth) begin
              if (goes_right) begin
                counted.right = replacement;
              end else begin
                counted.left = replacement;
              end
            end
            post_write(current, 3'b100, pack_node(counted));
            previous_valid <= 1'b1;
            previous_size <= counted.size;
            previous_heavy <= heavy(counted.deleted, counted.size, alpha_del);
            qualified <= qualified | previous_qualifies;
            depth <= depth + 5'd1;
            issue_read(child[IDX_W-1:0], S_DEL_WALK2);
          end
        end

        // Job: the highest node of the kept path that qualifies and whose live points fit. A
        // deep insert's path takes its highest node that fits, and the path of an insert held
        // for depth its highest node that fits and leaves the insert room, or else its last.
        S_JOB_WALK: begin
          if (((previous_qualifies && !deep_own) || (path_deep && previous_valid && (previous_room || !deep_own)))
              && previous_fits) begin
            job_level <= depth - 5'd1;
            job_root <= previous_index;
            job_right <= previous_right;
            job_deleted <= previous_deleted;
            start_flatten(previous_index);
          end else if (depth + 5'd1 == path_length) begin
            // The last node of the path: with at most one child its balance follows from its
            // size, with two it needs the left child's size.
            if ((heavy(n.deleted, n.size, alpha_del) || path_deep
                 || (!(n.left[IDX_W] && n.right[IDX_W]) && unbalanced(n.size, '0, alpha_bal))) && fits) begin
              job_level <= depth;
              job_root <= current;
              job_right <= current_right;
              job_deleted <= n.deleted;
              start_flatten(current);
            end else if (n.left[IDX_W] && n.right[IDX_W] && fits) begin
              previous_size <= n.size;
              previous_deleted <= n.deleted;
              previous_index <= current;
              previous_right <= current_right;
              issue_read(n.left[IDX_W-1:0], S_JOB_LAST);
            end else begin
              step <= S_JOB_DROP;
            end
          end else begin
            previous_valid <= 1'b1;
            previous_size <= n.size;
            previous_deleted <= n.deleted;
            previous_heavy <= heavy(n.deleted, n.size, alpha_del);
            previous_fits <= fits;
            previous_room <= room;
            previous_index <= current;
            previous_right <= current_right;
            current_right <= n.right[IDX_W] && n.right[IDX_W-1:0] == next_on_path;
            depth <= depth + 5'd1;
            issue_read(next_on_path, S_JOB_WALK);
          end
        end

        // The last node of the path, from its left child's size
        S_JOB_LAST: begin
          if (unbalanced(previous_size, n.size, alpha_bal)) begin
            job_level <= depth;
            job_root <= previous_index;
            job_right <= previous_right;
            job_deleted <= previous_deleted;
            start_flatten(previous_index);
          end else begin
            step <= S_JOB_DROP;
          end
        end

        // The flagged router of a delete, from its left child's size
        S_DEL_BALANCE: begin
          if (unbalanced(previous_size, n.size, alpha_bal)) begin
            path_valid <= 1'b1;
            path_deep <= 1'b0;
            rb_req <= 1'b1;
          end
          step <= S_FINISH;
        end

        // Reclaim job: depth-first over the subtrees that hold flagged routers, to the first
        // node whose live points fit.
        S_RECLAIM_NODE: begin
          if (n.deleted != '0 && fits) begin
            job_root <= current;
            job_deleted <= n.deleted;
            rebuilt_point <= n.point;
            depth <= '0;
            current_right <= 1'b0;
            issue_read(root_index, S_RECLAIM_PATH);
          end else begin
            walk_children(n.deleted != '0, S_RECLAIM_NODE, S_RECLAIM_POP, S_JOB_DROP);
          end
        end

        S_RECLAIM_POP: begin
          issue_read(popped, S_RECLAIM_NODE);
        end

        // the found node's path for the swap, down its point's insert path
        S_RECLAIM_PATH: begin
          path[depth] <= current;
          if (current == job_root) begin
            job_level <= depth;
            job_right <= current_right;
            start_flatten(current);
          end else if (!child[IDX_W] || depth == 5'(MAX_DEPTH - 1)) begin
            step <= S_JOB_DROP;
          end else begin
            current_right <= goes_right;
            depth <= depth + 5'd1;
            issue_read(child[IDX_W-1:0], S_RECLAIM_PATH);
          end
        end

        S_JOB_DROP: begin
          path_valid <= 1'b0;
          reclaim <= 1'b0;
          if (reclaim) begin
            reclaim_tried <= 1'b1;
          end
          step <= S_IDLE;
        end

        // flatten: depth-first, live points to the rebuild
        S_FLAT_NODE: begin
          if (live_point) begin
            flat_count <= flat_count + 1'b1;
          end
          walk_children(!skip_subtree, S_FLAT_NODE, S_FLAT_POP, S_FLAT_END);
        end

        S_FLAT_POP: begin
          issue_read(popped, S_FLAT_NODE);
        end

        S_FLAT_END: begin
          step <= S_WB_WAIT;
        end

        // write-back: one node per A, B, C triple
        S_WB_WAIT: begin
          if (rt_valid) begin
            case (rt_type)
              RB_NODE_A: begin
                rebuilt_point <= rt_payload[POINT_W-1:0];
                rebuilt_axis <= rt_payload[49:48];
                rebuilt_size <= rt_payload[59:50];
              end
              RB_NODE_B: begin
                rebuilt_low <= rt_payload[POINT_W-1:0];
                rebuilt_left <= {rt_payload[58], rt_payload[57:48]};
              end
              RB_NODE_C: begin
                rebuilt_high <= rt_payload[POINT_W-1:0];
                rebuilt_right <= {rt_payload[58], rt_payload[57:48]};
                step <= S_WB_ALLOCATE;
              end
              RB_DONE: begin
                job_new <= rt_payload[IDX_W:0];
                step <= S_SWAP_START;
              end
              default: begin
              end
            endcase
          end
        end

        S_WB_ALLOCATE: begin
          if (head_valid) begin
            issue_read(head, S_WB_ALLOCATED);
          end else begin
            new_index <= high_water[IDX_W-1:0];
            high_water <= high_water + 1'b1;
            free_nodes <= free_nodes - 1'b1;
            step <= S_WB_WRITE;
          end
        end

        S_WB_ALLOCATED: begin
          new_index <= head;
          head <= n.left[IDX_W-1:0];
          head_valid <= n.left[IDX_W];
          free_nodes <= free_nodes - 1'b1;
          step <= S_WB_WRITE;
        end

        S_WB_WRITE: begin
          post_write(new_index, 3'b111, pack_node(rebuilt));
          step <= S_WB_INDEX;
        end

        S_WB_INDEX: begin
          if (!write_pending) begin
            step <= S_WB_WAIT;
          end
        end

        // swap, then take the old deleted count off every ancestor
        S_SWAP_START: begin
          swap_linking <= 1'b1;
          replacement <= job_new;
          flagged <= flagged - job_deleted;
          if (job_level == '0) begin
            root_valid <= job_new[IDX_W];
            root_index <= job_new[IDX_W-1:0];
            step <= S_SWAP_SETTLE;
          end else begin
            depth <= job_level - 5'd1;
            issue_read(path[job_level-5'd1], S_SWAP_NODE);
          end
        end

        // A flagged router that the new copy leaves with one child or none is spliced too,
        // and the walk goes on up until a node takes the link.
        S_SWAP_NODE: begin
          node_t reduced;
          node_t retired;
          logic on_right;
          logic [IDX_W:0] off_path;
          on_right = (depth + 5'd1 == job_level) ? job_right
                   : n.right[IDX_W] && n.right[IDX_W-1:0] == next_on_path;
          off_path = on_right ? n.left : n.right;
          reduced = n;
          reduced.size = n.size - job_deleted;
          reduced.deleted = n.deleted - job_deleted;
          retired = n;
          retired.size = collect_valid ? collect_head : current;
          if (swap_linking && n.point_deleted && (!replacement[IDX_W] || !off_path[IDX_W])) begin
            post_write(current, 3'b100, pack_node(retired));
            collect_valid <= 1'b1;
            collect_head <= current;
            replacement <= replacement[IDX_W] ? replacement : off_path;
            job_deleted <= job_deleted + 1'b1;
            flagged <= flagged - 1'b1;
            if (depth == '0) begin
              root_valid <= replacement[IDX_W] ? replacement[IDX_W] : off_path[IDX_W];
              root_index <= replacement[IDX_W] ? replacement[IDX_W-1:0] : off_path[IDX_W-1:0];
              step <= S_SWAP_DRAIN;
            end else begin
              depth <= depth - 5'd1;
              issue_read(path[depth-5'd1], S_SWAP_NODE);
            end
          end else begin
            if (swap_linking) begin
              if (on_right) begin
                reduced.right = replacement;
              end else begin
                reduced.left = replacement;
              end
            end
            swap_linking <= 1'b0;
            post_write(current, 3'b100, pack_node(reduced));
            if (depth == '0 || job_deleted == '0) begin
              step <= S_SWAP_DRAIN;
            end else begin
              depth <= depth - 5'd1;
              issue_read(path[depth-5'd1], S_SWAP_NODE);
            end
          end
        end

        S_SWAP_DRAIN: begin
          if (!write_pending) begin
            step <= S_SWAP_SETTLE;
          end
        end

        // A search running now may hold an index of the old copy.
        S_SWAP_SETTLE: begin
          busy <= running;
          step <= S_RELEASE_WAIT;
        end

        S_RELEASE_WAIT: begin
          busy <= busy & running;
          if ((busy & running) == '0) begin
            stack_depth <= '0;
            issue_read(job_root, S_REL_NODE);
          end
        end

        // release: every node of the old copy back to the free list
        S_REL_NODE: begin
          node_t link;
          link = '0;
          link.left = {head_valid, head};
          post_write(current, 3'b100, pack_node(link));
          head <= current;
          head_valid <= 1'b1;
          free_nodes <= free_nodes + 1'b1;
          walk_children(1'b1, S_REL_NODE, S_REL_POP, S_JOB_END);
        end

        S_REL_POP: begin
          issue_read(popped, S_REL_NODE);
        end

        S_JOB_END: begin
          if (!write_pending) begin
            path_valid <= 1'b0;
            reclaim <= 1'b0;
            step <= S_IDLE;
          end
        end

        // release of the waiting list, whose last node links to itself
        S_RETIRE_NODE: begin
          node_t link;
          link = '0;
          link.left = {head_valid, head};
          post_write(current, 3'b100, pack_node(link));
          head <= current;
          head_valid <= 1'b1;
          free_nodes <= free_nodes + 1'b1;
          if (n.size == current) begin
            wait_valid <= 1'b0;
            step <= S_RETIRE_END;
          end else begin
            issue_read(n.size, S_RETIRE_NODE);
          end
        end

        S_RETIRE_END: begin
          if (!write_pending) begin
            step <= S_IDLE;
          end
        end

        default: begin
          step <= S_IDLE;
        end
      endcase
    end
  end

  // Steps shared by the walks

  task automatic issue_read(input logic [IDX_W-1:0] index, input step_t next);
    request_armed <= 1'b1;
    request_read <= 1'b1;
    request_index <= index;
    request_stack <= 1'b0;
    request_stack_write <= 1'b0;
    current <= index;
    after <= next;
    step <= S_READ;
  endtask

  task automatic post_write(input logic [IDX_W-1:0] index, input logic [2:0] words,
                            input logic [3*64-1:0] value);
    write_pending <= 1'b1;
    write_node <= index;
    write_words <= words;
    write_value <= value;
  endtask

  task automatic start_flatten(input logic [IDX_W-1:0] index);
    stack_depth <= '0;
    flat_count <= '0;
    issue_read(index, S_FLAT_NODE);
  endtask

  // Depth-first step: go left and push right, go to a single child, or pop.
  task automatic walk_children(input logic descend, input step_t visit_step, input step_t pop_step,
                               input step_t end_step);
    if (descend && n.left[IDX_W] && n.right[IDX_W]) begin
      issue_read(n.left[IDX_W-1:0], visit_step);
      request_stack <= 1'b1;
      request_stack_write <= 1'b1;
      request_stack_position <= stack_depth;
      request_stack_wdata <= n.right[IDX_W-1:0];
      stack_depth <= stack_depth + 5'd1;
    end else if (descend && (n.left[IDX_W] || n.right[IDX_W])) begin
      issue_read(n.left[IDX_W] ? n.left[IDX_W-1:0] : n.right[IDX_W-1:0], visit_step);
    end else if (stack_depth != '0) begin
      request_armed <= 1'b1;
      request_read <= 1'b0;
      request_stack <= 1'b1;
      request_stack_write <= 1'b0;
      request_stack_position <= stack_depth - 5'd1;
      stack_depth <= stack_depth - 5'd1;
      after <= pop_step;
      step <= S_READ;
    end else begin
      step <= end_step;
    end
  endtask

endmodule

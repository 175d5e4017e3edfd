// Room rule of the job of an insert held for depth, checked in each tile's update context
package kdt_room_tally;
  int probes = 0;
  int jobs = 0;
  int decided = 0;
  int above_last = 0;
  int errors = 0;
  int flags = 0;
  int flags_without_room = 0;
  int flag_errors = 0;
endpackage

module kdt_room_probe (
  input logic         clk,
  input logic         reading,
  input logic         insert_walk,
  input logic         job_walk,
  input logic         job_drop,
  input logic         flatten,
  input logic         deep_own,
  input logic         reclaim,
  input logic         previous_room,
  input logic [9:0]   current,
  input logic [191:0] node_word,
  input logic [10:0]  free_nodes,
  input logic         root_valid,
  input logic [9:0]   root_index
);

  // specification figures, root at level 1
  localparam int MAX_DEPTH = 128 / (kdt_pkg::SEARCH_SLOTS + 2);
  localparam int JOB_LIMIT = 512;

  // node word 2: size [51:42], deleted count [61:52]
  function automatic int live_of(logic [191:0] word);
    return int'(word[128+42 +: 10]) - int'(word[128+52 +: 10]);
  endfunction

  function automatic bit has_room(int live, int level);
    if (level > MAX_DEPTH) return 1'b0;
    return longint'(live) < (64'd1 << (MAX_DEPTH - level));
  endfunction

  // the held insert's first walk
  int walk_index[$];
  int walk_live[$];
  bit walking = 1'b0;

  // the job walk over that path
  bit in_job = 1'b0;
  int job_index[$];
  int job_live[$];
  int job_free;
  int visits;
  string trouble;
  string where;

  // every job walk, for the room flag of the node above
  bit job_walking = 1'b0;
  int walk_level;
  int above_live;

  initial begin
    kdt_room_tally::probes++;
    where = $sformatf("%m");
  end

  task automatic judge(int taken_index, bit dropped);
    int expected = 0;
    int first_fit = 0;
    int taken = 0;
    string lives = "";
    // highest node that fits and has room, else the last node if it fits
    for (int level = 1; level <= job_index.size(); level++) begin
      bit fits = job_live[level-1] <= JOB_LIMIT && job_live[level-1] <= job_free;
      lives = {lives, $sformatf(" %0d", job_live[level-1])};
      if (fits && first_fit == 0) first_fit = level;
      if (fits && expected == 0 && has_room(job_live[level-1], level)) expected = level;
    end
    if (expected == 0 && job_index.size() > 0 && job_live[$] <= JOB_LIMIT && job_live[$] <= job_free) begin
      expected = job_index.size();
    end
    if (!dropped) begin
      foreach (job_index[k]) if (job_index[k] == taken_index) taken = k + 1;
      if (taken == 0 && trouble == "") trouble = $sformatf("job root %0d is not on the path", taken_index);
    end
    if (trouble == "" && taken != expected) begin
      trouble = $sformatf("expected level %0d, taken level %0d", expected, taken);
    end
    kdt_room_tally::jobs++;
    if (first_fit != 0 && first_fit != expected) kdt_room_tally::decided++;
    if (expected != 0 && expected != job_index.size()) kdt_room_tally::above_last++;
    if (trouble != "") kdt_room_tally::errors++;
    $display("ROOM %s job: %0d levels, free %0d, live by level%s; first fit %0d, expected %0d node %0d, taken %0d node %0d%s: %s",
             where, job_index.size(), job_free, lives, first_fit, expected,
             expected != 0 ? job_index[expected-1] : -1, taken, dropped ? -1 : taken_index,
             (first_fit != 0 && first_fit != expected) ? ", decided by room" : "",
             trouble == "" ? "ok" : {"MISMATCH, ", trouble});
    in_job = 1'b0;
  endtask

  always @(posedge clk) begin
    // first insert walk, one node a visit
    if (insert_walk) begin
      if (!walking) begin
        walk_index.delete();
        walk_live.delete();
        if (!root_valid || current != root_index) begin
          kdt_room_tally::errors++;
          $display("ROOM %s: insert walk starts at node %0d, not at the root", where, current);
        end
      end
      walking = 1'b1;
      walk_index.push_back(current);
      walk_live.push_back(live_of(node_word));
    end else if (!reading) begin
      walking = 1'b0;
    end

    // job walk of a held insert's own path
    if (job_walk && deep_own) begin
      if (!in_job) begin
        in_job = 1'b1;
        job_index = walk_index;
        job_live = walk_live;
        job_free = free_nodes;
        visits = 0;
        trouble = "";
      end
      visits++;
      if (visits > job_index.size()) begin
        if (trouble == "") trouble = $sformatf("walk passes %0d nodes of a %0d-node path", visits, job_index.size());
      end else if (job_index[visits-1] != current || job_live[visits-1] != live_of(node_word)) begin
        if (trouble == "") trouble = $sformatf("level %0d reads node %0d with %0d live, path has node %0d with %0d",
                                               visits, current, live_of(node_word), job_index[visits-1], job_live[visits-1]);
      end
    end

    // The update context carries the room test of the node above down the walk of every
    // job; it must match the rule for that node, whatever kind of job walks.
    if (job_walk) begin
      if (!job_walking) begin
        walk_level = 0;
      end else begin
        bit room = has_room(above_live, walk_level);
        kdt_room_tally::flags++;
        if (!room) kdt_room_tally::flags_without_room++;
        if (previous_room !== room) begin
          kdt_room_tally::flag_errors++;
          if (kdt_room_tally::flag_errors <= 10) begin
            $display("ROOM %s flag: level %0d node %0d, room of level %0d (%0d live) is %0b, the context holds %b",
                     where, walk_level + 1, current, walk_level, above_live, room, previous_room);
          end
        end
      end
      job_walking = 1'b1;
      walk_level++;
      above_live = live_of(node_word);
    end else if (!reading) begin
      job_walking = 1'b0;
    end

    // job start or drop
    if (in_job && flatten) judge(current, 1'b0);
    if (in_job && job_drop) judge(-1, 1'b1);
    if (!in_job && deep_own && !reclaim && job_drop) begin
      job_index = walk_index;
      job_live = walk_live;
      job_free = free_nodes;
      trouble = "dropped before its walk";
      judge(-1, 1'b1);
    end
  end

  final begin
    kdt_room_tally::probes--;
    if (kdt_room_tally::probes == 0) begin
      string counts = {$sformatf("%0d held-insert jobs checked, %0d mismatched, %0d decided by room, %0d above the path's last node",
                                 kdt_room_tally::jobs, kdt_room_tally::errors, kdt_room_tally::decided, kdt_room_tally::above_last),
                       $sformatf("; room flag %0d checked, %0d without room, %0d wrong",
                                 kdt_room_tally::flags, kdt_room_tally::flags_without_room, kdt_room_tally::flag_errors)};
      if (kdt_room_tally::errors == 0 && kdt_room_tally::flag_errors == 0 && kdt_room_tally::jobs > 0) begin
        $display("ROOM PASS: %s", counts);
      end else begin
        $display("ROOM FAIL: %s", counts);
      end
    end
  end

endmodule

// The step names resolve in kdt_tile_update, so the probe holds no step codes.
bind kdt_tile_update kdt_room_probe u_room_probe (
  .clk           (clk),
  .reading       (step == S_READ),
  .insert_walk   (step == S_INS_WALK1),
  .job_walk      (step == S_JOB_WALK),
  .job_drop      (step == S_JOB_DROP),
  .flatten       (step == S_FLAT_NODE),
  .deep_own      (deep_own),
  .reclaim       (reclaim),
  .previous_room (previous_room),
  .current       (current),
  .node_word     (node_word),
  .free_nodes    (free_nodes),
  .root_valid    (root_valid),
  .root_index    (root_index)
);

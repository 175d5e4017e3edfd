// Query queue: the q_* register and one 128x64 SRAM kept as four rings of 32 queries, one
// per home tile. Each ring's oldest query is read ahead into a head register for the
// dispatcher. The SRAM has one port, so a query waiting in the input register writes first
// and head reads take the other cycles.
module kdt_top_query_queue
  import kdt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        q_valid,
  output logic                        q_ready,
  input  logic [Q_W-1:0]              q_data,

  input  logic [3:0]                  cell_size,
  input  logic                        hold,

  output logic [TILES-1:0]            head_valid,
  output logic [TILES-1:0][Q_W-1:0]   head_data,
  input  logic [TILES-1:0]            head_take
);

  localparam int RING_W = 5;
  localparam int RING_DEPTH = 1 << RING_W;

  logic                             q_ready_q;
  logic                             accept;
  logic                             in_valid;
  logic                             in_valid_next;
  logic [Q_W-1:0]                   in_data;
  logic                             in_clk;
  logic [1:0]                       q_ring;
  logic [1:0]                       in_ring;
  logic [TILES-1:0][RING_W:0]       count;
  logic [TILES-1:0][RING_W:0]       count_next;
  logic [TILES-1:0][RING_W-1:0]     write_index;
  logic [TILES-1:0][RING_W-1:0]     read_index;
  logic                             write_go;
  logic [TILES-1:0]                 fetch_request;
  logic                             fetch_go;
  logic [1:0]                       fetch_ring;
  logic [1:0]                       fetch_first;
  logic                             fetch_pending;
  logic [1:0]                       fetch_pending_ring;
  logic                             ring_near_full;
  logic [Q_W-1:0]                   ram_rdata;
  logic [TILES-1:0]                 head_clk;

  // input register
  assign accept = q_valid & q_ready_q;
  assign q_ready = q_ready_q;

  kdt_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (in_clk)
  );

  // The ring is chosen as the query comes in. If the cell size changes while a query waits
  // here, it still goes into its old ring, which only matters for queueing, because the
  // dispatcher works out the home tile again.
  kdt_top_home_tile u_home (
    .plane     (q_data[2*COORD_W-1:0]),
    .cell_size (cell_size),
    .tile      (q_ring)
  );

  always_ff @(posedge in_clk) begin
    in_data <= q_data;
    in_ring <= q_ring;
  end

  // ring access, writes first
  assign write_go = in_valid && !count[in_ring][RING_W];

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      fetch_request[i] = (count[i] != '0) && !head_valid[i] &&
                         !(fetch_pending && fetch_pending_ring == 2'(i)) && !write_go;
    end
  end

  kdt_top_round_robin u_fetch_pick (
    .request (fetch_request),
    .first   (fetch_first),
    .any     (fetch_go),
    .winner  (fetch_ring)
  );

  sram_128x64 u_queue_ram (
    .clk   (clk),
    .ce    (write_go || fetch_go),
    .we    (write_go),
    .addr  (write_go ? {in_ring, write_index[in_ring]} : {fetch_ring, read_index[fetch_ring]}),
    .wdata (in_data),
    .rdata (ram_rdata)
  );

  // ring state
  always_comb begin
    ring_near_full = 1'b0;
    for (int i = 0; i < TILES; i++) begin
      count_next[i] = count[i] + (RING_W+1)'(write_go && in_ring == 2'(i))
                               - (RING_W+1)'(fetch_go && fetch_ring == 2'(i));
      ring_near_full = ring_near_full || (count[i] >= (RING_W+1)'(RING_DEPTH - 1));
    end
  end

  assign in_valid_next = (in_valid && !write_go) || accept;

  // With every ring two or more short of full, a held query is sure to be written next
  // cycle, so we can take the next one at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_ready_q <= 1'b0;
      in_valid <= 1'b0;
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      fetch_first <= '0;
      fetch_pending <= 1'b0;
      fetch_pending_ring <= '0;
      head_valid <= '0;
    end else begin
      q_ready_q <= !hold && (!in_valid_next || !ring_near_full);
      in_valid <= in_valid_next;
      count <= count_next;
      if (write_go) begin
        write_index[in_ring] <= write_index[in_ring] + RING_W'(1);
      end
      if (fetch_go) begin
        read_index[fetch_ring] <= read_index[fetch_ring] + RING_W'(1);
        fetch_first <= fetch_ring + 2'd1;
      end
      fetch_pending <= fetch_go;
      fetch_pending_ring <= fetch_ring;
      for (int i = 0; i < TILES; i++) begin
        if (fetch_pending && fetch_pending_ring == 2'(i)) begin
          head_valid[i] <= 1'b1;
        end else if (head_take[i]) begin
          head_valid[i] <= 1'b0;
        end
      end
    end
  end

  // head registers
  for (genvar i = 0; i < TILES; i++) begin : g_head
    kdt_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (fetch_pending && fetch_pending_ring == 2'(i)),
      .test_en   (scan_en),
      .gated_clk (head_clk[i])
    );

    logic [Q_W-1:0] head;

    always_ff @(posedge head_clk[i]) begin
      head <= ram_rdata;
    end

    assign head_data[i] = head;
  end

endmodule

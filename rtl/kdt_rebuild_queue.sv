// Run queue of the merge: a head register in front of a small FIFO
module kdt_rebuild_queue #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [47:0] push_key,
  input  logic        pop,
  output logic        head_valid,
  output logic [47:0] head_key
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [47:0]      entry [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             fifo_empty;
  logic             refill;
  logic             from_fifo;
  logic             bypass;
  logic             to_fifo;
  logic [47:0]      front;

  assign fifo_empty = (count == '0);
  assign refill = pop || !head_valid;
  assign from_fifo = refill && !fifo_empty;
  assign bypass = refill && fifo_empty && push;
  assign to_fifo = push && !bypass;

  // The read pointer stays below DEPTH. We start the mux from entry 0 so that a
  // pointer past the end could not select an unknown.
  always_comb begin
    front = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        front = entry[i];
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (refill) begin
        head_valid <= from_fifo || bypass;
      end
      if (from_fifo) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (to_fifo) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(to_fifo) - (PTR_W + 1)'(from_fifo);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (from_fifo) begin
      head_key <= front;
    end else if (bypass) begin
      head_key <= push_key;
    end
    if (to_fifo) begin
      entry[write_ptr] <= push_key;
    end
  end

endmodule

// Result port: two assembly buffers feed the r_data register. Each buffer takes the six
// beats of one finished search, or a whole status word (buffer 0 only), so two searches can
// arrive at once and one can fill while the other waits for r_ready. A search is accepted for
// the result port only when a buffer is free for it, so a beat never has to stall.
module kdt_top_result_port
  import kdt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             reserve,
  input  logic [1:0]             beat_valid,
  input  logic [1:0][2:0]        beat_index,
  input  logic [1:0][BEAT_W-1:0] beat_data,
  input  logic                   status_load,
  input  logic [R_W-1:0]         status_word,
  output logic [1:0]             free,
  output logic                   result_left,

  output logic                   r_valid,
  input  logic                   r_ready,
  output logic [R_W-1:0]         r_data
);

  logic [1:0]          full;
  logic [1:0]          is_status;
  logic [1:0][R_W-1:0] word;
  logic [1:0]          take;
  logic                last_taken;
  logic                move;
  logic                move_from;
  logic                r_valid_q;
  logic                r_status_q;
  logic                r_clk;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    kdt_top_result_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .reserve     (reserve[b]),
      .beat_valid  (beat_valid[b]),
      .beat_index  (beat_index[b]),
      .beat_data   (beat_data[b]),
      .status_load (b == 0 ? status_load : 1'b0),
      .status_word (status_word),
      .take        (take[b]),
      .free        (free[b]),
      .full        (full[b]),
      .is_status   (is_status[b]),
      .word        (word[b])
    );
  end

  // move a full buffer out, taking turns when both are full
  assign move = (full != '0) && (!r_valid_q || r_ready);
  assign move_from = (full == 2'b11) ? !last_taken : full[1];
  assign take[0] = move && !move_from;
  assign take[1] = move && move_from;

  kdt_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (move),
    .test_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= word[move_from];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_status_q <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      if (move) begin
        r_valid_q <= 1'b1;
        r_status_q <= is_status[move_from];
        last_taken <= move_from;
      end else if (r_ready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  assign r_valid = r_valid_q & rst_n;
  assign result_left = r_valid_q && r_ready && !r_status_q;

endmodule

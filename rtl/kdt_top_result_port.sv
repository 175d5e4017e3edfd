// Result port: a holding buffer and the r_data register itself each take the six beats of one
// finished search, so two searches can arrive at once, and a status word goes into the
// holding buffer. A full holding buffer moves into r_data as soon as r_data is free or being
// taken, and keeps new searches out of r_data until then. A search is accepted for the result
// port only when a buffer is free for it, so a beat never has to stall.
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

  logic           hold_free;
  logic           hold_full;
  logic           hold_status;
  logic [R_W-1:0] hold_word;
  logic           out_free;
  logic           out_full;
  logic           out_status;
  logic           out_take;
  logic           move;

  // hand-over to r_data
  assign out_take = out_full && r_ready;
  assign move = hold_full && (out_free || out_take);

  kdt_top_result_buffer u_hold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reserve     (reserve[0]),
    .beat_valid  (beat_valid[0]),
    .beat_index  (beat_index[0]),
    .beat_data   (beat_data[0]),
    .word_load   (status_load),
    .load_word   (status_word),
    .load_status (1'b1),
    .take        (move),
    .free        (hold_free),
    .full        (hold_full),
    .is_status   (hold_status),
    .word        (hold_word)
  );

  kdt_top_result_buffer u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reserve     (reserve[1]),
    .beat_valid  (beat_valid[1]),
    .beat_index  (beat_index[1]),
    .beat_data   (beat_data[1]),
    .word_load   (move),
    .load_word   (hold_word),
    .load_status (hold_status),
    .take        (out_take),
    .free        (out_free),
    .full        (out_full),
    .is_status   (out_status),
    .word        (r_data)
  );

  // port side
  assign free = {out_free && !hold_full, hold_free};

  assign r_valid = out_full;
  assign result_left = out_take && !out_status;

endmodule

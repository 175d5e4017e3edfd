// One result assembly buffer: six beats of a finished search, or a whole word at once
module kdt_top_result_buffer
  import kdt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              reserve,
  input  logic              beat_valid,
  input  logic [2:0]        beat_index,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic              word_load,
  input  logic [R_W-1:0]    load_word,
  input  logic              load_status,
  input  logic              take,

  output logic              free,
  output logic              full,
  output logic              is_status,
  output logic [R_W-1:0]    word
);

  localparam int ENTRY_W = POINT_W + 32;
  localparam logic [31:0] DIST_MISSING = 32'hFFFF_FFFF;
  localparam logic [31:0] DIST_SATURATED = 32'hFFFF_FFFE;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t      state;
  logic               filling;
  logic [BEATS-1:0]   chunk_clk;
  logic [BEATS-1:0]   chunk_load;
  logic               present;
  logic [POINT_W-1:0] point;
  logic [DIST_W-1:0]  distance;
  logic [31:0]        distance_out;
  logic [ENTRY_W-1:0] entry;

  // neighbor beat to result entry
  assign present = beat_data[POINT_W + DIST_W];
  assign point = beat_data[POINT_W-1:0];
  assign distance = beat_data[POINT_W +: DIST_W];

  always_comb begin
    if (!present) begin
      distance_out = DIST_MISSING;
    end else if (distance[DIST_W-1:32] != '0 || distance[31:0] == DIST_MISSING) begin
      distance_out = DIST_SATURATED;
    end else begin
      distance_out = distance[31:0];
    end
  end

  assign entry = {distance_out, present ? point : {POINT_W{1'b0}}};

  // one clock gate per beat's field
  //
  // Beats arrive only while the buffer fills and whole words only while it does not, so the
  // state picks the field's input and the late word_load, which can come from r_ready, only
  // drives the clock gates.
  assign filling = (state == BUFFER_FILLING);

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      chunk_load[k] = word_load || (beat_valid && beat_index == 3'(k));
    end
  end

  for (genvar k = 0; k < BEATS; k++) begin : g_chunk
    kdt_clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (chunk_load[k]),
      .test_en   (scan_en),
      .gated_clk (chunk_clk[k])
    );

    if (k == 0) begin : g_tag
      logic [TAG_W-1:0] tag;

      always_ff @(posedge chunk_clk[k]) begin
        if (filling) begin
          tag <= beat_data[TAG_W-1:0];
        end else begin
          tag <= load_word[TAG_W-1:0];
        end
      end

      assign word[TAG_W-1:0] = tag;
    end else begin : g_entry
      localparam int LOW = TAG_W + ENTRY_W * (k - 1);

      logic [ENTRY_W-1:0] field;

      always_ff @(posedge chunk_clk[k]) begin
        if (filling) begin
          field <= entry;
        end else begin
          field <= load_word[LOW +: ENTRY_W];
        end
      end

      assign word[LOW +: ENTRY_W] = field;
    end
  end

  // state
  //
  // A full buffer that is taken may load a new whole word in the same cycle.
  assign free = (state == BUFFER_FREE);
  assign full = (state == BUFFER_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUFFER_FREE;
      is_status <= 1'b0;
    end else begin
      case (state)
        BUFFER_FREE: begin
          if (word_load) begin
            state <= BUFFER_FULL;
            is_status <= load_status;
          end else if (reserve) begin
            state <= BUFFER_FILLING;
            is_status <= 1'b0;
          end
        end
        BUFFER_FILLING: begin
          if (beat_valid && beat_index == 3'(BEATS - 1)) begin
            state <= BUFFER_FULL;
          end
        end
        default: begin
          if (word_load) begin
            is_status <= load_status;
          end else if (take) begin
            state <= BUFFER_FREE;
          end
        end
      endcase
    end
  end

endmodule

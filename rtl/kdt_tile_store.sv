// Node banks and search stack of one tile
module kdt_tile_store
  import kdt_pkg::*;
(
  input  logic                 clk,

  // search or update read, V0
  input  logic                 read_enable,
  input  logic [IDX_W-1:0]     read_index,
  output logic [3*64-1:0]      read_data,

  // update writes, one node per cycle
  input  logic                 write_request,
  input  logic [IDX_W-1:0]     write_index,
  input  logic [2:0]           write_mask,
  input  logic [3*64-1:0]      write_data,
  output logic                 write_grant,

  // stack
  input  logic                 stack_enable,
  input  logic                 stack_write,
  input  logic [6:0]           stack_address,
  input  logic [63:0]          stack_wdata,
  output logic [63:0]          stack_rdata
);

  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [1:0] read_bank_q;

  assign read_bank = read_index[1:0];
  assign write_bank = write_index[1:0];

  // A write takes its bank only when no read uses that bank in the same cycle.
  assign write_grant = write_request && !(read_enable && read_bank == write_bank);

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  logic [BANKS-1:0][2:0][63:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic reading;
    logic writing;
    logic [BANK_ADDR_W-1:0] address;

    assign reading = read_enable && read_bank == b;
    assign writing = write_grant && write_bank == b;
    assign address = reading ? read_index[IDX_W-1:2] : write_index[IDX_W-1:2];

    for (genvar w = 0; w < 3; w++) begin : g_word
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (reading || (writing && write_mask[w])),
        .we    (writing && write_mask[w]),
        .addr  (address),
        .wdata (write_data[w*64 +: 64]),
        .rdata (bank_rdata[b][w])
      );
    end
  end

  assign read_data = bank_rdata[read_bank_q];

  sram_128x64 u_stack (
    .clk   (clk),
    .ce    (stack_enable),
    .we    (stack_write),
    .addr  (stack_address),
    .wdata (stack_wdata),
    .rdata (stack_rdata)
  );

endmodule

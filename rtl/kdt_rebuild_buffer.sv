// Rebuild ping-pong buffer: 1,024 records in four SRAMs, record p in SRAM p[9:8] at row p[7:0]
module kdt_rebuild_buffer #(
  parameter int READ_W = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [63:0] req_data,
  output logic [READ_W-1:0] read_data
);

  logic        valid_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [63:0] data_q;
  logic        read_pending;
  logic [1:0]  read_select;
  logic [63:0] ram_data [4];

  // request register at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      valid_q <= req_valid;
      read_pending <= valid_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      write_q <= req_write;
      addr_q <= req_addr;
      data_q <= req_data;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (valid_q) begin
      read_select <= addr_q[9:8];
    end
    if (read_pending) begin
      read_data <= ram_data[read_select][READ_W-1:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ram
    sram_256x64 u_ram (
      .clk   (clk),
      .ce    (valid_q && (addr_q[9:8] == 2'(i))),
      .we    (write_q),
      .addr  (addr_q[7:0]),
      .wdata (data_q),
      .rdata (ram_data[i])
    );
  end

endmodule

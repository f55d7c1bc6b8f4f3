// Fixed data delay for the IFFT feedback paths
module ifft_delay #(
  parameter int DELAY = 1,
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int SHIFT_MAX = 32;
  localparam int DISTRIBUTED_MAX = 128;

  if (DELAY == 0) begin : g_wire
    logic unused_clock, unused_reset;

    assign unused_clock = clk;
    assign unused_reset = rst;
    assign out_data = in_data;
  end else if (DELAY <= SHIFT_MAX) begin : g_shift
    logic unused_reset;
    logic [DELAY-1:0][WIDTH-1:0] pipe;

    assign unused_reset = rst;

    always_ff @(posedge clk) begin
      pipe[0] <= in_data;
      for (int step = 1; step < DELAY; step++) pipe[step] <= pipe[step-1];
    end

    assign out_data = pipe[DELAY-1];
  end else if (DELAY <= DISTRIBUTED_MAX) begin : g_distributed
    // Chain of 16-word distributed RAMs that each read the word they are
    // about to overwrite, so every link is a 16-cycle delay with no read
    // multiplexer. The last link reads closer behind the write address.
    localparam int LINKS = (DELAY + 15) / 16;
    localparam int LAST = DELAY - 16 * (LINKS - 1);

    logic [3:0] address, last_address;
    logic [WIDTH-1:0] chain [LINKS+1];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) address <= '0;
      else address <= address + 4'd1;
    end

    assign last_address = address - 4'(LAST);
    assign chain[0] = in_data;

    for (genvar link = 0; link < LINKS; link++) begin : g_link
      (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [16];

      always_ff @(posedge clk) memory[address] <= chain[link];

      assign chain[link+1] = memory[link == LINKS - 1 ? last_address : address];
    end

    assign out_data = chain[LINKS];
  end else begin : g_block
    // Circular buffer in EBRs. The read address trails the write address by
    // the delay less two, the read latency with the fabric output register.
    localparam int ADDRESS_BITS = $clog2(DELAY);

    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
    logic [WIDTH-1:0] read_data;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) write_address <= '0;
      else write_address <= write_address + 1'b1;
    end

    assign read_address = write_address - ADDRESS_BITS'(DELAY - 2);

    always_ff @(posedge clk) begin
      memory[write_address] <= in_data;
      read_data <= memory[read_address];
      out_data <= read_data;
    end
  end

endmodule

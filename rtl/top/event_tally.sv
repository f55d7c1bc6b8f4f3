// Event counts of one clock domain, offered to another as snapshots
module event_tally #(
  parameter int EVENTS = 4,
  parameter int WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [EVENTS-1:0]       events,
  output logic                    snapshot_valid,
  output logic [EVENTS*WIDTH-1:0] snapshot_data,
  input  logic                    snapshot_ready
);

  logic [EVENTS-1:0][WIDTH-1:0] counts;
  wire handed_over = snapshot_valid && snapshot_ready;

  // Counts saturate. The snapshots run every few hundred nanoseconds, far
  // more often than the events that are counted here can come.
  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    wire [WIDTH-1:0] start = handed_over ? '0 : counts[e];
    always_ff @(posedge clk or posedge rst)
      if (rst) counts[e] <= '0;
      else if (events[e] && start != '1) counts[e] <= start + 1'b1;
      else counts[e] <= start;

    assign snapshot_data[WIDTH*e +: WIDTH] = counts[e];
  end

  assign snapshot_valid = 1'b1;

endmodule

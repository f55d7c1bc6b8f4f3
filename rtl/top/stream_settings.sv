// Per-stream settings on clk_dp, taken from the clk_ctl handshake at a frame boundary
module stream_settings (
  input  logic                                  clk_dp,
  input  logic                                  rst_dp,
  input  logic                                  offer_valid,
  input  logic [dursey_pkg::STREAMS*33-1:0]     offer_data,
  output logic                                  offer_ready,
  input  logic                                  run,
  input  logic                                  frame_boundary,
  input  logic [7:0]                            playing_frame,
  output logic [dursey_pkg::STREAMS-1:0][31:0]  phase_increment,
  output logic [dursey_pkg::STREAMS-1:0]        stream_enable,
  output logic                                  settings_valid,
  output logic                                  taken,
  output logic [7:0]                            taken_frame
);

  import dursey_pkg::*;

  // Taken in the first cycle of a frame while playing, and at once while stopped
  assign offer_ready = !run || frame_boundary;

  wire take = offer_valid && offer_ready;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      phase_increment <= '0;
      stream_enable <= '0;
      settings_valid <= 1'b0;
      taken <= 1'b0;
      taken_frame <= '0;
    end else begin
      taken <= take;
      if (take) begin
        for (int s = 0; s < STREAMS; s++) begin
          phase_increment[s] <= offer_data[33*s +: 32];
          stream_enable[s] <= offer_data[33*s + 32];
        end
        settings_valid <= 1'b1;
        taken_frame <= playing_frame;
      end
    end

endmodule

// Replays a cycle-by-cycle stimulus file into ifft_engine and logs its outputs
module ifft_selfcheck_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [17:0] in_re = '0;
  logic [17:0] in_im = '0;
  logic [1:0] in_size = '0;
  logic [10:0] in_scale = '0;
  logic [1:0] in_stream = '0;
  logic out_valid, out_first;
  logic [17:0] out_re, out_im;
  logic [1:0] out_size, out_stream;

  ifft_engine u_engine (
    .clk, .rst,
    .in_valid, .in_first, .in_re, .in_im, .in_size, .in_scale, .in_stream,
    .out_valid, .out_first, .out_re, .out_im, .out_size, .out_stream
  );

  always #5 clk = ~clk;

  string stimulus_path, response_path;
  integer stimulus, response, fields;
  integer line_reset, line_valid, line_first, line_size, line_scale, line_stream;
  integer line_re, line_im;

  // Outputs are logged and the next inputs applied at the falling edge, so
  // every logged line holds the outputs of the cycle the line before drove.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("response=%s", response_path)) $fatal(1, "no +response");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", stimulus_path);
    response = $fopen(response_path, "w");
    if (response == 0) $fatal(1, "cannot open %s", response_path);

    forever begin
      @(negedge clk);
      $fdisplay(response, "%b %b %b %b %0d %0d", out_valid, out_first, out_size, out_stream,
                $signed(out_re), $signed(out_im));
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d\n", line_reset, line_valid,
                       line_first, line_size, line_scale, line_stream, line_re, line_im);
      if (fields != 8) begin
        $fclose(response);
        $finish;
      end
      rst = line_reset[0];
      in_valid = line_valid[0];
      in_first = line_first[0];
      in_size = line_size[1:0];
      in_scale = line_scale[10:0];
      in_stream = line_stream[1:0];
      in_re = line_re[17:0];
      in_im = line_im[17:0];
    end
  end

endmodule

// Overlap check of a descriptor's segments, one segment at a time.
// Each new segment is compared with the earlier ones as they rotate past the
// last slot of an eight-slot register, and is then shifted in at slot 0. That
// takes ten cycles per segment and needs no wide multiplexer.
module ring_overlap_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        load,
  input  logic [6:0]  first_block,
  input  logic [6:0]  last_block,
  input  logic [1:0]  stride,
  input  logic [11:0] mask,
  output logic        busy,
  output logic        overlap
);

  localparam int ENTRY_BITS = 28;

  logic [ENTRY_BITS-1:0] current;
  logic [7:0][ENTRY_BITS-1:0] slot_entry;
  logic [7:0] slot_used;
  logic rotating, inserting, settling;
  logic [2:0] step;

  // sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rotating <= 1'b0;
      inserting <= 1'b0;
      settling <= 1'b0;
      step <= '0;
    end else if (clear) begin
      rotating <= 1'b0;
      inserting <= 1'b0;
      settling <= 1'b0;
      step <= '0;
    end else begin
      settling <= inserting;
      if (load) begin
        rotating <= 1'b1;
        inserting <= 1'b0;
        step <= '0;
      end else if (rotating) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          rotating <= 1'b0;
          inserting <= 1'b1;
        end
      end else begin
        inserting <= 1'b0;
      end
    end

  assign busy = load | rotating | inserting | settling;

  always_ff @(posedge clk)
    if (load)
      current <= {first_block, last_block, stride, mask};

  // slot register
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_used <= '0;
    end else if (clear) begin
      slot_used <= '0;
    end else if (rotating) begin
      slot_used <= {slot_used[6:0], slot_used[7]};
    end else if (inserting) begin
      slot_used <= {slot_used[6:0], 1'b1};
    end

  always_ff @(posedge clk)
    if (rotating)
      slot_entry <= {slot_entry[6:0], slot_entry[7]};
    else if (inserting)
      slot_entry <= {slot_entry[6:0], current};

  // pair test, first stage
  logic [6:0] first_a, last_a, first_b, last_b;
  logic [1:0] stride_a, stride_b;
  logic [11:0] mask_a, mask_b;

  assign {first_a, last_a, stride_a, mask_a} = current;
  assign {first_b, last_b, stride_b, mask_b} = slot_entry[7];

  function automatic logic [2:0] low_bits(input logic [1:0] count);
    return 3'((4'd1 << count) - 4'd1);
  endfunction

  logic candidate;
  logic [6:0] range_low, range_high;
  logic [2:0] class_first;
  logic [1:0] class_stride;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      candidate <= 1'b0;
    else if (clear)
      candidate <= 1'b0;
    else
      candidate <= rotating && slot_used[7] && (mask_a & mask_b) != 12'd0
                   && ((first_a[2:0] ^ first_b[2:0])
                       & low_bits(stride_a < stride_b ? stride_a : stride_b)) == 3'd0;

  always_ff @(posedge clk) begin
    range_low <= first_a > first_b ? first_a : first_b;
    range_high <= last_a < last_b ? last_a : last_b;
    class_first <= stride_a < stride_b ? first_b[2:0] : first_a[2:0];
    class_stride <= stride_a < stride_b ? stride_b : stride_a;
  end

  // pair test, second and third stages
  // The lowest common block is the first block at or above range_low that is
  // in the class of the segment with the larger stride.
  logic common_candidate;
  logic [7:0] common_block;
  logic [6:0] common_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      common_candidate <= 1'b0;
    else if (clear)
      common_candidate <= 1'b0;
    else
      common_candidate <= candidate;

  always_ff @(posedge clk) begin
    common_block <= {1'b0, range_low}
                    + {5'd0, (class_first - range_low[2:0]) & low_bits(class_stride)};
    common_high <= range_high;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      overlap <= 1'b0;
    else if (clear)
      overlap <= 1'b0;
    else if (common_candidate && common_block <= {1'b0, common_high})
      overlap <= 1'b1;

endmodule

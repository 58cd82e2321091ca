// Pipelined radix-4 restoring divider that forms a fixed number of quotient bits in each stage.
module ivs_divider_pipe #(
  parameter int DIVISOR_WIDTH = 32,
  parameter int QUOTIENT_WIDTH = 32,  // even
  parameter int STEPS = 4,            // quotient bits per stage, even
  parameter int SIDE_WIDTH = 1
) (
  input  logic                      clk,
  input  logic [DIVISOR_WIDTH-1:0]  in_remainder,  // upper dividend bits, below in_divisor
  input  logic [QUOTIENT_WIDTH-1:0] in_dividend,   // lower dividend bits
  input  logic [DIVISOR_WIDTH-1:0]  in_divisor,
  input  logic [SIDE_WIDTH-1:0]     in_side,
  output logic [QUOTIENT_WIDTH-1:0] out_quotient,
  output logic [SIDE_WIDTH-1:0]     out_side
);

  // One stage forms three times the divisor, then each stage takes STEPS
  // quotient bits, two at a time against the divisor, twice and three times it.
  localparam int STAGES = (QUOTIENT_WIDTH + STEPS - 1) / STEPS;
  localparam int LATENCY = STAGES + 1;
  localparam int WIDE = DIVISOR_WIDTH + 2;

  // Each stage holds the partial remainder, and a word whose upper bits are the
  // dividend bits still to come and whose lower bits are the quotient so far.
  logic [DIVISOR_WIDTH-1:0]  remainder [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] bits [STAGES+1];
  logic [DIVISOR_WIDTH-1:0]  divisor [STAGES+1];
  logic [WIDE-1:0]           triple [STAGES+1];
  logic [SIDE_WIDTH-1:0]     side [STAGES+1];

  // STAGE 0: THREE TIMES THE DIVISOR
  always_ff @(posedge clk) begin
    remainder[0] <= in_remainder;
    bits[0] <= in_dividend;
    divisor[0] <= in_divisor;
    triple[0] <= {1'b0, in_divisor, 1'b0} + WIDE'(in_divisor);
    side[0] <= in_side;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int COUNT = (QUOTIENT_WIDTH - s * STEPS < STEPS) ? QUOTIENT_WIDTH - s * STEPS : STEPS;

    logic [DIVISOR_WIDTH-1:0]  next_remainder;
    logic [QUOTIENT_WIDTH-1:0] next_bits;

    // SUBTRACT AND SELECT
    always_comb begin
      logic [WIDE-1:0] shifted;
      logic [WIDE:0]   once;
      logic [WIDE:0]   twice;
      logic [WIDE:0]   thrice;
      next_remainder = remainder[s];
      next_bits = bits[s];
      for (int i = 0; i < COUNT / 2; i++) begin
        shifted = {next_remainder, next_bits[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-2]};
        once = {1'b0, shifted} - {3'b0, divisor[s]};
        twice = {1'b0, shifted} - {2'b0, divisor[s], 1'b0};
        thrice = {1'b0, shifted} - {1'b0, triple[s]};
        if (!thrice[WIDE]) begin
          next_bits = {next_bits[QUOTIENT_WIDTH-3:0], 2'd3};
          next_remainder = thrice[DIVISOR_WIDTH-1:0];
        end else if (!twice[WIDE]) begin
          next_bits = {next_bits[QUOTIENT_WIDTH-3:0], 2'd2};
          next_remainder = twice[DIVISOR_WIDTH-1:0];
        end else if (!once[WIDE]) begin
          next_bits = {next_bits[QUOTIENT_WIDTH-3:0], 2'd1};
          next_remainder = once[DIVISOR_WIDTH-1:0];
        end else begin
          next_bits = {next_bits[QUOTIENT_WIDTH-3:0], 2'd0};
          next_remainder = shifted[DIVISOR_WIDTH-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder[s+1] <= next_remainder;
      bits[s+1] <= next_bits;
      divisor[s+1] <= divisor[s];
      triple[s+1] <= triple[s];
      side[s+1] <= side[s];
    end
  end

  assign out_quotient = bits[STAGES];
  assign out_side = side[STAGES];

endmodule

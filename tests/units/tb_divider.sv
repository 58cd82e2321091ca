// Unit testbench of ivs_divider_pipe in the two shapes that the set-up and the secant use.
module tb_divider;

  localparam string DEFAULT_VECTORS = "tests/cases/units_divider.mem";
  localparam int WIDTH = 160;
  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY_WIDE = 9;    // stated latency, 32-bit quotient
  localparam int LATENCY_NARROW = 7;  // stated latency, 24-bit quotient

  logic        clk = 1'b0;
  logic [31:0] in_remainder = '0;
  logic [31:0] in_dividend = '0;
  logic [31:0] in_divisor = '0;
  logic [15:0] in_side = '0;
  logic [31:0] wide_quotient;
  logic [15:0] wide_side;
  logic [23:0] narrow_quotient;
  logic [15:0] narrow_side;

  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  string vector_file;
  int count;
  int checked = 0;
  int failed = 0;
  int cycles = 0;

  ivs_divider_pipe #(.DIVISOR_WIDTH(32), .QUOTIENT_WIDTH(32), .STEPS(4), .SIDE_WIDTH(16)) dut_wide (
    .clk         (clk),
    .in_remainder(in_remainder),
    .in_dividend (in_dividend),
    .in_divisor  (in_divisor),
    .in_side     (in_side),
    .out_quotient(wide_quotient),
    .out_side    (wide_side)
  );

  ivs_divider_pipe #(.DIVISOR_WIDTH(32), .QUOTIENT_WIDTH(24), .STEPS(4), .SIDE_WIDTH(16)) dut_narrow (
    .clk         (clk),
    .in_remainder(in_remainder),
    .in_dividend (in_dividend[31:8]),
    .in_divisor  (in_divisor),
    .in_side     (in_side),
    .out_quotient(narrow_quotient),
    .out_side    (narrow_side)
  );

  always #5 clk = ~clk;

  // STIMULUS
  // One division a cycle; the vector index travels in the side word.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = DEFAULT_VECTORS;
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, vector_file);
    end
    // The divider has no reset: idle cycles first fill it with known side words.
    repeat (LATENCY_WIDE + 1) @(negedge clk);
    for (int n = 1; n <= count + LATENCY_WIDE; n++) begin
      @(negedge clk);
      if (n <= count) begin
        {in_divisor, in_remainder, in_dividend} = vectors[n][151:56];
        in_side = 16'(n);
      end else begin
        in_side = '0;
      end
    end
    @(negedge clk);
    $display("tb_divider: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != 2 * count) begin
      $fatal(1, "tb_divider: %0d of %0d results checked, %0d failed", checked, 2 * count, failed);
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge clk) begin
    if (cycles > LATENCY_WIDE && wide_side != 0) begin
      checked++;
      if (wide_quotient !== vectors[wide_side][55:24]) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_divider: vector %0d 32-bit quotient %h, expected %h", wide_side, wide_quotient,
                   vectors[wide_side][55:24]);
        end
      end
    end
    if (cycles > LATENCY_WIDE && narrow_side != 0) begin
      checked++;
      if (narrow_quotient !== vectors[narrow_side][23:0]) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_divider: vector %0d 24-bit quotient %h, expected %h", narrow_side, narrow_quotient,
                   vectors[narrow_side][23:0]);
        end
      end
    end
  end

  // LATENCY
  int issued_at [MAX_VECTORS];

  always @(posedge clk) begin
    if (in_side != 0) begin
      issued_at[in_side] <= $time / 10;
    end
    if (cycles > LATENCY_WIDE && wide_side != 0 && $time / 10 - issued_at[wide_side] != LATENCY_WIDE) begin
      failed++;
      $display("tb_divider: vector %0d took %0d cycles at 32 bits", wide_side, $time / 10 - issued_at[wide_side]);
    end
    if (cycles > LATENCY_WIDE && narrow_side != 0 && $time / 10 - issued_at[narrow_side] != LATENCY_NARROW) begin
      failed++;
      $display("tb_divider: vector %0d took %0d cycles at 24 bits", narrow_side, $time / 10 - issued_at[narrow_side]);
    end
  end

endmodule

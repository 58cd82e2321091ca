// Unit testbench of ivs_divider_bank in the two shapes that the set-up and the secant use.
module tb_divider;

  localparam string DEFAULT_VECTORS = "tests/cases/units_divider.mem";
  localparam int WIDTH = 160;
  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY_WIDE = 9;    // stated latency, 32-bit quotient
  localparam int LATENCY_NARROW = 7;  // stated latency, 24-bit quotient

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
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
  int dropped = 0;
  int due_wide [LATENCY_WIDE+1];
  int due_narrow [LATENCY_NARROW+1];

  ivs_divider_bank #(.DIVISOR_WIDTH(32), .QUOTIENT_WIDTH(32), .STEPS(4), .INTERVAL(2), .SIDE_WIDTH(16)) dut_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_remainder(in_remainder),
    .in_dividend (in_dividend),
    .in_divisor  (in_divisor),
    .in_side     (in_side),
    .out_quotient(wide_quotient),
    .out_side    (wide_side)
  );

  ivs_divider_bank #(.DIVISOR_WIDTH(32), .QUOTIENT_WIDTH(24), .STEPS(4), .INTERVAL(2), .SIDE_WIDTH(16)) dut_narrow (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_remainder(in_remainder),
    .in_dividend (in_dividend[31:8]),
    .in_divisor  (in_divisor),
    .in_side     (in_side),
    .out_quotient(narrow_quotient),
    .out_side    (narrow_side)
  );

  always #5 clk = ~clk;

  task automatic drive_idle();
    in_valid = 1'b0;
    {in_divisor, in_remainder, in_dividend, in_side} = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
  endtask

  // STIMULUS
  // A division every second cycle, sometimes further apart, with the vector
  // index in the side word.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = DEFAULT_VECTORS;
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, vector_file);
    end
    drive_idle();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int n = 1; n <= count; n++) begin
      @(negedge clk);
      if (n == count / 2) begin
        // a reset in mid-traffic, then a division in the first cycle after it
        repeat ($urandom_range(1, 6)) begin
          drive_idle();
          @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
      in_valid = 1'b1;
      {in_divisor, in_remainder, in_dividend} = vectors[n][151:56];
      in_side = 16'(n);
      repeat (1 + (($urandom_range(3) == 0) ? $urandom_range(3) : 0)) begin
        @(negedge clk);
        drive_idle();
      end
    end
    repeat (LATENCY_WIDE + 2) @(negedge clk);
    $display("tb_divider: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked + dropped != 2 * count || dropped == 0) begin
      $fatal(1, "tb_divider: %0d of %0d results checked, %0d lost in reset, %0d failed", checked, 2 * count,
             dropped, failed);
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    due_wide[1] <= in_valid ? int'(in_side) : 0;
    due_narrow[1] <= in_valid ? int'(in_side) : 0;
    for (int s = 2; s <= LATENCY_WIDE; s++) begin
      due_wide[s] <= due_wide[s-1];
    end
    for (int s = 2; s <= LATENCY_NARROW; s++) begin
      due_narrow[s] <= due_narrow[s-1];
    end
    if (!rst_n) begin
      for (int s = 1; s <= LATENCY_WIDE; s++) begin
        dropped += int'(due_wide[s] != 0);
        due_wide[s] <= 0;
      end
      for (int s = 1; s <= LATENCY_NARROW; s++) begin
        dropped += int'(due_narrow[s] != 0);
        due_narrow[s] <= 0;
      end
    end
    if (rst_n && due_wide[LATENCY_WIDE] != 0) begin
      int index;
      index = due_wide[LATENCY_WIDE];
      checked++;
      if (wide_quotient !== vectors[index][55:24] || wide_side !== 16'(index)) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_divider: vector %0d 32-bit quotient %h side %0d, expected %h", index, wide_quotient,
                   wide_side, vectors[index][55:24]);
        end
      end
    end
    if (rst_n && due_narrow[LATENCY_NARROW] != 0) begin
      int index;
      index = due_narrow[LATENCY_NARROW];
      checked++;
      if (narrow_quotient !== vectors[index][23:0] || narrow_side !== 16'(index)) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_divider: vector %0d 24-bit quotient %h side %0d, expected %h", index, narrow_quotient,
                   narrow_side, vectors[index][23:0]);
        end
      end
    end
  end

endmodule

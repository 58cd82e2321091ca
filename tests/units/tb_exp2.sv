// Unit testbench of ivs_exp2 against the reference model's vectors.
module tb_exp2;

  localparam string DEFAULT_VECTORS = "tests/cases/units_exp2.mem";
  localparam int WIDTH = 80;
  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 6;  // stated latency of ivs_exp2

  logic                clk = 1'b0;
  logic                in_valid = 1'b0;
  logic signed [35:0]  in_t = '0;
  logic                out_valid;
  logic [31:0]         out_mantissa;
  logic signed [11:0]  out_exponent;

  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  string vector_file;
  logic [LATENCY:1] valid_expected = '0;
  int expected_queue [$];
  int count;
  int issued = 0;
  int checked = 0;
  int failed = 0;
  int cycles = 0;

  ivs_exp2 dut (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_t        (in_t),
    .out_valid   (out_valid),
    .out_mantissa(out_mantissa),
    .out_exponent(out_exponent)
  );

  always #5 clk = ~clk;

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = DEFAULT_VECTORS;
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, vector_file);
    end
    repeat (LATENCY + 2) @(posedge clk);
    while (issued < count) begin
      @(negedge clk);
      if ($urandom_range(3) != 0) begin
        in_valid = 1'b1;
        in_t = vectors[issued + 1][79:44];
        expected_queue.push_back(issued + 1);
        issued++;
      end else begin
        in_valid = 1'b0;
        in_t = 36'($urandom());
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    $display("tb_exp2: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != count) begin
      $fatal(1, "tb_exp2: %0d of %0d vectors checked, %0d failed", checked, count, failed);
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    // The unit has no reset, so its valid bits are known once LATENCY idle
    // cycles have passed through it.
    cycles <= cycles + 1;
    valid_expected <= {valid_expected[LATENCY-1:1], in_valid};
    if (cycles > LATENCY && out_valid !== valid_expected[LATENCY]) begin
      failed++;
      $display("tb_exp2: out_valid %b, expected %b at %0t", out_valid, valid_expected[LATENCY], $time);
    end
    if (valid_expected[LATENCY]) begin
      int index;
      logic [WIDTH-1:0] vector;
      index = expected_queue.pop_front();
      vector = vectors[index];
      checked++;
      if (out_mantissa !== vector[43:12] || out_exponent !== vector[11:0]) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_exp2: vector %0d t=%h got (%h, %0d), expected (%h, %0d)", index,
                   vector[79:44], out_mantissa, out_exponent, vector[43:12], $signed(vector[11:0]));
        end
      end
    end
  end

endmodule

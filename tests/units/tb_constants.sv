// Unit testbench of ivs_constants against the reference model's vectors.
module tb_constants;

  localparam string DEFAULT_VECTORS = "tests/cases/units_constants.mem";
  localparam int WIDTH = 640;
  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 134;  // stated cycles from start to done
  localparam int LIMIT = 200;    // done within this many cycles of start

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [255:0] in_quote = '0;
  logic [31:0]  in_sigma_lo = '0;
  logic [31:0]  in_sigma_hi = '0;
  logic         busy;
  logic         done;
  logic         in_range;
  logic [31:0]  out_market;
  logic [31:0]  out_strike;
  logic [31:0]  out_tag;
  logic [8:0]   out_steps;
  logic         out_put;
  logic [31:0]  out_sqrt_dt;
  logic [31:0]  out_a;
  logic [31:0]  out_disc;
  logic [31:0]  out_s0k;
  logic [31:0]  out_lo;
  logic [31:0]  out_hi;
  logic         out_floored;

  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  string vector_file;
  int count;
  int checked = 0;
  int failed = 0;
  int dropped = 0;
  logic vector_failed;
  logic after_reset = 1'b0;

  ivs_constants dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .in_quote   (in_quote),
    .in_sigma_lo(in_sigma_lo),
    .in_sigma_hi(in_sigma_hi),
    .busy       (busy),
    .done       (done),
    .in_range   (in_range),
    .out_market (out_market),
    .out_strike (out_strike),
    .out_tag    (out_tag),
    .out_steps  (out_steps),
    .out_put    (out_put),
    .out_sqrt_dt(out_sqrt_dt),
    .out_a      (out_a),
    .out_disc   (out_disc),
    .out_s0k    (out_s0k),
    .out_lo     (out_lo),
    .out_hi     (out_hi),
    .out_floored(out_floored)
  );

  always #5 clk = ~clk;

  function automatic logic [299:0] outputs();
    return {in_range, out_floored, out_put, out_steps, out_market, out_strike, out_tag, out_sqrt_dt,
            out_a, out_disc, out_s0k, out_lo, out_hi};
  endfunction

  // Out of range, only the fields taken from the quote are defined.
  function automatic logic [299:0] compared(logic [299:0] word, logic expected_in_range);
    return expected_in_range ? word : (word & {3'b101, 9'h1FF, 32'h0, {64{1'b1}}, 192'h0});
  endfunction

  function automatic void fail(int index, string what);
    if (failed < 10) begin
      $display("tb_constants: vector %0d %s", index, what);
    end
    vector_failed = 1'b1;
  endfunction

  // STIMULUS AND CHECK
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = DEFAULT_VECTORS;
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, vector_file);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    vector_failed = 1'b0;
    if (busy !== 1'b0 || done !== 1'b0 || in_range !== 1'b0) begin
      fail(0, "busy, done or in_range not low after reset");
      failed++;
    end
    for (int n = 1; n <= count; n++) begin
      logic [WIDTH-1:0] vector;
      logic [299:0] expected;
      logic [299:0] held;
      int cycles;
      vector = vectors[n];
      expected = vector[299:0];
      vector_failed = 1'b0;
      // a start in the first cycle after a reset ends is taken
      if (!after_reset) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      after_reset = 1'b0;
      {in_quote, in_sigma_lo, in_sigma_hi} = vector[619:300];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      // A reset in mid-sequence drops the quote and clears busy, done and
      // in_range.
      if (n == count / 2) begin
        repeat ($urandom_range(5, LATENCY - 5)) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (busy !== 1'b0 || done !== 1'b0 || in_range !== 1'b0) begin
          fail(n, "busy, done or in_range not low in reset");
          failed++;
        end
        @(negedge clk);
        after_reset = 1'b1;
        dropped++;
        continue;
      end
      // the bracket is taken at start, so a later change must not matter
      {in_sigma_lo, in_sigma_hi} = {$urandom(), $urandom()};
      cycles = 1;
      while (done !== 1'b1 && cycles < LIMIT) begin
        if (busy !== 1'b1) begin
          fail(n, "busy low before done");
        end
        @(negedge clk);
        cycles++;
      end
      checked++;
      if (cycles != LATENCY) begin
        fail(n, $sformatf("done after %0d cycles", cycles));
      end
      if (busy !== 1'b0) begin
        fail(n, "busy high with done");
      end
      if (compared(outputs(), expected[299]) !== compared(expected, expected[299])) begin
        fail(n, $sformatf("outputs\n  got      %h\n  expected %h", compared(outputs(), expected[299]),
                          compared(expected, expected[299])));
      end
      // outputs hold until the next start, whatever the quote does
      held = outputs();
      in_quote = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      repeat ($urandom_range(1, 3)) begin
        @(negedge clk);
        if (done !== 1'b0 || busy !== 1'b0 || outputs() !== held) begin
          fail(n, "outputs, done or busy moved before the next start");
        end
      end
      failed += int'(vector_failed);
    end
    $display("tb_constants: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked + dropped != count || dropped == 0) begin
      $fatal(1, "tb_constants: %0d of %0d vectors checked, %0d lost in reset, %0d failed", checked, count,
             dropped, failed);
    end
    $finish;
  end

endmodule

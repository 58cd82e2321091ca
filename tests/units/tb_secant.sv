// Unit testbench of ivs_secant against the reference model's vectors.
module tb_secant;

  localparam string DEFAULT_VECTORS = "tests/cases/units_secant.mem";
  localparam int WIDTH = 448;
  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 14;  // stated latency of ivs_secant
  localparam int TAG_WIDTH = 16;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [3:0]           in_iteration = '0;
  logic [31:0]          in_price = '0;
  logic [31:0]          in_market = '0;
  logic [31:0]          in_tolerance = '0;
  logic [31:0]          in_lo = '0;
  logic [31:0]          in_hi = '0;
  logic [31:0]          in_sigma_a = '0;
  logic [31:0]          in_price_a = '0;
  logic [31:0]          in_sigma_b = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic                 out_retire;
  logic [1:0]           out_status;
  logic [31:0]          out_report_sigma;
  logic [31:0]          out_report_price;
  logic [31:0]          out_next_sigma;
  logic [31:0]          out_lo;
  logic [31:0]          out_hi;
  logic [TAG_WIDTH-1:0] out_tag;

  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  string vector_file;
  logic [LATENCY:1] valid_expected = '0;
  int expected_queue [$];
  int count;
  int issued = 0;
  int checked = 0;
  int failed = 0;
  int dropped = 0;

  ivs_secant #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_iteration    (in_iteration),
    .in_price        (in_price),
    .in_market       (in_market),
    .in_tolerance    (in_tolerance),
    .in_lo           (in_lo),
    .in_hi           (in_hi),
    .in_sigma_a      (in_sigma_a),
    .in_price_a      (in_price_a),
    .in_sigma_b      (in_sigma_b),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_retire      (out_retire),
    .out_status      (out_status),
    .out_report_sigma(out_report_sigma),
    .out_report_price(out_report_price),
    .out_next_sigma  (out_next_sigma),
    .out_lo          (out_lo),
    .out_hi          (out_hi),
    .out_tag         (out_tag)
  );

  always #5 clk = ~clk;

  task automatic drive_idle();
    in_valid = 1'b0;
    in_iteration = 4'($urandom());
    {in_price, in_market, in_tolerance, in_lo} = {$urandom(), $urandom(), $urandom(), $urandom()};
    {in_hi, in_sigma_a, in_price_a, in_sigma_b} = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_tag = TAG_WIDTH'($urandom());
  endtask

  task automatic issue();
    logic [WIDTH-1:0] vector;
    vector = vectors[issued + 1];
    in_valid = 1'b1;
    {in_iteration, in_price, in_market, in_tolerance, in_lo, in_hi, in_sigma_a, in_price_a,
     in_sigma_b, in_tag} = vector[438:163];
    expected_queue.push_back(issued + 1);
    issued++;
  endtask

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
    drive_idle();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (issued < count) begin
      @(negedge clk);
      issue();
      // at least one idle cycle between steps, sometimes more
      repeat (1 + (($urandom_range(3) == 0) ? $urandom_range(4) : 0)) begin
        @(negedge clk);
        drive_idle();
      end
      // A reset in mid-traffic loses the steps in flight, and a step in the
      // first cycle after the reset ends is taken.
      if (issued == count / 2) begin
        repeat ($urandom_range(0, LATENCY - 4)) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        issue();
        @(negedge clk);
        drive_idle();
      end
    end
    repeat (LATENCY + 4) @(posedge clk);
    $display("tb_secant: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked + dropped != count || dropped == 0) begin
      $fatal(1, "tb_secant: %0d of %0d vectors checked, %0d lost in reset, %0d failed", checked, count, dropped,
             failed);
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    valid_expected <= rst_n ? {valid_expected[LATENCY-1:1], in_valid} : '0;
    if (!rst_n) begin
      dropped += expected_queue.size();
      expected_queue.delete();
    end
    if (rst_n && out_valid !== valid_expected[LATENCY]) begin
      failed++;
      $display("tb_secant: out_valid %b, expected %b at %0t", out_valid, valid_expected[LATENCY], $time);
    end
    if (rst_n && valid_expected[LATENCY]) begin
      int index;
      logic [WIDTH-1:0] vector;
      logic [178:0] got;
      index = expected_queue.pop_front();
      vector = vectors[index];
      got = {out_tag, out_retire, out_status, out_report_sigma, out_report_price, out_next_sigma, out_lo, out_hi};
      checked++;
      if (got !== vector[178:0]) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_secant: vector %0d inputs %h", index, vector[438:179]);
          $display("  got      %h", got);
          $display("  expected %h", vector[178:0]);
        end
      end
    end
  end

endmodule

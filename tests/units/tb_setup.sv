// Unit testbench of ivs_setup against the reference model's vectors.
module tb_setup;

  localparam string DEFAULT_VECTORS = "tests/cases/units_setup.mem";
  localparam int WIDTH = 384;
  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 20;  // stated latency of ivs_setup
  localparam int TAG_WIDTH = 16;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_sigma = '0;
  logic [31:0]          in_sqrt_dt = '0;
  logic [31:0]          in_a = '0;
  logic [31:0]          in_disc = '0;
  logic [31:0]          in_s0k = '0;
  logic [8:0]           in_steps = '0;
  logic                 in_put = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [191:0]         out_trial;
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

  ivs_setup #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sigma  (in_sigma),
    .in_sqrt_dt(in_sqrt_dt),
    .in_a      (in_a),
    .in_disc   (in_disc),
    .in_s0k    (in_s0k),
    .in_steps  (in_steps),
    .in_put    (in_put),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_trial (out_trial),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  task automatic drive_idle();
    in_valid = 1'b0;
    {in_sigma, in_sqrt_dt, in_a, in_disc, in_s0k} = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    in_steps = 9'($urandom());
    in_put = 1'($urandom());
    in_tag = TAG_WIDTH'($urandom());
  endtask

  task automatic issue();
    logic [WIDTH-1:0] vector;
    vector = vectors[issued + 1];
    in_valid = 1'b1;
    {in_sigma, in_sqrt_dt, in_a, in_disc, in_s0k, in_steps, in_put, in_tag} = vector[377:192];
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
      // at least one idle cycle between trials, sometimes more
      repeat (1 + (($urandom_range(3) == 0) ? $urandom_range(4) : 0)) begin
        @(negedge clk);
        drive_idle();
      end
      // A reset in mid-traffic loses the trials in flight, and a trial in the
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
    $display("tb_setup: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked + dropped != count || dropped == 0) begin
      $fatal(1, "tb_setup: %0d of %0d vectors checked, %0d lost in reset, %0d failed", checked, count, dropped,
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
      $display("tb_setup: out_valid %b, expected %b at %0t", out_valid, valid_expected[LATENCY], $time);
    end
    if (rst_n && valid_expected[LATENCY]) begin
      int index;
      logic [WIDTH-1:0] vector;
      index = expected_queue.pop_front();
      vector = vectors[index];
      checked++;
      if (out_trial !== vector[191:0] || out_tag !== vector[207:192]) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_setup: vector %0d sigma=%h tag %h/%h", index, vector[377:346], out_tag, vector[207:192]);
          $display("  got      %h", out_trial);
          $display("  expected %h", vector[191:0]);
        end
      end
    end
  end

endmodule

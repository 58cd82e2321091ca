module ivs_engine_x_tb;

  localparam real CORE_PERIOD_NS = 0.937;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.337;  // first apb_clk rise, off every core_clk multiple
  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int CASES = 64;
  localparam int CONFIG_POLLS = 200;
  localparam int RESULT_PATIENCE = 4000; // core cycles for one result
  localparam real WATCHDOG_NS = 200.0e3;

  // QUOTES FROM THE LIMITS SET
  localparam logic [31:0] PRICED_TAG = 32'h4C000005;  // one step, two pricings
  localparam logic [31:0] RANGE_TAG = 32'h4C000011;   // steps 0

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SIGMA_LO = 12'h004;
  localparam logic [11:0] SIGMA_HI = 12'h008;
  localparam logic [11:0] TOLERANCE = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] QUOTES_IN = 12'h014;
  localparam logic [11:0] CYCLES = 12'h020;
  localparam logic [11:0] FEEDBACK_MAX = 12'h024;

  // PORTS
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic quote_valid;
  logic quote_ready;
  logic [255:0] quote_data;
  logic result_valid;
  logic result_ready;
  logic [127:0] result_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [39:0] scan_out;

  ivs_engine dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .quote_valid (quote_valid),
    .quote_ready (quote_ready),
    .quote_data  (quote_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (40'h0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int core_low_edges = 0;                // core edges sampling core_rst_n low since it fell
  int apb_low_edges = 0;
  bit core_armed = 1'b0;                 // the core's synchronized reset has asserted once
  bit apb_armed = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("%0.3f ns: %s", $realtime, message);
  endtask

  // CLOCKS
  initial begin
    real high_ns;
    high_ns = $floor(CORE_PERIOD_NS * 500.0 + 0.5) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // CONTROL OUTPUTS
  // From the edge at which a domain's synchronized reset first asserts, its control outputs are
  // judged at every falling edge of its clock, in reset and out of it.
  always @(posedge core_clk) begin
    core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= 2)
      core_armed = 1'b1;
  end

  always @(posedge apb_clk) begin
    apb_low_edges = apb_rst_n === 1'b0 ? apb_low_edges + 1 : 0;
    if (apb_low_edges >= 2)
      apb_armed = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({quote_ready, result_valid}))
        fail($sformatf("quote_ready %b result_valid %b", quote_ready, result_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h", scan_out));
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail($sformatf("result_data %h offered with result_valid", result_data));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // APB ACCESSES
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits == 100) begin
        fail($sformatf("read of %h never completed", address));
        break;
      end
    end
    data = apb_prdata;
    if ($isunknown(apb_prdata))
      fail($sformatf("register %h reads %h", address, apb_prdata));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("register %h read with pslverr %b", address, apb_pslverr));
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_config(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < CONFIG_POLLS; poll++) begin
      apb_read(STATUS, status);
      if (status === 32'h2)
        return;
    end
    fail($sformatf("%s: STATUS %h, the configuration never arrived", what, status));
  endtask

  // Every register is read, and those with a reset value must show it.
  task automatic read_registers(input string what);
    logic [31:0] data;
    apb_expect(ID, 32'h49565301, what);
    apb_expect(SIGMA_LO, 32'h0028F5C3, what);
    apb_expect(SIGMA_HI, 32'h20000000, what);
    apb_expect(TOLERANCE, 32'h000000A8, what);
    apb_read(STATUS, data);
    for (logic [11:0] address = QUOTES_IN; address <= FEEDBACK_MAX; address += 12'h4)
      apb_read(address, data);
  endtask

  // QUOTES
  logic [259:0] quote_file [CASES];
  logic [131:0] result_file [CASES];
  logic [255:0] priced_quote;
  logic [127:0] priced_result;
  logic [255:0] range_quote;
  logic [127:0] range_result;

  task automatic load_cases();
    bit found_priced;
    bit found_range;
    foreach (quote_file[i]) begin
      quote_file[i] = '1;
      result_file[i] = '1;
    end
    $readmemh("tests/cases/top_limits_quotes.mem", quote_file);
    $readmemh("tests/cases/top_limits_results.mem", result_file);
    found_priced = 1'b0;
    found_range = 1'b0;
    for (int i = 0; i < CASES && quote_file[i][259:256] == 0; i++) begin
      if (quote_file[i][223:192] == PRICED_TAG) begin
        priced_quote = quote_file[i][255:0];
        priced_result = result_file[i][127:0];
        found_priced = 1'b1;
      end
      if (quote_file[i][223:192] == RANGE_TAG) begin
        range_quote = quote_file[i][255:0];
        range_result = result_file[i][127:0];
        found_range = 1'b1;
      end
    end
    if (!found_priced || !found_range || priced_result[31:0] != PRICED_TAG || range_result[31:0] != RANGE_TAG)
      fail("tests/cases/top_limits: the two quotes of this bench are missing");
  endtask

  task automatic offer(input logic [255:0] quote);
    int waits;
    @(posedge core_clk);
    #(DRIVE_NS);
    quote_valid = 1'b1;
    quote_data = quote;
    waits = 0;
    forever begin
      @(posedge core_clk);
      if (quote_ready === 1'b1)
        break;
      waits++;
      if (waits == RESULT_PATIENCE) begin
        fail($sformatf("quote %h never taken", quote[223:192]));
        break;
      end
    end
    #(DRIVE_NS);
    quote_valid = 1'b0;
    quote_data = '0;
  endtask

  task automatic expect_result(input logic [127:0] expected, input string what);
    int waits;
    waits = 0;
    forever begin
      @(posedge core_clk);
      if (result_valid === 1'b1)
        break;
      waits++;
      if (waits == RESULT_PATIENCE) begin
        fail($sformatf("%s: no result for tag %h", what, expected[31:0]));
        return;
      end
    end
    if (result_data !== expected)
      fail($sformatf("%s: result %h, expected %h", what, result_data, expected));
  endtask

  // RESETS
  task automatic core_reset(input int edges);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(0.55);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int edges);
    @(posedge apb_clk);
    #(2.9);
    apb_rst_n = 1'b0;
    repeat (edges) @(posedge apb_clk);
    #(6.3);
    apb_rst_n = 1'b1;
  endtask

  // RUN
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    quote_valid = 1'b0;
    quote_data = '0;
    result_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    load_cases();

    // The design's own assertions wait until both synchronized resets have acted, because their
    // disable condition is itself unknown before that.
    $assertoff(0, dut);
    fork
      begin
        wait (core_armed && apb_armed);
        $asserton(0, dut);
      end
    join_none

    // Registers start unknown, so quote_ready is too until the reset has reached it.
    #(0.05);
    if (!$isunknown(quote_ready) || !$isunknown(apb_pready))
      fail($sformatf("quote_ready %b apb_pready %b known before any clock edge: registers did not start unknown",
                     quote_ready, apb_pready));

    // both resets, APB released first
    repeat (6) @(posedge apb_clk);
    #(4.3);
    apb_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    wait_config("start-up");
    read_registers("after both resets");

    // a RANGE quote and a priced one
    offer(range_quote);
    expect_result(range_result, "after both resets");
    offer(priced_quote);
    expect_result(priced_result, "after both resets");

    // core reset alone, with the priced quote in flight
    offer(priced_quote ^ {32'b0, 32'h00010000, 192'b0});
    repeat (20) @(posedge core_clk);
    core_reset(40);
    wait_config("after the core reset");
    read_registers("after the core reset");
    offer(priced_quote ^ {32'b0, 32'h00020000, 192'b0});
    expect_result(priced_result ^ 128'h00020000, "after the core reset");

    // APB reset alone
    apb_reset(8);
    wait_config("after the APB reset");
    read_registers("after the APB reset");
    offer(range_quote ^ {32'b0, 32'h00030000, 192'b0});
    expect_result(range_result ^ 128'h00030000, "after the APB reset");

    $display("four-state run: %0d core and %0d APB edges judged, errors %0d", core_checks, apb_checks, errors);
    if (core_checks < 1000 || apb_checks < 100)
      fail("too few edges judged");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

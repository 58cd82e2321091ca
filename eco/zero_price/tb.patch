--- a/tb/ivs_engine_tb.sv
+++ b/tb/ivs_engine_tb.sv
@@ -1,12 +1,13 @@
 module ivs_engine_tb;
 
   localparam int MAX_QUOTES = 1024;
-  localparam int SETS = 5;
+  localparam int SETS = 6;
   localparam int WORKLOAD = 0;
   localparam int LIMITS = 1;
   localparam int MAXITER = 2;
   localparam int BOUNDS = 3;
   localparam int RANDOM = 4;
+  localparam int ZERO_PRICE = 5;
 
   localparam real APB_PERIOD_NS = 10.0;
   localparam real APB_PHASE_NS = 3.337;  // first apb_clk rise, off every core_clk multiple
@@ -37,7 +38,7 @@
   localparam logic [11:0] FEEDBACK_MAX = 12'h024;
   localparam logic [11:0] ITER_LIMIT = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h49565302;
+  localparam logic [31:0] ID_VALUE = 32'h49565303;
   localparam logic [31:0] ITER_LIMIT_RESET = 32'h0000000C;
   localparam logic [31:0] SIGMA_LO_RESET = 32'h0028F5C3;
   localparam logic [31:0] SIGMA_HI_RESET = 32'h20000000;
@@ -120,6 +121,7 @@
   logic [259:0] quote_buffer [MAX_QUOTES];
   logic [131:0] result_buffer [MAX_QUOTES];
   logic [35:0] config_buffer [4];
+  logic [131:0] earlier_buffer [MAX_QUOTES]; // revision 2's results of a set with M = 0 quotes
 
   logic [383:0] offer_queue [$];
   logic [383:0] offer_case = '0;
@@ -232,6 +234,7 @@
       LIMITS: return "limits";
       MAXITER: return "maxiter";
       BOUNDS: return "bounds";
+      ZERO_PRICE: return "zero_price";
       default: return "random";
     endcase
   endfunction
@@ -241,6 +244,8 @@
     int count;
     int results_count;
     int config_count;
+    int zero_count;
+    bit revised;
     bit seen [logic [31:0]];
     if (set_loaded[set])
       return;
@@ -251,13 +256,27 @@
       result_buffer[i] = '1;
     foreach (config_buffer[i])
       config_buffer[i] = '1;
+    foreach (earlier_buffer[i])
+      earlier_buffer[i] = '1;
     $readmemh({stem, "_quotes.mem"}, quote_buffer);
-    $readmemh({stem, "_results.mem"}, result_buffer);
     $readmemh({stem, "_config.mem"}, config_buffer);
-
     count = 0;
     while (count < MAX_QUOTES && quote_buffer[count][259:256] == 0)
       count++;
+
+    // A set of revision 2 that holds a quote with M = 0 has results of its own for revision 3.
+    zero_count = 0;
+    for (int i = 0; i < count; i++)
+      if (quote_buffer[i][159:128] == 0)
+        zero_count++;
+    revised = zero_count > 0 && set != ZERO_PRICE;
+    if (revised) begin
+      $readmemh({stem, "_rev3_results.mem"}, result_buffer);
+      $readmemh({stem, "_results.mem"}, earlier_buffer);
+    end else begin
+      $readmemh({stem, "_results.mem"}, result_buffer);
+    end
+
     results_count = 0;
     while (results_count < MAX_QUOTES && result_buffer[results_count][131:128] == 0)
       results_count++;
@@ -280,13 +299,22 @@
       if (seen.exists(tag))
         fail($sformatf("%s: tag %h appears twice", stem, tag));
       seen[tag] = 1'b1;
+
+      // M = 0 retires RANGE with every other field zero, and M > 0 as in revision 2
+      if (quote_buffer[i][159:128] == 0 && result_buffer[i][127:0] != range_result(tag))
+        fail($sformatf("%s: result %h for tag %h with M = 0", stem, result_buffer[i][127:0], tag));
+      if (revised && quote_buffer[i][159:128] != 0 && result_buffer[i] != earlier_buffer[i])
+        fail($sformatf("%s: revision-3 result %h for tag %h, revision 2's %h", stem, result_buffer[i][127:0], tag,
+                       earlier_buffer[i][127:0]));
     end
     for (int i = 0; i < 3; i++)
       set_config[set][i] = config_buffer[i][31:0];
     set_size[set] = count < results_count ? count : results_count;
     set_loaded[set] = 1'b1;
-    $display("set %s: %0d quotes, SIGMA_LO %h, SIGMA_HI %h, TOLERANCE %h", set_name(set), set_size[set],
-             set_config[set][0], set_config[set][1], set_config[set][2]);
+    $display("set %s: %0d quotes, %0d with M = 0, SIGMA_LO %h, SIGMA_HI %h, TOLERANCE %h", set_name(set),
+             set_size[set], zero_count, set_config[set][0], set_config[set][1], set_config[set][2]);
+    if (revised)
+      $display("set %s: revision-3 results", set_name(set));
   endtask
 
   function automatic logic [383:0] make_case(input int set, input int index, input logic [31:0] tag_flip);
@@ -310,6 +338,11 @@
     return result[101:100] == STATUS_RANGE;
   endfunction
 
+  // status RANGE, every field but the tag zero and the floored bit clear
+  function automatic logic [127:0] range_result(input logic [31:0] tag);
+    return {26'b0, STATUS_RANGE, 68'b0, tag};
+  endfunction
+
   // CORE-SIDE MONITOR
   always @(posedge core_clk) begin
     core_edges++;
@@ -1998,6 +2031,257 @@
     check_counters("limit_apb_reset");
   endtask
 
+  // MARKET PRICE OF ZERO
+  int zero_taken = 0;
+  int zero_beside_priced = 0;            // M = 0 quotes taken while priced quotes were in flight
+  bit hold_watch = 1'b0;                 // a quote offered from a core reset release until quote_ready
+  logic [255:0] hold_quote = '0;
+  int hold_edges = 0;
+  int hold_ready_edge = -1;              // edges from the release to the first quote_ready
+  bit config_blocked = 1'b0;             // the APB domain is held in reset, so no configuration can arrive
+
+  always @(posedge core_clk) begin
+    if (judge_core && quote_valid && quote_ready && quote_data[159:128] == 0) begin
+      zero_taken++;
+      if (expected.num() > range_outstanding)
+        zero_beside_priced++;
+    end
+    if (hold_watch) begin
+      hold_edges++;
+      if (!quote_valid || quote_data != hold_quote)
+        fail("bench: the quote offered at the core reset release was withdrawn or changed");
+      if (quote_ready && config_blocked)
+        fail("quote_ready high while the APB domain is in reset and no configuration can have arrived");
+      if (quote_ready) begin
+        hold_ready_edge = hold_edges;
+        hold_watch = 1'b0;
+      end
+    end
+  end
+
+  function automatic bit zero_market(input int set, input int index);
+    return set_quote[set][index][159:128] == 0;
+  endfunction
+
+  // Clears the bench's counts of the core reset that the caller is about to release.
+  task automatic clear_counts();
+    taken_since_reset = 0;
+    results_since_reset = 0;
+    iterations_sum = 0;
+  endtask
+
+  // Both domains reset again between two sequences of one run.
+  task automatic restart();
+    offer_mode = 0;
+    wait (!offering);
+    offer_queue.delete();
+    clear_counts();
+    start_up();
+  endtask
+
+  // M = 0 calls and puts among priced quotes. Each retires RANGE at its own tag, and PRICINGS counts
+  // the priced quotes alone, while QUOTES_IN and RESULTS_OUT count every quote.
+  task automatic zero_traffic();
+    logic [31:0] data;
+    logic [31:0] quotes_in;
+    logic [31:0] last_quotes_in;
+    int size;
+    int zeros;
+    int calls;
+    int puts;
+    int ones;
+    int priced;
+    int moves;
+    int reads;
+    load_set(ZERO_PRICE);
+    size = set_size[ZERO_PRICE];
+    zeros = 0;
+    calls = 0;
+    puts = 0;
+    ones = 0;
+    priced = 0;
+    for (int i = 0; i < size; i++) begin
+      if (zero_market(ZERO_PRICE, i)) begin
+        zeros++;
+        if (set_quote[ZERO_PRICE][i][169])
+          puts++;
+        else
+          calls++;
+      end else begin
+        priced += int'(set_result[ZERO_PRICE][i][99:96]);
+        if (set_quote[ZERO_PRICE][i][159:128] == 1 && !is_range(set_result[ZERO_PRICE][i]))
+          ones++;
+      end
+    end
+    if (calls == 0 || puts == 0 || ones == 0)
+      fail("the zero_price set needs calls and puts with M = 0 and priced quotes with M = 1");
+
+    apb_expect(ID, ID_VALUE, "reset value");
+    program_config(ZERO_PRICE);
+
+    // two passes, the second with gaps and withdrawals
+    sink_mode = 3;
+    queue_cases(ZERO_PRICE, 0, size, 32'h0);
+    offer_mode = 1;
+    drain(40000, "zero_price, first pass");
+    queue_cases(ZERO_PRICE, 0, size, 32'h00100000);
+    offer_mode = 2;
+    drain(40000, "zero_price, second pass");
+    if (zero_taken != 2 * zeros || zero_beside_priced == 0)
+      fail($sformatf("%0d M = 0 quotes taken, %0d of them with priced quotes in flight", zero_taken,
+                     zero_beside_priced));
+    wait_apb(SNAPSHOT_AGE);
+    apb_expect(QUOTES_IN, 2 * size, "mixed traffic, QUOTES_IN");
+    apb_expect(RESULTS_OUT, 2 * size, "mixed traffic, RESULTS_OUT");
+    apb_expect(PRICINGS, 2 * priced, "mixed traffic, PRICINGS of the priced quotes alone");
+    $display("zero_price: %0d quotes twice, %0d with M = 0 (%0d calls, %0d puts), %0d taken beside priced quotes, PRICINGS of %0d expected",
+             size, zeros, calls, puts, zero_beside_priced, 2 * priced);
+
+    // M = 0 quotes alone, three copies of each, with PRICINGS polled while they pass
+    sink_mode = 0;
+    for (int copy = 0; copy < 3; copy++)
+      for (int i = 0; i < size; i++)
+        if (zero_market(ZERO_PRICE, i))
+          queue_cases(ZERO_PRICE, i, 1, 32'h00200000 + 32'h00010000 * copy);
+    offer_mode = 1;
+    traffic_drained = 1'b0;
+    moves = 0;
+    reads = 0;
+    last_quotes_in = 2 * size;
+    fork
+      begin
+        drain(20000, "zero_price, M = 0 alone");
+        traffic_drained = 1'b1;
+      end
+      while (!traffic_drained) begin
+        apb_read(PRICINGS, data);
+        reads++;
+        if (data != 2 * priced)
+          fail($sformatf("PRICINGS %0d while M = 0 quotes alone pass, %0d before them", data, 2 * priced));
+        apb_read(QUOTES_IN, quotes_in);
+        if (quotes_in != last_quotes_in)
+          moves++;
+        last_quotes_in = quotes_in;
+      end
+    join
+    if (moves < 3)
+      fail($sformatf("QUOTES_IN moved only %0d times while PRICINGS was polled", moves));
+    wait_apb(SNAPSHOT_AGE);
+    apb_expect(QUOTES_IN, 2 * size + 3 * zeros, "M = 0 alone, QUOTES_IN");
+    apb_expect(RESULTS_OUT, 2 * size + 3 * zeros, "M = 0 alone, RESULTS_OUT");
+    apb_expect(PRICINGS, 2 * priced, "M = 0 alone, PRICINGS");
+    check_counters("zero_price traffic");
+    $display("zero_price: %0d M = 0 quotes alone, PRICINGS read %0d times, QUOTES_IN seen to move %0d times", 3 * zeros,
+             reads, moves);
+  endtask
+
+  // The quote goes onto the port just after an edge and the core reset pin rises in the same cycle, so
+  // the quote is offered from the first edge after the release. It is held until quote_ready rises.
+  task automatic offer_at_release(input int index, input logic [31:0] flip);
+    @(posedge core_clk);
+    #(DRIVE_NS / 2.0);
+    clear_counts();
+    queue_cases(ZERO_PRICE, index, 1, flip);
+    hold_quote = offer_queue[0][255:0];
+    offer_mode = 1;
+    #(0.55 - DRIVE_NS / 2.0);
+    core_rst_n = 1'b1;
+    hold_edges = 0;
+    hold_ready_edge = -1;
+    hold_watch = 1'b1;
+  endtask
+
+  // The quote must be taken at the first quote_ready, retire RANGE, and be the only quote counted.
+  task automatic judge_release(input int index, input logic [31:0] flip, input string what);
+    logic [31:0] tag;
+    tag = set_quote[ZERO_PRICE][index][223:192] ^ flip;
+    for (int wait_edges = 0; hold_watch && wait_edges < OFFER_PATIENCE; wait_edges++)
+      @(posedge core_clk);
+    if (hold_watch) begin
+      fail($sformatf("%s: quote_ready never rose", what));
+      hold_watch = 1'b0;
+    end
+    drain(5000, what);
+    if (!taken_edge.exists(tag) || !retired.exists(tag))
+      fail($sformatf("%s: tag %h not taken at the first quote_ready or not retired", what, tag));
+    wait_apb(SNAPSHOT_AGE);
+    apb_expect(QUOTES_IN, 1, {what, ", QUOTES_IN"});
+    apb_expect(RESULTS_OUT, 1, {what, ", RESULTS_OUT"});
+    apb_expect(PRICINGS, 0, {what, ", PRICINGS"});
+    $display("%s: M = 0 quote %h offered from the release, first quote_ready %0d edges after it", what, tag,
+             hold_ready_edge);
+  endtask
+
+  // A core reset in mid-traffic, then an M = 0 quote offered from the release.
+  task automatic zero_core_reset(input int index, input logic [31:0] flip);
+    int results_mark;
+    sink_mode = 0;
+    results_mark = results;
+    queue_cases(ZERO_PRICE, 0, set_size[ZERO_PRICE], 32'h00300000);
+    offer_mode = 1;
+    while (!(results > results_mark && expected.num() > 1 && offering))
+      @(posedge core_clk);
+    @(posedge core_clk);
+    #(0.3);
+    core_rst_n = 1'b0;
+    offer_mode = 0;
+    wait (!offering);
+    offer_queue.delete();
+    repeat (150) @(posedge core_clk);
+    offer_at_release(index, flip);
+    judge_release(index, flip, "zero_core_reset");
+  endtask
+
+  // Both domains reset and the core released first. While the APB domain is held, the core cannot
+  // fetch its configuration, so quote_ready must stay low. The first access after the APB reset
+  // reads ID, and a pass of the set follows.
+  task automatic zero_both_resets(input int index, input logic [31:0] flip);
+    int priced;
+    @(posedge apb_clk);
+    #(APB_DRIVE_NS);
+    core_rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    repeat (40) @(posedge core_clk);
+    config_blocked = 1'b1;
+    offer_at_release(index, flip);
+    wait_apb(40);
+    #(4.3);
+    apb_rst_n = 1'b1;
+    config_blocked = 1'b0;
+    apb_expect(ID, ID_VALUE, "first access after the APB reset");
+    judge_release(index, flip, "zero_both_resets");
+
+    priced = 0;
+    for (int i = 0; i < set_size[ZERO_PRICE]; i++)
+      priced += int'(set_result[ZERO_PRICE][i][99:96]);
+    queue_cases(ZERO_PRICE, 0, set_size[ZERO_PRICE], 32'h00600000);
+    drain(40000, "after both resets");
+    wait_apb(SNAPSHOT_AGE);
+    apb_expect(PRICINGS, priced, "after both resets, PRICINGS");
+    check_counters("zero_both_resets");
+  endtask
+
+  task automatic run_zero_price();
+    int put;
+    int call;
+    put = -1;
+    call = -1;
+    zero_traffic();
+    for (int i = set_size[ZERO_PRICE] - 1; i >= 0; i--)
+      if (zero_market(ZERO_PRICE, i)) begin
+        if (set_quote[ZERO_PRICE][i][169])
+          put = i;
+        else
+          call = i;
+      end
+    if (put < 0 || call < 0)
+      fail("the zero_price set needs a call and a put with M = 0");
+    else begin
+      zero_core_reset(put, 32'h00400000);
+      zero_both_resets(call, 32'h00500000);
+    end
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2022,8 +2306,13 @@
       "workload": run_workload();
       "backpressure": run_backpressure();
       "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "apb": run_apb();
+      // The register checks need the reset values, so both domains are reset again before the APB
+      // reset sequence.
+      "apb": begin
+        run_apb();
+        restart();
+        run_apb_reset();
+      end
       "limits": run_limits();
       "eight": run_eight();
       "random": run_random();
@@ -2043,6 +2332,7 @@
         run_limit_core_reset();
         run_limit_apb_reset();
       end
+      "zero_price": run_zero_price();
       default: fail({"unknown run ", test_name});
     endcase
     report(test_name);

--- /dev/null
+++ b/tests/units/tb_config_sync.sv
@@ -0,0 +1,841 @@
+`timescale 1ns/1ps
+
+// Unit testbench of the configuration and counter snapshot crossing.
+module tb_config_sync;
+  import ivs_pkg::*;
+
+  // CLOCKS, IN PS
+  localparam longint CORE_PERIOD = 937;
+  localparam longint CORE_LOW = 469;
+  localparam longint CORE_HIGH = 468;
+  localparam longint APB_PERIOD = 10000;
+  localparam longint APB_START = 2000;
+  localparam longint DRIVE_DELAY = 10;   // clock to output of the bench's own flops
+
+  // SNAPSHOT HANDSHAKE, IN APB CYCLES
+  localparam int LOAD_INTERVAL = 27;
+  localparam longint REQUEST_OFFSET = 25;    // load to the next request at the first synchronizer flop
+  localparam int CORE_RESUME = 27;      // after the later of the release and the pre-reset load
+  localparam int APB_RESUME = 3;
+  localparam int PRE_RESET_LOAD = 3;
+  localparam int SNAPSHOT_AGE = 40;
+  localparam int HANG = 60;
+  localparam int SETTLE = 20;            // load to the configuration check, ahead of the run's own writes
+
+  // SWEEP
+  localparam int PHASES = 8;
+  localparam int MAX_LENGTH = 30;
+  localparam int OFFSETS = 11;
+  localparam int ATTEMPTS = 3;
+  localparam int APB_LENGTHS = 5;
+  localparam int APB_POSITIONS = 8;
+  localparam longint WRITE_FIRST = -2;       // write edges from two before the request to six after it
+  localparam int WRITE_SLOTS = 9;
+  localparam int PLAIN_LOADS = 200;
+  localparam int MODE_CORE = 0;
+  localparam int MODE_WRITE = 1;
+  localparam int MODE_APB = 2;
+
+  localparam logic [31:0] STEP [2][5] = '{'{32'd1, 32'd3, 32'h0001_0001, 32'h9E37_79B9, 32'h0100_0193},
+                                          '{32'd1, 32'd5, 32'h0002_0003, 32'h85EB_CA6B, 32'hC2B2_AE35}};
+  localparam int POSITION [APB_POSITIONS] = '{1, 2, 3, 4, 8, 16, 24, 26};
+  localparam logic [99:0] RESET_BUNDLE = {SIGMA_LO_RESET, SIGMA_HI_RESET, TOLERANCE_RESET, ITER_LIMIT_RESET};
+
+  // DUT PORTS
+  logic             core_clk = 1'b0;
+  logic             apb_clk = 1'b0;
+  logic             core_rst_n = 1'b0;
+  logic             apb_rst_n = 1'b0;
+  logic [31:0]      apb_sigma_lo = SIGMA_LO_RESET;
+  logic [31:0]      apb_sigma_hi = SIGMA_HI_RESET;
+  logic [31:0]      apb_tolerance = TOLERANCE_RESET;
+  logic [3:0]       apb_iter_limit = ITER_LIMIT_RESET;
+  logic             config_written = 1'b0;
+  logic             status_pending;
+  logic             status_current;
+  logic             snapshot_load;
+  logic [4:0][31:0] snapshot_data;
+  logic [4:0][31:0] core_counters = '0;
+  logic             configured;
+  logic [31:0]      core_sigma_lo;
+  logic [31:0]      core_sigma_hi;
+  logic [31:0]      core_tolerance;
+  logic [3:0]       core_iter_limit;
+
+  ivs_config_sync dut (
+    .apb_clk         (apb_clk),
+    .apb_rst_n       (apb_rst_n),
+    .apb_sigma_lo    (apb_sigma_lo),
+    .apb_sigma_hi    (apb_sigma_hi),
+    .apb_tolerance   (apb_tolerance),
+    .apb_iter_limit  (apb_iter_limit),
+    .config_written  (config_written),
+    .status_pending  (status_pending),
+    .status_current  (status_current),
+    .snapshot_load   (snapshot_load),
+    .snapshot_data   (snapshot_data),
+    .core_clk        (core_clk),
+    .core_rst_n      (core_rst_n),
+    .core_counters   (core_counters),
+    .configured      (configured),
+    .core_sigma_lo   (core_sigma_lo),
+    .core_sigma_hi   (core_sigma_hi),
+    .core_tolerance  (core_tolerance),
+    .core_iter_limit (core_iter_limit)
+  );
+
+  // RESULTS
+  int passed = 0;
+  int failed = 0;
+  int shown = 20;
+  int checks_by_kind [string];
+  int failures_by_kind [string];
+  string run_text = "start";
+
+  // Read the time through a variable, because the simulator rounds $realtime
+  // to whole nanoseconds when it is used inside a cast.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  function automatic void check(bit ok, string kind, string detail);
+    if (checks_by_kind.exists(kind)) begin
+      checks_by_kind[kind]++;
+    end else begin
+      checks_by_kind[kind] = 1;
+      failures_by_kind[kind] = 0;
+    end
+    if (ok) begin
+      passed++;
+    end else begin
+      failed++;
+      failures_by_kind[kind]++;
+      if (failed <= shown) begin
+        $display("tb_config_sync: FAIL %s at %0d ps (%s): %s", kind, now_ps(), run_text, detail);
+      end
+    end
+  endfunction
+
+  function automatic longint core_edge_time(longint number);
+    return CORE_LOW + number * CORE_PERIOD;
+  endfunction
+
+  function automatic longint core_edge_at(longint time_ps);
+    return (time_ps - CORE_LOW) / CORE_PERIOD;
+  endfunction
+
+  task automatic wait_until(longint time_ps);
+    longint now;
+    now = now_ps();
+    if (time_ps > now) begin
+      #(real'(time_ps - now) / 1000.0);
+    end
+  endtask
+
+  // CLOCK GENERATION
+  // Core edge n rises at CORE_LOW + n * CORE_PERIOD. A run can stretch one
+  // low phase of apb_clk to set the phase of the APB edges that follow.
+  longint apb_stretch = 0;
+  longint apb_edge_count = 0;
+  longint apb_edge_time = 0;
+
+  initial begin
+    forever begin
+      #(real'(CORE_LOW) / 1000.0);
+      core_clk = 1'b1;
+      #(real'(CORE_HIGH) / 1000.0);
+      core_clk = 1'b0;
+    end
+  end
+
+  initial begin
+    #(real'(APB_START) / 1000.0);
+    forever begin
+      apb_edge_count++;
+      apb_edge_time = now_ps();
+      apb_clk = 1'b1;
+      #(real'(APB_PERIOD / 2) / 1000.0);
+      apb_clk = 1'b0;
+      #(real'(APB_PERIOD / 2 + apb_stretch) / 1000.0);
+      apb_stretch = 0;
+    end
+  end
+
+  // CONFIGURATION REGISTERS
+  // The registers take a write at the edge that samples config_written high,
+  // as the register file does, and every state they hold is numbered.
+  typedef struct {
+    int          field;
+    logic [31:0] value;
+  } write_t;
+
+  write_t write_queue [$];
+  write_t write_current;
+  int write_number = 0;
+  longint state_count = 0;
+  longint state_index [logic [99:0]];
+  bit core_reset_since_write = 1'b1;
+  bit apb_reset_since_write = 1'b1;
+  logic [99:0] registers;
+
+  assign registers = {apb_sigma_lo, apb_sigma_hi, apb_tolerance, apb_iter_limit};
+
+  initial begin
+    state_index[RESET_BUNDLE] = 0;
+  end
+
+  function automatic void push_write(int field);
+    write_t write;
+    write_number++;
+    write.field = field;
+    case (field)
+      0:       write.value = 32'h0100_0000 + write_number;
+      1:       write.value = 32'h1000_0000 + write_number;
+      2:       write.value = 32'h0000_1000 + write_number;
+      default: write.value = 32'(3 + write_number % 10);
+    endcase
+    write_queue.push_back(write);
+  endfunction
+
+  function automatic void push_single_write();
+    push_write((write_number + 1) % 4);
+  endfunction
+
+  function automatic void push_burst();
+    for (int field = 0; field < 4; field++) begin
+      push_write(field);
+    end
+  endfunction
+
+  always @(posedge apb_clk) begin
+    logic [99:0] next;
+    if (!apb_rst_n) begin
+      apb_sigma_lo <= SIGMA_LO_RESET;
+      apb_sigma_hi <= SIGMA_HI_RESET;
+      apb_tolerance <= TOLERANCE_RESET;
+      apb_iter_limit <= ITER_LIMIT_RESET;
+      config_written <= 1'b0;
+      state_count++;
+      state_index[RESET_BUNDLE] = state_count;
+      apb_reset_since_write = 1'b1;
+    end else begin
+      if (config_written) begin
+        next = registers;
+        case (write_current.field)
+          0:       next[99:68] = write_current.value;
+          1:       next[67:36] = write_current.value;
+          2:       next[35:4] = write_current.value;
+          default: next[3:0] = write_current.value[3:0];
+        endcase
+        {apb_sigma_lo, apb_sigma_hi, apb_tolerance, apb_iter_limit} <= next;
+        state_count++;
+        state_index[next] = state_count;
+        core_reset_since_write = 1'b0;
+        apb_reset_since_write = 1'b0;
+      end
+      // An APB access takes a setup and an access cycle, so config_written
+      // is never high in two cycles in a row.
+      if (!config_written && write_queue.size() != 0) begin
+        write_current = write_queue.pop_front();
+        config_written <= 1'b1;
+      end else begin
+        config_written <= 1'b0;
+      end
+    end
+  end
+
+  // CORE COUNTERS
+  // Counter i steps by STEP[epoch][i] every cycle out of reset, so every
+  // field of a whole snapshot is that step times field 0. The step set
+  // changes at each core reset, so a snapshot of the previous epoch is never
+  // taken for one of the current epoch that has the same cycle count.
+  bit epoch = 1'b0;
+  bit core_running = 1'b0;
+  longint release_time = 0;
+  longint assert_time = 0;
+  longint release_state = 0;
+  logic [4:0][31:0] pre_reset_word = '0;
+  bit pre_reset_loadable = 1'b0;
+  bit core_resume_pending = 1'b0;
+  bit core_resume_late = 1'b0;
+  int core_resume_edges = 0;
+  int apb_edges_since_assert = 0;
+  logic [31:0] last_new_count = '0;
+  bit reset_since_load = 1'b1;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      if (core_running) begin
+        assert_time = now_ps();
+        pre_reset_word = snapshot_data;
+        pre_reset_loadable = 1'b1;
+        apb_edges_since_assert = 0;
+        last_new_count = '0;
+        core_resume_pending = 1'b0;
+        epoch = !epoch;
+      end
+      core_running = 1'b0;
+      reset_since_load = 1'b1;
+      core_reset_since_write = 1'b1;
+      core_counters <= '0;
+    end else begin
+      if (!core_running) begin
+        release_time = now_ps();
+        release_state = state_index.exists(registers) ? state_index[registers] : -1;
+        core_resume_pending = 1'b1;
+        core_resume_late = 1'b0;
+        core_resume_edges = 0;
+      end
+      core_running = 1'b1;
+      for (int i = 0; i < 5; i++) begin
+        core_counters[i] <= core_counters[i] + STEP[epoch][i];
+      end
+    end
+  end
+
+  // CORE COPY OF THE CONFIGURATION
+  logic [99:0] core_copy;
+  logic [99:0] last_copy;
+  logic configured_before = 1'b0;
+  bit copy_tracking = 1'b0;
+  bit in_reset_before = 1'b0;
+  bit reset_copy_ok = 1'b1;
+
+  assign core_copy = {core_sigma_lo, core_sigma_hi, core_tolerance, core_iter_limit};
+
+  always @(posedge core_clk) begin
+    bit in_reset;
+    bit ok;
+    in_reset = !core_rst_n;
+    #0.001;
+    if (in_reset) begin
+      if (core_copy !== RESET_BUNDLE || configured !== 1'b0) begin
+        reset_copy_ok = 1'b0;
+      end
+      copy_tracking = 1'b1;
+    end else if (copy_tracking) begin
+      if (in_reset_before) begin
+        check(reset_copy_ok, "reset copy",
+              "the core copy was not at its reset values with configured low during the core reset");
+        reset_copy_ok = 1'b1;
+      end
+      if (core_copy !== last_copy) begin
+        ok = state_index.exists(core_copy);
+        if (ok && state_index.exists(last_copy)) begin
+          ok = state_index[core_copy] > state_index[last_copy];
+        end
+        check(ok, "bundle", $sformatf("core copy %h follows %h and is not a later state of the APB registers",
+                                      core_copy, last_copy));
+      end
+      if (configured === 1'b1 && configured_before !== 1'b1) begin
+        ok = state_index.exists(core_copy) && state_index[core_copy] >= release_state;
+        check(ok, "fetch", $sformatf("configured rose with core copy %h, APB registers %h", core_copy, registers));
+      end
+    end
+    last_copy = core_copy;
+    configured_before = configured;
+    in_reset_before = in_reset;
+  end
+
+  // SNAPSHOT MONITORS
+  longint change_times [$];
+  logic [4:0][31:0] held_word = '0;
+  int load_count = 0;
+  longint last_load_time = 0;
+  longint last_load_edge = 0;
+  int edges_since_load = 0;
+  bit previous_load_settled = 1'b0;
+  bit apb_in_reset = 1'b1;
+  bit apb_resume_pending = 1'b0;
+  int apb_resume_edges = 0;
+  bit pending_before = 1'b0;
+  int interval_checks = 0;
+  int core_resumes = 0;
+  int core_resume_latency [HANG + 1];
+  int apb_resumes = 0;
+  int worst_core_resume = 0;
+  int worst_apb_resume = 0;
+  int pre_reset_loads = 0;
+  longint smallest_margin = APB_PERIOD * HANG;
+
+  always @(snapshot_data) begin
+    change_times.push_back(now_ps());
+    if (change_times.size() > 8) begin
+      void'(change_times.pop_front());
+    end
+  end
+
+  function automatic bit whole_in(logic [4:0][31:0] word, bit word_epoch);
+    for (int i = 1; i < 5; i++) begin
+      if (word[i] !== word[0] * STEP[word_epoch][i]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit whole(logic [4:0][31:0] word);
+    return whole_in(word, 1'b0) || whole_in(word, 1'b1);
+  endfunction
+
+  function automatic void take_load(logic [4:0][31:0] word, longint edge_time, logic [31:0] count_now);
+    longint gap;
+    longint age;
+    bit late;
+    bit ok;
+
+    // data stable for one core period before the edge
+    late = 1'b0;
+    gap = 0;
+    foreach (change_times[i]) begin
+      if (change_times[i] <= edge_time && edge_time - change_times[i] < CORE_PERIOD) begin
+        late = 1'b1;
+        gap = edge_time - change_times[i];
+      end
+      if (change_times[i] <= edge_time && edge_time - change_times[i] < smallest_margin) begin
+        smallest_margin = edge_time - change_times[i];
+      end
+    end
+    check(!late, "timing", $sformatf("snapshot_data changed %0d ps before the load edge at %0d ps, loaded cycle %0d",
+                                     gap, edge_time, word[0]));
+
+    // fields from one core cycle
+    check(whole(word), "whole", $sformatf("loaded word %h has fields from different core cycles", word));
+
+    // a snapshot the core offered
+    if (pre_reset_loadable && word === pre_reset_word) begin
+      pre_reset_loads++;
+      // The first new snapshot is due CORE_RESUME cycles after the later of
+      // the release and this load.
+      if (core_resume_pending && edge_time > release_time) begin
+        core_resume_edges = 0;
+      end
+      check(apb_edges_since_assert <= PRE_RESET_LOAD, "offered",
+            $sformatf("pre-reset snapshot (cycle %0d) loaded %0d APB cycles after the core reset asserted",
+                      word[0], apb_edges_since_assert));
+    end else if (whole(word)) begin
+      ok = whole_in(word, epoch) && word[0] <= count_now && word[0] >= last_new_count;
+      age = (word[0] == 0) ? 0 : edge_time - (release_time + (longint'(word[0]) - 1) * CORE_PERIOD);
+      check(ok && age <= SNAPSHOT_AGE * APB_PERIOD, "offered",
+            $sformatf("loaded cycle %0d, core at cycle %0d, last loaded cycle %0d, age %0d ps",
+                      word[0], count_now, last_new_count, age));
+      if (ok) begin
+        last_new_count = word[0];
+        pre_reset_loadable = 1'b0;
+        if (core_resume_pending && edge_time > release_time) begin
+          if (!core_resume_late) begin
+            check(1'b1, "core resume", "");
+          end
+          core_resumes++;
+          core_resume_latency[core_resume_edges]++;
+          if (core_resume_edges > worst_core_resume) begin
+            worst_core_resume = core_resume_edges;
+          end
+          core_resume_pending = 1'b0;
+        end
+      end
+    end
+
+    // exact interval once settled
+    if (previous_load_settled && !reset_since_load) begin
+      interval_checks++;
+      check(edges_since_load == LOAD_INTERVAL, "interval",
+            $sformatf("%0d APB cycles since the previous load", edges_since_load));
+    end
+    if (apb_resume_pending) begin
+      check(1'b1, "APB resume", "");
+      apb_resumes++;
+      if (apb_resume_edges > worst_apb_resume) begin
+        worst_apb_resume = apb_resume_edges;
+      end
+      apb_resume_pending = 1'b0;
+    end
+
+    previous_load_settled = core_running && !core_resume_pending;
+    reset_since_load = 1'b0;
+    edges_since_load = 0;
+    held_word = word;
+    load_count++;
+    last_load_time = edge_time;
+    last_load_edge = apb_edge_count;
+  endfunction
+
+  always @(posedge apb_clk) begin
+    logic load;
+    logic [4:0][31:0] word;
+    logic [31:0] count_now;
+    logic written;
+    bit reset_low;
+    longint edge_time;
+    load = snapshot_load;
+    word = snapshot_data;
+    count_now = core_counters[0];
+    written = config_written;
+    reset_low = !apb_rst_n;
+    edge_time = now_ps();
+
+    // Changes in this same time step are seen only after it.
+    #0.001;
+
+    if (core_resume_pending && edge_time > release_time) begin
+      core_resume_edges++;
+    end
+    if (pre_reset_loadable && edge_time > assert_time) begin
+      apb_edges_since_assert++;
+    end
+
+    if (reset_low) begin
+      apb_in_reset = 1'b1;
+      apb_resume_pending = 1'b0;
+      reset_since_load = 1'b1;
+      held_word = '0;
+    end else begin
+      if (apb_in_reset) begin
+        apb_in_reset = 1'b0;
+        apb_resume_pending = core_running && !core_resume_pending;
+        apb_resume_edges = 0;
+      end else if (apb_resume_pending) begin
+        apb_resume_edges++;
+      end
+      edges_since_load++;
+
+      if (load === 1'b1) begin
+        take_load(word, edge_time, count_now);
+      end
+
+      // progress after each reset
+      if (apb_resume_pending && apb_resume_edges >= APB_RESUME) begin
+        check(1'b0, "APB resume", $sformatf("no load within %0d APB cycles after the APB reset", APB_RESUME));
+        apb_resume_pending = 1'b0;
+      end
+      // A late first load is still timed, for the record, up to the hang limit.
+      if (core_resume_pending && !core_resume_late && core_resume_edges >= CORE_RESUME) begin
+        check(1'b0, "core resume", $sformatf("no load of a new snapshot within %0d APB cycles after the core reset",
+                                             CORE_RESUME));
+        core_resume_late = 1'b1;
+      end
+      if (core_resume_pending && core_resume_edges >= HANG) begin
+        check(1'b0, "hang", $sformatf("no load of a new snapshot for %0d APB cycles after the core reset", HANG));
+        core_resume_pending = 1'b0;
+      end
+      if (edges_since_load == HANG) begin
+        check(1'b0, "hang", $sformatf("no load for %0d APB cycles", HANG));
+      end
+
+      // STATUS bit 0 falls once the core holds the written values
+      if (pending_before && status_pending === 1'b0 && !written) begin
+        if (!core_reset_since_write && !apb_reset_since_write) begin
+          check(core_copy === registers, "pending",
+                $sformatf("STATUS bit 0 fell with core copy %h, APB registers %h", core_copy, registers));
+        end
+      end
+    end
+    pending_before = (status_pending === 1'b1);
+  end
+
+  // RUN CONTROL
+  int runs [3] = '{0, 0, 0};
+  int covered [3][MAX_LENGTH + 1][OFFSETS + 1][WRITE_SLOTS][PHASES];
+  longint request_offset = REQUEST_OFFSET;
+  int skipped = 0;
+  int recoveries = 0;
+  int settle_checks = 0;
+
+  task automatic wait_apb_edge();
+    @(posedge apb_clk);
+    #0.002;
+  endtask
+
+  task automatic wait_load(input int limit, output bit seen);
+    int start;
+    start = load_count;
+    seen = 1'b0;
+    for (int edges = 0; edges < limit; edges++) begin
+      wait_apb_edge();
+      if (load_count != start) begin
+        seen = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  // Both domains are reset together to leave a hung handshake. The monitors
+  // check the restart like any other.
+  task automatic recover();
+    bit seen;
+    recoveries++;
+    wait_apb_edge();
+    core_rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    repeat (3) wait_apb_edge();
+    apb_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+    wait_load(2 * HANG, seen);
+    if (!seen) begin
+      $display("tb_config_sync: %0d passed, %0d failed", passed, failed + 1);
+      $fatal(1, "tb_config_sync: no load after both domains were reset (%s)", run_text);
+    end
+  endtask
+
+  // A read of the counter registers returns the held word, which must be a
+  // snapshot of the current epoch and at most SNAPSHOT_AGE APB cycles old.
+  task automatic settle_check();
+    longint age;
+    settle_checks++;
+    check(core_copy === registers && status_pending === 1'b0 && status_current === 1'b1 && configured === 1'b1,
+          "settle", $sformatf("core copy %h, APB registers %h, STATUS %b%b, configured %b",
+                              core_copy, registers, status_current, status_pending, configured));
+    age = (held_word[0] == 0) ? 0 : now_ps() - (release_time + (longint'(held_word[0]) - 1) * CORE_PERIOD);
+    check(whole_in(held_word, epoch) && held_word[0] <= core_counters[0] && age <= SNAPSHOT_AGE * APB_PERIOD, "read",
+          $sformatf("counter registers hold cycle %0d, core at cycle %0d, age %0d ps", held_word[0], core_counters[0],
+                    age));
+  endtask
+
+  task automatic push_writes_at(longint edge_number, bit burst);
+    while (apb_edge_count < edge_number) begin
+      @(posedge apb_clk);
+    end
+    #0.002;
+    if (burst) begin
+      push_burst();
+    end else begin
+      push_single_write();
+    end
+  endtask
+
+  // One run starts at a load. The next request is placed at the phase bin
+  // asked for, a reset follows it, and the run ends at the first load after
+  // the reset, which starts the next run.
+  task automatic run_case(input int mode, input int length, input int offset, input int slot, input int bin,
+                          output int bin_seen);
+    longint load_edge;
+    longint predicted;
+    longint phase;
+    longint target;
+    longint bin_width;
+    longint first_flop_time;
+    longint start_edge;
+    longint drive_time;
+    int edges;
+    longint write_offset;
+    longint write_edge;
+    bit burst;
+    longint position;
+    longint reset_length;
+    bit rose;
+    bit seen;
+    bit write_before;
+    logic previous;
+    logic current;
+
+    bin_seen = -1;
+    reset_length = longint'(length);
+    run_text = $sformatf("mode %0d, length %0d, offset %0d, write slot %0d, phase bin %0d", mode, length, offset, slot,
+                         bin);
+    if (last_load_edge != apb_edge_count) begin
+      wait_load(HANG, seen);
+      if (!seen) begin
+        recover();
+      end
+    end
+    load_edge = last_load_edge;
+
+    // phase of the next request
+    predicted = last_load_time + request_offset * APB_PERIOD;
+    phase = (predicted - CORE_LOW) % CORE_PERIOD;
+    // Runs with a write take a random phase inside the bin, the others its center.
+    bin_width = CORE_PERIOD / longint'(PHASES);
+    if (mode == MODE_WRITE) begin
+      target = bin * bin_width + 5 + longint'($urandom_range(int'(bin_width) - 11));
+    end else begin
+      target = bin * bin_width + bin_width / 2;
+    end
+    apb_stretch = (target - phase + CORE_PERIOD) % CORE_PERIOD;
+
+    // configuration write around the reset
+    if (mode == MODE_WRITE) begin
+      write_offset = WRITE_FIRST + longint'(slot);
+      write_edge = load_edge + request_offset + write_offset - 2;
+      burst = bin % 2 == 1;
+      fork
+        push_writes_at(write_edge, burst);
+      join_none
+    end
+
+    // request at the first APB synchronizer flop
+    previous = dut.u_to_apb.first_q[0];
+    rose = 1'b0;
+    for (edges = 1; edges <= HANG; edges++) begin
+      wait_apb_edge();
+      if (edges == SETTLE) begin
+        settle_check();
+      end
+      current = dut.u_to_apb.first_q[0];
+      if (current === 1'b1 && previous === 1'b0) begin
+        rose = 1'b1;
+        break;
+      end
+      previous = current;
+    end
+    if (edges < SETTLE) begin
+      settle_check();
+    end
+    if (!rose) begin
+      check(1'b0, "request", $sformatf("no snapshot request within %0d APB cycles of the load", HANG));
+      recover();
+      return;
+    end
+    request_offset = longint'(edges);
+    first_flop_time = apb_edge_time;
+    phase = (first_flop_time - CORE_LOW) % CORE_PERIOD;
+    bin_seen = int'(phase * PHASES / CORE_PERIOD);
+    if (mode == MODE_APB) begin
+      run_text = $sformatf("APB reset, length %0d, position %0d", length, POSITION[offset - 1]);
+    end else if (mode == MODE_WRITE) begin
+      run_text = $sformatf("core reset and %s at request %0d, length %0d, offset %0d", burst ? "burst" : "write",
+                           write_offset, length, offset);
+    end else begin
+      run_text = $sformatf("core reset, length %0d, offset %0d", length, offset);
+    end
+    run_text = $sformatf("%s, request %0d ps after a core edge", run_text, phase);
+
+    if (mode == MODE_APB) begin
+      position = longint'(POSITION[offset - 1]);
+      write_before = position >= 3 && (length + bin) % 2 == 0;
+      if (write_before) begin
+        write_edge = apb_edge_count + position - 3;
+        fork
+          push_writes_at(write_edge, 1'b0);
+        join_none
+      end
+      wait_until(first_flop_time + (position - 1) * APB_PERIOD + DRIVE_DELAY);
+      apb_rst_n = 1'b0;
+      wait_until(first_flop_time + (position + reset_length - 1) * APB_PERIOD + DRIVE_DELAY);
+      apb_rst_n = 1'b1;
+      if (!write_before) begin
+        push_single_write();
+      end
+      wait_apb_edge();
+      for (edges = 0; edges < HANG && apb_resume_pending; edges++) begin
+        wait_apb_edge();
+      end
+    end else begin
+      // The reset is first sampled low at the offset-th core edge after the request.
+      start_edge = core_edge_at(first_flop_time) + longint'(offset);
+      drive_time = core_edge_time(start_edge - 1) + DRIVE_DELAY;
+      if (drive_time < now_ps()) begin
+        drive_time = now_ps();
+      end
+      if (drive_time >= core_edge_time(start_edge)) begin
+        skipped++;
+        bin_seen = -1;
+        return;
+      end
+      wait_until(drive_time);
+      core_rst_n = 1'b0;
+      wait_until(core_edge_time(start_edge + reset_length - 1) + DRIVE_DELAY);
+      core_rst_n = 1'b1;
+      wait_until(core_edge_time(start_edge + reset_length) + 2);
+      for (edges = 0; edges < HANG && core_resume_pending; edges++) begin
+        wait_apb_edge();
+      end
+    end
+    runs[mode]++;
+  endtask
+
+  task automatic sweep(input int mode, input int lengths, input int offsets, input int slots);
+    int bin_seen;
+    for (int length = 1; length <= lengths; length++) begin
+      for (int offset = 1; offset <= offsets; offset++) begin
+        for (int slot = 0; slot < slots; slot++) begin
+          for (int bin = 0; bin < PHASES; bin++) begin
+            for (int attempt = 0; attempt < ATTEMPTS && covered[mode][length][offset][slot][bin] == 0; attempt++) begin
+              run_case(mode, length, offset, slot, bin, bin_seen);
+              if (bin_seen >= 0) begin
+                covered[mode][length][offset][slot][bin_seen]++;
+              end
+            end
+            check(covered[mode][length][offset][slot][bin] != 0, "coverage",
+                  $sformatf("mode %0d, length %0d, offset %0d, write slot %0d, phase bin %0d never run", mode, length,
+                            offset, slot, bin));
+          end
+        end
+      end
+    end
+  endtask
+
+  task automatic plain_traffic(input int loads);
+    int start;
+    int edges;
+    run_text = "plain traffic";
+    start = load_count;
+    for (edges = 0; edges < loads * (LOAD_INTERVAL + 1) && load_count < start + loads; edges++) begin
+      wait_apb_edge();
+      if (write_queue.size() == 0 && $urandom_range(39) == 0) begin
+        if ($urandom_range(1) == 0) begin
+          push_burst();
+        end else begin
+          push_single_write();
+        end
+      end
+    end
+    check(load_count >= start + loads, "plain traffic",
+          $sformatf("%0d loads in %0d APB cycles", load_count - start, edges));
+  endtask
+
+  // STIMULUS
+  initial begin
+    bit seen;
+    string latency_text;
+    void'($value$plusargs("shown=%d", shown));
+    foreach (covered[mode, length, offset, slot, bin]) begin
+      covered[mode][length][offset][slot][bin] = 0;
+    end
+    foreach (core_resume_latency[edges]) begin
+      core_resume_latency[edges] = 0;
+    end
+    wait_until(APB_START + 3 * APB_PERIOD + DRIVE_DELAY);
+    apb_rst_n = 1'b1;
+    wait_until(core_edge_time(40) + DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    wait_load(HANG, seen);
+    if (!seen) begin
+      check(1'b0, "start", "no load after the first reset");
+      recover();
+    end
+
+    plain_traffic(PLAIN_LOADS);
+    sweep(MODE_CORE, MAX_LENGTH, OFFSETS, 1);
+    sweep(MODE_WRITE, MAX_LENGTH, OFFSETS, WRITE_SLOTS);
+    sweep(MODE_APB, APB_LENGTHS, APB_POSITIONS, 1);
+    plain_traffic(PLAIN_LOADS);
+
+    $display("tb_config_sync: runs: core reset %0d, core reset with write %0d, APB reset %0d, %s %0d loads",
+             runs[MODE_CORE], runs[MODE_WRITE], runs[MODE_APB], "plain traffic 2 x", PLAIN_LOADS);
+    $display("tb_config_sync: %0d loads, %0d interval checks, %0d pre-reset loads", load_count, interval_checks,
+             pre_reset_loads);
+    $display("tb_config_sync: %0d core resumes (latest %0d APB cycles), %0d APB resumes (latest %0d)", core_resumes,
+             worst_core_resume, apb_resumes, worst_apb_resume);
+    $display("tb_config_sync: %0d configuration writes, %0d settle checks, %0d runs skipped, %0d recoveries",
+             write_number, settle_checks, skipped, recoveries);
+    $display("tb_config_sync: smallest time from a change of snapshot_data to a load, %0d ps", smallest_margin);
+    latency_text = "";
+    foreach (core_resume_latency[edges]) begin
+      if (core_resume_latency[edges] != 0) begin
+        latency_text = {latency_text, $sformatf(" %0d:%0d", edges, core_resume_latency[edges])};
+      end
+    end
+    $display("tb_config_sync: first new load after a core reset, APB cycles:count%s", latency_text);
+    foreach (checks_by_kind[kind]) begin
+      $display("tb_config_sync: %s, %0d checks, %0d failed", kind, checks_by_kind[kind], failures_by_kind[kind]);
+    end
+    $display("tb_config_sync: %0d passed, %0d failed", passed, failed);
+    if (failed != 0) begin
+      $fatal(1, "tb_config_sync: %0d checks failed", failed);
+    end
+    $finish;
+  end
+
+endmodule

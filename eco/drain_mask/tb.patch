diff -ru a/tb/laterite_trc_tb.sv b/tb/laterite_trc_tb.sv
--- a/tb/laterite_trc_tb.sv
+++ b/tb/laterite_trc_tb.sv
@@ -92,6 +92,7 @@
   localparam logic [15:0] TOP_TS_HI = 16'h000C;
   localparam logic [15:0] TOP_DRAIN_LINES = 16'h0010;
   localparam logic [15:0] TOP_DRAIN_WAIT = 16'h0020;
+  localparam logic [15:0] TOP_DRAIN_MASK = 16'h0030;  // added in release 1.1
   localparam logic [15:0] CTRL = 16'h000;
   localparam logic [15:0] IDLE_INTERVAL = 16'h004;
   localparam logic [15:0] IDLE_TIMEOUT = 16'h008;
@@ -108,6 +109,9 @@
 
   localparam logic [15:0] IDLE_REGISTERS[2] = '{16'h004, 16'h008};
 
+  // DRAIN_MASK as the bench expects it
+  logic [3:0] drain_mask = DRAIN_MASK_RESET;
+
   function automatic logic [15:0] instance_address(int k, logic [15:0] offset);
     return 16'h1000 * (k + 1) + offset;
   endfunction
@@ -374,6 +378,9 @@
   longint busy_lines = 0;
   longint gaps = 0;
   int bank_lines_seen[INSTANCES];
+  bit log_transfers = 0;
+  int sent_instance[$];
+  longint sent_cycle[$];
 
   task automatic monitor_trace();
     bit ready;
@@ -404,6 +411,10 @@
       lines_total[k]++;
       lines_since_reset[k]++;
       bank_lines_seen[k]++;
+      if (log_transfers) begin
+        sent_instance.push_back(k);
+        sent_cycle.push_back(cycle);
+      end
       if (epoch[k] != null) begin
         for (int slot = 0; slot < 8; slot++) epoch[k].seen_word.push_back(trace_data[32 * slot +: 32]);
         epoch[k].seen_last.push_back(trace_last);
@@ -723,6 +734,7 @@
   // resets
   task automatic core_reset(int length = RESET_CYCLES);
     rst_n = 1'b0;
+    drain_mask = DRAIN_MASK_RESET;
     core_reset_from = cycle;
     core_reset_until = -1;
     for (int k = 0; k < INSTANCES; k++) begin
@@ -767,7 +779,7 @@
   // The specification leaves the cycle that ENABLE reaches open, so every channel gets one
   // transition soon after the write's response and the idle counts no longer depend on it.
   task automatic start_capture(bit active[INSTANCES], int interval[INSTANCES], int timeout[INSTANCES], bit random_widths,
-                               logic [7:0] fixed_width = 0);
+                               logic [7:0] fixed_width = 0, bit write_widths = 1);
     logic [31:0] widths[INSTANCES][16];
     for (int k = 0; k < INSTANCES; k++) begin
       if (!active[k]) continue;
@@ -775,7 +787,7 @@
       write(instance_address(k, IDLE_TIMEOUT), timeout[k]);
       for (int w = 0; w < 16; w++) begin
         widths[k][w] = random_widths ? ($urandom & 32'h0707_0707) : {4{fixed_width}};
-        write(instance_address(k, GLITCH_WIDTH + 4 * w), widths[k][w]);
+        if (write_widths) write(instance_address(k, GLITCH_WIDTH + 4 * w), widths[k][w]);
       end
       for (int offset = DROP_COUNT; offset <= LINE_DROP_COUNT; offset += 4) write(instance_address(k, 16'(offset)), 0);
     end
@@ -905,6 +917,7 @@
     trc_sampler_feed::lock = 1'b0;
     rst_n = 1'b0;
     axi_aresetn = 1'b0;
+    drain_mask = DRAIN_MASK_RESET;
     for (int k = 0; k < INSTANCES; k++) mode[k] = QUIET;
     cycles(8);
     trc_sampler_feed::lock = 1'b1;
@@ -1292,6 +1305,7 @@
     group_begin();
     read_expect(TOP_STATUS, 32'h1);
     read_expect(TOP_TS_HI, 0);
+    read_expect(TOP_DRAIN_MASK, drain_mask_word(DRAIN_MASK_RESET));
     for (int k = 0; k < INSTANCES; k++) begin
       read_expect(TOP_DRAIN_LINES + 4 * k, 0);
       read_expect(TOP_DRAIN_WAIT + 4 * k, 0);
@@ -1535,6 +1549,7 @@
 
   task automatic lose_lock(int low_cycles, bit outputs_low = 0);
     trc_sampler_feed::lock = 1'b0;
+    drain_mask = DRAIN_MASK_RESET;
     div_hold = 1;
     core_reset_from = cycle;
     core_reset_until = -1;
@@ -1668,7 +1683,621 @@
     group_end("drain: one line a cycle while a full bank waits");
   endtask
 
-  // One process per run, so the simulator compiles eleven coroutines of moderate size in parallel
+  // Drain mask runs (added in release 1.1)
+  task automatic write_mask(logic [31:0] data, logic [3:0] strb = 4'hF);
+    write(TOP_DRAIN_MASK, data, strb);
+    drain_mask = drain_mask_write(drain_mask, data, strb);
+  endtask
+
+  task automatic check_mask(string label);
+    logic [31:0] value;
+    read(TOP_DRAIN_MASK, value);
+    if (value !== drain_mask_word(drain_mask)) error($sformatf("%s: DRAIN_MASK reads %h, expected %h", label, value, drain_mask_word(drain_mask)));
+  endtask
+
+  // A later part of the mask run starts again from power-up, with the counters of the stream cleared.
+  task automatic restart();
+    axi_quiet();
+    running = 0;
+    trace_checks = 0;
+    axi_checks = 0;
+    ready_hold_low = 0;
+    ready_percent = 100;
+    log_transfers = 0;
+    foreach (mode[k]) begin
+      mode[k] = QUIET;
+      lines_since_reset[k] = 0;
+      bank_lines_seen[k] = 0;
+    end
+    busy_cycles = 0;
+    busy_lines = 0;
+    power_up();
+  endtask
+
+  task automatic wait_lines(int count, int limit = 4000);
+    int waited;
+    waited = 0;
+    while (sent_instance.size() < count && waited < limit) begin
+      @(tick);
+      waited++;
+    end
+    if (waited >= limit) error($sformatf("only %0d lines on the trace stream, waited for %0d", sent_instance.size(), count));
+  endtask
+
+  function automatic int lines_between(int k, longint from_cycle, longint to_cycle);
+    int count;
+    count = 0;
+    foreach (sent_instance[i]) begin
+      if (sent_instance[i] == k && sent_cycle[i] > from_cycle && sent_cycle[i] <= to_cycle) count++;
+    end
+    return count;
+  endfunction
+
+  // Cycles without a transfer between the first and the last line of the chosen instances, or -1
+  // if none of them sent a line. trace_ready must be high throughout.
+  function automatic longint stream_gaps(bit pick[INSTANCES], longint from_cycle, longint to_cycle);
+    longint first;
+    longint last;
+    longint moved;
+    first = -1;
+    last = -1;
+    moved = 0;
+    foreach (sent_instance[i]) begin
+      if (!pick[sent_instance[i]] || sent_cycle[i] <= from_cycle || sent_cycle[i] > to_cycle) continue;
+      if (first < 0) first = sent_cycle[i];
+      last = sent_cycle[i];
+    end
+    if (first < 0) return -1;
+    foreach (sent_cycle[i]) begin
+      if (sent_cycle[i] >= first && sent_cycle[i] <= last) moved++;
+    end
+    return last - first + 1 - moved;
+  endfunction
+
+  // register: reset value, bits 3:0 only, wstrb[0], address decode
+  task automatic test_mask_register();
+    logic [31:0] value;
+    group_begin();
+    check_mask("after power-up");
+    for (int v = 0; v < 16; v++) begin
+      write_mask({$urandom, 4'(v)} & 32'hFFFF_FFFF);
+      check_mask($sformatf("value %h", v));
+    end
+    write_mask(32'h0000_0005);
+    write_mask(32'hFFFF_FFFA, 4'b1110);
+    check_mask("write with wstrb[0] at 0");
+    write_mask(32'h0000_000A, 4'b0001);
+    check_mask("write with wstrb[0] alone");
+    write_mask(32'h0000_0003, 4'b0000);
+    check_mask("write with no strobe");
+    write(TOP_STATUS, 32'h0000_0004);
+    check_mask("STATUS write");
+    write(TOP_DRAIN_MASK + 16'h4, 32'h0000_0005);
+    read_expect(TOP_DRAIN_MASK + 16'h4, 0);
+    write(TOP_DRAIN_WAIT + 16'hC, 32'h0000_0005);
+    check_mask("writes to 0x02C and 0x034");
+    for (int k = 0; k < INSTANCES; k++) begin
+      write(instance_address(k, TOP_DRAIN_MASK), 32'h0000_0005);
+      read_expect(instance_address(k, TOP_DRAIN_MASK), 0);
+    end
+    write(16'h5030, 32'h0000_0005, 4'hF, DECERR);
+    check_mask("writes to offset 0x030 of the instance windows and to 0x5030");
+    write(TOP_DRAIN_MASK | 16'h3, 32'h0000_0006);
+    drain_mask = 4'h6;
+    read(TOP_DRAIN_MASK | 16'h2, value);
+    if (value !== 32'h6) error($sformatf("DRAIN_MASK at 0x032 reads %h after a write of 6 to 0x033", value));
+
+    // the write data of an earlier transfer must not reach the mask on a read
+    write(instance_address(0, IDLE_INTERVAL), 32'h0000_1009);
+    check_mask("read after an instance write");
+    check_mask("second read after an instance write");
+    write(instance_address(0, IDLE_INTERVAL), 32'h0000_1000);
+    write_mask(32'hF);
+    check_mask("set again");
+    group_end("DRAIN_MASK: reset 0xF, bits 3:0, wstrb[0], decode of word 0x030 in the top window only");
+  endtask
+
+  // one instance masked while the drain is busy, unmasked once the others are empty
+  task automatic test_mask_one();
+    bit active[INSTANCES];
+    bit others[INSTANCES];
+    bit alone[INSTANCES];
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    int masked;
+    int id;
+    longint masked_at;
+    longint unmasked_at;
+    longint gaps;
+    logic [31:0] waiting;
+    logic [31:0] waiting_later;
+    logic [31:0] drained;
+    logic [31:0] drops;
+    logic [31:0] record_drops;
+    longint lost;
+    trc_epoch e;
+
+    masked = 1;
+    all(active);
+    foreach (others[k]) others[k] = k != masked;
+    only(masked, alone);
+    same('h1000, interval);
+    same(0, timeout);
+    start_capture(active, interval, timeout, 0, 0, 0);
+    sent_instance.delete();
+    sent_cycle.delete();
+    log_transfers = 1;
+    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
+    mode = '{FULL, FULL, FULL, FULL};
+
+    // Every instance hands over a full bank at about the same time, and instance 1 is masked
+    // in the middle of its first grant.
+    wait_lines(30);
+    group_begin();
+    id = write_start(TOP_DRAIN_MASK, 32'hF & ~(32'h1 << masked));
+    wait_done(id);
+    drain_mask = 4'hF & ~(4'h1 << masked);
+    masked_at = answered_at[id];
+
+    // The others stop, the masked one captures on past both of its banks.
+    cycles(40);
+    stop_capture(others);
+    mode[masked] = FULL;
+    cycles(420);
+    stop_capture(alone);
+    wait_drained();
+    read(TOP_DRAIN_WAIT + 4 * masked, waiting);
+    read(TOP_DRAIN_LINES + 4 * masked, drained);
+    read(instance_address(masked, LINE_DROP_COUNT), drops);
+    read(instance_address(masked, DROP_COUNT), record_drops);
+    cycles(40);
+    read(TOP_DRAIN_WAIT + 4 * masked, waiting_later);
+    if (waiting[9:0] == 0 || waiting_later !== waiting) error($sformatf("masked instance: DRAIN_WAIT %0d and then %0d", waiting, waiting_later));
+    if (drained !== 32'(lines_since_reset[masked])) error($sformatf("masked instance: DRAIN_LINES %0d, %0d lines seen", drained, lines_since_reset[masked]));
+    if (lines_between(masked, masked_at + 64, cycle) != 0) error($sformatf("%0d lines of the masked instance left after its mask", lines_between(masked, masked_at + 64, cycle)));
+    if (drops == 0) error("the masked instance dropped no line with both banks handed over");
+    gaps = stream_gaps(others, masked_at + 64, cycle);
+    $display("  masked at cycle %0d: %0d lines waiting, %0d drained before, %0d dropped, %0d idle cycles while the others drained", masked_at, waiting, drained, drops, gaps);
+    if (gaps != 0) error($sformatf("the unmasked instances drained with %0d idle cycles", gaps));
+
+    id = write_start(TOP_DRAIN_MASK, 32'hF);
+    wait_done(id);
+    drain_mask = 4'hF;
+    unmasked_at = answered_at[id];
+    wait_drained();
+    if (lines_between(masked, unmasked_at, cycle) != waiting[9:0]) begin
+      error($sformatf("%0d lines of the unmasked instance left, DRAIN_WAIT said %0d", lines_between(masked, unmasked_at, cycle), waiting[9:0]));
+    end
+    gaps = stream_gaps(alone, unmasked_at, cycle);
+    if (gaps != 0) error($sformatf("the unmasked instance drained alone with %0d idle cycles", gaps));
+    group_end("one instance masked in mid-traffic: its lines wait, the others drain at full rate, DRAIN_WAIT and DRAIN_LINES");
+    log_transfers = 0;
+    check_capture("one instance masked and unmasked: every instance's lines in the order written", active);
+
+    // The specification leaves the time records of dropped lines open, so the count is held to
+    // the records that the model wrote and the stream lacks. A dropped line holds at most eight of
+    // them, and at least seven unless it is the flushed last one, because only a bank start or a
+    // drop can add a time record there.
+    group_begin();
+    e = epoch[masked];
+    lost = e.rec_word.size() - e.records_seen - (record_drops - e.merge_drops);
+    $display("  masked instance: %0d records lost with lines, LINE_DROP_COUNT %0d, %0d lines sent", lost, drops, e.seen_last.size());
+    if (e.seen_last.size() != 2 * BANK_LINES) error($sformatf("masked instance: %0d lines sent, expected both banks (%0d)", e.seen_last.size(), 2 * BANK_LINES));
+    if (lost <= 0 || drops < (lost + 7) / 8 || drops > (lost - 1) / 7 + 1) begin
+      error($sformatf("masked instance: LINE_DROP_COUNT %0d for %0d records lost, expected %0d to %0d", drops, lost, (lost + 7) / 8, (lost - 1) / 7 + 1));
+    end
+    group_end("masked instance: LINE_DROP_COUNT against the records the model lost");
+  endtask
+
+  // all four masked, with trace_ready high and then low, and full rate once 0xF is written
+  task automatic test_mask_all();
+    bit active[INSTANCES];
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    logic [31:0] waiting[INSTANCES];
+    logic [31:0] value;
+    longint masked_at;
+    longint gaps;
+    int id;
+    int mark;
+    bit stuck;
+
+    all(active);
+    same('h1000, interval);
+    same(0, timeout);
+    start_capture(active, interval, timeout, 0, 0, 0);
+    sent_instance.delete();
+    sent_cycle.delete();
+    log_transfers = 1;
+    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
+    mode = '{FULL, FULL, FULL, FULL};
+    cycles(160);
+    stop_capture(active);
+    wait_lines(40);
+
+    // trace_ready high: the FIFO empties and trace_valid stays low
+    group_begin();
+    id = write_start(TOP_DRAIN_MASK, 32'h0);
+    wait_done(id);
+    drain_mask = 4'h0;
+    masked_at = answered_at[id];
+    cycles(48);
+    for (int k = 0; k < INSTANCES; k++) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
+    stuck = 0;
+    repeat (100) begin
+      @(tick);
+      if (trace_valid !== 1'b0) stuck = 1;
+    end
+    if (stuck) error("trace_valid rose with every instance masked and the FIFO empty");
+    for (int k = 0; k < INSTANCES; k++) begin
+      read(TOP_DRAIN_WAIT + 4 * k, value);
+      if (value !== waiting[k]) error($sformatf("DRAIN_WAIT[%0d] went from %0d to %0d with every instance masked", k, waiting[k], value));
+    end
+    group_end("all four masked with trace_ready high: trace_valid low once the FIFO is empty, no request");
+
+    // trace_ready low: the FIFO holds lines when the mask is written, and only those leave
+    group_begin();
+    ready_hold_low = 1;
+    write_mask(32'hF);
+    cycles(40);
+    if (trace_valid !== 1'b1) error("no line offered after 0xF with trace_ready low");
+    write_mask(32'h0);
+    for (int k = 0; k < INSTANCES; k++) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
+    mark = sent_instance.size();
+    ready_hold_low = 0;
+    cycles(64);
+    stuck = 0;
+    repeat (100) begin
+      @(tick);
+      if (trace_valid !== 1'b0) stuck = 1;
+    end
+    if (stuck) error("trace_valid rose after the lines in the FIFO had left, with every instance masked");
+    if (sent_instance.size() - mark == 0 || sent_instance.size() - mark > 32) error($sformatf("%0d lines left after masking a full FIFO", sent_instance.size() - mark));
+    for (int k = 0; k < INSTANCES; k++) begin
+      read(TOP_DRAIN_WAIT + 4 * k, value);
+      if (value !== waiting[k]) error($sformatf("DRAIN_WAIT[%0d] went from %0d to %0d with every instance masked", k, waiting[k], value));
+    end
+    $display("  %0d lines left the full FIFO after every instance was masked", sent_instance.size() - mark);
+    group_end("all four masked with lines in the FIFO and trace_ready low: those lines leave, then trace_valid stays low");
+
+    group_begin();
+    id = write_start(TOP_DRAIN_MASK, 32'hF);
+    wait_done(id);
+    drain_mask = 4'hF;
+    wait_drained();
+    gaps = stream_gaps(active, answered_at[id], cycle);
+    if (gaps != 0) error($sformatf("after 0xF the drain had %0d idle cycles with lines waiting", gaps));
+    group_end("0xF written: full rate again");
+    log_transfers = 0;
+    check_capture("every instance masked and unmasked: lines in the order written", active);
+  endtask
+
+  // One trial masks instance k after exactly pulses of its lines were requested. The FIFO is full
+  // and trace_ready low, so each cycle of trace_ready lets one request out, and the arbiter issues
+  // nothing while the mask changes, with the other instances masked too or waiting. The run of k
+  // must be exactly pulses lines and the next instance must follow with a new grant. With
+  // whole_turn the stream runs on at half rate until k has been granted again, and every grant in
+  // between must be a full quantum.
+  task automatic quantum_trial(int k, int pulses, bit whole_turn);
+    trc_run runs[$];
+    int from;
+    int at;
+    int waited;
+    int wanted;
+    ready_hold_low = 1;
+    cycles(16);
+    write_mask(32'h1 << ((k + 1) % INSTANCES));
+
+    // On odd counts the next instance stays unmasked through the grant, once the FIFO already holds
+    // older lines, so that only the mask of the granted instance can end the grant.
+    if (pulses % 2 && pulses > 1) write_mask((32'h1 << k) | (32'h1 << ((k + 1) % INSTANCES)));
+    else write_mask(32'h1 << k);
+    cycles(8);
+    from = sent_instance.size();
+    ready_hold_low = 0;
+    cycles(pulses);
+    ready_hold_low = 1;
+    cycles(16);
+    if (pulses % 2) write_mask(32'hF & ~(32'h1 << k));
+    else write_mask(32'h0);
+    write_mask(32'hF);
+    if (whole_turn) ready_percent = 50;
+    ready_hold_low = 0;
+
+    // old lines, the run of k, then the next grant and, for a whole turn, four more
+    wanted = whole_turn ? 6 : 2;
+    waited = 0;
+    at = -1;
+    do begin
+      @(tick);
+      waited++;
+      split_runs(sent_instance, from, runs);
+      at = -1;
+      foreach (runs[i]) begin
+        if (at < 0 && runs[i].instance_id == k) at = i;
+      end
+    end while ((at < 0 || runs.size() < at + wanted) && waited < 3000);
+    ready_percent = 100;
+    if (at < 0 || runs.size() < at + wanted) begin
+      error($sformatf("quantum trial on instance %0d with %0d lines: the stream stopped", k, pulses));
+      return;
+    end
+    if (runs[at].lines != pulses) error($sformatf("instance %0d masked after %0d requests sent %0d lines in that grant", k, pulses, runs[at].lines));
+    if (runs[at + 1].instance_id != (k + 1) % INSTANCES) error($sformatf("instance %0d masked after %0d requests: next grant to %0d", k, pulses, runs[at + 1].instance_id));
+    if (whole_turn) begin
+      for (int i = 1; i <= 4; i++) begin
+        if (runs[at + i].instance_id != (k + i) % INSTANCES || runs[at + i].lines != 32) begin
+          error($sformatf("turn after masking instance %0d: grant %0d went to instance %0d for %0d lines, expected %0d for 32",
+                          k, i, runs[at + i].instance_id, runs[at + i].lines, (k + i) % INSTANCES));
+        end
+      end
+    end
+  endtask
+
+  // As above, but the mask is written as trace_ready rises, so the arbiter sees it in a cycle that
+  // issues a request. Started at the same AXI phase, one more request before the mask must give
+  // exactly one more line in the run.
+  task automatic flowing_trial(int k, int pulses, output int lines);
+    trc_run runs[$];
+    int from;
+    int at;
+    int waited;
+    lines = -1;
+    ready_hold_low = 1;
+    cycles(16);
+    write_mask(32'h1 << ((k + 1) % INSTANCES));
+    write_mask(32'h1 << k);
+    cycles(8);
+    from = sent_instance.size();
+    ready_hold_low = 0;
+    cycles(pulses);
+    ready_hold_low = 1;
+    cycles(16);
+    write_mask(32'hF);
+    while (!axi_edge_next) @(tick);
+    void'(write_start(TOP_DRAIN_MASK, 32'hF & ~(32'h1 << k)));
+    drain_mask = 4'hF & ~(4'h1 << k);
+    ready_hold_low = 0;
+    waited = 0;
+    do begin
+      @(tick);
+      waited++;
+      split_runs(sent_instance, from, runs);
+      at = -1;
+      foreach (runs[i]) begin
+        if (at < 0 && runs[i].instance_id == k) at = i;
+      end
+    end while ((at < 0 || runs.size() < at + 2) && waited < 3000);
+    axi_quiet();
+    if (at < 0 || runs.size() < at + 2) begin
+      error($sformatf("flowing trial on instance %0d: the stream stopped", k));
+      return;
+    end
+    lines = runs[at].lines;
+    if (runs[at + 1].instance_id != (k + 1) % INSTANCES) error($sformatf("instance %0d masked while requests flowed: next grant to %0d", k, runs[at + 1].instance_id));
+  endtask
+
+  task automatic test_mask_quantum();
+    bit active[INSTANCES];
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    int k;
+    all(active);
+    same('h1000, interval);
+    same(0, timeout);
+    write_mask(32'h0);
+    start_capture(active, interval, timeout, 0, 0, 0);
+    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
+    mode = '{FULL, FULL, FULL, FULL};
+    cycles(560);
+    stop_capture(active);
+    cycles(20);
+    sent_instance.delete();
+    sent_cycle.delete();
+    log_transfers = 1;
+
+    // Instance k changes each trial so that the old lines in the FIFO are never its own.
+    group_begin();
+    k = 0;
+    for (int pulses = 1; pulses <= 32; pulses++) begin
+      quantum_trial(k, pulses, 0);
+      k = (k + 3) % INSTANCES;
+    end
+    group_end("mask seen at every request count of a grant with nothing issued: the grant ends, the next instance takes a new one");
+    group_begin();
+    quantum_trial(k, 9, 1);
+    group_end("instance unmasked: a full quantum in its turn, never the rest of the old one");
+    group_begin();
+    begin
+      int shorter;
+      int longer;
+      flowing_trial(2, 4, shorter);
+      flowing_trial(1, 5, longer);
+      $display("  masked while requests flowed: runs of %0d and %0d lines", shorter, longer);
+      if (shorter >= 32 || longer != shorter + 1) error($sformatf("masked while requests flowed: runs of %0d and %0d lines after 4 and 5 requests", shorter, longer));
+    end
+    write_mask(32'hF);
+    group_end("mask seen in a cycle that issues: the grant ends there");
+    write_mask(32'hF);
+    wait_drained();
+    log_transfers = 0;
+    check_capture("quantum trials: lines in the order written", active);
+  endtask
+
+  // Each reset alone in mid-traffic with the mask at 0x5, then DRAIN_MASK accessed in the first
+  // cycle after it. The first round reads the value the reset leaves; the second writes and reads
+  // in the same cycle, and the read must return the written value.
+  task automatic reset_mask_access(int kind, int round);
+    int write_id;
+    int read_id;
+    logic [3:0] written;
+    written = 4'(3 + 4 * kind + round);
+    write_mask(32'h5);
+    case (kind)
+      0: axi_reset();
+      1: core_reset();
+      default: lose_lock(4);
+    endcase
+    if (round == 1) write_id = write_start(TOP_DRAIN_MASK, 32'(written));
+    read_id = read_start(TOP_DRAIN_MASK);
+    if (round == 1) begin
+      wait_done(write_id, 600);
+      if (result_resp[write_id] !== OKAY) error($sformatf("reset %0d: DRAIN_MASK write in the first cycle answered %b", kind, result_resp[write_id]));
+      drain_mask = written;
+    end
+    wait_done(read_id, 600);
+    if (result_resp[read_id] !== OKAY || result_data[read_id] !== drain_mask_word(drain_mask)) begin
+      error($sformatf("reset %0d round %0d: DRAIN_MASK read in the first cycle answered %b %h, expected %h", kind, round, result_resp[read_id],
+                      result_data[read_id], drain_mask_word(drain_mask)));
+    end
+    axi_quiet();
+    settle_after_reset();
+    check_mask($sformatf("reset %0d round %0d, settled", kind, round));
+  endtask
+
+  task automatic test_mask_resets();
+    bit active[INSTANCES];
+    bit kept[INSTANCES];
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    logic [31:0] waiting[INSTANCES];
+    logic [31:0] value;
+    all(active);
+    same('h1000, interval);
+    same('h20, timeout);
+    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
+    for (int kind = 0; kind < 3; kind++) begin
+      longint start[INSTANCES];
+      string name;
+      int waited;
+      write_mask(32'h5);
+      start_capture(active, interval, timeout, 0, 0, 0);
+      start = lines_since_reset;
+
+      // The idle timeout hands the banks over, and instances 0 and 2 are draining at the reset.
+      mode = '{FULL, FULL, FULL, FULL};
+      cycles(100);
+      mode = '{QUIET, QUIET, QUIET, QUIET};
+      waited = 0;
+      while (lines_since_reset[2] < start[2] + 8 && waited < 1000) begin
+        @(tick);
+        waited++;
+      end
+      group_begin();
+      if (lines_since_reset[1] != start[1] || lines_since_reset[3] != start[3]) error("instances 1 and 3 sent lines with DRAIN_MASK at 0x5");
+      for (int round = 0; round < 2; round++) reset_mask_access(kind, round);
+      case (kind)
+        0: name = "axi_aresetn in mid-traffic with DRAIN_MASK 0x5: kept";
+        1: name = "rst_n in mid-traffic with DRAIN_MASK 0x5: back to 0xF";
+        default: name = "pll_lock loss in mid-traffic with DRAIN_MASK 0x5: back to 0xF";
+      endcase
+      group_end({name, ", accessed in the first cycle after"});
+      if (kind != 0) begin
+        check_capture("stream before the reset is a prefix of the model", active, 0);
+        continue;
+      end
+
+      // The mask kept through the AXI reset still holds back instances 1 and 3.
+      group_begin();
+      write_mask(32'h5);
+      sent_instance.delete();
+      sent_cycle.delete();
+      log_transfers = 1;
+      stop_capture(active);
+      for (int k = 1; k < INSTANCES; k += 2) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
+      axi_reset();
+      cycles(100);
+      for (int k = 0; k < INSTANCES; k++) begin
+        read(TOP_DRAIN_WAIT + 4 * k, value);
+        if (k % 2 == 0) begin
+          if (value !== 0) error($sformatf("instance %0d: DRAIN_WAIT %0d after the AXI reset", k, value));
+          continue;
+        end
+        if (lines_between(k, 0, cycle) > 0 || value[9:0] == 0 || value !== waiting[k]) begin
+          error($sformatf("masked instance %0d: %0d lines sent, DRAIN_WAIT %0d and then %0d across an AXI reset", k, lines_between(k, 0, cycle), waiting[k], value));
+        end
+      end
+      write_mask(32'hF);
+      wait_drained();
+      log_transfers = 0;
+      group_end("DRAIN_MASK 0x5 kept through an AXI reset holds instances 1 and 3 back");
+      check_capture("AXI resets with the mask at 0x5 keep capture", active);
+    end
+  endtask
+
+  // Requests that meet: a DRAIN_MASK write offered during a core reset, and one accepted before it
+  task automatic test_mask_meet();
+    int id;
+    int refused;
+    int in_time;
+    int late;
+    longint released;
+    group_begin();
+    write_mask(32'h5);
+    fork
+      core_reset();
+      begin
+        cycles(4);
+        id = write_start(TOP_DRAIN_MASK, 32'h6);
+      end
+    join
+    released = core_reset_until - RESET_CYCLES;
+    wait_done(id);
+    if (result_resp[id] !== OKAY) error($sformatf("DRAIN_MASK write offered during rst_n answered %b", result_resp[id]));
+    if (accepted_at[id] <= released) error($sformatf("DRAIN_MASK write offered during rst_n accepted at cycle %0d, rst_n rose at %0d", accepted_at[id], released));
+    drain_mask = 4'h6;
+    settle_after_reset();
+    check_mask("write offered during rst_n");
+    group_end("DRAIN_MASK write offered during a core reset: waits, then takes effect");
+
+    // rst_n at minimum length in each cycle of a DRAIN_MASK write
+    group_begin();
+    refused = 0;
+    in_time = 0;
+    late = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      write_mask(32'h5);
+      id = write_start(TOP_DRAIN_MASK, 32'hA);
+      cycles(offset);
+      core_reset();
+      wait_done(id, 200);
+      if (result_resp[id] === SLVERR) begin
+        refused++;
+      end
+      else if (result_resp[id] !== OKAY) begin
+        error($sformatf("DRAIN_MASK write %0d cycles before rst_n: response %b", offset, result_resp[id]));
+      end
+      else if (accepted_at[id] > core_reset_until - RESET_CYCLES) begin
+        drain_mask = 4'hA;
+        late++;
+      end
+      else begin
+        in_time++;
+      end
+      axi_quiet();
+      settle_after_reset();
+      check_mask($sformatf("DRAIN_MASK write %0d cycles before rst_n answered %b", offset, result_resp[id]));
+    end
+    $display("  %0d SLVERR, %0d OKAY before the reset, %0d accepted after it", refused, in_time, late);
+    if (refused == 0 || in_time == 0) error("the sweep missed a write decoded during the reset or one decoded before it");
+    group_end("rst_n in each cycle of a DRAIN_MASK write: SLVERR leaves 0xF, an OKAY before the reset leaves 0xF");
+  endtask
+
+  task automatic test_mask(string part);
+    power_up();
+    if (part == "mask_register" || part == "mask") test_mask_register();
+    if (part == "mask") restart();
+    if (part == "mask_one" || part == "mask") test_mask_one();
+    if (part == "mask") restart();
+    if (part == "mask_all" || part == "mask") test_mask_all();
+    if (part == "mask") restart();
+    if (part == "mask_quantum" || part == "mask") test_mask_quantum();
+    if (part == "mask") restart();
+    if (part == "mask_resets" || part == "mask") test_mask_resets();
+    if (part == "mask_meet" || part == "mask") test_mask_meet();
+  endtask
+
+  // One process per run, so the simulator compiles twelve coroutines of moderate size in parallel
   // rather than one that holds every inlined call of the whole bench.
   bit run_started = 0;
   bit run_finished = 0;
@@ -1684,6 +2313,7 @@
   initial begin wait (run_started); if (test_name == "resets") begin test_resets(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name == "lock") begin test_lock(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name == "workload") begin test_workload(); run_finished = 1; end end
+  initial begin wait (run_started); if (test_name inside {"mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet"}) begin test_mask(test_name); run_finished = 1; end end
 
   // watchdog
   initial begin
@@ -1716,7 +2346,7 @@
     end
     foreach (trc_sampler_feed::word[n]) trc_sampler_feed::word[n] = 8'h00;
     $display("test %s, seed %0d, MERGE_WIDTH %0d, core period %0.3f ns", test_name, seed, MERGE_WIDTH, period_ns);
-    if (!(test_name inside {"traffic", "merge", "marks", "burst", "share", "pulse", "stall", "axi", "resets", "lock", "workload"})) begin
+    if (!(test_name inside {"traffic", "merge", "marks", "burst", "share", "pulse", "stall", "axi", "resets", "lock", "workload", "mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet"})) begin
       error($sformatf("no test named %s", test_name));
     end
     else begin
diff -ru a/tb/trc_ref_model.sv b/tb/trc_ref_model.sv
--- a/tb/trc_ref_model.sv
+++ b/tb/trc_ref_model.sv
@@ -43,6 +43,38 @@
     return 0;
   endfunction
 
+  // DRAIN_MASK (added in release 1.1): bits 3:0 only, byte 0 written when wstrb[0] is 1
+  localparam logic [3:0] DRAIN_MASK_RESET = 4'hF;
+
+  function automatic logic [3:0] drain_mask_write(logic [3:0] mask, logic [31:0] data, logic [3:0] strb);
+    return strb[0] ? data[3:0] : mask;
+  endfunction
+
+  function automatic logic [31:0] drain_mask_word(logic [3:0] mask);
+    return {28'd0, mask};
+  endfunction
+
+  // Grant runs of the trace stream: consecutive lines of one instance
+  typedef struct {
+    int instance_id;
+    int lines;
+  } trc_run;
+
+  function automatic void split_runs(int sent[$], int from, output trc_run runs[$]);
+    runs.delete();
+    for (int i = from; i < sent.size(); i++) begin
+      if (runs.size() > 0 && runs[runs.size() - 1].instance_id == sent[i]) begin
+        runs[runs.size() - 1].lines++;
+      end
+      else begin
+        trc_run run;
+        run.instance_id = sent[i];
+        run.lines = 1;
+        runs.push_back(run);
+      end
+    end
+  endfunction
+
   function automatic string describe(logic [31:0] w);
     if (w == EMPTY_SLOT) return "empty";
     if (is_time(w)) return $sformatf("time T=%0h sync=%0d dropped=%0d", time_of(w), w[1], w[0]);

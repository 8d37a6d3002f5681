diff -ru tb.orig/laterite_trc_tb.sv tb/laterite_trc_tb.sv
--- a/tb/laterite_trc_tb.sv
+++ b/tb/laterite_trc_tb.sv
@@ -112,6 +112,20 @@
   // DRAIN_MASK as the bench expects it
   logic [3:0] drain_mask = DRAIN_MASK_RESET;
 
+  // STATUS sticky bits as the model expects them (release 1.3)
+  trc_sticky stream_stall = new("STREAM_STALL");
+  trc_sticky line_lost[INSTANCES];
+
+  // The specification gives no depth for the drain's pipeline, the capture pipeline or the reset's
+  // path, so the bench takes bounds. The FIFO is surely full once the stream has been held this many
+  // cycles with lines to spare, a drop reaches LINE_DROP_COUNT within these edges of the sample that
+  // completes its line, and a reset acts within this many edges of rst_n or the lock falling.
+  localparam int FIFO_FILL_CYCLES = 64;
+  localparam int DROP_LAG_LEAST = 4;
+  localparam int DROP_LAG_MOST = 32;
+  localparam int RESET_LAG = 4;
+  localparam int LOCK_LAG = 8;
+
   function automatic logic [15:0] instance_address(int k, logic [15:0] offset);
     return 16'h1000 * (k + 1) + offset;
   endfunction
@@ -379,6 +393,8 @@
   longint gaps = 0;
   int bank_lines_seen[INSTANCES];
   bit log_transfers = 0;
+  int stall_run = 0;
+  longint stream_lines = -1;
   int sent_instance[$];
   longint sent_cycle[$];
 
@@ -387,6 +403,8 @@
     if (!trace_checks) begin
       trace_ready = 1'b0;
       valid_seen = 0;
+      if (trace_valid === 1'b1) stream_stall.maybe_set(cycle + 1);
+      stall_run = 0;
       return;
     end
     if (core_reset_from >= 0 && cycle >= core_reset_from + 4 && (core_reset_until < 0 || cycle <= core_reset_until)) begin
@@ -402,6 +420,19 @@
     ready = !ready_hold_low && ($urandom % 100 < ready_percent);
     trace_ready = ready;
     valid_seen = trace_valid === 1'b1 && !ready;
+
+    // A held line with more than the FIFO's depth behind it fills the FIFO. stream_lines counts the
+    // lines still to leave where a test knows it, and the line in the output registers is one of them.
+    if (trace_valid === 1'b1 && !ready) begin
+      stall_run++;
+      if (stream_lines >= 0 && stream_lines <= STREAM_FIFO_LINES) ;
+      else if (stream_lines > STREAM_FIFO_LINES && stall_run > FIFO_FILL_CYCLES) stream_stall.set_at(cycle + 1);
+      else stream_stall.maybe_set(cycle + 1);
+    end
+    else begin
+      stall_run = 0;
+    end
+    if (trace_valid === 1'b1 && ready && stream_lines > 0) stream_lines--;
     offered = {trace_last, trace_instance, trace_data};
     if (trace_valid !== 1'b1 && ready) gaps++;
     if (trace_valid === 1'b1 && ready) begin
@@ -461,6 +492,15 @@
   logic [31:0] result_data[int];
   longint accepted_at[int];
   longint answered_at[int];
+  longint offered_at[int];
+  axi_op_t op_of[int];
+  bit status_decided[int];
+  bit status_model[int];
+  int status_reads = 0;
+  int status_reads_open = 0;
+  bit offer_in_reset = 0;
+  bit offer_taken = 0;
+  axi_op_t offer;
   bit axi_issue = 1;
   int axi_reset_edges = 0;
   longint axi_resets = 0;
@@ -525,6 +565,14 @@
       axi_bready = 1'b0;
       axi_rready = 1'b0;
       if (axi_edge_now) axi_reset_edges++;
+      if (offer_in_reset) begin
+        axi_awvalid = 1'b1;
+        axi_awaddr = offer.addr;
+        axi_wvalid = 1'b1;
+        axi_wdata = offer.data;
+        axi_wstrb = offer.strb;
+        if (axi_edge_next && (axi_awready === 1'b1 || axi_wready === 1'b1)) offer_taken = 1;
+      end
       if (axi_checks && axi_reset_edges > 3 && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0) begin
         error("AXI READY or VALID output is not 0 while axi_aresetn is low");
       end
@@ -560,6 +608,10 @@
       r_offered = 0;
     end
 
+    // the AXI edge at which each response first left
+    if (axi_bvalid === 1'b1 && writes_owed.size() > 0 && !offered_at.exists(writes_owed[0])) offered_at[writes_owed[0]] = cycle;
+    if (axi_rvalid === 1'b1 && reads_owed.size() > 0 && !offered_at.exists(reads_owed[0])) offered_at[reads_owed[0]] = cycle;
+
     // new requests
     if (!write_active && write_queue.size() > 0 && axi_issue) begin
       write_current = write_queue.pop_front();
@@ -610,6 +662,7 @@
     result_resp[id] = resp;
     result_data[id] = data;
     answered_at[id] = cycle;
+    status_answer(id, resp, data, 0);
   endfunction
 
   function automatic void forget(int id);
@@ -617,6 +670,56 @@
     result_resp[id] = 2'bxx;
     result_data[id] = 'x;
     answered_at[id] = cycle;
+    status_answer(id, 2'bxx, 'x, 1);
+  endfunction
+
+  // -1 for the top STATUS, k for STATUS of instance k, -2 for any other address
+  function automatic int status_owner(logic [15:0] addr);
+    if (addr[15:2] == TOP_STATUS[15:2]) return -1;
+    if (addr >= 16'h1000 && addr < 16'h5000 && addr[11:2] == INST_STATUS[11:2]) return int'(addr[15:12]) - 1;
+    return -2;
+  endfunction
+
+  // Every STATUS transfer meets the model. A write that may clear a sticky bit becomes a clear at
+  // its decode, which lies after the AXI edge that accepted it and before the edge at which its
+  // response left. A read samples the bit after one of the edges in between and must return a value
+  // that the model allows there.
+  function automatic void status_answer(int id, logic [1:0] resp, logic [31:0] data, bit lost);
+    axi_op_t op;
+    int owner;
+    int position;
+    trc_sticky model;
+    longint lo;
+    longint hi;
+    bit can_zero;
+    bit can_one;
+    if (!op_of.exists(id) || !accepted_at.exists(id)) return;
+    op = op_of[id];
+    owner = status_owner(op.addr);
+    if (owner == -2) return;
+    model = (owner < 0) ? stream_stall : line_lost[owner];
+    position = (owner < 0) ? STREAM_STALL_BIT : LINE_LOST_BIT;
+    lo = accepted_at[id];
+    hi = offered_at.exists(id) ? offered_at[id] - 1 : cycle;
+    if (hi < lo + 1) hi = lo + 1;
+
+    if (op.write) begin
+      if (!op.strb[0] || !op.data[position]) return;
+      if (lost) model.clear_within(lo + 1, cycle + 8, 0);
+      else if (resp === OKAY) model.clear_within(lo + 1, hi);
+      return;
+    end
+    if (lost || resp !== OKAY) return;
+    model.predict(lo, hi, can_zero, can_one);
+    status_reads++;
+    status_decided[id] = can_zero != can_one;
+    status_model[id] = can_one;
+    if (can_zero && can_one) status_reads_open++;
+    if (data[position] === 1'b1 && !can_one || data[position] === 1'b0 && !can_zero || data[position] === 1'bx) begin
+      error($sformatf("read %h at cycles %0d to %0d: %s %b, model %s", op.addr, lo, hi, model.name, data[position], can_one ? "1" : "0"));
+    end
+    if (owner < 0 && data[31:3] !== 0) error($sformatf("top STATUS reads %h, bits 31:3 not 0", data));
+    if (owner >= 0 && data[31:6] !== 0) error($sformatf("STATUS of instance %0d reads %h, bits 31:6 not 0", owner, data));
   endfunction
 
   function automatic int write_start(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
@@ -627,6 +730,7 @@
     op.strb = strb;
     op.id = next_id++;
     done[op.id] = 0;
+    op_of[op.id] = op;
     write_queue.push_back(op);
     return op.id;
   endfunction
@@ -639,6 +743,7 @@
     op.strb = 0;
     op.id = next_id++;
     done[op.id] = 0;
+    op_of[op.id] = op;
     read_queue.push_back(op);
     return op.id;
   endfunction
@@ -745,6 +850,7 @@
     cycles(length);
     rst_n = 1'b1;
     core_reset_until = cycle + RESET_CYCLES;
+    reset_clears(core_reset_from, 1);
     for (int k = 0; k < INSTANCES; k++) begin
       lines_since_reset[k] = 0;
       bank_lines_seen[k] = 0;
@@ -850,6 +956,7 @@
         e.line_drops_read = value;
       end
       e.check();
+      note_drops(k, e);
       if (e.errors > 0) error($sformatf("%s instance %0d: %s", label, k, e.first_error));
       $display("  instance %0d: %0d lines, %0d records, model %0d records, %0d merge drops, %0d packer drops, %0d marks, worst mark wait %0d, %0d banks, %0d records lost with lines, T offset %0d",
                k, e.seen_last.size(), e.records_seen, e.rec_word.size(), e.merge_drops, e.packer_drops, e.marks,
@@ -893,6 +1000,16 @@
     group_end(label);
   endtask
 
+  // A dropped-line flag in the stream proves a drop during the epoch, and a stream without loss
+  // rules one out. A loss shown only by LINE_DROP_COUNT leaves LINE_LOST to the counter.
+  function automatic void note_drops(int k, trc_epoch e);
+    longint latest;
+    if (e.truncated) return;
+    latest = (e.stop_hi >= 0 ? e.stop_hi : cycle) + DROP_LAG_MOST;
+    if (e.has_dropped_flag()) line_lost[k].set_within(e.first, latest);
+    else if (e.loose) line_lost[k].set_within(e.first, latest, 0);
+  endfunction
+
   function automatic int count_last(trc_epoch e);
     int count;
     count = 0;
@@ -913,7 +1030,21 @@
   endfunction
 
   // start of every run: lock, AXI reset and core reset from time 0
+  // A core-side reset clears LINE_LOST, and STREAM_STALL too when rst_n caused it. The clear holds
+  // from the reset's start to the cycle after its end, which sets cannot reach.
+  function automatic void reset_clears(longint from, bit by_rst_n);
+    longint start;
+    start = from + (by_rst_n ? RESET_LAG : LOCK_LAG);
+    if (start > cycle + 1) start = cycle + 1;
+    foreach (line_lost[k]) line_lost[k].clear_span(start, cycle + 1);
+    if (by_rst_n) stream_stall.clear_span(start, cycle + 1);
+    stall_run = 0;
+    stream_lines = -1;
+  endfunction
+
   task automatic power_up(bit parity = 0);
+    longint from;
+    from = cycle;
     trc_sampler_feed::lock = 1'b0;
     rst_n = 1'b0;
     axi_aresetn = 1'b0;
@@ -926,6 +1057,7 @@
     running = 1;
     rst_n = 1'b1;
     axi_aresetn = 1'b1;
+    reset_clears(from, 1);
     cycles(RESET_CYCLES + 8);
     trace_checks = 1;
     axi_checks = 1;
@@ -1568,6 +1700,7 @@
     div_hold = 0;
     hold_end = cycle;
     core_reset_until = cycle + RESET_CYCLES;
+    reset_clears(core_reset_from, 0);
     for (int k = 0; k < INSTANCES; k++) begin
       lines_since_reset[k] = 0;
       bank_lines_seen[k] = 0;
@@ -2320,6 +2453,509 @@
     if (part == "mask_meet" || part == "mask") test_mask_meet();
   endtask
 
+  // Sticky STATUS runs (added in release 1.3)
+
+  // reads one STATUS word and checks that the model decides its sticky bit, as expected
+  task automatic status_expect(logic [15:0] addr, bit expected, string label, logic [31:0] others = 'x, logic [31:0] mask = 32'h0);
+    int id;
+    int position;
+    id = read_start(addr);
+    wait_done(id, 600);
+    position = status_owner(addr) < 0 ? STREAM_STALL_BIT : LINE_LOST_BIT;
+    if (result_resp[id] !== OKAY) begin
+      error($sformatf("%s: STATUS read %h answered %b", label, addr, result_resp[id]));
+      return;
+    end
+    if (!status_decided.exists(id) || !status_decided[id]) error($sformatf("%s: the model leaves the bit open at this read", label));
+    else if (status_model[id] != expected) error($sformatf("%s: the model expects %0d, the test %0d", label, status_model[id], expected));
+    if (result_data[id][position] !== expected) error($sformatf("%s: STATUS %h reads %h, bit %0d expected %0d", label, addr, result_data[id], position, expected));
+    if (mask != 0 && (result_data[id] & mask) !== (others & mask)) begin
+      error($sformatf("%s: STATUS %h reads %h, other bits expected %h", label, addr, result_data[id] & mask, others & mask));
+    end
+  endtask
+
+  // The drain stays masked for the instances in held, and the others capture a burst that is then
+  // handed over on the idle timeout, so that their lines wait for the drain.
+  task automatic build_backlog(bit active[INSTANCES], int burst);
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    same('h1000, interval);
+    same('h20, timeout);
+    start_capture(active, interval, timeout, 0, 0, 0);
+    foreach (mode[k]) begin
+      full_channels[k] = MERGE_WIDTH;
+      if (active[k]) mode[k] = FULL;
+    end
+    cycles(burst);
+    foreach (mode[k]) mode[k] = QUIET;
+    cycles('h20 + 40);
+  endtask
+
+  // Holds the stream until the FIFO is surely full behind lines that wait in instances 0, 2 and 3,
+  // then masks the drain. The full FIFO and the line on the stream are then all that will leave,
+  // so the lines in the banks stay for the next hold.
+  task automatic hold_stream();
+    write_mask(32'hD);
+    stream_lines = 1000;
+    ready_hold_low = 1;
+    stall_run = 0;
+    cycles(FIFO_FILL_CYCLES + 16);
+    write_mask(32'h0);
+    stream_lines = STREAM_FIFO_LINES + 1;
+  endtask
+
+  task automatic release_stream();
+    ready_hold_low = 0;
+    cycles(24);
+  endtask
+
+  // Cycles from offering a write to an idle port, on a cycle before a core edge that is no AXI
+  // edge, to the AXI edge that accepts it. Taken once from a write that changes nothing.
+  int accept_delay = -1;
+
+  task automatic time_acceptance(logic [15:0] addr, logic [31:0] data);
+    int id;
+    longint offered;
+    axi_quiet();
+    while (axi_edge_next) @(tick);
+    offered = cycle;
+    id = write_start(addr, data);
+    wait_done(id);
+    accept_delay = int'(accepted_at[id] - offered);
+    axi_quiet();
+  endtask
+
+  // A STATUS write with bit 2 against the end of a held stream: the last stall edge falls shift
+  // edges after the AXI edge that accepts the write. Returns the bit read afterwards.
+  task automatic aimed_stall_clear(int shift, output bit value, output longint accepted, output longint stall_edge);
+    int id;
+    int read_id;
+    longint planned;
+    hold_stream();
+    while (axi_edge_next) @(tick);
+    planned = cycle + accept_delay;
+    id = write_start(TOP_STATUS, 32'h4);
+    while (cycle < planned + shift - 1) @(tick);
+    ready_hold_low = 0;
+    wait_done(id);
+    stall_edge = stream_stall.last_sure_set();
+    accepted = accepted_at[id];
+    if (accepted != planned) error($sformatf("STATUS write accepted at %0d, planned for %0d", accepted, planned));
+    cycles(24);
+    read_id = read_start(TOP_STATUS);
+    wait_done(read_id);
+    value = result_data[read_id][STREAM_STALL_BIT];
+  endtask
+
+  task automatic test_sticky_stall();
+    bit active[INSTANCES];
+    int lines[INSTANCES];
+    logic [31:0] value;
+
+    group_begin();
+    status_expect(TOP_STATUS, 0, "after power-up", 32'h1, 32'h3);
+    for (int k = 0; k < INSTANCES; k++) status_expect(instance_address(k, INST_STATUS), 0, "after power-up");
+    group_end("STATUS after power-up: STREAM_STALL and LINE_LOST 0");
+
+    // exactly 12 lines, then 13, behind a held stream
+    group_begin();
+    write_mask(32'h0);
+    active = '{0, 0, 1, 1};
+    lines = '{0, 0, 12, 13};
+    start_capture(active, '{'h1000, 'h1000, 'h1000, 'h1000}, '{0, 0, 0, 0}, 0, 0, 0);
+    for (int k = 2; k < INSTANCES; k++) begin
+      script_part[k] = 8 * lines[k] - 68;
+      script_from[k] = cycle + 2;
+      mode[k] = EDGES;
+    end
+    cycles(120);
+    stop_capture(active);
+    cycles(20);
+    for (int k = 2; k < INSTANCES; k++) begin
+      read(TOP_DRAIN_WAIT + 4 * k, value);
+      if (value !== lines[k]) error($sformatf("instance %0d holds %0d lines for the drain, the test needs %0d", k, value, lines[k]));
+    end
+    ready_hold_low = 1;
+    stream_lines = lines[2];
+    write_mask(32'h4);
+    cycles(FIFO_FILL_CYCLES + 16);
+    if (trace_valid !== 1'b1) error("no line offered with 12 lines behind a held stream");
+    status_expect(TOP_STATUS, 0, "12 lines behind a held stream");
+    release_stream();
+    stream_lines = lines[3];
+    ready_hold_low = 1;
+    write_mask(32'hC);
+    cycles(FIFO_FILL_CYCLES + 16);
+    status_expect(TOP_STATUS, 1, "13 lines behind a held stream", 32'h1, 32'h3);
+    release_stream();
+    stream_lines = -1;
+    wait_drained();
+    group_end("STREAM_STALL: set by a full FIFO of 12 lines held, not by 11");
+    check_capture("lines of the 12 and 13 line captures", active);
+
+    // plenty of lines waiting in instances 0, 2 and 3
+    group_begin();
+    write_mask(32'hD);
+    active = '{1, 0, 1, 1};
+    build_backlog(active, 240);
+    for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) begin
+      read(TOP_DRAIN_WAIT + 4 * k, value);
+      if (value < 100) error($sformatf("only %0d lines of instance %0d wait for the drain", value, k));
+    end
+    status_expect(TOP_STATUS, 1, "set before the backlog");
+    write(TOP_STATUS, 32'h4);
+    status_expect(TOP_STATUS, 0, "cleared with the stream flowing");
+    hold_stream();
+    status_expect(TOP_STATUS, 1, "held stream with lines waiting", 32'h1, 32'h3);
+    release_stream();
+    status_expect(TOP_STATUS, 1, "stream flowing again");
+    group_end("STREAM_STALL: set by a held stream with lines waiting, kept once it flows");
+
+    group_begin();
+    write(TOP_STATUS, 32'h0);
+    write(TOP_STATUS, 32'hFFFF_FFFB);
+    write(TOP_STATUS, 32'h4, 4'b1110);
+    write(TOP_STATUS, 32'hFFFF_FFFF, 4'b0000);
+    write(TOP_STATUS | 16'h1, 32'h0000_0400, 4'b0010);
+    status_expect(TOP_STATUS, 1, "writes of 0, without bit 2 or without wstrb[0]", 32'h1, 32'h3);
+    write(TOP_TS_LO, 32'h4);
+    write(TOP_DRAIN_WAIT, 32'h4);
+    write(TOP_DRAIN_MASK + 16'h4, 32'h4);
+    write(16'h0FFC, 32'hFFFF_FFFF);
+    for (int k = 0; k < INSTANCES; k++) write(instance_address(k, INST_STATUS), 32'h4);
+    write(instance_address(1, TOP_STATUS), 32'h4);
+    write(16'h5004, 32'h4, 4'hF, DECERR);
+    status_expect(TOP_STATUS, 1, "bit 2 written elsewhere", 32'h1, 32'h3);
+
+    // the write data of an earlier transfer must not clear the bit on a read
+    status_expect(TOP_STATUS, 1, "second read after a write of bit 2 elsewhere", 32'h1, 32'h3);
+    check_mask("writes of bit 2 elsewhere");
+    write(TOP_STATUS | 16'h3, 32'h4);
+    status_expect(TOP_STATUS, 0, "written 1 through byte address 0x007", 32'h1, 32'h3);
+    group_end("STREAM_STALL: W1C with wstrb[0], no effect from 0, other strobes or other addresses");
+
+    // Set and clear at one edge. The register block decodes in the core cycle after an AXI edge, so
+    // the clear falls an odd number of edges after the accepting one. Moving the end of the stall
+    // edge by edge, the bit must read 0 until the last stall edge reaches the decode and 1 from
+    // there on, so the first 1 sits at an odd distance. A clear that beat the set would put it one
+    // edge later.
+    group_begin();
+    time_acceptance(TOP_ID, 32'h0);
+    begin
+      bit seen[7];
+      int step;
+      step = -1;
+      for (int shift = 0; shift < 7; shift++) begin
+        longint accepted;
+        longint stall_edge;
+        aimed_stall_clear(shift, seen[shift], accepted, stall_edge);
+        if (stall_edge != accepted + shift) error($sformatf("last stall edge %0d, planned %0d after the acceptance at %0d", stall_edge, shift, accepted));
+        if (seen[shift] && step < 0) step = shift;
+        if (!seen[shift] && step >= 0) error($sformatf("STREAM_STALL reads 0 with the stall ending %0d edges after the acceptance, 1 at %0d", shift, step));
+      end
+      $display("  STREAM_STALL after the clear, stall ending 0 to 6 edges after the acceptance: %0d%0d%0d%0d%0d%0d%0d", seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6]);
+      if (step <= 0) error("no end of the stall left the clear in force, so its decode edge was never found");
+      else if (step % 2 == 0) error($sformatf("the first stall that survives the clear ends %0d edges after the acceptance, an even number, so the clear beat a set at its own edge", step));
+    end
+    group_end("STREAM_STALL: a set at the clear's decode edge wins, and one edge before it does not");
+
+    stop_capture(active);
+    write_mask(32'hF);
+    stream_lines = -1;
+    wait_drained();
+    check_capture("lines behind the held streams", active);
+  endtask
+
+  // Instance 1 masked with both banks handed over, so every new line is dropped. Each trial gives
+  // it seven records in seven cycles, which with the time record of a new run make one line.
+  task automatic one_line(int k, longint from);
+    script_part[k] = 7;
+    script_from[k] = from;
+    mode[k] = EDGES;
+  endtask
+
+  // the drops of the masked instance so far, from the model, as sets of LINE_LOST
+  function automatic void note_masked_drops(int k, ref int noted);
+    trc_epoch e;
+    e = epoch[k];
+    e.merge();
+    e.pack(-1, 2);
+    for (int i = noted; i < e.drop_sample.size(); i++) begin
+      line_lost[k].set_within(e.drop_sample[i] + DROP_LAG_LEAST, e.drop_sample[i] + DROP_LAG_MOST);
+    end
+    noted = e.drop_sample.size();
+  endfunction
+
+  // A write to STATUS (bit 5) or to LINE_DROP_COUNT, accepted at a planned AXI edge, against one
+  // dropped line whose records start offset cycles after that edge. Returns the value read after.
+  task automatic aimed_drop(int k, int offset, bit status, ref int noted, output logic [31:0] value, output longint drop_at);
+    int id;
+    int ahead;
+    longint accept;
+    trc_epoch e;
+    while (axi_edge_next) @(tick);
+    ahead = 2 - accept_delay - offset;
+    ahead = ahead > 0 ? 2 * ((ahead + 1) / 2) : 0;
+    accept = cycle + ahead + accept_delay;
+    one_line(k, accept + offset);
+    while (cycle < accept - accept_delay) @(tick);
+    id = status ? write_start(instance_address(k, INST_STATUS), 32'h20) : write_start(instance_address(k, LINE_DROP_COUNT), 0);
+    wait_done(id);
+    if (accepted_at[id] != accept) error($sformatf("write accepted at %0d, planned for %0d", accepted_at[id], accept));
+    cycles(DROP_LAG_MOST + 16);
+    mode[k] = QUIET;
+    e = epoch[k];
+    note_masked_drops(k, noted);
+    drop_at = e.drop_sample.size() > 0 ? e.drop_sample[e.drop_sample.size() - 1] - (accept + offset) : -1;
+    read(instance_address(k, status ? INST_STATUS : LINE_DROP_COUNT), value);
+    if (status) value = value[LINE_LOST_BIT];
+  endtask
+
+  task automatic test_sticky_lost();
+    bit active[INSTANCES];
+    int interval[INSTANCES];
+    int timeout[INSTANCES];
+    int noted;
+    int low;
+    int high;
+    int found;
+    longint drop_at;
+    longint place;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] counted[int];
+
+    // instance 1 fills both banks with its drain masked, then drops
+    write_mask(32'hD);
+    only(1, active);
+    same(0, interval);
+    same('h30, timeout);
+    start_capture(active, interval, timeout, 0, 0, 0);
+    full_channels[1] = MERGE_WIDTH;
+    mode[1] = FULL;
+    cycles(900);
+    mode[1] = QUIET;
+    cycles('h30 + DROP_LAG_MOST + 16);
+    noted = 0;
+    note_masked_drops(1, noted);
+    $display("  instance 1: %0d lines dropped by the model", noted);
+
+    group_begin();
+    read(instance_address(1, LINE_DROP_COUNT), value);
+    if (value == 0 || noted == 0) error($sformatf("LINE_DROP_COUNT %0d, model %0d drops: no line dropped", value, noted));
+    status_expect(instance_address(1, INST_STATUS), 1, "both banks handed over", 32'h15, 32'h1F);
+    for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) status_expect(instance_address(k, INST_STATUS), 0, "no drop");
+    group_end("LINE_LOST: set by dropped lines in their own instance only");
+
+    group_begin();
+    write(instance_address(1, INST_STATUS), 32'h0);
+    write(instance_address(1, INST_STATUS), 32'hFFFF_FFDF);
+    write(instance_address(1, INST_STATUS), 32'h20, 4'b1110);
+    write(instance_address(1, INST_STATUS), 32'hFFFF_FFFF, 4'b0000);
+    write(instance_address(1, INST_STATUS) | 16'h1, 32'h0000_2000, 4'b0010);
+    status_expect(instance_address(1, INST_STATUS), 1, "writes of 0, without bit 5 or without wstrb[0]", 32'h15, 32'h1F);
+    write(instance_address(0, INST_STATUS), 32'h20);
+    write(instance_address(2, INST_STATUS), 32'h20);
+    write(TOP_STATUS, 32'h20);
+    write(instance_address(1, GLITCH_WIDTH + 16'h3C), 32'h20);
+    write(instance_address(1, 16'h020), 32'h20);
+    write(instance_address(1, 16'h0FFC), 32'hFFFF_FFFF);
+    write(instance_address(1, INST_STATUS + 16'h400), 32'h20);
+    status_expect(instance_address(1, INST_STATUS), 1, "bit 5 written elsewhere", 32'h15, 32'h1F);
+    status_expect(instance_address(1, INST_STATUS), 1, "second read after a write of bit 5 elsewhere", 32'h15, 32'h1F);
+    read_expect(instance_address(1, GLITCH_WIDTH + 16'h3C), 32'h20);
+    read_expect(instance_address(1, CTRL), 1);
+    write(instance_address(1, INST_STATUS) | 16'h2, 32'hFFFF_FFFF);
+    status_expect(instance_address(1, INST_STATUS), 0, "written 1 with every bit", 32'h15, 32'h1F);
+    one_line(1, cycle + 2);
+    cycles(DROP_LAG_MOST + 16);
+    mode[1] = QUIET;
+    note_masked_drops(1, noted);
+    status_expect(instance_address(1, INST_STATUS), 1, "a new drop after the clear", 32'h15, 32'h1F);
+    write(instance_address(1, INST_STATUS), 32'h20);
+    status_expect(instance_address(1, INST_STATUS), 0, "W1C", 32'h15, 32'h1F);
+    group_end("LINE_LOST: W1C with wstrb[0], no effect from 0, other strobes, other bits or addresses");
+
+    // The counter follows the same rule, so a LINE_DROP_COUNT write that ends at 1 was decoded at
+    // or before the drop's edge, and at 0 after it. The smallest offset that leaves 1 puts decode
+    // and drop at one edge, and the STATUS write must then leave LINE_LOST at 1.
+    group_begin();
+    time_acceptance(instance_address(1, IDLE_INTERVAL), 0);
+    low = -(DROP_LAG_MOST + 8);
+    high = 8;
+    for (int i = 0; i < 2; i++) begin
+      place = -100;
+      aimed_drop(1, i == 0 ? low : high, 0, noted, value, drop_at);
+      counted[i == 0 ? low : high] = value;
+      if (place == -100) place = drop_at;
+    end
+    if (counted[low] !== 0 || counted[high] !== 1) error($sformatf("LINE_DROP_COUNT %0d and %0d at offsets %0d and %0d, expected 0 and 1", counted[low], counted[high], low, high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      aimed_drop(1, middle, 0, noted, value, drop_at);
+      counted[middle] = value;
+      if (value === 1) high = middle;
+      else low = middle;
+    end
+    found = high;
+    $display("  LINE_DROP_COUNT write and drop at one edge with the records %0d cycles after the acceptance, line completed %0d cycles into them", found, drop_at);
+    for (int offset = found - 1; offset <= found + 1; offset++) begin
+      logic [31:0] count;
+      aimed_drop(1, offset, 0, noted, count, drop_at);
+      aimed_drop(1, offset, 1, noted, status, drop_at);
+      if (count !== (offset >= found ? 1 : 0)) error($sformatf("LINE_DROP_COUNT %0d at offset %0d, not a single step at %0d", count, offset, found));
+      if (status[0] !== count[0]) error($sformatf("offset %0d: LINE_LOST %0d after the STATUS write, LINE_DROP_COUNT %0d after the same write to it", offset, status[0], count));
+    end
+    group_end("LINE_LOST: a drop at the clear's decode edge wins, one edge either side, as LINE_DROP_COUNT");
+
+    // the stop's flush is dropped too
+    stop_capture(active);
+    write_mask(32'hF);
+    wait_drained();
+    check_capture("masked instance: lines in the order written", active, 0);
+  endtask
+
+  // Both bits set before the reset, then the reset alone with capture and drain running: instance 1
+  // masked and dropping, and instances 0, 2 and 3 with lines behind a flowing stream.
+  task automatic sticky_setup(ref int noted);
+    bit active[INSTANCES];
+    int interval[INSTANCES];
+    write_mask(32'hD);
+    all(active);
+    same('h1000, interval);
+    start_capture(active, interval, '{'h20, 0, 'h20, 'h20}, 0, 0, 0);
+    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
+    mode = '{QUIET, FULL, QUIET, QUIET};
+    cycles(860);
+    mode = '{FULL, QUIET, FULL, FULL};
+    cycles(240);
+    mode = '{QUIET, QUIET, QUIET, QUIET};
+    cycles('h20 + 40);
+    rate = '{200, 0, 200, 200};
+    most_transitions = '{2, 1, 2, 2};
+    mode = '{RANDOM, QUIET, RANDOM, RANDOM};
+    cycles(DROP_LAG_MOST + 16);
+    noted = 0;
+    note_masked_drops(1, noted);
+    hold_stream();
+    release_stream();
+    status_expect(TOP_STATUS, 1, "before the reset");
+    status_expect(instance_address(1, INST_STATUS), 1, "before the reset");
+  endtask
+
+  // STREAM_STALL alone set again after a reset of capture
+  task automatic stall_setup();
+    bit active[INSTANCES];
+    active = '{1, 0, 1, 1};
+    build_backlog(active, 240);
+    hold_stream();
+    release_stream();
+    status_expect(TOP_STATUS, 1, "before the reset");
+  endtask
+
+  // kind 0 AXI reset, 1 rst_n, 2 lock loss; round 1 offers a STATUS write of both bits during it
+  task automatic sticky_reset(int kind, int round);
+    int top_id;
+    int instance_id;
+    int read_id;
+    bit stall_kept;
+    bit lost_kept;
+    longint released;
+    stall_kept = kind != 1;
+    lost_kept = kind == 0;
+    top_id = -1;
+    instance_id = -1;
+    case (kind)
+      0: begin
+        offer.addr = TOP_STATUS;
+        offer.data = 32'h4;
+        offer.strb = 4'hF;
+        offer_taken = 0;
+        axi_aresetn = 1'b0;
+        axi_resets++;
+        offer_in_reset = round == 1;
+        cycles(2 * RESET_CYCLES - 4);
+        offer_in_reset = 0;
+        cycles(4);
+        axi_aresetn = 1'b1;
+        if (offer_taken) error("a STATUS write offered during the AXI reset was accepted");
+      end
+      1: fork
+        core_reset();
+        if (round == 1) begin
+          cycles(4);
+          top_id = write_start(TOP_STATUS, 32'h4);
+          instance_id = write_start(instance_address(1, INST_STATUS), 32'h20);
+        end
+      join
+      default: fork
+        lose_lock(4);
+        if (round == 1) begin
+          cycles(2);
+          top_id = write_start(TOP_STATUS, 32'h4);
+          instance_id = write_start(instance_address(1, INST_STATUS), 32'h20);
+        end
+      join
+    endcase
+    released = cycle;
+    if (round == 0) begin
+      read_id = read_start(TOP_STATUS);
+      wait_done(read_id, 600);
+      if (result_resp[read_id] !== OKAY || result_data[read_id][STREAM_STALL_BIT] !== stall_kept) begin
+        error($sformatf("reset %0d: first access reads top STATUS %b %h, STREAM_STALL expected %0d", kind, result_resp[read_id], result_data[read_id], stall_kept));
+      end
+      status_expect(instance_address(1, INST_STATUS), lost_kept, "LINE_LOST after the reset");
+      for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) status_expect(instance_address(k, INST_STATUS), 0, "LINE_LOST of the other instances");
+    end
+    else if (kind != 0) begin
+      wait_done(top_id, 600);
+      wait_done(instance_id, 600);
+      if (result_resp[top_id] !== OKAY || result_resp[instance_id] !== OKAY) error($sformatf("reset %0d: STATUS writes offered during it answered %b and %b", kind, result_resp[top_id], result_resp[instance_id]));
+      if (accepted_at[top_id] <= released) error($sformatf("reset %0d: STATUS write accepted at %0d, while the core side was still in reset", kind, accepted_at[top_id]));
+    end
+    status_expect(TOP_STATUS, round == 0 || kind == 0 ? stall_kept : 0, "STREAM_STALL after the reset");
+    status_expect(instance_address(1, INST_STATUS), round == 0 || kind == 0 ? lost_kept : 0, "LINE_LOST after the reset");
+    axi_quiet();
+  endtask
+
+  task automatic test_sticky_resets();
+    int noted;
+    int order[3] = '{0, 2, 1};
+    string names[3] = '{"axi_aresetn", "rst_n", "pll_lock loss"};
+    string outcome[3] = '{"and LINE_LOST kept", "and LINE_LOST cleared", "kept, LINE_LOST cleared"};
+    foreach (order[i]) begin
+      int kind;
+      kind = order[i];
+      if (kind != 2) sticky_setup(noted);
+      group_begin();
+      for (int round = 0; round < 2; round++) begin
+        if (kind == 2 && round == 1) stall_setup();
+        sticky_reset(kind, round);
+
+        // LOCK_LOST and STREAM_STALL are cleared apart, and LOCK stays
+        if (kind == 2) begin
+          status_expect(TOP_STATUS, round == 0, "after the lock loss", 32'h3, 32'h3);
+          write(TOP_STATUS, round == 0 ? 32'h2 : 32'h4);
+          status_expect(TOP_STATUS, round == 0, "after a write of the other bit", round == 0 ? 32'h1 : 32'h3, 32'h3);
+          write(TOP_STATUS, 32'h6);
+          status_expect(TOP_STATUS, 0, "after a write of both", 32'h1, 32'h3);
+        end
+      end
+      group_end({names[kind], " in mid-traffic: STREAM_STALL ", outcome[kind], ", first access after it, a STATUS write offered during it"});
+    end
+  endtask
+
+  task automatic test_sticky(string part);
+    power_up();
+    if (part == "sticky_stall" || part == "sticky") test_sticky_stall();
+    if (part == "sticky") restart();
+    if (part == "sticky_lost" || part == "sticky") test_sticky_lost();
+    if (part == "sticky") restart();
+    if (part == "sticky_resets" || part == "sticky") test_sticky_resets();
+    $display("  %0d STATUS reads checked against the model, %0d of them left open by it", status_reads, status_reads_open);
+  endtask
+
   // One process per run, so the simulator compiles twelve coroutines of moderate size in parallel
   // rather than one that holds every inlined call of the whole bench.
   bit run_started = 0;
@@ -2337,6 +2973,9 @@
   initial begin wait (run_started); if (test_name == "lock") begin test_lock(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name == "workload") begin test_workload(); run_finished = 1; end end
   initial begin wait (run_started); if (test_name inside {"mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet"}) begin test_mask(test_name); run_finished = 1; end end
+  initial begin wait (run_started); if (test_name inside {"sticky", "sticky_stall", "sticky_lost", "sticky_resets"}) begin test_sticky(test_name); run_finished = 1; end end
+  // The release 1.3 top keeps to twelve runs, so the mask and sticky tests share one.
+  initial begin wait (run_started); if (test_name == "mask_sticky") begin test_mask("mask"); restart(); test_sticky("sticky"); run_finished = 1; end end
 
   // watchdog
   initial begin
@@ -2368,8 +3007,10 @@
       for (int c = 0; c < CHANNELS; c++) level[k][c] = 0;
     end
     foreach (trc_sampler_feed::word[n]) trc_sampler_feed::word[n] = 8'h00;
+    foreach (line_lost[k]) line_lost[k] = new($sformatf("LINE_LOST of instance %0d", k));
     $display("test %s, seed %0d, MERGE_WIDTH %0d, core period %0.3f ns", test_name, seed, MERGE_WIDTH, period_ns);
-    if (!(test_name inside {"traffic", "merge", "marks", "burst", "share", "pulse", "stall", "axi", "resets", "lock", "workload", "mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet"})) begin
+    if (!(test_name inside {"traffic", "merge", "marks", "burst", "share", "pulse", "stall", "axi", "resets", "lock", "workload", "mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet", "mask_sticky",
+                        "sticky", "sticky_stall", "sticky_lost", "sticky_resets"})) begin
       error($sformatf("no test named %s", test_name));
     end
     else begin
diff -ru tb.orig/trc_ref_model.sv tb/trc_ref_model.sv
--- a/tb/trc_ref_model.sv
+++ b/tb/trc_ref_model.sv
@@ -55,6 +55,118 @@
     return {28'd0, mask};
   endfunction
 
+  // Sticky STATUS bits (added in release 1.3)
+  localparam int STREAM_STALL_BIT = 2;
+  localparam int LINE_LOST_BIT = 5;
+  localparam int STREAM_FIFO_LINES = 12;
+
+  // A change of one sticky bit at some core edge between lo and hi. A span changes it at every edge
+  // from lo to hi. An event that is not sure may not happen at all.
+  typedef struct {
+    bit set;
+    bit span;
+    bit sure;
+    longint lo;
+    longint hi;
+  } trc_sticky_event;
+
+  // One sticky bit as a list of sets and clears whose edges are known within windows. The bit is 1
+  // after edge t when the latest change at or before t is a set, and a set beats a clear at the same
+  // edge. A read is answered with the values that some placement of the events allows.
+  class trc_sticky;
+    string name;
+    trc_sticky_event events[$];
+
+    function new(string name);
+      this.name = name;
+    endfunction
+
+    function void add(bit set, bit span, bit sure, longint lo, longint hi);
+      trc_sticky_event e;
+      int last;
+      last = events.size() - 1;
+
+      // adjacent single-edge changes of one kind merge into one event with the same outcome
+      if (last >= 0 && events[last].set == set && events[last].sure == sure && events[last].hi + 1 == lo &&
+          (events[last].span == span || lo == hi) && (span || !sure)) begin
+        events[last].hi = hi;
+        return;
+      end
+      e.set = set;
+      e.span = span;
+      e.sure = sure;
+      e.lo = lo;
+      e.hi = hi;
+      events.push_back(e);
+    endfunction
+
+    function void set_at(longint at);
+      add(1, 1, 1, at, at);
+    endfunction
+
+    function void maybe_set(longint at);
+      add(1, 0, 0, at, at);
+    endfunction
+
+    function void set_within(longint lo, longint hi, bit sure = 1);
+      add(1, 0, sure, lo, hi);
+    endfunction
+
+    function void clear_within(longint lo, longint hi, bit sure = 1);
+      add(0, 0, sure, lo, hi);
+    endfunction
+
+    function void clear_span(longint lo, longint hi);
+      add(0, 1, 1, lo, hi);
+    endfunction
+
+    // the latest edge at or before t of one kind, -1 if none; late places each event as late as it
+    // can go, else as early, and taken says whether events that need not happen are counted
+    function longint latest(bit set, longint t, bit late, bit taken);
+      longint best;
+      best = -1;
+      foreach (events[i]) begin
+        trc_sticky_event e;
+        longint at;
+        e = events[i];
+        if (e.set != set || e.lo > t) continue;
+        if (e.span) at = (e.hi < t) ? e.hi : t;
+        else if (!taken && (!e.sure || e.hi > t)) continue;
+        else if (late) at = (e.hi < t) ? e.hi : t;
+        else at = e.lo;
+        if (at > best) best = at;
+      end
+      return best;
+    endfunction
+
+    function bit value_after(longint t, bit high);
+      longint set_edge;
+      longint clear_edge;
+      set_edge = latest(1, t, high, high);
+      clear_edge = latest(0, t, !high, !high);
+      return set_edge >= 0 && set_edge >= clear_edge;
+    endfunction
+
+    // values a read can return when it samples the bit after some edge from lo to hi
+    function void predict(longint lo, longint hi, output bit can_zero, output bit can_one);
+      can_zero = 0;
+      can_one = 0;
+      for (longint t = lo; t <= hi; t++) begin
+        if (value_after(t, 1)) can_one = 1;
+        if (!value_after(t, 0)) can_zero = 1;
+      end
+    endfunction
+
+    // the last edge at which the bit is sure to have been set, -1 if none
+    function longint last_sure_set();
+      for (int i = events.size() - 1; i >= 0; i--) begin
+        if (events[i].set && events[i].sure && events[i].lo == events[i].hi) return events[i].hi;
+        if (events[i].set && events[i].span) return events[i].hi;
+      end
+      return -1;
+    endfunction
+  endclass
+
   // Grant runs of the trace stream: consecutive lines of one instance
   typedef struct {
     int instance_id;
@@ -158,6 +270,7 @@
     int store_limit;
     longint line_drops;
     int drop_known_at;
+    longint drop_sample[$];
 
     // observed stream
     logic [31:0] seen_word[$];
@@ -402,6 +515,7 @@
       store_limit = (stored_banks < 0) ? -1 : stored_banks * BANK_LINES;
       line_drops = 0;
       drop_known_at = -1;
+      drop_sample.delete();
 
       for (int offset = 0; offset < group_first.size(); offset++) begin
         longint sample;
@@ -563,6 +677,7 @@
         return;
       end
       line_drops++;
+      drop_sample.push_back(first + offset);
       if (opens) drop_known_at = offset + DROP_NOTICE;
     endfunction
 

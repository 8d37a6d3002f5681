`timescale 1ns/1ps

module laterite_trc_tb;

  import trc_ref_model::*;

  parameter int MERGE_WIDTH = 5;

  localparam int INSTANCES = 4;
  localparam int RESET_CYCLES = 16;

  // plusargs
  real period_ns = 0.709;
  string test_name = "traffic";
  int unsigned seed = 1;

  // ports
  logic [255:0] probe = '0;
  logic         pll_ref = 1'b0;
  logic         trace_valid;
  logic         trace_ready = 1'b0;
  logic [255:0] trace_data;
  logic [1:0]   trace_instance;
  logic         trace_last;
  logic         axi_aresetn = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         sync_in = 1'b0;
  logic         rst_n = 1'b0;
  logic         div_phase = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  laterite_trc dut (
    .probe          (probe),
    .pll_ref        (pll_ref),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .trace_instance (trace_instance),
    .trace_last     (trace_last),
    .axi_aresetn    (axi_aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .sync_in        (sync_in),
    .rst_n          (rst_n),
    .div_phase      (div_phase),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // register map
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_STATUS = 16'h0004;
  localparam logic [15:0] TOP_TS_LO = 16'h0008;
  localparam logic [15:0] TOP_TS_HI = 16'h000C;
  localparam logic [15:0] TOP_DRAIN_LINES = 16'h0010;
  localparam logic [15:0] TOP_DRAIN_WAIT = 16'h0020;
  localparam logic [15:0] TOP_DRAIN_MASK = 16'h0030;  // added in release 1.1
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] IDLE_INTERVAL = 16'h004;
  localparam logic [15:0] IDLE_TIMEOUT = 16'h008;
  localparam logic [15:0] INST_STATUS = 16'h00C;
  localparam logic [15:0] DROP_COUNT = 16'h010;
  localparam logic [15:0] MARK_COUNT = 16'h014;
  localparam logic [15:0] BANK_COUNT = 16'h018;
  localparam logic [15:0] LINE_DROP_COUNT = 16'h01C;
  localparam logic [15:0] GLITCH_WIDTH = 16'h100;
  localparam logic [31:0] ID_VALUE = 32'h4C54_5243;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] IDLE_REGISTERS[2] = '{16'h004, 16'h008};

  // DRAIN_MASK as the bench expects it
  logic [3:0] drain_mask = DRAIN_MASK_RESET;

  // STATUS sticky bits as the model expects them (release 1.3)
  trc_sticky stream_stall = new("STREAM_STALL");
  trc_sticky line_lost[INSTANCES];

  // The specification gives no depth for the drain's pipeline, the capture pipeline or the reset's
  // path, so the bench takes bounds. The FIFO is surely full once the stream has been held this many
  // cycles with lines to spare, a drop reaches LINE_DROP_COUNT within these edges of the sample that
  // completes its line, and a reset acts within this many edges of rst_n or the lock falling.
  localparam int FIFO_FILL_CYCLES = 64;
  localparam int DROP_LAG_LEAST = 4;
  localparam int DROP_LAG_MOST = 32;
  localparam int RESET_LAG = 4;
  localparam int LOCK_LAG = 8;

  function automatic logic [15:0] instance_address(int k, logic [15:0] offset);
    return 16'h1000 * (k + 1) + offset;
  endfunction

  // results
  int errors = 0;
  int group_errors = 0;
  string first_failure = "";

  function automatic void error(string text);
    errors++;
    group_errors++;
    if (first_failure == "") first_failure = text;
    if (errors <= 40) $display("ERROR %0t: %s", $time, text);
  endfunction

  task automatic group_begin();
    group_errors = 0;
  endtask

  task automatic group_end(string name);
    $display("%s %s", group_errors == 0 ? "ok  " : "FAIL", name);
  endtask

  // core clock reference and AXI edges as the bench drives them
  longint cycle = 0;
  bit axi_edge_now = 0;
  bit axi_edge_next = 0;
  bit div_at_edge = 0;
  bit div_hold = 0;
  longint hold_end = -10;
  bit div_parity = 0;
  event tick;

  always #(period_ns / 2.0) pll_ref = ~pll_ref;
  always #2.5 scan_clk = ~scan_clk;

  always @(posedge pll_ref) begin
    cycle <= cycle + 1;
    axi_edge_now = axi_edge_next;
    div_at_edge = div_phase;
    axi_edge_next = div_phase && !axi_edge_now;
  end

  // stimulus state
  localparam int QUIET = 0;
  localparam int RANDOM = 1;
  localparam int FULL = 2;
  localparam int PULSE = 3;
  localparam int ZERO = 4;
  localparam int DENSE = 5;
  localparam int SWEEP = 6;
  localparam int EDGES = 7;

  int mode[INSTANCES];
  int rate[INSTANCES];
  int most_transitions[INSTANCES];
  int full_channels[INSTANCES];
  int full_first[INSTANCES];
  int full_gap[INSTANCES];
  int pulse_period[INSTANCES];
  longint prime_at[INSTANCES];
  bit level[INSTANCES][CHANNELS];
  trc_epoch epoch[INSTANCES];
  trc_epoch finished[$];
  bit open_request = 0;
  bit sync_request = 0;
  longint sync_sample[$];
  longint align_at = -1;
  longint script_from[INSTANCES];
  int script_part[INSTANCES];
  logic [7:0] planned[INSTANCES][CHANNELS];

  function automatic logic [7:0] steps(bit start, logic [7:0] flips);
    logic [7:0] word;
    bit current;
    current = start;
    for (int p = 0; p < 8; p++) begin
      if (flips[p]) current = !current;
      word[p] = current;
    end
    return word;
  endfunction

  function automatic logic [7:0] random_flips(int most);
    logic [7:0] flips;
    int count;
    flips = '0;
    count = 1 + $urandom % most;
    for (int i = 0; i < count; i++) flips[$urandom % 8] = 1'b1;
    return flips;
  endfunction

  function automatic logic [7:0] next_word(int k, int c, longint sample);
    bit start;
    start = level[k][c];
    if (prime_at[k] >= 0 && sample >= prime_at[k] && sample < prime_at[k] + 16) begin
      if (c / 4 == sample - prime_at[k]) return steps(start, 8'(1) << (c % 8));
      return {8{start}};
    end
    // Nothing else moves in the alignment sample, so the merge limit can never drop the common edge.
    if (sample == align_at) return (c == 63) ? steps(start, 8'b0001_0000) : {8{start}};
    case (mode[k])
      RANDOM: begin
        if ($urandom % 65536 < rate[k]) return steps(start, random_flips(most_transitions[k]));
      end
      FULL: begin
        if (c >= full_first[k] && c < full_first[k] + full_channels[k] && !(full_gap[k] > 0 && sample % full_gap[k] == 0)) return steps(start, 8'(1) << ($urandom % 8));
      end
      PULSE: begin
        if (c == 0 && pulse_period[k] > 0 && sample % pulse_period[k] == 0) return steps(start, 8'b0000_0100);
        if (c == 0 && pulse_period[k] > 0 && sample % pulse_period[k] == 1) return steps(start, 8'b0000_0010);
      end
      ZERO: begin
        return 8'h00;
      end
      DENSE, SWEEP, EDGES: begin
        return steps(start, planned[k][c]);
      end
      default: ;
    endcase
    return {8{start}};
  endfunction

  // Dense phases. Part 0 slides a window of five channels over every channel at each phase, so
  // each channel is seen at each rank of that phase. Part 1 puts one to four transitions ahead of
  // phase p and fills the remaining slots at p, with some channels carrying both. Part 2 loads
  // the transition counts: random words on every channel, then a transition at every phase of
  // every channel (512 in a cycle), then every channel at one phase.
  localparam int WINDOW_CYCLES = 64;
  localparam int MERGE_REPEATS = 8;
  localparam int RANDOM_CYCLES = 48;
  localparam int DENSE_LENGTH[3] = '{8 * WINDOW_CYCLES, 7 * (MERGE_WIDTH - 1) * MERGE_REPEATS, RANDOM_CYCLES + 4 + 8};

  function automatic void plan_dense(int k, longint step);
    int phase;
    int offset;
    int order[CHANNELS];
    int pick;
    int early;
    int count;
    if (step >= DENSE_LENGTH[script_part[k]]) return;
    if (script_part[k] == 0) begin
      int first;
      phase = int'(step / WINDOW_CYCLES);
      first = int'(step % WINDOW_CYCLES);
      for (int c = first; c < first + MERGE_WIDTH && c < CHANNELS; c++) planned[k][c] = 8'(1) << phase;
      return;
    end
    if (script_part[k] == 2) begin
      foreach (planned[k][c]) begin
        if (step < RANDOM_CYCLES) planned[k][c] = 8'($urandom);
        else if (step < RANDOM_CYCLES + 4) planned[k][c] = 8'hFF;
        else planned[k][c] = 8'(1) << (step - RANDOM_CYCLES - 4);
      end
      return;
    end
    phase = 1 + int'(step / ((MERGE_WIDTH - 1) * MERGE_REPEATS));
    offset = 1 + int'((step / MERGE_REPEATS) % (MERGE_WIDTH - 1));
    foreach (order[c]) order[c] = c;
    order.shuffle();
    pick = 0;

    // transitions at phase p, up to two more than the slots left so the tail is dropped
    count = MERGE_WIDTH - offset + $urandom % 3;
    for (int i = 0; i < count; i++) planned[k][order[pick++]] = 8'(1) << phase;

    // one of them may also carry an earlier transition
    early = 0;
    if ($urandom % 2) begin
      planned[k][order[0]] |= 8'(1) << ($urandom % phase);
      early = 1;
    end
    for (int i = early; i < offset; i++) planned[k][order[pick++]] = 8'(1) << ($urandom % phase);
  endfunction

  // Cross-cycle widths. GLITCH_WIDTH is 9 here, and each channel's last transition sits at every
  // phase p in turn with the next one 8 steps later (a glitch) and then 9 steps later (not one).
  // Part 0 uses one transition per word on five channels at a time, on every instance. Part 1
  // uses two per word on two channels, and the instances share the channels out.
  localparam int SWEEP_STEPS = 18;

  function automatic void plan_sweep(int k, longint step);
    int group_size;
    int group;
    int position;
    int phase;
    logic [7:0] flips;
    group_size = script_part[k] == 0 ? MERGE_WIDTH : 2;
    group = script_part[k] == 0 ? int'(step / SWEEP_STEPS) : k + INSTANCES * int'(step / SWEEP_STEPS);
    position = int'(step % SWEEP_STEPS);
    if (group * group_size >= CHANNELS) return;
    if (position == SWEEP_STEPS - 2) return;
    phase = (position == SWEEP_STEPS - 1) ? 0 : position / 2;
    flips = 8'(1) << phase;
    if (script_part[k] == 1 && phase > 0) flips |= 8'(1) << (phase / 2);
    for (int c = group * group_size; c < (group + 1) * group_size && c < CHANNELS; c++) planned[k][c] = flips;
  endfunction

  function automatic void plan_cycle(int k, longint sample);
    foreach (planned[k][c]) planned[k][c] = 8'h00;
    if (sample < script_from[k]) return;
    if (mode[k] == DENSE) plan_dense(k, sample - script_from[k]);
    if (mode[k] == SWEEP) plan_sweep(k, sample - script_from[k]);

    // a single edge a cycle on channel 0, as many as script_part says
    if (mode[k] == EDGES && sample - script_from[k] < script_part[k]) planned[k][0] = 8'h01;
  endfunction

  task automatic run_script(int k, int kind, int part, int length);
    script_part[k] = part;
    script_from[k] = cycle + 2;
    mode[k] = kind;
    cycles(length);
    mode[k] = QUIET;
  endtask

  task automatic drive_stimulus();
    longint sample;
    logic [7:0] words[CHANNELS];
    sample = cycle + 1;
    if (open_request) begin
      for (int k = 0; k < INSTANCES; k++) begin
        if (epoch[k] != null) finished.push_back(epoch[k]);
        epoch[k] = new(k, MERGE_WIDTH, sample);
      end
      open_request = 0;
    end
    for (int k = 0; k < INSTANCES; k++) begin
      if (mode[k] inside {DENSE, SWEEP, EDGES}) plan_cycle(k, sample);
      for (int c = 0; c < CHANNELS; c++) begin
        words[c] = next_word(k, c, sample);
        level[k][c] = words[c][7];
        trc_sampler_feed::word[CHANNELS * k + c] = words[c];
        probe[CHANNELS * k + c] = words[c][7];
      end
      if (epoch[k] != null) epoch[k].log_cycle(sample, words);
    end
    sync_in = sync_request;
    if (sync_request) begin
      sync_sample.push_back(sample);
      for (int k = 0; k < INSTANCES; k++) begin
        if (epoch[k] != null) epoch[k].syncs.push_back(sample);
      end
    end
    sync_request = 0;
  endtask

  // trace stream monitor
  int ready_percent = 100;
  bit ready_hold_low = 0;
  bit valid_seen = 0;
  logic [258:0] offered;
  longint lines_total[INSTANCES];
  longint lines_since_reset[INSTANCES];
  longint transfers = 0;
  longint core_reset_from = -1;
  longint core_reset_until = -1;
  bit trace_checks = 0;
  bit figure_window[INSTANCES];
  longint window_start[INSTANCES];
  longint window_lines[INSTANCES];
  longint busy_cycles = 0;
  longint busy_lines = 0;
  longint gaps = 0;
  int bank_lines_seen[INSTANCES];
  bit log_transfers = 0;
  int stall_run = 0;
  longint stream_lines = -1;
  int sent_instance[$];
  longint sent_cycle[$];

  task automatic monitor_trace();
    bit ready;
    if (!trace_checks) begin
      trace_ready = 1'b0;
      valid_seen = 0;
      if (trace_valid === 1'b1) stream_stall.maybe_set(cycle + 1);
      stall_run = 0;
      return;
    end
    if (core_reset_from >= 0 && cycle >= core_reset_from + 4 && (core_reset_until < 0 || cycle <= core_reset_until)) begin
      if (trace_valid !== 1'b0) error("trace_valid is not 0 while the core side is in reset");
      valid_seen = 0;
    end
    if (valid_seen) begin
      if (trace_valid !== 1'b1 || {trace_last, trace_instance, trace_data} !== offered) begin
        if (core_reset_from < 0 || cycle < core_reset_from) error("trace outputs changed before the line was taken");
      end
    end
    if (trace_valid !== 1'b0 && trace_valid !== 1'b1) error("trace_valid is unknown");
    ready = !ready_hold_low && ($urandom % 100 < ready_percent);
    trace_ready = ready;
    valid_seen = trace_valid === 1'b1 && !ready;

    // A held line with more than the FIFO's depth behind it fills the FIFO. stream_lines counts the
    // lines still to leave where a test knows it, and the line in the output registers is one of them.
    if (trace_valid === 1'b1 && !ready) begin
      stall_run++;
      if (stream_lines >= 0 && stream_lines <= STREAM_FIFO_LINES) ;
      else if (stream_lines > STREAM_FIFO_LINES && stall_run > FIFO_FILL_CYCLES) stream_stall.set_at(cycle + 1);
      else stream_stall.maybe_set(cycle + 1);
    end
    else begin
      stall_run = 0;
    end
    if (trace_valid === 1'b1 && ready && stream_lines > 0) stream_lines--;
    offered = {trace_last, trace_instance, trace_data};
    if (trace_valid !== 1'b1 && ready) gaps++;
    if (trace_valid === 1'b1 && ready) begin
      int k;
      k = trace_instance;
      transfers++;
      lines_total[k]++;
      lines_since_reset[k]++;
      bank_lines_seen[k]++;
      if (log_transfers) begin
        sent_instance.push_back(k);
        sent_cycle.push_back(cycle);
      end
      if (epoch[k] != null) begin
        for (int slot = 0; slot < 8; slot++) epoch[k].seen_word.push_back(trace_data[32 * slot +: 32]);
        epoch[k].seen_last.push_back(trace_last);
      end
      if (trace_last) begin
        if (bank_lines_seen[k] == BANK_LINES) begin
          busy_cycles += cycle - window_start[k] + 1;
          busy_lines += transfers - window_lines[k] + 1;
        end
        bank_lines_seen[k] = 0;
      end
      else if (bank_lines_seen[k] == 1) begin
        window_start[k] = cycle;
        window_lines[k] = transfers;
      end
    end
  endtask

  // AXI master: one write and one read in flight, handshakes at the AXI edges the divider gives
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int id;
  } axi_op_t;

  axi_op_t write_queue[$];
  axi_op_t read_queue[$];
  axi_op_t write_current;
  axi_op_t read_current;
  bit write_active = 0;
  bit read_active = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit ar_fire = 0;
  int writes_owed[$];
  int reads_owed[$];
  int next_id = 1;
  bit done[int];
  logic [1:0] result_resp[int];
  logic [31:0] result_data[int];
  longint accepted_at[int];
  longint answered_at[int];
  longint offered_at[int];
  axi_op_t op_of[int];
  bit status_decided[int];
  bit status_model[int];
  int status_reads = 0;
  int status_reads_open = 0;
  bit offer_in_reset = 0;
  bit offer_taken = 0;
  axi_op_t offer;
  bit axi_issue = 1;
  int axi_reset_edges = 0;
  longint axi_resets = 0;
  logic [40:0] axi_outputs_before;
  longint axi_change_at = -10;
  bit axi_checks = 0;
  int response_ready_percent = 100;
  bit hold_bready = 0;
  bit hold_rready = 0;
  bit b_offered = 0;
  logic [1:0] b_offered_resp;
  bit r_offered = 0;
  logic [33:0] r_offered_value;

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};
  endfunction

  task automatic axi_engine();
    logic [40:0] now;

    // outputs change only at AXI edges, never at two core edges in a row
    now = axi_outputs();
    if (axi_checks && now !== axi_outputs_before) begin
      if (!div_hold && cycle > hold_end + 3 && !axi_edge_now) error($sformatf("AXI outputs changed at core edge %0d, which is not an AXI edge", cycle));
      if (axi_change_at == cycle - 1) error($sformatf("AXI outputs changed at core edges %0d and %0d, one core cycle apart", cycle - 1, cycle));
      axi_change_at = cycle;
    end
    axi_outputs_before = now;

    // handshakes of the edge just passed
    if (aw_fire) begin
      axi_awvalid = 1'b0;
      aw_done = 1;
    end
    if (w_fire) begin
      axi_wvalid = 1'b0;
      w_done = 1;
    end
    if (write_active && aw_done && w_done) begin
      writes_owed.push_back(write_current.id);
      accepted_at[write_current.id] = cycle;
      write_active = 0;
      aw_done = 0;
      w_done = 0;
    end
    if (ar_fire) begin
      axi_arvalid = 1'b0;
      reads_owed.push_back(read_current.id);
      accepted_at[read_current.id] = cycle;
      read_active = 0;
    end
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;

    // AXI reset forgets everything in flight on both sides
    if (!axi_aresetn) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (axi_edge_now) axi_reset_edges++;
      if (offer_in_reset) begin
        axi_awvalid = 1'b1;
        axi_awaddr = offer.addr;
        axi_wvalid = 1'b1;
        axi_wdata = offer.data;
        axi_wstrb = offer.strb;
        if (axi_edge_next && (axi_awready === 1'b1 || axi_wready === 1'b1)) offer_taken = 1;
      end
      if (axi_checks && axi_reset_edges > 3 && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0) begin
        error("AXI READY or VALID output is not 0 while axi_aresetn is low");
      end
      foreach (writes_owed[i]) forget(writes_owed[i]);
      foreach (reads_owed[i]) forget(reads_owed[i]);
      if (write_active) forget(write_current.id);
      if (read_active) forget(read_current.id);
      writes_owed.delete();
      reads_owed.delete();
      write_active = 0;
      read_active = 0;
      aw_done = 0;
      w_done = 0;
      b_offered = 0;
      r_offered = 0;
      return;
    end
    axi_reset_edges = 0;

    // A response left waiting at an AXI edge keeps VALID and its value until READY. Lock loss may
    // withdraw it, so the rule is not applied while the bench holds the responses.
    if (responses_held()) begin
      b_offered = 0;
      r_offered = 0;
    end
    if (axi_checks && b_offered && (axi_bvalid !== 1'b1 || axi_bresp !== b_offered_resp)) begin
      error($sformatf("BVALID %b BRESP %b while a response %b waited for BREADY", axi_bvalid, axi_bresp, b_offered_resp));
      b_offered = 0;
    end
    if (axi_checks && r_offered && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_offered_value)) begin
      error($sformatf("RVALID %b RRESP %b RDATA %h while a response %b %h waited for RREADY", axi_rvalid, axi_rresp, axi_rdata,
                      r_offered_value[33:32], r_offered_value[31:0]));
      r_offered = 0;
    end

    // the AXI edge at which each response first left
    if (axi_bvalid === 1'b1 && writes_owed.size() > 0 && !offered_at.exists(writes_owed[0])) offered_at[writes_owed[0]] = cycle;
    if (axi_rvalid === 1'b1 && reads_owed.size() > 0 && !offered_at.exists(reads_owed[0])) offered_at[reads_owed[0]] = cycle;

    // new requests
    if (!write_active && write_queue.size() > 0 && axi_issue) begin
      write_current = write_queue.pop_front();
      axi_awvalid = 1'b1;
      axi_awaddr = write_current.addr;
      axi_wvalid = 1'b1;
      axi_wdata = write_current.data;
      axi_wstrb = write_current.strb;
      write_active = 1;
    end
    if (!read_active && read_queue.size() > 0 && axi_issue) begin
      read_current = read_queue.pop_front();
      axi_arvalid = 1'b1;
      axi_araddr = read_current.addr;
      read_active = 1;
    end
    // The gate restarts after relock on whichever core edge the synchronized lock allows, so the
    // bench cannot place AXI edges until div_phase has been low once. Responses wait until then.
    axi_bready = ($urandom % 100) < response_ready_percent && !responses_held() && !hold_bready;
    axi_rready = ($urandom % 100) < response_ready_percent && !responses_held() && !hold_rready;

    // handshakes at the coming edge
    if (axi_edge_next) begin
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if (writes_owed.size() == 0) error($sformatf("write response %b with no write outstanding", axi_bresp));
        else answer(writes_owed.pop_front(), axi_bresp, 32'h0);
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (reads_owed.size() == 0) error($sformatf("read response %b data %h with no read outstanding", axi_rresp, axi_rdata));
        else answer(reads_owed.pop_front(), axi_rresp, axi_rdata);
      end
      b_offered = axi_bvalid === 1'b1 && !axi_bready;
      b_offered_resp = axi_bresp;
      r_offered = axi_rvalid === 1'b1 && !axi_rready;
      r_offered_value = {axi_rresp, axi_rdata};
    end
  endtask

  function automatic bit responses_held();
    return div_hold || cycle <= hold_end + 2;
  endfunction

  function automatic void answer(int id, logic [1:0] resp, logic [31:0] data);
    done[id] = 1;
    result_resp[id] = resp;
    result_data[id] = data;
    answered_at[id] = cycle;
    status_answer(id, resp, data, 0);
  endfunction

  function automatic void forget(int id);
    done[id] = 1;
    result_resp[id] = 2'bxx;
    result_data[id] = 'x;
    answered_at[id] = cycle;
    status_answer(id, 2'bxx, 'x, 1);
  endfunction

  // -1 for the top STATUS, k for STATUS of instance k, -2 for any other address
  function automatic int status_owner(logic [15:0] addr);
    if (addr[15:2] == TOP_STATUS[15:2]) return -1;
    if (addr >= 16'h1000 && addr < 16'h5000 && addr[11:2] == INST_STATUS[11:2]) return int'(addr[15:12]) - 1;
    return -2;
  endfunction

  // Every STATUS transfer meets the model. A write that may clear a sticky bit becomes a clear at
  // its decode, which lies after the AXI edge that accepted it and before the edge at which its
  // response left. A read samples the bit after one of the edges in between and must return a value
  // that the model allows there.
  function automatic void status_answer(int id, logic [1:0] resp, logic [31:0] data, bit lost);
    axi_op_t op;
    int owner;
    int position;
    trc_sticky model;
    longint lo;
    longint hi;
    bit can_zero;
    bit can_one;
    if (!op_of.exists(id) || !accepted_at.exists(id)) return;
    op = op_of[id];
    owner = status_owner(op.addr);
    if (owner == -2) return;
    model = (owner < 0) ? stream_stall : line_lost[owner];
    position = (owner < 0) ? STREAM_STALL_BIT : LINE_LOST_BIT;
    lo = accepted_at[id];
    hi = offered_at.exists(id) ? offered_at[id] - 1 : cycle;
    if (hi < lo + 1) hi = lo + 1;

    if (op.write) begin
      if (!op.strb[0] || !op.data[position]) return;
      if (lost) model.clear_within(lo + 1, cycle + 8, 0);
      else if (resp === OKAY) model.clear_within(lo + 1, hi);
      return;
    end
    if (lost || resp !== OKAY) return;
    model.predict(lo, hi, can_zero, can_one);
    status_reads++;
    status_decided[id] = can_zero != can_one;
    status_model[id] = can_one;
    if (can_zero && can_one) status_reads_open++;
    if (data[position] === 1'b1 && !can_one || data[position] === 1'b0 && !can_zero || data[position] === 1'bx) begin
      error($sformatf("read %h at cycles %0d to %0d: %s %b, model %s", op.addr, lo, hi, model.name, data[position], can_one ? "1" : "0"));
    end
    if (owner < 0 && data[31:3] !== 0) error($sformatf("top STATUS reads %h, bits 31:3 not 0", data));
    if (owner >= 0 && data[31:6] !== 0) error($sformatf("STATUS of instance %0d reads %h, bits 31:6 not 0", owner, data));
  endfunction

  function automatic int write_start(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_op_t op;
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.id = next_id++;
    done[op.id] = 0;
    op_of[op.id] = op;
    write_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int read_start(logic [15:0] addr);
    axi_op_t op;
    op.write = 0;
    op.addr = addr;
    op.data = 0;
    op.strb = 0;
    op.id = next_id++;
    done[op.id] = 0;
    op_of[op.id] = op;
    read_queue.push_back(op);
    return op.id;
  endfunction

  // A waiter only sets a deadline and the main loop gives up on the transfer there. Verilator
  // inlines every call of a task, so the timeout code is kept out of the 200-odd waits.
  longint deadline[int];
  int patience[int];

  task automatic wait_done(int id, int limit = 400);
    deadline[id] = cycle + limit;
    patience[id] = limit;
    while (!done[id]) @(tick);
  endtask

  function automatic void expire_waits();
    int settled[$];
    foreach (deadline[id]) begin
      if (!done[id] && cycle >= deadline[id]) begin
        error($sformatf("AXI transfer %0d got no response in %0d core cycles", id, patience[id]));
        forget(id);
      end
      if (done[id]) settled.push_back(id);
    end
    foreach (settled[i]) begin
      deadline.delete(settled[i]);
      patience.delete(settled[i]);
    end
  endfunction

  task automatic write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, logic [1:0] expect_resp = OKAY);
    int id;
    id = write_start(addr, data, strb);
    wait_done(id);
    if (result_resp[id] !== expect_resp) error($sformatf("write %h: response %b, expected %b", addr, result_resp[id], expect_resp));
  endtask

  task automatic read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    int id;
    id = read_start(addr);
    wait_done(id);
    data = result_data[id];
    if (result_resp[id] !== expect_resp) error($sformatf("read %h: response %b, expected %b", addr, result_resp[id], expect_resp));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask)) error($sformatf("read %h: %h, expected %h", addr, data & mask, expected & mask));
  endtask

  task automatic axi_quiet(int limit = 400);
    int waited;
    waited = 0;
    while ((write_active || read_active || write_queue.size() > 0 || read_queue.size() > 0 ||
            writes_owed.size() > 0 || reads_owed.size() > 0) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) begin
      error($sformatf("AXI did not settle: %0d writes and %0d reads still owed a response", writes_owed.size(), reads_owed.size()));
      foreach (writes_owed[i]) forget(writes_owed[i]);
      foreach (reads_owed[i]) forget(reads_owed[i]);
      writes_owed.delete();
      reads_owed.delete();
    end
  endtask

  // main loop on the falling edge, so every input is steady at the rising edge
  bit running = 0;

  always @(negedge pll_ref) begin
    if (!div_hold) begin
      div_parity = !div_parity;
      div_phase = div_parity;
    end
    else begin
      div_phase = 1'b1;
    end
    if (running) begin
      monitor_trace();
      axi_engine();
    end
    expire_waits();
    drive_stimulus();
    -> tick;
  end

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // resets
  task automatic core_reset(int length = RESET_CYCLES);
    rst_n = 1'b0;
    drain_mask = DRAIN_MASK_RESET;
    core_reset_from = cycle;
    core_reset_until = -1;
    for (int k = 0; k < INSTANCES; k++) begin
      mode[k] = ZERO;
      prime_at[k] = -1;
      if (epoch[k] != null) epoch[k].truncated = 1;
    end
    cycles(length);
    rst_n = 1'b1;
    core_reset_until = cycle + RESET_CYCLES;
    reset_clears(core_reset_from, 1);
    for (int k = 0; k < INSTANCES; k++) begin
      lines_since_reset[k] = 0;
      bank_lines_seen[k] = 0;
    end
  endtask

  task automatic axi_reset(int axi_cycles = RESET_CYCLES);
    axi_aresetn = 1'b0;
    axi_resets++;
    cycles(2 * axi_cycles);
    axi_aresetn = 1'b1;
  endtask

  task automatic settle_after_reset();
    cycles(RESET_CYCLES + 8);
    for (int k = 0; k < INSTANCES; k++) mode[k] = QUIET;
  endtask

  // capture control
  longint enable_window[INSTANCES][2];

  task automatic configure(int k, int interval, int timeout, bit random_widths);
    logic [31:0] widths;
    write(instance_address(k, IDLE_INTERVAL), interval);
    write(instance_address(k, IDLE_TIMEOUT), timeout);
    for (int w = 0; w < 16; w++) begin
      widths = random_widths ? ($urandom & 32'h0707_0707) : 0;
      write(instance_address(k, GLITCH_WIDTH + 4 * w), widths);
    end
  endtask

  // The specification leaves the cycle that ENABLE reaches open, so every channel gets one
  // transition soon after the write's response and the idle counts no longer depend on it.
  task automatic start_capture(bit active[INSTANCES], int interval[INSTANCES], int timeout[INSTANCES], bit random_widths,
                               logic [7:0] fixed_width = 0, bit write_widths = 1);
    logic [31:0] widths[INSTANCES][16];
    for (int k = 0; k < INSTANCES; k++) begin
      if (!active[k]) continue;
      write(instance_address(k, IDLE_INTERVAL), interval[k]);
      write(instance_address(k, IDLE_TIMEOUT), timeout[k]);
      for (int w = 0; w < 16; w++) begin
        widths[k][w] = random_widths ? ($urandom & 32'h0707_0707) : {4{fixed_width}};
        if (write_widths) write(instance_address(k, GLITCH_WIDTH + 4 * w), widths[k][w]);
      end
      for (int offset = DROP_COUNT; offset <= LINE_DROP_COUNT; offset += 4) write(instance_address(k, 16'(offset)), 0);
    end
    open_request = 1;
    cycles(2);
    sync_request = 1;
    cycles(4);
    for (int k = 0; k < INSTANCES; k++) begin
      if (!active[k]) continue;
      epoch[k].idle_interval = interval[k];
      epoch[k].idle_timeout = timeout[k];
      for (int c = 0; c < CHANNELS; c++) epoch[k].glitch_width[c] = widths[k][c / 4][8 * (c % 4) +: 8];
      epoch[k].enable_lo = cycle - 4;
      write(instance_address(k, CTRL), 1);
      prime_at[k] = cycle + 3;
      epoch[k].enable_at = prime_at[k] - 1;
    end
    cycles(20);
  endtask

  task automatic stop_capture(bit active[INSTANCES]);
    for (int k = 0; k < INSTANCES; k++) mode[k] = QUIET;
    cycles(12);
    for (int k = 0; k < INSTANCES; k++) begin
      int id;
      longint started;
      if (!active[k]) continue;
      started = cycle;
      id = write_start(instance_address(k, CTRL), 0);
      wait_done(id);
      epoch[k].stop_lo = started - 12;
      epoch[k].stop_hi = answered_at[id];
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < limit) begin
      @(tick);
      waited++;
      if (trace_valid === 1'b1) quiet = 0;
      else quiet++;
    end
    if (waited >= limit) error("the trace stream did not drain");
  endtask

  // compare every active instance with the model, and its counters where the model knows them
  task automatic check_capture(string label, bit active[INSTANCES], bit counters = 1);
    logic [31:0] value;
    group_begin();
    for (int k = 0; k < INSTANCES; k++) begin
      trc_epoch e;
      if (!active[k]) continue;
      e = epoch[k];
      if (!e.truncated) begin
        read(instance_address(k, LINE_DROP_COUNT), value);
        e.line_drops_read = value;
      end
      e.check();
      note_drops(k, e);
      if (e.errors > 0) error($sformatf("%s instance %0d: %s", label, k, e.first_error));
      $display("  instance %0d: %0d lines, %0d records, model %0d records, %0d merge drops, %0d packer drops, %0d marks, worst mark wait %0d, %0d banks, %0d records lost with lines, T offset %0d",
               k, e.seen_last.size(), e.records_seen, e.rec_word.size(), e.merge_drops, e.packer_drops, e.marks,
               e.worst_mark_wait, e.banks, e.loose ? e.skipped : 0, e.time_offset);
      if (!counters || e.truncated) continue;
      read(instance_address(k, MARK_COUNT), value);
      if (e.marks_least == e.marks && value !== 32'(e.marks)) error($sformatf("%s instance %0d: MARK_COUNT %0d, model %0d", label, k, value, e.marks));
      if (e.marks_least != e.marks && (value < e.marks_least || value > e.marks)) begin
        error($sformatf("%s instance %0d: MARK_COUNT %0d outside %0d to %0d", label, k, value, e.marks_least, e.marks));
      end
      read(instance_address(k, DROP_COUNT), value);
      if (!e.loose && e.drops_least == e.merge_drops && value !== 32'(e.merge_drops + e.packer_drops)) begin
        error($sformatf("%s instance %0d: DROP_COUNT %0d, model %0d", label, k, value, e.merge_drops + e.packer_drops));
      end
      if (!e.loose && e.drops_least != e.merge_drops && (value < e.drops_least || value > e.merge_drops + e.packer_drops)) begin
        error($sformatf("%s instance %0d: DROP_COUNT %0d outside %0d to %0d", label, k, value, e.drops_least, e.merge_drops + e.packer_drops));
      end
      if (e.loose && (value < e.drops_least || value > e.merge_drops + e.skipped)) begin
        error($sformatf("%s instance %0d: DROP_COUNT %0d outside %0d to %0d", label, k, value, e.drops_least, e.merge_drops + e.skipped));
      end
      read(instance_address(k, BANK_COUNT), value);
      if (value !== 32'(count_last(e))) error($sformatf("%s instance %0d: BANK_COUNT %0d, %0d banks seen", label, k, value, count_last(e)));
      if (!e.loose && value !== 32'(e.banks)) error($sformatf("%s instance %0d: BANK_COUNT %0d, model %0d", label, k, value, e.banks));
      read(instance_address(k, LINE_DROP_COUNT), value);
      if (e.has_dropped_flag() && value == 0) error($sformatf("%s instance %0d: dropped-line flag seen but LINE_DROP_COUNT is 0", label, k));
      if (value > 0) $display("  instance %0d: LINE_DROP_COUNT %0d, dropped-line flag %0s in the stream", k, value, e.has_dropped_flag() ? "seen" : "not seen");
      read(instance_address(k, INST_STATUS), value);
      if (value[4:0] !== 5'b0) error($sformatf("%s instance %0d: STATUS %h after stop and drain, expected 0", label, k, value));
      read(TOP_DRAIN_LINES + 4 * k, value);
      if (value !== 32'(lines_since_reset[k])) error($sformatf("%s: DRAIN_LINES[%0d] %0d, %0d lines seen", label, k, value, lines_since_reset[k]));
      read(TOP_DRAIN_WAIT + 4 * k, value);
      if (value[9:0] !== 0) error($sformatf("%s: DRAIN_WAIT[%0d] %0d after drain", label, k, value[9:0]));

      // Nothing increments once capture has stopped, so a write of any value leaves 0.
      for (int offset = DROP_COUNT; offset <= LINE_DROP_COUNT; offset += 4) begin
        write(instance_address(k, 16'(offset)), $urandom | 32'h1);
        read(instance_address(k, 16'(offset)), value);
        if (value !== 0) error($sformatf("%s instance %0d: counter at %h reads %0d after a write", label, k, offset, value));
      end
    end
    group_end(label);
  endtask

  // A dropped-line flag in the stream proves a drop during the epoch, and a stream without loss
  // rules one out. A loss shown only by LINE_DROP_COUNT leaves LINE_LOST to the counter.
  function automatic void note_drops(int k, trc_epoch e);
    longint latest;
    if (e.truncated) return;
    latest = (e.stop_hi >= 0 ? e.stop_hi : cycle) + DROP_LAG_MOST;
    if (e.has_dropped_flag()) line_lost[k].set_within(e.first, latest);
    else if (e.loose) line_lost[k].set_within(e.first, latest, 0);
  endfunction

  function automatic int count_last(trc_epoch e);
    int count;
    count = 0;
    foreach (e.seen_last[i]) count += e.seen_last[i];
    return count;
  endfunction

  function automatic void all(output bit active[INSTANCES]);
    foreach (active[k]) active[k] = 1;
  endfunction

  function automatic void only(int k, output bit active[INSTANCES]);
    foreach (active[j]) active[j] = (j == k);
  endfunction

  function automatic void same(int value, output int values[INSTANCES]);
    foreach (values[k]) values[k] = value;
  endfunction

  // start of every run: lock, AXI reset and core reset from time 0
  // A core-side reset clears LINE_LOST, and STREAM_STALL too when rst_n caused it. The clear holds
  // from the reset's start to the cycle after its end, which sets cannot reach.
  function automatic void reset_clears(longint from, bit by_rst_n);
    longint start;
    start = from + (by_rst_n ? RESET_LAG : LOCK_LAG);
    if (start > cycle + 1) start = cycle + 1;
    foreach (line_lost[k]) line_lost[k].clear_span(start, cycle + 1);
    if (by_rst_n) stream_stall.clear_span(start, cycle + 1);
    stall_run = 0;
    stream_lines = -1;
  endfunction

  task automatic power_up(bit parity = 0);
    longint from;
    from = cycle;
    trc_sampler_feed::lock = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    drain_mask = DRAIN_MASK_RESET;
    for (int k = 0; k < INSTANCES; k++) mode[k] = QUIET;
    cycles(8);
    trc_sampler_feed::lock = 1'b1;
    if (parity) cycles(1);
    cycles(40);
    running = 1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    reset_clears(from, 1);
    cycles(RESET_CYCLES + 8);
    trace_checks = 1;
    axi_checks = 1;
  endtask

  // run: ordinary traffic, glitches across cycle boundaries, flushes, both banks, sync alignment
  task automatic test_traffic();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    all(active);
    same('h1000, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 1);
    rate = '{1200, 600, 300, 100};
    most_transitions = '{8, 3, 8, 2};
    align_at = cycle + 600;
    foreach (mode[k]) mode[k] = RANDOM;
    cycles(1200);
    foreach (mode[k]) mode[k] = QUIET;
    cycles(400);
    foreach (mode[k]) mode[k] = RANDOM;
    cycles(300);
    stop_capture(active);
    wait_drained();
    check_capture("traffic: records, glitches, flushes and banks on all 256 channels", active);
    check_alignment(active);

    same(0, interval);
    start_capture(active, interval, timeout, 0, 9);
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < INSTANCES; k++) run_script(k, SWEEP, part, (part == 0 ? 13 : 8) * SWEEP_STEPS + 4);
    end
    stop_capture(active);
    wait_drained();
    check_capture("glitch widths 8 and 9 across a cycle from every phase on every channel", active);
  endtask

  task automatic check_alignment(bit active[INSTANCES]);
    logic [31:0] want;
    group_begin();
    want = transition_word(63, align_at - sync_sample[sync_sample.size() - 1], 4, 1, 0);
    for (int k = 0; k < INSTANCES; k++) begin
      bit found;
      found = 0;
      foreach (epoch[k].seen_word[i]) begin
        logic [31:0] w;
        w = epoch[k].seen_word[i];
        if (!w[31] && w[30:25] == 63 && w[4:2] == 4 && w[24:5] == want[24:5]) found = 1;
      end
      if (!found) error($sformatf("instance %0d: the common edge on channel 63 is not at cycle %0d", k, want[24:5]));
    end
    group_end("sync alignment: the same sample has the same cycle in all four instances");
  endtask

  // run: merge overflow and drop counting, one heavy instance at a time so the drain keeps up
  task automatic test_merge();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    all(active);
    same(0, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);
    rate = '{3000, 0, 6000, 200};
    most_transitions = '{8, 1, 8, 8};
    full_channels = '{0, MERGE_WIDTH + 1, 0, 0};
    mode[3] = RANDOM;
    mode[0] = RANDOM;
    cycles(200);
    mode[0] = QUIET;
    mode[1] = FULL;
    cycles(200);
    mode[1] = QUIET;
    mode[2] = RANDOM;
    cycles(100);
    stop_capture(active);
    wait_drained();
    check_capture("merge: MERGE_WIDTH limit, order and DROP_COUNT", active);

    // one instance at a time, so the drain keeps up with five records a cycle
    start_capture(active, interval, timeout, 0);
    for (int part = 0; part < 3; part++) begin
      for (int k = 0; k < INSTANCES; k++) run_script(k, DENSE, part, DENSE_LENGTH[part] + 8);
    end
    stop_capture(active);
    wait_drained();
    check_capture("dense phases: every channel at every rank of every phase, every slot offset", active);
  endtask

  // run: idle marks, small interval with MERGE_WIDTH channels busy every cycle
  task automatic test_marks();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    active = '{0, 1, 0, 1};
    same(64, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);

    // Instance 1 has no free slot, so every mark is forced, until one cycle in nine goes quiet and a
    // waited request must take the free slot ahead of lower channels. Instance 3 never waits 64
    // cycles, so the lowest request wins there. Its channel 0 pulses every 65 cycles, exactly when
    // its count reaches 64, so it takes a mark beside its own transition.
    full_channels = '{0, MERGE_WIDTH, 0, 0};
    pulse_period[3] = 65;
    mode = '{QUIET, FULL, QUIET, PULSE};
    cycles(600);
    full_gap[1] = 9;
    cycles(400);
    stop_capture(active);
    wait_drained();
    check_capture("idle marks: interval, forced marks and MARK_COUNT", active);
    check_mark_gaps(active, 64);
    check_mark_beside_transition(3, 0);

    // Every channel requests again one or two cycles after each record, so the free slot goes to
    // the lowest requester until the waited ones queue up and rotate. Each instance in turn then
    // fills its group from the lowest and then the highest channels, so every waited request,
    // channel 0's included, is forced in exactly when its wait ends.
    all(active);
    interval = '{1, 2, 1, 2};
    start_capture(active, interval, timeout, 0);
    mode = '{QUIET, QUIET, QUIET, QUIET};
    cycles(300);
    for (int k = 0; k < INSTANCES; k++) begin
      full_gap[k] = 0;
      full_channels[k] = MERGE_WIDTH;
      mode[k] = FULL;
      cycles(140);
      full_first[k] = CHANNELS - MERGE_WIDTH;
      cycles(140);
      full_first[k] = 0;
      mode[k] = QUIET;
      cycles(20);
    end
    stop_capture(active);
    wait_drained();
    check_capture("idle marks at IDLE_INTERVAL 1 and 2: waits on every channel, free and forced", active);
    check_mark_gaps(active, 2);
  endtask

  task automatic check_mark_beside_transition(int k, int channel);
    longint transition_at;
    int found;
    group_begin();
    transition_at = -1;
    found = 0;
    foreach (epoch[k].seen_word[i]) begin
      logic [31:0] w;
      w = epoch[k].seen_word[i];
      if (!is_record(w) || w == EMPTY_SLOT || w[30:25] != channel) continue;
      if (!w[31]) transition_at = w[24:5];
      else if (transition_at == w[24:5]) found++;
    end
    if (found == 0) error($sformatf("instance %0d: channel %0d never took a mark in a cycle of its own transition", k, channel));
    $display("  instance %0d: channel %0d took %0d marks beside its own transition", k, channel, found);
    group_end("idle marks: a request taken in the cycle of the channel's own transition");
  endtask

  task automatic check_mark_gaps(bit active[INSTANCES], int interval);
    group_begin();
    for (int k = 0; k < INSTANCES; k++) begin
      longint last[CHANNELS];
      longint worst;
      int spans;
      int gaps;
      trc_epoch e;
      e = epoch[k];
      if (!active[k]) continue;
      worst = 0;
      spans = 0;
      gaps = 0;
      foreach (last[c]) last[c] = -1;
      foreach (e.seen_word[i]) begin
        logic [31:0] w;
        longint at;
        w = e.seen_word[i];

        // A gap across dropped lines cannot be measured, so every channel starts again after one.
        if (is_time(w) && w[0]) begin
          foreach (last[c]) last[c] = -1;
          spans++;
          continue;
        end
        if (!is_record(w) || w == EMPTY_SLOT) continue;
        at = longint'(w[24:5]);
        if (last[w[30:25]] >= 0) gaps++;
        if (last[w[30:25]] >= 0 && at - last[w[30:25]] > worst) worst = at - last[w[30:25]];
        last[w[30:25]] = at;
      end
      if (gaps == 0) error($sformatf("instance %0d: no channel has two records, so no gap was measured", k));
      if (worst > interval + MARK_WAIT + 63) error($sformatf("instance %0d: a channel went %0d cycles between records", k, worst));
      $display("  instance %0d: longest gap between a channel's records %0d cycles (bound %0d), %0d restarts at dropped lines", k, worst, interval + MARK_WAIT + 63, spans);
    end
    group_end("idle marks: every quiet channel within interval + 64 + 63");
  endtask

  // run: one instance at MERGE_WIDTH a cycle for 4,096 cycles, past the packer's carry limit
  task automatic test_burst();
    bit active[INSTANCES];
    longint burst_from;
    longint burst_cycles;
    longint burst_words;
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();

    // The bank-start time record, the 64 priming transitions and 7 more edges fill exactly nine
    // lines, so the open line is empty when the bank is closed. Half the instances close on the
    // stop and half on the idle timeout, then the other way round.
    // The timeout outlasts the ENABLE writes of the other instances, so no flush comes between
    // the priming and the edges.
    all(active);
    same(0, interval);
    for (int round = 0; round < 2; round++) begin
      foreach (timeout[k]) timeout[k] = (k % 2 == round) ? 0 : 'hC0;
      start_capture(active, interval, timeout, 0);
      foreach (mode[k]) begin
        script_part[k] = 7;
        script_from[k] = cycle + 2;
        mode[k] = EDGES;
      end
      cycles(12);
      foreach (mode[k]) mode[k] = QUIET;
      cycles('hC0 + 40);
      stop_capture(active);
      wait_drained();
      check_capture($sformatf("bank closed with an empty open line, %0s", round == 0 ? "odd instances on the idle timeout" : "even instances on the idle timeout"), active);
    end

    only(2, active);
    same(0, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);
    full_channels[2] = MERGE_WIDTH;
    mode[2] = FULL;
    burst_from = cycle;
    cycles(4096);
    stop_capture(active);
    burst_cycles = cycle - burst_from;
    wait_drained();
    check_capture("full-rate burst: carry-rule drops and DROP_COUNT", active);
    no_line_drops("full-rate burst", active);

    // burst rate into the banks
    // Every word that reached a bank counts, the time records included, over the cycles from
    // the first full-rate cycle to the stop.
    group_begin();
    burst_words = 0;
    foreach (epoch[2].seen_word[i]) begin
      if (epoch[2].seen_word[i] != EMPTY_SLOT) burst_words++;
    end
    if (burst_cycles <= 0 || burst_words == 0) begin
      error("no word of the burst reached the banks, so the burst rate is unmeasured");
    end
    else begin
      $display("FIGURE burst_records_per_cycle %0.3f", real'(burst_words) / real'(burst_cycles));
      $display("  instance 2: %0d words in %0d cycles at MERGE_WIDTH %0d", burst_words, burst_cycles, MERGE_WIDTH);
      if (burst_words < longint'(MERGE_WIDTH) * 4096) error($sformatf("%0d words reached the banks, fewer than %0d records offered", burst_words, MERGE_WIDTH * 4096));
    end
    group_end("burst: every full-rate record reached the banks");
  endtask

  task automatic no_line_drops(string label, bit active[INSTANCES]);
    group_begin();
    for (int k = 0; k < INSTANCES; k++) begin
      if (active[k] && epoch[k].loose) error($sformatf("%s: instance %0d dropped lines with trace_ready high", label, k));
    end
    group_end($sformatf("%s: no line dropped", label));
  endtask

  // run: four instances at 2 records a cycle for 16,000 cycles
  task automatic test_share();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    all(active);
    same('h1000, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);

    // Two records a cycle on all four is 1.006 lines a cycle once marks and time records are
    // counted, above the drain's one line, so the specification itself drops lines there. One
    // quiet cycle in 32 brings the load to 0.975, and a bank then takes about 1,050 cycles to
    // fill while the drain empties the other three instances' banks and its own in 1,024.
    full_channels = '{2, 2, 2, 2};
    full_gap = '{32, 32, 32, 32};
    mode = '{FULL, FULL, FULL, FULL};
    cycles(16000);
    stop_capture(active);
    wait_drained();
    check_capture("four instances at 2 a cycle: records in equal records out", active);
    no_line_drops("four instances at 2 a cycle", active);
  endtask

  // run: three instances in continuous burst and one pulsing every 300 cycles
  task automatic test_pulse();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    bit quiet_one[INSTANCES];
    power_up();
    all(active);
    same('h1000, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, 0};
    pulse_period[3] = 300;
    mode = '{FULL, FULL, FULL, PULSE};
    cycles(3000);
    stop_capture(active);
    wait_drained();
    check_capture("three in burst, one pulsing", active);
    only(3, quiet_one);
    no_line_drops("pulsing instance", quiet_one);
  endtask

  // run: trace_ready stalls, a sync in mid-capture and a stall long enough to drop lines
  task automatic test_stall();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    all(active);
    same('h1000, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 0);
    rate = '{900, 500, 300, 150};
    most_transitions = '{3, 3, 3, 3};
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    ready_percent = 50;
    cycles(800);
    sync_request = 1;
    cycles(400);
    ready_hold_low = 1;
    cycles(1600);
    ready_hold_low = 0;
    ready_percent = 100;
    rate = '{300, 150, 100, 50};
    cycles(2000);
    stop_capture(active);
    wait_drained();
    check_capture("stalls: sync and dropped-line time records", active);
    group_begin();
    if (!epoch[0].loose) error("the long stall dropped no line of instance 0");
    for (int k = 0; k < INSTANCES; k++) begin
      if (epoch[k].sync_misses > 0) error($sformatf("instance %0d: first record after a sync without a sync-flagged time record", k));
    end
    group_end("stalls: a long stall drops lines and the next line says so");
  endtask

  // run: register map, both divider parities, write and read in one cycle, DECERR, byte strobes, time base
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] other;
    int write_id;
    int read_id;
    for (int parity = 0; parity < 2; parity++) begin
      group_begin();
      if (parity == 1) begin
        running = 0;
        trace_checks = 0;
        axi_checks = 0;
      end
      power_up(parity);
      write(instance_address(2, IDLE_TIMEOUT), 32'h0000_0321);
      read_expect(instance_address(2, IDLE_TIMEOUT), 32'h0000_0321);
      read_expect(TOP_ID, ID_VALUE);
      group_end($sformatf("divider on parity %0d: write and readback before any sync", parity));
    end

    group_begin();
    read_expect(TOP_STATUS, 32'h1);
    read_expect(TOP_TS_HI, 0);
    read_expect(TOP_DRAIN_MASK, drain_mask_word(DRAIN_MASK_RESET));
    for (int k = 0; k < INSTANCES; k++) begin
      read_expect(TOP_DRAIN_LINES + 4 * k, 0);
      read_expect(TOP_DRAIN_WAIT + 4 * k, 0);
      read_expect(instance_address(k, CTRL), 0);
      read_expect(instance_address(k, IDLE_INTERVAL), 'h1000);
      read_expect(instance_address(k, INST_STATUS), 0);
      for (int offset = DROP_COUNT; offset <= LINE_DROP_COUNT; offset += 4) read_expect(instance_address(k, 16'(offset)), 0);
      read_expect(instance_address(k, GLITCH_WIDTH + 16'h3C), 0);
      if (k != 2) read_expect(instance_address(k, IDLE_TIMEOUT), 'h100);
    end
    group_end("reset values of the top and every instance");

    group_begin();
    for (int k = 0; k < INSTANCES; k++) write(instance_address(k, IDLE_TIMEOUT), 32'h0000_0100 + 16'h11 * k);
    for (int k = 0; k < INSTANCES; k++) read_expect(instance_address(k, IDLE_TIMEOUT), 32'h0000_0100 + 16'h11 * k);
    write(instance_address(1, IDLE_INTERVAL), 32'hFFFF_1234);
    read_expect(instance_address(1, IDLE_INTERVAL), 32'h0000_1234);
    read_expect(instance_address(1, IDLE_TIMEOUT) | 16'h3, 32'h0000_0111);
    write(TOP_ID, 32'h0);
    read_expect(TOP_ID, ID_VALUE);
    write(instance_address(0, INST_STATUS), 32'h1F);
    read_expect(instance_address(0, INST_STATUS), 0);
    write(16'h0FFC, 32'hFFFF_FFFF);
    read_expect(16'h0FFC, 0);
    write(instance_address(3, 16'h0FFC), 32'hFFFF_FFFF);
    read_expect(instance_address(3, 16'h0FFC), 0);
    read_expect(instance_address(3, 16'h0020), 0);
    group_end("read and write of the top and every instance window");

    group_begin();
    write(instance_address(3, GLITCH_WIDTH + 16'h14), 32'h4433_2211);
    write(instance_address(3, GLITCH_WIDTH + 16'h14), 32'hAABB_CCDD, 4'b0101);
    read_expect(instance_address(3, GLITCH_WIDTH + 16'h14), 32'h44BB_22DD);
    write(instance_address(3, GLITCH_WIDTH + 16'h14), 32'h0000_7700, 4'b0010);
    read_expect(instance_address(3, GLITCH_WIDTH + 16'h14), 32'h44BB_77DD);
    read_expect(instance_address(3, GLITCH_WIDTH + 16'h10), 0);
    group_end("GLITCH_WIDTH byte strobes");

    group_begin();
    for (int k = 0; k < INSTANCES; k++) begin
      foreach (IDLE_REGISTERS[r]) begin
        logic [15:0] address;
        address = instance_address(k, IDLE_REGISTERS[r]);
        write(address, 32'h0000_1234);
        write(address, 32'hFFFF_AB77, 4'b0010);
        read_expect(address, 32'h0000_AB34);
        write(address, 32'hFFFF_CDEF, 4'b0001);
        read_expect(address, 32'h0000_ABEF);
        write(address, 32'hFFFF_FFFF, 4'b1100);
        read_expect(address, 32'h0000_ABEF);
        write(address, 32'h0000_0000, 4'b0000);
        read_expect(address, 32'h0000_ABEF);
      end
      write(instance_address(k, CTRL), 32'hFFFF_FFFF, 4'b1110);
      read_expect(instance_address(k, CTRL), 0);
      read_expect(instance_address(k, INST_STATUS), 0);
      write(instance_address(k, CTRL), 32'h0);
      write(instance_address(k, IDLE_INTERVAL), 'h1000);
      write(instance_address(k, IDLE_TIMEOUT), 'h100 + 16'h11 * k);
    end
    group_end("byte strobes of CTRL, IDLE_INTERVAL and IDLE_TIMEOUT");

    group_begin();
    read(16'h5000, value, DECERR);
    if (value !== 0) $display("  DECERR read data %h", value);
    read(16'hFFFC, value, DECERR);
    write(16'h5000, 32'h1, 4'hF, DECERR);
    write(16'h7008, 32'h1, 4'hF, DECERR);
    read_expect(instance_address(0, CTRL), 0);
    read_expect(instance_address(0, IDLE_TIMEOUT), 'h100);
    group_end("DECERR from 0x5000 up, with no effect");

    group_begin();
    write_id = write_start(instance_address(2, IDLE_INTERVAL), 32'h0000_0ABC);
    read_id = read_start(instance_address(2, IDLE_INTERVAL));
    wait_done(write_id);
    wait_done(read_id);
    if (result_resp[write_id] !== OKAY || result_resp[read_id] !== OKAY) error("write and read in one cycle: response not OKAY");
    if (result_data[read_id] !== 32'h0000_0ABC) error($sformatf("write and read in one cycle: read %h, expected the written 00000abc", result_data[read_id]));
    if (answered_at[read_id] < answered_at[write_id]) error("write and read in one cycle: the read was answered before the write");
    write_id = write_start(TOP_STATUS, 32'h2);
    read_id = read_start(instance_address(1, IDLE_TIMEOUT));
    wait_done(write_id);
    wait_done(read_id);
    if (result_data[read_id] !== 32'h0000_0111) error($sformatf("top write with instance read: read %h", result_data[read_id]));
    axi_quiet();
    group_end("a write and a read offered in the same cycle");

    group_begin();
    sync_request = 1;
    cycles(4);
    begin
      longint synced;
      longint asked;
      synced = sync_sample[sync_sample.size() - 1];
      for (int i = 0; i < 3; i++) begin
        int id;
        cycles(37 * i);
        asked = cycle;
        id = read_start(TOP_TS_LO);
        wait_done(id);
        value = result_data[id];
        if (longint'(value) < asked - synced - 8 || longint'(value) > answered_at[id] - synced) begin
          error($sformatf("TS_LO %0d outside %0d to %0d cycles after the sync", value, asked - synced - 8, answered_at[id] - synced));
        end
        read_expect(TOP_TS_HI, 0);
      end
    end
    group_end("TS_LO and TS_HI against the cycles since the sync");
  endtask

  // run: every reset alone in mid-traffic and at each cycle offset of a transfer
  task automatic test_resets();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    logic [31:0] value;
    int id;
    power_up();
    all(active);
    same('h1000, interval);
    same('h100, timeout);

    // AXI reset in mid-traffic leaves capture alone
    start_capture(active, interval, timeout, 0);
    rate = '{400, 400, 400, 400};
    most_transitions = '{4, 4, 4, 4};
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    for (int k = 0; k < INSTANCES; k++) write(instance_address(k, IDLE_TIMEOUT), 'h100 + k);
    for (int k = 0; k < INSTANCES; k++) epoch[k].idle_timeout = 'h100 + k;
    cycles(200);
    group_begin();
    for (int offset = 0; offset < 16; offset++) begin
      id = read_start(instance_address(offset % 4, IDLE_TIMEOUT));
      cycles(offset);
      axi_reset();
      id = read_start(instance_address((offset + 1) % 4, IDLE_TIMEOUT));
      wait_done(id);
      if (result_resp[id] !== OKAY || result_data[id] !== 'h100 + (offset + 1) % 4) begin
        error($sformatf("AXI reset %0d cycles into a read: next read answered %b %h, expected %h", offset, result_resp[id], result_data[id], 'h100 + (offset + 1) % 4));
      end
      axi_quiet();
    end
    group_end("axi_aresetn at minimum length in each cycle of a read, then a read of another instance");
    stop_capture(active);
    wait_drained();
    check_capture("axi_aresetn in mid-traffic keeps capture", active);

    // core reset in mid-traffic, then an access in its first cycle
    start_capture(active, interval, timeout, 0);
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    cycles(300);
    group_begin();
    core_reset();
    id = read_start(instance_address(0, IDLE_TIMEOUT));
    wait_done(id);
    if (result_resp[id] !== OKAY || result_data[id] !== 'h100) error($sformatf("read in the first cycle after rst_n: %b %h", result_resp[id], result_data[id]));
    settle_after_reset();
    read_expect(instance_address(1, CTRL), 0);
    read_expect(instance_address(2, DROP_COUNT), 0);
    read_expect(TOP_DRAIN_LINES, 0);
    group_end("rst_n in mid-traffic: trace_valid low, registers at reset, access in the first cycle");
    check_capture("stream before rst_n is a prefix of the model", active, 0);

    // rst_n at minimum length in each cycle of an instance read, an instance write and a top read
    group_begin();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        write(instance_address(1, IDLE_INTERVAL), 'h2222);
        case (kind)
          0: id = read_start(instance_address(1, IDLE_INTERVAL));
          1: id = write_start(instance_address(1, IDLE_INTERVAL), 'h3333);
          default: id = read_start(TOP_ID);
        endcase
        cycles(offset);
        core_reset();
        wait_done(id, 200);
        check_reset_answer(kind, offset, id);
        axi_quiet();
        settle_after_reset();
        if (kind == 1 && result_resp[id] === OKAY && accepted_at[id] > core_reset_until - RESET_CYCLES) read_expect(instance_address(1, IDLE_INTERVAL), 'h3333);
        else read_expect(instance_address(1, IDLE_INTERVAL), 'h1000);
      end
    end
    group_end("rst_n at minimum length in each cycle of an instance read, write and top read: one response each");

    // pll_lock loss in mid-traffic
    start_capture(active, interval, timeout, 0);
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    cycles(300);
    group_begin();
    lose_lock(4);
    id = read_start(TOP_STATUS);
    wait_done(id, 600);
    settle_after_reset();
    read_expect(TOP_STATUS, 32'h3);
    read_expect(instance_address(3, IDLE_INTERVAL), 'h1000);
    write(TOP_STATUS, 32'h2);
    read_expect(TOP_STATUS, 32'h1);
    group_end("pll_lock loss in mid-traffic: core reset, LOCK_LOST set");
    check_capture("stream before lock loss is a prefix of the model", active, 0);

    // both resets together at minimum length from a busy state
    start_capture(active, interval, timeout, 1);
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    cycles(150);
    group_begin();
    id = read_start(instance_address(2, GLITCH_WIDTH));
    fork
      core_reset();
      axi_reset();
    join
    id = read_start(instance_address(2, IDLE_INTERVAL));
    wait_done(id, 200);
    if (result_resp[id] !== OKAY || result_data[id] !== 'h1000) error($sformatf("read in the first cycle after both resets: %b %h", result_resp[id], result_data[id]));
    settle_after_reset();
    for (int k = 0; k < INSTANCES; k++) begin
      read_expect(instance_address(k, CTRL), 0);
      read_expect(instance_address(k, GLITCH_WIDTH), 0);
      read_expect(instance_address(k, DROP_COUNT), 0);
      read_expect(instance_address(k, INST_STATUS), 0);
    end
    axi_quiet();
    group_end("rst_n and axi_aresetn together at minimum length: reset values, first access answered");
  endtask

  function automatic void check_reset_answer(int kind, int offset, int id);
    logic [31:0] expected;
    if (result_resp[id] === 2'bxx) return;
    if (result_resp[id] === SLVERR) begin
      if (kind != 1 && result_data[id] !== 0) error($sformatf("SLVERR read %0d cycles before reset returned data %h", offset, result_data[id]));
      return;
    end
    if (result_resp[id] !== OKAY) begin
      error($sformatf("transfer kind %0d, reset %0d cycles in: response %b", kind, offset, result_resp[id]));
      return;
    end
    if (kind == 0 && result_data[id] !== 'h2222 && result_data[id] !== 'h1000) error($sformatf("read %0d cycles before reset: %h", offset, result_data[id]));
    if (kind == 2 && result_data[id] !== ID_VALUE) error($sformatf("top read %0d cycles before reset: %h", offset, result_data[id]));
  endfunction

  task automatic lose_lock(int low_cycles, bit outputs_low = 0);
    trc_sampler_feed::lock = 1'b0;
    drain_mask = DRAIN_MASK_RESET;
    div_hold = 1;
    core_reset_from = cycle;
    core_reset_until = -1;
    for (int k = 0; k < INSTANCES; k++) begin
      mode[k] = ZERO;
      prime_at[k] = -1;
      if (epoch[k] != null) epoch[k].truncated = 1;
    end
    cycles(low_cycles);
    if (outputs_low && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0) begin
      error($sformatf("AXI READY or VALID output not 0 after %0d cycles without lock: AWREADY %b WREADY %b BVALID %b ARREADY %b RVALID %b",
                      low_cycles, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    end
    trc_sampler_feed::lock = 1'b1;
    cycles(3);
    div_hold = 0;
    hold_end = cycle;
    core_reset_until = cycle + RESET_CYCLES;
    reset_clears(core_reset_from, 0);
    for (int k = 0; k < INSTANCES; k++) begin
      lines_since_reset[k] = 0;
      bank_lines_seen[k] = 0;
    end
  endtask

  // run: lock lost in each cycle of a write and of a read, with div_phase held high while unlocked
  task automatic test_lock();
    int id;
    power_up();
    for (int kind = 0; kind < 2; kind++) begin
      group_begin();
      for (int offset = 0; offset < 14; offset++) begin
        write(instance_address(3, IDLE_INTERVAL), 'h4444);
        if (kind == 0) id = write_start(instance_address(3, IDLE_INTERVAL), 'h5555);
        else id = read_start(instance_address(3, IDLE_INTERVAL));
        cycles(offset);
        lose_lock(4 + offset % 3);
        wait_done(id, 600);
        if (result_resp[id] !== OKAY && result_resp[id] !== SLVERR) error($sformatf("lock lost %0d cycles in: response %b", offset, result_resp[id]));
        if (kind == 1 && result_resp[id] === SLVERR && result_data[id] !== 0) error($sformatf("SLVERR read data %h", result_data[id]));
        if (kind == 1 && result_resp[id] === OKAY && result_data[id] !== 'h4444 && result_data[id] !== 'h1000) error($sformatf("read data %h", result_data[id]));
        axi_quiet();
        settle_after_reset();
        read_expect(TOP_STATUS, 32'h3);
        cycles(50);
        read_expect(TOP_STATUS, 32'h3);
        write(TOP_STATUS, 32'h2);
        read_expect(TOP_STATUS, 32'h1);
      end
      group_end($sformatf("pll_lock lost in each cycle of a %s: one response, LOCK_LOST sticky until written 1", kind == 0 ? "write" : "read"));
    end

    // lock lost while a response waits for READY
    for (int kind = 0; kind < 2; kind++) begin
      group_begin();
      for (int offset = 0; offset < 4; offset++) begin
        int waited;
        write(instance_address(3, IDLE_INTERVAL), 'h4444);
        hold_bready = kind == 0;
        hold_rready = kind == 1;
        if (kind == 0) id = write_start(instance_address(3, IDLE_INTERVAL), 'h5555);
        else id = read_start(instance_address(3, IDLE_INTERVAL));

        // The previous write's BVALID may still be high, so the wait starts once this one is accepted.
        waited = 0;
        while (!(accepted_at.exists(id) && (kind == 0 ? axi_bvalid : axi_rvalid) === 1'b1) && waited < 200) begin
          @(tick);
          waited++;
        end
        if (waited >= 200) error($sformatf("no %s response offered in 200 cycles", kind == 0 ? "write" : "read"));
        cycles(offset);
        lose_lock(8 + offset % 3, 1);

        // The response stays held past the core reset, so it is offered again before READY rises.
        cycles(RESET_CYCLES + 16);
        if (kind == 0 && axi_bvalid === 1'b1 && axi_bresp !== SLVERR) error($sformatf("BRESP %b offered after lock returned, expected SLVERR", axi_bresp));
        if (kind == 1 && axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} !== {SLVERR, 32'h0}) begin
          error($sformatf("RRESP %b RDATA %h offered after lock returned, expected SLVERR with data 0", axi_rresp, axi_rdata));
        end
        hold_bready = 0;
        hold_rready = 0;
        wait_done(id, 600);
        if (result_resp[id] !== SLVERR) error($sformatf("lock lost %0d cycles after the response was offered: response %b, expected SLVERR", offset, result_resp[id]));
        if (kind == 1 && result_data[id] !== 0) error($sformatf("lock lost %0d cycles after the response was offered: read data %h, expected 0", offset, result_data[id]));

        // a second response would find nothing owed
        cycles(40);
        axi_quiet();
        settle_after_reset();
        read_expect(TOP_STATUS, 32'h3);
        write(TOP_STATUS, 32'h2);
        read_expect(TOP_STATUS, 32'h1);
      end
      group_end($sformatf("pll_lock lost while a %s response waits for %s: SLVERR once lock returns, exactly once",
                          kind == 0 ? "write" : "read", kind == 0 ? "BREADY" : "RREADY"));
    end

    group_begin();
    lose_lock(5);
    settle_after_reset();
    core_reset();
    settle_after_reset();
    read_expect(TOP_STATUS, 32'h1);
    group_end("rst_n clears LOCK_LOST");
  endtask

  // run: sustained workload for power and drain throughput
  task automatic test_workload();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    power_up();
    all(active);
    same('h400, interval);
    same('h100, timeout);
    start_capture(active, interval, timeout, 1);
    rate = '{800, 700, 600, 500};
    most_transitions = '{3, 3, 3, 3};
    mode = '{RANDOM, RANDOM, RANDOM, RANDOM};
    cycles(4000);
    stop_capture(active);
    wait_drained();
    check_capture("workload: four instances capturing", active);
    group_begin();
    if (busy_cycles == 0) begin
      error("no full bank was drained, so the drain rate is unmeasured");
    end
    else begin
      $display("FIGURE drain_lines_per_kcycle %0d", (busy_lines * 1000) / busy_cycles);
      if (busy_lines * 1000 / busy_cycles < 1000) error($sformatf("drain moved %0d lines in %0d cycles while a full bank waited (%0d cycles with trace_valid low and trace_ready high in the run)", busy_lines, busy_cycles, gaps));
    end
    group_end("drain: one line a cycle while a full bank waits");
  endtask

  // Drain mask runs (added in release 1.1)
  task automatic write_mask(logic [31:0] data, logic [3:0] strb = 4'hF);
    write(TOP_DRAIN_MASK, data, strb);
    drain_mask = drain_mask_write(drain_mask, data, strb);
  endtask

  task automatic check_mask(string label);
    logic [31:0] value;
    read(TOP_DRAIN_MASK, value);
    if (value !== drain_mask_word(drain_mask)) error($sformatf("%s: DRAIN_MASK reads %h, expected %h", label, value, drain_mask_word(drain_mask)));
  endtask

  // A later part of the mask run starts again from power-up, with the counters of the stream cleared.
  task automatic restart();
    axi_quiet();
    running = 0;
    trace_checks = 0;
    axi_checks = 0;
    ready_hold_low = 0;
    ready_percent = 100;
    log_transfers = 0;
    foreach (mode[k]) begin
      mode[k] = QUIET;
      lines_since_reset[k] = 0;
      bank_lines_seen[k] = 0;
    end
    busy_cycles = 0;
    busy_lines = 0;
    power_up();
  endtask

  task automatic wait_lines(int count, int limit = 4000);
    int waited;
    waited = 0;
    while (sent_instance.size() < count && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) error($sformatf("only %0d lines on the trace stream, waited for %0d", sent_instance.size(), count));
  endtask

  function automatic int lines_between(int k, longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (sent_instance[i]) begin
      if (sent_instance[i] == k && sent_cycle[i] > from_cycle && sent_cycle[i] <= to_cycle) count++;
    end
    return count;
  endfunction

  // Cycles without a transfer between the first and the last line of the chosen instances, or -1
  // if none of them sent a line. trace_ready must be high throughout.
  function automatic longint stream_gaps(bit pick[INSTANCES], longint from_cycle, longint to_cycle);
    longint first;
    longint last;
    longint moved;
    first = -1;
    last = -1;
    moved = 0;
    foreach (sent_instance[i]) begin
      if (!pick[sent_instance[i]] || sent_cycle[i] <= from_cycle || sent_cycle[i] > to_cycle) continue;
      if (first < 0) first = sent_cycle[i];
      last = sent_cycle[i];
    end
    if (first < 0) return -1;
    foreach (sent_cycle[i]) begin
      if (sent_cycle[i] >= first && sent_cycle[i] <= last) moved++;
    end
    return last - first + 1 - moved;
  endfunction

  // register: reset value, bits 3:0 only, wstrb[0], address decode
  task automatic test_mask_register();
    logic [31:0] value;
    group_begin();
    check_mask("after power-up");
    for (int v = 0; v < 16; v++) begin
      write_mask({$urandom, 4'(v)} & 32'hFFFF_FFFF);
      check_mask($sformatf("value %h", v));
    end
    write_mask(32'h0000_0005);
    write_mask(32'hFFFF_FFFA, 4'b1110);
    check_mask("write with wstrb[0] at 0");
    write_mask(32'h0000_000A, 4'b0001);
    check_mask("write with wstrb[0] alone");
    write_mask(32'h0000_0003, 4'b0000);
    check_mask("write with no strobe");
    write(TOP_STATUS, 32'h0000_0004);
    check_mask("STATUS write");
    write(TOP_DRAIN_MASK + 16'h4, 32'h0000_0005);
    read_expect(TOP_DRAIN_MASK + 16'h4, 0);
    write(TOP_DRAIN_WAIT + 16'hC, 32'h0000_0005);
    check_mask("writes to 0x02C and 0x034");
    for (int k = 0; k < INSTANCES; k++) begin
      write(instance_address(k, TOP_DRAIN_MASK), 32'h0000_0005);
      read_expect(instance_address(k, TOP_DRAIN_MASK), 0);
    end
    write(16'h5030, 32'h0000_0005, 4'hF, DECERR);
    check_mask("writes to offset 0x030 of the instance windows and to 0x5030");
    write(TOP_DRAIN_MASK | 16'h3, 32'h0000_0006);
    drain_mask = 4'h6;
    read(TOP_DRAIN_MASK | 16'h2, value);
    if (value !== 32'h6) error($sformatf("DRAIN_MASK at 0x032 reads %h after a write of 6 to 0x033", value));

    // the write data of an earlier transfer must not reach the mask on a read
    write(instance_address(0, IDLE_INTERVAL), 32'h0000_1009);
    check_mask("read after an instance write");
    check_mask("second read after an instance write");
    write(instance_address(0, IDLE_INTERVAL), 32'h0000_1000);
    write_mask(32'hF);
    check_mask("set again");
    group_end("DRAIN_MASK: reset 0xF, bits 3:0, wstrb[0], decode of word 0x030 in the top window only");
  endtask

  // one instance masked while the drain is busy, unmasked once the others are empty
  task automatic test_mask_one();
    bit active[INSTANCES];
    bit others[INSTANCES];
    bit alone[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    int masked;
    int id;
    longint masked_at;
    longint unmasked_at;
    longint gaps;
    logic [31:0] waiting;
    logic [31:0] waiting_later;
    logic [31:0] drained;
    logic [31:0] drops;
    logic [31:0] record_drops;
    longint lost;
    longint expected;
    string undecided;
    trc_epoch e;

    masked = 1;
    all(active);
    foreach (others[k]) others[k] = k != masked;
    only(masked, alone);
    same('h1000, interval);
    same(0, timeout);
    start_capture(active, interval, timeout, 0, 0, 0);
    sent_instance.delete();
    sent_cycle.delete();
    log_transfers = 1;
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
    mode = '{FULL, FULL, FULL, FULL};

    // Every instance hands over a full bank at about the same time, and instance 1 is masked
    // in the middle of its first grant.
    wait_lines(30);
    group_begin();
    id = write_start(TOP_DRAIN_MASK, 32'hF & ~(32'h1 << masked));
    wait_done(id);
    drain_mask = 4'hF & ~(4'h1 << masked);
    masked_at = answered_at[id];

    // The others stop, the masked one captures on past both of its banks. Once both are handed
    // over, a random stream and then one record a cycle vary how dropped lines meet bank starts.
    cycles(40);
    stop_capture(others);
    mode[masked] = FULL;
    cycles(420);
    rate[masked] = 3000;
    most_transitions[masked] = 2;
    mode[masked] = RANDOM;
    cycles(160);
    full_channels[masked] = 1;
    mode[masked] = FULL;
    cycles(160);

    // The stop window of the ENABLE write reaches back to the cycle in which stop_capture silences
    // the stimulus, so the masked instance goes quiet earlier and its last records lie before it.
    mode[masked] = QUIET;
    cycles(8);
    stop_capture(alone);
    wait_drained();
    read(TOP_DRAIN_WAIT + 4 * masked, waiting);
    read(TOP_DRAIN_LINES + 4 * masked, drained);
    read(instance_address(masked, LINE_DROP_COUNT), drops);
    read(instance_address(masked, DROP_COUNT), record_drops);
    cycles(40);
    read(TOP_DRAIN_WAIT + 4 * masked, waiting_later);
    if (waiting[9:0] == 0 || waiting_later !== waiting) error($sformatf("masked instance: DRAIN_WAIT %0d and then %0d", waiting, waiting_later));
    if (drained !== 32'(lines_since_reset[masked])) error($sformatf("masked instance: DRAIN_LINES %0d, %0d lines seen", drained, lines_since_reset[masked]));
    if (lines_between(masked, masked_at + 64, cycle) != 0) error($sformatf("%0d lines of the masked instance left after its mask", lines_between(masked, masked_at + 64, cycle)));
    if (drops == 0) error("the masked instance dropped no line with both banks handed over");
    gaps = stream_gaps(others, masked_at + 64, cycle);
    $display("  masked at cycle %0d: %0d lines waiting, %0d drained before, %0d dropped, %0d idle cycles while the others drained", masked_at, waiting, drained, drops, gaps);
    if (gaps != 0) error($sformatf("the unmasked instances drained with %0d idle cycles", gaps));

    id = write_start(TOP_DRAIN_MASK, 32'hF);
    wait_done(id);
    drain_mask = 4'hF;
    unmasked_at = answered_at[id];
    wait_drained();
    if (lines_between(masked, unmasked_at, cycle) != waiting[9:0]) begin
      error($sformatf("%0d lines of the unmasked instance left, DRAIN_WAIT said %0d", lines_between(masked, unmasked_at, cycle), waiting[9:0]));
    end
    gaps = stream_gaps(alone, unmasked_at, cycle);
    if (gaps != 0) error($sformatf("the unmasked instance drained alone with %0d idle cycles", gaps));
    group_end("one instance masked in mid-traffic: its lines wait, the others drain at full rate, DRAIN_WAIT and DRAIN_LINES");
    log_transfers = 0;
    check_capture("one instance masked and unmasked: every instance's lines in the order written", active);

    // Exact count of dropped lines, as the specification's section on the drain and trace stream
    // defines it for release 1.2. The masked instance is quiet through the stop window, so every
    // stop cycle in it must give the model the same count, or the check cannot decide.
    group_begin();
    e = epoch[masked];
    lost = e.rec_word.size() - e.records_seen - (record_drops - e.merge_drops);
    expected = -1;
    undecided = (e.stop_lo > e.stop_hi) ? "no stop window" : "";
    for (longint stop_at = e.stop_lo; stop_at <= e.stop_hi && undecided == ""; stop_at++) begin
      string mismatch;
      longint count;
      count = e.dropped_lines(2, stop_at, mismatch);
      if (count < 0) undecided = $sformatf("stored lines differ from the model with a stop at %0d: %s", stop_at, mismatch);
      else if (expected >= 0 && count != expected) undecided = $sformatf("the stop window leaves the count open, %0d or %0d lines", expected, count);
      else expected = count;
    end
    $display("  masked instance: %0d records lost with lines, LINE_DROP_COUNT %0d, model %0d, %0d lines sent", lost, drops, expected, e.seen_last.size());
    if (e.seen_last.size() != 2 * BANK_LINES) error($sformatf("masked instance: %0d lines sent, expected both banks (%0d)", e.seen_last.size(), 2 * BANK_LINES));
    if (undecided != "") error({"masked instance: ", undecided});
    else if (drops !== 32'(expected)) error($sformatf("masked instance: LINE_DROP_COUNT %0d, model %0d", drops, expected));
    group_end("masked instance: LINE_DROP_COUNT equal to the lines the model drops");
  endtask

  // all four masked, with trace_ready high and then low, and full rate once 0xF is written
  task automatic test_mask_all();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    logic [31:0] waiting[INSTANCES];
    logic [31:0] value;
    longint masked_at;
    longint gaps;
    int id;
    int mark;
    bit stuck;

    all(active);
    same('h1000, interval);
    same(0, timeout);
    start_capture(active, interval, timeout, 0, 0, 0);
    sent_instance.delete();
    sent_cycle.delete();
    log_transfers = 1;
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
    mode = '{FULL, FULL, FULL, FULL};
    cycles(160);
    stop_capture(active);
    wait_lines(40);

    // trace_ready high: the FIFO empties and trace_valid stays low
    group_begin();
    id = write_start(TOP_DRAIN_MASK, 32'h0);
    wait_done(id);
    drain_mask = 4'h0;
    masked_at = answered_at[id];
    cycles(48);
    for (int k = 0; k < INSTANCES; k++) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
    stuck = 0;
    repeat (100) begin
      @(tick);
      if (trace_valid !== 1'b0) stuck = 1;
    end
    if (stuck) error("trace_valid rose with every instance masked and the FIFO empty");
    for (int k = 0; k < INSTANCES; k++) begin
      read(TOP_DRAIN_WAIT + 4 * k, value);
      if (value !== waiting[k]) error($sformatf("DRAIN_WAIT[%0d] went from %0d to %0d with every instance masked", k, waiting[k], value));
    end
    group_end("all four masked with trace_ready high: trace_valid low once the FIFO is empty, no request");

    // trace_ready low: the FIFO holds lines when the mask is written, and only those leave
    group_begin();
    ready_hold_low = 1;
    write_mask(32'hF);
    cycles(40);
    if (trace_valid !== 1'b1) error("no line offered after 0xF with trace_ready low");
    write_mask(32'h0);
    for (int k = 0; k < INSTANCES; k++) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
    mark = sent_instance.size();
    ready_hold_low = 0;
    cycles(64);
    stuck = 0;
    repeat (100) begin
      @(tick);
      if (trace_valid !== 1'b0) stuck = 1;
    end
    if (stuck) error("trace_valid rose after the lines in the FIFO had left, with every instance masked");
    if (sent_instance.size() - mark == 0 || sent_instance.size() - mark > 32) error($sformatf("%0d lines left after masking a full FIFO", sent_instance.size() - mark));
    for (int k = 0; k < INSTANCES; k++) begin
      read(TOP_DRAIN_WAIT + 4 * k, value);
      if (value !== waiting[k]) error($sformatf("DRAIN_WAIT[%0d] went from %0d to %0d with every instance masked", k, waiting[k], value));
    end
    $display("  %0d lines left the full FIFO after every instance was masked", sent_instance.size() - mark);
    group_end("all four masked with lines in the FIFO and trace_ready low: those lines leave, then trace_valid stays low");

    group_begin();
    id = write_start(TOP_DRAIN_MASK, 32'hF);
    wait_done(id);
    drain_mask = 4'hF;
    wait_drained();
    gaps = stream_gaps(active, answered_at[id], cycle);
    if (gaps != 0) error($sformatf("after 0xF the drain had %0d idle cycles with lines waiting", gaps));
    group_end("0xF written: full rate again");
    log_transfers = 0;
    check_capture("every instance masked and unmasked: lines in the order written", active);
  endtask

  // One trial masks instance k after exactly pulses of its lines were requested. The FIFO is full
  // and trace_ready low, so each cycle of trace_ready lets one request out, and the arbiter issues
  // nothing while the mask changes, with the other instances masked too or waiting. The run of k
  // must be exactly pulses lines and the next instance must follow with a new grant. With
  // whole_turn the stream runs on at half rate until k has been granted again, and every grant in
  // between must be a full quantum.
  task automatic quantum_trial(int k, int pulses, bit whole_turn);
    trc_run runs[$];
    int from;
    int at;
    int waited;
    int wanted;
    ready_hold_low = 1;
    cycles(16);
    write_mask(32'h1 << ((k + 1) % INSTANCES));

    // On odd counts the next instance stays unmasked through the grant, once the FIFO already holds
    // older lines, so that only the mask of the granted instance can end the grant.
    if (pulses % 2 && pulses > 1) write_mask((32'h1 << k) | (32'h1 << ((k + 1) % INSTANCES)));
    else write_mask(32'h1 << k);
    cycles(8);
    from = sent_instance.size();
    ready_hold_low = 0;
    cycles(pulses);
    ready_hold_low = 1;
    cycles(16);
    if (pulses % 2) write_mask(32'hF & ~(32'h1 << k));
    else write_mask(32'h0);
    write_mask(32'hF);
    if (whole_turn) ready_percent = 50;
    ready_hold_low = 0;

    // old lines, the run of k, then the next grant and, for a whole turn, four more
    wanted = whole_turn ? 6 : 2;
    waited = 0;
    at = -1;
    do begin
      @(tick);
      waited++;
      split_runs(sent_instance, from, runs);
      at = -1;
      foreach (runs[i]) begin
        if (at < 0 && runs[i].instance_id == k) at = i;
      end
    end while ((at < 0 || runs.size() < at + wanted) && waited < 3000);
    ready_percent = 100;
    if (at < 0 || runs.size() < at + wanted) begin
      error($sformatf("quantum trial on instance %0d with %0d lines: the stream stopped", k, pulses));
      return;
    end
    if (runs[at].lines != pulses) error($sformatf("instance %0d masked after %0d requests sent %0d lines in that grant", k, pulses, runs[at].lines));
    if (runs[at + 1].instance_id != (k + 1) % INSTANCES) error($sformatf("instance %0d masked after %0d requests: next grant to %0d", k, pulses, runs[at + 1].instance_id));
    if (whole_turn) begin
      for (int i = 1; i <= 4; i++) begin
        if (runs[at + i].instance_id != (k + i) % INSTANCES || runs[at + i].lines != 32) begin
          error($sformatf("turn after masking instance %0d: grant %0d went to instance %0d for %0d lines, expected %0d for 32",
                          k, i, runs[at + i].instance_id, runs[at + i].lines, (k + i) % INSTANCES));
        end
      end
    end
  endtask

  // As above, but the mask is written as trace_ready rises, so the arbiter sees it in a cycle that
  // issues a request. Started at the same AXI phase, one more request before the mask must give
  // exactly one more line in the run.
  task automatic flowing_trial(int k, int pulses, output int lines);
    trc_run runs[$];
    int from;
    int at;
    int waited;
    lines = -1;
    ready_hold_low = 1;
    cycles(16);
    write_mask(32'h1 << ((k + 1) % INSTANCES));
    write_mask(32'h1 << k);
    cycles(8);
    from = sent_instance.size();
    ready_hold_low = 0;
    cycles(pulses);
    ready_hold_low = 1;
    cycles(16);
    write_mask(32'hF);
    while (!axi_edge_next) @(tick);
    void'(write_start(TOP_DRAIN_MASK, 32'hF & ~(32'h1 << k)));
    drain_mask = 4'hF & ~(4'h1 << k);
    ready_hold_low = 0;
    waited = 0;
    do begin
      @(tick);
      waited++;
      split_runs(sent_instance, from, runs);
      at = -1;
      foreach (runs[i]) begin
        if (at < 0 && runs[i].instance_id == k) at = i;
      end
    end while ((at < 0 || runs.size() < at + 2) && waited < 3000);
    axi_quiet();
    if (at < 0 || runs.size() < at + 2) begin
      error($sformatf("flowing trial on instance %0d: the stream stopped", k));
      return;
    end
    lines = runs[at].lines;
    if (runs[at + 1].instance_id != (k + 1) % INSTANCES) error($sformatf("instance %0d masked while requests flowed: next grant to %0d", k, runs[at + 1].instance_id));
  endtask

  task automatic test_mask_quantum();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    int k;
    all(active);
    same('h1000, interval);
    same(0, timeout);
    write_mask(32'h0);
    start_capture(active, interval, timeout, 0, 0, 0);
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
    mode = '{FULL, FULL, FULL, FULL};
    cycles(560);
    stop_capture(active);
    cycles(20);
    sent_instance.delete();
    sent_cycle.delete();
    log_transfers = 1;

    // Instance k changes each trial so that the old lines in the FIFO are never its own.
    group_begin();
    k = 0;
    for (int pulses = 1; pulses <= 32; pulses++) begin
      quantum_trial(k, pulses, 0);
      k = (k + 3) % INSTANCES;
    end
    group_end("mask seen at every request count of a grant with nothing issued: the grant ends, the next instance takes a new one");
    group_begin();
    quantum_trial(k, 9, 1);
    group_end("instance unmasked: a full quantum in its turn, never the rest of the old one");
    group_begin();
    begin
      int shorter;
      int longer;
      flowing_trial(2, 4, shorter);
      flowing_trial(1, 5, longer);
      $display("  masked while requests flowed: runs of %0d and %0d lines", shorter, longer);
      if (shorter >= 32 || longer != shorter + 1) error($sformatf("masked while requests flowed: runs of %0d and %0d lines after 4 and 5 requests", shorter, longer));
    end
    write_mask(32'hF);
    group_end("mask seen in a cycle that issues: the grant ends there");
    write_mask(32'hF);
    wait_drained();
    log_transfers = 0;
    check_capture("quantum trials: lines in the order written", active);
  endtask

  // Each reset alone in mid-traffic with the mask at 0x5, then DRAIN_MASK accessed in the first
  // cycle after it. The first round reads the value the reset leaves; the second writes and reads
  // in the same cycle, and the read must return the written value.
  task automatic reset_mask_access(int kind, int round);
    int write_id;
    int read_id;
    logic [3:0] written;
    written = 4'(3 + 4 * kind + round);
    write_mask(32'h5);
    case (kind)
      0: axi_reset();
      1: core_reset();
      default: lose_lock(4);
    endcase
    if (round == 1) write_id = write_start(TOP_DRAIN_MASK, 32'(written));
    read_id = read_start(TOP_DRAIN_MASK);
    if (round == 1) begin
      wait_done(write_id, 600);
      if (result_resp[write_id] !== OKAY) error($sformatf("reset %0d: DRAIN_MASK write in the first cycle answered %b", kind, result_resp[write_id]));
      drain_mask = written;
    end
    wait_done(read_id, 600);
    if (result_resp[read_id] !== OKAY || result_data[read_id] !== drain_mask_word(drain_mask)) begin
      error($sformatf("reset %0d round %0d: DRAIN_MASK read in the first cycle answered %b %h, expected %h", kind, round, result_resp[read_id],
                      result_data[read_id], drain_mask_word(drain_mask)));
    end
    axi_quiet();
    settle_after_reset();
    check_mask($sformatf("reset %0d round %0d, settled", kind, round));
  endtask

  task automatic test_mask_resets();
    bit active[INSTANCES];
    bit kept[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    logic [31:0] waiting[INSTANCES];
    logic [31:0] value;
    all(active);
    same('h1000, interval);
    same('h20, timeout);
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
    for (int kind = 0; kind < 3; kind++) begin
      longint start[INSTANCES];
      string name;
      int waited;
      write_mask(32'h5);
      start_capture(active, interval, timeout, 0, 0, 0);
      start = lines_since_reset;

      // The idle timeout hands the banks over, and instances 0 and 2 are draining at the reset.
      mode = '{FULL, FULL, FULL, FULL};
      cycles(100);
      mode = '{QUIET, QUIET, QUIET, QUIET};
      waited = 0;
      while (lines_since_reset[2] < start[2] + 8 && waited < 1000) begin
        @(tick);
        waited++;
      end
      group_begin();
      if (lines_since_reset[1] != start[1] || lines_since_reset[3] != start[3]) error("instances 1 and 3 sent lines with DRAIN_MASK at 0x5");
      for (int round = 0; round < 2; round++) reset_mask_access(kind, round);
      case (kind)
        0: name = "axi_aresetn in mid-traffic with DRAIN_MASK 0x5: kept";
        1: name = "rst_n in mid-traffic with DRAIN_MASK 0x5: back to 0xF";
        default: name = "pll_lock loss in mid-traffic with DRAIN_MASK 0x5: back to 0xF";
      endcase
      group_end({name, ", accessed in the first cycle after"});
      if (kind != 0) begin
        check_capture("stream before the reset is a prefix of the model", active, 0);
        continue;
      end

      // The mask kept through the AXI reset still holds back instances 1 and 3.
      group_begin();
      write_mask(32'h5);
      sent_instance.delete();
      sent_cycle.delete();
      log_transfers = 1;
      stop_capture(active);
      for (int k = 1; k < INSTANCES; k += 2) read(TOP_DRAIN_WAIT + 4 * k, waiting[k]);
      axi_reset();
      cycles(100);
      for (int k = 0; k < INSTANCES; k++) begin
        read(TOP_DRAIN_WAIT + 4 * k, value);
        if (k % 2 == 0) begin
          if (value !== 0) error($sformatf("instance %0d: DRAIN_WAIT %0d after the AXI reset", k, value));
          continue;
        end
        if (lines_between(k, 0, cycle) > 0 || value[9:0] == 0 || value !== waiting[k]) begin
          error($sformatf("masked instance %0d: %0d lines sent, DRAIN_WAIT %0d and then %0d across an AXI reset", k, lines_between(k, 0, cycle), waiting[k], value));
        end
      end
      write_mask(32'hF);
      wait_drained();
      log_transfers = 0;
      group_end("DRAIN_MASK 0x5 kept through an AXI reset holds instances 1 and 3 back");
      check_capture("AXI resets with the mask at 0x5 keep capture", active);
    end
  endtask

  // Requests that meet: a DRAIN_MASK write offered during a core reset, and one accepted before it
  task automatic test_mask_meet();
    int id;
    int refused;
    int in_time;
    int late;
    longint released;
    group_begin();
    write_mask(32'h5);
    fork
      core_reset();
      begin
        cycles(4);
        id = write_start(TOP_DRAIN_MASK, 32'h6);
      end
    join
    released = core_reset_until - RESET_CYCLES;
    wait_done(id);
    if (result_resp[id] !== OKAY) error($sformatf("DRAIN_MASK write offered during rst_n answered %b", result_resp[id]));
    if (accepted_at[id] <= released) error($sformatf("DRAIN_MASK write offered during rst_n accepted at cycle %0d, rst_n rose at %0d", accepted_at[id], released));
    drain_mask = 4'h6;
    settle_after_reset();
    check_mask("write offered during rst_n");
    group_end("DRAIN_MASK write offered during a core reset: waits, then takes effect");

    // rst_n at minimum length in each cycle of a DRAIN_MASK write
    group_begin();
    refused = 0;
    in_time = 0;
    late = 0;
    for (int offset = 0; offset < 16; offset++) begin
      write_mask(32'h5);
      id = write_start(TOP_DRAIN_MASK, 32'hA);
      cycles(offset);
      core_reset();
      wait_done(id, 200);
      if (result_resp[id] === SLVERR) begin
        refused++;
      end
      else if (result_resp[id] !== OKAY) begin
        error($sformatf("DRAIN_MASK write %0d cycles before rst_n: response %b", offset, result_resp[id]));
      end
      else if (accepted_at[id] > core_reset_until - RESET_CYCLES) begin
        drain_mask = 4'hA;
        late++;
      end
      else begin
        in_time++;
      end
      axi_quiet();
      settle_after_reset();
      check_mask($sformatf("DRAIN_MASK write %0d cycles before rst_n answered %b", offset, result_resp[id]));
    end
    $display("  %0d SLVERR, %0d OKAY before the reset, %0d accepted after it", refused, in_time, late);
    if (refused == 0 || in_time == 0) error("the sweep missed a write decoded during the reset or one decoded before it");
    group_end("rst_n in each cycle of a DRAIN_MASK write: SLVERR leaves 0xF, an OKAY before the reset leaves 0xF");
  endtask

  task automatic test_mask(string part);
    power_up();
    if (part == "mask_register" || part == "mask") test_mask_register();
    if (part == "mask") restart();
    if (part == "mask_one" || part == "mask") test_mask_one();
    if (part == "mask") restart();
    if (part == "mask_all" || part == "mask") test_mask_all();
    if (part == "mask") restart();
    if (part == "mask_quantum" || part == "mask") test_mask_quantum();
    if (part == "mask") restart();
    if (part == "mask_resets" || part == "mask") test_mask_resets();
    if (part == "mask_meet" || part == "mask") test_mask_meet();
  endtask

  // Sticky STATUS runs (added in release 1.3)

  // reads one STATUS word and checks that the model decides its sticky bit, as expected
  task automatic status_expect(logic [15:0] addr, bit expected, string label, logic [31:0] others = 'x, logic [31:0] mask = 32'h0);
    int id;
    int position;
    id = read_start(addr);
    wait_done(id, 600);
    position = status_owner(addr) < 0 ? STREAM_STALL_BIT : LINE_LOST_BIT;
    if (result_resp[id] !== OKAY) begin
      error($sformatf("%s: STATUS read %h answered %b", label, addr, result_resp[id]));
      return;
    end
    if (!status_decided.exists(id) || !status_decided[id]) error($sformatf("%s: the model leaves the bit open at this read", label));
    else if (status_model[id] != expected) error($sformatf("%s: the model expects %0d, the test %0d", label, status_model[id], expected));
    if (result_data[id][position] !== expected) error($sformatf("%s: STATUS %h reads %h, bit %0d expected %0d", label, addr, result_data[id], position, expected));
    if (mask != 0 && (result_data[id] & mask) !== (others & mask)) begin
      error($sformatf("%s: STATUS %h reads %h, other bits expected %h", label, addr, result_data[id] & mask, others & mask));
    end
  endtask

  // The drain stays masked for the instances in held, and the others capture a burst that is then
  // handed over on the idle timeout, so that their lines wait for the drain.
  task automatic build_backlog(bit active[INSTANCES], int burst);
    int interval[INSTANCES];
    int timeout[INSTANCES];
    same('h1000, interval);
    same('h20, timeout);
    start_capture(active, interval, timeout, 0, 0, 0);
    foreach (mode[k]) begin
      full_channels[k] = MERGE_WIDTH;
      if (active[k]) mode[k] = FULL;
    end
    cycles(burst);
    foreach (mode[k]) mode[k] = QUIET;
    cycles('h20 + 40);
  endtask

  // Holds the stream until the FIFO is surely full behind lines that wait in instances 0, 2 and 3,
  // then masks the drain. The full FIFO and the line on the stream are then all that will leave,
  // so the lines in the banks stay for the next hold.
  task automatic hold_stream();
    write_mask(32'hD);
    stream_lines = 1000;
    ready_hold_low = 1;
    stall_run = 0;
    cycles(FIFO_FILL_CYCLES + 16);
    write_mask(32'h0);
    stream_lines = STREAM_FIFO_LINES + 1;
  endtask

  task automatic release_stream();
    ready_hold_low = 0;
    cycles(24);
  endtask

  // Cycles from offering a write to an idle port, on a cycle before a core edge that is no AXI
  // edge, to the AXI edge that accepts it. Taken once from a write that changes nothing.
  int accept_delay = -1;

  task automatic time_acceptance(logic [15:0] addr, logic [31:0] data);
    int id;
    longint offered;
    axi_quiet();
    while (axi_edge_next) @(tick);
    offered = cycle;
    id = write_start(addr, data);
    wait_done(id);
    accept_delay = int'(accepted_at[id] - offered);
    axi_quiet();
  endtask

  // A STATUS write with bit 2 against the end of a held stream: the last stall edge falls shift
  // edges after the AXI edge that accepts the write. Returns the bit read afterwards.
  task automatic aimed_stall_clear(int shift, output bit value, output longint accepted, output longint stall_edge);
    int id;
    int read_id;
    longint planned;
    hold_stream();
    while (axi_edge_next) @(tick);
    planned = cycle + accept_delay;
    id = write_start(TOP_STATUS, 32'h4);
    while (cycle < planned + shift - 1) @(tick);
    ready_hold_low = 0;
    wait_done(id);
    stall_edge = stream_stall.last_sure_set();
    accepted = accepted_at[id];
    if (accepted != planned) error($sformatf("STATUS write accepted at %0d, planned for %0d", accepted, planned));
    cycles(24);
    read_id = read_start(TOP_STATUS);
    wait_done(read_id);
    value = result_data[read_id][STREAM_STALL_BIT];
  endtask

  task automatic test_sticky_stall();
    bit active[INSTANCES];
    int lines[INSTANCES];
    logic [31:0] value;

    group_begin();
    status_expect(TOP_STATUS, 0, "after power-up", 32'h1, 32'h3);
    for (int k = 0; k < INSTANCES; k++) status_expect(instance_address(k, INST_STATUS), 0, "after power-up");
    group_end("STATUS after power-up: STREAM_STALL and LINE_LOST 0");

    // exactly 12 lines, then 13, behind a held stream
    group_begin();
    write_mask(32'h0);
    active = '{0, 0, 1, 1};
    lines = '{0, 0, 12, 13};
    start_capture(active, '{'h1000, 'h1000, 'h1000, 'h1000}, '{0, 0, 0, 0}, 0, 0, 0);
    for (int k = 2; k < INSTANCES; k++) begin
      script_part[k] = 8 * lines[k] - 68;
      script_from[k] = cycle + 2;
      mode[k] = EDGES;
    end
    cycles(120);
    stop_capture(active);
    cycles(20);
    for (int k = 2; k < INSTANCES; k++) begin
      read(TOP_DRAIN_WAIT + 4 * k, value);
      if (value !== lines[k]) error($sformatf("instance %0d holds %0d lines for the drain, the test needs %0d", k, value, lines[k]));
    end
    ready_hold_low = 1;
    stream_lines = lines[2];
    write_mask(32'h4);
    cycles(FIFO_FILL_CYCLES + 16);
    if (trace_valid !== 1'b1) error("no line offered with 12 lines behind a held stream");
    status_expect(TOP_STATUS, 0, "12 lines behind a held stream");
    release_stream();
    stream_lines = lines[3];
    ready_hold_low = 1;
    write_mask(32'hC);
    cycles(FIFO_FILL_CYCLES + 16);
    status_expect(TOP_STATUS, 1, "13 lines behind a held stream", 32'h1, 32'h3);
    release_stream();
    stream_lines = -1;
    wait_drained();
    group_end("STREAM_STALL: set by a full FIFO of 12 lines held, not by 11");
    check_capture("lines of the 12 and 13 line captures", active);

    // plenty of lines waiting in instances 0, 2 and 3
    group_begin();
    write_mask(32'hD);
    active = '{1, 0, 1, 1};
    build_backlog(active, 240);
    for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) begin
      read(TOP_DRAIN_WAIT + 4 * k, value);
      if (value < 100) error($sformatf("only %0d lines of instance %0d wait for the drain", value, k));
    end
    status_expect(TOP_STATUS, 1, "set before the backlog");
    write(TOP_STATUS, 32'h4);
    status_expect(TOP_STATUS, 0, "cleared with the stream flowing");
    hold_stream();
    status_expect(TOP_STATUS, 1, "held stream with lines waiting", 32'h1, 32'h3);
    release_stream();
    status_expect(TOP_STATUS, 1, "stream flowing again");
    group_end("STREAM_STALL: set by a held stream with lines waiting, kept once it flows");

    group_begin();
    write(TOP_STATUS, 32'h0);
    write(TOP_STATUS, 32'hFFFF_FFFB);
    write(TOP_STATUS, 32'h4, 4'b1110);
    write(TOP_STATUS, 32'hFFFF_FFFF, 4'b0000);
    write(TOP_STATUS | 16'h1, 32'h0000_0400, 4'b0010);
    status_expect(TOP_STATUS, 1, "writes of 0, without bit 2 or without wstrb[0]", 32'h1, 32'h3);
    write(TOP_TS_LO, 32'h4);
    write(TOP_DRAIN_WAIT, 32'h4);
    write(TOP_DRAIN_MASK + 16'h4, 32'h4);
    write(16'h0FFC, 32'hFFFF_FFFF);
    for (int k = 0; k < INSTANCES; k++) write(instance_address(k, INST_STATUS), 32'h4);
    write(instance_address(1, TOP_STATUS), 32'h4);
    write(16'h5004, 32'h4, 4'hF, DECERR);
    status_expect(TOP_STATUS, 1, "bit 2 written elsewhere", 32'h1, 32'h3);

    // the write data of an earlier transfer must not clear the bit on a read
    status_expect(TOP_STATUS, 1, "second read after a write of bit 2 elsewhere", 32'h1, 32'h3);
    check_mask("writes of bit 2 elsewhere");
    write(TOP_STATUS | 16'h3, 32'h4);
    status_expect(TOP_STATUS, 0, "written 1 through byte address 0x007", 32'h1, 32'h3);
    group_end("STREAM_STALL: W1C with wstrb[0], no effect from 0, other strobes or other addresses");

    // Set and clear at one edge. The register block decodes in the core cycle after an AXI edge, so
    // the clear falls an odd number of edges after the accepting one. Moving the end of the stall
    // edge by edge, the bit must read 0 until the last stall edge reaches the decode and 1 from
    // there on, so the first 1 sits at an odd distance. A clear that beat the set would put it one
    // edge later.
    group_begin();
    time_acceptance(TOP_ID, 32'h0);
    begin
      bit seen[7];
      int step;
      step = -1;
      for (int shift = 0; shift < 7; shift++) begin
        longint accepted;
        longint stall_edge;
        aimed_stall_clear(shift, seen[shift], accepted, stall_edge);
        if (stall_edge != accepted + shift) error($sformatf("last stall edge %0d, planned %0d after the acceptance at %0d", stall_edge, shift, accepted));
        if (seen[shift] && step < 0) step = shift;
        if (!seen[shift] && step >= 0) error($sformatf("STREAM_STALL reads 0 with the stall ending %0d edges after the acceptance, 1 at %0d", shift, step));
      end
      $display("  STREAM_STALL after the clear, stall ending 0 to 6 edges after the acceptance: %0d%0d%0d%0d%0d%0d%0d", seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6]);
      if (step <= 0) error("no end of the stall left the clear in force, so its decode edge was never found");
      else if (step % 2 == 0) error($sformatf("the first stall that survives the clear ends %0d edges after the acceptance, an even number, so the clear beat a set at its own edge", step));
    end
    group_end("STREAM_STALL: a set at the clear's decode edge wins, and one edge before it does not");

    stop_capture(active);
    write_mask(32'hF);
    stream_lines = -1;
    wait_drained();
    check_capture("lines behind the held streams", active);
  endtask

  // Instance 1 masked with both banks handed over, so every new line is dropped. Each trial gives
  // it seven records in seven cycles, which with the time record of a new run make one line.
  task automatic one_line(int k, longint from);
    script_part[k] = 7;
    script_from[k] = from;
    mode[k] = EDGES;
  endtask

  // the drops of the masked instance so far, from the model, as sets of LINE_LOST
  function automatic void note_masked_drops(int k, ref int noted);
    trc_epoch e;
    e = epoch[k];
    e.merge();
    e.pack(-1, 2);
    for (int i = noted; i < e.drop_sample.size(); i++) begin
      line_lost[k].set_within(e.drop_sample[i] + DROP_LAG_LEAST, e.drop_sample[i] + DROP_LAG_MOST);
    end
    noted = e.drop_sample.size();
  endfunction

  // A write to STATUS (bit 5) or to LINE_DROP_COUNT, accepted at a planned AXI edge, against one
  // dropped line whose records start offset cycles after that edge. Returns the value read after.
  task automatic aimed_drop(int k, int offset, bit status, ref int noted, output logic [31:0] value, output longint drop_at);
    int id;
    int ahead;
    longint accept;
    trc_epoch e;
    while (axi_edge_next) @(tick);
    ahead = 2 - accept_delay - offset;
    ahead = ahead > 0 ? 2 * ((ahead + 1) / 2) : 0;
    accept = cycle + ahead + accept_delay;
    one_line(k, accept + offset);
    while (cycle < accept - accept_delay) @(tick);
    id = status ? write_start(instance_address(k, INST_STATUS), 32'h20) : write_start(instance_address(k, LINE_DROP_COUNT), 0);
    wait_done(id);
    if (accepted_at[id] != accept) error($sformatf("write accepted at %0d, planned for %0d", accepted_at[id], accept));
    cycles(DROP_LAG_MOST + 16);
    mode[k] = QUIET;
    e = epoch[k];
    note_masked_drops(k, noted);
    drop_at = e.drop_sample.size() > 0 ? e.drop_sample[e.drop_sample.size() - 1] - (accept + offset) : -1;
    read(instance_address(k, status ? INST_STATUS : LINE_DROP_COUNT), value);
    if (status) value = value[LINE_LOST_BIT];
  endtask

  task automatic test_sticky_lost();
    bit active[INSTANCES];
    int interval[INSTANCES];
    int timeout[INSTANCES];
    int noted;
    int low;
    int high;
    int found;
    longint drop_at;
    longint place;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] counted[int];

    // instance 1 fills both banks with its drain masked, then drops
    write_mask(32'hD);
    only(1, active);
    same(0, interval);
    same('h30, timeout);
    start_capture(active, interval, timeout, 0, 0, 0);
    full_channels[1] = MERGE_WIDTH;
    mode[1] = FULL;
    cycles(900);
    mode[1] = QUIET;
    cycles('h30 + DROP_LAG_MOST + 16);
    noted = 0;
    note_masked_drops(1, noted);
    $display("  instance 1: %0d lines dropped by the model", noted);

    group_begin();
    read(instance_address(1, LINE_DROP_COUNT), value);
    if (value == 0 || noted == 0) error($sformatf("LINE_DROP_COUNT %0d, model %0d drops: no line dropped", value, noted));
    status_expect(instance_address(1, INST_STATUS), 1, "both banks handed over", 32'h15, 32'h1F);
    for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) status_expect(instance_address(k, INST_STATUS), 0, "no drop");
    group_end("LINE_LOST: set by dropped lines in their own instance only");

    group_begin();
    write(instance_address(1, INST_STATUS), 32'h0);
    write(instance_address(1, INST_STATUS), 32'hFFFF_FFDF);
    write(instance_address(1, INST_STATUS), 32'h20, 4'b1110);
    write(instance_address(1, INST_STATUS), 32'hFFFF_FFFF, 4'b0000);
    write(instance_address(1, INST_STATUS) | 16'h1, 32'h0000_2000, 4'b0010);
    status_expect(instance_address(1, INST_STATUS), 1, "writes of 0, without bit 5 or without wstrb[0]", 32'h15, 32'h1F);
    write(instance_address(0, INST_STATUS), 32'h20);
    write(instance_address(2, INST_STATUS), 32'h20);
    write(TOP_STATUS, 32'h20);
    write(instance_address(1, GLITCH_WIDTH + 16'h3C), 32'h20);
    write(instance_address(1, 16'h020), 32'h20);
    write(instance_address(1, 16'h0FFC), 32'hFFFF_FFFF);
    write(instance_address(1, INST_STATUS + 16'h400), 32'h20);
    status_expect(instance_address(1, INST_STATUS), 1, "bit 5 written elsewhere", 32'h15, 32'h1F);
    status_expect(instance_address(1, INST_STATUS), 1, "second read after a write of bit 5 elsewhere", 32'h15, 32'h1F);
    read_expect(instance_address(1, GLITCH_WIDTH + 16'h3C), 32'h20);
    read_expect(instance_address(1, CTRL), 1);
    write(instance_address(1, INST_STATUS) | 16'h2, 32'hFFFF_FFFF);
    status_expect(instance_address(1, INST_STATUS), 0, "written 1 with every bit", 32'h15, 32'h1F);
    one_line(1, cycle + 2);
    cycles(DROP_LAG_MOST + 16);
    mode[1] = QUIET;
    note_masked_drops(1, noted);
    status_expect(instance_address(1, INST_STATUS), 1, "a new drop after the clear", 32'h15, 32'h1F);
    write(instance_address(1, INST_STATUS), 32'h20);
    status_expect(instance_address(1, INST_STATUS), 0, "W1C", 32'h15, 32'h1F);
    group_end("LINE_LOST: W1C with wstrb[0], no effect from 0, other strobes, other bits or addresses");

    // The counter follows the same rule, so a LINE_DROP_COUNT write that ends at 1 was decoded at
    // or before the drop's edge, and at 0 after it. The smallest offset that leaves 1 puts decode
    // and drop at one edge, and the STATUS write must then leave LINE_LOST at 1.
    group_begin();
    time_acceptance(instance_address(1, IDLE_INTERVAL), 0);
    low = -(DROP_LAG_MOST + 8);
    high = 8;
    for (int i = 0; i < 2; i++) begin
      place = -100;
      aimed_drop(1, i == 0 ? low : high, 0, noted, value, drop_at);
      counted[i == 0 ? low : high] = value;
      if (place == -100) place = drop_at;
    end
    if (counted[low] !== 0 || counted[high] !== 1) error($sformatf("LINE_DROP_COUNT %0d and %0d at offsets %0d and %0d, expected 0 and 1", counted[low], counted[high], low, high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      aimed_drop(1, middle, 0, noted, value, drop_at);
      counted[middle] = value;
      if (value === 1) high = middle;
      else low = middle;
    end
    found = high;
    $display("  LINE_DROP_COUNT write and drop at one edge with the records %0d cycles after the acceptance, line completed %0d cycles into them", found, drop_at);
    for (int offset = found - 1; offset <= found + 1; offset++) begin
      logic [31:0] count;
      aimed_drop(1, offset, 0, noted, count, drop_at);
      aimed_drop(1, offset, 1, noted, status, drop_at);
      if (count !== (offset >= found ? 1 : 0)) error($sformatf("LINE_DROP_COUNT %0d at offset %0d, not a single step at %0d", count, offset, found));
      if (status[0] !== count[0]) error($sformatf("offset %0d: LINE_LOST %0d after the STATUS write, LINE_DROP_COUNT %0d after the same write to it", offset, status[0], count));
    end
    group_end("LINE_LOST: a drop at the clear's decode edge wins, one edge either side, as LINE_DROP_COUNT");

    // the stop's flush is dropped too
    stop_capture(active);
    write_mask(32'hF);
    wait_drained();
    check_capture("masked instance: lines in the order written", active, 0);
  endtask

  // Both bits set before the reset, then the reset alone with capture and drain running: instance 1
  // masked and dropping, and instances 0, 2 and 3 with lines behind a flowing stream.
  task automatic sticky_setup(ref int noted);
    bit active[INSTANCES];
    int interval[INSTANCES];
    write_mask(32'hD);
    all(active);
    same('h1000, interval);
    start_capture(active, interval, '{'h20, 0, 'h20, 'h20}, 0, 0, 0);
    full_channels = '{MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH, MERGE_WIDTH};
    mode = '{QUIET, FULL, QUIET, QUIET};
    cycles(860);
    mode = '{FULL, QUIET, FULL, FULL};
    cycles(240);
    mode = '{QUIET, QUIET, QUIET, QUIET};
    cycles('h20 + 40);
    rate = '{200, 0, 200, 200};
    most_transitions = '{2, 1, 2, 2};
    mode = '{RANDOM, QUIET, RANDOM, RANDOM};
    cycles(DROP_LAG_MOST + 16);
    noted = 0;
    note_masked_drops(1, noted);
    hold_stream();
    release_stream();
    status_expect(TOP_STATUS, 1, "before the reset");
    status_expect(instance_address(1, INST_STATUS), 1, "before the reset");
  endtask

  // STREAM_STALL alone set again after a reset of capture
  task automatic stall_setup();
    bit active[INSTANCES];
    active = '{1, 0, 1, 1};
    build_backlog(active, 240);
    hold_stream();
    release_stream();
    status_expect(TOP_STATUS, 1, "before the reset");
  endtask

  // kind 0 AXI reset, 1 rst_n, 2 lock loss; round 1 offers a STATUS write of both bits during it
  task automatic sticky_reset(int kind, int round);
    int top_id;
    int instance_id;
    int read_id;
    bit stall_kept;
    bit lost_kept;
    longint released;
    stall_kept = kind != 1;
    lost_kept = kind == 0;
    top_id = -1;
    instance_id = -1;
    case (kind)
      0: begin
        offer.addr = TOP_STATUS;
        offer.data = 32'h4;
        offer.strb = 4'hF;
        offer_taken = 0;
        axi_aresetn = 1'b0;
        axi_resets++;
        offer_in_reset = round == 1;
        cycles(2 * RESET_CYCLES - 4);
        offer_in_reset = 0;
        cycles(4);
        axi_aresetn = 1'b1;
        if (offer_taken) error("a STATUS write offered during the AXI reset was accepted");
      end
      1: fork
        core_reset();
        if (round == 1) begin
          cycles(4);
          top_id = write_start(TOP_STATUS, 32'h4);
          instance_id = write_start(instance_address(1, INST_STATUS), 32'h20);
        end
      join
      default: fork
        lose_lock(4);
        if (round == 1) begin
          cycles(2);
          top_id = write_start(TOP_STATUS, 32'h4);
          instance_id = write_start(instance_address(1, INST_STATUS), 32'h20);
        end
      join
    endcase
    released = cycle;
    if (round == 0) begin
      read_id = read_start(TOP_STATUS);
      wait_done(read_id, 600);
      if (result_resp[read_id] !== OKAY || result_data[read_id][STREAM_STALL_BIT] !== stall_kept) begin
        error($sformatf("reset %0d: first access reads top STATUS %b %h, STREAM_STALL expected %0d", kind, result_resp[read_id], result_data[read_id], stall_kept));
      end
      status_expect(instance_address(1, INST_STATUS), lost_kept, "LINE_LOST after the reset");
      for (int k = 0; k < INSTANCES; k += 1 + (k == 0)) status_expect(instance_address(k, INST_STATUS), 0, "LINE_LOST of the other instances");
    end
    else if (kind != 0) begin
      wait_done(top_id, 600);
      wait_done(instance_id, 600);
      if (result_resp[top_id] !== OKAY || result_resp[instance_id] !== OKAY) error($sformatf("reset %0d: STATUS writes offered during it answered %b and %b", kind, result_resp[top_id], result_resp[instance_id]));
      if (accepted_at[top_id] <= released) error($sformatf("reset %0d: STATUS write accepted at %0d, while the core side was still in reset", kind, accepted_at[top_id]));
    end
    status_expect(TOP_STATUS, round == 0 || kind == 0 ? stall_kept : 0, "STREAM_STALL after the reset");
    status_expect(instance_address(1, INST_STATUS), round == 0 || kind == 0 ? lost_kept : 0, "LINE_LOST after the reset");
    axi_quiet();
  endtask

  task automatic test_sticky_resets();
    int noted;
    int order[3] = '{0, 2, 1};
    string names[3] = '{"axi_aresetn", "rst_n", "pll_lock loss"};
    string outcome[3] = '{"and LINE_LOST kept", "and LINE_LOST cleared", "kept, LINE_LOST cleared"};
    foreach (order[i]) begin
      int kind;
      kind = order[i];
      if (kind != 2) sticky_setup(noted);
      group_begin();
      for (int round = 0; round < 2; round++) begin
        if (kind == 2 && round == 1) stall_setup();
        sticky_reset(kind, round);

        // LOCK_LOST and STREAM_STALL are cleared apart, and LOCK stays
        if (kind == 2) begin
          status_expect(TOP_STATUS, round == 0, "after the lock loss", 32'h3, 32'h3);
          write(TOP_STATUS, round == 0 ? 32'h2 : 32'h4);
          status_expect(TOP_STATUS, round == 0, "after a write of the other bit", round == 0 ? 32'h1 : 32'h3, 32'h3);
          write(TOP_STATUS, 32'h6);
          status_expect(TOP_STATUS, 0, "after a write of both", 32'h1, 32'h3);
        end
      end
      group_end({names[kind], " in mid-traffic: STREAM_STALL ", outcome[kind], ", first access after it, a STATUS write offered during it"});
    end
  endtask

  task automatic test_sticky(string part);
    power_up();
    if (part == "sticky_stall" || part == "sticky") test_sticky_stall();
    if (part == "sticky") restart();
    if (part == "sticky_lost" || part == "sticky") test_sticky_lost();
    if (part == "sticky") restart();
    if (part == "sticky_resets" || part == "sticky") test_sticky_resets();
    $display("  %0d STATUS reads checked against the model, %0d of them left open by it", status_reads, status_reads_open);
  endtask

  // One process per run, so the simulator compiles twelve coroutines of moderate size in parallel
  // rather than one that holds every inlined call of the whole bench.
  bit run_started = 0;
  bit run_finished = 0;

  initial begin wait (run_started); if (test_name == "traffic") begin test_traffic(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "merge") begin test_merge(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "marks") begin test_marks(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "burst") begin test_burst(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "share") begin test_share(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "pulse") begin test_pulse(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "stall") begin test_stall(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "axi") begin test_axi(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "resets") begin test_resets(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "lock") begin test_lock(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name == "workload") begin test_workload(); run_finished = 1; end end
  initial begin wait (run_started); if (test_name inside {"mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet"}) begin test_mask(test_name); run_finished = 1; end end
  initial begin wait (run_started); if (test_name inside {"sticky", "sticky_stall", "sticky_lost", "sticky_resets"}) begin test_sticky(test_name); run_finished = 1; end end
  // The release 1.3 top keeps to twelve runs, so the mask and sticky tests share one.
  initial begin wait (run_started); if (test_name == "mask_sticky") begin test_mask("mask"); restart(); test_sticky("sticky"); run_finished = 1; end end

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  initial begin
    string reason;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < INSTANCES; k++) begin
      mode[k] = QUIET;
      rate[k] = 0;
      most_transitions[k] = 1;
      full_channels[k] = 0;
      full_first[k] = 0;
      full_gap[k] = 0;
      pulse_period[k] = 0;
      script_from[k] = 0;
      script_part[k] = 0;
      prime_at[k] = -1;
      lines_total[k] = 0;
      lines_since_reset[k] = 0;
      bank_lines_seen[k] = 0;
      for (int c = 0; c < CHANNELS; c++) level[k][c] = 0;
    end
    foreach (trc_sampler_feed::word[n]) trc_sampler_feed::word[n] = 8'h00;
    foreach (line_lost[k]) line_lost[k] = new($sformatf("LINE_LOST of instance %0d", k));
    $display("test %s, seed %0d, MERGE_WIDTH %0d, core period %0.3f ns", test_name, seed, MERGE_WIDTH, period_ns);
    if (!(test_name inside {"traffic", "merge", "marks", "burst", "share", "pulse", "stall", "axi", "resets", "lock", "workload", "mask", "mask_register", "mask_one", "mask_all", "mask_quantum", "mask_resets", "mask_meet", "mask_sticky",
                        "sticky", "sticky_stall", "sticky_lost", "sticky_resets"})) begin
      error($sformatf("no test named %s", test_name));
    end
    else begin
      run_started = 1;
      wait (run_finished);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_failure);
    end
    $finish;
  end

endmodule

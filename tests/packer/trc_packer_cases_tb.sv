// Directed packer and bank cases of trc_capture at several merge widths
`timescale 1ns/1ps

module trc_packer_bench #(
    parameter int MERGE_WIDTH = 5
) (
    output logic done,
    output int passed,
    output int failed
);

    // instance registers, word addresses
    localparam logic [9:0] CTRL = 10'h000;
    localparam logic [9:0] IDLE_INTERVAL = 10'h001;
    localparam logic [9:0] IDLE_TIMEOUT = 10'h002;
    localparam logic [9:0] STATUS = 10'h003;
    localparam logic [9:0] DROP_COUNT = 10'h004;
    localparam logic [9:0] MARK_COUNT = 10'h005;
    localparam logic [9:0] BANK_COUNT = 10'h006;
    localparam logic [9:0] LINE_DROP_COUNT = 10'h007;
    localparam logic [9:0] GLITCH_WIDTH = 10'h040;

    localparam logic [31:0] EMPTY_WORD = 32'hFFFF_FFFF;
    localparam int DRAIN_LIMIT = 4000;
    localparam int FULL_RATE = (MERGE_WIDTH < 8) ? MERGE_WIDTH : 8;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic [511:0] smp_data = '0;
    logic smp_sync = 1'b0;
    logic cfg_req_valid = 1'b0;
    logic cfg_req_write = 1'b0;
    logic [9:0] cfg_req_addr = '0;
    logic [3:0] cfg_req_strb = '0;
    logic [31:0] cfg_req_wdata = '0;
    logic [3:0] cfg_req_tag = '0;
    wire cfg_rsp_valid;
    wire [3:0] cfg_rsp_tag;
    wire [31:0] cfg_rsp_rdata;
    logic drn_req = 1'b0;
    wire drn_valid;
    wire [255:0] drn_data;
    wire drn_last;
    wire [9:0] drn_avail;

    always #0.5 clk = ~clk;

    trc_capture #(.MERGE_WIDTH(MERGE_WIDTH)) dut (
        .clk(clk),
        .rst(rst),
        .smp_data(smp_data),
        .smp_sync(smp_sync),
        .cfg_req_valid(cfg_req_valid),
        .cfg_req_write(cfg_req_write),
        .cfg_req_addr(cfg_req_addr),
        .cfg_req_strb(cfg_req_strb),
        .cfg_req_wdata(cfg_req_wdata),
        .cfg_req_tag(cfg_req_tag),
        .cfg_rsp_valid(cfg_rsp_valid),
        .cfg_rsp_tag(cfg_rsp_tag),
        .cfg_rsp_rdata(cfg_rsp_rdata),
        .drn_req(drn_req),
        .drn_valid(drn_valid),
        .drn_data(drn_data),
        .drn_last(drn_last),
        .drn_avail(drn_avail),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out()
    );

    // bench state
    // now counts the port cycles driven so far, so a value driven in cycle now is taken in at the
    // edge that ends it.
    int now = 0;
    int sync_cycle = 0;
    logic [63:0] level = '0;
    string problems[$];

    typedef struct packed {
        logic write;
        logic [9:0] addr;
        logic [3:0] strb;
        logic [31:0] data;
    } request_t;

    request_t requests[$];
    logic [3:0] next_tag = '0;
    logic [3:0] tags_owed[$];
    logic [31:0] response_data [16];
    int ctrl_cycle[$];
    bit ctrl_value[$];

    bit drain_on = 1'b0;
    int in_flight = 0;
    logic [255:0] lines[$];
    bit lasts[$];

    // expected transitions by cycle, channel and phase
    bit expected_level [int];
    bit expected_found [int];
    int cycle_expected [int];
    int cycle_found [int];
    bit cycle_sure [int];

    function automatic int record_key(int cycle, int channel, int phase);
        return cycle * 512 + channel * 8 + phase;
    endfunction

    function automatic void note(bit condition, string what);
        if (!condition)
            problems.push_back(what);
    endfunction

    // ENABLE as seen by the sample of a port cycle
    // A request driven in cycle w answers in w + 3, and the sample driven in cycle x is at the
    // input register in x + 1, so a CTRL write holds for every sample from w + 2 on. The samples of
    // w and w + 1 can fall on either side of it: 2 stands for that.
    function automatic int enable_state(int cycle);
        int state = 0;
        for (int i = 0; i < ctrl_cycle.size(); i++) begin
            if (cycle >= ctrl_cycle[i] + 2)
                state = ctrl_value[i];
            else if (cycle >= ctrl_cycle[i])
                state = 2;
        end
        return state;
    endfunction

    function automatic void expect_transition(int channel, int phase, bit new_level);
        int state = enable_state(now);
        int cycle = (now - sync_cycle) % (1 << 20);
        int key = record_key(cycle, channel, phase);
        if (state == 0)
            return;
        expected_level[key] = new_level;
        expected_found[key] = 1'b0;
        if (!cycle_expected.exists(cycle)) begin
            cycle_expected[cycle] = 0;
            cycle_found[cycle] = 0;
        end
        cycle_expected[cycle] += 1;
        cycle_sure[cycle] = state == 1;
    endfunction

    // one port cycle
    task automatic drive_words(input logic [511:0] words, input bit sync);
        request_t request;
        @(posedge clk);
        now += 1;
        if (sync)
            sync_cycle = now;
        for (int channel = 0; channel < 64; channel++) begin
            logic previous = level[channel];
            for (int phase = 0; phase < 8; phase++) begin
                if (words[8*channel + phase] != previous)
                    expect_transition(channel, phase, words[8*channel + phase]);
                previous = words[8*channel + phase];
            end
            level[channel] = previous;
        end
        smp_data <= words;
        smp_sync <= sync;

        if (requests.size() > 0) begin
            request = requests.pop_front();
            cfg_req_valid <= 1'b1;
            cfg_req_write <= request.write;
            cfg_req_addr <= request.addr;
            cfg_req_strb <= request.strb;
            cfg_req_wdata <= request.data;
            cfg_req_tag <= next_tag;
            tags_owed.push_back(next_tag);
            if (request.write && request.addr == CTRL && request.strb[0]) begin
                ctrl_cycle.push_back(now);
                ctrl_value.push_back(request.data[0]);
            end
            next_tag += 4'd1;
        end else begin
            cfg_req_valid <= 1'b0;
        end
    endtask

    // phase 0 toggles
    task automatic tick(input logic [63:0] toggles = '0, input bit sync = 1'b0);
        logic [511:0] words;
        for (int channel = 0; channel < 64; channel++)
            words[8*channel +: 8] = {8{level[channel] ^ toggles[channel]}};
        drive_words(words, sync);
    endtask

    task automatic quiet(input int cycles);
        repeat (cycles) tick();
    endtask

    function automatic logic [63:0] channels_below(int count);
        return (64'd1 << count) - 64'd1;
    endfunction

    // configuration bus
    task automatic queue_request(input bit write, input logic [9:0] addr, input logic [31:0] data,
                                 input logic [3:0] strb = 4'hF);
        requests.push_back('{write: write, addr: addr, strb: strb, data: data});
    endtask

    task automatic wait_answers();
        int cycles = 0;
        while ((requests.size() > 0 || tags_owed.size() > 0) && cycles < 40) begin
            tick();
            cycles += 1;
        end
        note(tags_owed.size() == 0, $sformatf("%0d configuration requests got no response", tags_owed.size()));
    endtask

    task automatic write_register(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
        queue_request(1'b1, addr, data, strb);
        wait_answers();
    endtask

    task automatic read_register(input logic [9:0] addr, output logic [31:0] data);
        logic [3:0] tag;
        queue_request(1'b0, addr, 32'd0);
        tag = next_tag + requests.size() - 1;
        wait_answers();
        data = response_data[tag];
    endtask

    logic [3:0] owed_tag;

    always @(posedge clk) begin
        if (!rst && cfg_rsp_valid === 1'b1) begin
            if (tags_owed.size() == 0) begin
                problems.push_back($sformatf("response with tag %0d and no request", cfg_rsp_tag));
            end else begin
                owed_tag = tags_owed.pop_front();
                if (cfg_rsp_tag !== owed_tag)
                    problems.push_back($sformatf("response tag %0d where %0d was owed", cfg_rsp_tag, owed_tag));
            end
            response_data[cfg_rsp_tag] = cfg_rsp_rdata;
        end
    end

    // drain port
    // A line comes back exactly three cycles after its request, and drn_avail counts a request
    // from that same cycle on, so the requests still in flight are the ones it does not count yet.
    always @(posedge clk) begin
        if (rst) begin
            in_flight = 0;
            drn_req <= 1'b0;
        end else begin
            in_flight = in_flight + int'(drn_req) - int'(drn_valid === 1'b1);
            if (in_flight < 0) begin
                problems.push_back("a line came back without a request");
                in_flight = 0;
            end
            drn_req <= drain_on && (int'(drn_avail) > in_flight);
            if (drn_valid === 1'b1) begin
                lines.push_back(drn_data);
                lasts.push_back(drn_last === 1'b1);
            end
        end
    end

    task automatic drain_all();
        int idle = 0;
        int cycles = 0;
        drain_on = 1'b1;
        while (idle < 8 && cycles < DRAIN_LIMIT) begin
            tick();
            cycles += 1;
            if (drn_avail == 10'd0 && in_flight == 0 && !drn_req)
                idle += 1;
            else
                idle = 0;
        end
        note(cycles < DRAIN_LIMIT, $sformatf("drain still busy after %0d cycles", DRAIN_LIMIT));
    endtask

    // case frame
    string only = "";

    function automatic bit wanted(string name);
        return only == "" || (name.len() >= only.len() && name.substr(0, only.len() - 1) == only);
    endfunction

    task automatic reset_dut();
        @(posedge clk);
        rst <= 1'b1;
        smp_data <= '0;
        smp_sync <= 1'b0;
        cfg_req_valid <= 1'b0;
        drain_on = 1'b0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        level = '0;
        sync_cycle = now;
        problems.delete();
        requests.delete();
        tags_owed.delete();
        ctrl_cycle.delete();
        ctrl_value.delete();
        lines.delete();
        lasts.delete();
        expected_level.delete();
        expected_found.delete();
        cycle_expected.delete();
        cycle_found.delete();
        cycle_sure.delete();

        // The partition loses a request in its first cycle out of reset.
        quiet(2);
    endtask

    task automatic end_case(string name, string rule);
        string text = "";
        if (problems.size() == 0) begin
            passed += 1;
            $display("ok %s", name);
        end else begin
            failed += 1;
            foreach (problems[i])
                text = {text, (i == 0) ? "" : "; ", problems[i]};
            $display("FAILED %s: %s; rule: %s", name, text, rule);
        end
    endtask

    // Sync, then ENABLE. Every sample driven after the return is surely enabled.
    task automatic start_capture(input int interval, input int timeout);
        write_register(IDLE_INTERVAL, interval);
        write_register(IDLE_TIMEOUT, timeout);
        tick('0, 1'b1);
        write_register(CTRL, 32'd1);
        quiet(2);
    endtask

    function automatic string status_text(logic [31:0] status);
        return $sformatf("STATUS %08h (bank 0 state %0d, bank 1 state %0d, LINE_LOST %0d)",
                         status, status[2:1], status[4:3], status[5]);
    endfunction

    // bank 0 handed over, bank 1 writing
    task automatic check_bank_one_writing();
        logic [31:0] status;
        logic [31:0] line_drops;
        read_register(STATUS, status);
        read_register(LINE_DROP_COUNT, line_drops);
        note(status[5:1] == 5'b00110, $sformatf("%s, bank 0 handed over (2) and bank 1 writing (1) expected",
                                                status_text(status)));
        note(line_drops == 0, $sformatf("LINE_DROP_COUNT %0d, 0 expected", line_drops));
    endtask

    // record decoding
    int found_transitions;
    int found_marks;
    int found_times;
    int found_lasts;

    // Decodes every drained line and, unless loose is set, matches its transitions to the ones
    // sent. A cycle at an ENABLE change must come out whole or not at all.
    function automatic void check_records(bit loose = 1'b0);
        int previous_cycle = -1;
        int unexpected = 0;
        int missing = 0;
        int partial = 0;
        string first_unexpected = "";
        found_transitions = 0;
        found_marks = 0;
        found_times = 0;
        found_lasts = 0;

        foreach (lines[i]) begin
            if (lasts[i])
                found_lasts += 1;
            for (int slot = 0; slot < 8; slot++) begin
                logic [31:0] word = lines[i][32*slot +: 32];
                int cycle = word[24:5];
                if (word == EMPTY_WORD) begin
                    continue;
                end else if (!word[31]) begin
                    int key = record_key(cycle, word[30:25], word[4:2]);
                    found_transitions += 1;
                    if (cycle < previous_cycle)
                        problems.push_back($sformatf("record %08h of cycle %0d after one of cycle %0d",
                                                     word, cycle, previous_cycle));
                    previous_cycle = cycle;
                    if (loose)
                        continue;
                    if (!expected_level.exists(key) || expected_found[key] || expected_level[key] != word[1]) begin
                        unexpected += 1;
                        if (first_unexpected == "")
                            first_unexpected = $sformatf("%08h", word);
                    end else begin
                        expected_found[key] = 1'b1;
                        cycle_found[cycle] += 1;
                    end
                end else if (word[4:2] == 3'b000 && !word[0]) begin
                    found_marks += 1;
                    if (cycle < previous_cycle)
                        problems.push_back($sformatf("idle mark %08h after a record of cycle %0d", word, previous_cycle));
                    previous_cycle = cycle;
                end else if (word[4:2] == 3'b001) begin
                    found_times += 1;
                    previous_cycle = -1;
                end else begin
                    problems.push_back($sformatf("reserved code %08h in line %0d slot %0d", word, i, slot));
                end
            end
        end

        if (loose)
            return;
        foreach (cycle_expected[cycle]) begin
            if (cycle_sure[cycle] && cycle_found[cycle] != cycle_expected[cycle])
                missing += cycle_expected[cycle] - cycle_found[cycle];
            else if (!cycle_sure[cycle] && cycle_found[cycle] != 0 && cycle_found[cycle] != cycle_expected[cycle])
                partial += 1;
        end
        note(unexpected == 0, $sformatf("%0d records drained that were never sent or came twice (first %s)",
                                        unexpected, first_unexpected));
        note(missing == 0, $sformatf("%0d transitions of enabled cycles missing from the %0d lines drained",
                                     missing, lines.size()));
        note(partial == 0, $sformatf("%0d cycles at an ENABLE change drained in part", partial));
    endfunction

    // the line that holds a transition, or -1
    function automatic int line_of(int cycle, int channel);
        foreach (lines[i])
            for (int slot = 0; slot < 8; slot++) begin
                logic [31:0] word = lines[i][32*slot +: 32];
                if (!word[31] && word[24:5] == cycle[19:0] && word[30:25] == channel[5:0])
                    return i;
            end
        return -1;
    endfunction

    function automatic logic [31:0] transition_word(int channel, int cycle, int phase, bit new_level, bit glitch);
        return {1'b0, channel[5:0], cycle[19:0], phase[2:0], new_level, glitch};
    endfunction

    // Line format
    // One cycle with three transitions, one of them a glitch, flushed by the idle timeout into a
    // bank of its own and drained.
    task automatic case_line_format();
        string name = "line-format";
        logic [511:0] words;
        logic [255:0] line;
        logic [31:0] value;
        logic [31:0] expected [3];
        int cycle;
        if (!wanted(name))
            return;
        reset_dut();
        write_register(GLITCH_WIDTH + 10, 32'd3);
        start_capture(0, 4);
        drain_on = 1'b1;
        quiet(6);

        words = '0;
        words[8*2 +: 8] = 8'b1111_1000;
        words[8*40 +: 8] = 8'b0000_0010;
        drive_words(words, 1'b0);
        cycle = now - sync_cycle;
        words[8*40 +: 8] = 8'b0000_0000;
        words[8*2 +: 8] = 8'b1111_1111;
        repeat (30) drive_words(words, 1'b0);

        // channel 40 rises at phase 1 and falls a step later, a glitch against width 3
        expected[0] = transition_word(40, cycle, 1, 1'b1, 1'b0);
        expected[1] = transition_word(40, cycle, 2, 1'b0, 1'b1);
        expected[2] = transition_word(2, cycle, 3, 1'b1, 1'b0);
        note(lines.size() == 1, $sformatf("%0d lines drained, one expected", lines.size()));
        if (lines.size() > 0) begin
            line = lines[0];
            note(line[31:0] == 32'h8000_0006, $sformatf("slot 0 %08h, a time record with the sync flag (80000006) expected",
                                                     line[31:0]));
            for (int slot = 1; slot <= 3; slot++)
                note(line[32*slot +: 32] == expected[slot - 1],
                     $sformatf("slot %0d %08h, %08h expected", slot, line[32*slot +: 32], expected[slot - 1]));
            note(line[255:128] == {4{EMPTY_WORD}}, $sformatf("slots 4 to 7 %h, empty words expected", line[255:128]));
            note(lasts[0], "the bank's only line came without drn_last");
        end
        read_register(BANK_COUNT, value);
        note(value == 1, $sformatf("BANK_COUNT %0d, 1 expected", value));
        read_register(STATUS, value);
        note(value == 32'h1, $sformatf("%s after the drain, 00000001 expected", status_text(value)));
        end_case(name, "records follow a time record in slot order, and a flushed line is padded with empty words");
    endtask

    // Idle-timeout hand-over while another is in flight
    // A burst of 40 lines, then the timeout hands bank 0 over. A single transition after gap idle
    // cycles opens bank 1, and the timeout flushes it one cycle later, with bank 0 handed over and
    // not drained. Bank 1 must stay in writing and take the 60 lines that follow.
    task automatic case_idle_handover(int gap);
        string name = $sformatf("idle-handover-w%0d-gap%0d", MERGE_WIDTH, gap);
        logic [31:0] drops;
        if (!wanted(name))
            return;
        reset_dut();
        start_capture(0, 1);

        repeat (40 * 8 / FULL_RATE) tick(channels_below(FULL_RATE));
        quiet(1 + gap);
        tick(64'd1 << 20);
        quiet(1);
        repeat (60 * 8 / FULL_RATE) tick(channels_below(FULL_RATE));
        quiet(40);

        check_bank_one_writing();
        read_register(DROP_COUNT, drops);
        note(drops == 0, $sformatf("DROP_COUNT %0d, 0 expected", drops));

        write_register(CTRL, 32'd0);
        quiet(10);
        drain_all();
        check_records();
        note(found_lasts == 2, $sformatf("%0d lines with drn_last, one for each bank expected", found_lasts));
        end_case(name, "an idle timeout hands a bank over only when the other bank is empty, and a line is dropped only when its bank is full and the other bank not empty");
    endtask

    // Idle timeout after a full bank
    // Three transitions a cycle. For some lengths the burst ends in the cycle that writes bank 0's
    // last line and leaves records over for bank 1, whose line the timeout flushes while bank 0 is
    // handed over. A burst of four lines follows.
    task automatic case_timeout_after_full(int timeout, int length);
        string name = $sformatf("timeout-after-full-t%0d-n%0d", timeout, length);
        if (!wanted(name))
            return;
        reset_dut();
        start_capture(0, timeout);

        repeat (length) tick(channels_below(3));
        quiet(timeout);
        repeat (11) tick(channels_below(3));
        quiet(40);

        check_bank_one_writing();
        write_register(CTRL, 32'd0);
        quiet(10);
        drain_all();
        check_records();
        end_case(name, "an idle timeout hands a bank over only when the other bank is empty, and a line is dropped only when its bank is full and the other bank not empty");
    endtask

    // Stop and restart
    // The burst runs up to the CTRL write that stops capture, so the stop hands bank 0 over. ENABLE
    // is written 1 again restart cycles later, and one transition follows offset cycles after that.
    // Bank 0 gets about 38 lines, more than the read-ahead buffer takes, so it stays handed over
    // while the drain is idle.
    task automatic case_stop_restart(int restart, int offset);
        string name = $sformatf("stop-restart-after%0d-toggle%0d", restart, offset);
        if (!wanted(name))
            return;
        reset_dut();
        start_capture(0, 1);

        repeat (99) tick(channels_below(3));
        queue_request(1'b1, CTRL, 32'd0);
        tick(channels_below(3));
        quiet(restart - 1);
        queue_request(1'b1, CTRL, 32'd1);
        quiet(1 + offset);
        tick(64'd1 << 20);
        quiet(1);
        repeat (11) tick(channels_below(3));
        quiet(40);

        check_bank_one_writing();
        write_register(CTRL, 32'd0);
        quiet(10);
        drain_all();
        check_records();
        end_case(name, "a stop hands bank 0 over, and after the restart an idle timeout hands bank 1 over only when bank 0 is empty");
    endtask

    // IDLE_TIMEOUT written around two records
    // Records on channel 3 in cycle c and on channel 9 in cycle c + gap, and the write driven in
    // cycle c + offset. same_line tells whether both records belong in one line.
    task automatic timeout_change(int old_timeout, int new_timeout, int offset, int gap, bit same_line);
        int first_cycle;
        int second_cycle;
        int first_line;
        int second_line;
        reset_dut();
        start_capture(0, old_timeout);
        drain_on = 1'b1;
        quiet(12);

        for (int step = -8; step <= 60; step++) begin
            if (step == offset)
                queue_request(1'b1, IDLE_TIMEOUT, new_timeout);
            if (step == 0) begin
                tick(64'd1 << 3);
                first_cycle = now - sync_cycle;
            end else if (step == gap) begin
                tick(64'd1 << 9);
                second_cycle = now - sync_cycle;
            end else begin
                tick();
            end
        end
        write_register(CTRL, 32'd0);
        quiet(10);
        drain_all();
        check_records();

        first_line = line_of(first_cycle, 3);
        second_line = line_of(second_cycle, 9);
        if (first_line < 0 || second_line < 0)
            return;
        if (!same_line) begin
            note(first_line != second_line, $sformatf("the records of cycles %0d and %0d share a line",
                                                      first_cycle, second_cycle));
            return;
        end
        note(first_line == second_line, $sformatf("the records of cycles %0d and %0d in separate lines (%0d lines drained), one line expected",
                                                  first_cycle, second_cycle, lines.size()));
        if (lines.size() == 1)
            note(lines[0][31] && lines[0][4:2] == 3'b001
                 && lines[0][63:32] == transition_word(3, first_cycle, 0, 1'b1, 1'b0)
                 && lines[0][95:64] == transition_word(9, second_cycle, 0, 1'b1, 1'b0)
                 && lines[0][255:96] == {5{EMPTY_WORD}},
                 $sformatf("line %h, a time record, the two records and five empty words expected", lines[0]));
    endtask

    task automatic case_timeout_from_zero(int offset);
        string name = $sformatf("timeout-from-zero-off%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
        if (!wanted(name))
            return;
        timeout_change(0, 4, offset, 2, 1'b1);
        end_case(name, "IDLE_TIMEOUT 0 never flushes and 4 flushes after four cycles without a record, so one idle cycle flushes nothing");
    endtask

    task automatic case_timeout_raise();
        string name = "timeout-raise-3-to-10";
        if (!wanted(name))
            return;
        timeout_change(3, 10, 0, 5, 1'b1);
        end_case(name, "IDLE_TIMEOUT 10, in effect by the second idle cycle, does not flush in four idle cycles");
    endtask

    task automatic case_timeout_lower();
        string name = "timeout-lower-12-to-3";
        if (!wanted(name))
            return;
        timeout_change(12, 3, 1, 5, 1'b0);
        end_case(name, "IDLE_TIMEOUT 3, in effect by the third idle cycle, flushes after three idle cycles counted from the record");
    endtask

    task automatic case_timeout_lower_short();
        string name = "timeout-lower-12-to-3-short";
        if (!wanted(name))
            return;
        timeout_change(12, 3, 1, 3, 1'b1);
        end_case(name, "IDLE_TIMEOUT 3 does not flush after two idle cycles");
    endtask

    // Idle marks at the packer's limit
    // Eight transitions every cycle and IDLE_INTERVAL 1 keep a waited mark in the last slot, and
    // bank starts add time records until the packer's 15-word limit drops the latest record of a
    // cycle. Below width 8 a cycle brings too few words for that, so sync_each adds a sync, and a
    // time record, to every cycle.
    task automatic case_marks_limit(bit sync_each, int cycles);
        string name = $sformatf("marks-limit-w%0d%s", MERGE_WIDTH, sync_each ? "-sync" : "");
        int per_group [int];
        int group;
        int first_cycle;
        int short_groups;
        logic [31:0] marks;
        logic [31:0] line_drops;
        logic [31:0] banks;
        if (!wanted(name))
            return;
        reset_dut();
        start_capture(1, 256);
        drain_on = 1'b1;

        first_cycle = now + 1 - sync_cycle;
        repeat (cycles) tick(channels_below(8), sync_each);
        write_register(CTRL, 32'd0);
        quiet(10);
        drain_all();
        check_records(1'b1);

        // Records of each burst cycle, by cycle field or, with a sync every cycle, between sync
        // time records. A cycle short of records shows a drop at the limit.
        group = -1;
        foreach (lines[i])
            for (int slot = 0; slot < 8; slot++) begin
                logic [31:0] word = lines[i][32*slot +: 32];
                if (word == EMPTY_WORD)
                    continue;
                if (word[31] && word[4:2] == 3'b001) begin
                    if (sync_each && word[1])
                        group += 1;
                    continue;
                end
                if (!sync_each)
                    group = word[24:5];
                if (!per_group.exists(group))
                    per_group[group] = 0;
                per_group[group] += 1;
            end
        short_groups = 0;
        for (int index = 0; index < cycles; index++) begin
            int key = sync_each ? index + 1 : first_cycle + index;
            if (!per_group.exists(key) || per_group[key] < FULL_RATE)
                short_groups += 1;
        end

        read_register(MARK_COUNT, marks);
        read_register(LINE_DROP_COUNT, line_drops);
        read_register(BANK_COUNT, banks);
        note(line_drops == 0, $sformatf("LINE_DROP_COUNT %0d, so some lines were never drained", line_drops));
        note(marks == found_marks, $sformatf("MARK_COUNT %0d against %0d idle marks in the %0d lines drained",
                                             marks, found_marks, lines.size()));
        note(short_groups >= 1, $sformatf("no cycle short of records over %0d banks, so the run never reached the packer's limit",
                                          banks));
        end_case(name, "MARK_COUNT counts the idle marks written, and a record dropped at the 15-word limit is not written");
    endtask

    initial begin
        done = 1'b0;
        passed = 0;
        failed = 0;
        void'($value$plusargs("case=%s", only));
        repeat (2) @(posedge clk);

        case (MERGE_WIDTH)
            4: begin
                for (int gap = 0; gap < 4; gap++)
                    case_idle_handover(gap);
            end
            5: begin
                case_line_format();
                for (int timeout = 1; timeout <= 3; timeout++)
                    for (int length = 680; length <= 687; length++)
                        case_timeout_after_full(timeout, length);
                for (int restart = 1; restart <= 2; restart++)
                    for (int offset = 0; offset <= 2; offset++)
                        case_stop_restart(restart, offset);
                for (int offset = -6; offset <= 10; offset++)
                    case_timeout_from_zero(offset);
                case_timeout_raise();
                case_timeout_lower();
                case_timeout_lower_short();
            end
            7: case_marks_limit(1'b1, 3000);
            8: begin
                for (int gap = 0; gap < 4; gap++)
                    case_idle_handover(gap);
                case_marks_limit(1'b0, 3000);
            end
            default: ;
        endcase
        done = 1'b1;
    end

endmodule

module trc_packer_cases_tb;

    wire [3:0] done;
    int passed [4];
    int failed [4];

    trc_packer_bench #(.MERGE_WIDTH(4)) bench_w4 (.done(done[0]), .passed(passed[0]), .failed(failed[0]));
    trc_packer_bench #(.MERGE_WIDTH(5)) bench_w5 (.done(done[1]), .passed(passed[1]), .failed(failed[1]));
    trc_packer_bench #(.MERGE_WIDTH(7)) bench_w7 (.done(done[2]), .passed(passed[2]), .failed(failed[2]));
    trc_packer_bench #(.MERGE_WIDTH(8)) bench_w8 (.done(done[3]), .passed(passed[3]), .failed(failed[3]));

    initial begin
        int total_passed;
        int total_failed;
        wait (done == 4'hF);
        total_passed = passed.sum();
        total_failed = failed.sum();
        $display("packer: %0d passed, %0d failed", total_passed, total_failed);
        if (total_failed > 0)
            $error("packer cases failed");
        $finish;
    end

endmodule

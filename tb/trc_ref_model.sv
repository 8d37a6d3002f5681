package trc_ref_model;

  localparam int CHANNELS = 64;
  localparam int MARK_WAIT = 64;
  localparam int BANK_LINES = 256;
  localparam int PACKER_WORDS = 15;
  localparam int DROP_NOTICE = 3;
  localparam logic [31:0] EMPTY_SLOT = 32'hFFFF_FFFF;

  // record codes

  function automatic logic [31:0] transition_word(int channel, longint cycle, int phase, bit level, bit glitch);
    return {1'b0, 6'(channel), 20'(cycle), 3'(phase), level, glitch};
  endfunction

  function automatic logic [31:0] mark_word(int channel, longint cycle, bit level);
    return {1'b1, 6'(channel), 20'(cycle), 3'b000, level, 1'b0};
  endfunction

  function automatic logic [31:0] time_word(longint t, bit sync, bit dropped);
    logic [44:0] local_time;
    local_time = 45'(t);
    return {1'b1, local_time[44:39], local_time[38:19], 3'b001, sync, dropped};
  endfunction

  function automatic bit is_time(logic [31:0] w);
    return w[31] && w[4:2] == 3'b001;
  endfunction

  function automatic bit is_record(logic [31:0] w);
    return !w[31] || (w[4:2] == 3'b000);
  endfunction

  function automatic longint time_of(logic [31:0] w);
    return longint'({w[30:5], 19'd0});
  endfunction

  // Every legal code: transition, mark with bit 0 clear, time record, empty slot.
  function automatic bit is_legal(logic [31:0] w);
    if (!w[31]) return 1;
    if (w == EMPTY_SLOT) return 1;
    if (w[4:2] == 3'b001) return 1;
    if (w[4:2] == 3'b000 && !w[0]) return 1;
    return 0;
  endfunction

  // DRAIN_MASK (added in release 1.1): bits 3:0 only, byte 0 written when wstrb[0] is 1
  localparam logic [3:0] DRAIN_MASK_RESET = 4'hF;

  function automatic logic [3:0] drain_mask_write(logic [3:0] mask, logic [31:0] data, logic [3:0] strb);
    return strb[0] ? data[3:0] : mask;
  endfunction

  function automatic logic [31:0] drain_mask_word(logic [3:0] mask);
    return {28'd0, mask};
  endfunction

  // Sticky STATUS bits (added in release 1.3)
  localparam int STREAM_STALL_BIT = 2;
  localparam int LINE_LOST_BIT = 5;
  localparam int STREAM_FIFO_LINES = 12;

  // A change of one sticky bit at some core edge between lo and hi. A span changes it at every edge
  // from lo to hi. An event that is not sure may not happen at all.
  typedef struct {
    bit set;
    bit span;
    bit sure;
    longint lo;
    longint hi;
  } trc_sticky_event;

  // One sticky bit as a list of sets and clears whose edges are known within windows. The bit is 1
  // after edge t when the latest change at or before t is a set, and a set beats a clear at the same
  // edge. A read is answered with the values that some placement of the events allows.
  class trc_sticky;
    string name;
    trc_sticky_event events[$];

    function new(string name);
      this.name = name;
    endfunction

    function void add(bit set, bit span, bit sure, longint lo, longint hi);
      trc_sticky_event e;
      int last;
      last = events.size() - 1;

      // adjacent single-edge changes of one kind merge into one event with the same outcome
      if (last >= 0 && events[last].set == set && events[last].sure == sure && events[last].hi + 1 == lo &&
          (events[last].span == span || lo == hi) && (span || !sure)) begin
        events[last].hi = hi;
        return;
      end
      e.set = set;
      e.span = span;
      e.sure = sure;
      e.lo = lo;
      e.hi = hi;
      events.push_back(e);
    endfunction

    function void set_at(longint at);
      add(1, 1, 1, at, at);
    endfunction

    function void maybe_set(longint at);
      add(1, 0, 0, at, at);
    endfunction

    function void set_within(longint lo, longint hi, bit sure = 1);
      add(1, 0, sure, lo, hi);
    endfunction

    function void clear_within(longint lo, longint hi, bit sure = 1);
      add(0, 0, sure, lo, hi);
    endfunction

    function void clear_span(longint lo, longint hi);
      add(0, 1, 1, lo, hi);
    endfunction

    // the latest edge at or before t of one kind, -1 if none; late places each event as late as it
    // can go, else as early, and taken says whether events that need not happen are counted
    function longint latest(bit set, longint t, bit late, bit taken);
      longint best;
      best = -1;
      foreach (events[i]) begin
        trc_sticky_event e;
        longint at;
        e = events[i];
        if (e.set != set || e.lo > t) continue;
        if (e.span) at = (e.hi < t) ? e.hi : t;
        else if (!taken && (!e.sure || e.hi > t)) continue;
        else if (late) at = (e.hi < t) ? e.hi : t;
        else at = e.lo;
        if (at > best) best = at;
      end
      return best;
    endfunction

    function bit value_after(longint t, bit high);
      longint set_edge;
      longint clear_edge;
      set_edge = latest(1, t, high, high);
      clear_edge = latest(0, t, !high, !high);
      return set_edge >= 0 && set_edge >= clear_edge;
    endfunction

    // values a read can return when it samples the bit after some edge from lo to hi
    function void predict(longint lo, longint hi, output bit can_zero, output bit can_one);
      can_zero = 0;
      can_one = 0;
      for (longint t = lo; t <= hi; t++) begin
        if (value_after(t, 1)) can_one = 1;
        if (!value_after(t, 0)) can_zero = 1;
      end
    endfunction

    // the last edge at which the bit is sure to have been set, -1 if none
    function longint last_sure_set();
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].set && events[i].sure && events[i].lo == events[i].hi) return events[i].hi;
        if (events[i].set && events[i].span) return events[i].hi;
      end
      return -1;
    endfunction
  endclass

  // Grant runs of the trace stream: consecutive lines of one instance
  typedef struct {
    int instance_id;
    int lines;
  } trc_run;

  function automatic void split_runs(int sent[$], int from, output trc_run runs[$]);
    runs.delete();
    for (int i = from; i < sent.size(); i++) begin
      if (runs.size() > 0 && runs[runs.size() - 1].instance_id == sent[i]) begin
        runs[runs.size() - 1].lines++;
      end
      else begin
        trc_run run;
        run.instance_id = sent[i];
        run.lines = 1;
        runs.push_back(run);
      end
    end
  endfunction

  function automatic string describe(logic [31:0] w);
    if (w == EMPTY_SLOT) return "empty";
    if (is_time(w)) return $sformatf("time T=%0h sync=%0d dropped=%0d", time_of(w), w[1], w[0]);
    if (w[31]) return $sformatf("mark ch%0d cycle=%0d level=%0d", w[30:25], w[24:5], w[1]);
    return $sformatf("transition ch%0d cycle=%0d phase=%0d level=%0d glitch=%0d", w[30:25], w[24:5], w[4:2], w[1], w[0]);
  endfunction

  // Decoder of absolute time from the stream, as the specification's Decoding section gives it.
  class trc_decoder;
    longint base = -1;
    longint previous = -1;
    bit fresh = 0;

    function void take_time(logic [31:0] w);
      base = time_of(w);
      fresh = 1;
    endfunction

    function longint take_record(logic [31:0] w);
      longint cycle;
      longint start;
      longint t;
      cycle = longint'(w[24:5]);
      if (base < 0) return -1;
      if (fresh) begin
        start = base - (longint'(1) << 17);
        t = start + ((cycle - start) & 64'hF_FFFF);
      end
      else begin
        t = previous + ((cycle - previous) & 64'hF_FFFF);
      end
      fresh = 0;
      previous = t;
      return t;
    endfunction
  endclass

  // One instance from one reset or start of capture to the next: stimulus, model and comparison.
  class trc_epoch;
    int instance_id;
    int merge_width;
    string name;

    // stimulus
    longint first = -1;
    longint syncs[$];
    longint enable_at = -1;
    longint enable_lo = -1;
    longint merge_until = -1;
    longint stop_lo = -1;
    longint stop_hi = -1;
    bit truncated = 0;
    int glitch_width[CHANNELS];
    int idle_interval = 'h1000;
    int idle_timeout = 'h100;
    int cycle_event[$];
    byte unsigned event_channel[$];
    byte unsigned event_word[$];
    bit logged_level[CHANNELS];

    // merge results, per cycle from first
    logic [31:0] rec_word[$];
    longint rec_time[$];
    longint rec_sample[$];
    int group_first[$];
    longint merge_drops;
    longint drops_least;
    int cycle_drops[$];
    longint marks;
    longint marks_least;
    longint worst_mark_wait;

    // packer results
    logic [31:0] line_word[$];
    longint line_time[$];
    bit line_tr[$];
    bit line_last[$];
    longint packer_drops;
    longint banks;
    int store_limit;
    longint line_drops;
    int drop_known_at;
    longint drop_sample[$];

    // observed stream
    logic [31:0] seen_word[$];
    bit seen_last[$];

    // outcome
    int errors;
    string first_error;
    bit loose;
    longint time_offset;
    longint records_seen;
    longint skipped;
    int sync_misses;

    function new(int instance_id, int merge_width, longint first);
      this.instance_id = instance_id;
      this.merge_width = merge_width;
      this.first = first;
      name = $sformatf("instance %0d", instance_id);
      foreach (glitch_width[c]) glitch_width[c] = 0;
      foreach (logged_level[c]) logged_level[c] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= 3) $display("  %s: %s", name, text);
    endfunction

    // stimulus log, one call per launched sample
    function void log_cycle(longint sample, logic [7:0] words[CHANNELS]);
      if (sample != first + cycle_event.size()) begin
        fail($sformatf("stimulus log out of step at sample %0d", sample));
      end
      cycle_event.push_back(event_word.size());
      for (int c = 0; c < CHANNELS; c++) begin
        if (words[c] != {8{logged_level[c]}}) begin
          event_channel.push_back(8'(c));
          event_word.push_back(words[c]);
        end
        logged_level[c] = words[c][7];
      end
    endfunction

    function longint last_sample();
      return first + cycle_event.size() - 1;
    endfunction

    function longint sync_base(longint sample);
      longint base;
      base = first;
      foreach (syncs[i]) begin
        if (syncs[i] <= sample) base = syncs[i];
      end
      return base;
    endfunction

    function bit enabled(longint sample, longint stop_at);
      if (enable_at < 0 || sample < enable_at) return 0;
      if (stop_at >= 0 && sample >= stop_at) return 0;
      return 1;
    endfunction

    // Detectors, idle marks and merge, cycle by cycle. Records of cycles up to stop_hi are kept, the packer cuts them.
    function void merge();
      bit level[CHANNELS];
      int distance[CHANNELS];
      longint last_record[CHANNELS];
      bit wrote[CHANNELS];
      logic [7:0] word[CHANNELS];
      logic [31:0] found[$];
      int found_channel[$];
      longint request_from[CHANNELS];
      longint stop_at;
      int mark;
      int kept;
      int first_event;
      int end_event;
      int last_phase[CHANNELS];

      stop_at = stop_hi;
      rec_word.delete();
      rec_time.delete();
      rec_sample.delete();
      group_first.delete();
      cycle_drops.delete();
      merge_drops = 0;
      marks = 0;
      worst_mark_wait = 0;
      foreach (level[c]) begin
        level[c] = 0;
        distance[c] = 255;
        last_record[c] = 0;
        request_from[c] = -1;
      end

      for (int offset = 0; offset < cycle_event.size(); offset++) begin
        longint sample;
        longint cycle;
        sample = first + offset;
        if (merge_until >= 0 && sample > merge_until) break;
        cycle = sample - sync_base(sample);
        first_event = cycle_event[offset];
        end_event = (offset + 1 < cycle_event.size()) ? cycle_event[offset + 1] : event_word.size();
        group_first.push_back(rec_word.size());
        cycle_drops.push_back(0);
        foreach (word[c]) word[c] = {8{level[c]}};
        for (int e = first_event; e < end_event; e++) word[event_channel[e]] = event_word[e];
        if (enable_at >= 0 && sample == enable_at) begin
          foreach (last_record[c]) last_record[c] = sample;
          foreach (request_from[c]) request_from[c] = -1;
        end

        // transitions in phase, then channel order
        found.delete();
        found_channel.delete();
        for (int e = first_event; e < end_event; e++) last_phase[event_channel[e]] = -1;
        for (int phase = 0; phase < 8; phase++) begin
          for (int e = first_event; e < end_event; e++) begin
            int c;
            bit previous_level;
            int width;
            c = event_channel[e];
            previous_level = (phase == 0) ? level[c] : word[c][phase - 1];
            if (word[c][phase] != previous_level) begin
              if (last_phase[c] >= 0) width = phase - last_phase[c];
              else width = (distance[c] + phase > 255) ? 255 : distance[c] + phase;
              last_phase[c] = phase;
              found.push_back(transition_word(c, cycle, phase, word[c][phase],
                                              glitch_width[c] != 0 && width < glitch_width[c]));
              found_channel.push_back(c);
            end
          end
        end

        // detector state runs whether or not capture is enabled
        foreach (level[c]) begin
          level[c] = word[c][7];
          if (distance[c] + 8 > 255) distance[c] = 255;
          else distance[c] = distance[c] + 8;
        end
        for (int e = first_event; e < end_event; e++) begin
          int c;
          c = event_channel[e];
          if (last_phase[c] >= 0) distance[c] = 8 - last_phase[c];
        end

        if (!enabled(sample, stop_at)) continue;

        // idle marks, at most one a cycle, a waited request ahead of the others
        // A wait counts from the first cycle of the request, so it is count - IDLE_INTERVAL while the interval holds still.
        mark = -1;
        foreach (request_from[c]) begin
          if (idle_interval == 0 || sample - last_record[c] < idle_interval) request_from[c] = -1;
          else if (request_from[c] < 0) request_from[c] = sample;
        end
        for (int c = 0; c < CHANNELS && mark < 0; c++) begin
          if (request_from[c] >= 0 && sample - request_from[c] >= MARK_WAIT) mark = c;
        end
        for (int c = 0; c < CHANNELS && mark < 0 && found.size() < merge_width; c++) begin
          if (request_from[c] >= 0) mark = c;
        end
        kept = found.size();
        if (kept > merge_width) kept = merge_width;
        if (mark >= 0 && kept == merge_width) kept = merge_width - 1;
        merge_drops += found.size() - kept;
        cycle_drops[offset] = found.size() - kept;
        foreach (wrote[c]) wrote[c] = 0;
        for (int i = 0; i < kept; i++) begin
          rec_word.push_back(found[i]);
          rec_time.push_back(cycle);
          rec_sample.push_back(sample);
          wrote[found_channel[i]] = 1;
        end
        if (mark >= 0) begin
          if (sample - request_from[mark] > worst_mark_wait) worst_mark_wait = sample - request_from[mark];
          rec_word.push_back(mark_word(mark, cycle, word[mark][7]));
          rec_time.push_back(cycle);
          rec_sample.push_back(sample);
          marks++;
          wrote[mark] = 1;
        end
        // a record ends the request as well, which matters at an interval of 1
        foreach (wrote[c]) begin
          if (wrote[c]) begin
            last_record[c] = sample;
            request_from[c] = -1;
          end
        end
      end
    endfunction

    // marks and merge drops of the cycles before a stop
    function void count_before(longint stop_at, output longint mark_count, output longint drop_count);
      mark_count = 0;
      drop_count = 0;
      foreach (rec_word[i]) begin
        if (rec_word[i][31] && (stop_at < 0 || rec_sample[i] < stop_at)) mark_count++;
      end
      foreach (cycle_drops[offset]) begin
        if (stop_at < 0 || first + offset < stop_at) drop_count += cycle_drops[offset];
      end
    endfunction

    function bit seen_last_at(int line);
      if (line < seen_last.size()) return seen_last[line];
      return 0;
    endfunction

    // Packer: time records, the 15-word limit, lines, flushes and bank hand-over.
    // A hand-over on idle timeout depends on the drain, so it is taken from the observed stream.
    // With stored_banks at 0 or more, no bank is emptied after that many have been written, so every
    // later line is dropped and only counted (see complete_line).
    function void pack(longint stop_at, int stored_banks = -1);
      logic [31:0] carry[$];
      longint carry_time[$];
      bit carry_tr[$];
      logic [31:0] words[$];
      longint words_time[$];
      bit words_tr[$];
      bit bank_start;
      bit open_first;
      bit enable_pending;
      bit sync_pending;
      int lines_in_bank;
      longint idle;
      int sync_index;

      line_word.delete();
      line_time.delete();
      line_tr.delete();
      line_last.delete();
      packer_drops = 0;
      banks = 0;
      bank_start = 1;
      open_first = 0;
      enable_pending = 0;
      sync_pending = 0;
      lines_in_bank = 0;
      idle = 0;
      sync_index = 0;
      store_limit = (stored_banks < 0) ? -1 : stored_banks * BANK_LINES;
      line_drops = 0;
      drop_known_at = -1;
      drop_sample.delete();

      for (int offset = 0; offset < group_first.size(); offset++) begin
        longint sample;
        int count;
        int start;
        bit carry_empty;
        bit lead_time;
        bit stopping;
        bit started_inside;
        sample = first + offset;
        if (sample == enable_at) enable_pending = 1;
        while (sync_index < syncs.size() && syncs[sync_index] <= sample) begin
          if (syncs[sync_index] == sample) sync_pending = 1;
          sync_index++;
        end
        if (drop_known_at >= 0 && offset >= drop_known_at) begin
          bank_start = 1;
          drop_known_at = -1;
        end
        stopping = stop_at >= 0 && sample >= stop_at;
        start = group_first[offset];
        count = (offset + 1 < group_first.size()) ? group_first[offset + 1] - start : rec_word.size() - start;
        if (!enabled(sample, stop_at)) count = 0;

        if (stopping) begin
          if (carry.size() > 0) begin
            complete_line(carry, carry_time, carry_tr, 1, open_first, offset);
            lines_in_bank++;
          end
          if (lines_in_bank > 0 && !dropping()) begin
            line_last[line_last.size() - 1] = 1;
            banks++;
          end
          break;
        end

        // A bank start with an empty carry puts its time record in slot 0. With words still carried,
        // the open line is completed first and the time record opens the next line (below).
        carry_empty = carry.size() == 0;
        lead_time = count > 0 && (enable_pending || sync_pending || (carry_empty && bank_start));
        if (carry_empty && count > 0) begin
          open_first = bank_start;
          if (bank_start) lines_in_bank = 0;
          bank_start = 0;
        end
        words.delete();
        words_time.delete();
        words_tr.delete();
        foreach (carry[i]) begin
          words.push_back(carry[i]);
          words_time.push_back(carry_time[i]);
          words_tr.push_back(carry_tr[i]);
        end
        if (lead_time) begin
          words.push_back(time_word(sample - sync_base(sample), sync_pending, 0));
          words_time.push_back(sample - sync_base(sample));
          words_tr.push_back(1);
          enable_pending = 0;
          sync_pending = 0;
        end
        for (int i = 0; i < count; i++) begin
          if (words.size() < PACKER_WORDS) begin
            words.push_back(rec_word[start + i]);
            words_time.push_back(rec_time[start + i]);
            words_tr.push_back(0);
          end
          else begin
            packer_drops++;
          end
        end

        // A line that fills the bank, or completes a carried line while a bank start waits, starts the
        // next line in the same cycle, so the words left over follow a time record of their own, and
        // the 15-word limit takes this cycle's latest records.
        if (words.size() > 8 && (lines_in_bank == BANK_LINES - 1 || (!carry_empty && bank_start))) begin
          words.insert(8, time_word(sample - sync_base(sample), 0, 0));
          words_time.insert(8, sample - sync_base(sample));
          words_tr.insert(8, 1);
          while (words.size() > PACKER_WORDS) begin
            void'(words.pop_back());
            void'(words_time.pop_back());
            void'(words_tr.pop_back());
            packer_drops++;
          end
          started_inside = 1;
          bank_start = 0;
        end
        else begin
          started_inside = 0;
        end

        carry.delete();
        carry_time.delete();
        carry_tr.delete();
        if (words.size() >= 8) begin
          logic [31:0] line[$];
          longint line_times[$];
          bit line_trs[$];
          for (int i = 0; i < 8; i++) begin
            line.push_back(words[i]);
            line_times.push_back(words_time[i]);
            line_trs.push_back(words_tr[i]);
          end
          complete_line(line, line_times, line_trs, 0, open_first, offset);
          lines_in_bank++;
          for (int i = 8; i < words.size(); i++) begin
            carry.push_back(words[i]);
            carry_time.push_back(words_time[i]);
            carry_tr.push_back(words_tr[i]);
          end
          open_first = started_inside;
        end
        else begin
          carry = words;
          carry_time = words_time;
          carry_tr = words_tr;
        end
        if (lines_in_bank == BANK_LINES) begin
          line_last[line_last.size() - 1] = 1;
          banks++;
          lines_in_bank = 0;
          bank_start = !started_inside;
        end
        else if (started_inside) begin
          lines_in_bank = 0;
        end

        // idle timeout: flush, then hand over if the drain shows it did
        if (count > 0) idle = 0;
        else idle++;
        if (idle_timeout != 0 && idle >= idle_timeout && enabled(sample, stop_at)) begin
          if (carry.size() > 0) begin
            complete_line(carry, carry_time, carry_tr, 1, open_first, offset);
            lines_in_bank++;
            carry.delete();
            carry_time.delete();
            carry_tr.delete();
          end
          if (lines_in_bank > 0 && !dropping() && (lines_in_bank == BANK_LINES || seen_last_at(line_last.size() - 1))) begin
            line_last[line_last.size() - 1] = 1;
            banks++;
            lines_in_bank = 0;
            bank_start = 1;
          end
        end
      end
    endfunction

    // Lines past store_limit are dropped. The bank controller reports the drop of a line that opens a
    // bank DROP_NOTICE cycles after the packer completed it, and the next line started from then on
    // opens a bank again. Drops of the other lines of that bank come too late to start another.
    function bit dropping();
      return store_limit >= 0 && line_last.size() >= store_limit;
    endfunction

    function void complete_line(logic [31:0] words[$], longint times[$], bit trs[$], bit pad, bit opens, int offset);
      if (!dropping()) begin
        write_line(words, times, trs, pad);
        return;
      end
      line_drops++;
      drop_sample.push_back(first + offset);
      if (opens) drop_known_at = offset + DROP_NOTICE;
    endfunction

    // Lines dropped up to a stop at stop_at when no bank is emptied after the first stored_banks.
    // The stored lines must match the stream, or the count is -1.
    function longint dropped_lines(int stored_banks, longint stop_at, output string mismatch);
      pack(stop_at, stored_banks);
      if (matching_lines(mismatch) != seen_last.size() || line_last.size() != seen_last.size()) begin
        if (mismatch == "") mismatch = $sformatf("model stores %0d lines, stream has %0d", line_last.size(), seen_last.size());
        return -1;
      end
      return line_drops;
    endfunction

    function void write_line(logic [31:0] words[$], longint times[$], bit trs[$], bit pad);
      for (int i = 0; i < 8; i++) begin
        if (i < words.size()) begin
          line_word.push_back(words[i]);
          line_time.push_back(times[i]);
          line_tr.push_back(trs[i]);
        end
        else begin
          line_word.push_back(EMPTY_SLOT);
          line_time.push_back(-1);
          line_tr.push_back(0);
        end
      end
      line_last.push_back(0);
    endfunction

    // lines of the observed stream that match the model, slot by slot, with T offset by time_offset
    function int matching_lines(output string mismatch);
      int lines;
      bit offset_known;
      mismatch = "";
      offset_known = 0;
      lines = seen_last.size();
      for (int line = 0; line < lines; line++) begin
        if (line >= line_last.size()) begin
          mismatch = $sformatf("line %0d not in the model", line);
          return line;
        end
        for (int slot = 0; slot < 8; slot++) begin
          logic [31:0] got;
          logic [31:0] want;
          got = seen_word[8 * line + slot];
          want = line_word[8 * line + slot];
          if (line_tr[8 * line + slot] && is_time(got)) begin
            longint offset;
            offset = time_of(got) - (line_time[8 * line + slot] & ~64'h7_FFFF);
            if (!offset_known) begin
              time_offset = offset;
              offset_known = 1;
            end
            if (got[1:0] != want[1:0] || offset != time_offset) begin
              mismatch = $sformatf("line %0d slot %0d: got %s, model %s (T offset %0d)", line, slot, describe(got), describe(want), offset);
              return line;
            end
          end
          else if (got != want) begin
            mismatch = $sformatf("line %0d slot %0d: got %s, model %s", line, slot, describe(got), describe(want));
            return line;
          end
        end
        if (seen_last[line] != line_last[line]) begin
          mismatch = $sformatf("line %0d: trace_last %0d, model %0d", line, seen_last[line], line_last[line]);
          return line;
        end
      end
      return lines;
    endfunction

    // Rules that hold for any drain: legal codes, padding only at the end of a line, a time record
    // first in every bank, every record's absolute time decodable from the stream, and the order
    // within a cycle (transitions by phase and channel, then at most one idle mark).
    function void check_structure();
      trc_decoder decoder;
      bit bank_first;
      longint previous_time;
      logic [31:0] previous;
      decoder = new();
      bank_first = 1;
      previous_time = -1;
      for (int line = 0; line < seen_last.size(); line++) begin
        bit padded;
        padded = 0;
        if (bank_first && !is_time(seen_word[8 * line])) begin
          fail($sformatf("line %0d is the first of a bank without a time record in slot 0: %s", line, describe(seen_word[8 * line])));
        end
        bank_first = seen_last[line];
        for (int slot = 0; slot < 8; slot++) begin
          logic [31:0] w;
          w = seen_word[8 * line + slot];
          if (!is_legal(w)) fail($sformatf("line %0d slot %0d holds a reserved code %h", line, slot, w));
          if (w == EMPTY_SLOT) padded = 1;
          else if (padded) fail($sformatf("line %0d slot %0d follows an empty slot", line, slot));
          if (is_time(w)) begin
            decoder.take_time(w);

            // cycles restart at a sync, and a gap of dropped lines hides the order across it
            if (w[1] || w[0]) previous_time = -1;
          end
          else if (w != EMPTY_SLOT) begin
            longint t;
            t = decoder.take_record(w);
            if (t < 0) fail($sformatf("line %0d slot %0d: record before any time record", line, slot));
            if (t >= 0 && previous_time >= 0) begin
              if (t < previous_time) begin
                fail($sformatf("line %0d slot %0d: %s at time %0d follows a record at %0d", line, slot, describe(w), t, previous_time));
              end
              else if (t == previous_time && previous[31]) begin
                fail($sformatf("line %0d slot %0d: %s follows the idle mark of its cycle (%s)", line, slot, describe(w), describe(previous)));
              end
              else if (t == previous_time && !w[31] && {w[4:2], w[30:25]} <= {previous[4:2], previous[30:25]}) begin
                fail($sformatf("line %0d slot %0d: %s out of phase and channel order after %s", line, slot, describe(w), describe(previous)));
              end
            end
            previous_time = t;
            previous = w;
            records_seen++;
          end
        end
      end
    endfunction

    // Records of the observed stream as a subsequence of the model's, with decoded times.
    // Gaps are allowed only at a time record, where lines or the packer's carry drop records.
    function void check_records_loose();
      trc_decoder decoder;
      int model_index;
      int sync_index;
      logic [31:0] time_record;
      bit after_time;
      int since_time;
      bit flag_shown;
      decoder = new();
      flag_shown = 0;
      model_index = 0;
      sync_index = 0;
      since_time = 1000;
      after_time = 0;
      skipped = 0;
      sync_misses = 0;
      for (int i = 0; i < seen_word.size(); i++) begin
        logic [31:0] w;
        longint t;
        int from;
        w = seen_word[i];
        if (w == EMPTY_SLOT) continue;
        if (is_time(w)) begin
          decoder.take_time(w);
          time_record = w;
          after_time = 1;
          since_time = 0;
          continue;
        end
        since_time++;
        t = decoder.take_record(w);
        from = model_index;
        while (model_index < rec_word.size() && rec_word[model_index] != w) model_index++;
        if (model_index >= rec_word.size()) begin
          fail($sformatf("word %0d (%s) is not in the model's records after record %0d", i, describe(w), from));
          return;
        end
        // the carry rule drops the last records of the cycle that took a time record
        if (model_index != from && !after_time && !(since_time <= PACKER_WORDS && model_index - from <= 1)) begin
          fail($sformatf("word %0d (%s): %0d model records missing with no time record before it", i, describe(w), model_index - from));
          show_context(i);
          return;
        end
        if (after_time && time_record[0] && model_index == from) begin
          fail($sformatf("word %0d: dropped-line flag with no record missing", i));
          if (!flag_shown) show_context(i);
          flag_shown = 1;
        end
        if (after_time && !time_record[0] && model_index - from > 1) begin
          fail($sformatf("word %0d (%s): %0d records missing at a time record without the dropped-line flag", i, describe(w), model_index - from));
        end
        skipped += model_index - from;
        if (t != rec_time[model_index]) begin
          fail($sformatf("word %0d (%s) decodes to %0d, model %0d", i, describe(w), t, rec_time[model_index]));
          return;
        end

        // the first record of a new sync epoch follows a time record that says so
        while (sync_index < syncs.size() && syncs[sync_index] <= rec_sample[model_index]) begin
          if (syncs[sync_index] >= enable_at && !(after_time && (time_record[1] || time_record[0]))) begin
            sync_misses++;
            fail($sformatf("word %0d (%s) is the first record after the sync at sample %0d but no time record with the sync flag precedes it", i, describe(w), syncs[sync_index]));
          end
          sync_index++;
        end
        model_index++;
        after_time = 0;
      end
    endfunction

    function void show_context(int index);
      for (int j = (index > 12 ? index - 12 : 0); j <= index + 2 && j < seen_word.size(); j++) begin
        $display("    word %0d (line %0d slot %0d): %s", j, j / 8, j % 8, describe(seen_word[j]));
      end
    endfunction

    function bit has_dropped_flag();
      foreach (seen_word[i]) begin
        if (is_time(seen_word[i]) && seen_word[i][0]) return 1;
      end
      return 0;
    endfunction

    // Model against the stream. The stop cycle is known only within the window of the ENABLE write,
    // so the first stop in the window that reproduces the stream is taken.
    longint line_drops_read;

    // The enable takes effect somewhere between the ENABLE write and its response. The priming
    // transitions hide which cycle that was, unless marks are due before the priming is over.
    // Only the first few hundred cycles are modelled for each guess, which is where they differ.
    function void choose_enable();
      string mismatch;
      longint latest;
      longint best_at;
      int best;
      int good;
      latest = enable_at;
      best_at = enable_at;
      best = -1;
      merge_until = latest + 256;
      for (longint at = latest; at >= enable_lo; at--) begin
        enable_at = at;
        merge();
        pack(stop_hi);
        good = matching_lines(mismatch);
        if (good > best) begin
          best = good;
          best_at = at;
        end
      end
      merge_until = -1;
      enable_at = best_at;
    endfunction

    function void check();
      string mismatch;
      string best_mismatch;
      int best;
      int good;
      longint chosen;
      check_structure();
      if (enable_lo >= 0 && idle_interval != 0 && idle_interval < 32) choose_enable();
      merge();
      loose = has_dropped_flag() || line_drops_read > 0;
      if (loose) begin
        count_before(stop_lo, marks_least, drops_least);
        count_before(stop_hi, marks, merge_drops);
        pack(stop_lo);
        check_records_loose();
        return;
      end
      best = -1;
      chosen = stop_lo;
      for (longint stop_at = stop_lo; ; stop_at++) begin
        pack(stop_at);
        good = matching_lines(mismatch);
        if (good == seen_last.size() && (truncated || good == line_last.size())) begin
          chosen = stop_at;
          best = good;
          best_mismatch = "";
          break;
        end
        if (good > best) begin
          best = good;
          best_mismatch = (good == seen_last.size()) ? $sformatf("stream ends after %0d lines, model has %0d", good, line_last.size()) : mismatch;
          chosen = stop_at;
        end
        if (stop_lo < 0 || stop_at >= stop_hi) break;
      end
      if (best_mismatch != "") begin
        fail(best_mismatch);
        count_before(stop_lo, marks_least, drops_least);
        count_before(stop_hi, marks, merge_drops);
      end
      else begin
        count_before(chosen, marks, merge_drops);
        marks_least = marks;
        drops_least = merge_drops;
      end
      pack(chosen);
      void'(matching_lines(mismatch));
      check_records_loose();
    endfunction

    function longint model_lines();
      return line_last.size();
    endfunction

  endclass

endpackage

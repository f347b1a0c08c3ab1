--- a/tb/xtc_model.sv
+++ b/tb/xtc_model.sv
@@ -7,6 +7,11 @@
   localparam int TONES = 1024;
   localparam int SLOTS = 7;
 
+  localparam int SNAPSHOT_OFF = 0;
+  localparam int SNAPSHOT_ARMED = 1;
+  localparam int SNAPSHOT_CAPTURING = 2;
+  localparam int SNAPSHOT_HELD = 3;
+
   typedef struct packed {
     logic signed [15:0] i;
     logic signed [15:0] q;
@@ -197,7 +202,16 @@
     int step [LINES];
     bit [1:0] pilot [LINES];
 
+    // Error snapshot and the last seen tone
+    int snapshot;
+    bit seen_valid;
+    bit seen_sync;
+    int seen_tone;
+    bit clearing;
+
     function new();
+      reset_snapshot();
+      clearing = 1'b0;
       for (int line = 0; line < LINES; line++) begin
         step[line] = 0;
         pilot[line] = 0;
@@ -226,6 +240,66 @@
         step[line] = 0;
         pilot[line] = 0;
       end
+      reset_snapshot();
+    endfunction
+
+    function void reset_snapshot();
+      snapshot = SNAPSHOT_OFF;
+      seen_valid = 1'b0;
+      seen_sync = 1'b0;
+      seen_tone = 0;
+    endfunction
+
+    function bit symbol_starts(int tone, bit sync);
+      return !seen_valid || sync != seen_sync || tone <= seen_tone;
+    endfunction
+
+    // Judges a tone at its return edge and returns whether its errors are written.
+    // A symbol that starts with the first tone after a core reset, or while
+    // clearing, is not captured.
+    function bit judge(int tone, bit sync);
+      bit starts = symbol_starts(tone, sync);
+      bit write = 1'b0;
+      case (snapshot)
+        SNAPSHOT_OFF: write = sync;
+        SNAPSHOT_ARMED:
+          if (sync && starts && seen_valid && !clearing) begin
+            write = 1'b1;
+            snapshot = (tone == TONES - 1) ? SNAPSHOT_HELD : SNAPSHOT_CAPTURING;
+          end
+        SNAPSHOT_CAPTURING:
+          if (starts) begin
+            snapshot = SNAPSHOT_HELD;
+          end else begin
+            write = sync;
+            if (tone == TONES - 1)
+              snapshot = SNAPSHOT_HELD;
+          end
+        default: write = 1'b0;
+      endcase
+      seen_valid = 1'b1;
+      seen_sync = sync;
+      seen_tone = tone;
+      return write;
+    endfunction
+
+    // CONTROL write of node 0, after the tones judged at the same edge
+    function void snapshot_request(int value);
+      if (value & 2)
+        snapshot = SNAPSHOT_ARMED;
+      else if (value & 4)
+        snapshot = SNAPSHOT_OFF;
+      else if ((value & 1) && snapshot == SNAPSHOT_CAPTURING)
+        snapshot = SNAPSHOT_ARMED;
+      if (value & 1)
+        clearing = 1'b1;
+    endfunction
+
+    // The caller ends clearing once it has run through every word
+    function void control(int value);
+      snapshot_request(value);
+      if (value & 1)
+        clear_errors();
     endfunction
 
     // Runs a tone with the held steps and pilots and returns the cancelled samples
@@ -233,11 +307,12 @@
       tone_t t = unpack_tone(data);
       logic [13:0] norm = normalize(group_power(t.y));
       samples_t out;
+      bit write = judge(t.tone, t.sync);
       for (int line = 0; line < LINES; line++) begin
         line_result_t r = line_tone(t, line, coef[line][t.tone], step[line], pilot[line], norm);
         out[line] = r.y_out;
         coef[line][t.tone] = r.c_next;
-        if (t.sync)
+        if (write)
           errors[line][t.tone] = r.e;
       end
       return out;
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -111,6 +111,8 @@
     sample_t errors_before [LINES][$];
     sample_t errors_after [LINES][$];
     int generation_after [LINES];
+    bit judged;
+    realtime judge_time;
   endclass
 
   tone_record outstanding[$];
@@ -198,6 +200,43 @@
 
   bit traffic_running = 1'b0;
 
+  // Error snapshot
+  //
+  // Tones are judged at their return edge, in acceptance order. While a
+  // CONTROL write of node 0 is on its way to the core, tones that reach their
+  // return edge wait in request_records, and the request is resolved once its
+  // fetch returns ok, for every edge at which the core may have taken it.
+  class error_change;
+    realtime at;
+    sample_t values[$];
+  endclass
+
+  class cut_group;
+    tone_record records[$];
+    bit writes[$];
+    int cuts;
+  endclass
+
+  tone_record judge_queue[$];
+  tone_record request_records[$];
+  bit request_open = 1'b0;
+  realtime request_from = 0.0;
+  realtime log_time = -1.0;
+  error_change error_history [int][$];
+  sample_t latest_errors [LINES][TONES];
+  realtime state_times[$];
+  int state_values[$];
+  cut_group cut_groups[$];
+  bit filler_on = 1'b0;
+  bit filler_running = 1'b0;
+  int filler_next = 400;
+  bit poll_on = 1'b0;
+  bit poll_running = 1'b0;
+  int polled_states[$];
+  int first_cycle_reads = 0;
+  realtime control_from = 0.0;
+  realtime clear_from = 0.0;
+
   // Tests
 
   int busy_count = 0;
@@ -311,6 +350,14 @@
       end else begin
         error_ambiguous[key] = merged;
       end
+      log_errors(key, merged);
+    endfunction
+
+    function void log_errors(int key, sample_t values[$]);
+      error_change change = new();
+      change.at = (log_time >= 0.0) ? log_time : $realtime;
+      change.values = values;
+      error_history[key].push_back(change);
     endfunction
 
     function int write_offset(int line);
@@ -417,12 +464,12 @@
         if (record.tone.sync) begin
           get_errors(line, tone_index, errors);
           record.errors_before[line] = errors;
-          set_errors(line, tone_index, record.errors_after[line]);
         end
       end
 
       outstanding.push_back(record);
       journal.push_back(record);
+      judge_queue.push_back(record);
       retire_journal();
     endfunction
 
@@ -489,6 +536,21 @@
 
     // Core reset: write-backs at or after the reset's edges are cut
     function void sb_core_reset(longint first_edge);
+      if (request_open || model.clearing)
+        fail("bench: core reset while a snapshot request or clearing is open");
+      while (judge_queue.size() > 0) begin
+        tone_record record = judge_queue.pop_front();
+        if (record.accept_edge + 12 <= first_edge + 3) begin
+          judge_record(record, model.judge(record.tone.tone, record.tone.sync), $realtime);
+        end else begin
+          record.judged = 1'b1;
+          for (int line = 0; line < LINES; line++)
+            if (record.tone.sync)
+              record.errors_after[line] = record.errors_before[line];
+        end
+      end
+      model.reset_snapshot();
+      note_state();
       foreach (journal[index]) begin
         tone_record record = journal[index];
         for (int line = 0; line < LINES; line++) begin
@@ -876,8 +938,9 @@
           tone_record record = journal[index];
           for (int item = 0; item < record.errors_before[line].size(); item++)
             list.push_back(record.errors_before[line][item]);
-          for (int item = 0; item < record.errors_after[line].size(); item++)
-            list.push_back(record.errors_after[line][item]);
+          if (record.judged)
+            for (int item = 0; item < record.errors_after[line].size(); item++)
+              list.push_back(record.errors_after[line][item]);
           narrow = 1'b0;
         end
       foreach (list[index])
@@ -1107,6 +1170,7 @@
       model.clear_errors();
       ambiguous.delete();
       error_ambiguous.delete();
+      error_history.delete();
     endtask
 
     // Two tones back to back give the frame length and its phase
@@ -1698,6 +1762,56 @@
       end
     endtask
 
+    // ring_rst_n falls a quarter period after an edge, clear of any setup
+    // window, so the first synchronizer flop takes it at the next edge and the
+    // synchronized reset falls at the edge after that (clear_edge). The return
+    // register must read 0 just after clear_edge and carry the packet until
+    // then. Byte b of a packet taken at edge N leaves it from edge N + b + 5.
+    task check_ring_output_reset();
+      packet_t sent = make_packet(OP_NONE, 5, 'h5AA5, 32'hC33C_9669);
+      for (int byte_index = 0; byte_index < 7; byte_index++) begin
+        longint entry;
+        longint taken;
+        longint clear_edge;
+        bit sent_done = 1'b0;
+
+        // Packet to no node, started between edges
+        @(posedge ring_clk);
+        #(RING_PERIOD / 4.0);
+        entry = ring_edges + 1;
+        fork
+          begin
+            ring_send(sent, taken, 1'b1);
+            sent_done = 1'b1;
+          end
+        join_none
+
+        // Reset two edges before byte_index reaches the port
+        clear_edge = entry + byte_index + 5;
+        #(ring_time(clear_edge - 2) + RING_PERIOD / 4.0 - $realtime);
+        fork
+          pulse_reset(1'b0, 1'b1);
+        join_none
+
+        // Last byte before clear_edge, then 0
+        #(ring_time(clear_edge) - 1.0 - $realtime);
+        if (byte_index > 0 &&
+            (ring_out_data !== sent[byte_index - 1] || ring_out_frame !== (byte_index == 1)))
+          fail($sformatf("ring output %02h, frame %b before the synchronized ring reset, expected byte %0d",
+                         ring_out_data, ring_out_frame, byte_index - 1));
+        #2.0;
+        if (ring_out_data !== 8'h00 || ring_out_frame !== 1'b0)
+          fail($sformatf("ring output %02h, frame %b after the synchronized ring reset fell at edge %0d",
+                         ring_out_data, ring_out_frame, clear_edge));
+
+        while (!sent_done || ring_rst_n !== 1'b1)
+          @(posedge ring_clk);
+        if (taken != entry)
+          fail($sformatf("packet entered the ring at edge %0d, expected %0d", taken, entry));
+        repeat (12) @(posedge ring_clk);
+      end
+    endtask
+
     task test_reset_ring();
       int tones[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
       power_up();
@@ -1761,6 +1875,10 @@
       pulse_reset(1'b0, 1'b1);
       repeat (8) @(posedge ring_clk);
       check_params_read();
+
+      // Ring output clears at the synchronized ring reset
+      phase("ring output clears at the synchronized ring reset");
+      check_ring_output_reset();
       repeat (1500) @(posedge clk);
 
       stop_traffic();
@@ -2171,6 +2289,973 @@
       model.clear_coef(1);
     endtask
 
+
+    // Snapshot judging
+    function int return_offset();
+      return (frame == 8) ? 11 : 14;
+    endfunction
+
+    function void note_state();
+      if (state_values.size() == 0 || state_values[$] != model.snapshot) begin
+        state_times.push_back($realtime);
+        state_values.push_back(model.snapshot);
+      end
+    endfunction
+
+    function void judge_record(tone_record record, bit write, realtime at);
+      int tone = record.tone.tone;
+      record.judged = 1'b1;
+      record.judge_time = at;
+      if (trace_on)
+        $display("%0d: judge tone %0d sync %0d seq %0d: write %0d, state %0d", clk_edges, tone,
+                 record.tone.sync, record.seq, write, model.snapshot);
+      if (!record.tone.sync)
+        return;
+      log_time = at;
+      for (int line = 0; line < LINES; line++) begin
+        latest_errors[line][tone] = record.errors_after[line][0];
+        if (write)
+          set_errors(line, tone, record.errors_after[line]);
+        else
+          record.errors_after[line] = record.errors_before[line];
+      end
+      log_time = -1.0;
+    endfunction
+
+    function void judge_due();
+      while (judge_queue.size() > 0 && judge_queue[0].accept_edge + return_offset() <= clk_edges) begin
+        tone_record record = judge_queue.pop_front();
+        if (request_open && $realtime >= request_from) begin
+          record.judge_time = $realtime;
+          request_records.push_back(record);
+        end else begin
+          if (model.clearing && record.tone.sync && (model.snapshot == SNAPSHOT_OFF
+              || (model.snapshot == SNAPSHOT_ARMED && $realtime > clear_from + 1000.0 * clk_period)))
+            fail("bench: a sync tone is judged while clearing may be ending");
+          judge_record(record, model.judge(record.tone.tone, record.tone.sync), $realtime);
+          note_state();
+        end
+      end
+    endfunction
+
+    // Every edge from the status byte of the write to the fetch that returns
+    // ok is a possible cut; tones judged after the window follow the request.
+    function void resolve_request(int value, realtime finish);
+      int saved_state = model.snapshot;
+      bit saved_valid = model.seen_valid;
+      bit saved_sync = model.seen_sync;
+      int saved_tone = model.seen_tone;
+      bit saved_clearing = model.clearing;
+      int eligible = 0;
+      int finals[$];
+      int final_valid;
+      int final_sync;
+      int final_tone;
+      cut_group group = new();
+      bit ambiguous_cut = 1'b0;
+
+      foreach (request_records[index])
+        if (request_records[index].judge_time <= finish)
+          eligible++;
+      group.records = request_records;
+      group.cuts = eligible + 1;
+      for (int cut = 0; cut <= eligible; cut++) begin
+        model.snapshot = saved_state;
+        model.seen_valid = saved_valid;
+        model.seen_sync = saved_sync;
+        model.seen_tone = saved_tone;
+        model.clearing = saved_clearing;
+        foreach (request_records[index]) begin
+          if (index == cut)
+            model.snapshot_request(value);
+          group.writes.push_back(model.judge(request_records[index].tone.tone, request_records[index].tone.sync)
+                                 && request_records[index].tone.sync);
+        end
+        if (cut == request_records.size())
+          model.snapshot_request(value);
+        finals.push_back(model.snapshot);
+        final_valid = model.seen_valid;
+        final_sync = model.seen_sync;
+        final_tone = model.seen_tone;
+      end
+      foreach (finals[index])
+        if (finals[index] != finals[0])
+          fail($sformatf("bench: snapshot request %0h ends in a state that depends on its edge", value));
+
+      // Commit
+      foreach (request_records[index]) begin
+        tone_record record = request_records[index];
+        bit first = group.writes[index];
+        bit same = 1'b1;
+        for (int cut = 1; cut < group.cuts; cut++)
+          if (group.writes[cut * request_records.size() + index] != first)
+            same = 1'b0;
+        if (same) begin
+          judge_record(record, first, record.judge_time);
+        end else begin
+          sample_t both[$];
+          ambiguous_cut = 1'b1;
+          record.judged = 1'b1;
+          log_time = record.judge_time;
+          for (int line = 0; line < LINES; line++) begin
+            both = record.errors_before[line];
+            foreach (record.errors_after[line][item])
+              both.push_back(record.errors_after[line][item]);
+            latest_errors[line][record.tone.tone] = record.errors_after[line][0];
+            set_errors(line, record.tone.tone, both);
+            record.errors_after[line] = both;
+          end
+          log_time = -1.0;
+        end
+      end
+      model.snapshot = finals[0];
+      model.seen_valid = final_valid;
+      model.seen_sync = final_sync;
+      model.seen_tone = final_tone;
+      if (ambiguous_cut)
+        cut_groups.push_back(group);
+      if (trace_on)
+        $display("%0d: request %0h resolved over %0d tones, %0d cuts, state %0d", clk_edges, value,
+                 request_records.size(), group.cuts, model.snapshot);
+      request_records.delete();
+      request_open = 1'b0;
+      note_state();
+    endfunction
+
+    // Ring accesses with the window in which the core takes them
+    task timed_access(int op, int node, int address, int data, output int status, output int value,
+                      output realtime from, output realtime finish, input bit at_once = 1'b0);
+      int answer;
+      timed_answer(op, node, address, data, answer, status, value, from, finish, at_once);
+    endtask
+
+    // A packet sent in the first cycle after a ring reset may be cut by the
+    // ring nodes' own reset synchronizers; it then returns status -1.
+    task timed_answer(int op, int node, int address, int data, output int answer, output int status,
+                      output int value, output realtime from, output realtime finish,
+                      input bit at_once = 1'b0);
+      packet_t sent = make_packet(op, node, address, data);
+      packet_t reply;
+      longint entry;
+      bit returned;
+      ring_send(sent, entry, at_once);
+      from = ring_time(entry + 7 + hop_of(node));
+      if (op == OP_WRITE && node == 0 && address == REG_CONTROL) begin
+        request_from = from;
+        request_open = 1'b1;
+      end
+      ring_reply(entry, reply, returned);
+      finish = from;
+      value = 0;
+      status = reply[7];
+      answer = reply[7];
+      if (!returned) begin
+        if (!at_once || ring_trip_clean(entry))
+          fail($sformatf("packet to node %0d address %04h did not return", node, address));
+        status = -1;
+        answer = -1;
+        return;
+      end
+      ring_check_reply(sent, reply, entry);
+      if (status != ST_OK)
+        return;
+      for (int attempt = 0; attempt < 200; attempt++) begin
+        sent = make_packet(OP_FETCH, node, 0, 32'hA5C3_5A3C);
+        ring_send(sent, entry);
+        ring_reply(entry, reply, returned);
+        if (!returned) begin
+          fail($sformatf("fetch of node %0d did not return", node));
+          status = -1;
+          return;
+        end
+        ring_check_reply(sent, reply, entry);
+        if (reply[7] != ST_BUSY)
+          break;
+      end
+      status = reply[7];
+      value = {reply[3], reply[4], reply[5], reply[6]};
+      finish = ring_time(entry + 3);
+      if (trace_on)
+        $display("%0d: op %0d node %0d address %04h: fetch %0d data %08h", clk_edges, op, node, address,
+                 status, value);
+    endtask
+
+    // Snapshot state history
+    function void allowed_states(realtime from, realtime finish, ref int list[$]);
+      realtime margin = 2.0 * clk_period;
+      int older = SNAPSHOT_OFF;
+      list.delete();
+      foreach (state_times[index])
+        if (state_times[index] <= from - margin)
+          older = state_values[index];
+      list.push_back(older);
+      foreach (state_times[index])
+        if (state_times[index] > from - margin && state_times[index] <= finish + margin)
+          list.push_back(state_values[index]);
+    endfunction
+
+    task read_status(output int state, output int clearing, input bit at_once = 1'b0);
+      int status;
+      int value;
+      realtime from;
+      realtime finish;
+      int list[$];
+      timed_access(OP_READ, 0, REG_STATUS, 0, status, value, from, finish, at_once);
+      state = -1;
+      clearing = -1;
+      if (status != ST_OK) begin
+        fail($sformatf("STATUS read of node 0 ended with status %0d", status));
+        return;
+      end
+      state = value[2:1];
+      clearing = value[0];
+      if (value[31:3] != 0)
+        fail($sformatf("STATUS of node 0 reads %08h", value));
+      allowed_states(from, finish, list);
+      if (!(state inside {list}))
+        fail($sformatf("STATUS shows snapshot state %0d, expected one of %p", state, list));
+    endtask
+
+    task expect_state(int expected);
+      int state;
+      int clearing;
+      if (model.snapshot != expected)
+        fail($sformatf("bench: model snapshot state %0d, test expects %0d", model.snapshot, expected));
+      read_status(state, clearing);
+      if (state != expected)
+        fail($sformatf("STATUS shows snapshot state %0d, expected %0d", state, expected));
+    endtask
+
+    // Error words the ring may read between from and finish
+    function void allowed_history(int line, int tone, realtime from, realtime finish, ref sample_t list[$]);
+      int key = key_of(line, tone);
+      realtime margin = 2.0 * clk_period;
+      sample_t older[$];
+      list.delete();
+      if (!error_history.exists(key)) begin
+        get_errors(line, tone, list);
+        return;
+      end
+      older.push_back('0);
+      foreach (error_history[key][index])
+        if (error_history[key][index].at <= from - margin)
+          older = error_history[key][index].values;
+      list = older;
+      foreach (error_history[key][index])
+        if (error_history[key][index].at > from - margin && error_history[key][index].at <= finish + margin)
+          foreach (error_history[key][index].values[item])
+            list.push_back(error_history[key][index].values[item]);
+    endfunction
+
+    task read_error_word(int line, int tone, output int value, output bit ok);
+      int status;
+      realtime from;
+      realtime finish;
+      sample_t list[$];
+      timed_access(OP_READ, 0, errors_address(line, tone), 0, status, value, from, finish);
+      ok = 1'b0;
+      if (status != ST_OK) begin
+        fail($sformatf("error word line %0d tone %0d: status %0d", line, tone, status));
+        return;
+      end
+      allowed_history(line, tone, from, finish, list);
+      foreach (list[index])
+        if (list[index] == value)
+          ok = 1'b1;
+      if (!ok)
+        fail($sformatf("error word line %0d tone %0d reads %08h, expected %08h%s", line, tone, value,
+                       list[$], list.size() > 1 ? " or an earlier word" : ""));
+    endtask
+
+    // Reads every word of the tones. With stale set, at least one of them must
+    // differ from the last sync tone of its index, so that the check can fail.
+    task check_words(int tones[$], string what, bit stale = 1'b0);
+      int differ = 0;
+      foreach (tones[index])
+        for (int line = 0; line < LINES; line++) begin
+          int value;
+          bit ok;
+          sample_t list[$];
+          read_error_word(line, tones[index], value, ok);
+          get_errors(line, tones[index], list);
+          if (list.size() == 1 && list[0] != latest_errors[line][tones[index]])
+            differ++;
+        end
+      if (trace_on || stale)
+        $display("note: %s: %0d words differ from the last sync tone of their index", what, differ);
+      if (stale && differ == 0)
+        fail($sformatf("%s: every word equals the last sync tone, so the check cannot fail", what));
+    endtask
+
+    // A cut group's words must all follow one edge of the request
+    task check_cut_groups();
+      foreach (cut_groups[group_index]) begin
+        cut_group group = cut_groups[group_index];
+        int size = group.records.size();
+        int seen [$];
+        int matching = 0;
+        for (int index = 0; index < size; index++) begin
+          tone_record record = group.records[index];
+          int written = -1;
+          for (int line = 0; line < LINES; line++) begin
+            int value;
+            bit ok;
+            bit is_before = 1'b0;
+            bit is_after = 1'b0;
+            int status;
+            realtime from;
+            realtime finish;
+            timed_access(OP_READ, 0, errors_address(line, record.tone.tone), 0, status, value, from, finish);
+            foreach (record.errors_before[line][item])
+              if (record.errors_before[line][item] == value)
+                is_before = 1'b1;
+            for (int item = record.errors_before[line].size(); item < record.errors_after[line].size(); item++)
+              if (record.errors_after[line][item] == value)
+                is_after = 1'b1;
+            if (!is_before && !is_after)
+              fail($sformatf("error word line %0d tone %0d reads %08h, neither before nor after", line,
+                             record.tone.tone, value));
+            else if (is_before != is_after) begin
+              if (written >= 0 && written != is_after)
+                fail($sformatf("tone %0d written for some lines only", record.tone.tone));
+              written = is_after;
+            end
+          end
+          seen.push_back(written);
+        end
+        for (int cut = 0; cut < group.cuts; cut++) begin
+          bit fits = 1'b1;
+          for (int index = 0; index < size; index++)
+            if (seen[index] >= 0 && seen[index] != group.writes[cut * size + index])
+              fits = 1'b0;
+          matching += fits;
+        end
+        $display("note: request window over %0d tones, written %p, %0d of %0d cuts fit", size, seen,
+                 matching, group.cuts);
+        if (matching == 0)
+          fail($sformatf("tones written around a snapshot request fit no edge of its window: %p", seen));
+      end
+      cut_groups.delete();
+    endtask
+
+    // CONTROL of node 0
+    task control(int value);
+      int status;
+      int data;
+      realtime from;
+      realtime finish;
+      if (trace_on)
+        $display("%0d: CONTROL %0h", clk_edges, value);
+      timed_access(OP_WRITE, 0, REG_CONTROL, value, status, data, from, finish);
+      control_from = from;
+      if (status != ST_OK) begin
+        fail($sformatf("CONTROL write %0h of node 0 ended with status %0d", value, status));
+        request_open = 1'b0;
+        return;
+      end
+      resolve_request(value, finish);
+      if (value & 1) begin
+        clear_from = from;
+        model.clear_errors();
+        error_ambiguous.delete();
+        error_history.delete();
+      end
+    endtask
+
+    // Clearing ends about 1,025 cycles after the write reaches the core
+    task wait_cleared(realtime start, int expected_state = -1);
+      int state;
+      int clearing = 1;
+      for (int round = 0; round < 60 && clearing != 0; round++) begin
+        read_status(state, clearing);
+        if (expected_state >= 0 && state != expected_state)
+          fail($sformatf("snapshot state %0d during clearing, expected %0d", state, expected_state));
+      end
+      if (clearing != 0)
+        fail("error memories never finished clearing");
+      model.clearing = 1'b0;
+      if ($realtime > start + 1400.0 * clk_period)
+        fail($sformatf("clearing seen done %0.0f cycles after CONTROL", ($realtime - start) / clk_period));
+    endtask
+
+    // Tone streams
+    task send_symbol(int tones[$], bit sync, int gap = 0);
+      foreach (tones[index]) begin
+        offer(make_tone(tones[index], sync));
+        if (gap > 0)
+          idle(gap);
+      end
+      idle(1);
+    endtask
+
+    task settle_tones();
+      idle(1);
+      while (judge_queue.size() > 0 || outstanding.size() > 0)
+        @(posedge clk);
+      repeat (4) @(posedge clk);
+    endtask
+
+    // Data symbols only, which no snapshot state writes
+    task filler();
+      while (filler_on) begin
+        offer(make_tone(filler_next, 1'b0));
+        filler_next += $urandom_range(3, 1);
+        if (filler_next > 460)
+          filler_next = 400;
+        if ($urandom_range(3) == 0)
+          idle($urandom_range(20, 1));
+      end
+      idle(1);
+      filler_running = 1'b0;
+    endtask
+
+    task start_filler();
+      filler_on = 1'b1;
+      filler_running = 1'b1;
+      fork
+        filler();
+      join_none
+      repeat (30) @(posedge clk);
+    endtask
+
+    task stop_filler();
+      filler_on = 1'b0;
+      while (filler_running)
+        @(posedge clk);
+    endtask
+
+    // Reads STATUS and error words while tones run
+    task poller(int tones[$]);
+      while (poll_on) begin
+        int state;
+        int clearing;
+        int value;
+        bit ok;
+        read_status(state, clearing);
+        if (polled_states.size() == 0 || polled_states[$] != state)
+          polled_states.push_back(state);
+        if (tones.size() > 0 && poll_on)
+          read_error_word($urandom_range(7), pick(tones), value, ok);
+      end
+      poll_running = 1'b0;
+    endtask
+
+    task start_poller(int tones[$]);
+      polled_states.delete();
+      poll_on = 1'b1;
+      poll_running = 1'b1;
+      fork
+        poller(tones);
+      join_none
+    endtask
+
+    task stop_poller();
+      poll_on = 1'b0;
+      while (poll_running)
+        @(posedge clk);
+    endtask
+
+    task snapshot_setup();
+      power_up();
+      clear_all();
+      set_crosstalk();
+      random_params();
+      measure_frame();
+      drain();
+      note_state();
+    endtask
+
+
+    // Snapshot runs
+    function void span(int first, int last, ref int tones[$]);
+      tones.delete();
+      for (int tone = first; tone <= last; tone++)
+        tones.push_back(tone);
+    endfunction
+
+    task data_symbol();
+      int tones[$] = '{20, 21, 22, 23};
+      send_symbol(tones, 1'b0);
+    endtask
+
+    task test_snapshot();
+      int some[$] = '{2, 3, 5, 8, 9, 12};
+      int all[$];
+      int ends[$] = '{1020, 1021, 1022, 1023};
+      int words[$];
+      int expected[$] = '{SNAPSHOT_ARMED, SNAPSHOT_CAPTURING, SNAPSHOT_HELD};
+      span(1, 12, all);
+      words = all;
+      foreach (ends[index])
+        words.push_back(ends[index]);
+      snapshot_setup();
+      expect_state(SNAPSHOT_OFF);
+
+      // Every sync symbol written while off
+      phase("every sync symbol written while off");
+      send_symbol(all, 1'b1);
+      data_symbol();
+      send_symbol(ends, 1'b1);
+      settle_tones();
+
+      // Arm during data traffic, then capture with STATUS and words polled
+      phase("arm during data traffic");
+      start_filler();
+      control(2);
+      expect_state(SNAPSHOT_ARMED);
+      stop_filler();
+      start_poller(some);
+      repeat (100) @(posedge clk);
+      send_symbol(some, 1'b1, 60);
+      data_symbol();
+      repeat (300) @(posedge clk);
+      stop_poller();
+      if (polled_states != expected)
+        fail($sformatf("STATUS polled during a capture shows %p, expected %p", polled_states, expected));
+      expect_state(SNAPSHOT_HELD);
+      check_words(words, "captured symbol");
+
+      // Held through three more sync symbols, two of them back to back
+      phase("held through three more sync symbols");
+      start_poller(all);
+      send_symbol(all, 1'b1);
+      send_symbol(all, 1'b1, 3);
+      data_symbol();
+      send_symbol(ends, 1'b1);
+      settle_tones();
+      stop_poller();
+      expect_state(SNAPSHOT_HELD);
+      check_words(words, "held symbol", 1'b1);
+
+      // Armed again while held, then released while armed
+      phase("armed again while held, released while armed");
+      start_filler();
+      control(2);
+      expect_state(SNAPSHOT_ARMED);
+      check_words(some, "held words after a new arm", 1'b1);
+      control(4);
+      expect_state(SNAPSHOT_OFF);
+      stop_filler();
+      send_symbol(all, 1'b1);
+      settle_tones();
+      check_words(words, "sync symbol after a release");
+      snapshot_edges();
+      $display("FIGURE latency_cycles %0d", worst_latency);
+    endtask
+
+    task snapshot_edges();
+      int all[$];
+      int first_half[$] = '{1, 2, 3, 4, 5, 6};
+      int second_half[$] = '{7, 8, 9, 10, 11, 12};
+      int few[$] = '{1, 4, 7, 10};
+      int long_symbol[$];
+      int three[$] = '{1, 2, 3};
+      int ends[$] = '{1020, 1021, 1022, 1023};
+      int last[$] = '{1023};
+      int restart[$] = '{5, 6, 7};
+      span(1, 12, all);
+      span(100, 123, long_symbol);
+      send_symbol(all, 1'b1);
+      send_symbol(ends, 1'b1);
+      settle_tones();
+
+      // Arm in a gap of a sync symbol: its rest is not written, the next one is
+      phase("arm in a gap of a sync symbol");
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      control(2);
+      expect_state(SNAPSHOT_ARMED);
+      send_symbol(second_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_ARMED);
+      data_symbol();
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "symbol after an arm inside a sync symbol", 1'b1);
+
+      // Arm while a sync symbol runs at full rate
+      phase("arm while a sync symbol runs at full rate");
+      control(4);
+      expect_state(SNAPSHOT_OFF);
+      fork
+        send_symbol(long_symbol, 1'b1);
+        begin
+          repeat (40) @(posedge clk);
+          control(2);
+        end
+      join
+      settle_tones();
+      expect_state(SNAPSHOT_ARMED);
+      data_symbol();
+      send_symbol(three, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      if (cut_groups.size() == 0)
+        fail("no sync tone met the arm's window");
+      check_cut_groups();
+      check_words(long_symbol, "sync symbol cut by an arm");
+      check_words(three, "symbol after the cut one");
+
+      // A sync symbol that ends with tone 1023 is held at once
+      phase("a sync symbol that ends with tone 1023");
+      control(2);
+      send_symbol(ends, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      send_symbol(ends, 1'b1);
+      settle_tones();
+      check_words(ends, "symbol ending at 1023", 1'b1);
+      control(2);
+      send_symbol(last, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      send_symbol(last, 1'b1);
+      settle_tones();
+      check_words(last, "symbol of tone 1023 alone", 1'b1);
+
+      // A sync symbol followed straight by another
+      phase("a sync symbol followed straight by another");
+      control(2);
+      send_symbol(restart, 1'b1);
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "sync symbol followed by a sync symbol", 1'b1);
+    endtask
+
+    task test_snapshot_meet();
+      int all[$];
+      int some[$] = '{2, 3, 5, 8, 9, 12};
+      int first_half[$] = '{1, 2, 3, 4, 5, 6};
+      int second_half[$] = '{7, 8, 9, 10, 11, 12};
+      int few[$] = '{1, 4, 7, 10};
+      realtime start;
+      span(1, 12, all);
+      snapshot_setup();
+      send_symbol(all, 1'b1);
+      settle_tones();
+
+      // Arm while armed
+      phase("arm while armed");
+      start_filler();
+      control(2);
+      control(2);
+      expect_state(SNAPSHOT_ARMED);
+      stop_filler();
+      send_symbol(some, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "captured after two arms");
+
+      // Arm while capturing
+      phase("arm while capturing");
+      control(2);
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_CAPTURING);
+      control(2);
+      expect_state(SNAPSHOT_ARMED);
+      send_symbol(second_half, 1'b1);
+      data_symbol();
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "arm while capturing", 1'b1);
+
+      // Release while capturing
+      phase("release while capturing");
+      control(2);
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_CAPTURING);
+      control(4);
+      expect_state(SNAPSHOT_OFF);
+      send_symbol(second_half, 1'b1);
+      data_symbol();
+      send_symbol(few, 1'b1);
+      settle_tones();
+      check_words(all, "release while capturing");
+
+      // Release while held
+      phase("release while held");
+      control(2);
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      control(4);
+      expect_state(SNAPSHOT_OFF);
+      send_symbol(all, 1'b1);
+      settle_tones();
+      check_words(all, "release while held");
+
+      // Clear while armed: a sync symbol seen during clearing is not captured
+      phase("clear while armed");
+      control(2);
+      control(1);
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_ARMED);
+      wait_cleared(control_from, SNAPSHOT_ARMED);
+      send_symbol(some, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "clear while armed", 1'b1);
+
+      // Clear while capturing goes back to armed
+      phase("clear while capturing");
+      control(2);
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_CAPTURING);
+      control(1);
+      expect_state(SNAPSHOT_ARMED);
+      send_symbol(second_half, 1'b1);
+      wait_cleared(control_from, SNAPSHOT_ARMED);
+      data_symbol();
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "clear while capturing", 1'b1);
+
+      // Clear while held
+      phase("clear while held");
+      control(1);
+      send_symbol(all, 1'b1);
+      wait_cleared(control_from, SNAPSHOT_HELD);
+      send_symbol(all, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "clear while held", 1'b1);
+
+      // Arm and release during clearing, which runs on to its end
+      phase("arm and release during clearing");
+      control(4);
+      send_symbol(all, 1'b1);
+      settle_tones();
+      control(1);
+      start = control_from;
+      repeat (600) @(posedge clk);
+      control(2);
+      wait_cleared(start, SNAPSHOT_ARMED);
+      expect_state(SNAPSHOT_ARMED);
+      send_symbol(some, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "arm during clearing", 1'b1);
+      control(1);
+      start = control_from;
+      repeat (600) @(posedge clk);
+      control(4);
+      wait_cleared(start, SNAPSHOT_OFF);
+      expect_state(SNAPSHOT_OFF);
+      send_symbol(few, 1'b1);
+      settle_tones();
+      check_words(all, "release during clearing");
+
+      // CONTROL writes with several bits set
+      phase("CONTROL writes with several bits set");
+      send_symbol(all, 1'b1);
+      control(2);
+      send_symbol(few, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      control(3);
+      expect_state(SNAPSHOT_ARMED);
+      send_symbol(all, 1'b1);
+      wait_cleared(control_from, SNAPSHOT_ARMED);
+      data_symbol();
+      send_symbol(some, 1'b1);
+      data_symbol();
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "clear and arm together", 1'b1);
+      control(6);
+      expect_state(SNAPSHOT_ARMED);
+      control(5);
+      expect_state(SNAPSHOT_OFF);
+      wait_cleared(control_from, SNAPSHOT_OFF);
+      send_symbol(some, 1'b1);
+      settle_tones();
+      check_words(all, "clear and release together");
+      control(2);
+      send_symbol(first_half, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_CAPTURING);
+      control(7);
+      expect_state(SNAPSHOT_ARMED);
+      wait_cleared(control_from, SNAPSHOT_ARMED);
+      send_symbol(few, 1'b1);
+      send_symbol(some, 1'b1);
+      settle_tones();
+      expect_state(SNAPSHOT_HELD);
+      check_words(all, "clear and arm with bit 2 set", 1'b1);
+      $display("FIGURE latency_cycles %0d", worst_latency);
+    endtask
+
+    // Reaches a snapshot state with no tone in flight
+    task reach_state(int state);
+      int few[$] = '{1, 4, 7, 10};
+      control(state == SNAPSHOT_OFF ? 4 : 2);
+      if (state == SNAPSHOT_HELD) begin
+        send_symbol(few, 1'b1);
+        data_symbol();
+        settle_tones();
+      end
+      expect_state(state == SNAPSHOT_CAPTURING ? SNAPSHOT_ARMED : state);
+    endtask
+
+    task first_cycle_status(bit core);
+      int answer;
+      int status;
+      int value;
+      realtime from;
+      realtime finish;
+      int list[$];
+      timed_answer(OP_READ, 0, REG_STATUS, 0, answer, status, value, from, finish, 1'b1);
+      if (trace_on)
+        $display("%0d: STATUS read right after the reset: answer %0d, fetch %0d, data %08h", clk_edges,
+                 answer, status, value);
+      if (core) begin
+        if (answer == ST_ERROR)
+          return;
+        if (answer != ST_OK || status != ST_OK) begin
+          fail($sformatf("STATUS read right after a core reset: answer %0d, fetch %0d", answer, status));
+          return;
+        end
+        if (value[2:1] != SNAPSHOT_OFF)
+          fail($sformatf("STATUS read right after a core reset shows state %0d", value[2:1]));
+      end else begin
+        if (answer == -1)
+          return;
+        if (answer != ST_OK || status != ST_OK) begin
+          fail($sformatf("STATUS read right after a ring reset: answer %0d, fetch %0d", answer, status));
+          return;
+        end
+        allowed_states(from, finish, list);
+        if (!(int'(value[2:1]) inside {list}))
+          fail($sformatf("STATUS read right after a ring reset shows state %0d, expected one of %p",
+                         value[2:1], list));
+      end
+      first_cycle_reads++;
+    endtask
+
+    task test_snapshot_resets();
+      snapshot_setup();
+      snapshot_reset(1'b1);
+      snapshot_reset(1'b0);
+      if (first_cycle_reads == 0)
+        fail("no STATUS read in the first cycle after a core reset came back");
+      $display("note: %0d STATUS reads right after a reset came back", first_cycle_reads);
+      $display("FIGURE latency_cycles %0d", worst_latency);
+    endtask
+
+    task snapshot_reset(bit core);
+      int all[$];
+      int few[$] = '{1, 4, 7, 10};
+      int words[$];
+      span(1, 12, all);
+      words = all;
+      words.push_back(1023);
+      reach_state(SNAPSHOT_OFF);
+      send_symbol(all, 1'b1);
+      send_symbol(words, 1'b1);
+      settle_tones();
+
+      // Each state, with tones running through the reset
+      for (int state = SNAPSHOT_OFF; state <= SNAPSHOT_HELD; state++) begin
+        phase($sformatf("%s reset in state %0d", core ? "core" : "ring", state));
+        reach_state(state);
+        fork
+          begin
+            if (state == SNAPSHOT_ARMED) begin
+              start_filler();
+              repeat (400) @(posedge clk);
+              stop_filler();
+            end else begin
+              send_symbol(all, 1'b1, 12);
+            end
+          end
+          begin
+            repeat ($urandom_range(220, 80)) @(posedge clk);
+            pulse_reset(core, !core);
+            if (!core && (ring_out_data !== 8'h00 || ring_out_frame !== 1'b0))
+              fail($sformatf("ring output %02h, frame %b at the end of a ring reset", ring_out_data,
+                             ring_out_frame));
+            first_cycle_status(core);
+          end
+        join
+        settle_tones();
+        if (core) begin
+          expect_state(SNAPSHOT_OFF);
+          random_params();
+        end else begin
+          int seen;
+          int clearing;
+          read_status(seen, clearing);
+          if (seen != model.snapshot)
+            fail($sformatf("state %0d after a ring reset in state %0d", seen, state));
+        end
+        data_symbol();
+        send_symbol(few, 1'b1);
+        data_symbol();
+        send_symbol(all, 1'b1);
+        settle_tones();
+        check_words(words, $sformatf("after a reset in state %0d", state),
+                    !core && state >= SNAPSHOT_ARMED);
+      end
+
+      // The symbol of the first tone after a core reset is never captured
+      if (core) begin
+        phase("the first tone after a core reset");
+        reach_state(SNAPSHOT_OFF);
+        pulse_reset(1'b1, 1'b0);
+        repeat (30) @(posedge clk);
+        control(2);
+        send_symbol(all, 1'b1);
+        settle_tones();
+        expect_state(SNAPSHOT_ARMED);
+        data_symbol();
+        send_symbol(few, 1'b1);
+        data_symbol();
+        settle_tones();
+        expect_state(SNAPSHOT_HELD);
+        check_words(words, "symbol after the first one after a core reset", 1'b1);
+      end
+
+      // An arm already taken by the core outlives a ring reset
+      if (!core) begin
+        packet_t reply;
+        bit returned;
+        longint entry;
+        int status;
+        int value;
+        phase("an arm taken by the core outlives a ring reset");
+        reach_state(SNAPSHOT_OFF);
+        ring_send(make_packet(OP_WRITE, 0, REG_CONTROL, 2), entry);
+        while (ring_edges < entry + 11)
+          @(posedge ring_clk);
+        pulse_reset(1'b0, 1'b1);
+        repeat (8) @(posedge ring_clk);
+        model.snapshot_request(2);
+        note_state();
+        ring_access(OP_FETCH, 0, 0, 32'h1234_5678, status, value, returned);
+        if (status != ST_OK || value != 0)
+          fail($sformatf("fetch after a ring reset: status %0d data %08h", status, value));
+        expect_state(SNAPSHOT_ARMED);
+      end
+    endtask
+
   endclass
 
   bench tb = new();
@@ -2225,6 +3310,7 @@
   // Port monitors
   always @(posedge clk) begin
     if (checks_on) begin
+      tb.judge_due();
       if (fft_ready === 1'b1 && fft_valid !== 1'b1)
         tb.fail("fft_ready high with no tone offered two cycles before");
       if (fft_valid === 1'b1 && fft_ready === 1'b1)
@@ -2367,6 +3453,9 @@
       "live_regs": tb.test_live_regs();
       "stalls": tb.test_stalls();
       "ring": tb.test_ring();
+      "snapshot": tb.test_snapshot();
+      "snapshot_meet": tb.test_snapshot_meet();
+      "snapshot_resets": tb.test_snapshot_resets();
       default: tb.fail({"unknown test ", test_name});
     endcase
     if (outstanding.size() != 0)

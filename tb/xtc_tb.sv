// Self-checking testbench of xtc_top
`timescale 1ns / 1ps

module xtc_tb;
  import xtc_model_pkg::*;

  localparam int LATENCY_LIMIT = 23;
  localparam realtime RESET_NS = 120.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RING_PHASE = 7.003;
  localparam int CLEAR_LIMIT = 7200;

  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_FETCH = 3;

  localparam int ST_NONE = 0;
  localparam int ST_OK = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_ERROR = 3;
  localparam int ST_ADDRESS = 4;

  localparam int REG_ID = 'h0000;
  localparam int REG_CONTROL = 'h0001;
  localparam int REG_STATUS = 'h0002;
  localparam int REG_STEP = 'h0010;
  localparam int REG_PILOT = 'h0012;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fft_valid = 1'b0;
  logic [298:0] fft_data = '0;
  logic fft_ready;
  logic dmp_valid;
  logic [255:0] dmp_data;
  logic dmp_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [9:0] scan_out;

  xtc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_ready      (fft_ready),
    .dmp_valid      (dmp_valid),
    .dmp_data       (dmp_data),
    .dmp_ready      (dmp_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "workload";
  real clk_period = 11.428;
  longint clk_edges = 0;
  realtime clk_edge_time = 0.0;
  longint ring_edges = 0;
  realtime ring_edge_time = 0.0;
  int failures = 0;
  bit checks_on = 1'b0;
  bit trace_on = 1'b0;
  xtc_model model = new();

  // Model candidates
  //
  // Where the specification leaves an outcome open (a step written during
  // traffic, a write-back cut by a core reset, a ring write ended by a reset)
  // a line-tone keeps every allowed coefficient word. Later outputs and ring
  // reads keep only the words they agree with.
  typedef struct {
    coef_word_t c;
    int seq;
    int mask;
  } cand_t;

  cand_t ambiguous [int][$];
  cand_t no_words[$];
  sample_t no_errors[$];
  sample_t error_ambiguous [int][$];
  int generation [int];
  int resolved_mask [int];

  // Tone records
  class tone_record;
    logic [298:0] data;
    tone_t tone;
    longint accept_edge;
    realtime accept_time;
    int seq;
    logic [13:0] norm;
    cand_t parents [LINES][$];
    sample_t outputs [LINES][$];
    cand_t children [LINES][$];
    int child_parent [LINES][$];
    sample_t errors_before [LINES][$];
    sample_t errors_after [LINES][$];
    int generation_after [LINES];
  endclass

  tone_record outstanding[$];
  tone_record journal[$];
  int next_seq = 0;
  longint read_sent_edge = -1;

  // Steps and pilot points as the core holds them
  int step_now [LINES];
  bit [1:0] pilot_now [LINES];
  bit pending [LINES];
  int pending_step [LINES];
  bit [1:0] pending_pilot [LINES];
  realtime pending_start [LINES];
  int window_seqs [int][$];
  int pending_window [LINES];

  // Frame and admission state
  int frame = 14;
  bit frame_known = 1'b0;
  longint phase_ref = -1;
  longint last_accept [int];
  longint last_core_reset_edge = -1000;
  longint last_stall_edge = -1000;
  int worst_latency = 0;
  int unstalled_latency = -1;
  int accepted_count = 0;
  int taken_count = 0;
  int dropped_count = 0;
  longint first_accept_edge = -1;
  longint last_take_edge = -1;

  // Core reset tracking
  bit core_reset_low = 1'b0;
  longint reset_first_edge = -1;
  longint reset_release_edge = -1;
  bit purge_done = 1'b1;

  // Port monitors
  logic [255:0] held_data = '0;
  bit held_valid = 1'b0;

  // Demapper
  int stall_percent = 0;
  longint stall_until = -1;

  // Tone stimulus
  int crosstalk_i [LINES][LINES];
  int crosstalk_q [LINES][LINES];

  // Ring host
  typedef bit [7:0] packet_t [8];

  packet_t sent_packets [longint];
  packet_t replies [longint];
  bit [63:0] ring_queue[$];
  bit [63:0] ring_packet;
  int ring_byte = -1;
  int ring_tickets = 0;
  int ring_done = 0;
  longint ring_entries [int];
  packet_t sent_bytes;
  realtime ring_reset_end = -1.0e9;
  realtime ring_reset_start = 1.0e12;
  packet_t receiving;
  event ring_start;
  bit [7:0] ring_start_byte;
  int receive_index = 0;
  longint receive_edge = 0;

  // Steps and pilot points
  //
  // Tones accepted before the status byte of the write leaves its node keep
  // the old value, tones after the fetch that returns ok take the new one,
  // and the tones between may take either.
  int window_count = 0;

  // Background traffic
  bit traffic_on = 1'b0;
  bit traffic_paused = 1'b0;
  int traffic_tones[$];
  int traffic_gap_max = 20;
  int traffic_sync_percent = 10;
  bit tone_locked [TONES];
  int inject[$];

  bit traffic_running = 1'b0;

  // Tests

  int busy_count = 0;
  int busy_fetch_count = 0;

  // Bench procedures
  class bench;

    function void phase(string name);
      if (trace_on)
        $display("%0d: phase %s", clk_edges, name);
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, clk_edges, message);
      $error("%s", message);
    endfunction

    function realtime ring_time(longint edge_number);
      return RING_PHASE + real'(edge_number - 1) * RING_PERIOD;
    endfunction

    function int key_of(int line, int tone);
      return line * TONES + tone;
    endfunction

    function void get_cands(int line, int tone, ref cand_t list[$]);
      int key = key_of(line, tone);
      cand_t single;
      list.delete();
      if (ambiguous.exists(key)) begin
        list = ambiguous[key];
      end else begin
        single.c = model.coef[line][tone];
        single.seq = -1;
        single.mask = 0;
        list.push_back(single);
      end
    endfunction

    function void set_cands(int line, int tone, cand_t list[$]);
      int key = key_of(line, tone);
      cand_t merged[$];
      foreach (list[index]) begin
        int found = -1;
        foreach (merged[other])
          if (merged[other].c == list[index].c && merged[other].seq == list[index].seq)
            found = other;
        if (found < 0)
          merged.push_back(list[index]);
        else
          merged[found].mask |= list[index].mask;
      end
      if (merged.size() == 0) begin
        fail($sformatf("no coefficient word left for line %0d tone %0d", line, tone));
        return;
      end
      if (merged.size() > 16)
        fail($sformatf("too many open coefficient words for line %0d tone %0d", line, tone));
      foreach (merged[index])
        if (merged[index].seq >= 0 && merged[index].mask != 0) begin
          if (!resolved_mask.exists(merged[index].seq))
            resolved_mask[merged[index].seq] = 0;
        end
      model.coef[line][tone] = merged[0].c;
      if (merged.size() == 1) begin
        if (ambiguous.exists(key))
          ambiguous.delete(key);
      end else begin
        ambiguous[key] = merged;
      end
    endfunction

    function void note_resolution(cand_t survivors[$]);
      int masks [int];
      foreach (survivors[index])
        if (survivors[index].seq >= 0 && survivors[index].mask != 0) begin
          if (!masks.exists(survivors[index].seq))
            masks[survivors[index].seq] = 0;
          masks[survivors[index].seq] |= survivors[index].mask;
        end
      foreach (masks[seq])
        resolved_mask[seq] = masks[seq];
    endfunction

    function void get_errors(int line, int tone, ref sample_t list[$]);
      int key = key_of(line, tone);
      list.delete();
      if (error_ambiguous.exists(key))
        list = error_ambiguous[key];
      else
        list.push_back(model.errors[line][tone]);
    endfunction

    function void set_errors(int line, int tone, sample_t list[$]);
      int key = key_of(line, tone);
      sample_t merged[$];
      foreach (list[index]) begin
        bit found = 1'b0;
        foreach (merged[other])
          if (merged[other] == list[index])
            found = 1'b1;
        if (!found)
          merged.push_back(list[index]);
      end
      model.errors[line][tone] = merged[0];
      if (merged.size() == 1) begin
        if (error_ambiguous.exists(key))
          error_ambiguous.delete(key);
      end else begin
        error_ambiguous[key] = merged;
      end
    endfunction

    function int write_offset(int line);
      return 2 * frame + 6 + (line & 1);
    endfunction

    function int error_write_offset();
      return (frame == 14) ? 15 : 12;
    endfunction

    function longint next_frame_start(longint edge_number);
      longint offset;
      if (phase_ref < 0)
        return edge_number;
      offset = (edge_number - phase_ref) % frame;
      if (offset < 0)
        offset += frame;
      return (offset == 0) ? edge_number : edge_number + (frame - offset);
    endfunction

    // A read sent during traffic can see the word of a tone accepted after it
    // and return over a hundred cycles later, so tones accepted since it was
    // sent are kept until it has been checked.
    function void retire_journal();
      longint horizon = (read_sent_edge >= 0) ? read_sent_edge : clk_edges;
      while (journal.size() > 0 && journal[0].accept_edge + 3 * frame + 30 < horizon)
        void'(journal.pop_front());
    endfunction

    // Accepting edge
    function void sb_accept(logic [298:0] data);
      tone_record record = new();
      int tone_index;
      bit in_window [LINES];

      record.data = data;
      record.tone = unpack_tone(data);
      record.accept_edge = clk_edges;
      record.accept_time = $realtime;
      record.seq = next_seq++;
      record.norm = normalize(group_power(record.tone.y));
      tone_index = record.tone.tone;
      if (trace_on)
        $display("%0d: accept tone %0d seq %0d", clk_edges, record.tone.tone, record.seq);
      accepted_count++;
      if (first_accept_edge < 0)
        first_accept_edge = clk_edges;

      // Admission rules
      if (core_reset_low && clk_edges >= reset_first_edge + 2)
        fail("tone accepted while the core is in reset");
      if (core_reset_low) begin
        dropped_count++;
        return;
      end
      if (!core_reset_low && reset_release_edge >= 0 && clk_edges < reset_release_edge + 2)
        fail("tone accepted in the first cycles after the core reset");
      if (frame_known && phase_ref >= 0 && ((clk_edges - phase_ref) % frame) != 0)
        fail($sformatf("tone accepted off the frame grid (reference edge %0d)", phase_ref));
      if (phase_ref < 0 || !frame_known)
        phase_ref = clk_edges;
      if (frame_known && last_accept.exists(tone_index) && last_accept[tone_index] > last_core_reset_edge
          && clk_edges - last_accept[tone_index] <= 2 * frame)
        fail($sformatf("tone %0d accepted %0d cycles after the same index", tone_index,
                       clk_edges - last_accept[tone_index]));
      last_accept[tone_index] = clk_edges;
      if (outstanding.size() >= 4)
        fail($sformatf("tone accepted with %0d tones in flight or stored", outstanding.size()));

      // Model lines
      for (int line = 0; line < LINES; line++) begin
        int options = 1;
        int key = key_of(line, tone_index);
        cand_t child;
        cand_t parents[$];
        sample_t errors[$];
        in_window[line] = 1'b0;
        if (pending[line] && record.accept_time >= pending_start[line]) begin
          in_window[line] = 1'b1;
          options = 2;
          window_seqs[pending_window[line]].push_back(record.seq);
        end
        get_cands(line, tone_index, parents);
        record.parents[line] = parents;
        for (int parent = 0; parent < parents.size(); parent++) begin
          coef_word_t c = parents[parent].c;
          for (int option = 0; option < options; option++) begin
            int mu = (option == 0) ? step_now[line] : pending_step[line];
            bit [1:0] pilot = (option == 0) ? pilot_now[line] : pending_pilot[line];
            line_result_t result = line_tone(record.tone, line, c, mu, pilot, record.norm);
            if (option == 0)
              record.outputs[line].push_back(result.y_out);
            child.c = result.c_next;
            child.seq = record.seq;
            child.mask = in_window[line] ? (1 << option) : 0;
            record.children[line].push_back(child);
            record.child_parent[line].push_back(parent);
            if (record.tone.sync)
              record.errors_after[line].push_back(result.e);
          end
        end
        set_cands(line, tone_index, record.children[line]);
        if (in_window[line]) begin
          cand_t all[$];
          get_cands(line, tone_index, all);
          note_resolution(all);
        end
        if (!generation.exists(key))
          generation[key] = 0;
        generation[key]++;
        record.generation_after[line] = generation[key];
        if (record.tone.sync) begin
          get_errors(line, tone_index, errors);
          record.errors_before[line] = errors;
          set_errors(line, tone_index, record.errors_after[line]);
        end
      end

      outstanding.push_back(record);
      journal.push_back(record);
      retire_journal();
    endfunction

    // Demapper transfer
    function void sb_take(logic [255:0] data);
      tone_record record;
      int latency;

      if (outstanding.size() == 0) begin
        fail("dmp transfer with no tone in flight");
        return;
      end
      record = outstanding.pop_front();
      taken_count++;
      if (trace_on)
        $display("%0d: take tone %0d seq %0d", clk_edges, record.tone.tone, record.seq);
      last_take_edge = clk_edges;
      latency = int'(clk_edges - record.accept_edge);
      if (last_stall_edge < record.accept_edge) begin
        if (latency > LATENCY_LIMIT)
          fail($sformatf("tone %0d latency %0d cycles", record.tone.tone, latency));
        if (unstalled_latency >= 0 && latency != unstalled_latency)
          fail($sformatf("tone %0d latency %0d, earlier tones %0d", record.tone.tone, latency,
                         unstalled_latency));
        unstalled_latency = latency;
        if (latency > worst_latency)
          worst_latency = latency;
      end

      for (int line = 0; line < LINES; line++) begin
        sample_t seen = data[32*line +: 32];
        int matched[$];
        for (int parent = 0; parent < record.outputs[line].size(); parent++)
          if (record.outputs[line][parent] == seen)
            matched.push_back(parent);
        if (matched.size() == 0) begin
          fail($sformatf("tone %0d (seq %0d, edge %0d) line %0d: seen %08h, expected %08h%s",
                         record.tone.tone, record.seq, record.accept_edge, line, seen,
                         record.outputs[line][0], record.outputs[line].size() > 1 ? " or another" : ""));
          continue;
        end
        if (record.parents[line].size() > 1) begin
          cand_t survivors[$];
          cand_t kept_children[$];
          int kept_parent[$];
          int key = key_of(line, record.tone.tone);
          foreach (matched[index])
            survivors.push_back(record.parents[line][matched[index]]);
          note_resolution(survivors);
          for (int child = 0; child < record.children[line].size(); child++)
            foreach (matched[index])
              if (record.child_parent[line][child] == matched[index]) begin
                kept_children.push_back(record.children[line][child]);
                kept_parent.push_back(record.child_parent[line][child]);
              end
          record.children[line] = kept_children;
          record.child_parent[line] = kept_parent;
          record.parents[line] = survivors;
          if (generation[key] == record.generation_after[line])
            set_cands(line, record.tone.tone, kept_children);
        end
      end
    endfunction

    // Core reset: write-backs at or after the reset's edges are cut
    function void sb_core_reset(longint first_edge);
      foreach (journal[index]) begin
        tone_record record = journal[index];
        for (int line = 0; line < LINES; line++) begin
          int key = key_of(line, record.tone.tone);
          longint write_edge = record.accept_edge + write_offset(line);
          if (generation[key] != record.generation_after[line])
            continue;
          if (write_edge > first_edge + 3) begin
            set_cands(line, record.tone.tone, record.parents[line]);
          end else if (write_edge >= first_edge) begin
            cand_t both[$] = record.parents[line];
            for (int child = 0; child < record.children[line].size(); child++)
              both.push_back(record.children[line][child]);
            set_cands(line, record.tone.tone, both);
          end
          if (record.tone.sync) begin
            longint error_edge = record.accept_edge + error_write_offset();
            if (error_edge > first_edge + 3) begin
              set_errors(line, record.tone.tone, record.errors_before[line]);
            end else if (error_edge >= first_edge) begin
              sample_t both[$] = record.errors_before[line];
              for (int value = 0; value < record.errors_after[line].size(); value++)
                both.push_back(record.errors_after[line][value]);
              set_errors(line, record.tone.tone, both);
            end
          end
        end
      end
      journal.delete();
      for (int line = 0; line < LINES; line++) begin
        step_now[line] = 0;
        pilot_now[line] = 0;
        pending[line] = 1'b0;
      end
      phase_ref = -1;
      last_core_reset_edge = first_edge;
    endfunction

    // FFT driver
    task offer(logic [298:0] data);
      int count_before;
      fft_data <= data;
      fft_valid <= 1'b1;
      forever begin
        @(posedge clk);
        count_before = accepted_count;
        if (fft_valid === 1'b1 && fft_ready === 1'b1)
          break;
      end

      // The monitor records the transfer in this same time step
      if (checks_on)
        wait (accepted_count != count_before);
    endtask

    task idle(int cycles);
      fft_valid <= 1'b0;
      fft_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom};
      repeat (cycles) @(posedge clk);
    endtask

    // Offers a tone just after the current edge and checks the edge it is taken at
    task offer_predicted(logic [298:0] data);
      longint raised = clk_edges;
      int tone_index = int'(data[297:288]);
      longint expected = next_frame_start(raised + 3);
      while (last_accept.exists(tone_index) && last_accept[tone_index] > last_core_reset_edge
             && expected - last_accept[tone_index] <= 2 * frame)
        expected += frame;
      offer(data);
      if (clk_edges != expected)
        fail($sformatf("tone %0d raised after edge %0d was taken at edge %0d, expected %0d",
                       tone_index, raised, clk_edges, expected));
    endtask

    function int random_between(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function void set_crosstalk();
      for (int victim = 0; victim < LINES; victim++)
        for (int other = 0; other < LINES; other++) begin
          crosstalk_i[victim][other] = (victim == other) ? 0 : random_between(-80, 80);
          crosstalk_q[victim][other] = (victim == other) ? 0 : random_between(-80, 80);
        end
    endfunction

    function logic [298:0] make_tone(int tone_index, bit sync);
      tone_t t;
      int sent_i [LINES];
      int sent_q [LINES];
      bit wild = ($urandom_range(9) == 0);
      int quiet = ($urandom_range(15) == 0) ? int'($urandom_range(3)) : -1;
      for (int line = 0; line < LINES; line++) begin
        int pick = $urandom_range(15);
        t.b[line] = (pick == 0) ? 0 : $urandom_range(15, 1);
        sent_i[line] = int'(slice_axis(random_between(-32768, 32767), (t.b[line] + 1) >> 1));
        sent_q[line] = int'(slice_axis(random_between(-32768, 32767), t.b[line] >> 1));
        if (sync) begin
          sent_i[line] = pilot_now[line][1] ? -4096 : 4096;
          sent_q[line] = pilot_now[line][0] ? -4096 : 4096;
        end
      end
      for (int victim = 0; victim < LINES; victim++) begin
        longint value_i = sent_i[victim] + random_between(-32, 32);
        longint value_q = sent_q[victim] + random_between(-32, 32);
        for (int other = 0; other < LINES; other++) begin
          value_i += (longint'(crosstalk_i[victim][other]) * sent_i[other]
                      - longint'(crosstalk_q[victim][other]) * sent_q[other]) >>> 12;
          value_q += (longint'(crosstalk_i[victim][other]) * sent_q[other]
                      + longint'(crosstalk_q[victim][other]) * sent_i[other]) >>> 12;
        end
        if (wild) begin
          value_i = random_between(-32768, 32767);
          value_q = random_between(-32768, 32767);
        end

        // Quiet tones, down to all zeros, reach group powers under 32 (no update shift)
        if (quiet >= 0) begin
          value_i = random_between(1 - (1 << quiet), (1 << quiet) - 1);
          value_q = random_between(1 - (1 << quiet), (1 << quiet) - 1);
        end
        t.y[victim].i = 16'(sat(value_i, 16));
        t.y[victim].q = 16'(sat(value_q, 16));
      end
      t.tone = tone_index;
      t.sync = sync;
      return pack_tone(t);
    endfunction

    function int hop_of(int node);
      case (node)
        1: return 1;
        2: return 2;
        4: return 3;
        3: return 4;
        default: return 0;
      endcase
    endfunction

    function packet_t make_packet(int op, int node, int address, int data);
      packet_t packet;
      packet[0] = {2'(op), 3'(node), 3'b000};
      packet[1] = address[15:8];
      packet[2] = address[7:0];
      packet[3] = data[31:24];
      packet[4] = data[23:16];
      packet[5] = data[15:8];
      packet[6] = data[7:0];
      packet[7] = 8'h00;
      return packet;
    endfunction

    // A packet whose trip overlaps a ring reset may be cut short
    function bit ring_trip_clean(longint entry_edge);
      realtime start = ring_time(entry_edge) - RING_PERIOD;
      realtime finish = ring_time(entry_edge + 14);
      if (finish < ring_reset_start)
        return 1'b1;
      if (ring_reset_end < ring_reset_start)
        return 1'b0;
      return start > ring_reset_end + 3.0 * RING_PERIOD;
    endfunction

    // Queues a packet for the ring driver and returns once its last byte is
    // driven. With at_once and an idle driver, byte 0 goes out between edges,
    // so the next ring_clk edge takes it.
    task ring_send(packet_t packet, output longint entry_edge, input bit at_once = 1'b0);
      int ticket;

      // A call in the time step of a ring_clk edge (a reset that ends on one)
      // can run before the clock has counted that edge and race the driver,
      // so step 1 ns past the edge first.
      if (at_once && ($realtime == ring_edge_time || ring_time(ring_edges + 1) - $realtime < 0.5))
        #1.0;
      ticket = ring_tickets++;
      if (at_once && ring_byte < 0 && ring_queue.size() == 0) begin
        ring_start_byte = packet[0];
        -> ring_start;
        ring_packet = packed_packet(packet);
        ring_byte = 1;
        ring_entries[ticket] = ring_edges + 1;
        sent_packets[ring_edges + 1] = packet;
      end else begin
        ring_queue.push_back(packed_packet(packet));
      end
      while (ring_done <= ticket)
        @(posedge ring_clk);
      entry_edge = ring_entries[ticket];
      ring_entries.delete(ticket);
    endtask

    function bit [63:0] packed_packet(packet_t packet);
      bit [63:0] bits;
      for (int index = 0; index < 8; index++)
        bits[8*index +: 8] = packet[index];
      return bits;
    endfunction

    task ring_reply(longint entry_edge, output packet_t reply, output bit returned);
      while (ring_edges < entry_edge + 15)
        @(posedge ring_clk);
      returned = replies.exists(entry_edge + 6);
      if (returned) begin
        reply = replies[entry_edge + 6];
        replies.delete(entry_edge + 6);
      end else begin
        reply = '{default: 8'h00};
      end
    endtask

    // Checks what every addressed node must echo
    task ring_check_reply(packet_t sent, packet_t reply, longint entry_edge);
      int op = sent[0][7:6];
      int node = sent[0][5:3];
      string name = $sformatf("ring op %0d node %0d address %02h%02h", op, node, sent[1], sent[2]);
      if (reply[0] != sent[0] || reply[1] != sent[1] || reply[2] != sent[2])
        fail($sformatf("%s: header or address changed, sent %p, returned %p at ring edge %0d", name, sent,
                       reply, entry_edge + 6));
      if (op == OP_NONE || node >= 5) begin
        for (int index = 3; index < 8; index++)
          if (reply[index] != sent[index])
            fail({name, ": packet changed by no node"});
      end else if (op != OP_FETCH) begin
        for (int index = 3; index < 7; index++)
          if (reply[index] != sent[index])
            fail({name, ": data bytes changed"});
        if (!(reply[7] inside {ST_OK, ST_BUSY, ST_ERROR}))
          fail($sformatf("%s: status %02h", name, reply[7]));
      end else begin
        if (!(reply[7] inside {ST_OK, ST_BUSY, ST_ERROR, ST_ADDRESS}))
          fail($sformatf("%s: fetch status %02h", name, reply[7]));
        if (reply[7] != ST_OK)
          for (int index = 3; index < 7; index++)
            if (reply[index] != sent[index])
              fail($sformatf("%s: fetch answered %0d changed the data bytes", name, reply[7]));
      end
    endtask

    task ring_access(int op, int node, int address, int data, output int status,
                               output int read_data, output bit returned, input bit at_once = 1'b0);
      packet_t sent = make_packet(op, node, address, data);
      packet_t reply;
      longint entry_edge;
      ring_send(sent, entry_edge, at_once);
      ring_reply(entry_edge, reply, returned);
      status = reply[7];
      read_data = {reply[3], reply[4], reply[5], reply[6]};
      if (returned)
        ring_check_reply(sent, reply, entry_edge);
      else if (ring_trip_clean(entry_edge))
        fail($sformatf("ring packet to node %0d did not return", node));
    endtask

    // A fetch that returns ok after a write carries data 0
    function void check_write_fetch(int node, int status, int read_data);
      if (status == ST_OK && read_data != 0)
        fail($sformatf("fetch of node %0d after a write returned ok with data %08h", node, read_data));
    endfunction

    // Fetches until the node's access is no longer busy
    task ring_settle(int node, output int status, output int read_data, input bit after_write = 1'b0);
      bit returned;
      for (int attempt = 0; attempt < 200; attempt++) begin
        ring_access(OP_FETCH, node, 0, 32'hA5C3_5A3C, status, read_data, returned);
        if (status != ST_BUSY) begin
          if (after_write)
            check_write_fetch(node, status, read_data);
          return;
        end
      end
      fail($sformatf("node %0d busy after 200 fetches", node));
    endtask

    task ring_write(int node, int address, int data, output int status);
      int read_data;
      bit returned;
      ring_access(OP_WRITE, node, address, data, status, read_data, returned);
      if (status != ST_OK) begin
        fail($sformatf("write to node %0d address %04h answered %0d", node, address, status));
        return;
      end
      ring_settle(node, status, read_data, 1'b1);
    endtask

    task ring_read(int node, int address, output int read_data, output int status);
      bit returned;
      ring_access(OP_READ, node, address, 0, status, read_data, returned);
      if (status != ST_OK) begin
        fail($sformatf("read of node %0d address %04h answered %0d", node, address, status));
        return;
      end
      ring_settle(node, status, read_data);
    endtask

    task expect_read(int node, int address, int expected);
      int value;
      int status;
      ring_read(node, address, value, status);
      if (status != ST_OK)
        fail($sformatf("read of node %0d address %04h: fetch status %0d", node, address, status));
      else if (value != expected)
        fail($sformatf("read of node %0d address %04h: %08h, expected %08h", node, address, value,
                       expected));
    endtask

    // Coefficient and error addresses
    function int coef_address(int line, int tone, int slot);
      return 'h4000 | ((line & 1) << 13) | (tone << 3) | slot;
    endfunction

    function int errors_address(int line, int tone);
      return 'h2000 | ((line >> 1) << 11) | (tone << 1) | (line & 1);
    endfunction

    function int coef_data(coef_t c);
      return {8'h00, c.i, c.q};
    endfunction

    // Every word a read may see: the open words and those of tones in flight
    function void allowed_words(int line, int tone, ref cand_t list[$]);
      cand_t current[$];
      get_cands(line, tone, current);
      foreach (current[index])
        list.push_back(current[index]);
      foreach (journal[index])
        if (journal[index].tone.tone == tone) begin
          tone_record record = journal[index];
          for (int parent = 0; parent < record.parents[line].size(); parent++)
            list.push_back(record.parents[line][parent]);
          for (int child = 0; child < record.children[line].size(); child++)
            list.push_back(record.children[line][child]);
        end
    endfunction

    function void allowed_errors(int line, int tone, ref sample_t list[$]);
      sample_t current[$];
      get_errors(line, tone, current);
      foreach (current[index])
        list.push_back(current[index]);
      foreach (journal[index])
        if (journal[index].tone.tone == tone && journal[index].tone.sync) begin
          tone_record record = journal[index];
          for (int item = 0; item < record.errors_after[line].size(); item++)
            list.push_back(record.errors_after[line][item]);
        end
    endfunction

    // Compares a coefficient read with the open words. A read with no tone of
    // that index in flight also narrows them. A read during traffic passes
    // the words it could have seen since it was sent (earlier).
    function void check_coef_value(int line, int tone, int slot, int value, bit narrow,
                                   cand_t earlier[$]);
      cand_t list[$];
      cand_t kept[$];
      get_cands(line, tone, list);
      if (earlier.size() > 0)
        narrow = 1'b0;
      foreach (journal[index])
        if (journal[index].tone.tone == tone) begin
          tone_record record = journal[index];
          for (int parent = 0; parent < record.parents[line].size(); parent++)
            list.push_back(record.parents[line][parent]);
          for (int child = 0; child < record.children[line].size(); child++)
            list.push_back(record.children[line][child]);
          narrow = 1'b0;
        end
      foreach (earlier[index])
        list.push_back(earlier[index]);
      foreach (list[index])
        if (coef_data(list[index].c[slot]) == value)
          kept.push_back(list[index]);
      if (kept.size() == 0) begin
        fail($sformatf("coefficient line %0d tone %0d slot %0d read %06h, expected %06h", line, tone,
                       slot, value, coef_data(list[0].c[slot])));
        return;
      end
      if (narrow) begin
        note_resolution(kept);
        set_cands(line, tone, kept);
      end
    endfunction

    function void check_error_value(int line, int tone, int value, bit narrow, sample_t earlier[$]);
      sample_t list[$];
      sample_t kept[$];
      get_errors(line, tone, list);
      foreach (earlier[index])
        list.push_back(earlier[index]);
      if (earlier.size() > 0)
        narrow = 1'b0;
      foreach (journal[index])
        if (journal[index].tone.tone == tone && journal[index].tone.sync) begin
          tone_record record = journal[index];
          for (int item = 0; item < record.errors_before[line].size(); item++)
            list.push_back(record.errors_before[line][item]);
          for (int item = 0; item < record.errors_after[line].size(); item++)
            list.push_back(record.errors_after[line][item]);
          narrow = 1'b0;
        end
      foreach (list[index])
        if (list[index] == value)
          kept.push_back(list[index]);
      if (kept.size() == 0) begin
        fail($sformatf("stored error line %0d tone %0d read %08h, expected %08h", line, tone, value,
                       list[0]));
        return;
      end
      if (narrow)
        set_errors(line, tone, kept);
    endfunction

    // Reads many coefficient slots, four nodes at a time
    task read_coefficients(int tones[$], bit narrow);
      int work_line[$];
      int work_tone[$];
      int work_slot[$];
      foreach (tones[index])
        for (int line = 0; line < LINES; line++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            work_line.push_back(line);
            work_tone.push_back(tones[index]);
            work_slot.push_back(slot);
          end
      while (work_line.size() > 0) begin
        int batch_line[$];
        int batch_tone[$];
        int batch_slot[$];
        longint batch_entry[$];
        bit node_used [4];
        int index = 0;
        for (int part = 0; part < 4; part++)
          node_used[part] = 1'b0;
        while (index < work_line.size()) begin
          int part = work_line[index] >> 1;
          if (!node_used[part]) begin
            node_used[part] = 1'b1;
            batch_line.push_back(work_line[index]);
            batch_tone.push_back(work_tone[index]);
            batch_slot.push_back(work_slot[index]);
            work_line.delete(index);
            work_tone.delete(index);
            work_slot.delete(index);
          end else begin
            index++;
          end
        end
        foreach (batch_line[item]) begin
          longint entry;
          ring_send(make_packet(OP_READ, (batch_line[item] >> 1) + 1,
                                coef_address(batch_line[item], batch_tone[item], batch_slot[item]), 0),
                    entry);
          batch_entry.push_back(entry);
        end
        foreach (batch_line[item]) begin
          packet_t reply;
          bit returned;
          ring_reply(batch_entry[item], reply, returned);
          if (!returned || reply[7] != ST_OK)
            fail($sformatf("batched read of line %0d tone %0d answered %0d", batch_line[item],
                           batch_tone[item], reply[7]));
        end
        foreach (batch_line[item]) begin
          int status;
          int value;
          ring_settle((batch_line[item] >> 1) + 1, status, value);
          if (status != ST_OK)
            fail($sformatf("batched fetch of line %0d tone %0d: status %0d", batch_line[item],
                           batch_tone[item], status));
          else
            check_coef_value(batch_line[item], batch_tone[item], batch_slot[item], value, narrow, no_words);
        end
      end
    endtask

    task read_errors(int tones[$], bit narrow);
      foreach (tones[index])
        for (int line = 0; line < LINES; line++) begin
          int value;
          int status;
          ring_read(0, errors_address(line, tones[index]), value, status);
          if (status != ST_OK)
            fail($sformatf("error read line %0d tone %0d: status %0d", line, tones[index], status));
          else
            check_error_value(line, tones[index], value, narrow, no_errors);
        end
    endtask

    task write_param(int line, bit is_pilot, int value);
      int node = (line >> 1) + 1;
      int address = (is_pilot ? REG_PILOT : REG_STEP) + (line & 1);
      packet_t sent = make_packet(OP_WRITE, node, address, value);
      packet_t reply;
      longint entry_edge;
      bit returned;
      int status;
      int read_data;

      pending_step[line] = is_pilot ? step_now[line] : (value & 255);
      pending_pilot[line] = is_pilot ? 2'(value & 3) : pilot_now[line];
      pending_window[line] = window_count++;
      ring_send(sent, entry_edge);
      pending_start[line] = ring_time(entry_edge + 7 + hop_of(node));
      pending[line] = 1'b1;
      ring_reply(entry_edge, reply, returned);
      if (!returned || reply[7] != ST_OK)
        fail($sformatf("parameter write to node %0d answered %0d", node, reply[7]));
      ring_settle(node, status, read_data, returned && reply[7] == ST_OK);
      if (status != ST_OK)
        fail($sformatf("parameter write to node %0d fetched %0d", node, status));
      if (pending[line]) begin
        step_now[line] = pending_step[line];
        pilot_now[line] = pending_pilot[line];
        pending[line] = 1'b0;
      end
    endtask

    task set_part_params(int part, int steps [LINES], bit [1:0] pilots [LINES]);
      for (int line = 2 * part; line < 2 * part + 2; line++) begin
        write_param(line, 1'b0, steps[line]);
        write_param(line, 1'b1, pilots[line]);
      end
    endtask

    // The four partitions' nodes work in parallel
    task set_params(int steps [LINES], bit [1:0] pilots [LINES]);
      fork
        set_part_params(0, steps, pilots);
        set_part_params(1, steps, pilots);
        set_part_params(2, steps, pilots);
        set_part_params(3, steps, pilots);
      join
    endtask

    task random_params();
      int steps [LINES];
      bit [1:0] pilots [LINES];
      for (int line = 0; line < LINES; line++) begin
        steps[line] = $urandom_range(255, 24);
        pilots[line] = 2'($urandom);
      end
      set_params(steps, pilots);
    endtask

    function bit window_monotonic(int window);
      bit seen_new = 1'b0;
      int seqs[$];
      if (!window_seqs.exists(window))
        return 1'b1;
      seqs = window_seqs[window];
      foreach (seqs[index]) begin
        int seq = seqs[index];
        int mask = resolved_mask.exists(seq) ? resolved_mask[seq] : 3;
        if (mask == 1 && seen_new)
          return 1'b0;
        if (mask == 2)
          seen_new = 1'b1;
      end
      return 1'b1;
    endfunction

    // Start-up
    task check_fresh_fetch();
      for (int node = 0; node < 5; node++) begin
        int status;
        int value;
        bit returned;
        ring_access(OP_FETCH, node, 0, 32'h1234_5678, status, value, returned);
        if (status != ST_OK || value != 0)
          fail($sformatf("fetch of node %0d with no access since reset: status %0d data %08h", node,
                         status, value));
      end
    endtask

    task power_up();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_NS + 3.0 * RING_PERIOD + $urandom_range(40));
      rst_n = 1'b1;
      #($urandom_range(30));
      ring_rst_n = 1'b1;
      repeat (6) @(posedge ring_clk);
      @(posedge clk);
      checks_on = 1'b1;
      check_fresh_fetch();
      expect_read(0, REG_ID, 32'h5854_4300);
      for (int part = 0; part < 4; part++)
        expect_read(part + 1, REG_ID, 32'h5854_4310 + part);
    endtask

    task clear_all();
      longint started;
      bit busy [5];
      int status;
      for (int node = 0; node < 5; node++) begin
        ring_write(node, REG_CONTROL, 1, status);
        if (status != ST_OK)
          fail($sformatf("CONTROL write to node %0d fetched %0d", node, status));
        busy[node] = 1'b1;
      end
      started = clk_edges;
      for (int round = 0; round < 400; round++) begin
        bit any_busy = 1'b0;
        for (int node = 0; node < 5; node++)
          if (busy[node]) begin
            int value;
            ring_read(node, REG_STATUS, value, status);
            if (round == 0 && node != 0 && value[0] !== 1'b1)
              fail($sformatf("node %0d STATUS shows no clearing just after CONTROL", node));
            if (value[0] === 1'b0) begin
              busy[node] = 1'b0;
              if (node != 0 && clk_edges - started > CLEAR_LIMIT + 600)
                fail($sformatf("node %0d cleared after %0d cycles", node, clk_edges - started));
            end
            any_busy |= busy[node];
          end
        if (!any_busy)
          break;
      end
      for (int node = 0; node < 5; node++)
        if (busy[node])
          fail($sformatf("node %0d never finished clearing", node));
      for (int part = 0; part < 4; part++)
        model.clear_coef(part);
      model.clear_errors();
      ambiguous.delete();
      error_ambiguous.delete();
    endtask

    // Two tones back to back give the frame length and its phase
    task measure_frame();
      longint first;
      @(posedge clk);
      offer(make_tone(1022, 1'b0));
      first = clk_edges;
      offer(make_tone(1021, 1'b0));
      frame = int'(clk_edges - first);
      if (frame != 14 && frame != 8)
        fail($sformatf("tones back to back taken %0d cycles apart", frame));
      frame_known = 1'b1;
      phase_ref = clk_edges;
      idle(3 * frame);
    endtask

    task drain();
      idle(1);
      while (outstanding.size() > 0)
        @(posedge clk);
      idle(3 * frame + 20);
    endtask

    function int pick(int choices[$]);
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

    task traffic();
      traffic_running = 1'b1;
      while (traffic_on) begin
        int tone_index;
        int gap = $urandom_range(3) == 0 ? $urandom_range(traffic_gap_max) : 0;
        if (traffic_paused) begin
          idle(1);
          continue;
        end
        if (inject.size() > 0) begin
          tone_index = inject.pop_front();
        end else begin
          tone_index = pick(traffic_tones);
          if (tone_locked[tone_index]) begin
            idle(1);
            continue;
          end
        end
        offer(make_tone(tone_index, $urandom_range(99) < traffic_sync_percent));
        if (gap > 0)
          idle(gap);
      end
      idle(1);
      traffic_running = 1'b0;
    endtask

    task stop_traffic();
      traffic_on = 1'b0;
      while (traffic_running)
        @(posedge clk);
    endtask

    task pause_traffic();
      traffic_paused = 1'b1;
      @(posedge clk);
      while (fft_valid === 1'b1)
        @(posedge clk);
      while (outstanding.size() > 0 && !core_reset_low)
        @(posedge clk);
      repeat (3 * frame + 20) @(posedge clk);
    endtask

    // Random ring access to registers while traffic runs
    task check_params_read();
      for (int line = 0; line < LINES; line++) begin
        expect_read((line >> 1) + 1, REG_STEP + (line & 1), step_now[line]);
        expect_read((line >> 1) + 1, REG_PILOT + (line & 1), pilot_now[line]);
      end
    endtask

    // Resets
    task pulse_reset(bit core, bit ring);
      if (core)
        rst_n = 1'b0;
      if (ring) begin
        ring_rst_n = 1'b0;
        ring_reset_start = $realtime;
      end
      #(RESET_NS);
      if (core)
        rst_n = 1'b1;
      if (ring) begin
        ring_rst_n = 1'b1;
        ring_reset_end = $realtime;
      end
    endtask

    // One sync tone whose error write falls a chosen number of edges after
    // the first edge that sees the core reset (negative: before it)
    task sync_tone_at_reset(bit with_ring, int tone, int offset);
      longint first_edge;
      offer(make_tone(tone, 1'b1));
      first_edge = clk_edges + error_write_offset() - offset;
      idle(0);
      while (clk_edges < first_edge - 1)
        @(posedge clk);
      @(negedge clk);
      #(clk_period / 2.0 - 3.0);
      pulse_reset(1'b1, with_ring);
      if (reset_first_edge != first_edge)
        fail($sformatf("bench: core reset seen at edge %0d, placed at %0d", reset_first_edge, first_edge));
      repeat (4 * frame) @(posedge clk);
    endtask

    // One reset placed in a chosen clk cycle of a ring-to-core coefficient write
    task reset_during_write(bit core, bit ring, int cycle, int line, int tone, int slot);
      int node = (line >> 1) + 1;
      int value = {8'h00, 12'($urandom), 12'($urandom)};
      cand_t old_words[$];
      cand_t new_words[$];
      packet_t sent = make_packet(OP_WRITE, node, coef_address(line, tone, slot), value);
      packet_t reply;
      longint entry_edge;
      bit write_returned;
      int write_status = -1;
      int first_status = -1;
      int first_data;
      bit first_returned;
      int status;
      int read_data;
      bit done = 1'b0;
      int seen;
      int settled_status = -1;

      get_cands(line, tone, old_words);
      foreach (old_words[index])
        if (coef_data(old_words[index].c[slot]) == value)
          value ^= 1;
      new_words = old_words;
      foreach (new_words[index]) begin
        new_words[index].c[slot].i = value[23:12];
        new_words[index].c[slot].q = value[11:0];
        new_words[index].seq = -1;
        new_words[index].mask = 0;
      end

      ring_send(sent, entry_edge);
      if (trace_on)
        $display("%0d: reset sweep cycle %0d core %0d ring %0d node %0d line %0d tone %0d slot %0d",
                 clk_edges, cycle, core, ring, node, line, tone, slot);
      fork
        begin
          realtime target = ring_time(entry_edge + 6 + hop_of(node)) + real'(cycle - 3) * clk_period
                            + 0.37 + real'($urandom_range(100)) / 10.0;
          if (target > $realtime)
            #(target - $realtime);
          pulse_reset(core, ring);
          if (core && !ring) begin
            ring_access(OP_FETCH, node, 0, 32'h0F0F_0F0F, first_status, first_data, first_returned,
                        1'b1);
          end else begin
            ring_access(OP_READ, node, coef_address(line, tone, slot), 0, first_status, first_data,
                        first_returned, 1'b1);
            if (!first_returned)
              first_status = -1;
          end
        end
        begin
          ring_reply(entry_edge, reply, write_returned);
          if (write_returned && ring_trip_clean(entry_edge)) begin
            write_status = reply[7];
            if (!(write_status inside {ST_OK, ST_ERROR}))
              fail($sformatf("coefficient write before a reset answered %0d", write_status));
          end
        end
      join

      // Outcome
      if (core && !ring) begin
        if (!(first_status inside {ST_OK, ST_ERROR}))
          fail($sformatf("fetch in the first cycle after a core reset: status %0d", first_status));
        if (write_status == ST_OK)
          check_write_fetch(node, first_status, first_data);
        ring_settle(node, status, read_data, write_status == ST_OK);
        if (!(status inside {ST_OK, ST_ERROR}))
          fail($sformatf("fetch after a core reset: status %0d", status));
        settled_status = status;
      end else begin
        if (first_status == ST_OK || first_status == ST_ERROR) begin
          ring_settle(node, status, read_data);
          if (first_status == ST_OK && status == ST_OK) begin
            done = 1'b1;
            seen = read_data;
          end
        end else if (first_status == ST_BUSY) begin
          fail("read in the first cycle after a ring reset answered busy");
        end else begin
          ring_settle(node, status, read_data);
          if (!(status == ST_OK && read_data == 0) && !(core && status == ST_ERROR))
            fail($sformatf("fetch after a ring reset: status %0d data %08h", status, read_data));
        end
      end

      // The word ends old or new
      for (int attempt = 0; attempt < 20 && !done; attempt++) begin
        bit returned;
        ring_access(OP_READ, node, coef_address(line, tone, slot), 0, status, read_data, returned);
        if (status == ST_OK) begin
          ring_settle(node, status, read_data);
          if (status == ST_OK) begin
            done = 1'b1;
            seen = read_data;
          end
        end
        if (!done)
          repeat (4) @(posedge ring_clk);
      end
      if (!done) begin
        fail("coefficient never readable after the reset");
        return;
      end
      if (write_status == ST_ERROR && seen == value)
        fail("coefficient write refused with status 3 was carried out");
      if (core && !ring && write_status == ST_OK && settled_status == ST_OK && seen != value)
        fail($sformatf("coefficient write reported done before the reset reads %06h, written %06h",
                       seen, value));
      foreach (new_words[index])
        old_words.push_back(new_words[index]);
      set_cands(line, tone, old_words);
      check_coef_value(line, tone, slot, seen, 1'b1, no_words);
    endtask

    task test_workload();
      int tones[$];
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();
      drain();

      // Symbol of data tones at full rate
      phase("symbol of data tones at full rate");
      first_accept_edge = -1;
      for (int tone = 0; tone < TONES; tone++)
        offer(make_tone(tone, 1'b0));
      if (clk_edges - first_accept_edge != (TONES - 1) * frame)
        fail($sformatf("a symbol was taken in %0d cycles, not at full rate", clk_edges - first_accept_edge));
      idle(1);
      while (outstanding.size() > 0)
        @(posedge clk);
      $display("FIGURE symbol_cycles %0d", last_take_edge - first_accept_edge);
      if (last_take_edge - first_accept_edge > 21875)
        fail("a symbol takes longer than 21,875 cycles");

      // Sync symbol, then data with error reads
      phase("sync symbol, then data with error reads");
      for (int tone = 0; tone < TONES; tone++)
        offer(make_tone(tone, 1'b1));
      fork
        begin
          for (int tone = 0; tone < TONES; tone++)
            offer(make_tone(tone, 1'b0));
          idle(1);
        end
        begin
          repeat (40) @(posedge clk);
          for (int count = 0; count < 140; count++) begin
            int value;
            int status;
            int line = $urandom_range(7);
            int tone = $urandom_range(1023);
            ring_read(0, errors_address(line, tone), value, status);
            if (status == ST_OK)
              check_error_value(line, tone, value, 1'b1, no_errors);
          end
        end
      join
      drain();
      tones = '{0, 1, 511, 1023};
      read_coefficients(tones, 1'b1);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_frames();
      int tones[$] = '{3, 4, 7, 0, 512, 1023};
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      for (int count = 0; count < 260; count++) begin
        int pattern = $urandom_range(9);
        longint last = clk_edges;
        offer_predicted(make_tone(pick(tones), $urandom_range(7) == 0));
        case (pattern)
          0, 1, 2, 3: ;
          4, 5: begin
            idle(frame);
          end
          6: idle($urandom_range(2 * frame));
          7: idle($urandom_range(400, 40));
          8: idle(frame - 1);
          default: idle(frame + 1);
        endcase
      end
      drain();
      check_params_read();
      read_coefficients(tones, 1'b1);
      read_errors(tones, 1'b1);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_short();
      int tones[$] = '{5, 6, 7, 9};
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();
      @(posedge clk);

      // Symbols of one and two tones
      phase("symbols of one and two tones");
      for (int count = 0; count < 30; count++)
        offer_predicted(make_tone((count & 1) ? 6 : 5, count % 10 == 0));
      for (int count = 0; count < 15; count++)
        offer_predicted(make_tone(5, 1'b0));
      for (int count = 0; count < 30; count++)
        offer_predicted(make_tone(5 + (count % 3), 1'b0));
      for (int count = 0; count < 20; count++)
        offer_predicted(make_tone($urandom_range(1) ? 9 : 5, 1'b0));

      // The same tone offered again around the next frame starts
      phase("the same tone offered again around the next frame starts");
      for (int later = 1; later <= 3; later++)
        for (int early = 0; early <= 4; early++) begin
          longint accepted;
          idle(3 * frame);
          offer_predicted(make_tone(5, 1'b0));
          accepted = clk_edges;
          idle(1);
          while (clk_edges < accepted + later * frame - 1 - early)
            @(posedge clk);
          offer_predicted(make_tone(5, 1'b0));
          idle(1);
        end
      for (int early = 0; early <= 3; early++) begin
        longint accepted;
        idle(3 * frame);
        offer_predicted(make_tone(5, 1'b0));
        offer_predicted(make_tone(6, 1'b0));
        accepted = clk_edges;
        idle(1);
        while (clk_edges < accepted + frame - 1 - early)
          @(posedge clk);
        offer_predicted(make_tone(5, 1'b0));
        idle(1);
      end
      drain();
      read_coefficients(tones, 1'b1);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_reset_core(bit with_ring);
      int tones[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int sweep_tones[$];
      int reset_tones[$];
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      traffic_tones = tones;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none

      // Reset in each cycle of a ring-to-core write
      phase("reset in each cycle of a ring-to-core write");
      for (int cycle = 0; cycle < 36; cycle++) begin
        int line = cycle % 8;
        int tone = 900 + cycle;
        sweep_tones.push_back(tone);
        reset_during_write(1'b1, with_ring, cycle, line, tone, cycle % 7);
        if (cycle % 4 == 1) begin
          check_params_read();
          pause_traffic();
          random_params();
          traffic_paused = 1'b0;
        end
      end

      // Reset as a tone is taken
      phase("reset as a tone is taken");
      for (int count = 0; count < 6; count++) begin
        realtime fall;
        @(negedge clk);
        while (!(fft_ready === 1'b1 && fft_valid === 1'b1))
          @(negedge clk);
        fall = $realtime + clk_period / 2.0 - 3.0;
        #(fall - $realtime);
        pulse_reset(1'b1, with_ring);
        repeat ($urandom_range(300, 60)) @(posedge clk);
        if (count % 2 == 0) begin
          pause_traffic();
          random_params();
          traffic_paused = 1'b0;
        end
      end

      // Packets that reach the nodes while the core is in reset
      if (!with_ring) begin
        phase("packets that reach the nodes while the core is in reset");
        pause_traffic();
        check_packets_in_reset();
        random_params();
        traffic_paused = 1'b0;
      end

      // Steps and pilots after a core reset alone
      phase("steps and pilots after a core reset alone");
      pause_traffic();
      random_params();
      pulse_reset(1'b1, with_ring);
      repeat (30) @(posedge clk);
      for (int line = 0; line < LINES; line++) begin
        expect_read((line >> 1) + 1, REG_STEP + (line & 1), 0);
        expect_read((line >> 1) + 1, REG_PILOT + (line & 1), 0);
      end
      traffic_paused = 1'b0;
      repeat (2000) @(posedge clk);

      stop_traffic();
      drain();

      // Sync tones with their error write around a core reset
      phase("sync tones with their error write around a core reset");
      for (int offset = -6; offset <= 6; offset++) begin
        sync_tone_at_reset(with_ring, 1010 + offset, offset);
        reset_tones.push_back(1010 + offset);
      end
      drain();

      // No write is replayed by a core reset alone
      if (!with_ring) begin
        phase("no write is replayed by a core reset alone");
        for (int round = 0; round < 16; round++)
          check_no_replay(round);
        drain();
      end

      read_coefficients(tones, 1'b1);
      read_errors(tones, 1'b1);
      read_errors(reset_tones, 1'b1);
      foreach (sweep_tones[index])
        check_coef_word(index % 8, sweep_tones[index]);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // Every write, read and fetch gets 0x03 once the node sees the reset,
    // and a coefficient write sent then is never carried out.
    task check_packets_in_reset();
      packet_t sent[$];
      longint entries[$];
      int lines[$];
      int slots[$];
      int tone = 940;

      rst_n = 1'b0;
      repeat (5) @(posedge ring_clk);
      for (int node = 0; node < 5; node++) begin
        if (node == 0) begin
          sent.push_back(make_packet(OP_READ, 0, REG_ID, 0));
        end else begin
          int line = 2 * (node - 1) + $urandom_range(1);
          int slot = $urandom_range(6);
          int value = coef_data(model.coef[line][tone][slot]) ^ 24'h00_1001;
          lines.push_back(line);
          slots.push_back(slot);
          sent.push_back(make_packet(OP_WRITE, node, coef_address(line, tone, slot), value));
        end
        sent.push_back(make_packet(OP_FETCH, node, 0, 32'h3C3C_C3C3));
      end
      foreach (sent[index]) begin
        longint entry;
        ring_send(sent[index], entry);
        entries.push_back(entry);
      end
      foreach (sent[index]) begin
        packet_t reply;
        bit returned;
        ring_reply(entries[index], reply, returned);
        if (!returned)
          fail("packet sent during a core reset did not return");
        else begin
          ring_check_reply(sent[index], reply, entries[index]);
          if (reply[7] != ST_ERROR)
            fail($sformatf("op %0d to node %0d during a core reset answered %0d", sent[index][0][7:6],
                           sent[index][0][5:3], reply[7]));
        end
      end
      rst_n = 1'b1;

      repeat (8) @(posedge ring_clk);
      foreach (lines[index]) begin
        int value;
        int status;
        ring_read((lines[index] >> 1) + 1, coef_address(lines[index], tone, slots[index]), value, status);
        if (status == ST_OK)
          check_coef_value(lines[index], tone, slots[index], value, 1'b1, no_words);
        else
          fail($sformatf("read after a long core reset fetched %0d", status));
      end
    endtask

    // The ring end holds its request toggle for a few ring_clk cycles into a
    // core reset. A shortest core reset after an odd number of accesses,
    // ending in a coefficient write that a tone has since updated, must leave
    // the updated word: the core end does not take the stale toggle.
    task check_no_replay(int round);
      int line = round % 8;
      int node = (line >> 1) + 1;
      int tone = 980 + round;
      int slot = round % 7;
      int value = {8'h00, 12'($urandom), 12'($urandom)};
      int status;
      int read_data;
      cand_t list[$];

      pulse_reset(1'b1, 1'b0);
      repeat (8) @(posedge ring_clk);
      write_param(line, 1'b0, $urandom_range(255, 128));
      write_param(line, 1'b1, $urandom_range(3));
      ring_write(node, coef_address(line, tone, slot), value, status);
      get_cands(line, tone, list);
      foreach (list[index]) begin
        list[index].c[slot].i = value[23:12];
        list[index].c[slot].q = value[11:0];
      end
      set_cands(line, tone, list);

      @(posedge clk);
      offer(make_tone(tone, 1'b0));
      drain();
      if (coef_data(model.coef[line][tone][slot]) == value)
        $display("note: tone %0d left slot %0d of line %0d unchanged", tone, slot, line);

      @(posedge ring_clk);
      #(real'(round) * RING_PERIOD / 16.0 + 0.5);
      pulse_reset(1'b1, 1'b0);
      repeat (8) @(posedge ring_clk);
      ring_read(node, coef_address(line, tone, slot), read_data, status);
      if (status == ST_OK)
        check_coef_value(line, tone, slot, read_data, 1'b1, no_words);
      else
        fail($sformatf("read after a core reset fetched %0d", status));
    endtask

    // STATUS shows clearing until about the specified time after the CONTROL
    // write reaches the core (1,025 cycles for the error memories, 3,190 or
    // 5,460 for a partition), with a margin for the ring crossing and the
    // frame phase.
    task check_clear_time(int node);
      int expected = (node == 0) ? 1025 : ((frame == 14) ? 3190 : 5460);
      int margin = (node == 0) ? 40 : 100;
      packet_t reply;
      bit returned;
      longint entry;
      int status;
      int value;
      realtime start;
      int cycles = 0;

      ring_send(make_packet(OP_WRITE, node, REG_CONTROL, 1), entry);
      start = ring_time(entry + 7 + hop_of(node));
      ring_reply(entry, reply, returned);
      if (!returned || reply[7] != ST_OK) begin
        fail($sformatf("CONTROL write to node %0d answered %0d", node, reply[7]));
        return;
      end
      ring_settle(node, status, value, 1'b1);
      if ($realtime < start + real'(expected - 3 * margin) * clk_period)
        #(start + real'(expected - 3 * margin) * clk_period - $realtime);
      while (cycles <= expected + margin) begin
        ring_send(make_packet(OP_READ, node, REG_STATUS, 0), entry);
        cycles = int'((ring_time(entry + 7 + hop_of(node)) - start) / clk_period);
        ring_reply(entry, reply, returned);
        ring_settle(node, status, value);
        if (status != ST_OK) begin
          fail($sformatf("STATUS read of node %0d fetched %0d", node, status));
          return;
        end
        if (value[0] !== 1'b1 && cycles < expected - margin)
          fail($sformatf("node %0d cleared within %0d cycles, expected about %0d", node, cycles, expected));
        if (value[0] !== 1'b0 && cycles > expected + margin)
          fail($sformatf("node %0d still clearing after %0d cycles, expected about %0d", node, cycles,
                         expected));
        if (value[0] === 1'b0) begin
          $display("note: node %0d clearing seen done %0d cycles after CONTROL", node, cycles);
          break;
        end
      end
      if (node == 0)
        model.clear_errors();
      else
        model.clear_coef(node - 1);
    endtask

    task check_coef_word(int line, int tone);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int value;
        int status;
        ring_read((line >> 1) + 1, coef_address(line, tone, slot), value, status);
        if (status == ST_OK)
          check_coef_value(line, tone, slot, value, 1'b1, no_words);
      end
    endtask

    task test_reset_ring();
      int tones[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      traffic_tones = tones;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none

      // Ring reset in each cycle of a ring-to-core write
      phase("ring reset in each cycle of a ring-to-core write");
      for (int cycle = 0; cycle < 36; cycle++)
        reset_during_write(1'b0, 1'b1, cycle, cycle % 8, 900 + cycle, (cycle + 3) % 7);

      // No write is repeated after an odd or even number of accesses
      phase("no write is repeated after an odd or even number of accesses");
      for (int accesses = 1; accesses <= 6; accesses++) begin
        int line = (accesses * 3) % 8;
        int node = (line >> 1) + 1;
        int tone = 960 + accesses;
        int slot = accesses % 7;
        int value = {8'h00, 12'($urandom_range(1000) + 20), 12'($urandom)};
        int status;
        int read_data;
        longint accepted;
        for (int count = 1; count < accesses; count++)
          ring_read(node, count % 2 ? REG_ID : REG_STEP, read_data, status);
        ring_write(node, coef_address(line, tone, slot), value, status);
        if (status != ST_OK)
          fail("coefficient write before the ring reset failed");
        else begin
          cand_t list[$];
          get_cands(line, tone, list);
          foreach (list[index]) begin
            list[index].c[slot].i = value[23:12];
            list[index].c[slot].q = value[11:0];
          end
          set_cands(line, tone, list);
        end
        inject.push_back(tone);
        while (inject.size() > 0)
          @(posedge clk);
        repeat (4 * frame + 20) @(posedge clk);
        if (coef_data(model.coef[line][tone][slot]) == value)
          $display("note: tone %0d left slot %0d of line %0d unchanged", tone, slot, line);
        pulse_reset(1'b0, 1'b1);
        repeat (60) @(posedge ring_clk);
        check_coef_word(line, tone);
        inject.push_back(tone);
        repeat (4 * frame) @(posedge clk);
      end

      // Steps and pilots survive a ring reset alone
      phase("steps and pilots survive a ring reset alone");
      check_params_read();
      pulse_reset(1'b0, 1'b1);
      repeat (8) @(posedge ring_clk);
      check_params_read();
      repeat (1500) @(posedge clk);

      stop_traffic();
      drain();
      read_coefficients(tones, 1'b1);
      for (int cycle = 0; cycle < 36; cycle++)
        check_coef_word(cycle % 8, 900 + cycle);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_live_regs();
      int windows[$];
      int idle_lines[$];
      int idle_slots[$];
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      // Distinct indices at full rate, each probed by its next use
      phase("distinct indices at full rate, each probed by its next use");
      fork
        begin
          for (int count = 0; count < 1200; count++)
            offer(make_tone(count % 120, (count / 7) % 2 == 1));
          idle(1);
        end
        begin
          repeat (200) @(posedge clk);
          for (int count = 0; count < 14; count++) begin
            int line = $urandom_range(7);
            bit is_pilot = (count % 3 == 2);
            int value = is_pilot ? int'(pilot_now[line] ^ 2'($urandom_range(3, 1)))
                                 : int'((step_now[line] + $urandom_range(200, 40)) % 256);
            windows.push_back(window_count);
            write_param(line, is_pilot, value);
            expect_read((line >> 1) + 1, (is_pilot ? REG_PILOT : REG_STEP) + (line & 1),
                        is_pilot ? pilot_now[line] : step_now[line]);
            idle_lines.push_back($urandom_range(7));
            idle_slots.push_back($urandom_range(6));
            write_idle_coef(idle_lines[count], 700 + count, idle_slots[count]);
            repeat ($urandom_range(900, 200)) @(posedge clk);
          end
        end
      join
      drain();
      foreach (idle_lines[index]) begin
        int value;
        int status;
        ring_read((idle_lines[index] >> 1) + 1, coef_address(idle_lines[index], 700 + index, idle_slots[index]),
                  value, status);
        if (status == ST_OK)
          check_coef_value(idle_lines[index], 700 + index, idle_slots[index], value, 1'b1, no_words);
      end
      foreach (windows[index])
        if (!window_monotonic(windows[index]))
          fail($sformatf("step or pilot write %0d went back to the old value", windows[index]));
      begin
        int counts [4] = '{0, 0, 0, 0};
        foreach (windows[index])
          if (window_seqs.exists(windows[index])) begin
            int seqs[$] = window_seqs[windows[index]];
            foreach (seqs[item])
              counts[(resolved_mask.exists(seqs[item]) && resolved_mask[seqs[item]] != 0) ? resolved_mask[seqs[item]] : 3]++;
          end
        $display("note: %0d parameter writes, %0d tones in their windows: %0d old, %0d new, %0d either",
                 windows.size(), count_window_tones(windows), counts[1], counts[2], counts[3]);
      end
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // A ring write waits only for tones of its own index, so at full rate
    // with other indices it lands within a frame or two
    task write_idle_coef(int line, int tone, int slot);
      int node = (line >> 1) + 1;
      int value = {8'h00, 12'($urandom), 12'($urandom)};
      int status;
      int read_data;
      bit returned;
      cand_t list[$];
      ring_access(OP_WRITE, node, coef_address(line, tone, slot), value, status, read_data, returned);
      if (status != ST_OK) begin
        fail($sformatf("coefficient write to idle tone %0d answered %0d", tone, status));
        return;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        ring_access(OP_FETCH, node, 0, 32'hA5C3_5A3C, status, read_data, returned);
        if (status != ST_BUSY)
          break;
      end
      if (status != ST_OK)
        fail($sformatf("coefficient write to idle tone %0d during traffic fetched %0d", tone, status));
      check_write_fetch(node, status, read_data);
      get_cands(line, tone, list);
      foreach (list[index]) begin
        list[index].c[slot].i = value[23:12];
        list[index].c[slot].q = value[11:0];
      end
      set_cands(line, tone, list);
    endtask

    function int count_window_tones(int windows[$]);
      int total = 0;
      foreach (windows[index])
        if (window_seqs.exists(windows[index]))
          total += window_seqs[windows[index]].size();
      return total;
    endfunction

    // Coefficient write starved by tones of its index
    //
    // Tones X, Y and Z go back to back, so a tone of X is in flight in two
    // frames of every three, and a ring write to X can only land in the
    // third. The written line runs with step 0, so its word changes only by
    // the ring write and must read back exactly as written.
    tone_record starved_records[$];
    coef_word_t starved_new;
    int starved_line;
    int starved_tone;
    bit starved_open = 1'b0;
    bit starved_stream_done = 1'b0;
    bit starved_poll_done = 1'b0;
    realtime starved_start = 0.0;
    realtime starved_done = -1.0;

    // The written word stays a candidate of X from the write's status byte
    // until a fetch has returned ok, because the outputs of X decide where it landed.
    task keep_starved_candidate();
      while (!(starved_stream_done && starved_poll_done)) begin
        @(negedge clk);
        if (starved_open && $realtime >= starved_start) begin
          cand_t list[$];
          bit found = 1'b0;
          cand_t written;
          get_cands(starved_line, starved_tone, list);
          foreach (list[index])
            if (list[index].c == starved_new)
              found = 1'b1;
          if (!found) begin
            written.c = starved_new;
            written.seq = -1;
            written.mask = 0;
            list.push_back(written);
            set_cands(starved_line, starved_tone, list);
          end
        end
      end
    endtask

    // Sends the write, then fetches back to back until one returns ok
    task starved_write(int node, int address, int value);
      packet_t write_packet = make_packet(OP_WRITE, node, address, value);
      packet_t fetch_packet = make_packet(OP_FETCH, node, 0, 32'hA5C3_5A3C);
      longint entries[$];
      longint entry;
      longint write_entry;
      int fetches = 0;
      bit settled = 1'b0;
      bit started = 1'b0;

      ring_send(write_packet, write_entry);
      entries.push_back(write_entry);
      starved_start = ring_time(write_entry + 7 + hop_of(node));
      starved_open = 1'b1;

      while (entries.size() > 0 || (!settled && fetches < 200)) begin
        if (!settled && fetches < 200) begin
          ring_send(fetch_packet, entry);
          entries.push_back(entry);
          fetches++;
        end else begin
          @(posedge ring_clk);
        end

        // Replies in the order sent, the write's first
        while (entries.size() > 0 && ring_edges >= entries[0] + 15) begin
          bit is_write = (entries[0] == write_entry);
          longint first = entries.pop_front();
          packet_t reply;
          if (!replies.exists(first + 6)) begin
            fail($sformatf("packet to node %0d sent at ring edge %0d did not return", node, first));
            continue;
          end
          reply = replies[first + 6];
          replies.delete(first + 6);
          if (is_write) begin
            ring_check_reply(write_packet, reply, first);
            if (reply[7] != ST_OK)
              fail($sformatf("coefficient write answered %0d", reply[7]));
            started = (reply[7] == ST_OK);
          end else begin
            ring_check_reply(fetch_packet, reply, first);
            if (started)
              check_write_fetch(node, reply[7], {reply[3], reply[4], reply[5], reply[6]});
            if (!settled && reply[7] == ST_OK) begin
              settled = 1'b1;
              starved_done = ring_time(first + 7 + hop_of(node));
              starved_open = 1'b0;
            end else if (!settled && reply[7] != ST_BUSY) begin
              fail($sformatf("fetch after the coefficient write answered %0d", reply[7]));
            end
          end
        end
      end
      if (!settled)
        fail($sformatf("coefficient write still busy after %0d fetches", fetches));
      starved_poll_done = 1'b1;
    endtask

    task test_ring_starved();
      int tones[$] = '{300, 301, 302};
      int node;
      int slot = $urandom_range(6);
      int written_i = random_between(512, 2047) * ($urandom_range(1) ? 1 : -1);
      int written_q = random_between(512, 2047) * ($urandom_range(1) ? 1 : -1);
      int value = {8'h00, 12'(written_i), 12'(written_q)};
      int bound;
      int cycles;
      int first_new = -1;
      int last_old = -1;
      int status;
      int read_value;

      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      starved_line = $urandom_range(7);
      starved_tone = tones[0];
      node = (starved_line >> 1) + 1;
      write_param(starved_line, 1'b0, 0);
      measure_frame();
      drain();

      // Bound: three frames, since X leaves one free frame in three, 7 clk
      // cycles for the request's crossing, the write and its acknowledge, and
      // 19 ring_clk cycles for the acknowledge's crossing (4) and for the next
      // fetch, sent back to back, to reach the node (8) and its status byte (7).
      bound = 3 * frame + 7 + int'($ceil(19.0 * RING_PERIOD / clk_period));
      starved_new = model.coef[starved_line][starved_tone];
      starved_new[slot].i = value[23:12];
      starved_new[slot].q = value[11:0];

      // 180 tones at full rate, the write sent after the sixth tone of X at a random phase
      phase("coefficient write starved by tones of its index");
      starved_records.delete();
      starved_stream_done = 1'b0;
      starved_poll_done = 1'b0;
      starved_done = -1.0;
      first_accept_edge = -1;
      fork
        begin
          for (int count = 0; count < 180; count++) begin
            offer(make_tone(tones[count % 3], 1'b0));
            if (count % 3 == 0)
              starved_records.push_back(outstanding[$]);
          end
          if (clk_edges - first_accept_edge != 179 * frame)
            fail($sformatf("180 tones were accepted in %0d cycles, not at full rate",
                           clk_edges - first_accept_edge));
          idle(1);
          starved_stream_done = 1'b1;
        end
        begin
          repeat (16 * frame + $urandom_range(3 * frame - 1)) @(posedge clk);
          starved_write(node, coef_address(starved_line, starved_tone, slot), value);
        end
        keep_starved_candidate();
      join
      drain();

      // Write latency against the bound
      if (trace_on)
        $display("write from %0.3f ns to %0.3f ns", starved_start, starved_done);
      if (starved_done >= 0.0) begin
        cycles = int'((starved_done - starved_start) / clk_period);
        $display("FIGURE ring_write_cycles %0d", cycles);
        if (cycles > bound)
          fail($sformatf("coefficient write to tone %0d took %0d cycles, bound %0d", starved_tone, cycles,
                         bound));
      end

      // The word used by every tone of X
      foreach (starved_records[index]) begin
        tone_record record = starved_records[index];
        bit used_old = 1'b0;
        bit used_new = 1'b0;
        for (int parent = 0; parent < record.parents[starved_line].size(); parent++) begin
          if (record.parents[starved_line][parent].c == starved_new)
            used_new = 1'b1;
          else
            used_old = 1'b1;
        end
        if (trace_on)
          $display("tone %0d number %0d accepted at edge %0d: old %0d, written %0d", starved_tone, index,
                   record.accept_edge, used_old, used_new);
        if (used_old && !used_new) begin
          if (first_new >= 0)
            fail($sformatf("tone %0d number %0d used the old word after number %0d used the written one",
                           starved_tone, index, first_new));
          last_old = index;
        end
        if (used_new && !used_old && first_new < 0)
          first_new = index;
        if (starved_done >= 0.0 && used_old && !used_new
            && record.accept_time + real'(write_offset(starved_line)) * clk_period >= starved_done)
          fail($sformatf("tone %0d number %0d, in flight when the fetch returned ok, did not use the written word",
                         starved_tone, index));
      end
      if (first_new >= 0)
        $display("note: the write landed after tone %0d number %0d and before number %0d of %0d", starved_tone,
                 last_old, first_new, starved_records.size());
      else
        $display("note: no tone %0d used the written word", starved_tone);

      // Ring reads: the written slot exactly, then every word of the three indices
      ring_read(node, coef_address(starved_line, starved_tone, slot), read_value, status);
      if (status == ST_OK && read_value != value)
        fail($sformatf("coefficient line %0d tone %0d slot %0d reads %06h, written %06h", starved_line,
                       starved_tone, slot, read_value, value));
      read_coefficients(tones, 1'b1);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_stalls();
      int tones[$] = '{10, 11, 12, 13, 14, 15, 16, 17};
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      // Random stalls
      phase("random stalls");
      stall_percent = 30;
      for (int count = 0; count < 300; count++)
        offer(make_tone(pick(tones), $urandom_range(9) == 0));
      stall_percent = 80;
      for (int count = 0; count < 100; count++)
        offer(make_tone(pick(tones), 1'b0));
      stall_percent = 0;

      // Long stalls fill the buffer
      phase("long stalls fill the buffer");
      for (int round = 0; round < 4; round++) begin
        fork
          begin
            stall_until = clk_edges + $urandom_range(600, 150);
          end
          begin
            for (int count = 0; count < 12; count++)
              offer(make_tone(pick(tones), 1'b0));
          end
        join
      end
      idle(1);
      drain();
      read_coefficients(tones, 1'b1);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task test_ring();
      int tones[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
      int status;
      int value;
      bit returned;
      power_up();
      clear_all();
      set_crosstalk();
      random_params();
      measure_frame();

      // Nodes that do not exist and packets for no node
      phase("nodes that do not exist and packets for no node");
      for (int node = 5; node < 8; node++)
        for (int op = 1; op < 4; op++) begin
          ring_access(op, node, 'h4001, 32'hDEAD_BEEF, status, value, returned);
          if (status != ST_NONE)
            fail($sformatf("node %0d answered %0d", node, status));
        end
      ring_access(OP_NONE, 1, REG_ID, 32'h0102_0304, status, value, returned);

      // Registers and the map's gaps
      phase("registers and the map's gaps");
      check_bad_addresses();
      check_register_bits();

      // Busy node
      phase("busy node");
      check_busy();
      check_busy_fetch();

      // Clearing while the ring reads
      phase("clearing while the ring reads");
      check_clear_race();
      for (int node = 0; node < 5; node++)
        check_clear_time(node);
      random_params();

      // Ring traffic during tones
      phase("ring traffic during tones");
      traffic_tones = tones;
      traffic_sync_percent = 30;
      traffic_gap_max = 6;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      for (int count = 0; count < 60; count++) begin
        int kind = $urandom_range(9);
        int line = $urandom_range(7);
        int tone = pick(tones);
        int slot = $urandom_range(6);
        int node = (line >> 1) + 1;
        if (trace_on)
          $display("%0d: ring traffic kind %0d line %0d tone %0d slot %0d", clk_edges, kind, line, tone, slot);
        case (kind)
          0, 1: begin
            tone_locked[tone] = 1'b1;
            repeat (4 * frame + 10) @(posedge clk);
            ring_read(node, coef_address(line, tone, slot), value, status);
            if (status == ST_OK)
              check_coef_value(line, tone, slot, value, 1'b1, no_words);
            tone_locked[tone] = 1'b0;
          end
          2, 3: begin
            cand_t earlier[$];
            read_sent_edge = clk_edges;
            allowed_words(line, tone, earlier);
            ring_read(node, coef_address(line, tone, slot), value, status);
            if (status == ST_OK)
              check_coef_value(line, tone, slot, value, 1'b0, earlier);
            read_sent_edge = -1;
          end
          4, 5: begin
            tone_locked[tone] = 1'b1;
            value = {8'h00, 12'($urandom), 12'($urandom)};
            ring_write(node, coef_address(line, tone, slot), value, status);
            if (status == ST_OK) begin
              cand_t list[$];
              get_cands(line, tone, list);
              foreach (list[index]) begin
                list[index].c[slot].i = value[23:12];
                list[index].c[slot].q = value[11:0];
              end
              set_cands(line, tone, list);
            end else begin
              fail($sformatf("coefficient write during traffic fetched %0d", status));
            end
            repeat (3 * frame) @(posedge clk);
            tone_locked[tone] = 1'b0;
          end
          6: begin
            sample_t earlier[$];
            read_sent_edge = clk_edges;
            allowed_errors(line, tone, earlier);
            ring_read(0, errors_address(line, tone), value, status);
            if (status == ST_OK)
              check_error_value(line, tone, value, 1'b0, earlier);
            read_sent_edge = -1;
          end
          7: begin
            ring_read(node, REG_STEP + (line & 1), value, status);
            if (value != step_now[line])
              fail($sformatf("STEP of line %0d reads %0d, expected %0d", line, value, step_now[line]));
            ring_read(node, REG_PILOT + (line & 1), value, status);
            if (value != pilot_now[line])
              fail($sformatf("PILOT of line %0d reads %0d, expected %0d", line, value, pilot_now[line]));
          end
          8: check_bad_addresses_short();
          default: check_busy();
        endcase
      end
      stop_traffic();
      drain();
      read_coefficients(tones, 1'b1);
      read_errors(tones, 1'b1);
      if (busy_count == 0)
        fail("no write was ever answered busy");
      if (busy_fetch_count == 0)
        fail("no fetch was ever answered busy");
      $display("note: %0d writes and %0d fetches answered busy", busy_count, busy_fetch_count);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    task expect_fetch_status(int op, int node, int address, int data, int expected);
      int status;
      int value;
      bit returned;
      ring_access(op, node, address, data, status, value, returned);
      if (status != ST_OK) begin
        fail($sformatf("op %0d node %0d address %04h answered %0d", op, node, address, status));
        return;
      end
      ring_settle(node, status, value);
      if (status != expected)
        fail($sformatf("op %0d node %0d address %04h fetched %0d, expected %0d", op, node, address,
                       status, expected));
    endtask

    task check_bad_addresses();
      int gaps_top[$] = '{'h0003, 'h0010, 'h1FFF, 'h4000, 'h8000, 'hFFFF};
      int gaps_part[$] = '{'h0003, 'h000F, 'h0014, 'h2000, 'h4007, 'h7FFF, 'h8000};
      foreach (gaps_top[index]) begin
        expect_fetch_status(OP_READ, 0, gaps_top[index], 0, ST_ADDRESS);
        expect_fetch_status(OP_WRITE, 0, gaps_top[index], 0, ST_ADDRESS);
      end
      foreach (gaps_part[index])
        expect_fetch_status($urandom_range(1) ? OP_READ : OP_WRITE, $urandom_range(4, 1),
                            gaps_part[index], 0, ST_ADDRESS);
      for (int node = 0; node < 5; node++) begin
        expect_fetch_status(OP_WRITE, node, REG_ID, 32'hFFFF_FFFF, ST_ADDRESS);
        expect_fetch_status(OP_WRITE, node, REG_STATUS, 1, ST_ADDRESS);
        expect_fetch_status(OP_READ, node, REG_CONTROL, 0, ST_ADDRESS);
      end
      expect_fetch_status(OP_WRITE, 0, 'h2000 + $urandom_range(8191), 32'h1, ST_ADDRESS);
      expect_read(0, REG_ID, 32'h5854_4300);
    endtask

    task check_bad_addresses_short();
      int node = $urandom_range(4);
      expect_fetch_status(OP_READ, node, node == 0 ? 'h4000 : 'h4007 | ($urandom_range(2047) << 3), 0,
                          ST_ADDRESS);
      expect_fetch_status(OP_WRITE, node, REG_ID, 0, ST_ADDRESS);
      expect_read(node, REG_ID, node == 0 ? 32'h5854_4300 : 32'h5854_4310 + node - 1);
    endtask

    task check_register_bits();
      int status;
      for (int part = 0; part < 4; part++) begin
        write_param(2 * part, 1'b0, 32'h5A);
        expect_read(part + 1, REG_STEP, 32'h5A);
        write_param(2 * part + 1, 1'b1, 32'h2);
        expect_read(part + 1, REG_PILOT + 1, 32'h2);
        ring_write(part + 1, coef_address(2 * part + 1, 1000, 6), 32'h0080_0801, status);
        expect_read(part + 1, coef_address(2 * part + 1, 1000, 6), 32'h0080_0801);
        model.coef[2 * part + 1][1000][6] = 24'h80_0801;
        expect_read(part + 1, coef_address(2 * part, 1000, 6), 0);
      end
    endtask

    task check_busy();
      int line = $urandom_range(7);
      int node = (line >> 1) + 1;
      int tone = 1010 + $urandom_range(5);
      int slot = $urandom_range(6);
      int first = {8'h00, 12'($urandom), 12'($urandom)};
      int second = first ^ 24'h00_1001;
      longint entry_first;
      longint entry_second;
      packet_t reply;
      bit returned;
      bit started;
      int status;
      int value;
      ring_send(make_packet(OP_WRITE, node, coef_address(line, tone, slot), first), entry_first);
      ring_send(make_packet(OP_WRITE, node, coef_address(line, tone, slot), second), entry_second);
      ring_reply(entry_first, reply, returned);
      if (reply[7] != ST_OK)
        fail($sformatf("first of two writes answered %0d", reply[7]));
      started = (reply[7] == ST_OK);
      ring_reply(entry_second, reply, returned);
      if (!(reply[7] inside {ST_BUSY, ST_OK}))
        fail($sformatf("second of two back-to-back writes answered %0d", reply[7]));
      if (reply[7] == ST_BUSY)
        busy_count++;
      started |= (reply[7] == ST_OK);
      ring_settle(node, status, value, started);
      if (status != ST_OK)
        fail($sformatf("fetch after a busy write: status %0d", status));
      if (reply[7] == ST_OK)
        first = second;
      expect_read(node, coef_address(line, tone, slot), first);
      model.coef[line][tone][slot] = first[23:0];
    endtask

    // A fetch right behind a read usually finds it running, and must then
    // return busy with its data bytes unchanged
    task check_busy_fetch();
      for (int node = 0; node < 5; node++) begin
        int expected = (node == 0) ? 32'h5854_4300 : 32'h5854_4310 + node - 1;
        packet_t read_packet = make_packet(OP_READ, node, REG_ID, 0);
        packet_t fetch_packet = make_packet(OP_FETCH, node, 0, 32'h6996_9669);
        longint entry_read;
        longint entry_fetch;
        packet_t reply;
        bit returned;
        int status;
        int value;
        ring_send(read_packet, entry_read);
        ring_send(fetch_packet, entry_fetch);
        ring_reply(entry_read, reply, returned);
        if (!returned || reply[7] != ST_OK)
          fail($sformatf("read of node %0d ID answered %0d", node, reply[7]));
        ring_reply(entry_fetch, reply, returned);
        if (!returned) begin
          fail($sformatf("fetch behind a read of node %0d did not return", node));
          continue;
        end
        ring_check_reply(fetch_packet, reply, entry_fetch);
        value = {reply[3], reply[4], reply[5], reply[6]};
        if (reply[7] == ST_BUSY)
          busy_fetch_count++;
        else if (reply[7] != ST_OK || value != expected)
          fail($sformatf("fetch behind a read of node %0d: status %0d data %08h", node, reply[7], value));
        ring_settle(node, status, value);
        if (status != ST_OK || value != expected)
          fail($sformatf("fetch after a read of node %0d ID: status %0d data %08h", node, status, value));
      end
    endtask

    task check_clear_race();
      int status;
      int value;
      int line = 2;
      ring_write(2, coef_address(line, 77, 3), 32'h0012_3456, status);
      ring_write(2, REG_CONTROL, 1, status);
      for (int gap = 0; gap < 8; gap++) begin
        ring_read(2, coef_address(line, 77, 3), value, status);
        if (value != 32'h0012_3456 && value != 0)
          fail($sformatf("coefficient read during clearing: %08h", value));
        repeat (gap) @(posedge clk);
      end
      do
        ring_read(2, REG_STATUS, value, status);
      while (value[0] === 1'b1);
      expect_read(2, coef_address(line, 77, 3), 0);
      expect_read(2, coef_address(2, 1000, 6), 0);
      expect_read(2, coef_address(3, 1000, 6), 0);
      model.clear_coef(1);
    endtask

  endclass

  bench tb = new();

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 11.428;
    forever begin
      #(clk_period / 2.0);
      clk_edges++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_edges++;
      ring_edge_time = $realtime;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Outputs change only at their own clock edges
  always @(fft_ready or dmp_valid or dmp_data)
    if (checks_on && $realtime != clk_edge_time)
      tb.fail("fft_ready, dmp_valid or dmp_data changed between clk edges");

  always @(ring_out_data or ring_out_frame)
    if (checks_on && $realtime != ring_edge_time)
      tb.fail("ring output changed between ring_clk edges");

  initial begin
    for (int line = 0; line < LINES; line++) begin
      step_now[line] = 0;
      pilot_now[line] = 0;
      pending[line] = 1'b0;
      pending_step[line] = 0;
      pending_pilot[line] = 0;
      pending_start[line] = 0.0;
      pending_window[line] = -1;
    end
  end

  // Port monitors
  always @(posedge clk) begin
    if (checks_on) begin
      if (fft_ready === 1'b1 && fft_valid !== 1'b1)
        tb.fail("fft_ready high with no tone offered two cycles before");
      if (fft_valid === 1'b1 && fft_ready === 1'b1)
        tb.sb_accept(fft_data);

      if (held_valid && !purge_done && clk_edges >= reset_first_edge + 2)
        held_valid = 1'b0;
      if (held_valid && (dmp_valid !== 1'b1 || dmp_data !== held_data))
        tb.fail("dmp_valid or dmp_data changed before the transfer");
      if (dmp_valid === 1'b1 && dmp_ready === 1'b1) begin
        if (!purge_done && clk_edges >= reset_first_edge + 2)
          tb.fail("dmp transfer while the core is in reset");
        tb.sb_take(dmp_data);
        held_valid = 1'b0;
      end else if (dmp_valid === 1'b1) begin
        held_valid = 1'b1;
        held_data = dmp_data;
        last_stall_edge = clk_edges;
      end else begin
        held_valid = 1'b0;
      end
      if (!purge_done && clk_edges >= reset_first_edge + 2) begin
        dropped_count += outstanding.size();
        outstanding.delete();
        purge_done = 1'b1;
      end
    end

    // A tone taken at the first edge that sees rst_n low is still in flight
    if (rst_n === 1'b0) begin
      if (!core_reset_low) begin
        core_reset_low = 1'b1;
        reset_first_edge = clk_edges;
        purge_done = 1'b0;
        if (checks_on)
          tb.sb_core_reset(clk_edges);
      end
    end else if (core_reset_low) begin
      core_reset_low = 1'b0;
      reset_release_edge = clk_edges;
    end
  end

  // Demapper
  always @(posedge clk)
    if (clk_edges < stall_until)
      dmp_ready <= 1'b0;
    else if (stall_percent > 0)
      dmp_ready <= ($urandom_range(99) >= stall_percent);
    else
      dmp_ready <= 1'b1;

  initial
    for (int victim = 0; victim < LINES; victim++)
      for (int other = 0; other < LINES; other++) begin
        crosstalk_i[victim][other] = 0;
        crosstalk_q[victim][other] = 0;
      end

  // Ring driver
  always @(posedge ring_clk) begin
    if (ring_byte < 0 && ring_queue.size() > 0) begin
      ring_packet = ring_queue.pop_front();
      ring_byte = 0;
    end
    if (ring_byte >= 0) begin
      ring_in_frame <= (ring_byte == 0);
      ring_in_data <= ring_packet[8*ring_byte +: 8];
      if (ring_byte == 0) begin
        ring_entries[ring_done] = ring_edges + 1;
        for (int index = 0; index < 8; index++)
          sent_bytes[index] = ring_packet[8*index +: 8];
        sent_packets[ring_edges + 1] = sent_bytes;
      end
      ring_byte++;
      if (ring_byte == 8) begin
        ring_byte = -1;
        ring_done++;
      end
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  end

  // Byte 0 of an immediate packet is driven from a module process, because
  // the two-state simulator does not wake the design's combinational logic
  // for a port that a class task writes between clock edges.
  always @(ring_start) begin
    ring_in_frame <= 1'b1;
    ring_in_data <= ring_start_byte;
  end

  always @(posedge ring_clk) begin
    if (receive_index > 0) begin
      if (ring_out_frame === 1'b1 && checks_on)
        tb.fail("ring frame bit inside a packet");
      receiving[receive_index] = ring_out_data;
      receive_index++;
      if (receive_index == 8) begin
        replies[receive_edge] = receiving;
        receive_index = 0;
      end
    end else if (ring_out_frame === 1'b1) begin
      receive_edge = ring_edges;
      receiving[0] = ring_out_data;
      receive_index = 1;
      if (checks_on && !sent_packets.exists(ring_edges - 6) && tb.ring_trip_clean(ring_edges - 6))
        tb.fail("ring packet returned that was not sent 6 cycles before");
    end
  end

  initial
    for (int tone = 0; tone < TONES; tone++)
      tone_locked[tone] = 1'b0;

  // Watchdog
  realtime watchdog_ns = 4.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload")
      watchdog_ns = 9.0e6;
    #(watchdog_ns);
    tb.fail($sformatf("watchdog: test %s still running", test_name));
    $finish;
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace_on = $test$plusargs("trace");
    case (test_name)
      "workload": tb.test_workload();
      "frames": tb.test_frames();
      "short": tb.test_short();
      "ring_starved": tb.test_ring_starved();
      "reset_core": tb.test_reset_core(1'b0);
      "reset_both": tb.test_reset_core(1'b1);
      "reset_ring": tb.test_reset_ring();
      "live_regs": tb.test_live_regs();
      "stalls": tb.test_stalls();
      "ring": tb.test_ring();
      default: tb.fail({"unknown test ", test_name});
    endcase
    if (outstanding.size() != 0)
      tb.fail($sformatf("%0d tones never reached the demapper", outstanding.size()));
    foreach (ambiguous[key])
      $display("note: line %0d tone %0d ends with %0d possible words", key / TONES, key % TONES,
               ambiguous[key].size());
    $display("tones accepted %0d, taken %0d, dropped by resets %0d", accepted_count, taken_count,
             dropped_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", failures);
    $finish;
  end

endmodule

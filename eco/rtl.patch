--- a/rtl/xtc_error_snapshot.sv
+++ b/rtl/xtc_error_snapshot.sv
@@ -0,0 +1,84 @@
+// Snapshot of one sync symbol in the error memories.
+// Off lets every sync tone be written. An arm holds the sync tones back until
+// a sync symbol starts, lets that whole symbol through and then holds the
+// memories until the next arm or release. A symbol starts at the first tone
+// after reset, at a change of the sync bit and where the index does not rise.
+// The symbol that starts at the first tone after a reset, during a clearing
+// or at the edge where one starts, is never captured: part would be lost.
+module xtc_error_snapshot (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       arm,
+  input  logic       release_request,
+  input  logic       clear_request,
+  input  logic       clearing,
+  input  logic       tone_seen,
+  input  logic       tone_sync,
+  input  logic [9:0] tone,
+  output logic       write_allowed,
+  output logic [1:0] state
+);
+
+  localparam logic [1:0] OFF = 2'd0;
+  localparam logic [1:0] ARMED = 2'd1;
+  localparam logic [1:0] CAPTURING = 2'd2;
+  localparam logic [1:0] HELD = 2'd3;
+
+  // last seen tone
+  logic seen_valid;
+  logic seen_sync;
+  logic [9:0] seen_tone;
+  logic starts;
+  logic capture_starts;
+  logic last_tone;
+
+  assign starts = !seen_valid || (tone_sync != seen_sync) || (tone <= seen_tone);
+  assign capture_starts = starts && seen_valid && !clearing;
+  assign last_tone = (tone == 10'd1023);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seen_valid <= 1'b0;
+      seen_sync <= 1'b0;
+      seen_tone <= 10'd0;
+    end else if (tone_seen) begin
+      seen_valid <= 1'b1;
+      seen_sync <= tone_sync;
+      seen_tone <= tone;
+    end
+  end
+
+  // writes of each state
+  always_comb begin
+    case (state)
+      OFF: write_allowed = 1'b1;
+      ARMED: write_allowed = capture_starts;
+      CAPTURING: write_allowed = !starts;
+      default: write_allowed = 1'b0;
+    endcase
+  end
+
+  // state
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= OFF;
+    end else if (arm) begin
+      state <= ARMED;
+    end else if (release_request) begin
+      state <= OFF;
+    end else if (clear_request) begin
+      // a clearing returns a capture to armed and keeps any other state,
+      // so no tone moves the state at that edge
+      if (state == CAPTURING) begin
+        state <= ARMED;
+      end
+    end else if (tone_seen) begin
+      if (state == ARMED && tone_sync && capture_starts) begin
+        state <= last_tone ? HELD : CAPTURING;
+      end else if (state == CAPTURING && (starts || last_tone)) begin
+        state <= HELD;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/xtc_top.sv
+++ b/rtl/xtc_top.sv
@@ -3,7 +3,7 @@
 // their group power a few cycles behind, and come back as cancelled samples
 // that the collector orders by line for the output buffer at the east port.
 // The errors of sync tones go to the error memory, which the ring reads
-// through node 0.
+// through node 0, either every sync symbol or one held snapshot.
 module xtc_top
   import xtc_pkg::*;
 (
@@ -230,10 +230,16 @@
   localparam int WIDTH = $clog2(FRAME_LEN);
   localparam logic [WIDTH-1:0] WRITE_POS = WIDTH'((RETURN_EDGE - 1) % FRAME_LEN);
 
+  logic tone_seen;
+  logic write_allowed;
   logic tone_write;
   logic [255:0] errors;
+  logic snapshot_arm;
+  logic snapshot_release;
+  logic [1:0] snapshot_state;
 
-  assign tone_write = (frame_pos == WRITE_POS) && record_valid && record_sync;
+  assign tone_seen = (frame_pos == WRITE_POS) && record_valid;
+  assign tone_write = tone_seen && record_sync && write_allowed;
 
   for (genvar p = 0; p < 4; p++) begin : g_errors
     assign errors[64*p +: 64] = rt_data[RETURN_WIDTH*p + 64 +: 64];
@@ -247,6 +253,20 @@
   logic read_done;
   logic [31:0] read_data;
 
+  xtc_error_snapshot u_snapshot (
+    .clk(clk),
+    .rst_n(core_rst_n),
+    .arm(snapshot_arm),
+    .release_request(snapshot_release),
+    .clear_request(clear_start),
+    .clearing(clearing),
+    .tone_seen(tone_seen),
+    .tone_sync(record_sync),
+    .tone(record_tone),
+    .write_allowed(write_allowed),
+    .state(snapshot_state)
+  );
+
   xtc_error_memory u_error_memory (
     .clk(clk),
     .rst_n(core_rst_n),
@@ -273,6 +293,9 @@
     .ring_out_frame(hop_frame[0]),
     .clear_start(clear_start),
     .clearing(clearing),
+    .snapshot_arm(snapshot_arm),
+    .snapshot_release(snapshot_release),
+    .snapshot_state(snapshot_state),
     .read_start(read_start),
     .read_address(read_address),
     .read_done(read_done),
--- a/rtl/xtc_top_registers.sv
+++ b/rtl/xtc_top_registers.sv
@@ -10,6 +10,9 @@
   output logic        ring_out_frame,
   output logic        clear_start,
   input  logic        clearing,
+  output logic        snapshot_arm,
+  output logic        snapshot_release,
+  input  logic [1:0]  snapshot_state,
   output logic        read_start,
   output logic [12:0] read_address,
   input  logic        read_done,
@@ -72,6 +75,8 @@
   end
 
   assign clear_start = acc_req && allowed && acc_write && acc_wdata[0];
+  assign snapshot_arm = acc_req && allowed && acc_write && acc_wdata[1];
+  assign snapshot_release = acc_req && allowed && acc_write && acc_wdata[2] && !acc_wdata[1];
   assign read_start = acc_req && allowed && is_errors;
   assign read_address = acc_addr[12:0];
   assign acc_done = quick_done || read_done;
@@ -82,7 +87,7 @@
     end else if (is_id) begin
       acc_rdata = ID_VALUE;
     end else begin
-      acc_rdata = {31'd0, clearing};
+      acc_rdata = {29'd0, is_status ? snapshot_state : 2'b00, clearing};
     end
   end
 

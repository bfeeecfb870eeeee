--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -9,21 +9,25 @@
   input  logic [15:0]             spacing_word,
   input  logic                    clear_error_word,
   input  logic                    clear_map_word,
+  input  logic                    clear_stall_word,
   output logic                    acknowledge,
   input  logic [PCS_LANES-1:0]    lock,
   input  logic [SERDES_LANES-1:0] running,
   input  logic [31:0]             error_flags,
   input  logic [SERDES_LANES-1:0] map_flags,
+  input  logic [SERDES_LANES-1:0] stall_flags,
   output logic [PCS_LANES-1:0]    snapshot_lock,
   output logic [SERDES_LANES-1:0] snapshot_group,
   output logic [31:0]             snapshot_error,
   output logic [SERDES_LANES-1:0] snapshot_map,
+  output logic [SERDES_LANES-1:0] snapshot_stall,
   output logic [1:0]              mode,
   output logic [15:0]             spacing,
   output logic                    config_restart,
   output logic                    relock,
   output logic                    clear_error,
-  output logic                    clear_map
+  output logic                    clear_map,
+  output logic                    clear_stall
 );
 
   logic        request_seen;
@@ -33,6 +37,7 @@
   logic [15:0] spacing_held;
   logic        clear_error_held;
   logic        clear_map_held;
+  logic        clear_stall_held;
 
   // request synchronizer
   bit_sync u_request_sync (
@@ -52,6 +57,7 @@
       spacing_held <= spacing_word;
       clear_error_held <= clear_error_word;
       clear_map_held <= clear_map_word;
+      clear_stall_held <= clear_stall_word;
     end
   end
 
@@ -90,6 +96,7 @@
   // Clear the sticky flags in the cycle that takes the snapshot.
   assign clear_error = apply & clear_error_held;
   assign clear_map = apply & clear_map_held;
+  assign clear_stall = apply & clear_stall_held;
 
   // status snapshot
   always_ff @(posedge clk) begin
@@ -98,6 +105,7 @@
       snapshot_group <= running;
       snapshot_error <= error_flags;
       snapshot_map <= map_flags;
+      snapshot_stall <= stall_flags;
     end
   end
 
--- a/rtl/port_groups.sv
+++ b/rtl/port_groups.sv
@@ -0,0 +1,68 @@
+// Port group conditions
+module port_groups
+  import rx_pma_pkg::*;
+(
+  input  logic [2:0]              group_bits,
+  input  logic [SERDES_LANES-1:0] lane_fault,
+  input  logic [SERDES_LANES-1:0] marker_seen,
+  input  logic [SERDES_LANES-1:0] lane_ready,
+  input  logic [SERDES_LANES-1:0] map_error,
+  output logic [SERDES_LANES-1:0] group_fault,
+  output logic [SERDES_LANES-1:0] group_marker,
+  output logic [SERDES_LANES-1:0] group_ready,
+  output logic [SERDES_LANES-1:0] group_map_error
+);
+
+  // AND over each lane's group. A lane takes in its partner, the other pair
+  // of its quad and the other quad unless the group bits part them from it.
+  // Quads are taken from the lanes directly, so that no lane passes more
+  // than three gates.
+  function automatic logic [SERDES_LANES-1:0] group_all(
+    input logic [SERDES_LANES-1:0] lanes,
+    input logic [2:0]              bits
+  );
+    logic [3:0] pairs;
+    logic [1:0] quads;
+    logic [3:0] others;
+    for (int p = 0; p < 4; p++) begin
+      pairs[p] = &lanes[2*p +: 2];
+    end
+    for (int q = 0; q < 2; q++) begin
+      quads[q] = &lanes[4*q +: 4];
+    end
+    for (int p = 0; p < 4; p++) begin
+      others[p] = (pairs[p ^ 1] | bits[1]) & (quads[(p / 2) ^ 1] | bits[2]);
+    end
+    for (int s = 0; s < SERDES_LANES; s++) begin
+      group_all[s] = lanes[s] & (lanes[s ^ 1] | bits[0]) & others[s / 2];
+    end
+  endfunction
+
+  // OR over each lane's group, built in the same way
+  function automatic logic [SERDES_LANES-1:0] group_any(
+    input logic [SERDES_LANES-1:0] lanes,
+    input logic [2:0]              bits
+  );
+    logic [3:0] pairs;
+    logic [1:0] quads;
+    logic [3:0] others;
+    for (int p = 0; p < 4; p++) begin
+      pairs[p] = |lanes[2*p +: 2];
+    end
+    for (int q = 0; q < 2; q++) begin
+      quads[q] = |lanes[4*q +: 4];
+    end
+    for (int p = 0; p < 4; p++) begin
+      others[p] = (pairs[p ^ 1] & ~bits[1]) | (quads[(p / 2) ^ 1] & ~bits[2]);
+    end
+    for (int s = 0; s < SERDES_LANES; s++) begin
+      group_any[s] = lanes[s] | (lanes[s ^ 1] & ~bits[0]) | others[s / 2];
+    end
+  endfunction
+
+  assign group_fault = group_any(lane_fault, group_bits);
+  assign group_marker = group_any(marker_seen, group_bits);
+  assign group_ready = group_all(lane_ready, group_bits);
+  assign group_map_error = group_any(map_error, group_bits);
+
+endmodule
--- a/rtl/read_control.sv
+++ b/rtl/read_control.sv
@@ -1,9 +1,12 @@
 // Deskew read control
+`include "port_groups.sv"
+
 module read_control
   import rx_pma_pkg::*;
 (
   input  logic                    clk,
   input  logic                    core_rst_n,
+  input  logic [1:0]              mode,
   input  logic [PCS_LANES-1:0]    lock,
   input  logic [SERDES_LANES-1:0] marker_seen,
   input  logic [SERDES_LANES-1:0] lane_ready,
@@ -14,39 +17,81 @@
   input  logic                    config_restart,
   input  logic                    clear_error,
   input  logic                    clear_map,
+  input  logic                    clear_stall,
   output logic [SERDES_LANES-1:0] read_enable,
   output logic [SERDES_LANES-1:0] deskew_restart,
   output logic [SERDES_LANES-1:0] running,
   output logic [31:0]             error_flags,
-  output logic [SERDES_LANES-1:0] map_flags
+  output logic [SERDES_LANES-1:0] map_flags,
+  output logic [SERDES_LANES-1:0] stall_flags
 );
 
-  // Every group holds all eight SerDes lanes in this revision.
-  localparam logic [SERDES_LANES-1:0] GROUP_MASK = '1;
-
+  logic [2:0]              group_bits;
+  logic [SERDES_LANES-1:0] group_fault;
+  logic [SERDES_LANES-1:0] group_marker;
+  logic [SERDES_LANES-1:0] group_ready;
+  logic [SERDES_LANES-1:0] group_map_error;
   logic [SERDES_LANES-1:0] lane_locked;
-  logic [SERDES_LANES-1:0] lane_error;
+  logic [SERDES_LANES-1:0] lane_fault;
   logic [SERDES_LANES-1:0] map_check;
   logic [31:0]             error_set;
   logic [SERDES_LANES-1:0] map_set;
+  logic [SERDES_LANES-1:0] stalled;
+  logic [SERDES_LANES-1:0] stall_set;
+
+  // Keep the bits of the SerDes lane number that name the port group. Take
+  // those of a new mode at the edge at which its change restarts every group,
+  // so that no sequencer runs with a group other than the one it started in.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      group_bits <= 3'b000;
+    end else begin
+      case (mode)
+        MODE_1X800G: begin
+          group_bits <= 3'b000;
+        end
+        MODE_2X400G: begin
+          group_bits <= 3'b100;
+        end
+        MODE_4X200G: begin
+          group_bits <= 3'b110;
+        end
+        MODE_8X100G: begin
+          group_bits <= 3'b111;
+        end
+      endcase
+    end
+  end
 
   // lane conditions
   for (genvar s = 0; s < SERDES_LANES; s++) begin : g_lane
     assign lane_locked[s] = &lock[4*s +: 4];
   end
-  assign lane_error = gearbox_overflow | fifo_overflow | pair_error;
+  // A lane error and a loss of lock restart the group alike.
+  assign lane_fault = gearbox_overflow | fifo_overflow | pair_error | ~lane_locked;
+
+  // group conditions
+  port_groups u_port_groups (
+    .group_bits(group_bits),
+    .lane_fault(lane_fault),
+    .marker_seen(marker_seen),
+    .lane_ready(lane_ready),
+    .map_error(map_error),
+    .group_fault(group_fault),
+    .group_marker(group_marker),
+    .group_ready(group_ready),
+    .group_map_error(group_map_error)
+  );
 
   // start sequencers
   for (genvar s = 0; s < SERDES_LANES; s++) begin : g_sequencer
     start_sequencer u_sequencer (
       .clk(clk),
       .core_rst_n(core_rst_n),
-      .group_mask(GROUP_MASK),
-      .lane_locked(lane_locked),
-      .marker_seen(marker_seen),
-      .lane_ready(lane_ready),
-      .lane_error(lane_error),
-      .map_error(map_error),
+      .group_fault(group_fault[s]),
+      .group_marker(group_marker[s]),
+      .group_ready(group_ready[s]),
+      .group_map_error(group_map_error[s]),
       .config_restart(config_restart),
       .read_enable(read_enable[s]),
       .deskew_restart(deskew_restart[s]),
@@ -59,14 +104,38 @@
   assign error_set = {running & ~lane_locked, pair_error, fifo_overflow, gearbox_overflow};
   assign map_set = map_error & map_check;
 
+  // Watch each group through the sequencer of its first SerDes lane, as the
+  // sequencers of a group stay in step.
+  assign stalled = running & ~read_enable;
+
+  always_comb begin
+    stall_set = '0;
+    case (group_bits)
+      3'b000: begin
+        stall_set[0] = stalled[0];
+      end
+      3'b100: begin
+        stall_set[1:0] = {stalled[4], stalled[0]};
+      end
+      3'b110: begin
+        stall_set[3:0] = {stalled[6], stalled[4], stalled[2], stalled[0]};
+      end
+      default: begin
+        stall_set = stalled;
+      end
+    endcase
+  end
+
   // Clear the bits that a read returned, and let a set in the same cycle win.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       error_flags <= '0;
       map_flags <= '0;
+      stall_flags <= '0;
     end else begin
       error_flags <= (error_flags & ~{32{clear_error}}) | error_set;
       map_flags <= (map_flags & ~{SERDES_LANES{clear_map}}) | map_set;
+      stall_flags <= (stall_flags & ~{SERDES_LANES{clear_stall}}) | stall_set;
     end
   end
 
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -20,13 +20,21 @@
   output logic [15:0]             spacing_word,
   output logic                    clear_error_word,
   output logic                    clear_map_word,
+  output logic                    clear_stall_word,
   input  logic                    acknowledge,
   input  logic [PCS_LANES-1:0]    snapshot_lock,
   input  logic [SERDES_LANES-1:0] snapshot_group,
   input  logic [31:0]             snapshot_error,
-  input  logic [SERDES_LANES-1:0] snapshot_map
+  input  logic [SERDES_LANES-1:0] snapshot_map,
+  input  logic [SERDES_LANES-1:0] snapshot_stall
 );
 
+  // Define the stall and revision registers here and not in the package,
+  // because the partitions read the package and are not rebuilt.
+  localparam logic [7:0] ADDR_STALL = 8'h06;
+  localparam logic [7:0] ADDR_REVISION = 8'h07;
+  localparam logic [7:0] REVISION = 8'h10;
+
   typedef enum logic [1:0] {
     ACCESS_IDLE,
     ACCESS_WAIT,
@@ -48,6 +56,7 @@
   logic        spacing_clk;
   logic [15:0] spacing_floor;
   logic [31:0] read_data;
+  logic [7:0]  revision;
 
   // acknowledge synchronizer
   bit_sync u_acknowledge_sync (
@@ -134,9 +143,11 @@
     if (!port_rst_n) begin
       clear_error_word <= 1'b0;
       clear_map_word <= 1'b0;
+      clear_stall_word <= 1'b0;
     end else if (handshake_start) begin
       clear_error_word <= access_start & ~reg_write & (reg_addr == ADDR_ERROR);
       clear_map_word <= access_start & ~reg_write & (reg_addr == ADDR_MAP);
+      clear_stall_word <= access_start & ~reg_write & (reg_addr == ADDR_STALL);
     end
   end
 
@@ -182,6 +193,16 @@
     end
   end
 
+  // Take each REVISION bit from a tie cell of its own, so that a later metal
+  // step can change any bit by metal alone.
+  for (genvar b = 0; b < 8; b++) begin : g_revision
+    revision_tie #(
+      .VALUE(REVISION[b])
+    ) u_tie (
+      .value(revision[b])
+    );
+  end
+
   // read data
   always_comb begin
     read_data = '0;
@@ -205,6 +226,12 @@
         ADDR_MAP: begin
           read_data[SERDES_LANES-1:0] = snapshot_map;
         end
+        ADDR_STALL: begin
+          read_data[SERDES_LANES-1:0] = snapshot_stall;
+        end
+        ADDR_REVISION: begin
+          read_data[7:0] = revision;
+        end
         default: begin
           read_data = '0;
         end
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -17,12 +17,14 @@
   input  logic [SERDES_LANES-1:0] running,
   input  logic [31:0]             error_flags,
   input  logic [SERDES_LANES-1:0] map_flags,
+  input  logic [SERDES_LANES-1:0] stall_flags,
   output logic [1:0]              mode,
   output logic [15:0]             spacing,
   output logic                    config_restart,
   output logic                    relock,
   output logic                    clear_error,
-  output logic                    clear_map
+  output logic                    clear_map,
+  output logic                    clear_stall
 );
 
   // crossing words
@@ -32,10 +34,12 @@
   logic [15:0]             spacing_word;
   logic                    clear_error_word;
   logic                    clear_map_word;
+  logic                    clear_stall_word;
   logic [PCS_LANES-1:0]    snapshot_lock;
   logic [SERDES_LANES-1:0] snapshot_group;
   logic [31:0]             snapshot_error;
   logic [SERDES_LANES-1:0] snapshot_map;
+  logic [SERDES_LANES-1:0] snapshot_stall;
 
   // register domain
   register_file u_register_file (
@@ -54,11 +58,13 @@
     .spacing_word(spacing_word),
     .clear_error_word(clear_error_word),
     .clear_map_word(clear_map_word),
+    .clear_stall_word(clear_stall_word),
     .acknowledge(acknowledge),
     .snapshot_lock(snapshot_lock),
     .snapshot_group(snapshot_group),
     .snapshot_error(snapshot_error),
-    .snapshot_map(snapshot_map)
+    .snapshot_map(snapshot_map),
+    .snapshot_stall(snapshot_stall)
   );
 
   // core domain
@@ -70,21 +76,25 @@
     .spacing_word(spacing_word),
     .clear_error_word(clear_error_word),
     .clear_map_word(clear_map_word),
+    .clear_stall_word(clear_stall_word),
     .acknowledge(acknowledge),
     .lock(lock),
     .running(running),
     .error_flags(error_flags),
     .map_flags(map_flags),
+    .stall_flags(stall_flags),
     .snapshot_lock(snapshot_lock),
     .snapshot_group(snapshot_group),
     .snapshot_error(snapshot_error),
     .snapshot_map(snapshot_map),
+    .snapshot_stall(snapshot_stall),
     .mode(mode),
     .spacing(spacing),
     .config_restart(config_restart),
     .relock(relock),
     .clear_error(clear_error),
-    .clear_map(clear_map)
+    .clear_map(clear_map),
+    .clear_stall(clear_stall)
   );
 
 endmodule
--- a/rtl/revision_tie.sv
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,18 @@
+// Revision tie
+module revision_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    TIEHIx1_ASAP7_75t_R u_cell (
+      .H(value)
+    );
+  end else begin : g_low
+    TIELOx1_ASAP7_75t_R u_cell (
+      .L(value)
+    );
+  end
+
+endmodule
--- a/rtl/rx_pma.sv
+++ b/rtl/rx_pma.sv
@@ -54,6 +54,7 @@
   logic [SERDES_LANES-1:0] running;
   logic [31:0]             error_flags;
   logic [SERDES_LANES-1:0] map_flags;
+  logic [SERDES_LANES-1:0] stall_flags;
 
   // configuration
   logic [1:0]  mode;
@@ -62,6 +63,7 @@
   logic        relock;
   logic        clear_error;
   logic        clear_map;
+  logic        clear_stall;
 
   // crossbar outputs
   logic [PCS_LANES*PCS_WIDTH-1:0] xbar_data;
@@ -194,6 +196,7 @@
   read_control u_read_control (
     .clk(clk),
     .core_rst_n(top_rst_n),
+    .mode(mode),
     .lock(lock),
     .marker_seen(marker_seen),
     .lane_ready(lane_ready),
@@ -204,11 +207,13 @@
     .config_restart(config_restart),
     .clear_error(clear_error),
     .clear_map(clear_map),
+    .clear_stall(clear_stall),
     .read_enable(read_enable),
     .deskew_restart(deskew_restart),
     .running(running),
     .error_flags(error_flags),
-    .map_flags(map_flags)
+    .map_flags(map_flags),
+    .stall_flags(stall_flags)
   );
 
   // reorder crossbar
@@ -252,12 +257,14 @@
     .running(running),
     .error_flags(error_flags),
     .map_flags(map_flags),
+    .stall_flags(stall_flags),
     .mode(mode),
     .spacing(spacing),
     .config_restart(config_restart),
     .relock(relock),
     .clear_error(clear_error),
-    .clear_map(clear_map)
+    .clear_map(clear_map),
+    .clear_stall(clear_stall)
   );
 
   // The top's own chains are stitched after placement.
--- a/rtl/start_sequencer.sv
+++ b/rtl/start_sequencer.sv
@@ -4,12 +4,10 @@
 (
   input  logic                    clk,
   input  logic                    core_rst_n,
-  input  logic [SERDES_LANES-1:0] group_mask,
-  input  logic [SERDES_LANES-1:0] lane_locked,
-  input  logic [SERDES_LANES-1:0] marker_seen,
-  input  logic [SERDES_LANES-1:0] lane_ready,
-  input  logic [SERDES_LANES-1:0] lane_error,
-  input  logic [SERDES_LANES-1:0] map_error,
+  input  logic                    group_fault,
+  input  logic                    group_marker,
+  input  logic                    group_ready,
+  input  logic                    group_map_error,
   input  logic                    config_restart,
   output logic                    read_enable,
   output logic                    deskew_restart,
@@ -28,62 +26,52 @@
   localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(RESTART_WAIT - 1);
 
   state_t                  state;
+  state_t                  state_before_map;
   state_t                  state_next;
   logic [COUNT_WIDTH-1:0]  count;
   logic                    count_done;
-  logic                    group_locked;
-  logic                    group_marker;
-  logic                    group_ready;
-  logic                    group_error;
-  logic                    group_map_error;
-  logic                    lock_lost;
-  logic                    map_lost;
   logic                    restart;
+  logic                    map_lost;
 
-  // group conditions
-  assign group_locked = &(lane_locked | ~group_mask);
-  assign group_marker = |(marker_seen & group_mask);
-  assign group_ready = &(lane_ready | ~group_mask);
-  assign group_error = |(lane_error & group_mask);
-  assign group_map_error = |(map_error & group_mask);
   assign count_done = (count == COUNT_LAST);
 
-  // restart causes
-  assign lock_lost = ~group_locked & (state != WAIT_LOCK);
-  assign map_lost = group_map_error & (state == RUNNING);
-  assign restart = group_error | lock_lost | map_lost | config_restart;
+  // Restart on a fault of the group, an error or a loss of lock. In
+  // WAIT_LOCK a loss of lock only keeps the sequencer where it is.
+  assign restart = group_fault | config_restart;
 
   // Take a restart ahead of every other transition.
   always_comb begin
-    state_next = state;
+    state_before_map = state;
     if (restart) begin
-      state_next = WAIT_LOCK;
+      state_before_map = WAIT_LOCK;
     end else begin
       case (state)
         WAIT_LOCK: begin
-          if (group_locked) begin
-            state_next = WAIT_MARKER;
-          end
+          state_before_map = WAIT_MARKER;
         end
         WAIT_MARKER: begin
           if (group_marker) begin
-            state_next = COUNT;
+            state_before_map = COUNT;
           end
         end
         COUNT: begin
-          if (count_done && group_map_error) begin
-            state_next = WAIT_LOCK;
-          end else if (count_done) begin
-            state_next = RUNNING;
+          if (count_done) begin
+            state_before_map = RUNNING;
           end
         end
         default: begin
-          state_next = RUNNING;
+          state_before_map = RUNNING;
         end
       endcase
     end
   end
 
+  // Let a lane map error end RUNNING, or COUNT in its last cycle, only at the
+  // last gates before the registers, because it is the latest input.
+  assign map_check = (state == COUNT && count_done) || (state == RUNNING);
+  assign map_lost = group_map_error & map_check;
+  assign state_next = map_lost ? WAIT_LOCK : state_before_map;
+
   // state and outputs
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
@@ -97,11 +85,12 @@
     end
   end
 
-  // Count the cycles spent in COUNT.
+  // Count the cycles spent in COUNT. A map error can only end COUNT in its
+  // last cycle, which clears the count anyway.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       count <= '0;
-    end else if (state == COUNT && state_next == COUNT) begin
+    end else if (state == COUNT && state_before_map == COUNT) begin
       count <= count + 1'b1;
     end else begin
       count <= '0;
@@ -111,7 +100,4 @@
   // Read while every FIFO of the group is ready.
   assign read_enable = running & group_ready;
 
-  // map error checks
-  assign map_check = (state == COUNT && count_done) || (state == RUNNING);
-
 endmodule

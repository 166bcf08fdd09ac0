diff -ruN a/rtl/aukiview.v b/rtl/aukiview.v
--- a/rtl/aukiview.v
+++ b/rtl/aukiview.v
@@ -102,6 +102,8 @@
 wire [63:0] trb2_read_data;
 wire        band_ready;
 wire        band_release;
+wire        row_lost;
+wire [2:0]  band_lost;
 
 // Sequencer
 wire        seq_running;
@@ -131,6 +133,7 @@
 wire [3:0]  sum_row;
 wire [5:0]  sum_tile;
 wire [7:0]  sum_frame;
+wire        sum_lost;
 
 // Instruction fields
 wire [4:0]  instr_a_addr;
@@ -233,6 +236,7 @@
     .seq_running(seq_running),
     .soft_reset_busy(soft_reset_busy),
     .frame_active(frame_active),
+    .row_lost(row_lost),
     .frame_count(frame_count),
     .current_tile(current_tile),
     .current_frame(current_frame),
@@ -312,7 +316,9 @@
     .trb_write_address(trb_write_address),
     .trb_write_data(trb_write_data),
     .band_ready(band_ready),
-    .band_release(band_release)
+    .band_release(band_release),
+    .row_lost(row_lost),
+    .band_lost(band_lost)
 );
 
 // Share each tile-row buffer between its writer and the loader
@@ -367,6 +373,7 @@
     .ucode0_read_data(ucode0_read_data),
     .ucode1_read_data(ucode1_read_data),
     .band_ready(band_ready),
+    .band_lost(band_lost),
     .load_start(load_start),
     .load_source(load_source),
     .load_plane_mode(load_plane_mode),
@@ -395,7 +402,8 @@
     .sum_shift(sum_shift),
     .sum_row(sum_row),
     .sum_tile(sum_tile),
-    .sum_frame(sum_frame)
+    .sum_frame(sum_frame),
+    .sum_lost(sum_lost)
 );
 
 sram_256x48 u_ucode0 (
@@ -518,6 +526,7 @@
     .sum_row(sum_row),
     .sum_tile(sum_tile),
     .sum_frame(sum_frame),
+    .sum_lost(sum_lost),
     .result_write_enable(result_write_enable),
     .result_write_address(result_write_address),
     .result_write_data(result_write_data),
diff -ruN a/rtl/frame_ctrl.v b/rtl/frame_ctrl.v
--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -145,7 +145,11 @@
 
 assign slot_begin = frame_on & (slot_timer == 10'd0);
 assign band_wait = slot_begin & ~exposing & (slot[3:0] == 4'd0) & ~buffer_free;
-assign slot_hold = band_wait | (slot_begin & soft_pending);
+
+// Hold a read slot while the previous row is busy
+// The row's term stays out of band_wait, so that such a hold never sets
+// FRAME_LATE.
+assign slot_hold = band_wait | (slot_begin & soft_pending) | (slot_begin & ~exposing & row_busy);
 assign slot_end = frame_on & ~slot_hold & (slot_timer >= slot_last);
 assign read_now = slot_begin & ~exposing & ~slot_hold;
 assign reset_sum = {1'b0, slot} + {1'b0, frame_exposure};
diff -ruN a/rtl/moment_acc.v b/rtl/moment_acc.v
--- a/rtl/moment_acc.v
+++ b/rtl/moment_acc.v
@@ -16,6 +16,7 @@
     input  [3:0]  sum_row,
     input  [5:0]  sum_tile,
     input  [7:0]  sum_frame,
+    input         sum_lost,
 
     // Results ring
     output reg        result_write_enable,
@@ -252,17 +253,20 @@
         end
     endgenerate
 
-    // Take the tile and frame of a record as it is issued
+    // Take the tile, frame and row-lost flag of a record as it is issued
     reg  [5:0] issued_tile;
     reg  [7:0] issued_frame;
+    reg        issued_lost;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             issued_tile <= 6'd0;
             issued_frame <= 8'd0;
+            issued_lost <= 1'b0;
         end else if (sum_op_valid & (sum_kind == KIND_CONTROL) & (sum_shift == CONTROL_RECORD)) begin
             issued_tile <= sum_tile;
             issued_frame <= sum_frame;
+            issued_lost <= sum_lost;
         end
     end
 
@@ -276,6 +280,7 @@
     reg  [2:0] record_word;
     reg  [5:0] record_tile;
     reg  [7:0] record_frame;
+    reg        record_lost;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -283,6 +288,7 @@
             record_word <= 3'd0;
             record_tile <= 6'd0;
             record_frame <= 8'd0;
+            record_lost <= 1'b0;
         end else if (soft_reset) begin
             record_active <= 1'b0;
             record_word <= 3'd0;
@@ -291,6 +297,7 @@
             record_word <= 3'd1;
             record_tile <= issued_tile;
             record_frame <= issued_frame;
+            record_lost <= issued_lost;
         end else if (record_active) begin
             record_word <= record_word + 3'd1;
             if (record_word == 3'd7)
@@ -312,7 +319,7 @@
             3'd4: word_data = slot_values[127:64];
             3'd5: word_data = slot_values[191:128];
             3'd6: word_data = slot_values[255:192];
-            default: word_data = {4'd0, best_model, 8'd0, best_sad, 11'd0, models_matched, record_frame, 2'd0, record_tile};
+            default: word_data = {4'd0, best_model, 8'd0, best_sad, 11'd0, models_matched, record_frame, record_lost, 1'd0, record_tile};
         endcase
     end
 
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -16,6 +16,7 @@
     input         seq_running,
     input         soft_reset_busy,
     input         frame_active,
+    input         row_lost,
     input  [15:0] frame_count,
     input  [5:0]  current_tile,
     input  [7:0]  current_frame,
@@ -54,8 +55,8 @@
 reg        control_run;
 reg        control_frames_on;
 reg        control_triggered;
-reg [4:0]  status;
-reg [4:0]  irq_enable;
+reg [5:0]  status;
+reg [5:0]  irq_enable;
 reg [15:0] threshold_01;
 reg [15:0] threshold_23;
 reg [6:0]  exposure_q;
@@ -69,11 +70,11 @@
 reg        irq_q;
 reg [15:0] read_word;
 
-wire [4:0] status_events;
-wire [4:0] status_clear;
+wire [5:0] status_events;
+wire [5:0] status_clear;
 
-assign status_events = {seq_halted, program_rejected, spi_overflow, frame_late, frame_done};
-assign status_clear = (write_valid & (write_address == ADDRESS_STATUS)) ? write_data[4:0] : 5'd0;
+assign status_events = {row_lost, seq_halted, program_rejected, spi_overflow, frame_late, frame_done};
+assign status_clear = (write_valid & (write_address == ADDRESS_STATUS)) ? write_data[5:0] : 6'd0;
 
 // Write the control registers
 always @(posedge clk or negedge rst_n) begin
@@ -81,7 +82,7 @@
         control_run <= 1'b0;
         control_frames_on <= 1'b0;
         control_triggered <= 1'b0;
-        irq_enable <= 5'd0;
+        irq_enable <= 6'd0;
         threshold_01 <= 16'h8080;
         threshold_23 <= 16'h8080;
         exposure_q <= 7'd64;
@@ -102,7 +103,7 @@
                     control_frames_on <= write_data[1];
                     control_triggered <= write_data[2];
                 end
-                ADDRESS_IRQ_ENABLE: irq_enable <= write_data[4:0];
+                ADDRESS_IRQ_ENABLE: irq_enable <= write_data[5:0];
                 ADDRESS_THRESHOLD_01: threshold_01 <= write_data;
                 ADDRESS_THRESHOLD_23: threshold_23 <= write_data;
                 ADDRESS_EXPOSURE: exposure_q <= write_data[6:0];
@@ -125,7 +126,7 @@
 // Set status on events, clear on W1C
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-        status <= 5'd0;
+        status <= 6'd0;
     end else begin
         status <= (status & ~status_clear) | status_events;
     end
@@ -145,8 +146,8 @@
     case (read_address)
         ADDRESS_ID: read_word = CHIP_ID;
         ADDRESS_CONTROL: read_word = {12'd0, soft_reset_busy, control_triggered, control_frames_on, control_run};
-        ADDRESS_STATUS: read_word = {5'd0, frame_active, soft_reset_busy, seq_running, 3'd0, status};
-        ADDRESS_IRQ_ENABLE: read_word = {11'd0, irq_enable};
+        ADDRESS_STATUS: read_word = {5'd0, frame_active, soft_reset_busy, seq_running, 2'd0, status};
+        ADDRESS_IRQ_ENABLE: read_word = {10'd0, irq_enable};
         ADDRESS_FRAME_COUNT: read_word = frame_count;
         ADDRESS_THRESHOLD_01: read_word = threshold_01;
         ADDRESS_THRESHOLD_23: read_word = threshold_23;
diff -ruN a/rtl/sensor_if.v b/rtl/sensor_if.v
--- a/rtl/sensor_if.v
+++ b/rtl/sensor_if.v
@@ -20,11 +20,15 @@
     output [7:0]  trb_write_address,
     output [63:0] trb_write_data,
     output        band_ready,
-    input         band_release
+    input         band_release,
+    output        row_lost,
+    output [2:0]  band_lost
 );
 
 localparam SETTLE_LAST = 10'd543;
-localparam ROW_LAST = 10'd543;
+
+// Compare one count early, so that the timeout comes from a register at 543
+localparam TIMEOUT_SET = 10'd542;
 
 reg [63:0] data_q;
 reg        data_valid_q;
@@ -42,11 +46,17 @@
 reg [1:0]  next_buffer;
 reg [1:0]  buffers_used;
 reg        band_ready_q;
+reg        row_timeout;
+reg        row_lost_q;
+reg [2:0]  band_lost_q;
 
 wire read_start;
 wire reset_start;
 wire band_start;
 wire beat_write;
+wire row_done;
+wire row_end;
+wire row_given_up;
 
 // Capture each beat at the macro pins
 always @(posedge clk) begin
@@ -75,7 +85,16 @@
     end
 end
 
-assign read_start = row_read_request & ready & ~row_pending;
+// End a row at its 16th beat or give it up at the timeout
+assign row_done = beat_write & (beat == 4'd15);
+assign row_end = row_done | row_timeout;
+assign row_given_up = row_timeout & ~row_done;
+
+// Hold the next strobe until the row ends and the macro stops sending
+// A beat other than the row's 16th keeps the strobe back, because after a
+// give-up it means that the macro is still sending and would ignore it.
+assign row_busy = (row_pending & ~row_end) | (data_valid_q & ~row_done);
+assign read_start = row_read_request & ready & ~row_busy;
 assign reset_start = row_reset_request & ready & ~row_read_request;
 assign band_start = read_start & (row_read_row[3:0] == 4'd0);
 
@@ -99,7 +118,8 @@
     end
 end
 
-assign beat_write = data_valid_q & row_pending;
+// Take beats from edge 511 after the strobe until the row ends
+assign beat_write = data_valid_q & row_timer[9];
 
 // Track the strobed row and its beats
 always @(posedge clk or negedge rst_n) begin
@@ -108,7 +128,6 @@
         row_line <= 4'd0;
         row_buffer <= 2'd0;
         beat <= 4'd0;
-        row_timer <= 10'd0;
     end else if (soft_reset) begin
         row_pending <= 1'b0;
     end else if (read_start) begin
@@ -116,18 +135,35 @@
         row_line <= row_read_row[3:0];
         row_buffer <= band_start ? next_buffer : fill_buffer;
         beat <= 4'd0;
-        row_timer <= 10'd0;
-    end else if (row_pending) begin
-        row_timer <= row_timer + 10'd1;
+    end else begin
         if (beat_write) begin
             beat <= beat + 4'd1;
         end
-        if ((beat_write & (beat == 4'd15)) | (row_timer == ROW_LAST)) begin
+        if (row_end) begin
             row_pending <= 1'b0;
         end
     end
 end
 
+// Time the row and give it up at 543
+// The timer is 0 whenever no row is pending, so read_start need not clear it.
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        row_timer <= 10'd0;
+        row_timeout <= 1'b0;
+    end else if (soft_reset) begin
+        row_timer <= 10'd0;
+        row_timeout <= 1'b0;
+    end else begin
+        if (row_end) begin
+            row_timer <= 10'd0;
+        end else if (row_pending) begin
+            row_timer <= row_timer + 10'd1;
+        end
+        row_timeout <= (row_timer == TIMEOUT_SET) & ~row_done;
+    end
+end
+
 // Rotate the tile-row buffers
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -154,7 +190,32 @@
     end else if (soft_reset) begin
         band_ready_q <= 1'b0;
     end else begin
-        band_ready_q <= beat_write & (beat == 4'd15) & (row_line == 4'd15);
+        band_ready_q <= row_end & (row_line == 4'd15);
+    end
+end
+
+// Report a row given up
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        row_lost_q <= 1'b0;
+    end else begin
+        row_lost_q <= row_given_up;
+    end
+end
+
+// Flag each buffer that holds a row given up
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        band_lost_q <= 3'd0;
+    end else if (soft_reset) begin
+        band_lost_q <= 3'd0;
+    end else begin
+        if (band_start) begin
+            band_lost_q[next_buffer] <= 1'b0;
+        end
+        if (row_given_up) begin
+            band_lost_q[row_buffer] <= 1'b1;
+        end
     end
 end
 
@@ -165,10 +226,11 @@
 assign trb_write_data = data_q;
 assign sensor_ready = ready;
 assign buffer_free = buffers_used != 2'd3;
-assign row_busy = row_pending;
 assign row_addr = row_addr_q;
 assign row_read = row_read_q;
 assign row_reset = row_reset_q;
 assign band_ready = band_ready_q;
+assign row_lost = row_lost_q;
+assign band_lost = band_lost_q;
 
 endmodule
diff -ruN a/rtl/sequencer.v b/rtl/sequencer.v
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -31,6 +31,7 @@
 
     // Tiles and loads
     input         band_ready,
+    input  [2:0]  band_lost,
     output reg    load_start,
     output reg    load_source,
     output reg    load_plane_mode,
@@ -63,7 +64,8 @@
     output reg [2:0] sum_shift,
     output reg [3:0] sum_row,
     output [5:0]  sum_tile,
-    output [7:0]  sum_frame
+    output [7:0]  sum_frame,
+    output        sum_lost
 );
 
     localparam CLASS_SUM  = 2'd1;
@@ -106,6 +108,7 @@
     reg  [5:0] tile;
     reg  [7:0] frame;
     reg  [1:0] buffer;
+    reg        tile_lost;
     reg  [5:0] next_tile;
     reg  [7:0] next_frame;
     reg  [1:0] next_buffer;
@@ -137,6 +140,9 @@
     wire tile_ready = (next_tile[2:0] != 3'd0) | (bands_pending != 2'd0);
     wire new_band = next_tile[2:0] == 3'd0;
 
+    // Pick the lost-row flag of the next tile's buffer without indexing past bit 2
+    wire next_lost = (next_buffer == 2'd2) ? band_lost[2] : ((next_buffer == 2'd1) ? band_lost[1] : band_lost[0]);
+
     // Start and stop
     wire start = ~running & run_request & ~halt_hold;
     wire stop_pending = stop_request | ~run_request;
@@ -316,6 +322,7 @@
             tile <= 6'd0;
             frame <= 8'd0;
             buffer <= 2'd0;
+            tile_lost <= 1'b0;
             next_tile <= 6'd0;
             next_frame <= 8'd0;
             next_buffer <= 2'd0;
@@ -324,6 +331,7 @@
             tile <= 6'd0;
             frame <= 8'd0;
             buffer <= 2'd0;
+            tile_lost <= 1'b0;
             next_tile <= 6'd0;
             next_frame <= 8'd0;
             next_buffer <= 2'd0;
@@ -340,6 +348,7 @@
                 tile <= next_tile;
                 frame <= next_frame;
                 buffer <= next_buffer;
+                tile_lost <= next_lost;
                 next_tile <= next_tile + 6'd1;
                 if (next_tile == 6'd63)
                     next_frame <= next_frame + 8'd1;
@@ -437,6 +446,7 @@
     assign current_frame = frame;
     assign sum_tile = tile;
     assign sum_frame = frame;
+    assign sum_lost = tile_lost;
     assign load_buffer = buffer;
     assign load_column = tile[2:0];
 

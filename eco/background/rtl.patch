diff --git a/rtl/latur_sc.sv b/rtl/latur_sc.sv
--- a/rtl/latur_sc.sv
+++ b/rtl/latur_sc.sv
@@ -61,6 +61,7 @@ module latur_sc #(
   logic [7:0]             beam_count;
   logic [7:0]             elev_count;
   logic [7:0]             range_count;
+  logic [7:0]             plane_background;
 
   logic [LANES-1:0]       walk_valid;
   logic [LANES-1:0]       walk_last;
@@ -111,6 +112,7 @@ module latur_sc #(
     .beam_count       (beam_count),
     .elev_count       (elev_count),
     .range_count      (range_count),
+    .background       (plane_background),
     .walk_valid       (walk_valid),
     .walk_last        (walk_last),
     .walk_x           (walk_x),
@@ -248,6 +250,8 @@ module latur_sc #(
   logic [LANES-1:0]      issue_last;
   logic [LANES-1:0]      issue_error;
   logic [LANES-1:0]      issue_zero;
+  logic [LANES-1:0]      issue_outside;
+  logic [7:0]            issue_background;
   logic [LANES-1:0][2:0] issue_range_low;
   logic [LANES-1:0]      issue_beam_parity;
   logic [LANES-1:0]      issue_elev_parity;
@@ -274,6 +278,7 @@ module latur_sc #(
     .mapper_beam_frac   (mapper_beam_frac),
     .mapper_elev_frac   (mapper_elev_frac),
     .mapper_range_frac  (mapper_range_frac),
+    .plane_background   (plane_background),
     .advance            (advance),
     .pipeline_holding   (pipeline_holding),
     .job_done           (job_done),
@@ -290,6 +295,8 @@ module latur_sc #(
     .issue_last         (issue_last),
     .issue_error        (issue_error),
     .issue_zero         (issue_zero),
+    .issue_outside      (issue_outside),
+    .issue_background   (issue_background),
     .issue_range_low    (issue_range_low),
     .issue_beam_parity  (issue_beam_parity),
     .issue_elev_parity  (issue_elev_parity),
@@ -331,6 +338,8 @@ module latur_sc #(
     .issue_last        (issue_last),
     .issue_error       (issue_error),
     .issue_zero        (issue_zero),
+    .issue_outside     (issue_outside),
+    .issue_background  (issue_background),
     .issue_range_low   (issue_range_low),
     .issue_beam_parity (issue_beam_parity),
     .issue_elev_parity (issue_elev_parity),
diff --git a/rtl/latur_sc_address_stage.sv b/rtl/latur_sc_address_stage.sv
--- a/rtl/latur_sc_address_stage.sv
+++ b/rtl/latur_sc_address_stage.sv
@@ -22,6 +22,9 @@ module latur_sc_address_stage #(
   input  logic [LANES-1:0][5:0] mapper_elev_frac,
   input  logic [LANES-1:0][5:0] mapper_range_frac,
 
+  // plane register
+  input  logic [7:0]            plane_background,
+
   // pipeline control
   output logic                  advance,
   output logic                  pipeline_holding,
@@ -47,6 +50,8 @@ module latur_sc_address_stage #(
   output logic [LANES-1:0]      issue_last,
   output logic [LANES-1:0]      issue_error,
   output logic [LANES-1:0]      issue_zero,
+  output logic [LANES-1:0]      issue_outside,
+  output logic [7:0]            issue_background,
   output logic [LANES-1:0][2:0] issue_range_low,
   output logic [LANES-1:0]      issue_beam_parity,
   output logic [LANES-1:0]      issue_elev_parity,
@@ -61,6 +66,7 @@ module latur_sc_address_stage #(
   // Bank index is {beam parity, elevation parity, range-word parity}. A lane
   // keeps one row for each parity, so a bank's word address is pure wiring.
   typedef struct packed {
+    logic                  outside;
     logic                  valid;
     logic                  last;
     logic                  first;
@@ -84,6 +90,8 @@ module latur_sc_address_stage #(
   // Assign and read the lane records only as whole lanes, through a struct
   // variable per lane. Icarus reads the members of a one-lane struct array as
   // unknown and drops assignments to parts of nested struct fields.
+  // The outside flag leads the record, so the bits of the other fields keep
+  // their places in the skid and group registers.
   lane_record_t [LANES-1:0]    mapper_lanes;
   lane_record_t [LANES-1:0]    skid_lanes;
   lane_record_t [LANES-1:0]    lanes_q;
@@ -114,6 +122,7 @@ module latur_sc_address_stage #(
     assign word_row[0] = first_word[3:1] + 3'(first_word[0]);
     assign word_row[1] = first_word[3:1];
 
+    assign record.outside     = !mapper_inside[i];
     assign record.valid       = mapper_valid[i];
     assign record.last        = mapper_last[i];
     assign record.first       = mapper_first_group[i];
@@ -394,6 +403,7 @@ module latur_sc_address_stage #(
       issue_last[i]        <= held.last;
       issue_error[i]       <= held.error;
       issue_zero[i]        <= held.zero;
+      issue_outside[i]     <= held.outside;
       issue_range_low[i]   <= held.range_low;
       issue_beam_parity[i] <= held.beam_parity;
       issue_elev_parity[i] <= held.elev_parity;
@@ -404,6 +414,13 @@ module latur_sc_address_stage #(
     end
   end
 
+  // Take the background value with every group. A FULL packet waits until
+  // the last group of the old plane has issued, so every issued group keeps
+  // the value of its own plane from here to the corner registers.
+  always_ff @(posedge clk) begin
+    issue_background <= plane_background;
+  end
+
   // Stall the mapper one cycle after detection
   logic stall_q;
 
diff --git a/rtl/latur_sc_config_decoder.sv b/rtl/latur_sc_config_decoder.sv
--- a/rtl/latur_sc_config_decoder.sv
+++ b/rtl/latur_sc_config_decoder.sv
@@ -38,7 +38,8 @@ module latur_sc_config_decoder (
   output logic [15:0]       range_offset,
   output logic [7:0]        beam_count,
   output logic [7:0]        elev_count,
-  output logic [7:0]        range_count
+  output logic [7:0]        range_count,
+  output logic [7:0]        background
 );
 
   localparam logic [7:0] TAG_FULL = 8'hC0;
@@ -236,6 +237,20 @@ module latur_sc_config_decoder (
     end
   end
 
+  // Load the background value with the plane. A beat in the plane state is
+  // always taken, so the load leaves out the ready terms, which lie on the
+  // decoder's slowest path.
+  always_ff @(posedge clk) begin
+    if (reset)
+      background <= 8'd0;
+    else if (beat_valid && state == PACKET_PLANE && plane_beat == 2'd1)
+      background <= beat_data[79:72];
+  end
+
+  // No pixel shows the reset value, so check it here
+  background_reset_check: assert property (@(posedge clk)
+    !$past(reset) || background == 8'd0);
+
   // Load the plane registers beat by beat
   always_ff @(posedge clk) begin
     if (take && state == PACKET_PLANE) begin
diff --git a/rtl/latur_sc_front_end.sv b/rtl/latur_sc_front_end.sv
--- a/rtl/latur_sc_front_end.sv
+++ b/rtl/latur_sc_front_end.sv
@@ -38,6 +38,7 @@ module latur_sc_front_end #(
   output logic [7:0]             beam_count,
   output logic [7:0]             elev_count,
   output logic [7:0]             range_count,
+  output logic [7:0]             background,
 
   // pixel groups
   output logic [LANES-1:0]       walk_valid,
@@ -139,7 +140,8 @@ module latur_sc_front_end #(
     .range_offset    (range_offset),
     .beam_count      (beam_count),
     .elev_count      (elev_count),
-    .range_count     (range_count)
+    .range_count     (range_count),
+    .background      (background)
   );
 
   // Tile beats to the write queues
diff --git a/rtl/latur_sc_gather.sv b/rtl/latur_sc_gather.sv
--- a/rtl/latur_sc_gather.sv
+++ b/rtl/latur_sc_gather.sv
@@ -15,6 +15,8 @@ module latur_sc_gather #(
   input  logic [LANES-1:0]           issue_last,
   input  logic [LANES-1:0]           issue_error,
   input  logic [LANES-1:0]           issue_zero,
+  input  logic [LANES-1:0]           issue_outside,
+  input  logic [7:0]                 issue_background,
   input  logic [LANES-1:0][2:0]      issue_range_low,
   input  logic [LANES-1:0]           issue_beam_parity,
   input  logic [LANES-1:0]           issue_elev_parity,
@@ -34,6 +36,7 @@ module latur_sc_gather #(
 );
 
   typedef struct packed {
+    logic       outside;
     logic       last;
     logic       error;
     logic       zero;
@@ -60,6 +63,7 @@ module latur_sc_gather #(
   for (genvar i = 0; i < LANES; i++) begin : g_issued
     lane_side_t side;
 
+    assign side.outside     = issue_outside[i];
     assign side.last        = issue_last[i];
     assign side.error       = issue_error[i];
     assign side.zero        = issue_zero[i];
@@ -76,10 +80,17 @@ module latur_sc_gather #(
   // Carry the lanes alongside the macro read
   logic [7:0] read_delayed;
 
+  logic [7:0] read_background;
+  logic [7:0] bank_background;
+  logic [7:0] steer_background;
+
   always_ff @(posedge clk) begin
-    read_side  <= issued;
-    bank_side  <= read_side;
-    steer_side <= bank_side;
+    read_side        <= issued;
+    bank_side        <= read_side;
+    steer_side       <= bank_side;
+    read_background  <= issue_background;
+    bank_background  <= read_background;
+    steer_background <= bank_background;
   end
 
   always_ff @(posedge clk) begin
@@ -115,6 +126,7 @@ module latur_sc_gather #(
     logic [2:0]            range_next;
     logic [1:0][7:0][7:0]  steer_byte;
     logic                  crossing;
+    (* keep *) logic [7:0] fill_sample;
 
     assign bank_lane  = bank_side[i];
     assign steer_lane = steer_side[i];
@@ -130,19 +142,27 @@ module latur_sc_gather #(
       end
     end
 
-    // Pick each corner from its bank, zero for a pixel that reads nothing
-    assign crossing = &steer_lane.range_low;
+    // Pick each corner from its bank. A pixel that reads nothing takes the
+    // background value outside the volume and zero outside the tile, and
+    // eight equal corners interpolate to exactly that value. The bank select
+    // and the fill term are kept as nets of their own, so that the layout of
+    // release 1.0 takes the change as one OR gate in front of each corner bit.
+    assign crossing    = &steer_lane.range_low;
+    assign fill_sample = steer_lane.zero && steer_lane.outside ? steer_background : 8'd0;
 
     for (genvar corner = 0; corner < 8; corner++) begin : g_corner
       localparam int STEP = corner % 2;
-      logic [2:0] bank;
+      logic [2:0]            bank;
+      (* keep *) logic [7:0] base_sample;
 
       assign bank = {steer_lane.beam_parity ^ 1'(corner / 4),
                      steer_lane.elev_parity ^ 1'((corner / 2) % 2),
                      steer_lane.word_parity ^ (STEP == 1 && crossing)};
 
+      assign base_sample = steer_lane.zero ? 8'd0 : steer_byte[STEP][bank];
+
       always_ff @(posedge clk) begin
-        corner_sample[i][corner] <= steer_lane.zero ? 8'd0 : steer_byte[STEP][bank];
+        corner_sample[i][corner] <= base_sample | fill_sample;
       end
     end
 

diff --git a/rtl/antthrush_core.sv b/rtl/antthrush_core.sv
index dc5ae2d..393419a 100644
--- a/rtl/antthrush_core.sv
+++ b/rtl/antthrush_core.sv
@@ -128,6 +128,7 @@ module antthrush_core #(
     logic [13:0]            peak_index;
     logic [31:0]            peak_power;
     logic [31:0]            power_mean;
+    logic [31:0]            second_data;
     logic [5:0]             peak_exponent;
     logic [LANES*32-1:0]    lane_scores;
     logic [3:0]             best_lane;
@@ -276,6 +277,7 @@ module antthrush_core #(
         .peak_index      (peak_index),
         .peak_power      (peak_power),
         .power_mean      (power_mean),
+        .second_data     (second_data),
         .peak_exponent   (peak_exponent),
         .lane_score_in   (lane_scores),
         .best_lane_in    (best_lane),
@@ -462,6 +464,10 @@ module antthrush_core #(
         .power_mean    (power_mean),
         .exponent      (peak_exponent),
         .code_exponent (code_exponent),
+        .cell_write    (cell_write),
+        .cell_index    (cell_index),
+        .second_addr   (access_address[3:0]),
+        .second_data   (second_data),
         .load_valid    (load_valid),
         .load_group    (load_group),
         .load_point    (load_point),
diff --git a/rtl/antthrush_peak.sv b/rtl/antthrush_peak.sv
index 3d9f9a5..49fb4f9 100644
--- a/rtl/antthrush_peak.sv
+++ b/rtl/antthrush_peak.sv
@@ -1,17 +1,24 @@
 // ---------------------------------------------------------------------------
-// antthrush_peak.sv : correlation power, peak and mean power
+// antthrush_peak.sv : correlation power, two peaks and mean power
 // ---------------------------------------------------------------------------
 
 module antthrush_peak (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        clear,
     input  logic        valid,
     input  logic [63:0] butterfly_out,
 
     output logic [13:0] peak_index,
     output logic [31:0] peak_power,
-    output logic [31:0] power_mean
+    output logic [31:0] power_mean,
+
+    // second peak of every cell slot
+    input  logic        cell_write,
+    input  logic [2:0]  cell_index,
+    input  logic [3:0]  second_addr,
+    output logic [31:0] second_data
 );
 
     // =======================================================================
@@ -224,4 +231,170 @@ module antthrush_peak (
     // sum of 16,384 powers divided by 16,384
     assign power_mean = {sum_high, sum_low[31:14]};
 
+    // =======================================================================
+    // Second peak candidates
+    // =======================================================================
+
+    // The second peak is the highest power three or more lags from the peak,
+    // circularly. At most five lags lie closer, so it is among the six highest
+    // points of the pass, which are the peak and the five ranks held here.
+    localparam int RANKS = 6;
+
+    typedef struct packed {
+        logic [31:0] power;
+        logic [13:0] index;
+    } candidate_t;
+
+    candidate_t [RANKS-1:1] candidate;
+    candidate_t [RANKS-1:0] held;
+    candidate_t             top;
+    candidate_t             bottom;
+    candidate_t             high;
+    candidate_t             low;
+    logic       [RANKS-1:0] held_valid;
+    logic       [RANKS-1:0] top_above;
+    logic       [RANKS-1:0] bottom_above;
+    logic       [RANKS-1:0] high_above;
+    logic       [RANKS-2:0] low_above;
+
+    // the pair of the cycle, higher first
+    assign top    = {top_power, 1'b0, lag};
+    assign bottom = {bottom_power, 1'b1, lag};
+    assign high   = bottom_wins ? bottom : top;
+    assign low    = bottom_wins ? top : bottom;
+
+    // Rank 0 is the peak register. Pair n fills ranks 2n and 2n + 1, so the
+    // lag counter tells which ranks hold a point of this pass.
+    assign held[0]         = {peak_power, peak_index};
+    assign held[RANKS-1:1] = candidate;
+    assign held_valid[0]   = (lag != 13'd0);
+    assign held_valid[1]   = (lag != 13'd0);
+    assign held_valid[2]   = (lag > 13'd1);
+    assign held_valid[3]   = (lag > 13'd1);
+    assign held_valid[4]   = (lag > 13'd2);
+    assign held_valid[5]   = (lag > 13'd2);
+
+    // A point ranks above a held one of equal power only if it is a top
+    // point and the held one a bottom point, which has the higher lag.
+    function automatic logic above(input candidate_t point, input candidate_t entry);
+        return {point.power, !point.index[13]} > {entry.power, !entry.index[13]};
+    endfunction
+
+    // Both points are compared before they are sorted, to keep the sort
+    // out of the comparator path.
+    always_comb begin
+        for (int rank = 0; rank < RANKS; rank++) begin
+            top_above[rank]    = !held_valid[rank] || above(top, held[rank]);
+            bottom_above[rank] = !held_valid[rank] || above(bottom, held[rank]);
+            high_above[rank]   = bottom_wins ? bottom_above[rank] : top_above[rank];
+        end
+        for (int rank = 0; rank < RANKS - 1; rank++) begin
+            low_above[rank] = bottom_wins ? top_above[rank] : bottom_above[rank];
+        end
+    end
+
+    // A rank is clocked only when the higher point reaches it, so its
+    // register needs no hold path.
+    for (genvar rank = 1; rank < RANKS; rank++) begin : g_rank
+        logic       rank_clk;
+        candidate_t entry;
+        candidate_t merged;
+
+        if (rank == 1) begin : g_first
+            assign merged = low_above[0]  ? low
+                          : high_above[0] ? held[0]
+                          : high;
+        end else begin : g_later
+            assign merged = low_above[rank - 2]  ? held[rank - 2]
+                          : low_above[rank - 1]  ? low
+                          : high_above[rank - 1] ? held[rank - 1]
+                          : high;
+        end
+
+        antthrush_clock_gate u_gate (
+            .clk     (clk),
+            .enable  (power_valid && !clear && high_above[rank]),
+            .scan_en (scan_en),
+            .gclk    (rank_clk)
+        );
+
+        always_ff @(posedge rank_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                entry <= '0;
+            end else begin
+                entry <= merged;
+            end
+        end
+
+        assign candidate[rank] = entry;
+    end
+
+    // =======================================================================
+    // Second peak
+    // =======================================================================
+
+    // The 14-bit difference wraps over the 16,384 lags, so the circular
+    // distance needs no correction at either end of the period.
+    logic [13:0] window_start;
+
+    assign window_start = peak_index - 14'd2;
+
+    function automatic logic eligible(input logic [13:0] candidate_lag, input logic [13:0] start);
+        logic [13:0] offset;
+        offset = candidate_lag - start;
+        return offset > 14'd4;
+    endfunction
+
+    candidate_t best;
+
+    // After the pass at least one of ranks 1 to 5 lies outside the five
+    // lags around the peak, and the first such rank is the second peak.
+    always_comb begin
+        best = candidate[RANKS-1];
+        for (int rank = RANKS - 2; rank >= 1; rank--) begin
+            if (eligible(candidate[rank].index, window_start)) begin
+                best = candidate[rank];
+            end
+        end
+    end
+
+    // =======================================================================
+    // Second peak registers
+    // =======================================================================
+
+    // The list settles with the peak, a cycle ahead of fft_done, so it is
+    // final when the job controller writes the cell.
+    logic [antthrush_pkg::MAX_CELLS-1:0][13:0] second_index;
+    logic [antthrush_pkg::MAX_CELLS-1:0][31:0] second_power;
+
+    for (genvar slot = 0; slot < antthrush_pkg::MAX_CELLS; slot++) begin : g_slot
+        logic        slot_clk;
+        logic [13:0] slot_index;
+        logic [31:0] slot_power;
+
+        antthrush_clock_gate u_gate (
+            .clk     (clk),
+            .enable  (cell_write && (cell_index == 3'(slot))),
+            .scan_en (scan_en),
+            .gclk    (slot_clk)
+        );
+
+        always_ff @(posedge slot_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                slot_index <= '0;
+                slot_power <= '0;
+            end else begin
+                slot_index <= best.index;
+                slot_power <= best.power;
+            end
+        end
+
+        assign second_index[slot] = slot_index;
+        assign second_power[slot] = slot_power;
+    end
+
+    // SECOND_INDEX[c] at even and SECOND_POWER[c] at odd addresses
+    assign second_data = second_addr[0] ? second_power[second_addr[3:1]]
+                                        : {18'd0, second_index[second_addr[3:1]]};
+
 endmodule
diff --git a/rtl/antthrush_pkg.sv b/rtl/antthrush_pkg.sv
index 59ddb35..1e96f9d 100644
--- a/rtl/antthrush_pkg.sv
+++ b/rtl/antthrush_pkg.sv
@@ -6,7 +6,7 @@ package antthrush_pkg;
 
     // identification
     localparam logic [31:0] CHIP_ID  = 32'h414E_5431;
-    localparam logic [7:0]  REVISION = 8'd1;
+    localparam logic [7:0]  REVISION = 8'd2;
 
     // register word addresses
     localparam logic [6:0] ADDR_ID            = 7'h00;
diff --git a/rtl/antthrush_regs.sv b/rtl/antthrush_regs.sv
index 366c6be..740e20e 100644
--- a/rtl/antthrush_regs.sv
+++ b/rtl/antthrush_regs.sv
@@ -49,6 +49,7 @@ module antthrush_regs
     input  logic [13:0]             peak_index,
     input  logic [31:0]             peak_power,
     input  logic [31:0]             power_mean,
+    input  logic [31:0]             second_data,
     input  logic [5:0]              peak_exponent,
 
     // lane results
@@ -407,10 +408,14 @@ module antthrush_regs
         end
     end
 
-    // 0x20 to 0x5F
+    // 0x20 to 0x5F, the second peaks at 0x50 to 0x5F from the peak unit
     always_comb begin
         middle_value = '0;
-        if (!access_address[4]) begin
+        if (access_address[4]) begin
+            if (access_address[6]) begin
+                middle_value = second_data;
+            end
+        end else begin
             if (access_address[6]) begin
                 middle_value = job_list[access_address[3:0]];
             end else if (access_address == ADDR_BEST_LANE) begin
diff --git a/rtl/antthrush_spectrum.sv b/rtl/antthrush_spectrum.sv
index 7717722..296688b 100644
--- a/rtl/antthrush_spectrum.sv
+++ b/rtl/antthrush_spectrum.sv
@@ -19,6 +19,10 @@ module antthrush_spectrum (
     output logic [31:0]      power_mean,
     output logic [5:0]       exponent,
     output logic [4:0]       code_exponent,
+    input  logic             cell_write,
+    input  logic [2:0]       cell_index,
+    input  logic [3:0]       second_addr,
+    output logic [31:0]      second_data,
 
     // load unit and code generator
     /* verilator lint_off ASCRANGE */
@@ -613,12 +617,17 @@ module antthrush_spectrum (
     antthrush_peak u_peak (
         .clk           (clk),
         .rst_n         (rst_n),
+        .scan_en       (scan_en),
         .clear         (transform_begin && fft_inverse && !fft_code),
         .valid         (peak_valid),
         .butterfly_out (butterfly_out),
         .peak_index    (peak_index),
         .peak_power    (peak_power),
-        .power_mean    (power_mean)
+        .power_mean    (power_mean),
+        .cell_write    (cell_write),
+        .cell_index    (cell_index),
+        .second_addr   (second_addr),
+        .second_data   (second_data)
     );
 
 endmodule

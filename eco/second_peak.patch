diff --git a/rtl/antthrush_core.sv b/rtl/antthrush_core.sv
index 0f30b10..cb08ccf 100644
--- a/rtl/antthrush_core.sv
+++ b/rtl/antthrush_core.sv
@@ -127,6 +127,8 @@ module antthrush_core #(
     logic [13:0]            peak_index;
     logic [31:0]            peak_power;
     logic [31:0]            power_mean;
+    logic [13:0]            second_index;
+    logic [31:0]            second_power;
     logic [5:0]             peak_exponent;
     logic [LANES*32-1:0]    lane_scores;
     logic [3:0]             best_lane;
@@ -275,6 +277,8 @@ module antthrush_core #(
         .peak_index      (peak_index),
         .peak_power      (peak_power),
         .power_mean      (power_mean),
+        .second_index    (second_index),
+        .second_power    (second_power),
         .peak_exponent   (peak_exponent),
         .lane_score_in   (lane_scores),
         .best_lane_in    (best_lane),
@@ -457,6 +461,8 @@ module antthrush_core #(
         .peak_index    (peak_index),
         .peak_power    (peak_power),
         .power_mean    (power_mean),
+        .second_index  (second_index),
+        .second_power  (second_power),
         .exponent      (peak_exponent),
         .code_exponent (code_exponent),
         .load_valid    (load_valid),
diff --git a/rtl/antthrush_peak.sv b/rtl/antthrush_peak.sv
index 6321005..958851f 100644
--- a/rtl/antthrush_peak.sv
+++ b/rtl/antthrush_peak.sv
@@ -1,5 +1,5 @@
 // ---------------------------------------------------------------------------
-// antthrush_peak.sv : correlation power, peak and mean power
+// antthrush_peak.sv : correlation power, two peaks and mean power
 // ---------------------------------------------------------------------------
 
 module antthrush_peak (
@@ -11,7 +11,9 @@ module antthrush_peak (
 
     output logic [13:0] peak_index,
     output logic [31:0] peak_power,
-    output logic [31:0] power_mean
+    output logic [31:0] power_mean,
+    output logic [13:0] second_index,
+    output logic [31:0] second_power
 );
 
     // =======================================================================
@@ -128,4 +130,115 @@ module antthrush_peak (
     // sum of 16,384 powers divided by 16,384
     assign power_mean = {sum_high, sum_low[31:14]};
 
+    // =======================================================================
+    // Second peak candidates
+    // =======================================================================
+
+    // The second peak is the highest power three or more lags from the peak,
+    // circularly. At most five lags lie closer, so it is among the six highest
+    // of the pass, and these lie in the union of each stream's six highest.
+    localparam int CANDIDATES = 6;
+
+    typedef struct packed {
+        logic        valid;
+        logic [31:0] power;
+        logic [12:0] lag;
+    } candidate_t;
+
+    candidate_t [1:0][CANDIDATES-1:0] candidate;
+    logic       [1:0][31:0]           arrival_power;
+    logic       [1:0][CANDIDATES-1:0] beaten;
+    logic       [1:0][CANDIDATES-1:0] take_arrival;
+
+    assign arrival_power[0] = top_power;
+    assign arrival_power[1] = bottom_power;
+
+    // A held point of equal power came earlier and has the lower lag, so it
+    // stays above the new one.
+    always_comb begin
+        for (int stream = 0; stream < 2; stream++) begin
+            for (int rank = 0; rank < CANDIDATES; rank++) begin
+                beaten[stream][rank] = !candidate[stream][rank].valid
+                                    || (arrival_power[stream] > candidate[stream][rank].power);
+            end
+            take_arrival[stream][0] = beaten[stream][0];
+            for (int rank = 1; rank < CANDIDATES; rank++) begin
+                take_arrival[stream][rank] = beaten[stream][rank] && !beaten[stream][rank - 1];
+            end
+        end
+    end
+
+    // sorted insertion, one point per stream and cycle
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            candidate <= '0;
+        end else if (clear) begin
+            for (int stream = 0; stream < 2; stream++) begin
+                for (int rank = 0; rank < CANDIDATES; rank++) begin
+                    candidate[stream][rank].valid <= 1'b0;
+                end
+            end
+        end else if (power_valid) begin
+            for (int stream = 0; stream < 2; stream++) begin
+                for (int rank = CANDIDATES - 1; rank > 0; rank--) begin
+                    if (beaten[stream][rank - 1]) begin
+                        candidate[stream][rank] <= candidate[stream][rank - 1];
+                    end
+                end
+                for (int rank = 0; rank < CANDIDATES; rank++) begin
+                    if (take_arrival[stream][rank]) begin
+                        candidate[stream][rank].valid <= 1'b1;
+                        candidate[stream][rank].power <= arrival_power[stream];
+                        candidate[stream][rank].lag   <= lag;
+                    end
+                end
+            end
+        end
+    end
+
+    // =======================================================================
+    // Second peak
+    // =======================================================================
+
+    // The 14-bit difference wraps over the 16,384 lags, so the circular
+    // distance needs no correction at either end of the period.
+    function automatic logic eligible(input logic [13:0] candidate_lag, input logic [13:0] first_lag);
+        logic [13:0] offset;
+        offset = candidate_lag - first_lag;
+        return (offset > 14'd2) && (offset < 14'd16382);
+    endfunction
+
+    candidate_t [1:0] stream_best;
+    logic             bottom_best;
+
+    // first eligible entry of each list
+    always_comb begin
+        for (int stream = 0; stream < 2; stream++) begin
+            stream_best[stream] = '0;
+            for (int rank = CANDIDATES - 1; rank >= 0; rank--) begin
+                if (candidate[stream][rank].valid && eligible({1'(stream), candidate[stream][rank].lag}, peak_index)) begin
+                    stream_best[stream] = candidate[stream][rank];
+                end
+            end
+        end
+    end
+
+    // bottom lags are the higher, so the bottom list wins only on a higher power
+    assign bottom_best = stream_best[1].power > stream_best[0].power;
+
+    // The lists settle with the peak, a cycle ahead of fft_done, so this
+    // register is final when the job controller takes the results.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            second_index <= '0;
+            second_power <= '0;
+        end else if (bottom_best) begin
+            second_index <= {1'b1, stream_best[1].lag};
+            second_power <= stream_best[1].power;
+        end else begin
+            second_index <= {1'b0, stream_best[0].lag};
+            second_power <= stream_best[0].power;
+        end
+    end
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
index 366c6be..1369e7b 100644
--- a/rtl/antthrush_regs.sv
+++ b/rtl/antthrush_regs.sv
@@ -49,6 +49,8 @@ module antthrush_regs
     input  logic [13:0]             peak_index,
     input  logic [31:0]             peak_power,
     input  logic [31:0]             power_mean,
+    input  logic [13:0]             second_index,
+    input  logic [31:0]             second_power,
     input  logic [5:0]              peak_exponent,
 
     // lane results
@@ -127,6 +129,8 @@ module antthrush_regs
     logic [MAX_CELLS-1:0][31:0]   cell_peak_power;
     logic [MAX_CELLS-1:0][31:0]   cell_power_mean;
     logic [MAX_CELLS-1:0][5:0]    cell_exponent;
+    logic [MAX_CELLS-1:0][13:0]   cell_second_index;
+    logic [MAX_CELLS-1:0][31:0]   cell_second_power;
     logic [LANES-1:0][31:0]       lane_score;
     logic [3:0]                   best_lane;
     logic [31:0]                  best_score;
@@ -354,6 +358,17 @@ module antthrush_regs
         end
     end
 
+    // second peaks, written in the same cycle as the rest of the cell
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cell_second_index <= '0;
+            cell_second_power <= '0;
+        end else if (cell_write) begin
+            cell_second_index[cell_index] <= second_index;
+            cell_second_power[cell_index] <= second_power;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             round_cycles <= '0;
@@ -407,10 +422,16 @@ module antthrush_regs
         end
     end
 
-    // 0x20 to 0x5F
+    // 0x20 to 0x5F, the second peaks of cell c at 0x50 + 2c and 0x51 + 2c
     always_comb begin
         middle_value = '0;
-        if (!access_address[4]) begin
+        if (access_address[4]) begin
+            if (access_address[6] && access_address[0]) begin
+                middle_value = cell_second_power[access_address[3:1]];
+            end else if (access_address[6]) begin
+                middle_value = {18'd0, cell_second_index[access_address[3:1]]};
+            end
+        end else begin
             if (access_address[6]) begin
                 middle_value = job_list[access_address[3:0]];
             end else if (access_address == ADDR_BEST_LANE) begin
diff --git a/rtl/antthrush_spectrum.sv b/rtl/antthrush_spectrum.sv
index 7717722..0d52312 100644
--- a/rtl/antthrush_spectrum.sv
+++ b/rtl/antthrush_spectrum.sv
@@ -17,6 +17,8 @@ module antthrush_spectrum (
     output logic [13:0]      peak_index,
     output logic [31:0]      peak_power,
     output logic [31:0]      power_mean,
+    output logic [13:0]      second_index,
+    output logic [31:0]      second_power,
     output logic [5:0]       exponent,
     output logic [4:0]       code_exponent,
 
@@ -618,7 +620,9 @@ module antthrush_spectrum (
         .butterfly_out (butterfly_out),
         .peak_index    (peak_index),
         .peak_power    (peak_power),
-        .power_mean    (power_mean)
+        .power_mean    (power_mean),
+        .second_index  (second_index),
+        .second_power  (second_power)
     );
 
 endmodule

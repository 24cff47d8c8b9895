diff --git a/tb/antthrush_tb.sv b/tb/antthrush_tb.sv
index 31471f8..114750f 100644
--- a/tb/antthrush_tb.sv
+++ b/tb/antthrush_tb.sv
@@ -31,6 +31,8 @@ module antthrush_tb;
     localparam logic [6:0] LANE_SCORE      = 7'h20;
     localparam logic [6:0] BEST_SCORE      = 7'h2D;
     localparam logic [6:0] JOB             = 7'h40;
+    localparam logic [6:0] SECOND_INDEX    = 7'h50;
+    localparam logic [6:0] SECOND_POWER    = 7'h51;
     localparam logic [6:0] PEAK_INDEX      = 7'h60;
 
     localparam logic [31:0] SOFT_RESET     = 32'h8000_0000;
@@ -128,6 +130,7 @@ module antthrush_tb;
     logic [31:0] scenario       [0:15];
     logic [39:0] host_writes    [0:255];
     logic [43:0] expected       [0:8191];
+    logic [47:0] second_lists   [0:255];
 
     int stream_samples;
     int window;
@@ -201,6 +204,16 @@ module antthrush_tb;
     // IRQ_ENABLE as last written, cleared by either reset
     logic [1:0] irq_enable_written = 2'b00;
 
+    // SECOND_INDEX and SECOND_POWER of every slot as last written by a cell,
+    // cleared by either reset
+    logic [31:0] second_held [0:15];
+
+    task automatic clear_second_held();
+        foreach (second_held[i]) begin
+            second_held[i] = 32'h0;
+        end
+    endtask
+
     task automatic write(input logic [6:0] address, input logic [31:0] data);
         host.write_register(address, data);
         if (address == IRQ_ENABLE) begin
@@ -208,6 +221,7 @@ module antthrush_tb;
         end
         if (address == CTRL && data[31]) begin
             irq_enable_written = 2'b00;
+            clear_second_held();
         end
     endtask
 
@@ -287,6 +301,7 @@ module antthrush_tb;
         rst_n = 1'b0;
         reset_seen = 1'b1;
         irq_enable_written = 2'b00;
+        clear_second_held();
         #(250.0);
         rst_n = 1'b1;
         #(100.0);
@@ -381,6 +396,17 @@ module antthrush_tb;
         return -1;
     endfunction
 
+    function automatic bit expected_value(input int offset, input logic [6:0] address, output logic [31:0] value);
+        for (int row = 0; row < rows_per_offset; row++) begin
+            if (expected[offset * rows_per_offset + row][43:40] == EXPECTED_READ &&
+                expected[offset * rows_per_offset + row][38:32] == address) begin
+                value = expected[offset * rows_per_offset + row][31:0];
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
     // Offset of the capture against the stream, from CAPTURE_TIME
     task automatic capture_offset(input longint base, output int offset);
         logic [31:0] capture_time;
@@ -448,6 +474,11 @@ module antthrush_tb;
         int          cell_number;
         bit          busy;
         bit          window_printed;
+        int          running_entry;
+        int          running_slot;
+        int          held_reads;
+        logic [6:0]  held_address;
+        logic [31:0] held_value;
         realtime     start;
         realtime     now;
         realtime     previous;
@@ -455,6 +486,9 @@ module antthrush_tb;
 
         last_index = 0;
         cell_number       = 0;
+        running_entry     = -1;
+        running_slot      = -1;
+        held_reads        = 0;
         start      = $realtime;
         previous   = start;
         code_exponent_held = -1;
@@ -467,10 +501,19 @@ module antthrush_tb;
         tolerance = 2.0 * (poll_ns + 15000.0) / core_period_ns;
 
         forever begin
+            // second-peak words of the running cell, read ahead of STATUS
+            if (running_slot >= 0) begin
+                held_address = SECOND_INDEX + 7'(2 * running_slot + held_reads % 2);
+                read(held_address, held_value);
+                held_reads++;
+            end
             read(STATUS, status);
             now   = host.handover_time;
             index = status[11:8];
             busy  = status[BUSY];
+            if (running_slot >= 0) begin
+                check_held_word(held_address, held_value, offset, busy && index == running_entry);
+            end
             if (index < last_index) begin
                 fail($sformatf("JOB_INDEX went back from %0d to %0d", last_index, index));
             end
@@ -497,6 +540,8 @@ module antthrush_tb;
             if (!busy) begin
                 break;
             end
+            running_entry = index;
+            running_slot  = (job_list[index][31:28] == OP_CELL) ? cell_slot(index) : -1;
             if (status[JOB_ERROR]) begin
                 fail("JOB_ERROR while the list runs");
             end
@@ -513,6 +558,42 @@ module antthrush_tb;
         final_status = status;
     endtask
 
+    // Slot of a CELL entry, counted over the CELL entries before it
+    function automatic int cell_slot(input int entry);
+        int slot;
+        slot = 0;
+        for (int j = 0; j < entry; j++) begin
+            if (job_list[j][31:28] == OP_CELL) begin
+                slot++;
+            end
+        end
+        return slot;
+    endfunction
+
+    // A second-peak word read while its cell runs holds the value of the
+    // earlier cell. The new value may be read only in the cycle in which the
+    // cell ends, when JOB_INDEX also moves on, so a STATUS read after it
+    // must show the entry finished.
+    task automatic check_held_word(
+        input logic [6:0]  address,
+        input logic [31:0] value,
+        input int          offset,
+        input bit          still_running
+    );
+        logic [31:0] written;
+        bit          known;
+        known = offset >= 0 && expected_value(offset, address, written);
+        if (value === second_held[address - SECOND_INDEX]) begin
+            return;
+        end
+        if (known && value === written && !still_running) begin
+            return;
+        end
+        fail($sformatf("register 0x%02h reads 0x%08h while its cell runs, expected the earlier 0x%08h%s",
+                       address, value, second_held[address - SECOND_INDEX],
+                       known ? $sformatf(" or, once the cell has ended, 0x%08h", written) : ""));
+    endtask
+
     // Checks of one finished entry; measured is the time from its first to its last sighting
     task automatic entry_done(
         input int     entry,
@@ -545,6 +626,14 @@ module antthrush_tb;
                 if (offset >= 0) begin
                     check_expected(offset, PEAK_INDEX + 7'(4 * cell_number), PEAK_INDEX + 7'(4 * cell_number + 3),
                                    $sformatf("cell %0d", cell_number));
+                    check_expected(offset, SECOND_INDEX + 7'(2 * cell_number), SECOND_POWER + 7'(2 * cell_number),
+                                   $sformatf("second peak of cell %0d", cell_number));
+                    for (int word = 0; word < 2; word++) begin
+                        void'(expected_value(offset, SECOND_INDEX + 7'(2 * cell_number + word),
+                                             second_held[2 * cell_number + word]));
+                    end
+                    $display("cell %0d: second peak at lag %0d, power %0d", cell_number,
+                             second_held[2 * cell_number], second_held[2 * cell_number + 1]);
                 end
                 read(CELL_CYCLES, value);
                 $display("cell %0d: CELL_CYCLES %0d, about %0.0f cycles between sightings", cell_number, value, measured);
@@ -802,7 +891,7 @@ module antthrush_tb;
 
         // back-to-back reads across the register classes
         for (int round = 0; round < 4; round++) begin
-            unlisted = (round == 0) ? 7'h0D : (round == 1) ? 7'h2B : (round == 2) ? 7'h3F : 7'h5F;
+            unlisted = (round == 0) ? 7'h0D : (round == 1) ? 7'h2B : (round == 2) ? 7'h3F : 7'h2E;
             expect_register(ID, 32'h414E_5431, 32'hFFFF_FFFF, "ID between other classes");
             expect_register(JOB + 7'(round), ~({7'(JOB + round), 25'h15A_5A5A} ^ {25'h0, 7'(JOB + round)}),
                             32'hFFFF_FFFF, "JOB between other classes");
@@ -936,6 +1025,13 @@ module antthrush_tb;
         expect_irq(1'b0, "host_irq with ERROR pending but disabled");
         write(STATUS, 32'h0000_0020);
         write(IRQ_STATUS, 32'h2);
+
+        // second-peak words ignore writes and raise no flag
+        write(SECOND_INDEX + 7'd4, 32'h0BAD_0BAD);
+        write(SECOND_POWER + 7'd4, 32'h0BAD_0BAD);
+        expect_register(STATUS, 32'h01, 32'h0000_003F, "no flag after writes to second-peak words while busy");
+        expect_register(SECOND_INDEX + 7'd4, 32'h0, 32'hFFFF_FFFF, "SECOND_INDEX[2] after a write while busy");
+        expect_register(SECOND_POWER + 7'd4, 32'h0, 32'hFFFF_FFFF, "SECOND_POWER[2] after a write while busy");
         expect_register(ID, 32'h414E_5431, 32'hFFFF_FFFF, "ID while busy");
         expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL while busy");
         expect_register(COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND while busy");
@@ -1000,6 +1096,8 @@ module antthrush_tb;
         for (int address = PEAK_INDEX; address < PEAK_INDEX + 4; address++) begin
             expect_register(7'(address), 32'h0, 32'hFFFF_FFFF, "cell 0 results after a refused cell");
         end
+        expect_register(SECOND_INDEX, 32'h0, 32'hFFFF_FFFF, "SECOND_INDEX[0] after a refused cell");
+        expect_register(SECOND_POWER, 32'h0, 32'hFFFF_FFFF, "SECOND_POWER[0] after a refused cell");
         write(STATUS, 32'h8);
         write(IRQ_STATUS, 32'h3);
         expect_register(STATUS, 32'h0, 32'hFFFF_F0FF, "STATUS flags after clearing");
@@ -1313,7 +1411,8 @@ module antthrush_tb;
             expect_register(COMMAND, 32'h0, 32'hFFFF_FFFF, "back-to-back read of COMMAND");
             expect_register(CAPTURE_TIME, 32'h0, 32'hFFFF_FFFF, "back-to-back read of CAPTURE_TIME");
             expect_register(PEAK_INDEX + 7'd31, 32'h0, 32'hFFFF_FFFF, "back-to-back read of EXPONENT[7]");
-            expect_register(7'h5F, 32'h0, 32'hFFFF_FFFF, "back-to-back read of an unlisted address");
+            expect_register(7'h3E, 32'h0, 32'hFFFF_FFFF, "back-to-back read of an unlisted address");
+            expect_register(SECOND_POWER + 7'd14, 32'h0, 32'hFFFF_FFFF, "back-to-back read of SECOND_POWER[7]");
             expect_register(JOB + 7'd15, 32'h3C00_0000 + 32'(15 * 32'h0001_0203) + 32'd3, 32'hFFFF_FFFF,
                             "back-to-back read of JOB[15]");
         end
@@ -1412,6 +1511,382 @@ module antthrush_tb;
         expect_fe_en(1'b0, "fe_en after rst_n");
     endtask
 
+    // ========================================================================
+    // Second-peak lists
+    // ========================================================================
+
+    localparam int DIRECTED_LIST       = 0;
+    localparam int CONSTANT_LIST       = 1;
+    localparam int CONSTANT_RESET_LIST = 2;
+
+    localparam logic [3:0] JOB_ENTRY     = 4'd1;
+    localparam logic [3:0] CONSTANT_BYTE = 4'd3;
+
+    localparam int CAPTURE_SAMPLES = 32768;
+
+    // Job list and expected values of one list, as capture offset 0
+    task automatic select_list(input int number);
+        int rows;
+        rows = 0;
+        for (int j = 0; j < 16; j++) begin
+            job_list[j] = 32'h0;
+        end
+        foreach (second_lists[i]) begin
+            if (second_lists[i][47:44] !== 4'(number)) begin
+                continue;
+            end
+            if (second_lists[i][43:40] == JOB_ENTRY) begin
+                job_list[second_lists[i][35:32]] = second_lists[i][31:0];
+            end else if (second_lists[i][43:40] == EXPECTED_READ || second_lists[i][43:40] == CODE_AFTER_ENTRY) begin
+                expected[rows] = second_lists[i][43:0];
+                rows++;
+            end
+        end
+        rows_per_offset = rows;
+    endtask
+
+    function automatic logic [7:0] constant_sample();
+        foreach (second_lists[i]) begin
+            if (second_lists[i][47:44] === 4'(CONSTANT_LIST) && second_lists[i][43:40] === CONSTANT_BYTE) begin
+                return second_lists[i][7:0];
+            end
+        end
+        return 8'h00;
+    endfunction
+
+    // Runs the list in job_list on the capture in the memories and checks
+    // every entry and every result word from 0x50 on
+    task automatic run_selected_list(input string what);
+        logic [31:0] status;
+        int          offset;
+        write_job_list();
+        status_expect(3'b011, 3'b000);
+        offset = 0;
+        write(COMMAND, START);
+        follow_list(0.0, 30.0e6, 0, offset, status);
+        status_expect(3'b111, 3'b000);
+        if (status[11:0] !== {4'(end_entry()), 8'h02}) begin
+            fail($sformatf("STATUS 0x%08h after the %s, expected CAPTURED and JOB_INDEX %0d", status, what, end_entry()));
+        end
+        check_expected(0, SECOND_INDEX, 7'h7F, $sformatf("results of the %s", what));
+        expect_register(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, $sformatf("LIST_DONE after the %s", what));
+        write(IRQ_STATUS, 32'h1);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Resets
+    // ------------------------------------------------------------------------
+
+    // rst_n, then the first frame 100 ns after its release at the shortest CS_N setup
+    task automatic first_access_after_chip_reset();
+        #(5.0);
+        rst_n = 1'b0;
+        reset_seen = 1'b1;
+        irq_enable_written = 2'b00;
+        clear_second_held();
+        #(250.0);
+        rst_n = 1'b1;
+        #(100.0 - 22.0);
+        status_expect(3'b111, 3'b000);
+        host.alternate_setup = 1'b0;
+        host.setup_ns        = 22.0;
+        host.gap_ns          = 0.0;
+        expect_register(SECOND_POWER + 7'd14, 32'h0, 32'hFFFF_FFFF, "first read after rst_n");
+        host.gap_ns          = 50.0;
+        host.alternate_setup = 1'b1;
+        expect_register(CONFIG, register_table[CONFIG][63:32], 32'hFFFF_FFFF, "CONFIG of the second-peak revision");
+        for (int word = 0; word < 16; word++) begin
+            expect_register(SECOND_INDEX + 7'(word), 32'h0, 32'hFFFF_FFFF, "second-peak word after rst_n");
+        end
+    endtask
+
+    // Frames handed over this long after a rising edge of core_clk
+    localparam real EDGE_TO_HANDOVER_NS = 3.0;
+
+    function automatic realtime core_edge_after(input realtime at);
+        longint edge_number;
+        edge_number = longint'($ceil((at - core_period_ns / 2.0) / core_period_ns));
+        return (real'(edge_number) + 0.5) * core_period_ns + EDGE_TO_HANDOVER_NS;
+    endfunction
+
+    // A soft reset and one probe, both handed over at the same point of a
+    // core_clk period, so that the core takes the probe exactly distance
+    // cycles after it takes the soft reset. A write hands over 2,000 ns and a
+    // read 400 ns after its frame is called, with a fixed launch delay.
+    task automatic soft_reset_probe(
+        input  realtime     reset_at,
+        input  int          distance,
+        input  bit          is_read,
+        input  logic [6:0]  address,
+        input  logic [31:0] data,
+        output logic [31:0] value
+    );
+        realtime probe_at;
+        host.alternate_setup = 1'b0;
+        host.setup_ns        = 22.0;
+        host.gap_ns          = 0.0;
+        status_expect(3'b000, 3'b000);
+        #(reset_at - 2000.0 - $realtime);
+        write(CTRL, SOFT_RESET);
+        probe_at = reset_at + real'(distance) * core_period_ns;
+        if (is_read) begin
+            #(probe_at - 400.0 - $realtime);
+            read(address, value);
+        end else begin
+            #(probe_at - 2000.0 - $realtime);
+            write(address, data);
+            value = data;
+        end
+        if (host.handover_time - probe_at > 0.01 || host.handover_time - probe_at < -0.01) begin
+            fail($sformatf("probe handed over at %0.3f ns, planned %0.3f", host.handover_time, probe_at));
+        end
+        host.gap_ns          = 50.0;
+        host.alternate_setup = 1'b1;
+    endtask
+
+    // Distance of the first probe that the core carries out after a soft reset
+    int first_accepted;
+
+    // Write probes one core cycle apart across the end of the soft reset,
+    // then a read of ID one cycle before the end and in the first cycle after it
+    task automatic soft_reset_boundary();
+        logic [31:0] value;
+        int          last_refused;
+        bit          accepted;
+
+        first_accepted = -1;
+        last_refused   = -1;
+        for (int distance = 254; distance <= 261; distance++) begin
+            soft_reset_probe(core_edge_after($realtime + 2100.0), distance, 1'b0, L5_PHASE_STEP,
+                             32'h5EC0_0000 | distance, value);
+            status_expect(3'b001, 3'b000);
+            read(L5_PHASE_STEP, value);
+            accepted = (value === (32'h5EC0_0000 | distance));
+            if (!accepted && value !== 32'h0) begin
+                fail($sformatf("probe %0d cycles after a soft reset: register reads 0x%08h", distance, value));
+            end
+            if (host.last_status[1] === accepted) begin
+                fail($sformatf("probe %0d cycles after a soft reset: REFUSED %b with the write %s", distance,
+                               host.last_status[1], accepted ? "carried out" : "lost"));
+            end
+            if (accepted && first_accepted < 0) begin
+                first_accepted = distance;
+            end
+            if (!accepted) begin
+                last_refused = distance;
+            end
+        end
+        $display("soft reset: probes taken %0d cycles after it refused, %0d cycles after it carried out",
+                 last_refused, first_accepted);
+        if (first_accepted < 0 || last_refused < 0 || last_refused != first_accepted - 1) begin
+            fail("the probes did not show one boundary at the end of the soft reset");
+            return;
+        end
+        if (last_refused < 256) begin
+            fail($sformatf("a probe %0d cycles after the soft reset was carried out", first_accepted));
+        end
+
+        // a refused read returns 0, and the first cycle after the reset reads ID
+        soft_reset_probe(core_edge_after($realtime + 2100.0), first_accepted - 1, 1'b1, ID, 32'h0, value);
+        if (value !== 32'h0) begin
+            fail($sformatf("read of ID in the last cycle of a soft reset returned 0x%08h", value));
+        end
+        status_expect(3'b011, 3'b010);
+        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a refused read");
+        soft_reset_probe(core_edge_after($realtime + 2100.0), first_accepted, 1'b1, ID, 32'h0, value);
+        if (value !== 32'h414E_5431) begin
+            fail($sformatf("read of ID in the first cycle after a soft reset returned 0x%08h", value));
+        end
+        status_expect(3'b011, 3'b000);
+        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a read in the first cycle after a soft reset");
+        status_expect(3'b111, 3'b000);
+    endtask
+
+    // An SPI reset in mid-frame, then frames at the shortest CS_N high time
+    // and setup: the command is taken from the first rising edge
+    task automatic spi_first_access();
+        status_expect(3'b111, 3'b000);
+        host.cut_frame({1'b1, SECOND_POWER + 7'd2}, 32'h0, 30);
+        host.alternate_setup = 1'b0;
+        host.setup_ns        = 22.0;
+        expect_register(SECOND_POWER + 7'd2, second_held[3], 32'hFFFF_FFFF, "first read after a read cut at period 30");
+        host.cut_frame({1'b1, SECOND_INDEX + 7'd2}, 32'h0, 3);
+        host.early_select    = 1'b1;
+        expect_register(SECOND_INDEX + 7'd2, second_held[2], 32'hFFFF_FFFF,
+                        "first read after a read cut at period 3, CS_N 53 ns ahead");
+        host.early_select    = 1'b0;
+        host.cut_frame({1'b0, SECOND_INDEX}, 32'h0000_1234, 39);
+        write(SECOND_INDEX, 32'hFFFF_FFFF);
+        expect_register(SECOND_INDEX, second_held[0], 32'hFFFF_FFFF, "SECOND_INDEX[0] after a cut and a whole write");
+        expect_register(STATUS, 32'h0, 32'h0000_003D, "no flag after writes to SECOND_INDEX[0]");
+        host.alternate_setup = 1'b1;
+    endtask
+
+    // ========================================================================
+    // second_peak
+    // ========================================================================
+
+    // Planned delay in samples from the first fe_clk edge after the START
+    // handover to the first stored sample, and the two points of the fe_clk
+    // period at which START is handed over
+    localparam int  START_TO_SAMPLE = 8;
+    localparam real START_POINT_NS [2] = '{10.0, 40.0};
+    localparam real FE_PERIOD_NS = 61.095;
+
+    // The directed stream must start exactly at the first stored sample, so
+    // it is placed where that sample is planned. The delay from START crosses
+    // into core_clk and back, so it can change by a sample with the phase of
+    // core_clk. A capture that misses is taken again with the delay just
+    // seen, first at the same point of the fe_clk period and then 30 ns
+    // later, where no fe_clk edge can fall within that core_clk cycle.
+    task automatic aligned_capture();
+        logic [31:0] status;
+        logic [31:0] capture_time;
+        longint      release_count;
+        realtime     start_at;
+        int          planned [2];
+        int          seen;
+        int          point;
+
+        planned = '{START_TO_SAMPLE, START_TO_SAMPLE};
+        set_job_list(job_word(OP_CAPTURE, 28'h0), 32'h0);
+        write(JOB, job_list[0]);
+        write(JOB + 7'd1, job_list[1]);
+        for (int attempt = 0; attempt < 6; attempt++) begin
+            point = (attempt / 2) % 2;
+            @(posedge fe_clk);
+            #(1.0);
+            start_at          = $realtime - 1.0 + 34.0 * FE_PERIOD_NS + START_POINT_NS[point];
+            release_count     = front.count + 35;
+            front.stream_base = release_count + planned[point];
+            front.stream_on   = 1'b1;
+
+            host.alternate_setup = 1'b0;
+            host.setup_ns        = 22.0;
+            status_expect(3'b011, 3'b000);
+            #(start_at - 2000.0 - $realtime);
+            write(COMMAND, START);
+            host.alternate_setup = 1'b1;
+            if (host.handover_time - start_at > 0.01 || host.handover_time - start_at < -0.01) begin
+                fail($sformatf("START handed over at %0.3f ns, planned %0.3f", host.handover_time, start_at));
+            end
+
+            wait_idle(20000.0, 4.0e6, status);
+            status_expect(3'b111, 3'b000);
+            if (status[11:0] !== 12'h102) begin
+                fail($sformatf("STATUS 0x%08h after a capture, expected CAPTURED and JOB_INDEX 1", status));
+            end
+            expect_register(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "LIST_DONE alone after a capture");
+            write(IRQ_STATUS, 32'h1);
+            read(CAPTURE_TIME, capture_time);
+            seen = int'(longint'(capture_time) - release_count);
+            $display("capture: START %0.0f ns after an fe_clk edge, first sample %0d samples after the next edge, %0d planned",
+                     START_POINT_NS[point], seen, planned[point]);
+            if (seen < 0 || seen >= window) begin
+                fail($sformatf("capture started %0d samples after it was requested", seen));
+                return;
+            end
+            if (seen == planned[point]) begin
+                return;
+            end
+            planned[point] = seen;
+        end
+        fail("no capture started at the planned sample");
+    endtask
+
+    task automatic run_second_peak();
+        logic [31:0] value;
+
+        first_access_after_chip_reset();
+        load_twiddles();
+        front.load({CASES, "eco_directed_stream.hex"}, CAPTURE_SAMPLES);
+        aligned_capture();
+        select_list(DIRECTED_LIST);
+        run_selected_list("directed list");
+
+        // the cycles of the list's last cell, the ECO's goal
+        read(CELL_CYCLES, value);
+        $display("FIGURE second_cell_cycles %0d", value);
+    endtask
+
+    // ========================================================================
+    // second_reset
+    // ========================================================================
+
+    task automatic run_second_reset();
+        logic [31:0] status;
+        logic [31:0] value;
+        logic [31:0] cell_cycles;
+        longint      base;
+        realtime     reset_at;
+        int          polls;
+
+        first_access_after_chip_reset();
+        soft_reset_boundary();
+        load_twiddles();
+
+        // a capture of one constant sample, whatever its first sample
+        for (int word = 0; word < front.STREAM_WORDS; word++) begin
+            front.stream[word] = {8{constant_sample()}};
+        end
+        front.stream_samples = 8 * front.STREAM_WORDS;
+        front.stream_on      = 1'b1;
+        set_job_list(job_word(OP_CAPTURE, 28'h0), 32'h0);
+        write(JOB, job_list[0]);
+        write(JOB + 7'd1, job_list[1]);
+        status_expect(3'b011, 3'b000);
+        start_list(base);
+        wait_idle(20000.0, 4.0e6, status);
+        status_expect(3'b111, 3'b000);
+        write(IRQ_STATUS, 32'h1);
+
+        // every lag of equal power, then every lag 0 with FOLD = 1
+        select_list(CONSTANT_LIST);
+        run_selected_list("list on the constant capture");
+        read(CELL_CYCLES, cell_cycles);
+        spi_first_access();
+
+        // A soft reset 3,000 cycles before the end of a cell, while the last
+        // pass of the inverse transform runs, abandons the cell. The probe
+        // reads the second peak of slot 1 in the first cycle after the reset.
+        select_list(CONSTANT_RESET_LIST);
+        write_job_list();
+        status_expect(3'b011, 3'b000);
+        write(COMMAND, START);
+        reset_at = core_edge_after(host.handover_time + real'(cell_cycles - 3000) * core_period_ns);
+        polls    = 0;
+        while ($realtime + 8500.0 < reset_at - 2000.0) begin
+            read(SECOND_INDEX + 7'(polls % 2), value);
+            if (value !== second_held[polls % 2]) begin
+                fail($sformatf("register 0x%02h reads 0x%08h while its cell runs, expected the earlier 0x%08h",
+                               SECOND_INDEX + 7'(polls % 2), value, second_held[polls % 2]));
+            end
+            read(STATUS, status);
+            if (status[11:0] !== 12'h003) begin
+                fail($sformatf("STATUS 0x%08h while the cell runs", status));
+            end
+            polls++;
+        end
+        expect_register(SECOND_POWER + 7'd2, second_held[3], 32'hFFFF_FFFF, "SECOND_POWER[1] before the soft reset");
+        if (second_held[3] == 32'h0) begin
+            fail("SECOND_POWER[1] is 0 before the soft reset, so the probe shows nothing");
+        end
+        soft_reset_probe(reset_at, first_accepted, 1'b1, SECOND_POWER + 7'd2, 32'h0, value);
+        if (value !== 32'h0) begin
+            fail($sformatf("SECOND_POWER[1] reads 0x%08h in the first cycle after a soft reset", value));
+        end
+        status_expect(3'b011, 3'b000);
+        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a soft reset in mid-cell");
+        status_expect(3'b111, 3'b000);
+        for (int address = 0; address < 128; address++) begin
+            expect_register(7'(address), register_table[address][63:32], 32'hFFFF_FFFF,
+                            "reset value after a soft reset in mid-cell");
+        end
+        #(1.0e6);
+        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS well after a soft reset in mid-cell");
+        expect_register(SECOND_INDEX, 32'h0, 32'hFFFF_FFFF, "SECOND_INDEX[0] well after a soft reset in mid-cell");
+    endtask
+
     // ========================================================================
     // Run selection
     // ========================================================================
@@ -1428,11 +1903,12 @@ module antthrush_tb;
             test_name = "none";
         end
 
-        $readmemh({CASES, "registers.hex"}, register_table);
+        $readmemh({CASES, "eco_registers.hex"}, register_table);
         $readmemh({CASES, "twiddle.hex"}, twiddle);
-        $readmemh({CASES, "workload_scenario.hex"}, scenario);
+        $readmemh({CASES, "eco_workload_scenario.hex"}, scenario);
         $readmemh({CASES, "workload_host.hex"}, host_writes);
-        $readmemh({CASES, "workload_expect.hex"}, expected);
+        $readmemh({CASES, "eco_workload_expect.hex"}, expected);
+        $readmemh({CASES, "eco_second_lists.hex"}, second_lists);
         stream_samples   = scenario[0];
         window           = scenario[1];
         rows_per_offset  = scenario[2];
@@ -1447,6 +1923,8 @@ module antthrush_tb;
             "workload":     watchdog_ns = 24.0e6;
             "jobs":         watchdog_ns = 3.0e6;
             "reset_sample": watchdog_ns = 5.0e6;
+            "second_peak":  watchdog_ns = 40.0e6;
+            "second_reset": watchdog_ns = 25.0e6;
             default:        watchdog_ns = 2.0e6;
         endcase
         fork
@@ -1466,6 +1944,8 @@ module antthrush_tb;
             "reset_spi":    run_reset_spi();
             "reset_chip":   run_reset_chip();
             "spi_timing":   run_spi_timing();
+            "second_peak":  run_second_peak();
+            "second_reset": run_second_reset();
             default:        fail("no run of that name");
         endcase
         if (!finished) begin

// ---------------------------------------------------------------------------
// antthrush_load.sv : L5 wipe-off, resampling and fold into groups
// ---------------------------------------------------------------------------

module antthrush_load (
    input  logic             clk,
    input  logic             rst_n,

    // job controller
    input  logic             load_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]      doppler,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]       fold,
    output logic             load_done,

    // CAP_L5 through the capture banks
    output logic             l5_read,
    output logic [10:0]      l5_addr,
    input  logic [63:0]      l5_rdata,

    // signal spectrum
    output logic             load_valid,
    output logic [10:0]      load_group,
    /* verilator lint_off ASCRANGE */
    output logic [0:7][31:0] load_point
    /* verilator lint_on ASCRANGE */
);

    logic [9:0]        read_word;
    logic              read_second;
    logic [1:0][3:0]   read_block;
    logic [63:0]       previous_word;
    logic [63:0]       older_word;
    logic [123:0]      window;
    logic [3:0]        window_offset;
    logic [63:0]       aligned;
    logic [63:0]       aligned_newest;
    logic [63:0]       aligned_middle;
    logic [31:0]       aligned_oldest;
    logic [3:0]        start_delay;
    logic              processing;
    logic [10:0]       group;
    logic              repeat_first;
    logic [7:0][3:0]   first_sample;
    logic [7:0][3:0]   second_sample;
    logic [3:0]        first_phase;
    logic [3:0]        second_phase;
    logic [7:0][3:0]   first_selected;
    logic [7:0][3:0]   second_selected;
    logic [3:0]        first_phase_held;
    logic [3:0]        second_phase_held;
    logic              selected_valid;
    logic [7:0][3:0]   first_product_samples;
    logic [7:0][3:0]   second_product_samples;
    logic [3:0]        first_term_phase;
    logic [3:0]        second_term_phase;
    logic              second_term_enable;
    logic              terms_valid;
    logic [3:0][4:0]   first_real;
    logic [3:0][4:0]   first_imaginary;
    logic [3:0][4:0]   second_real;
    logic [3:0][4:0]   second_imaginary;
    logic [7:0][6:0]   folded_i;
    logic [7:0][6:0]   folded_q;
    logic [7:0][6:1]   point_i;
    logic [7:0][6:1]   point_q;
    logic              point_parity;

    // -----------------------------------------------------------------------
    // CAP_L5 reads, first and second half alternately
    // -----------------------------------------------------------------------

    // Read i = 2w+h is word w of the first half (h = 0) or its partner
    // 1023+w, exactly 16,368 samples later (h = 1). It is issued in cycle
    // i+1 and its data is in l5_rdata in cycle i+3.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_read     <= 1'b0;
            l5_addr     <= '0;
            read_word   <= '0;
            read_second <= 1'b0;
        end else if (load_start) begin
            l5_read     <= 1'b1;
            l5_addr     <= '0;
            read_word   <= '0;
            read_second <= 1'b0;
        end else if (l5_read) begin
            read_second <= !read_second;
            if (!read_second) begin
                l5_addr <= {1'b0, read_word} + 11'd1023;
            end else begin
                read_word <= read_word + 10'd1;
                l5_addr   <= {1'b0, read_word + 10'd1};
            end
            if (read_second && read_word == 10'd1022) begin
                l5_read <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Alignment of each word to its groups
    // -----------------------------------------------------------------------

    // Output point m = 8g+k takes input sample floor(1023m/1024), which is
    // b(g)+k-1 with b(g) = 8g - floor(g/128), except point 0 of every 128th
    // group, which repeats b(g). Groups 2w and 2w+1 therefore take samples
    // 15-h to 30-h of words w-1 and w of each half, h = floor(w/64). The
    // aligner cuts those 16 samples out of each word as it arrives, using
    // the same half's previous word two reads back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_block    <= '0;
            previous_word <= '0;
            older_word    <= '0;
        end else begin
            read_block    <= {read_block[0], read_word[9:6]};
            previous_word <= l5_rdata;
            older_word    <= previous_word;
        end
    end

    assign window        = {l5_rdata[59:0], older_word};
    assign window_offset = ~read_block[1];

    assign aligned = window[{1'b0, window_offset, 2'b00} +: 64];

    // aligned_newest holds aligned read i in cycle i+4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_newest <= '0;
            aligned_middle <= '0;
            aligned_oldest <= '0;
        end else begin
            aligned_newest <= aligned;
            aligned_middle <= aligned_newest;
            aligned_oldest <= aligned_middle[63:32];
        end
    end

    // -----------------------------------------------------------------------
    // Group sequence
    // -----------------------------------------------------------------------

    // Group 2w is taken in cycle 2w+5 from aligned reads 2w and 2w+1, and
    // group 2w+1 one cycle later from their upper eight samples.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= '0;
            processing  <= 1'b0;
            group       <= '0;
        end else begin
            start_delay <= {start_delay[2:0], load_start};
            if (start_delay[3]) begin
                processing <= 1'b1;
                group      <= '0;
            end else if (processing) begin
                group <= group + 11'd1;
                if (group == 11'd2047) begin
                    processing <= 1'b0;
                end
            end
        end
    end

    assign repeat_first = group[6:0] == 7'd0;

    always_comb begin
        if (group[0]) begin
            first_sample  = aligned_oldest;
            second_sample = aligned_middle[63:32];
        end else begin
            first_sample  = aligned_middle[31:0];
            second_sample = aligned_newest[31:0];
        end
        if (repeat_first) begin
            first_sample[0]  = first_sample[1];
            second_sample[0] = second_sample[1];
        end
    end

    // -----------------------------------------------------------------------
    // Selected samples and phases
    // -----------------------------------------------------------------------

    // group[0] steers every sample of the group, so the selection is
    // registered before the wipe-off sums.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_selected    <= '0;
            second_selected   <= '0;
            first_phase_held  <= '0;
            second_phase_held <= '0;
            selected_valid    <= 1'b0;
        end else begin
            first_selected    <= first_sample;
            second_selected   <= second_sample;
            first_phase_held  <= first_phase;
            second_phase_held <= second_phase;
            selected_valid    <= processing;
        end
    end

    // -----------------------------------------------------------------------
    // Carrier
    // -----------------------------------------------------------------------

    // The phase of sample b(g) serves all eight points of group g, and the
    // carrier uses doppler[23:8] only.
    antthrush_load_nco u_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .doppler      (doppler[23:8]),
        .fold         (fold),
        .clear        (load_start),
        .advance      (start_delay[3] || (processing && group != 11'd2047)),
        .first_phase  (first_phase),
        .second_phase (second_phase)
    );

    antthrush_load_carrier u_first_carrier (
        .phase           (first_term_phase),
        .enable          (1'b1),
        .real_terms      (first_real),
        .imaginary_terms (first_imaginary)
    );

    // FOLD 1 is already a half turn in second_phase, FOLD 2 and 3 drop the half
    antthrush_load_carrier u_second_carrier (
        .phase           (second_term_phase),
        .enable          (second_term_enable),
        .real_terms      (second_real),
        .imaginary_terms (second_imaginary)
    );

    // -----------------------------------------------------------------------
    // Table terms
    // -----------------------------------------------------------------------

    // The phases and the second table's enable are registered beside the
    // samples, and the tables that follow them feed the wipe-off sums, which
    // select among the table terms by sample. The terms of one table share
    // bits (x, 3x, -x and -3x are all odd or all even), so a register per
    // term would hold the same bit several times.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_product_samples  <= '0;
            second_product_samples <= '0;
            first_term_phase       <= '0;
            second_term_phase      <= '0;
            second_term_enable     <= 1'b0;
            terms_valid            <= 1'b0;
        end else begin
            first_product_samples  <= first_selected;
            second_product_samples <= second_selected;
            first_term_phase       <= first_phase_held;
            second_term_phase      <= second_phase_held;
            second_term_enable     <= !fold[1];
            terms_valid            <= selected_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Wipe-off and fold
    // -----------------------------------------------------------------------

    // (I + jQ)(tr + j ti) = (I tr - Q ti) + j(I ti + Q tr), where a sample
    // nibble is {Q sign, Q magnitude, I sign, I magnitude}
    for (genvar k = 0; k < 8; k++) begin : g_point
        logic [3:0] first_nibble;
        logic [3:0] second_nibble;

        assign first_nibble  = first_product_samples[k];
        assign second_nibble = second_product_samples[k];

        assign folded_i[k] = 7'($signed(first_real[first_nibble[1:0]]))
                           + 7'($signed(first_imaginary[{!first_nibble[3], first_nibble[2]}]))
                           + 7'($signed(second_real[second_nibble[1:0]]))
                           + 7'($signed(second_imaginary[{!second_nibble[3], second_nibble[2]}]));
        assign folded_q[k] = 7'($signed(first_imaginary[first_nibble[1:0]]))
                           + 7'($signed(first_real[first_nibble[3:2]]))
                           + 7'($signed(second_imaginary[second_nibble[1:0]]))
                           + 7'($signed(second_real[second_nibble[3:2]]));
    end

    // -----------------------------------------------------------------------
    // Output groups
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_group <= '0;
            load_done  <= 1'b0;
            point_i      <= '0;
            point_q      <= '0;
            point_parity <= 1'b0;
        end else begin
            load_valid <= terms_valid;
            load_done  <= load_valid && (load_group == 11'd2047);
            for (int k = 0; k < 8; k++) begin
                point_i[k] <= folded_i[k][6:1];
                point_q[k] <= folded_q[k][6:1];
            end
            point_parity <= folded_i[0][0];
            if (load_start) begin
                load_group <= '0;
            end else if (load_valid) begin
                load_group <= load_group + 11'd1;
            end
        end
    end

    // Points leave as 16-bit values 256 times the folded sum, at most 10,752
    // in magnitude, so the first butterfly stage cannot overflow. Bit 0 of
    // every sum, I and Q alike, is the parity of the four table terms' low
    // bits, the same for all eight points, so one register holds it.
    for (genvar k = 0; k < 8; k++) begin : g_output
        assign load_point[k] = {point_i[k][6], point_i[k], point_parity, 8'd0,
                                point_q[k][6], point_q[k], point_parity, 8'd0};
    end

endmodule

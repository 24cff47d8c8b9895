// ---------------------------------------------------------------------------
// antthrush_spectrum.sv : spectrum banks, FFT engine, product and peak search
// ---------------------------------------------------------------------------

module antthrush_spectrum (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // jobs
    input  logic             fft_start,
    input  logic             fft_code,
    input  logic             fft_inverse,
    output logic             fft_done,
    input  logic             product_start,
    output logic             product_done,
    output logic [13:0]      peak_index,
    output logic [31:0]      peak_power,
    output logic [31:0]      power_mean,
    output logic [5:0]       exponent,
    output logic [4:0]       code_exponent,

    // load unit and code generator
    /* verilator lint_off ASCRANGE */
    input  logic             load_valid,
    input  logic [10:0]      load_group,
    input  logic [0:7][31:0] load_point,
    input  logic             codegen_valid,
    input  logic [10:0]      codegen_group,
    input  logic [0:7][31:0] codegen_point,
    /* verilator lint_on ASCRANGE */

    // twiddle table from the registers
    input  logic             twiddle_write,
    input  logic [9:0]       twiddle_addr,
    input  logic [63:0]      twiddle_data
);

    // =======================================================================
    // Sequencer
    // =======================================================================

    logic        transform_begin;
    logic        product_begin;
    logic        transform_running;
    logic        product_running;
    logic        code_set;
    logic        inverse;
    logic [16:0] count;
    logic        slot_valid;
    logic        slot_phase;
    logic [3:0]  slot_stage;
    logic [11:0] slot_pair;
    logic        slot_last_in_stage;

    antthrush_fft_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .fft_start          (fft_start),
        .fft_code           (fft_code),
        .fft_inverse        (fft_inverse),
        .fft_done           (fft_done),
        .product_start      (product_start),
        .product_done       (product_done),
        .transform_begin    (transform_begin),
        .product_begin      (product_begin),
        .transform_running  (transform_running),
        .product_running    (product_running),
        .code_set           (code_set),
        .inverse            (inverse),
        .count              (count),
        .slot_valid         (slot_valid),
        .slot_phase         (slot_phase),
        .slot_stage         (slot_stage),
        .slot_pair          (slot_pair),
        .slot_last_in_stage (slot_last_in_stage)
    );

    logic        slot_x_high;
    logic [10:0] slot_x_address;
    logic        slot_y_high;
    logic [10:0] slot_y_address;
    logic        slot_swap;
    logic        slot_in_word;
    logic [12:0] slot_exponent;

    antthrush_fft_address u_address (
        .inverse  (inverse),
        .stage    (slot_stage),
        .pair     (slot_pair),
        .phase    (slot_phase),
        .x_high    (slot_x_high),
        .x_address (slot_x_address),
        .y_high    (slot_y_high),
        .y_address (slot_y_address),
        .swap     (slot_swap),
        .in_word  (slot_in_word),
        .exponent (slot_exponent)
    );

    // =======================================================================
    // Slot control pipeline
    // =======================================================================

    // Slot control reaches the operand select 3 edges after the slot, the
    // add stage after 6 and the product step's write data after 7.
    typedef struct packed {
        logic valid;
        logic phase;
        logic swap;
        logic in_word;
        logic coefficient;
        logic last_in_stage;
        logic final_stage;
    } slot_control_t;

    slot_control_t slot_control;
    slot_control_t slot_delay [7];

    always_comb begin
        slot_control = '0;
        if (product_running) begin
            slot_control.valid = (count < 17'd8192);
            slot_control.phase = count[0];
        end else begin
            slot_control.valid         = slot_valid;
            slot_control.phase         = slot_phase;
            slot_control.swap          = slot_swap;
            slot_control.in_word       = slot_in_word;
            slot_control.coefficient   = inverse && slot_in_word;
            slot_control.last_in_stage = slot_last_in_stage;
            slot_control.final_stage   = (slot_stage == 4'd13);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++) begin
                slot_delay[index] <= '0;
            end
        end else begin
            slot_delay[0] <= slot_control;
            for (int index = 1; index < 7; index++) begin
                slot_delay[index] <= slot_delay[index - 1];
            end

            // Taps 5 and 6 hold the output being scaled and the one before it.
            // A new shift must be decided on the edge between the last output
            // of a stage and the first of the next, and on no other. The flag
            // is read inside u_scale because a port for the check alone would
            // shift the automatic names in synthesis, and with them the netlist.
            assert (!(transform_running && slot_delay[5].valid && slot_delay[6].valid)
                    || (u_scale.decided == (slot_delay[6].last_in_stage && !slot_delay[6].final_stage)))
                else $error("shift decision flag %0d after an output whose last-in-stage flag is %0d",
                            u_scale.decided, slot_delay[6].last_in_stage);
        end
    end

    // each tap uses only some of the fields
    /* verilator lint_off UNUSEDSIGNAL */
    slot_control_t select_control;
    slot_control_t add_control;
    slot_control_t launch_control;
    /* verilator lint_on UNUSEDSIGNAL */

    assign select_control = slot_delay[2];
    assign add_control = slot_delay[5];
    assign launch_control = slot_delay[6];

    // =======================================================================
    // Product step
    // =======================================================================

    logic [4:0]  signal_width;
    logic [4:0]  code_width;
    logic [4:0]  product_shift;
    logic        product_read_valid;
    logic        product_read_high;
    logic        product_read_odd;
    logic [10:0] product_read_address;
    logic        product_write_valid;
    logic        product_write_high;
    logic [10:0] product_write_address;

    antthrush_product u_product (
        .clk             (clk),
        .rst_n           (rst_n),
        .product_begin   (product_begin),
        .product_running (product_running),
        .count           (count),
        .signal_width    (signal_width),
        .code_width      (code_width),
        .product_shift   (product_shift),
        .read_valid      (product_read_valid),
        .read_high       (product_read_high),
        .read_odd        (product_read_odd),
        .read_address    (product_read_address),
        .write_valid     (product_write_valid),
        .write_high      (product_write_high),
        .write_address   (product_write_address)
    );

    // =======================================================================
    // Port requests
    // =======================================================================

    logic        x_read;
    logic        x_write;
    logic        x_high;
    logic [10:0] x_address;
    logic        y_read;
    logic        y_write;
    logic        y_high;
    logic [10:0] y_address;
    logic        read_signal;
    logic        read_code;
    logic        write_code;
    logic        capture;
    logic        capture_x_high;
    logic        capture_y_high;
    logic        capture_odd;

    antthrush_fft_requests u_requests (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .transform_running     (transform_running),
        .product_running       (product_running),
        .code_set              (code_set),
        .inverse               (inverse),
        .slot_valid            (slot_valid),
        .slot_phase            (slot_phase),
        .slot_in_word          (slot_in_word),
        .slot_x_high           (slot_x_high),
        .slot_x_address        (slot_x_address),
        .slot_y_high           (slot_y_high),
        .slot_y_address        (slot_y_address),
        .product_read_valid    (product_read_valid),
        .product_read_high     (product_read_high),
        .product_read_odd      (product_read_odd),
        .product_read_address  (product_read_address),
        .product_write_valid   (product_write_valid),
        .product_write_high    (product_write_high),
        .product_write_address (product_write_address),
        .x_read                (x_read),
        .x_write               (x_write),
        .x_high                (x_high),
        .x_address             (x_address),
        .y_read                (y_read),
        .y_write               (y_write),
        .y_high                (y_high),
        .y_address             (y_address),
        .read_signal           (read_signal),
        .read_code             (read_code),
        .write_code            (write_code),
        .capture               (capture),
        .capture_x_high        (capture_x_high),
        .capture_y_high        (capture_y_high),
        .capture_odd           (capture_odd)
    );

    // =======================================================================
    // Load and code generator groups
    // =======================================================================

    // Group g holds words 4g to 4g+3 at address g. Word 4g+i goes to bank
    // {i[1], i[0] ^ i[1] ^ parity(g)}, so the pairs (0,1) and (2,3) swap
    // their banks on odd parity.
    /* verilator lint_off ASCRANGE */
    function automatic logic [3:0][63:0] group_words(input logic [0:7][31:0] points, input logic [10:0] index);
        logic              odd;
        logic [3:0][63:0]  words;
        odd = ^index;
        words[0] = odd ? {points[2], points[3]} : {points[0], points[1]};
        words[1] = odd ? {points[0], points[1]} : {points[2], points[3]};
        words[2] = odd ? {points[4], points[5]} : {points[6], points[7]};
        words[3] = odd ? {points[6], points[7]} : {points[4], points[5]};
        return words;
    endfunction

    // bits 14 and 13 of v XOR sign over the eight points
    function automatic logic [1:0] group_mask(input logic [0:7][31:0] points);
        logic [1:0] mask;
        mask = '0;
        for (int index = 0; index < 8; index++) begin
            mask[1] = mask[1] | (points[index][30] ^ points[index][31]) | (points[index][14] ^ points[index][15]);
            mask[0] = mask[0] | (points[index][29] ^ points[index][31]) | (points[index][13] ^ points[index][15]);
        end
        return mask;
    endfunction
    /* verilator lint_on ASCRANGE */

    // The load unit and the code generator never run together, so one
    // group bus and one write data bus per bank index serve both sets.
    logic             group_write;
    logic [10:0]      group;
    /* verilator lint_off ASCRANGE */
    logic [0:7][31:0] group_points;
    /* verilator lint_on ASCRANGE */
    logic [3:0][63:0] group_data;
    logic [1:0]       signal_input_mask;
    logic [1:0]       code_input_mask;

    assign group_write = load_valid || codegen_valid;
    assign group = load_valid ? load_group : codegen_group;
    assign group_points = load_valid ? load_point : codegen_point;
    assign group_data = group_words(group_points, group);

    // The widths of what was loaded decide the shift of the first stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signal_input_mask <= '0;
            code_input_mask   <= '0;
        end else begin
            if (load_valid) begin
                signal_input_mask <= group_mask(load_point) | ((load_group == 11'd0) ? 2'd0 : signal_input_mask);
            end
            if (codegen_valid) begin
                code_input_mask <= group_mask(codegen_point) | ((codegen_group == 11'd0) ? 2'd0 : code_input_mask);
            end
            assert (!(load_valid && codegen_valid)) else $error("load and code generator groups in one cycle");
        end
    end

    // =======================================================================
    // Twiddle table
    // =======================================================================

    logic        table_read;
    logic [9:0]  table_address;
    logic [63:0] table_data;
    logic        table_read_held;
    logic        table_enable;

    assign table_enable = twiddle_write || table_read;

    antthrush_bank_port #(
        .ADDR_BITS (10)
    ) u_twiddle_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .active  (table_enable || table_read_held),
        .men     (table_enable),
        .wen     (twiddle_write),
        .addr    (twiddle_write ? twiddle_addr : table_address),
        .din     (twiddle_data),
        .rdata   (table_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_held <= 1'b0;
        end else begin
            table_read_held <= table_read && !twiddle_write;
            assert (!(twiddle_write && table_read)) else $error("twiddle write meets a table read");
        end
    end

    logic signed [15:0] twiddle_real;
    logic signed [15:0] twiddle_imag;
    logic               twiddle_negate_real;
    logic               twiddle_negate_imag;

    antthrush_fft_twiddle u_twiddle (
        .clk           (clk),
        .rst_n         (rst_n),
        .inverse       (inverse),
        .slot_valid    (slot_valid),
        .exponent      (slot_exponent),
        .table_read    (table_read),
        .table_address (table_address),
        .table_data    (table_data),
        .weight_real   (twiddle_real),
        .weight_imag   (twiddle_imag),
        .negate_real   (twiddle_negate_real),
        .negate_imag   (twiddle_negate_imag)
    );

    // =======================================================================
    // Signal and code banks
    // =======================================================================

    // Port X serves banks 0 and 2, port Y banks 1 and 3. The load unit and
    // the code generator write all four banks of their set at once, over the
    // bus that the engine uses for both sets, so they must not write while a
    // transform or the product step runs.
    logic [3:0][63:0] signal_data;
    logic [3:0][63:0] code_data;
    logic [63:0]      x_result;
    logic [63:0]      y_result;
    logic [3:0]       signal_engine_read;
    logic [3:0]       signal_engine_write;
    logic [3:0]       code_engine_read;
    logic [3:0]       code_engine_write;
    logic [3:0]       signal_read_held;
    logic [3:0]       code_read_held;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank % 2 == 0) begin
                signal_engine_read[bank]  = x_read && read_signal && (x_high == (bank >= 2));
                signal_engine_write[bank] = x_write && !write_code && (x_high == (bank >= 2));
                code_engine_read[bank]    = x_read && read_code && (x_high == (bank >= 2));
                code_engine_write[bank]   = x_write && write_code && (x_high == (bank >= 2));
            end else begin
                signal_engine_read[bank]  = y_read && read_signal && (y_high == (bank >= 2));
                signal_engine_write[bank] = y_write && !write_code && (y_high == (bank >= 2));
                code_engine_read[bank]    = y_read && read_code && (y_high == (bank >= 2));
                code_engine_write[bank]   = y_write && write_code && (y_high == (bank >= 2));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signal_read_held <= '0;
            code_read_held   <= '0;
        end else begin
            signal_read_held <= signal_engine_read;
            code_read_held   <= code_engine_read;

            // one access per bank index and edge
            for (int bank = 0; bank < 4; bank++) begin
                assert (!((signal_engine_read[bank] || code_engine_read[bank])
                          && (signal_engine_write[bank] || code_engine_write[bank])))
                    else $error("bank %0d read and written on one edge", bank);
                assert (!(group_write && (signal_engine_read[bank] || signal_engine_write[bank]
                                          || code_engine_read[bank] || code_engine_write[bank])))
                    else $error("group write meets an engine access on bank %0d", bank);
            end
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic        signal_enable;
        logic        code_enable;
        logic [10:0] address;
        logic [63:0] data;

        assign address = group_write ? group : ((bank % 2 == 0) ? x_address : y_address);
        assign data = group_write ? group_data[bank] : ((bank % 2 == 0) ? x_result : y_result);
        assign signal_enable = load_valid || signal_engine_read[bank] || signal_engine_write[bank];
        assign code_enable = codegen_valid || code_engine_read[bank] || code_engine_write[bank];

        antthrush_bank_port #(
            .ADDR_BITS (11)
        ) u_signal_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .active  (signal_enable || signal_read_held[bank]),
            .men     (signal_enable),
            .wen     (load_valid || signal_engine_write[bank]),
            .addr    (address),
            .din     (data),
            .rdata   (signal_data[bank])
        );

        antthrush_bank_port #(
            .ADDR_BITS (11)
        ) u_code_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .active  (code_enable || code_read_held[bank]),
            .men     (code_enable),
            .wen     (codegen_valid || code_engine_write[bank]),
            .addr    (address),
            .din     (data),
            .rdata   (code_data[bank])
        );
    end

    // =======================================================================
    // Engine datapath
    // =======================================================================

    logic [63:0] x_data;
    logic [63:0] y_data;
    logic [31:0] code_first;
    logic [31:0] code_second;

    antthrush_fft_input u_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .code_set        (code_set),
        .product_running (product_running),
        .capture         (capture),
        .capture_x_high  (capture_x_high),
        .capture_y_high  (capture_y_high),
        .capture_odd     (capture_odd),
        .signal_data     (signal_data),
        .code_data       (code_data),
        .x_data          (x_data),
        .y_data          (y_data),
        .code_first      (code_first),
        .code_second     (code_second)
    );

    logic [1:0]  stage_shift;
    logic [63:0] butterfly_out;
    logic [14:0] output_mask;

    antthrush_fft_butterfly u_butterfly (
        .clk                  (clk),
        .rst_n                (rst_n),
        .x_data               (x_data),
        .y_data               (y_data),
        .code_first           (code_first),
        .code_second          (code_second),
        .twiddle_real         (twiddle_real),
        .twiddle_imag         (twiddle_imag),
        .twiddle_negate_real  (twiddle_negate_real),
        .twiddle_negate_imag  (twiddle_negate_imag),
        .product_running      (product_running),
        .product_shift        (product_shift),
        .select_phase         (select_control.phase),
        .select_swap          (select_control.swap),
        .select_in_word       (select_control.in_word),
        .select_coefficient   (select_control.coefficient),
        .add_valid            (add_control.valid),
        .add_phase            (add_control.phase),
        .add_swap             (add_control.swap),
        .add_in_word          (add_control.in_word),
        .stage_shift          (stage_shift),
        .launch_valid         (launch_control.valid),
        .launch_odd           (launch_control.phase),
        .x_result             (x_result),
        .y_result             (y_result),
        .butterfly_out        (butterfly_out),
        .output_mask          (output_mask)
    );

    // =======================================================================
    // Block exponent
    // =======================================================================

    function automatic logic [1:0] first_shift_of(input logic [1:0] mask);
        return mask[1] ? 2'd2 : (mask[0] ? 2'd1 : 2'd0);
    endfunction

    logic [1:0] first_shift;
    logic [4:0] transform_exponent;
    logic [4:0] transform_width;
    logic       transform_finished;

    always_comb begin
        if (fft_code) begin
            first_shift = first_shift_of(code_input_mask);
        end else if (fft_inverse) begin
            first_shift = 2'd0;
        end else begin
            first_shift = first_shift_of(signal_input_mask);
        end
    end

    antthrush_fft_scale u_scale (
        .clk               (clk),
        .rst_n             (rst_n),
        .transform_begin   (transform_begin),
        .product_begin     (product_begin),
        .first_shift       (first_shift),
        .add_valid         (add_control.valid && transform_running),
        .add_last_in_stage (add_control.last_in_stage),
        .add_final_stage   (add_control.final_stage),
        .output_mask       (output_mask),
        .stage_shift       (stage_shift),
        .exponent          (transform_exponent),
        .width             (transform_width),
        .finished          (transform_finished)
    );

    logic [4:0] signal_exponent;
    logic [4:0] inverse_exponent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signal_exponent  <= '0;
            signal_width     <= '0;
            code_exponent    <= '0;
            code_width       <= '0;
            inverse_exponent <= '0;
        end else if (transform_finished) begin
            if (code_set) begin
                code_exponent <= transform_exponent;
                code_width    <= transform_width;
            end else if (inverse) begin
                inverse_exponent <= transform_exponent;
            end else begin
                signal_exponent <= transform_exponent;
                signal_width    <= transform_width;
            end
        end
    end

    // forward, code, product and inverse scalings, limited to 63
    logic [6:0] exponent_sum;

    assign exponent_sum = 7'(signal_exponent) + 7'(code_exponent) + 7'(product_shift) + 7'(inverse_exponent);
    assign exponent = (exponent_sum > 7'd63) ? 6'd63 : exponent_sum[5:0];

    // =======================================================================
    // Peak search
    // =======================================================================

    logic peak_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= add_control.valid && add_control.final_stage && inverse && transform_running;
        end
    end

    antthrush_peak u_peak (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (transform_begin && fft_inverse && !fft_code),
        .valid         (peak_valid),
        .butterfly_out (butterfly_out),
        .peak_index    (peak_index),
        .peak_power    (peak_power),
        .power_mean    (power_mean)
    );

endmodule

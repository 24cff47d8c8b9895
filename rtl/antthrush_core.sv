// ---------------------------------------------------------------------------
// antthrush_core.sv : core inside the pad ring
// ---------------------------------------------------------------------------

module antthrush_core #(
    parameter int LANES = 4
) (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       fe_clk,
    input  logic [7:0] fe_data,
    input  logic       fe_lock,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       host_irq,
    output logic       fe_en,
    input  logic       scan_en,
    input  logic       scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // connected to the first flop of each chain at scan insertion
    input  logic [3:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0] scan_out
);

    // clocks and resets
    logic                   fe_clk_int;
    logic                   spi_clk_int;
    logic                   core_por_rst_n;
    logic                   core_functional_rst_n;
    logic                   core_rst_n;
    logic                   fe_rst_n;
    logic                   soft_reset;

    // SPI crossing
    logic                   request_toggle;
    logic                   request_read;
    logic [6:0]             request_address;
    logic [31:0]            request_data;
    logic [31:0]            hold_read_data;
    logic                   refused;
    logic                   access_valid;
    logic                   access_write;
    logic [6:0]             access_address;
    logic [31:0]            access_data;
    logic                   access_read_valid;
    logic [31:0]            access_read_data;

    // job control
    logic                   list_start;
    logic                   busy;
    logic [3:0]             job_index;
    logic [3:0]             job_select;
    logic [3:0]             job_opcode;
    logic [25:0]            job_operand;
    logic                   list_done;
    logic                   job_error;
    logic                   capture_write;
    logic                   code_write;
    logic                   cell_write;
    logic [2:0]             cell_index;
    logic                   round_write;
    logic [31:0]            job_cycles;

    // unit hand-over
    logic                   capture_start;
    logic                   capture_done;
    logic                   lock_lost;
    logic [31:0]            capture_time;
    logic                   code_start;
    logic [12:0]            code_xb_init;
    logic                   code_rotate;
    logic                   code_done;
    logic                   load_start;
    logic [23:0]            load_doppler;
    logic [1:0]             load_fold;
    logic                   load_done;
    logic                   fft_start;
    logic                   fft_code;
    logic                   fft_inverse;
    logic                   fft_done;
    logic                   product_start;
    logic                   product_done;
    logic                   round_start;
    logic                   round_done;

    // sample crossing and capture memories
    logic                   capture_enable;
    logic                   sample_enable;
    logic                   word_toggle;
    logic [63:0]            word_l1;
    logic [63:0]            word_l5;
    logic [31:0]            start_time;
    logic                   cap_write;
    logic [10:0]            cap_addr;
    logic [63:0]            cap_l1_wdata;
    logic [63:0]            cap_l5_wdata;
    logic                   bcast_start;
    logic                   bcast_read;
    logic                   bcast_read_last;
    logic [10:0]            bcast_addr;
    logic                   l5_read;
    logic [10:0]            l5_addr;
    logic [63:0]            l1_rdata;
    logic [63:0]            l5_rdata;

    // capture words to the lanes
    logic                   bcast_valid;
    logic                   bcast_first;
    logic                   bcast_last;
    logic [63:0]            bcast_l1;
    logic [63:0]            bcast_l5;

    // points to the spectrum banks, in natural order from index 0
    logic                   load_valid;
    logic [10:0]            load_group;
    logic                   codegen_valid;
    logic [10:0]            codegen_group;
    /* verilator lint_off ASCRANGE */
    logic [0:7][31:0]       load_point;
    logic [0:7][31:0]       codegen_point;
    /* verilator lint_on ASCRANGE */

    // results
    logic [4:0]             code_exponent;
    logic [13:0]            peak_index;
    logic [31:0]            peak_power;
    logic [31:0]            power_mean;
    logic [5:0]             peak_exponent;
    logic [LANES*32-1:0]    lane_scores;
    logic [3:0]             best_lane;
    logic [31:0]            best_score;

    // twiddle table
    logic                   twiddle_write;
    logic [9:0]             twiddle_addr;
    logic [63:0]            twiddle_data;

    // lane parameters
    logic [31:0]            l1_code_rate;
    logic [31:0]            l5_code_rate;
    logic [31:0]            l1_carrier_rate;
    logic [31:0]            l5_carrier_rate;
    logic [31:0]            l1_code_base;
    logic [31:0]            l1_code_step;
    logic [31:0]            l5_code_base;
    logic [31:0]            l5_code_step;
    logic [31:0]            l1_phase_base;
    logic [31:0]            l1_phase_step;
    logic [31:0]            l5_phase_base;
    logic [31:0]            l5_phase_step;
    logic [19:0]            l1_state;
    logic [25:0]            l5_state;
    logic [16:0]            l5_chip;
    logic [12:0]            l5_xb_init;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    // test clocking: every domain runs on core_clk in scan
    antthrush_clock_mux u_fe_clock_mux (
        .clk0   (fe_clk),
        .clk1   (core_clk),
        .select (scan_mode),
        .clk    (fe_clk_int)
    );

    antthrush_clock_mux u_spi_clock_mux (
        .clk0   (spi_sck),
        .clk1   (core_clk),
        .select (scan_mode),
        .clk    (spi_clk_int)
    );

    antthrush_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_por_rst_n)
    );

    antthrush_reset_sync u_fe_reset_sync (
        .clk       (fe_clk_int),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (fe_rst_n)
    );

    // The soft reset flag is cleared by core_por_rst_n and moves only while
    // core_por_rst_n is high, so the gate cannot glitch and the core still
    // leaves the chip reset on the second edge. The flag is a scan flop, so
    // scan takes the pad reset instead.
    assign core_functional_rst_n = core_por_rst_n & ~soft_reset;

    antthrush_clock_mux u_core_reset_bypass (
        .clk0   (core_functional_rst_n),
        .clk1   (rst_n),
        .select (scan_mode),
        .clk    (core_rst_n)
    );

    // =======================================================================
    // Host interface
    // =======================================================================

    antthrush_spi u_spi (
        .clk             (spi_clk_int),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .cs_n            (spi_cs_n),
        .mosi            (spi_mosi),
        .miso            (spi_miso),
        .core_busy       (busy),
        .core_refused    (refused),
        .core_in_reset   (soft_reset),
        .read_data       (hold_read_data),
        .request_toggle  (request_toggle),
        .request_read    (request_read),
        .request_address (request_address),
        .request_data    (request_data)
    );

    antthrush_spi_receiver u_spi_receiver (
        .clk               (core_clk),
        .rst_n             (core_por_rst_n),
        .request_toggle    (request_toggle),
        .request_read      (request_read),
        .request_address   (request_address),
        .request_data      (request_data),
        .in_reset          (soft_reset),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .access_read_valid (access_read_valid),
        .access_read_data  (access_read_data),
        .read_data         (hold_read_data),
        .refused           (refused)
    );

    antthrush_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (core_clk),
        .por_rst_n       (core_por_rst_n),
        .rst_n           (core_rst_n),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .read_valid      (access_read_valid),
        .read_data       (access_read_data),
        .soft_reset      (soft_reset),
        .fe_en           (fe_en),
        .host_irq        (host_irq),
        .list_start      (list_start),
        .busy            (busy),
        .job_index       (job_index),
        .job_select      (job_select),
        .job_opcode      (job_opcode),
        .job_operand     (job_operand),
        .list_done       (list_done),
        .job_error       (job_error),
        .capture_write   (capture_write),
        .code_write      (code_write),
        .cell_write      (cell_write),
        .cell_index      (cell_index),
        .round_write     (round_write),
        .job_cycles      (job_cycles),
        .lock_lost       (lock_lost),
        .capture_time    (capture_time),
        .code_exponent   (code_exponent),
        .peak_index      (peak_index),
        .peak_power      (peak_power),
        .power_mean      (power_mean),
        .peak_exponent   (peak_exponent),
        .lane_score_in   (lane_scores),
        .best_lane_in    (best_lane),
        .best_score_in   (best_score),
        .twiddle_write   (twiddle_write),
        .twiddle_addr    (twiddle_addr),
        .twiddle_data    (twiddle_data),
        .l1_code_rate    (l1_code_rate),
        .l5_code_rate    (l5_code_rate),
        .l1_carrier_rate (l1_carrier_rate),
        .l5_carrier_rate (l5_carrier_rate),
        .l1_code_base    (l1_code_base),
        .l1_code_step    (l1_code_step),
        .l5_code_base    (l5_code_base),
        .l5_code_step    (l5_code_step),
        .l1_phase_base   (l1_phase_base),
        .l1_phase_step   (l1_phase_step),
        .l5_phase_base   (l5_phase_base),
        .l5_phase_step   (l5_phase_step),
        .l1_state        (l1_state),
        .l5_state        (l5_state),
        .l5_chip         (l5_chip),
        .l5_xb_init      (l5_xb_init)
    );

    antthrush_jobs u_jobs (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .list_start    (list_start),
        .job_opcode    (job_opcode),
        .job_operand   (job_operand),
        .busy          (busy),
        .job_index     (job_index),
        .job_select    (job_select),
        .list_done     (list_done),
        .job_error     (job_error),
        .capture_write (capture_write),
        .code_write    (code_write),
        .cell_write    (cell_write),
        .cell_index    (cell_index),
        .round_write   (round_write),
        .job_cycles    (job_cycles),
        .capture_start (capture_start),
        .capture_done  (capture_done),
        .code_start    (code_start),
        .code_xb_init  (code_xb_init),
        .code_rotate   (code_rotate),
        .code_done     (code_done),
        .load_start    (load_start),
        .load_doppler  (load_doppler),
        .load_fold     (load_fold),
        .load_done     (load_done),
        .fft_start     (fft_start),
        .fft_code      (fft_code),
        .fft_inverse   (fft_inverse),
        .fft_done      (fft_done),
        .product_start (product_start),
        .product_done  (product_done),
        .round_start   (round_start),
        .round_done    (round_done)
    );

    // =======================================================================
    // Capture
    // =======================================================================

    antthrush_capture u_capture (
        .fe_clk         (fe_clk_int),
        .fe_rst_n       (fe_rst_n),
        .scan_en        (scan_en),
        .fe_data        (fe_data),
        .capture_enable (capture_enable),
        .sample_enable  (sample_enable),
        .word_toggle    (word_toggle),
        .word_l1        (word_l1),
        .word_l5        (word_l5),
        .start_time     (start_time)
    );

    antthrush_capture_control u_capture_control (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .capture_start  (capture_start),
        .capture_done   (capture_done),
        .capture_time   (capture_time),
        .lock_lost      (lock_lost),
        .fe_lock        (fe_lock),
        .capture_enable (capture_enable),
        .sample_enable  (sample_enable),
        .word_toggle    (word_toggle),
        .word_l1        (word_l1),
        .word_l5        (word_l5),
        .start_time     (start_time),
        .cap_write      (cap_write),
        .cap_addr       (cap_addr),
        .cap_l1_wdata   (cap_l1_wdata),
        .cap_l5_wdata   (cap_l5_wdata)
    );

    antthrush_capture_banks u_capture_banks (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cap_write       (cap_write),
        .cap_addr        (cap_addr),
        .cap_l1_wdata    (cap_l1_wdata),
        .cap_l5_wdata    (cap_l5_wdata),
        .bcast_read      (bcast_read),
        .bcast_read_last (bcast_read_last),
        .bcast_addr      (bcast_addr),
        .l5_read         (l5_read),
        .l5_addr         (l5_addr),
        .l1_rdata        (l1_rdata),
        .l5_rdata        (l5_rdata)
    );

    // the first word pair reaches the lanes three cycles after round_start
    assign bcast_start = round_start;

    antthrush_broadcast u_broadcast (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .bcast_start     (bcast_start),
        .bcast_read      (bcast_read),
        .bcast_read_last (bcast_read_last),
        .bcast_addr      (bcast_addr),
        .l1_rdata        (l1_rdata),
        .l5_rdata        (l5_rdata),
        .bcast_valid     (bcast_valid),
        .bcast_first     (bcast_first),
        .bcast_last      (bcast_last),
        .bcast_l1        (bcast_l1),
        .bcast_l5        (bcast_l5)
    );

    // =======================================================================
    // Load and code generator
    // =======================================================================

    antthrush_load u_load (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .load_start (load_start),
        .doppler    (load_doppler),
        .fold       (load_fold),
        .load_done  (load_done),
        .l5_read    (l5_read),
        .l5_addr    (l5_addr),
        .l5_rdata   (l5_rdata),
        .load_valid (load_valid),
        .load_group (load_group),
        .load_point (load_point)
    );

    antthrush_codegen u_codegen (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .code_start    (code_start),
        .xb_init       (code_xb_init),
        .rotate        (code_rotate),
        .code_done     (code_done),
        .codegen_valid (codegen_valid),
        .codegen_group (codegen_group),
        .codegen_point (codegen_point)
    );

    // =======================================================================
    // Spectrum
    // =======================================================================

    antthrush_spectrum u_spectrum (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .fft_start     (fft_start),
        .fft_code      (fft_code),
        .fft_inverse   (fft_inverse),
        .fft_done      (fft_done),
        .product_start (product_start),
        .product_done  (product_done),
        .peak_index    (peak_index),
        .peak_power    (peak_power),
        .power_mean    (power_mean),
        .exponent      (peak_exponent),
        .code_exponent (code_exponent),
        .load_valid    (load_valid),
        .load_group    (load_group),
        .load_point    (load_point),
        .codegen_valid (codegen_valid),
        .codegen_group (codegen_group),
        .codegen_point (codegen_point),
        .twiddle_write (twiddle_write),
        .twiddle_addr  (twiddle_addr),
        .twiddle_data  (twiddle_data)
    );

    // =======================================================================
    // Lanes
    // =======================================================================

    antthrush_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .round_start     (round_start),
        .l1_code_rate    (l1_code_rate),
        .l5_code_rate    (l5_code_rate),
        .l1_carrier_rate (l1_carrier_rate),
        .l5_carrier_rate (l5_carrier_rate),
        .l1_code_base    (l1_code_base),
        .l5_code_base    (l5_code_base),
        .l1_phase_base   (l1_phase_base),
        .l5_phase_base   (l5_phase_base),
        .l1_code_step    (l1_code_step),
        .l5_code_step    (l5_code_step),
        .l1_phase_step   (l1_phase_step),
        .l5_phase_step   (l5_phase_step),
        .l1_state        (l1_state),
        .l5_state        (l5_state),
        .l5_chip         (l5_chip),
        .l5_xb_init      (l5_xb_init),
        .bcast_valid     (bcast_valid),
        .bcast_first     (bcast_first),
        .bcast_last      (bcast_last),
        .bcast_l1        (bcast_l1),
        .bcast_l5        (bcast_l5),
        .round_done      (round_done),
        .scores          (lane_scores),
        .best_lane       (best_lane),
        .best_score      (best_score)
    );

    // =======================================================================
    // Scan chain tails
    // =======================================================================

    // The input of each tail is tied low here and moved to the last flop of
    // its chain at scan insertion, so scan_out stays low outside scan.
    for (genvar chain = 0; chain < 4; chain++) begin : g_scan_tail
        antthrush_scan_tail u_tail (
            .chain     (1'b0),
            .scan_mode (scan_mode),
            .scan_out  (scan_out[chain])
        );
    end

endmodule

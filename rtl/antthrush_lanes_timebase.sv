// ---------------------------------------------------------------------------
// antthrush_lanes_timebase.sv : code and carrier timebase common to all lanes
// ---------------------------------------------------------------------------

module antthrush_lanes_timebase (
    input  logic        clk,
    input  logic        rst_n,

    // load at round start, skip the whole chips of the bases one cycle
    // later, then advance once for each group of four samples
    input  logic        load,
    input  logic        skip,
    input  logic        advance,

    input  logic [31:0] l1_code_rate,
    input  logic [31:0] l5_code_rate,
    input  logic [31:0] l1_carrier_rate,
    input  logic [31:0] l5_carrier_rate,
    input  logic [31:0] l1_code_base,
    input  logic [31:0] l5_code_base,
    input  logic [31:0] l1_phase_base,
    input  logic [31:0] l5_phase_base,
    input  logic [19:0] l1_state,
    input  logic [25:0] l5_state,
    input  logic [16:0] l5_chip,
    input  logic [12:0] l5_xb_init,

    // current group
    output logic [11:0] l1_fraction,
    output logic [11:0] l5_fraction,
    output logic [19:0] l1_window,
    output logic [19:0] l5_window,
    output logic [9:0]  l1_phase,
    output logic [9:0]  l5_phase,

    // steps of samples 1 to 3, constant through a round
    output logic [38:0] l1_code_steps,
    output logic [38:0] l5_code_steps,
    output logic [29:0] l1_carrier_steps,
    output logic [29:0] l5_carrier_steps
);

    logic [3:0]  l1_chips;
    logic [3:0]  l5_chips;
    logic [31:0] l1_carrier;
    logic [31:0] l5_carrier;
    logic [31:0] l1_phase_rate;
    logic [31:0] l5_phase_rate;
    logic [31:0] l1_chip_rate;
    logic [31:0] l5_chip_rate;

    // ----------------------------------------------------------------------
    // Rates
    // ----------------------------------------------------------------------

    // The rates come from the register file across the chip, so they are
    // taken here on every clock before any adder uses them. The load cycle
    // therefore adds nothing, and the first step is taken on skip.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_chip_rate <= '0;
            l5_chip_rate <= '0;
            l1_phase_rate <= '0;
            l5_phase_rate <= '0;
        end else begin
            l1_chip_rate <= l1_code_rate;
            l5_chip_rate <= l5_code_rate;
            l1_phase_rate <= l1_carrier_rate;
            l5_phase_rate <= l5_carrier_rate;
        end
    end

    // ----------------------------------------------------------------------
    // Code NCOs and generators
    // ----------------------------------------------------------------------

    antthrush_lanes_code_nco u_l1_nco (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (load),
        .skip     (skip),
        .advance  (advance),
        .rate     (l1_chip_rate),
        .base     (l1_code_base),
        .fraction (l1_fraction),
        .chips    (l1_chips)
    );

    antthrush_lanes_code_nco u_l5_nco (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (load),
        .skip     (skip),
        .advance  (advance),
        .rate     (l5_chip_rate),
        .base     (l5_code_base),
        .fraction (l5_fraction),
        .chips    (l5_chips)
    );

    antthrush_lanes_l1_code u_l1_code (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (load),
        .state   (l1_state),
        .advance (skip || advance),
        .chips   (l1_chips),
        .window  (l1_window)
    );

    antthrush_lanes_l5_code u_l5_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load),
        .state     (l5_state),
        .reference (l5_chip[13:0]),
        .xb_init   (l5_xb_init),
        .signs     (l5_chip[16:14]),
        .advance   (skip || advance),
        .chips     (l5_chips),
        .window    (l5_window)
    );

    // ----------------------------------------------------------------------
    // Carrier NCOs
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_carrier <= '0;
            l5_carrier <= '0;
        end else if (load) begin
            l1_carrier <= l1_phase_base;
            l5_carrier <= l5_phase_base;
        end else if (advance) begin
            l1_carrier <= l1_carrier + {l1_phase_rate[29:0], 2'b00};
            l5_carrier <= l5_carrier + {l5_phase_rate[29:0], 2'b00};
        end
    end

    assign l1_phase = l1_carrier[31:22];
    assign l5_phase = l5_carrier[31:22];

    // ----------------------------------------------------------------------
    // Sample steps
    // ----------------------------------------------------------------------

    // Code steps are j x rate for j = 1, 2, 3 in 2^-12 chips, carrier steps
    // the same in 2^-10 cycles, both truncated. They are registered so that
    // the lanes see a register and not the 34-bit adder. The single step is
    // the double step shifted down by one bit, so only the double step is
    // held, one bit wider for the carrier, and the single step is wired from
    // it: no two flip-flops hold the same bit.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] l1_code_triple;
    logic [33:0] l5_code_triple;
    logic [31:0] l1_carrier_triple;
    logic [31:0] l5_carrier_triple;
    /* verilator lint_on UNUSEDSIGNAL */

    assign l1_code_triple    = {2'b00, l1_chip_rate} + {1'b0, l1_chip_rate, 1'b0};
    assign l5_code_triple    = {2'b00, l5_chip_rate} + {1'b0, l5_chip_rate, 1'b0};
    assign l1_carrier_triple = l1_phase_rate + {l1_phase_rate[30:0], 1'b0};
    assign l5_carrier_triple = l5_phase_rate + {l5_phase_rate[30:0], 1'b0};

    logic [13:0] l1_code_step3;
    logic [13:0] l5_code_step3;
    logic [12:0] l1_code_step2;
    logic [12:0] l5_code_step2;
    logic [9:0]  l1_carrier_step3;
    logic [9:0]  l5_carrier_step3;
    logic [10:0] l1_carrier_step2;
    logic [10:0] l5_carrier_step2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_code_step3    <= '0;
            l5_code_step3    <= '0;
            l1_code_step2    <= '0;
            l5_code_step2    <= '0;
            l1_carrier_step3 <= '0;
            l5_carrier_step3 <= '0;
            l1_carrier_step2 <= '0;
            l5_carrier_step2 <= '0;
        end else begin
            l1_code_step3    <= l1_code_triple[33:20];
            l5_code_step3    <= l5_code_triple[33:20];
            l1_code_step2    <= l1_chip_rate[31:19];
            l5_code_step2    <= l5_chip_rate[31:19];
            l1_carrier_step3 <= l1_carrier_triple[31:22];
            l5_carrier_step3 <= l5_carrier_triple[31:22];
            l1_carrier_step2 <= l1_phase_rate[31:21];
            l5_carrier_step2 <= l5_phase_rate[31:21];
        end
    end

    assign l1_code_steps    = {l1_code_step3, l1_code_step2, l1_code_step2[12:1]};
    assign l5_code_steps    = {l5_code_step3, l5_code_step2, l5_code_step2[12:1]};
    assign l1_carrier_steps = {l1_carrier_step3, l1_carrier_step2[9:0], l1_carrier_step2[10:1]};
    assign l5_carrier_steps = {l5_carrier_step3, l5_carrier_step2[9:0], l5_carrier_step2[10:1]};

endmodule

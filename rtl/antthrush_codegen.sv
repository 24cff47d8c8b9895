// ---------------------------------------------------------------------------
// antthrush_codegen.sv : one L5 pilot period sampled at 16.384 Msps
// ---------------------------------------------------------------------------

module antthrush_codegen (
    input  logic             clk,
    input  logic             rst_n,

    // job controller
    input  logic             code_start,
    input  logic [12:0]      xb_init,
    input  logic             rotate,
    output logic             code_done,

    // code spectrum
    output logic             codegen_valid,
    output logic [10:0]      codegen_group,
    /* verilator lint_off ASCRANGE */
    output logic [0:7][31:0] codegen_point
    /* verilator lint_on ASCRANGE */
);

    logic             busy;
    logic [10:0]      group;
    logic [12:3]      remainder;
    logic             step_five;
    logic [5:0]       chips;
    logic [7:0][2:0]  chip_offset;
    logic [7:0]       chip_value;
    logic [4:0]       rotation_step;
    logic [3:0]       rotation_index;
    logic [8:0]       cosine_entry;
    logic [8:0]       sine_entry;
    logic [9:0]       cosine;
    logic [9:0]       sine;
    logic [7:0]       point_negative;
    logic [9:1]       cosine_positive;
    logic [9:0]       cosine_negative;
    logic [8:1]       sine_positive;
    logic [8:0]       sine_negative;

    // -----------------------------------------------------------------------
    // Chip position
    // -----------------------------------------------------------------------

    // Point m takes chip floor(m x 10230 / 16384) = floor(m x 5115 / 8192).
    // remainder is 8g x 5115 mod 8192 for group g, so the group's first chip
    // advances by 4, plus 1 when remainder + 8152 carries. Group 1,639
    // covers chips 8,186 to 8,191, the only window across chip 8,190,
    // where XA restarts. remainder steps by 40 from 0, so its low three
    // bits stay 0 and are not held.
    localparam logic [10:0] XA_WRAP_GROUP = 11'd1639;

    assign step_five = {remainder, 3'd0} >= 13'd40;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            group     <= '0;
            remainder <= '0;
        end else if (code_start) begin
            busy      <= 1'b1;
            group     <= '0;
            remainder <= '0;
        end else if (busy) begin
            group     <= group + 11'd1;
            remainder <= remainder - 10'd5;
            if (group == 11'd2047) begin
                busy <= 1'b0;
            end
        end
    end

    antthrush_l5_code u_l5_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .restart   (code_start),
        .xb_init   (xb_init),
        .advance   (busy),
        .step_five (step_five),
        .xa_wrap   (group == XA_WRAP_GROUP),
        .chips     (chips)
    );

    for (genvar k = 0; k < 8; k++) begin : g_chip
        assign chip_offset[k] = 3'((17'({remainder, 3'd0}) + 17'(5115 * k)) >> 13);
        assign chip_value[k]  = chips[chip_offset[k]];
    end

    // -----------------------------------------------------------------------
    // Half-bin rotation
    // -----------------------------------------------------------------------

    // One rotation step per 512 points: 256 exp(+j pi (r + 1/2) / 32) for
    // r = floor(m / 512), from a quarter-wave table of
    // round(256 cos((i + 1/2) pi / 32))
    function automatic logic [8:0] cosine_table(input logic [3:0] index);
        case (index)
            4'd0:    return 9'd256;
            4'd1:    return 9'd253;
            4'd2:    return 9'd248;
            4'd3:    return 9'd241;
            4'd4:    return 9'd231;
            4'd5:    return 9'd220;
            4'd6:    return 9'd206;
            4'd7:    return 9'd190;
            4'd8:    return 9'd172;
            4'd9:    return 9'd152;
            4'd10:   return 9'd132;
            4'd11:   return 9'd109;
            4'd12:   return 9'd86;
            4'd13:   return 9'd62;
            4'd14:   return 9'd38;
            default: return 9'd13;
        endcase
    endfunction

    assign rotation_step  = group[10:6];
    assign rotation_index = rotation_step[3:0];
    assign cosine_entry   = cosine_table(rotation_index);
    assign sine_entry     = cosine_table(~rotation_index);

    always_comb begin
        if (!rotate) begin
            cosine = 10'd256;
            sine   = 10'd0;
        end else if (!rotation_step[4]) begin
            cosine = {1'b0, cosine_entry};
            sine   = {1'b0, sine_entry};
        end else begin
            cosine = -{1'b0, sine_entry};
            sine   = {1'b0, cosine_entry};
        end
    end

    // -----------------------------------------------------------------------
    // Output groups
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codegen_valid   <= 1'b0;
            codegen_group   <= '0;
            code_done       <= 1'b0;
            point_negative  <= '0;
            cosine_positive <= '0;
            cosine_negative <= '0;
            sine_positive   <= '0;
            sine_negative   <= '0;
        end else begin
            codegen_valid   <= busy;
            codegen_group   <= group;
            code_done       <= codegen_valid && (codegen_group == 11'd2047);
            point_negative  <= chip_value;
            cosine_positive <= cosine[9:1];
            cosine_negative <= -cosine;
            sine_positive   <= sine[8:1];
            sine_negative   <= 9'(-sine);
        end
    end

    // A chip of 1 is the negative level. Points are 32 times (C, S), at most
    // 8,192 in magnitude. A value and its negative have the same bit 0, so
    // the positive values take it from the negative ones. S lies in 0 to
    // 256, so S has bit 9 clear and -S has bits 9 and 8 equal; neither is
    // held twice.
    for (genvar k = 0; k < 8; k++) begin : g_output
        assign codegen_point[k] = point_negative[k]
                                ? {cosine_negative[9], cosine_negative, 5'd0,
                                   {2{sine_negative[8]}}, sine_negative, 5'd0}
                                : {cosine_positive[9], cosine_positive, cosine_negative[0], 5'd0,
                                   2'b00, sine_positive, sine_negative[0], 5'd0};
    end

endmodule

// ---------------------------------------------------------------------------
// antthrush_lane.sv : one ionospheric delay hypothesis lane
// ---------------------------------------------------------------------------

module antthrush_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,

    // common timebase, one cycle ahead of the samples it belongs to
    input  logic [11:0] l1_fraction,
    input  logic [11:0] l5_fraction,
    input  logic [19:0] l1_window,
    input  logic [19:0] l5_window,
    input  logic [9:0]  l1_phase,
    input  logic [9:0]  l5_phase,

    // four samples of each band
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic        sample_last,
    input  logic [15:0] l1_samples,
    input  logic [15:0] l5_samples,

    // steps of samples 1 to 3, constant through a round:
    // code {step 3 [38:25], step 2 [24:12], step 1 [11:0]},
    // carrier {step 3 [29:20], step 2 [19:10], step 1 [9:0]}
    input  logic [38:0] l1_code_steps,
    input  logic [38:0] l5_code_steps,
    input  logic [29:0] l1_carrier_steps,
    input  logic [29:0] l5_carrier_steps,

    // this lane's offsets from the common timebase
    input  logic [15:0] l1_code_offset,
    input  logic [15:0] l5_code_offset,
    input  logic [9:0]  l1_carrier_offset,
    input  logic [9:0]  l5_carrier_offset,

    output logic [20:0] score,
    output logic        score_valid
);

    logic                     lane_clk;
    logic [15:0]              l1_held_code_offset;
    logic [15:0]              l5_held_code_offset;
    logic [9:0]               l1_held_carrier_offset;
    logic [9:0]               l5_held_carrier_offset;
    logic [11:0]              l1_rotation_next;
    logic [11:0]              l5_rotation_next;
    logic [11:0]              l1_rotation;
    logic [11:0]              l5_rotation;
    logic signed [6:0]        l1_sum_i;
    logic signed [6:0]        l1_sum_q;
    logic signed [6:0]        l5_sum_i;
    logic signed [6:0]        l5_sum_q;
    logic [7:1]               step_a_i;
    logic [7:1]               step_a_q;
    logic [7:2]               step_b_i;
    logic [7:2]               step_b_q;
    logic                     step_valid;
    logic                     step_first;
    logic                     step_last;
    logic                     absolute_next;
    logic                     difference_next;
    logic                     blend_next;
    logic                     score_next;
    logic signed [20:0]       sum_a_i;
    logic signed [20:0]       sum_a_q;
    logic signed [20:0]       sum_b_i;
    logic signed [20:0]       sum_b_q;

    antthrush_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    // ----------------------------------------------------------------------
    // Offsets
    // ----------------------------------------------------------------------

    // The offsets come from adders in the lanes module and change only
    // between rounds, so they are taken on every clock of the lane.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_held_code_offset    <= '0;
            l5_held_code_offset    <= '0;
            l1_held_carrier_offset <= '0;
            l5_held_carrier_offset <= '0;
        end else begin
            l1_held_code_offset    <= l1_code_offset;
            l5_held_code_offset    <= l5_code_offset;
            l1_held_carrier_offset <= l1_carrier_offset;
            l5_held_carrier_offset <= l5_carrier_offset;
        end
    end

    // ----------------------------------------------------------------------
    // Rotation index, one cycle ahead of the samples
    // ----------------------------------------------------------------------

    antthrush_lane_phase u_l1_phase (
        .code_fraction  (l1_fraction),
        .code_window    (l1_window),
        .carrier_phase  (l1_phase),
        .code_offset    (l1_held_code_offset),
        .carrier_offset (l1_held_carrier_offset),
        .code_step1     (l1_code_steps[11:0]),
        .code_step2     (l1_code_steps[24:12]),
        .code_step3     (l1_code_steps[38:25]),
        .carrier_step1  (l1_carrier_steps[9:0]),
        .carrier_step2  (l1_carrier_steps[19:10]),
        .carrier_step3  (l1_carrier_steps[29:20]),
        .rotation       (l1_rotation_next)
    );

    antthrush_lane_phase u_l5_phase (
        .code_fraction  (l5_fraction),
        .code_window    (l5_window),
        .carrier_phase  (l5_phase),
        .code_offset    (l5_held_code_offset),
        .carrier_offset (l5_held_carrier_offset),
        .code_step1     (l5_code_steps[11:0]),
        .code_step2     (l5_code_steps[24:12]),
        .code_step3     (l5_code_steps[38:25]),
        .carrier_step1  (l5_carrier_steps[9:0]),
        .carrier_step2  (l5_carrier_steps[19:10]),
        .carrier_step3  (l5_carrier_steps[29:20]),
        .rotation       (l5_rotation_next)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_rotation <= '0;
            l5_rotation <= '0;
        end else begin
            l1_rotation <= l1_rotation_next;
            l5_rotation <= l5_rotation_next;
        end
    end

    // ----------------------------------------------------------------------
    // Wipe-off and band sum and difference
    // ----------------------------------------------------------------------

    antthrush_lane_rotate u_l1_rotate (
        .samples  (l1_samples),
        .rotation (l1_rotation),
        .sum_i    (l1_sum_i),
        .sum_q    (l1_sum_q)
    );

    antthrush_lane_rotate u_l5_rotate (
        .samples  (l5_samples),
        .rotation (l5_rotation),
        .sum_i    (l5_sum_i),
        .sum_q    (l5_sum_q)
    );

    // Both band sums are even (12 + 4x + 2y), so their sum and difference
    // have bit 0 clear and the same bit 1: the sum holds bits 7 to 1, the
    // difference bits 7 to 2 and takes bit 1 from the sum.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_a_i   <= '0;
            step_a_q   <= '0;
            step_b_i   <= '0;
            step_b_q   <= '0;
            step_valid <= 1'b0;
            step_first <= 1'b0;
            step_last  <= 1'b0;
        end else begin
            step_a_i   <= 7'((8'(l5_sum_i) + 8'(l1_sum_i)) >> 1);
            step_a_q   <= 7'((8'(l5_sum_q) + 8'(l1_sum_q)) >> 1);
            step_b_i   <= 6'((8'(l5_sum_i) - 8'(l1_sum_i)) >> 2);
            step_b_q   <= 6'((8'(l5_sum_q) - 8'(l1_sum_q)) >> 2);
            step_valid <= sample_valid;
            step_first <= sample_valid && sample_first;
            step_last  <= sample_valid && sample_last;
        end
    end

    // ----------------------------------------------------------------------
    // Accumulation and magnitudes
    // ----------------------------------------------------------------------

    // After the last step the adders turn each pair into its larger part M
    // (sum_a_i, sum_b_i) and smaller part m (absolute_next), then m into
    // m/2 - M/8 (difference_next), and add that to M where it is positive
    // (blend_next), which is max(M, M - M/8 + m/2). The sums are written on
    // every clock and hold by adding 0, which is cheaper than an enable on
    // each register.
    logic clear;

    function automatic logic [20:0] operand(input logic [20:0] sum, input logic first,
                                            input logic absolute);
        return (first ? '0 : sum) ^ {21{absolute && sum[20]}};
    endfunction

    function automatic logic [20:0] increment(input logic [7:0] step, input logic valid);
        return valid ? 21'(signed'(step)) : '0;
    endfunction

    // A negative x inverts to |x| - 1, so comparing {inverted x, sign} orders
    // the magnitudes before the adders have made them. Equal magnitudes may
    // come out either way round.
    function automatic logic larger_first(input logic [20:0] first, input logic [20:0] second);
        return {first ^ {21{first[20]}}, first[20]} >= {second ^ {21{second[20]}}, second[20]};
    endfunction

    function automatic logic [20:0] gain(input logic [20:0] value);
        return value[20] ? '0 : value;
    endfunction

    assign clear = step_valid && step_first;

    logic [20:0] add_a_i;
    logic [20:0] add_a_q;
    logic [20:0] add_b_i;
    logic [20:0] add_b_q;
    logic        swap_a;
    logic        swap_b;

    assign add_a_i = operand(sum_a_i, clear, absolute_next)
                   + (blend_next ? gain(sum_a_q) : increment({step_a_i, 1'b0}, step_valid))
                   + 21'(absolute_next && sum_a_i[20]);
    assign add_b_i = operand(sum_b_i, clear, absolute_next)
                   + (blend_next ? gain(sum_b_q) : increment({step_b_i, step_a_i[1], 1'b0}, step_valid))
                   + 21'(absolute_next && sum_b_i[20]);
    assign add_a_q = (difference_next ? unsigned'(sum_a_q) >> 1 : operand(sum_a_q, clear, absolute_next))
                   + (difference_next ? ~(unsigned'(sum_a_i) >> 3) : increment({step_a_q, 1'b0}, step_valid))
                   + 21'((absolute_next && sum_a_q[20]) || difference_next);
    assign add_b_q = (difference_next ? unsigned'(sum_b_q) >> 1 : operand(sum_b_q, clear, absolute_next))
                   + (difference_next ? ~(unsigned'(sum_b_i) >> 3) : increment({step_b_q, step_a_q[1], 1'b0}, step_valid))
                   + 21'((absolute_next && sum_b_q[20]) || difference_next);

    assign swap_a = absolute_next && !larger_first(sum_a_i, sum_a_q);
    assign swap_b = absolute_next && !larger_first(sum_b_i, sum_b_q);

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_a_i <= '0;
            sum_a_q <= '0;
            sum_b_i <= '0;
            sum_b_q <= '0;
        end else begin
            sum_a_i <= swap_a ? add_a_q : add_a_i;
            sum_b_i <= swap_b ? add_b_q : add_b_i;
            sum_a_q <= swap_a ? add_a_i : add_a_q;
            sum_b_q <= swap_b ? add_b_i : add_b_q;
        end
    end

    // ----------------------------------------------------------------------
    // Score sequence
    // ----------------------------------------------------------------------

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_next   <= 1'b0;
            difference_next <= 1'b0;
            blend_next      <= 1'b0;
            score_next      <= 1'b0;
            score_valid     <= 1'b0;
        end else begin
            absolute_next   <= step_last;
            difference_next <= absolute_next;
            blend_next      <= difference_next;
            score_next      <= blend_next;
            score_valid     <= score_next;
        end
    end

    // larger magnitude of the two pairs
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            score <= '0;
        end else if (score_next) begin
            score <= (unsigned'(sum_a_i) >= unsigned'(sum_b_i)) ? unsigned'(sum_a_i) : unsigned'(sum_b_i);
        end
    end

endmodule

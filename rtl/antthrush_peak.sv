// ---------------------------------------------------------------------------
// antthrush_peak.sv : correlation power, peak and mean power
// ---------------------------------------------------------------------------

module antthrush_peak (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        valid,
    input  logic [63:0] butterfly_out,

    output logic [13:0] peak_index,
    output logic [31:0] peak_power,
    output logic [31:0] power_mean
);

    // =======================================================================
    // Power
    // =======================================================================

    // v^2 = m^2 + s (2m + 1) with m = v XOR s, so the square is a symmetric
    // partial-product array with no negation. A Dadda tree reduces it to
    // two rows and one adder sums them. The tree is written out bit by bit,
    // with every column's height fixed at elaboration, so that synthesis
    // keeps its full adders and an equivalence proof can follow them.
    localparam int SQUARE_WIDTH  = 31;
    localparam int SQUARE_DEPTH  = 12;
    localparam int SQUARE_LEVELS = 4;
    localparam int SQUARE_TARGETS [SQUARE_LEVELS] = '{6, 4, 3, 2};

    function automatic logic [31:0] square(input logic [15:0] value);
        logic                                      sign;
        logic [14:0]                               magnitude;
        logic [SQUARE_WIDTH-1:0][SQUARE_DEPTH-1:0] column_bits;
        logic [SQUARE_WIDTH-1:0][SQUARE_DEPTH-1:0] next_bits;
        int                                        height [SQUARE_WIDTH];
        int                                        next_height [SQUARE_WIDTH];
        int                                        carries;
        int                                        excess;
        int                                        full_adders;
        int                                        half_adders;
        int                                        used;
        int                                        column;
        logic                                      first;
        logic                                      second;
        logic                                      third;
        logic [SQUARE_WIDTH-1:0]                   upper_row;
        logic [SQUARE_WIDTH-1:0]                   lower_row;
        sign = value[15];
        magnitude = value[14:0] ^ {15{sign}};
        column_bits = '0;
        for (int index = 0; index < SQUARE_WIDTH; index++) begin
            height[index] = 0;
        end
        // s (2m + 1): bit 0 is s, bit k is s AND m[k-1]
        column_bits[0][0] = sign;
        height[0] = 1;
        for (int index = 1; index < 16; index++) begin
            column_bits[index][height[index]] = sign & magnitude[index - 1];
            height[index] = height[index] + 1;
        end
        // m^2: m[i] at 2i, and m[i] AND m[j] for i < j at i + j + 1
        for (int low = 0; low < 15; low++) begin
            column_bits[2 * low][height[2 * low]] = magnitude[low];
            height[2 * low] = height[2 * low] + 1;
            for (int high = low + 1; high < 15; high++) begin
                column = low + high + 1;
                column_bits[column][height[column]] = magnitude[low] & magnitude[high];
                height[column] = height[column] + 1;
            end
        end
        for (int level = 0; level < SQUARE_LEVELS; level++) begin
            next_bits = '0;
            for (int index = 0; index < SQUARE_WIDTH; index++) begin
                next_height[index] = 0;
            end
            carries = 0;
            for (int index = 0; index < SQUARE_WIDTH; index++) begin
                excess = height[index] + carries - SQUARE_TARGETS[level];
                full_adders = excess > 0 ? excess / 2 : 0;
                half_adders = excess > 0 ? excess % 2 : 0;
                for (int adder = 0; adder < full_adders; adder++) begin
                    first = column_bits[index][3 * adder];
                    second = column_bits[index][3 * adder + 1];
                    third = column_bits[index][3 * adder + 2];
                    next_bits[index][next_height[index]] = first ^ second ^ third;
                    next_height[index] = next_height[index] + 1;
                    if (index < SQUARE_WIDTH - 1) begin
                        next_bits[index + 1][next_height[index + 1]] = (first & second) | (third & (first | second));
                        next_height[index + 1] = next_height[index + 1] + 1;
                    end
                end
                used = 3 * full_adders;
                if (half_adders > 0) begin
                    first = column_bits[index][used];
                    second = column_bits[index][used + 1];
                    next_bits[index][next_height[index]] = first ^ second;
                    next_height[index] = next_height[index] + 1;
                    if (index < SQUARE_WIDTH - 1) begin
                        next_bits[index + 1][next_height[index + 1]] = first & second;
                        next_height[index + 1] = next_height[index + 1] + 1;
                    end
                    used = used + 2;
                end
                for (int rest = used; rest < height[index]; rest++) begin
                    next_bits[index][next_height[index]] = column_bits[index][rest];
                    next_height[index] = next_height[index] + 1;
                end
                carries = full_adders + half_adders;
            end
            column_bits = next_bits;
            for (int index = 0; index < SQUARE_WIDTH; index++) begin
                height[index] = next_height[index];
            end
        end
        for (int index = 0; index < SQUARE_WIDTH; index++) begin
            upper_row[index] = column_bits[index][0];
            lower_row[index] = column_bits[index][1];
        end
        return 32'(upper_row) + 32'(lower_row);
    endfunction

    // A square has bit 1 clear, and the square of a 16-bit value has bit 31
    // clear, so each square is held as its bits 30 to 2 and 0.
    function automatic logic [29:0] held_square(input logic [15:0] value);
        logic [31:0] total;
        total = square(value);
        return {total[30:2], total[0]};
    endfunction

    function automatic logic [31:0] full_square(input logic [29:0] held);
        return {1'b0, held[29:1], 1'b0, held[0]};
    endfunction

    logic             squares_valid;
    logic [3:0][29:0] squares;
    logic             power_valid;
    logic [31:0]      top_power;
    logic [31:0]      bottom_power;

    // squares and their sums in two stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            squares_valid <= 1'b0;
            squares       <= '0;
        end else begin
            squares_valid <= valid && !clear;
            if (valid) begin
                squares[3] <= held_square(butterfly_out[63:48]);
                squares[2] <= held_square(butterfly_out[47:32]);
                squares[1] <= held_square(butterfly_out[31:16]);
                squares[0] <= held_square(butterfly_out[15:0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid  <= 1'b0;
            top_power    <= '0;
            bottom_power <= '0;
        end else begin
            power_valid <= squares_valid && !clear;
            if (squares_valid) begin
                top_power    <= full_square(squares[3]) + full_square(squares[2]);
                bottom_power <= full_square(squares[1]) + full_square(squares[0]);
            end
        end
    end

    // =======================================================================
    // Running peak and sum
    // =======================================================================

    // Each last-stage butterfly gives lag L (top point) and L + 8192 (bottom
    // point), for L counting up from 0. On a tie the top point of a pair
    // wins, and a new point wins only if it is a top point and the held one
    // a bottom point.
    logic        bottom_wins;
    logic [31:0] best_power;
    logic        replace;
    logic [12:0] lag;
    logic [33:0] low_sum;
    logic [31:0] sum_low;
    logic [13:0] sum_high;
    logic [1:0]  sum_carry;

    assign bottom_wins = bottom_power > top_power;
    assign best_power = bottom_wins ? bottom_power : top_power;
    assign replace = (best_power > peak_power) || ((best_power == peak_power) && peak_index[13] && !bottom_wins);
    assign low_sum = {2'd0, sum_low} + {2'd0, top_power} + {2'd0, bottom_power};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_index <= '0;
            peak_power <= '0;
            lag        <= '0;
            sum_low    <= '0;
            sum_high   <= '0;
            sum_carry  <= '0;
        end else if (clear) begin
            peak_index <= '0;
            peak_power <= '0;
            lag        <= '0;
            sum_low    <= '0;
            sum_high   <= '0;
            sum_carry  <= '0;
        end else begin
            sum_high <= sum_high + {12'd0, sum_carry};
            if (power_valid) begin
                if (replace) begin
                    peak_index <= {bottom_wins, lag};
                    peak_power <= best_power;
                end
                lag       <= lag + 13'd1;
                sum_low   <= low_sum[31:0];
                sum_carry <= low_sum[33:32];
            end else begin
                sum_carry <= '0;
            end
        end
    end

    // sum of 16,384 powers divided by 16,384
    assign power_mean = {sum_high, sum_low[31:14]};

endmodule

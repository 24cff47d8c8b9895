// ---------------------------------------------------------------------------
// antthrush_fft_multiplier.sv : two-stage complex multiplier, Booth and CSA
// ---------------------------------------------------------------------------

module antthrush_fft_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] bottom_real,
    input  logic signed [15:0] bottom_imag,
    input  logic signed [15:0] weight_real,
    input  logic signed [15:0] weight_imag,
    input  logic               negate_real,
    input  logic               negate_imag,
    input  logic [4:0]         shift,
    input  logic               round,
    output logic signed [20:0] product_real,
    output logic signed [20:0] product_imag
);

    localparam int ROWS = 20;
    localparam int ROUND_COLUMN = 10;
    localparam int WIDTH = 33;
    localparam int DEPTH = 24;
    localparam int LEVELS = 6;
    localparam int TARGETS [LEVELS] = '{13, 9, 6, 4, 3, 2};

    // Each Booth row carries its sign bit inverted. The -2^16 corrections of
    // all 16 rows add up to this one constant row.
    localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(34'(21845) << 17));

    // =======================================================================
    // Booth rows
    // =======================================================================

    // One radix-4 digit of the weight times the bottom point, as a 17-bit
    // row with inverted sign bit, and the +1 of a negative digit on top.
    function automatic logic [17:0] booth_row(input logic [15:0] operand, input logic [2:0] digit,
                                              input logic flip);
        logic        one;
        logic        two;
        logic        negative;
        logic [16:0] selected;
        logic [16:0] row;
        one = digit[1] ^ digit[0];
        two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
        negative = digit[2] ^ flip;
        selected = one ? {operand[15], operand} : (two ? {operand, 1'b0} : 17'd0);
        row = selected ^ {17{negative}};
        return {negative, ~row[16], row[15:0]};
    endfunction

    // Eight rows of operand times +-weight, and a ninth with the +1 bits
    function automatic logic [8:0][WIDTH-1:0] product_rows(input logic [15:0] operand,
                                                           input logic [15:0] weight, input logic flip);
        logic [16:0]             extended;
        logic [17:0]             row;
        logic [8:0][WIDTH-1:0]   rows;
        extended = {weight, 1'b0};
        rows = '0;
        for (int digit = 0; digit < 8; digit++) begin
            row = booth_row(operand, extended[2 * digit +: 3], flip);
            rows[digit] = WIDTH'(row[16:0]) << (2 * digit);
            rows[8][2 * digit] = row[17];
        end
        return rows;
    endfunction

    // Bit positions that carry a signal in the rows above
    function automatic logic [ROWS-1:0][WIDTH-1:0] row_positions();
        logic [ROWS-1:0][WIDTH-1:0] positions;
        positions = '0;
        for (int digit = 0; digit < 8; digit++) begin
            positions[digit] = WIDTH'(17'h1FFFF) << (2 * digit);
            positions[9 + digit] = WIDTH'(17'h1FFFF) << (2 * digit);
            positions[8][2 * digit] = 1'b1;
            positions[17][2 * digit] = 1'b1;
        end
        positions[18] = SIGN_CONSTANT;
        positions[19][ROUND_COLUMN] = 1'b1;
        return positions;
    endfunction

    localparam logic [ROWS-1:0][WIDTH-1:0] POSITIONS = row_positions();

    // Dadda reduction to two rows. The positions are constants, so every
    // count below is fixed at elaboration.
    function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
        logic [WIDTH-1:0][DEPTH-1:0] column_bits;
        logic [WIDTH-1:0][DEPTH-1:0] next_bits;
        int                          height [WIDTH];
        int                          next_height [WIDTH];
        int                          carries;
        int                          excess;
        int                          full_adders;
        int                          half_adders;
        int                          used;
        logic                        first;
        logic                        second;
        logic                        third;
        logic [1:0][WIDTH-1:0]       result;
        column_bits = '0;
        for (int column = 0; column < WIDTH; column++) begin
            height[column] = 0;
        end
        for (int row = 0; row < ROWS; row++) begin
            for (int column = 0; column < WIDTH; column++) begin
                if (POSITIONS[row][column]) begin
                    column_bits[column][height[column]] = rows[row][column];
                    height[column] = height[column] + 1;
                end
            end
        end
        for (int level = 0; level < LEVELS; level++) begin
            next_bits = '0;
            for (int column = 0; column < WIDTH; column++) begin
                next_height[column] = 0;
            end
            carries = 0;
            for (int column = 0; column < WIDTH; column++) begin
                excess = height[column] + carries - TARGETS[level];
                full_adders = excess > 0 ? excess / 2 : 0;
                half_adders = excess > 0 ? excess % 2 : 0;
                for (int adder = 0; adder < full_adders; adder++) begin
                    first = column_bits[column][3 * adder];
                    second = column_bits[column][3 * adder + 1];
                    third = column_bits[column][3 * adder + 2];
                    next_bits[column][next_height[column]] = first ^ second ^ third;
                    next_height[column] = next_height[column] + 1;
                    if (column < WIDTH - 1) begin
                        next_bits[column + 1][next_height[column + 1]] = (first & second) | (third & (first | second));
                        next_height[column + 1] = next_height[column + 1] + 1;
                    end
                end
                used = 3 * full_adders;
                if (half_adders > 0) begin
                    first = column_bits[column][used];
                    second = column_bits[column][used + 1];
                    next_bits[column][next_height[column]] = first ^ second;
                    next_height[column] = next_height[column] + 1;
                    if (column < WIDTH - 1) begin
                        next_bits[column + 1][next_height[column + 1]] = first & second;
                        next_height[column + 1] = next_height[column + 1] + 1;
                    end
                    used = used + 2;
                end
                for (int rest = used; rest < height[column]; rest++) begin
                    next_bits[column][next_height[column]] = column_bits[column][rest];
                    next_height[column] = next_height[column] + 1;
                end
                carries = full_adders + half_adders;
            end
            column_bits = next_bits;
            for (int column = 0; column < WIDTH; column++) begin
                height[column] = next_height[column];
            end
        end
        for (int column = 0; column < WIDTH; column++) begin
            result[0][column] = column_bits[column][0];
            result[1][column] = column_bits[column][1];
        end
        return result;
    endfunction

    // =======================================================================
    // Stage 1: rows and carry-save sums
    // =======================================================================

    // real = br Wr - bi Wi, imaginary = br Wi + bi Wr, with each weight part
    // negated on request through the digit signs
    logic [ROWS-1:0][WIDTH-1:0] real_rows;
    logic [ROWS-1:0][WIDTH-1:0] imag_rows;
    logic [1:0][WIDTH-1:0]      real_sums;
    logic [1:0][WIDTH-1:0]      imag_sums;

    always_comb begin
        real_rows[8:0] = product_rows(bottom_real, weight_real, negate_real);
        real_rows[17:9] = product_rows(bottom_imag, weight_imag, ~negate_imag);
        real_rows[18] = SIGN_CONSTANT;
        real_rows[19] = WIDTH'(round) << ROUND_COLUMN;
        imag_rows[8:0] = product_rows(bottom_real, weight_imag, negate_imag);
        imag_rows[17:9] = product_rows(bottom_imag, weight_real, negate_real);
        imag_rows[18] = SIGN_CONSTANT;
        imag_rows[19] = WIDTH'(round) << ROUND_COLUMN;
        real_sums = compress(real_rows);
        imag_sums = compress(imag_rows);
    end

    // The sign constant leaves bit WIDTH-1 of the real part's first sum
    // word always set (a proof over all operands), so that bit is not held.
    logic [1:0][WIDTH-1:0] imag_saved;
    logic [WIDTH-2:0]      real_saved_first;
    logic [WIDTH-1:0]      real_saved_second;
    logic [4:0]            shift_saved;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_saved_first  <= '0;
            real_saved_second <= '0;
            imag_saved        <= '0;
            shift_saved       <= '0;
        end else begin
            real_saved_first  <= real_sums[0][WIDTH-2:0];
            real_saved_second <= real_sums[1];
            imag_saved        <= imag_sums;
            shift_saved       <= shift;
        end
    end

    // =======================================================================
    // Stage 2: carry-propagate add and alignment
    // =======================================================================

    // The product keeps four fractional bits after a right shift of 0 to 18
    // (15 for a Q1.15 twiddle). A twiddle product is rounded by the half-LSB
    // row of the first stage, a code product is truncated.
    function automatic logic [20:0] aligned(input logic [WIDTH-1:0] value, input logic [4:0] amount);
        return 21'($signed({value, 4'd0}) >>> amount);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= '0;
            product_imag <= '0;
        end else begin
            product_real <= aligned({1'b1, real_saved_first} + real_saved_second, shift_saved);
            product_imag <= aligned(imag_saved[0] + imag_saved[1], shift_saved);
        end
    end

endmodule

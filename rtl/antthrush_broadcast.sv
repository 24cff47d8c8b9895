// ---------------------------------------------------------------------------
// antthrush_broadcast.sv : capture word pairs to the lanes
// ---------------------------------------------------------------------------

module antthrush_broadcast (
    input  logic        clk,
    input  logic        rst_n,

    // job controller
    input  logic        bcast_start,

    // capture banks
    output logic        bcast_read,
    output logic        bcast_read_last,
    output logic [10:0] bcast_addr,
    input  logic [63:0] l1_rdata,
    input  logic [63:0] l5_rdata,

    // lanes
    output logic        bcast_valid,
    output logic        bcast_first,
    output logic        bcast_last,
    output logic [63:0] bcast_l1,
    output logic [63:0] bcast_l5
);

    localparam logic [10:0] LAST_WORD = 11'd2045;

    logic       busy;
    logic [1:0] phase;
    logic       read_delayed;
    logic       first_delayed;
    logic       last_delayed;

    // -----------------------------------------------------------------------
    // Read sequence, one word pair every 4 cycles
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            phase      <= '0;
            bcast_addr <= '0;
        end else if (bcast_start) begin
            busy       <= 1'b1;
            phase      <= '0;
            bcast_addr <= '0;
        end else if (busy) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
                bcast_addr <= bcast_addr + 11'd1;
            end
            if (phase == 2'd0 && bcast_addr == LAST_WORD) begin
                busy <= 1'b0;
            end
        end
    end

    assign bcast_read = busy && (phase == 2'd0);

    // -----------------------------------------------------------------------
    // Valid and flags, aligned with the bank read registers
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delayed  <= 1'b0;
            first_delayed <= 1'b0;
            last_delayed  <= 1'b0;
            bcast_valid   <= 1'b0;
            bcast_first   <= 1'b0;
            bcast_last    <= 1'b0;
        end else begin
            read_delayed  <= bcast_read;
            first_delayed <= bcast_read && (bcast_addr == 11'd0);
            last_delayed  <= bcast_read && (bcast_addr == LAST_WORD);
            bcast_valid   <= read_delayed;
            bcast_first   <= first_delayed;
            bcast_last    <= last_delayed;
        end
    end

    // The capture banks keep their clock gates open in the cycle after a
    // read with the same delayed strobe.
    assign bcast_read_last = read_delayed;

    // The bank read registers hold each word pair for the 4 cycles from its
    // bcast_valid, so they drive the lanes directly.
    assign bcast_l1 = l1_rdata;
    assign bcast_l5 = l5_rdata;

endmodule

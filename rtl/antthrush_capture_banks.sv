// ---------------------------------------------------------------------------
// antthrush_capture_banks.sv : CAP_L1 and CAP_L5 bank ports and muxes
// ---------------------------------------------------------------------------

module antthrush_capture_banks (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // capture control
    input  logic        cap_write,
    input  logic [10:0] cap_addr,
    input  logic [63:0] cap_l1_wdata,
    input  logic [63:0] cap_l5_wdata,

    // broadcast, both banks
    input  logic        bcast_read,
    // the broadcast's read strobe one cycle later
    input  logic        bcast_read_last,
    input  logic [10:0] bcast_addr,

    // load, CAP_L5 only
    input  logic        l5_read,
    input  logic [10:0] l5_addr,

    // read registers of the bank ports
    output logic [63:0] l1_rdata,
    output logic [63:0] l5_rdata
);

    logic        l1_men;
    logic        l5_men;
    logic [10:0] l1_bank_addr;
    logic [10:0] l5_bank_addr;
    logic        l5_read_last;
    logic        l1_active;
    logic        l5_active;

    // -----------------------------------------------------------------------
    // Request muxes
    // -----------------------------------------------------------------------

    // The job controller runs one job at a time, so at most one strobe is
    // high and each address is an AND-OR of the requesting units.
    assign l1_men       = cap_write || bcast_read;
    assign l1_bank_addr = ({11{cap_write}} & cap_addr)
                        | ({11{bcast_read}} & bcast_addr);

    assign l5_men       = cap_write || bcast_read || l5_read;
    assign l5_bank_addr = ({11{cap_write}} & cap_addr)
                        | ({11{bcast_read}} & bcast_addr)
                        | ({11{l5_read}} & l5_addr);

    // -----------------------------------------------------------------------
    // Clock-gate enables
    // -----------------------------------------------------------------------

    // The gate must stay open in the cycle after a read, when the bank
    // port's read register takes DOUT. CAP_L1 is read by the broadcast
    // only, whose own delayed strobe serves.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_read_last <= 1'b0;
        end else begin
            l5_read_last <= bcast_read || l5_read;
        end
    end

    assign l1_active = l1_men || bcast_read_last;
    assign l5_active = l5_men || l5_read_last;

    // -----------------------------------------------------------------------
    // Bank ports
    // -----------------------------------------------------------------------

    antthrush_bank_port #(
        .ADDR_BITS (11)
    ) u_bank_cap_l1 (
        .clk     (clk),
        .scan_en (scan_en),
        .active  (l1_active),
        .men     (l1_men),
        .wen     (cap_write),
        .addr    (l1_bank_addr),
        .din     (cap_l1_wdata),
        .rdata   (l1_rdata)
    );

    antthrush_bank_port #(
        .ADDR_BITS (11)
    ) u_bank_cap_l5 (
        .clk     (clk),
        .scan_en (scan_en),
        .active  (l5_active),
        .men     (l5_men),
        .wen     (cap_write),
        .addr    (l5_bank_addr),
        .din     (cap_l5_wdata),
        .rdata   (l5_rdata)
    );

endmodule

// Frozen side of the ECO netlist patch's proof check (make check-eco-proof).
// Two 16-bit registers feed a comparator and an adder.
module antthrush (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic        greater,
    output logic        carry
);
    logic [15:0] left, right;
    always_ff @(posedge clk) begin
        left    <= a;
        right   <= b;
        greater <= left > right;
        carry   <= 17'(left) + 17'(right) > 17'hffff;
    end
endmodule

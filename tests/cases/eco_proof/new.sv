// New side of the ECO netlist patch's proof check (make check-eco-proof).
// The comparator now also holds at equal operands, which random words on
// 32 register bits almost never show: its register must get new logic.
// The carry is the same function built another way, on 32 leaves, which
// only the SAT sweep can prove: its register must keep its frozen input.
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
        greater <= left >= right;
        carry   <= left > ~right;
    end
endmodule

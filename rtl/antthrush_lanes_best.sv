// ---------------------------------------------------------------------------
// antthrush_lanes_best.sv : best of a lane group and the lanes before it
// ---------------------------------------------------------------------------

module antthrush_lanes_best #(
    parameter int FIRST = 0,
    parameter int COUNT = 3
) (
    input  logic [20:0]      previous_score,
    input  logic [3:0]       previous_lane,
    // score of lane FIRST + i in bits 21i+20 to 21i
    input  logic [21*COUNT-1:0] scores,
    output logic [20:0]      best_score,
    output logic [3:0]       best_lane
);

    // Candidates are in lane order and a later one must be strictly higher,
    // so a tie goes to the lowest lane. Missing lanes score 0 and never win;
    // their lane number is 0, so no lane number has a bit that no lane has.
    logic [3:0][20:0] score;
    logic [3:0][3:0]  lane;

    assign score[0] = previous_score;
    assign lane[0]  = previous_lane;

    for (genvar index = 0; index < 3; index++) begin : g_candidate
        if (index < COUNT) begin : g_present
            assign score[index+1] = scores[21*index +: 21];
            assign lane[index+1]  = 4'(FIRST + index);
        end else begin : g_absent
            assign score[index+1] = '0;
            assign lane[index+1]  = '0;
        end
    end

    logic [20:0] low_score;
    logic [3:0]  low_lane;
    logic [20:0] high_score;
    logic [3:0]  high_lane;

    assign low_score  = (score[1] > score[0]) ? score[1] : score[0];
    assign low_lane   = (score[1] > score[0]) ? lane[1] : lane[0];
    assign high_score = (score[3] > score[2]) ? score[3] : score[2];
    assign high_lane  = (score[3] > score[2]) ? lane[3] : lane[2];

    assign best_score = (high_score > low_score) ? high_score : low_score;
    assign best_lane  = (high_score > low_score) ? high_lane : low_lane;

endmodule

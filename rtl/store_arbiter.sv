// Store bank read arbiter

module store_arbiter #(
    parameter int REQUESTERS = 5,
    localparam int INDEX_BITS = $clog2(REQUESTERS)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [REQUESTERS-1:0] request,
    input  logic [REQUESTERS-1:0] collide,
    input  logic                  stall,
    output logic [REQUESTERS-1:0] choice,
    output logic [REQUESTERS-1:0] grant,
    output logic                  grant_valid,
    output logic [INDEX_BITS-1:0] grant_index
);

    logic [INDEX_BITS-1:0] last;
    logic [REQUESTERS-1:0] after_last;
    logic [REQUESTERS-1:0] request_after;
    logic [REQUESTERS-1:0] first_after;
    logic [REQUESTERS-1:0] first_any;

    // Pick the first requester after the last one served, else the first of all
    always_comb begin
        for (int r = 0; r < REQUESTERS; r++) begin
            after_last[r] = (INDEX_BITS'(r) > last);
        end
        request_after = request & after_last;
        first_after = request_after & (~request_after + 1'b1);
        first_any = request & (~request + 1'b1);
        choice = (request_after != '0) ? first_after : first_any;
    end

    // Hold the choice for one cycle when its word is being written
    // Nobody else takes the slot, so the choice keeps its turn and is served next cycle.
    always_comb begin
        grant_valid = (choice != '0) && ((choice & collide) == '0) && !stall;
        grant = grant_valid ? choice : '0;
        grant_index = '0;
        for (int r = 0; r < REQUESTERS; r++) begin
            if (choice[r]) begin
                grant_index = grant_index | INDEX_BITS'(r);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= INDEX_BITS'(REQUESTERS - 1);
        end else if (grant_valid) begin
            last <= grant_index;
        end
    end

endmodule

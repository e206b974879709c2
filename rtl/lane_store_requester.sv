// Lane store read requester

module lane_store_requester #(
    parameter int CHANNELS = 7,
    parameter int FIRST_VT = 0,
    localparam int SLOT_BITS = $clog2(CHANNELS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    input  logic [SLOT_BITS-1:0] start_slot,
    input  logic [8:0]           start_addr,
    input  logic [6:0]           start_pos,
    input  logic                 apply,
    output logic                 rd_req,
    output logic [4:0]           rd_vt,
    output logic [8:0]           rd_addr,
    input  logic                 rd_gnt,
    input  logic                 rd_valid,
    input  logic [7:0]           rd_data,
    output logic [SLOT_BITS-1:0] owner,
    output logic                 reading,
    output logic                 held,
    output logic [7:0]           held_byte,
    output logic [6:0]           held_pos
);

    logic in_flight;

    assign reading = rd_req || in_flight;

    // Hold the request until the store takes it, then wait for its byte
    // The byte stays here until the owner's next step takes it in, which also
    // frees the requester for that step's own request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            rd_vt <= '0;
            rd_addr <= '0;
            owner <= '0;
            in_flight <= 1'b0;
            held <= 1'b0;
            held_byte <= '0;
            held_pos <= '0;
        end else begin
            if (start) begin
                rd_req <= 1'b1;
                rd_vt <= 5'(FIRST_VT) + 5'(start_slot);
                rd_addr <= start_addr;
                owner <= start_slot;
                held_pos <= start_pos;
                held <= 1'b0;
            end else if (apply) begin
                held <= 1'b0;
            end
            if (rd_req && rd_gnt) begin
                rd_req <= 1'b0;
                in_flight <= 1'b1;
            end
            if (in_flight && rd_valid) begin
                in_flight <= 1'b0;
                held <= 1'b1;
                held_byte <= rd_data;
            end
        end
    end

endmodule

// Elastic store

module elastic_store #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   bist_stall,
    input  logic                   wr_valid,
    input  logic [4:0]             wr_vt,
    input  logic [8:0]             wr_addr,
    input  logic [7:0]             wr_byte,
    input  logic [LANES:0]         rd_req,
    input  logic [(LANES+1)*5-1:0] rd_vt,
    input  logic [(LANES+1)*9-1:0] rd_addr,
    output logic [LANES:0]         rd_gnt,
    output logic [LANES:0]         rd_valid,
    output logic [(LANES+1)*8-1:0] rd_data,
    input  logic                   bist_mode,
    input  logic                   bist_start,
    output logic [1:0]             bist_done,
    output logic [1:0]             bist_fail
);

    localparam int REQUESTERS = LANES + 1;
    localparam int INDEX_BITS = $clog2(REQUESTERS);
    localparam logic [4:0] VTS_PER_BANK = 5'd14;

    typedef struct packed {
        logic                  valid;
        logic [INDEX_BITS-1:0] requester;
        logic [1:0]            lane;
    } read_tag_t;

    logic                  write_bank;
    logic [9:0]            write_word;
    logic [3:0]            write_lanes;
    logic [REQUESTERS-1:0] read_bank;
    logic [9:0]            read_word [REQUESTERS];
    logic [REQUESTERS-1:0] collide;
    logic [REQUESTERS-1:0] bank_request [2];
    logic [REQUESTERS-1:0] bank_choice [2];
    logic [REQUESTERS-1:0] bank_grant [2];
    logic                  grant_valid [2];
    logic [INDEX_BITS-1:0] grant_index [2];
    logic [9:0]            grant_word [2];
    logic [1:0]            grant_lane [2];
    logic [31:0]           bank_data [2];
    read_tag_t             tag_addr [2];
    read_tag_t             tag_read [2];
    read_tag_t             tag_data [2];
    logic                  write_now;
    logic [1:0]            write_clk;
    logic [1:0]            read_clk;
    logic                  return_clk;

    // Find the word of a VT byte in its bank
    function automatic logic [9:0] store_word(input logic [4:0] vt, input logic [6:0] word_in_region);
        logic [3:0] region;
        region = 4'((vt >= VTS_PER_BANK) ? vt - VTS_PER_BANK : vt);
        return {region, 6'd0} + {3'd0, region, 3'd0} + {3'd0, word_in_region};
    endfunction

    assign write_now = wr_valid && !bist_stall;

    always_comb begin
        write_bank = (wr_vt >= VTS_PER_BANK);
        write_word = store_word(wr_vt, wr_addr[8:2]);
        write_lanes = 4'b0001 << wr_addr[1:0];
    end

    // Find each reader's word and any write to it in this cycle
    // A read and a write of one word at the same macro edge return undefined data,
    // so such a read is held one cycle and then returns the new byte.
    always_comb begin
        for (int r = 0; r < REQUESTERS; r++) begin
            read_bank[r] = (rd_vt[r*5 +: 5] >= VTS_PER_BANK);
            read_word[r] = store_word(rd_vt[r*5 +: 5], rd_addr[r*9+2 +: 7]);
            collide[r] = write_now && (rd_vt[r*5 +: 5] == wr_vt) && (rd_addr[r*9+2 +: 7] == wr_addr[8:2]);
        end
        for (int b = 0; b < 2; b++) begin
            for (int r = 0; r < REQUESTERS; r++) begin
                bank_request[b][r] = rd_req[r] && !rd_gnt[r] && (read_bank[r] == b[0]);
            end
        end
    end

    // Serve one read a bank each cycle, round robin
    // The grant is registered, so a requester still shows its served request in the
    // grant cycle and is left out of that cycle's round.
    for (genvar b = 0; b < 2; b++) begin : gen_bank
        // Gate the bank's write and read address registers
        // The arbiter's last grant loads with the read address, so it takes the
        // read clock too. Both gates open in reset, since a reset that is already low
        // when a simulation starts brings no falling edge.
        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (!rst_n || (write_now && (write_bank == b[0]))),
            .test_enable (test_enable),
            .gated_clk   (write_clk[b])
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (!rst_n || grant_valid[b]),
            .test_enable (test_enable),
            .gated_clk   (read_clk[b])
        );

        store_arbiter #(
            .REQUESTERS (REQUESTERS)
        ) u_arbiter (
            .clk         (read_clk[b]),
            .rst_n       (rst_n),
            .request     (bank_request[b]),
            .collide     (collide),
            .stall       (bist_stall),
            .choice      (bank_choice[b]),
            .grant       (bank_grant[b]),
            .grant_valid (grant_valid[b]),
            .grant_index (grant_index[b])
        );

        always_comb begin
            grant_word[b] = '0;
            grant_lane[b] = '0;
            for (int r = 0; r < REQUESTERS; r++) begin
                if (bank_choice[b][r]) begin
                    grant_word[b] = grant_word[b] | read_word[r];
                    grant_lane[b] = grant_lane[b] | rd_addr[r*9 +: 2];
                end
            end
        end

        store_bank u_bank (
            .clk          (clk),
            .write_clk    (write_clk[b]),
            .read_clk     (read_clk[b]),
            .rst_n        (rst_n),
            .write_enable (write_now && (write_bank == b[0])),
            .write_word   (write_word),
            .write_byte   (wr_byte),
            .write_lanes  (write_lanes),
            .read_enable  (grant_valid[b]),
            .read_word    (grant_word[b]),
            .read_data    (bank_data[b]),
            .bist_mode    (bist_mode),
            .bist_start   (bist_start),
            .bist_done    (bist_done[b]),
            .bist_fail    (bist_fail[b])
        );

        // Follow each read to its data
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_addr[b] <= '0;
                tag_read[b] <= '0;
                tag_data[b] <= '0;
            end else begin
                tag_addr[b] <= '{
                    valid: grant_valid[b],
                    requester: grant_index[b],
                    lane: grant_lane[b]
                };
                tag_read[b] <= tag_addr[b];
                tag_data[b] <= tag_read[b];
            end
        end
    end

    // Register the grants and the byte strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_gnt <= '0;
            rd_valid <= '0;
        end else begin
            rd_gnt <= bank_grant[0] | bank_grant[1];
            for (int r = 0; r < REQUESTERS; r++) begin
                rd_valid[r] <= 1'b0;
                for (int b = 0; b < 2; b++) begin
                    if (tag_data[b].valid && (tag_data[b].requester == INDEX_BITS'(r))) begin
                        rd_valid[r] <= 1'b1;
                    end
                end
            end
        end
    end

    // Gate the read data on a byte from either bank and in reset
    clock_gate u_return_gate (
        .clk         (clk),
        .enable      (!rst_n || tag_data[0].valid || tag_data[1].valid),
        .test_enable (test_enable),
        .gated_clk   (return_clk)
    );

    // Return each byte three cycles after its grant
    always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else begin
            for (int r = 0; r < REQUESTERS; r++) begin
                for (int b = 0; b < 2; b++) begin
                    if (tag_data[b].valid && (tag_data[b].requester == INDEX_BITS'(r))) begin
                        rd_data[r*8 +: 8] <= bank_data[b][tag_data[b].lane*8 +: 8];
                    end
                end
            end
        end
    end

endmodule

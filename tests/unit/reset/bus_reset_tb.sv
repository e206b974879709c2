// Bus FIFO resets

`timescale 1ns / 1ps

module bus_reset_tb;

    localparam realtime CLK_HALF_NS = 5.0;
    localparam realtime BUS_HALF_NS = 77.16;
    localparam realtime RECOVERY_NS = 3000.0;
    localparam int RX_SWEEP_CYCLES = 48;
    localparam int TX_SWEEP_CYCLES = 52;
    localparam int MID_TRAFFIC_RESETS = 4;

    typedef enum int {
        RECEIVE,
        TRANSMIT,
        CORE,
        PIN
    } kind_t;

    typedef enum int {
        PUSH_OFF,
        PUSH_ALWAYS,
        PUSH_ONE
    } push_t;

    // Clocks and resets
    logic clk = 0;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic rst_n = 1;
    logic core_hold_n = 1;
    logic rx_hold_n = 1;
    logic tx_hold_n = 1;
    wire ctrl_core_n;
    wire ctrl_rx_n;
    wire ctrl_tx_n;
    wire rx_clk_int;
    wire tx_clk_int;
    wire shift_mode;
    wire core_rst_n = ctrl_core_n & core_hold_n;
    wire rx_rst_n = ctrl_rx_n & rx_hold_n;
    wire tx_rst_n = ctrl_tx_n & tx_hold_n;

    // Receive side
    logic [9:0] rx_word = '0;
    wire rx_valid;
    wire [7:0] rx_byte;
    wire rx_byte_spe;
    wire rx_byte_mark;

    // Transmit side
    logic tx_push = 0;
    logic [9:0] tx_word = '0;
    wire tx_full;
    wire tx_side_reset;
    wire [7:0] tx_data;
    wire tx_spe;
    wire tx_c1j1v1;

    test_ctrl u_test_ctrl (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .rx_clk     (rx_clk),
        .tx_clk     (tx_clk),
        .clk_group  ({4{clk}}),
        .rst_core_n (ctrl_core_n),
        .rx_rst_n   (ctrl_rx_n),
        .tx_rst_n   (ctrl_tx_n),
        .rx_clk_int (rx_clk_int),
        .tx_clk_int (tx_clk_int),
        .shift_mode (shift_mode)
    );

    rx_bus_if u_rx_bus_if (
        .rx_clk       (rx_clk_int),
        .rx_rst_n     (rx_rst_n),
        .rx_data      (rx_word[7:0]),
        .rx_spe       (rx_word[8]),
        .rx_c1j1v1    (rx_word[9]),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (shift_mode),
        .rx_valid     (rx_valid),
        .rx_byte      (rx_byte),
        .rx_byte_spe  (rx_byte_spe),
        .rx_byte_mark (rx_byte_mark)
    );

    tx_bus_if u_tx_bus_if (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_enable   (shift_mode),
        .tx_push       (tx_push),
        .tx_word       (tx_word),
        .tx_full       (tx_full),
        .tx_side_reset (tx_side_reset),
        .tx_clk        (tx_clk_int),
        .tx_rst_n      (tx_rst_n),
        .test_mode     (1'b0),
        .bist_mode     (1'b0),
        .bist_status   (10'h000),
        .scan_out      (8'h00),
        .tx_data       (tx_data),
        .tx_spe        (tx_spe),
        .tx_c1j1v1     (tx_c1j1v1)
    );

    // Run settings
    realtime reset_ns = 1000.0;
    int seed = 1;
    int errors = 0;
    bit released_once = 0;

    // Receive expectations
    int rx_edges = 0;
    bit rx_blocked = 1;
    realtime rx_block_start = 0;
    bit rx_side_reset_seen = 1;
    bit core_side_reset_seen = 1;
    int rx_side_release = 0;
    int core_side_release = 0;
    bit rx_first = 0;
    int rx_next = 0;
    int rx_received = 0;
    int rx_first_checks = 0;

    // Transmit expectations
    push_t push_mode = PUSH_OFF;
    logic [9:0] next_tx_word = 10'h001;
    logic [9:0] tx_expect [$];
    bit tx_blocked = 1;
    realtime tx_block_start = 0;
    bit tx_first = 0;
    int tx_sent = 0;
    int tx_pushed = 0;
    int tx_first_checks = 0;

    int resets_done [4];

    task automatic fail(string message);
        errors++;
        if (errors <= 30) $display("[%9.3f us] ERROR bus_reset_tb: %s", $realtime / 1000.0, message);
    endtask

    // Clocks
    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #13.7ns;
        forever #(BUS_HALF_NS) rx_clk = ~rx_clk;
    end

    initial begin
        #41.3ns;
        forever #(BUS_HALF_NS * 1.0007) tx_clk = ~tx_clk;
    end

    // Receive bus
    // The word sampled on receive edge e is e modulo 1024, so a word names its edge.
    always @(posedge rx_clk) rx_edges++;

    always @(negedge rx_clk) rx_word <= 10'(rx_edges + 1);

    function automatic int edge_of(logic [9:0] word, int near);
        return near + int'(signed'(10'(word - 10'(near))));
    endfunction

    // Follow the resets of the receive FIFO
    always @(negedge rx_rst_n or negedge core_rst_n) begin
        if (!rx_blocked) begin
            rx_blocked = 1;
            rx_block_start = $realtime;
            rx_side_reset_seen = 0;
            core_side_reset_seen = 0;
        end
        if (!rx_rst_n) rx_side_reset_seen = 1;
        if (!core_rst_n) core_side_reset_seen = 1;
    end

    always @(posedge rx_rst_n) begin
        rx_side_release = rx_edges;
        receive_released();
    end

    always @(posedge core_rst_n) begin
        core_side_release = rx_edges;
        receive_released();
    end

    // Expect the first word from the first edge on which the writer sees both sides out of reset
    // The receive side writes from its first own edge, and it sees the core side two of
    // its edges after the core side leaves reset.
    task automatic receive_released();
        if (rx_blocked && rx_rst_n && core_rst_n) begin
            rx_next = 0;
            if (rx_side_reset_seen) rx_next = rx_side_release + 1;
            if (core_side_reset_seen && core_side_release + 2 > rx_next) rx_next = core_side_release + 2;
            rx_blocked = 0;
            rx_first = 1;
        end
    endtask

    // Check the words that reach the core side
    always @(negedge clk) begin
        logic [9:0] word;
        word = {rx_byte_mark, rx_byte_spe, rx_byte};
        if (released_once && $isunknown({rx_valid, tx_full, tx_side_reset}))
            fail($sformatf("unknown flags: rx_valid %b tx_full %b tx_side_reset %b", rx_valid, tx_full, tx_side_reset));
        if (rx_valid === 1'b1) begin
            if ($isunknown(word)) begin
                fail("unknown receive word");
            end else if (rx_blocked) begin
                if ($realtime - rx_block_start > CLK_HALF_NS)
                    fail($sformatf("receive word of edge %0d while a side of the FIFO is in reset", edge_of(word, rx_edges)));
            end else if (rx_first) begin
                rx_first_checks++;
                if (word !== 10'(rx_next))
                    fail($sformatf("first receive word after reset is from edge %0d, expected edge %0d", edge_of(word, rx_next),
                                   rx_next));
                rx_first = 0;
                rx_next = edge_of(word, rx_next) + 1;
                rx_received++;
            end else begin
                if (word !== 10'(rx_next)) begin
                    fail($sformatf("receive word from edge %0d, expected edge %0d", edge_of(word, rx_next), rx_next));
                end
                rx_next = edge_of(word, rx_next) + 1;
                rx_received++;
            end
        end
    end

    // Push transmit words as the generator does, in any cycle that takes one
    always @(negedge clk) begin
        #2ns;
        tx_push = 0;
        if (push_mode != PUSH_OFF && core_rst_n === 1'b1 && tx_full === 1'b0) begin
            tx_push = 1;
            tx_word = next_tx_word;
            if (push_mode == PUSH_ONE) push_mode = PUSH_OFF;
        end
    end

    always @(posedge clk) begin
        if (tx_push && !tx_full) begin
            tx_expect.push_back(tx_word);
            tx_pushed++;
            next_tx_word = (next_tx_word == 10'h3FF) ? 10'h001 : next_tx_word + 1'b1;
        end
    end

    // Follow the resets of the transmit FIFO
    always @(negedge tx_rst_n or negedge core_rst_n) begin
        if (!tx_blocked) begin
            tx_blocked = 1;
            tx_block_start = $realtime;
        end
        tx_expect.delete();
    end

    always @(posedge tx_rst_n or posedge core_rst_n) begin
        if (tx_blocked && tx_rst_n && core_rst_n) begin
            tx_blocked = 0;
            tx_first = 1;
        end
    end

    // A transmit side in reset reads as full
    always @(negedge clk) begin
        #3ns;
        if (tx_rst_n === 1'b0 && (tx_full !== 1'b1 || tx_side_reset !== 1'b1))
            fail($sformatf("tx_full %b and tx_side_reset %b while the transmit side is in reset", tx_full, tx_side_reset));
    end

    // Check the transmit pins after each tx_clk edge
    always @(posedge tx_clk) begin
        logic [9:0] word;
        realtime edge_time;
        edge_time = $realtime;
        #2ns;
        word = {tx_c1j1v1, tx_spe, tx_data};
        if (released_once && $isunknown(word)) begin
            fail($sformatf("unknown transmit pins %b", word));
        end else if (tx_blocked) begin
            if (edge_time > tx_block_start && word !== '0)
                fail($sformatf("transmit pins %03h while a side of the FIFO is in reset", word));
        end else if (word !== '0) begin
            int position;
            position = -1;
            foreach (tx_expect[i]) begin
                if (position < 0 && tx_expect[i] === word) position = i;
            end
            if (tx_first) tx_first_checks++;
            if (position < 0) begin
                fail($sformatf("transmit word %03h was never taken, or was taken before a reset", word));
            end else begin
                if (position > 0)
                    fail($sformatf("transmit word %03h follows %0d lost words%s", word, position,
                                   tx_first ? ", first after reset" : ""));
                repeat (position + 1) void'(tx_expect.pop_front());
            end
            tx_first = 0;
            tx_sent++;
        end
    end

    // Apply one reset at a core clock fall
    // A side reset alone leaves on its own rising edge, as its synchronizer makes it do.
    task automatic reset_once(kind_t kind);
        #1ns;
        case (kind)
            RECEIVE: rx_hold_n = 0;
            TRANSMIT: tx_hold_n = 0;
            CORE: core_hold_n = 0;
            PIN: rst_n = 0;
        endcase
        #(reset_ns);
        case (kind)
            RECEIVE: @(posedge rx_clk) rx_hold_n <= 1;
            TRANSMIT: @(posedge tx_clk) tx_hold_n <= 1;
            CORE: @(posedge clk) core_hold_n <= 1;
            PIN: begin
                @(negedge clk);
                #1ns;
                rst_n = 1;
            end
        endcase
        wait (core_rst_n && rx_rst_n && tx_rst_n);
        released_once = 1;
        resets_done[kind]++;
    endtask

    // Let both streams run after a reset and see them move
    task automatic recover(string what);
        int received = rx_received;
        int sent = tx_sent;
        push_mode = PUSH_ALWAYS;
        #(RECOVERY_NS);
        if (rx_received - received < 12) fail($sformatf("receive stream stalled after %s: %0d words", what, rx_received - received));
        if (tx_sent - sent < 10) fail($sformatf("transmit stream stalled after %s: %0d words", what, tx_sent - sent));
    endtask

    function automatic string kind_name(kind_t kind);
        case (kind)
            RECEIVE: return "receive";
            TRANSMIT: return "transmit";
            CORE: return "core";
            default: return "pin";
        endcase
    endfunction

    // Sweep a reset over every core cycle of one receive transfer
    // Offset 0 is the cycle in which the receive side samples the word, the last is past
    // the return of its read pointer to the receive side.
    task automatic sweep_receive(kind_t kind);
        $display("[%9.3f us] receive transfer, %s reset at each of %0d core cycles", $realtime / 1000.0, kind_name(kind),
                 RX_SWEEP_CYCLES);
        for (int k = 0; k < RX_SWEEP_CYCLES; k++) begin
            @(posedge rx_clk);
            repeat (k + 1) @(negedge clk);
            reset_once(kind);
            recover($sformatf("%s reset at receive offset %0d", kind_name(kind), k));
        end
    endtask

    // Sweep a reset over every core cycle of one transmit transfer through an empty FIFO
    // Offset 0 is the cycle after the push, the last is past the return of the read pointer.
    task automatic sweep_transmit(kind_t kind);
        $display("[%9.3f us] transmit transfer, %s reset at each of %0d core cycles", $realtime / 1000.0, kind_name(kind),
                 TX_SWEEP_CYCLES);
        for (int k = 0; k < TX_SWEEP_CYCLES; k++) begin
            push_mode = PUSH_OFF;
            wait (tx_expect.size() == 0);
            repeat (3) @(posedge tx_clk);
            @(negedge clk);
            push_mode = PUSH_ONE;
            @(negedge clk);
            if (tx_expect.size() != 1) fail($sformatf("single transmit word not taken at offset %0d", k));
            repeat (k) @(negedge clk);
            reset_once(kind);
            recover($sformatf("%s reset at transmit offset %0d", kind_name(kind), k));
        end
    endtask

    initial begin
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("bus_reset_tb: resets of %0.0f ns, seed %0d", reset_ns, seed);

        // Start with the pin reset, from whatever state the flops hold
        @(negedge clk);
        reset_once(PIN);
        $display("[%9.3f us] pin reset from the start state released", $realtime / 1000.0);
        recover("the first reset");

        // Each reset in mid-traffic, alone and together
        for (int kind = RECEIVE; kind <= PIN; kind++) begin
            $display("[%9.3f us] %s reset in mid-traffic, %0d times", $realtime / 1000.0, kind_name(kind_t'(kind)),
                     MID_TRAFFIC_RESETS);
            repeat (MID_TRAFFIC_RESETS) begin
                repeat ($urandom_range(40, 400)) @(negedge clk);
                reset_once(kind_t'(kind));
                recover({kind_name(kind_t'(kind)), " reset in mid-traffic"});
            end
        end

        // Each reset in every cycle of a transfer
        sweep_receive(RECEIVE);
        sweep_receive(CORE);
        sweep_receive(PIN);
        sweep_transmit(TRANSMIT);
        sweep_transmit(CORE);
        sweep_transmit(PIN);

        $display("resets: %0d receive, %0d transmit, %0d core, %0d pin", resets_done[RECEIVE], resets_done[TRANSMIT],
                 resets_done[CORE], resets_done[PIN]);
        $display("receive: %0d words, %0d first words after a reset checked", rx_received, rx_first_checks);
        $display("transmit: %0d words pushed, %0d sent, %0d first words after a reset checked", tx_pushed, tx_sent,
                 tx_first_checks);
        if (errors == 0) begin
            $display("PASS bus_reset_tb");
        end else begin
            $display("FAIL bus_reset_tb with %0d errors", errors);
            $error("bus_reset_tb failed");
        end
        $finish;
    end

    initial begin
        #20ms;
        fail("watchdog expired");
        $finish;
    end

endmodule

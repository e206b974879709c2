// Pointer interpreter bench

module vt_pointer_interp_tb;

    localparam int VTS = 28;
    localparam logic [9:0] I_BITS = 10'h2AA;
    localparam logic [9:0] D_BITS = 10'h155;

    typedef enum int {NORMAL, INC, DEC, NDF, NEW_POINTER, AIS_WORD, INVALID} action_t;

    localparam logic [1:0] NORM_FIELD = 2'b01;
    localparam logic [1:0] LOP_FIELD = 2'b10;
    localparam logic [1:0] AIS_FIELD = 2'b11;

    typedef struct {
        action_t action;
        int      value;
        bit      expect_ok;
        bit      expect_realign;
        string   name;
    } step_t;

    logic            clk = 1'b0;
    logic            rst_n = 1'b0;
    logic            test_enable = 1'b0;
    logic            rx_live = 1'b1;
    logic            vt_valid = 1'b0;
    logic [4:0]      vt_index = '0;
    logic [3:0]      vt_row = '0;
    logic [1:0]      vt_frame = '0;
    logic            vt_first = 1'b0;
    logic [7:0]      vt_byte = '0;
    logic            wr_valid;
    logic [4:0]      wr_vt;
    logic [8:0]      wr_addr;
    logic [7:0]      wr_byte;
    logic [27:0]     vt_ok;
    logic [2:0]      report_index = '0;
    logic [7:0]      report_byte;
    logic [28*9-1:0] wr_ptr;
    logic [28*7-1:0] wr_phase;
    logic            realign_valid;
    logic [4:0]      realign_vt;
    logic [8:0]      realign_addr;

    step_t       steps [$];
    int          pointer [VTS];
    int          phase [VTS];
    bit          check_phase [VTS];
    int          last_addr [VTS];
    int          realigns [VTS];
    bit          ais_source [VTS];
    logic [1:0]  state_field [VTS];
    int          report_bytes = 0;
    int          writes = 0;
    int          errors = 0;
    logic [15:0] word;

    always #5 clk = ~clk;

    vt_pointer_interp dut (.*);

    // Send one VT byte
    task automatic send(input int vt, input int row, input int frame, input bit first, input logic [7:0] data);
        vt_valid <= 1'b1;
        vt_index <= 5'(vt);
        vt_row <= 4'(row);
        vt_frame <= 2'(frame);
        vt_first <= first;
        vt_byte <= data;
        @(posedge clk);
        vt_valid <= 1'b0;
        @(posedge clk);
    endtask

    function automatic logic [7:0] payload(input int vt);
        payload = 8'(phase[vt]);
        phase[vt] = (phase[vt] + 1) % 104;
    endfunction

    // Send one superframe of every VT, as a correct source would
    task automatic send_superframe(input step_t step);
        logic [15:0] words [VTS];
        for (int v = 0; v < VTS; v++) begin
            case (step.action)
                NORMAL: words[v] = {4'b0110, 2'b11, 10'(pointer[v])};
                INC: words[v] = {4'b0110, 2'b11, 10'(pointer[v]) ^ I_BITS};
                DEC: words[v] = {4'b0110, 2'b11, 10'(pointer[v]) ^ D_BITS};
                NDF: words[v] = {4'b1001, 2'b11, 10'(step.value)};
                NEW_POINTER: words[v] = {4'b0110, 2'b11, 10'(step.value)};
                AIS_WORD: words[v] = 16'hFFFF;
                default: words[v] = {4'b0110, 2'b00, 10'(pointer[v])};
            endcase
            if (step.action == AIS_WORD || ais_source[v] || step.action == NEW_POINTER && pointer[v] != step.value) begin
                check_phase[v] = 1'b0;
            end
        end
        for (int frame = 0; frame < 4; frame++) begin
            for (int row = 0; row < 9; row++) begin
                for (int group = 0; group < 3; group++) begin
                    for (int v = 0; v < VTS; v++) begin
                        if (step.action == AIS_WORD || ais_source[v]) begin
                            send(v, row, frame, row == 0 && group == 0, 8'hFF);
                        end else if (row == 0 && group == 0) begin
                            case (frame)
                                0: send(v, row, frame, 1'b1, words[v][15:8]);
                                1: begin
                                    send(v, row, frame, 1'b1, words[v][7:0]);
                                    if (step.action == NDF || step.action == NEW_POINTER && pointer[v] != step.value) begin
                                        pointer[v] = step.value;
                                        phase[v] = (104 - step.value) % 104;
                                    end else if (step.action == INC) begin
                                        pointer[v] = (pointer[v] + 1) % 104;
                                    end else if (step.action == DEC) begin
                                        pointer[v] = (pointer[v] + 103) % 104;
                                    end
                                end
                                2: send(v, row, frame, 1'b1, (step.action == DEC) ? payload(v) : 8'h00);
                                default: send(v, row, frame, 1'b1, 8'h00);
                            endcase
                        end else if (frame == 2 && row == 0 && group == 1 && step.action == INC) begin
                            send(v, row, frame, 1'b0, 8'hEE);
                        end else begin
                            send(v, row, frame, 1'b0, payload(v));
                        end
                    end
                end
            end
        end
    endtask

    // Check every store write and realignment
    always @(negedge clk) begin
        if (wr_valid) begin
            writes++;
            if (!vt_ok[wr_vt]) begin
                $display("ERROR: write to VT %0d outside NORM", wr_vt);
                errors++;
            end
            if (last_addr[wr_vt] >= 0 && int'(wr_addr) != (last_addr[wr_vt] + 1) % 288) begin
                $display("ERROR: VT %0d wrote address %0d after %0d", wr_vt, wr_addr, last_addr[wr_vt]);
                errors++;
            end
            last_addr[wr_vt] = int'(wr_addr);
            if (check_phase[wr_vt] && int'(wr_byte) != (int'(wr_phase[wr_vt*7 +: 7]) + 103) % 104) begin
                $display("ERROR: VT %0d byte of phase %0d written at phase %0d", wr_vt, wr_byte,
                         (int'(wr_phase[wr_vt*7 +: 7]) + 103) % 104);
                errors++;
            end
        end
        if (realign_valid) begin
            realigns[realign_vt]++;
            if (!wr_valid || wr_vt != realign_vt || wr_addr != realign_addr || wr_byte != 8'd0) begin
                $display("ERROR: VT %0d realigned at %0d, not on its written V5", realign_vt, realign_addr);
                errors++;
            end
            check_phase[realign_vt] = 1'b1;
        end
    end

    // Check the seven report bytes against the states in state_field
    // Byte i carries VTs 4i to 4i + 3 from bit 7 down.
    task automatic check_report(input string name);
        for (int i = 0; i < 7; i++) begin
            logic [7:0] expected;
            expected = {state_field[4*i], state_field[4*i + 1], state_field[4*i + 2], state_field[4*i + 3]};
            report_index = 3'(i);
            #1;
            report_bytes++;
            if (report_byte !== expected) begin
                $display("ERROR: report byte %0d is %h after %s, expected %h", i, report_byte, name, expected);
                errors++;
            end
        end
    endtask

    function automatic step_t make(input action_t action, input int value, input bit ok, input bit realign,
                                   input string name);
        make.action = action;
        make.value = value;
        make.expect_ok = ok;
        make.expect_realign = realign;
        make.name = name;
    endfunction

    initial begin
        for (int v = 0; v < VTS; v++) begin
            pointer[v] = 10;
            phase[v] = 0;
            check_phase[v] = 1'b0;
            last_addr[v] = -1;
            realigns[v] = 0;
            ais_source[v] = 1'b0;
            state_field[v] = LOP_FIELD;
        end
        steps.push_back(make(NORMAL, 0, 0, 0, "normal pointer in LOP"));
        steps.push_back(make(NDF, 20, 1, 1, "new data flag"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));
        steps.push_back(make(INC, 0, 1, 0, "increment"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));
        steps.push_back(make(DEC, 0, 1, 0, "decrement"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));
        steps.push_back(make(NEW_POINTER, 50, 1, 0, "new pointer, first"));
        steps.push_back(make(NEW_POINTER, 50, 1, 0, "new pointer, second"));
        steps.push_back(make(NEW_POINTER, 50, 1, 1, "new pointer, third"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));
        steps.push_back(make(AIS_WORD, 0, 1, 0, "AIS, first"));
        steps.push_back(make(AIS_WORD, 0, 1, 0, "AIS, second"));
        steps.push_back(make(AIS_WORD, 0, 0, 0, "AIS, third"));
        steps.push_back(make(NDF, 30, 1, 1, "new data flag out of AIS"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));
        for (int n = 1; n < 8; n++) begin
            steps.push_back(make(INVALID, 0, 1, 0, $sformatf("invalid pointer %0d", n)));
        end
        steps.push_back(make(INVALID, 0, 0, 0, "invalid pointer 8"));
        steps.push_back(make(NORMAL, 0, 0, 0, "pointer in LOP, first"));
        steps.push_back(make(NORMAL, 0, 0, 0, "pointer in LOP, second"));
        steps.push_back(make(NORMAL, 0, 1, 1, "pointer in LOP, third"));
        steps.push_back(make(NORMAL, 0, 1, 0, "normal pointer"));

        $display("vt_pointer_interp_tb: reset");
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        check_report("reset");

        foreach (steps[s]) begin
            int earlier [VTS];
            for (int v = 0; v < VTS; v++) begin
                earlier[v] = realigns[v];
            end
            send_superframe(steps[s]);
            repeat (4) @(posedge clk);
            $display("vt_pointer_interp_tb: superframe %0d, %s", s, steps[s].name);
            for (int v = 0; v < VTS; v++) begin
                if (vt_ok[v] != steps[s].expect_ok) begin
                    $display("ERROR: VT %0d ok %0b after %s", v, vt_ok[v], steps[s].name);
                    errors++;
                end
                if ((realigns[v] != earlier[v]) != steps[s].expect_realign) begin
                    $display("ERROR: VT %0d realigned %0d times in %s", v, realigns[v] - earlier[v], steps[s].name);
                    errors++;
                end
                state_field[v] = steps[s].expect_ok ? NORM_FIELD : (steps[s].action == AIS_WORD) ? AIS_FIELD : LOP_FIELD;
            end
            check_report(steps[s].name);
        end

        // Put one VT of each report byte in AIS, at a field that moves from byte to byte
        $display("vt_pointer_interp_tb: AIS on VTs 0, 5, 10, 15, 16, 21 and 26");
        for (int v = 0; v < VTS; v++) begin
            ais_source[v] = (v % 4 == (v / 4) % 4);
        end
        repeat (3) begin
            send_superframe(make(NORMAL, 0, 1, 0, "normal pointer"));
        end
        repeat (4) @(posedge clk);
        for (int v = 0; v < VTS; v++) begin
            if (vt_ok[v] == ais_source[v]) begin
                $display("ERROR: VT %0d ok %0b with AIS sent %0b", v, vt_ok[v], ais_source[v]);
                errors++;
            end
            state_field[v] = ais_source[v] ? AIS_FIELD : NORM_FIELD;
        end
        check_report("AIS on one VT of each byte");

        $display("vt_pointer_interp_tb: receive frame lost");
        rx_live <= 1'b0;
        repeat (2) @(posedge clk);
        if (vt_ok != '0) begin
            $display("ERROR: VTs still ok after rx_live fell: %h", vt_ok);
            errors++;
        end
        for (int v = 0; v < VTS; v++) begin
            state_field[v] = LOP_FIELD;
        end
        check_report("loss of the receive frame");

        $display("vt_pointer_interp_tb: %0d writes and %0d report bytes checked", writes, report_bytes);
        if (errors == 0) begin
            $display("PASS vt_pointer_interp_tb");
        end else begin
            $display("FAIL vt_pointer_interp_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule

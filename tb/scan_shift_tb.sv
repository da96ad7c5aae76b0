`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 4;
    parameter DATA_WIDTH = 112;
    localparam MAX_LENGTH = 4096;
    localparam HALF_PERIOD = 20.0;
    localparam WALK = 128;

    reg clk = 1'b0;
    reg ctl_clk = 1'b0;
    reg reset_n = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [DATA_WIDTH-1:0] data = {DATA_WIDTH{1'b0}};
    reg [CHAINS-1:0] chain_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] chain_out;

    scan_harness harness (
        .clk(clk),
        .ctl_clk(ctl_clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .data(data),
        .chain_in(chain_in),
        .chain_out(chain_out)
    );

    // chain data from the database
    integer longest;
    integer length [0:CHAINS-1];
    reg end_parity [0:CHAINS-1];
    reg link [0:CHAINS-1][1:MAX_LENGTH];
    integer kind [0:CHAINS-1][1:MAX_LENGTH];
    integer first [0:CHAINS-1][1:MAX_LENGTH];
    integer second [0:CHAINS-1][1:MAX_LENGTH];
    reg capture_parity [0:CHAINS-1][1:MAX_LENGTH];
    reg domain [0:CHAINS-1][1:MAX_LENGTH];

    reg in_parity [0:CHAINS-1][0:MAX_LENGTH];
    reg out_parity [0:CHAINS-1][1:MAX_LENGTH];
    reg loaded [0:CHAINS-1][1:MAX_LENGTH];
    reg observed [0:CHAINS-1][0:2*MAX_LENGTH+WALK];

    integer errors = 0;
    integer shift_errors [0:CHAINS-1];
    integer checks [1:3];
    integer capture_errors = 0;
    integer hold_checks = 0;

    // Reset protocol in shift. test_mode routes the reset pin to every reset input past
    // the synchronizers, and the shift constraints give that path no removal check
    // (set_false_path -hold from rst_n), so the reset may change only while both clocks
    // are stopped: no clock edge within a shift period of a reset edge, either way.
    realtime last_edge = -1.0e9;
    realtime last_reset = -1.0e9;
    integer protocol_errors = 0;
    always @(posedge clk or posedge ctl_clk) begin
        if (test_mode && $realtime - last_reset < 2 * HALF_PERIOD) begin
            $display("PROTOCOL clock edge at %0t, %0t after a reset edge", $realtime, $realtime - last_reset);
            protocol_errors = protocol_errors + 1;
        end
        last_edge = $realtime;
    end
    always @(reset_n) begin
        if (test_mode && $realtime - last_edge < 2 * HALF_PERIOD) begin
            $display("PROTOCOL reset edge at %0t, %0t after a clock edge", $realtime, $realtime - last_edge);
            protocol_errors = protocol_errors + 1;
        end
        last_reset = $realtime;
    end

    function automatic reg mix(input integer chain, input integer cycle, input integer seed);
        reg [31:0] x;
        begin
            x = cycle * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B ^ seed * 32'hC2B2AE35;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            x = x ^ (x >> 12);
            x = x * 32'h297A2D39;
            mix = x[17];
        end
    endfunction

    // alternating, then a walking one at an offset of its own per chain, then pseudo-random
    function automatic reg pattern(input integer chain, input integer cycle);
        begin
            if (cycle < longest)
                pattern = (cycle + chain) % 2;
            else if (cycle < longest + WALK)
                pattern = (cycle - longest == 5 * chain + 1);
            else
                pattern = mix(chain, cycle, 1);
        end
    endfunction

    task automatic read_chains(input reg [8*512-1:0] path);
        integer file;
        integer count;
        integer chain;
        integer position;
        integer value [0:7];
        integer chains_read;
        integer width_read;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("SCAN FAIL cannot read %0s", path);
                $finish;
            end
            count = $fscanf(file, "%d %d %d\n", chains_read, width_read, longest);
            if (count != 3 || chains_read != CHAINS || width_read != DATA_WIDTH || longest > MAX_LENGTH) begin
                $display("SCAN FAIL chain data do not fit the bench (%0d chains, %0d data bits, longest %0d)",
                         chains_read, width_read, longest);
                $finish;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                count = $fscanf(file, "%d %d %d %d\n", value[0], value[1], value[2], value[3]);
                length[value[0]] = value[1];
                end_parity[value[0]] = value[2];
            end
            while ($fscanf(file, "%d %d %d %d %d %d %d %d\n", value[0], value[1], value[2], value[3],
                           value[4], value[5], value[6], value[7]) == 8) begin
                chain = value[0];
                position = value[1];
                link[chain][position] = value[2];
                kind[chain][position] = value[3];
                first[chain][position] = value[4];
                second[chain][position] = value[5];
                capture_parity[chain][position] = value[6];
                domain[chain][position] = value[7];
            end
            $fclose(file);
        end
    endtask

    // One tester cycle: inputs change, outputs are strobed before the rising edge, and
    // only the listed clocks pulse.
    task automatic cycle(input reg pulse_clk, input reg pulse_ctl_clk, output reg [CHAINS-1:0] strobe);
        begin
            #9;
            strobe = chain_out;
            #1;
            clk = pulse_clk;
            ctl_clk = pulse_ctl_clk;
            #(HALF_PERIOD);
            clk = 1'b0;
            ctl_clk = 1'b0;
            #(HALF_PERIOD - 10);
        end
    endtask

    integer chain;
    integer position;
    integer step;
    integer total;
    integer delay;
    integer match;
    integer measured;
    integer bit_index;
    reg [CHAINS-1:0] strobe;
    reg expected;
    reg got;
    reg [8*512-1:0] chain_file;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL usage: +chains=FILE");
            $finish;
        end
        read_chains(chain_file);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            in_parity[chain][0] = 1'b0;
            for (position = 1; position <= length[chain]; position = position + 1)
                in_parity[chain][position] = in_parity[chain][position - 1] ^ link[chain][position];
            expected = end_parity[chain];
            for (position = length[chain]; position >= 1; position = position - 1) begin
                out_parity[chain][position] = expected;
                expected = expected ^ link[chain][position];
            end
            shift_errors[chain] = 0;
        end
        for (step = 1; step <= 3; step = step + 1)
            checks[step] = 0;

        // shift mode, with the resets held by the pins through the bypass
        #100;
        if ($test$plusargs("reset_near_edge")) begin
            // a bad input for the reset protocol check: released 1 ns after a shift edge
            clk = 1'b1;
            #1;
            reset_n = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
        reset_n = 1'b1;
        #100;

        // The shift test ends with a pseudo-random fill, which is the state for the capture.
        total = 2 * longest + WALK;
        for (step = 0; step < total; step = step + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                chain_in[chain] = pattern(chain, step);
            cycle(1'b1, 1'b1, strobe);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][step] = strobe[chain] ^ end_parity[chain] ^ in_parity[chain][length[chain]];
                if (step >= length[chain] && observed[chain][step] !== pattern(chain, step - length[chain])) begin
                    if (shift_errors[chain] < 3)
                        $display("MISMATCH shift chain %0d cycle %0d: expected %b, got %b", chain, step,
                                 pattern(chain, step - length[chain]), observed[chain][step]);
                    shift_errors[chain] = shift_errors[chain] + 1;
                end
            end
        end

        // The length that the netlist really has: the one delay at which everything that
        // came out matches what went in, the walking one included.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            for (delay = 1; delay < total && measured < 0; delay = delay + 1) begin
                match = 1;
                for (step = delay; step < total && match; step = step + 1)
                    if (observed[chain][step] !== pattern(chain, step - delay))
                        match = 0;
                if (match)
                    measured = delay;
            end
            $display("chain %0d: %0d flops in the database, %0d clocks measured, %0d shift mismatches",
                     chain, length[chain], measured, shift_errors[chain]);
            if (measured != length[chain] || shift_errors[chain] != 0)
                errors = errors + 1;
        end

        // capture: one clk edge in functional mode, then shift out
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (position = 1; position <= length[chain]; position = position + 1)
                loaded[chain][position] = pattern(chain, total - position) ^ in_parity[chain][position];

        for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1)
            data[bit_index] = mix(CHAINS, bit_index, 3);
        chain_in = {CHAINS{1'b0}};
        scan_en = 1'b0;
        cycle(1'b1, 1'b0, strobe);
        scan_en = 1'b1;

        for (step = 0; step < longest; step = step + 1) begin
            cycle(1'b1, 1'b1, strobe);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = length[chain] - step;
                // ctl_clk flops took no edge, so every one of them must hold its value
                if (position >= 1 && (domain[chain][position] || (kind[chain][position] != 0 && kind[chain][position] != 4))) begin
                    got = strobe[chain] ^ out_parity[chain][position];
                    if (domain[chain][position]) begin
                        expected = loaded[chain][position];
                        hold_checks = hold_checks + 1;
                    end else begin
                        case (kind[chain][position])
                            1: expected = data[first[chain][position]] ^ capture_parity[chain][position];
                            2: expected = first[chain][position];
                            default: expected = loaded[first[chain][position]][second[chain][position]]
                                                ^ capture_parity[chain][position];
                        endcase
                        checks[kind[chain][position]] = checks[kind[chain][position]] + 1;
                    end
                    if (got !== expected) begin
                        if (capture_errors < 10)
                            $display("MISMATCH capture chain %0d position %0d kind %0d: expected %b, got %b",
                                     chain, position, kind[chain][position], expected, got);
                        capture_errors = capture_errors + 1;
                    end
                end
            end
        end
        $display("capture: %0d port, %0d constant, %0d flop-to-flop and %0d holding flops checked, %0d mismatches",
                 checks[1], checks[2], checks[3], hold_checks, capture_errors);
        if (checks[1] + checks[2] + checks[3] == 0)
            errors = errors + 1;
        errors = errors + capture_errors;
        $display("reset protocol: %0d violations", protocol_errors);
        errors = errors + protocol_errors;

        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule

module gsel_event_builder (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire [7:0] lane_valid,
    input wire [183:0] lane_sample,
    output reg write_enable,
    output reg [7:0] write_address,
    output wire [31:0] write_data_a,
    output wire [31:0] write_data_b,
    output reg event_written
);

    reg [183:0] staging;
    reg [3:0] step;
    reg [4:0] word_index;
    reg write_slot;
    reg first_word;
    reg last_pair;
    reg [22:0] even_word;
    reg [22:0] odd_word;

    wire [1:0] pair_index = {step[2] | step[3], step[1] | step[3]};
    wire event_end = step[3] & (&word_index);

    wire [22:0] even_sample = ({23{step[0]}} & staging[22:0])
                            | ({23{step[1]}} & staging[68:46])
                            | ({23{step[2]}} & staging[114:92])
                            | ({23{step[3]}} & staging[160:138]);

    wire [22:0] odd_sample = ({23{step[0]}} & staging[45:23])
                           | ({23{step[1]}} & staging[91:69])
                           | ({23{step[2]}} & staging[137:115])
                           | ({23{step[3]}} & staging[183:161]);

    // Each lane's staging register is clocked only when its lane delivers, and the write
    // registers only while a pair is written and on the edge after, which leaves them at
    // their idle values. One gate for all 184 staging flops spread them over a tree 1.3 ns
    // deep, later than the clock budget allows. The gates also open during reset, since a
    // reset held low from power-up gives the clear no edge in simulation.
    wire write_clk;

    gsel_clock_gate u_write_gate (
        .clk(clk),
        .enable((|step) | write_enable | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    // staging, one register per lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : staging_lane
            wire staging_clk;

            gsel_clock_gate u_gate (
                .clk(clk),
                .enable(lane_valid[lane] | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(staging_clk)
            );

            always @(posedge staging_clk or negedge rst_n) begin
                if (!rst_n) begin
                    staging[23 * lane +: 23] <= 23'd0;
                end else if (lane_valid[lane]) begin
                    staging[23 * lane +: 23] <= lane_sample[23 * lane +: 23];
                end
            end
        end
    endgenerate

    // Lane pairs 0/1, 2/3, 4/5 and 6/7 are written in the four cycles after the staging load,
    // the last pair on the edge that loads the next outputs. Triggers at least 128 cycles
    // apart keep two events out of one rhythm.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
        end else begin
            step <= {step[2:0], lane_valid[0]};
        end
    end

    // word and slot position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 5'd0;
            write_slot <= 1'b0;
        end else if (step[3]) begin
            word_index <= word_index + 5'd1;
            if (&word_index) begin
                write_slot <= ~write_slot;
            end
        end
    end

    // write registers at the SRAM pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= |step;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 8'd0;
            first_word <= 1'b0;
            last_pair <= 1'b0;
            even_word <= 23'd0;
            odd_word <= 23'd0;
        end else begin
            write_address <= {write_slot, pair_index, word_index};
            first_word <= step[0] & (word_index == 5'd0);
            last_pair <= event_end;
            even_word <= even_sample;
            odd_word <= odd_sample;
        end
    end

    // set on the edge that writes the event's last pair
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_written <= 1'b0;
        end else begin
            event_written <= write_enable & last_pair;
        end
    end

    // channel is {lane, word[4:3]} and sample is word[2:0]
    assign write_data_a = {first_word, even_word[22:20], write_address[6:5], 1'b0, write_address[4:0], even_word[19:0]};
    assign write_data_b = {1'b0, odd_word[22:20], write_address[6:5], 1'b1, write_address[4:0], odd_word[19:0]};

endmodule

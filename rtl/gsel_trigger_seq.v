module gsel_trigger_seq #(
    parameter ARM_CYCLES = 272
) (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire trig,
    input wire slot_release,
    output reg partition_trig,
    output wire armed,
    output reg [1:0] events_held,
    output reg [15:0] accepted_count,
    output reg [15:0] dropped_count
);

    reg trig_pin;
    reg trig_previous;
    reg [8:0] arm_count;
    reg [7:0] gap_count;

    wire request = trig_pin & ~trig_previous;
    wire gap_open = gap_count[7];
    wire slot_free = ~events_held[1];
    wire accept = request & armed & gap_open & slot_free;
    wire drop = request & ~accept;

    assign armed = (arm_count == ARM_CYCLES);

    // pin sample and edge detect
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_pin <= 1'b0;
            trig_previous <= 1'b0;
        end else begin
            trig_pin <= trig;
            trig_previous <= trig_pin;
        end
    end

    // The fill counter is clocked only until it arms, and the trigger counters only with
    // a trigger edge. The gates also open during reset, since a reset held low from
    // power-up gives the clear no edge in simulation.
    wire arm_clk;
    wire count_clk;

    gsel_clock_gate u_arm_gate (
        .clk(clk),
        .enable(~armed | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(arm_clk)
    );

    gsel_clock_gate u_count_gate (
        .clk(clk),
        .enable(request | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    // raw store fill after reset
    always @(posedge arm_clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_count <= 9'd0;
        end else if (!armed) begin
            arm_count <= arm_count + 9'd1;
        end
    end

    // Counts cycles since the last accepted trigger and stops at 128. The reset value
    // of 128 lets the first trigger after reset through.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count <= 8'd128;
        end else if (accept) begin
            gap_count <= 8'd1;
        end else if (!gap_open) begin
            gap_count <= gap_count + 8'd1;
        end
    end

    // derandomizer slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_held <= 2'd0;
        end else if (accept && !slot_release) begin
            events_held <= events_held + 2'd1;
        end else if (slot_release && !accept) begin
            events_held <= events_held - 2'd1;
        end
    end

    // accept flop driving every partition
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partition_trig <= 1'b0;
        end else begin
            partition_trig <= accept;
        end
    end

    // trigger counters
    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= 16'd0;
            dropped_count <= 16'd0;
        end else begin
            if (accept) begin
                accepted_count <= accepted_count + 16'd1;
            end
            if (drop && !(&dropped_count)) begin
                dropped_count <= dropped_count + 16'd1;
            end
        end
    end

endmodule

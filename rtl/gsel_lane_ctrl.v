module gsel_lane_ctrl #(
    parameter DEPTH = 64
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       trigger,
    input  wire [5:0] window_slot,
    output reg        busy,
    output wire       start,
    output wire       load_candidates,
    output wire       decide,
    output wire [1:0] decide_channel,
    output wire       read_enable,
    output wire [7:0] read_address
);

    localparam [5:0] LAST_SLOT = DEPTH[5:0] - 6'd1;

    reg [6:0] step;
    reg [5:0] read_slot;

    // a trigger during an event is ignored
    assign start = trigger & ~busy;

    // the window candidates hold from the trigger and reload in the last event cycle, ready for the next trigger
    assign load_candidates = busy ? (step == 7'd127) : ~trigger;

    // one window decision per channel, one raw store read every fourth cycle
    assign decide = start | (busy & (step[4:0] == 5'd0));
    assign decide_channel = step[6:5];
    assign read_enable = start | (busy & (step[1:0] == 2'd0));

    wire [5:0] current_slot = busy ? read_slot : window_slot;
    wire [5:0] following_slot = (current_slot == LAST_SLOT) ? 6'd0 : current_slot + 6'd1;

    assign read_address = {step[6:5], current_slot};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 7'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 7'd1;
        end else if (busy) begin
            busy <= (step != 7'd127);
            step <= step + 7'd1;
        end
    end

    // after the eighth sample of a channel the next channel starts again at the window start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_slot <= 6'd0;
        else if (read_enable)
            read_slot <= (step[4:2] == 3'd7) ? window_slot : following_slot;
    end

endmodule

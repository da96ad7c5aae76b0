module gsel_sat_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [41:0] sample_data,
    input  wire [1:0]  sample_channel,
    input  wire [55:0] threshold_high,
    input  wire [55:0] threshold_medium,
    input  wire [55:0] threshold_low,
    output reg  [1:0]  raw_code
);

    wire [13:0] limit_high = threshold_high[14*sample_channel +: 14];
    wire [13:0] limit_medium = threshold_medium[14*sample_channel +: 14];
    wire [13:0] limit_low = threshold_low[14*sample_channel +: 14];

    wire high_saturated = sample_data[13:0] >= limit_high;
    wire medium_saturated = sample_data[27:14] >= limit_medium;
    wire low_saturated = sample_data[41:28] >= limit_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            raw_code <= 2'd0;
        else if (!high_saturated)
            raw_code <= 2'd0;
        else if (!medium_saturated)
            raw_code <= 2'd1;
        else if (!low_saturated)
            raw_code <= 2'd2;
        else
            raw_code <= 2'd3;
    end

endmodule

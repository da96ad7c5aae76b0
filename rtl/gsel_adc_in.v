module gsel_adc_in #(
    parameter DEPTH = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_frame,
    input  wire [41:0] adc_data,
    output reg  [41:0] sample_data,
    output wire [1:0]  sample_channel,
    output wire        sample_new_frame,
    output reg         write_enable,
    output reg  [1:0]  write_channel,
    output reg  [5:0]  write_slot
);

    localparam [5:0] LAST_SLOT = DEPTH[5:0] - 6'd1;

    reg       frame;
    reg [1:0] next_channel;
    reg       last_channel;

    // port flops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 1'b0;
            sample_data <= 42'd0;
        end else begin
            frame <= adc_frame;
            sample_data <= adc_data;
        end
    end

    // channel and slot of the sample in the port flops
    assign sample_channel = frame ? 2'd0 : next_channel;
    assign sample_new_frame = frame | last_channel;

    wire [5:0] following_slot = (write_slot == LAST_SLOT) ? 6'd0 : write_slot + 6'd1;
    wire [5:0] sample_slot = sample_new_frame ? following_slot : write_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_channel <= 2'd0;
            last_channel <= 1'b1;
            write_enable <= 1'b0;
            write_channel <= 2'd3;
            write_slot <= LAST_SLOT;
        end else begin
            next_channel <= sample_channel + 2'd1;
            last_channel <= (sample_channel == 2'd3);
            write_enable <= 1'b1;
            write_channel <= sample_channel;
            write_slot <= sample_slot;
        end
    end

endmodule

module gsel_correct (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [44:0] read_word,
    input  wire [1:0]  window_code,
    input  wire [1:0]  window_channel,
    input  wire        window_ready,
    input  wire [55:0] pedestal_high,
    input  wire [55:0] pedestal_medium,
    input  wire [55:0] pedestal_low,
    input  wire [63:0] ratio_high,
    input  wire [63:0] ratio_medium,
    input  wire [63:0] ratio_low,
    output reg         sample_valid,
    output reg  [22:0] sample
);

    // Every data stage has its own clock gate, opened by the valid flag of the stage
    // before it, so the pipeline is clocked once for each sample and holds its operands
    // between samples. A stage is read only while its own valid flag is set, which
    // always follows an open gate. The gates also open during reset, since a reset held
    // low from power-up gives the clear no edge in simulation.
    wire calib_clk;
    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;
    wire sample_clk;
    reg  stage3_valid;
    reg  stage4_valid;
    reg  stage5_valid;
    reg  captured;

    gsel_clock_gate u_calib_gate (
        .clk         (clk),
        .enable      (window_ready | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (calib_clk)
    );

    gsel_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (captured | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    gsel_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    gsel_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage4_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    gsel_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (stage5_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // calibration of the decided channel and gain, held for its eight samples
    reg [13:0] pedestal;
    reg [15:0] ratio;

    always @(posedge calib_clk or negedge rst_n) begin
        if (!rst_n) begin
            pedestal <= 14'd0;
            ratio <= 16'd0;
        end else if (window_ready) begin
            case (window_code)
                2'd0: begin
                    pedestal <= pedestal_high[14*window_channel +: 14];
                    ratio <= ratio_high[16*window_channel +: 16];
                end
                2'd1: begin
                    pedestal <= pedestal_medium[14*window_channel +: 14];
                    ratio <= ratio_medium[16*window_channel +: 16];
                end
                default: begin
                    pedestal <= pedestal_low[14*window_channel +: 14];
                    ratio <= ratio_low[16*window_channel +: 16];
                end
            endcase
        end
    end

    // read and capture
    reg read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            captured <= 1'b0;
        end else begin
            read_pending <= read_enable;
            captured <= read_pending;
        end
    end

    // gain select, parity check, pedestal
    wire [14:0] field = (window_code == 2'd0) ? read_word[14:0] : ((window_code == 2'd1) ? read_word[29:15] : read_word[44:30]);
    wire        parity_error = ~^field;
    wire [14:0] difference_next = {1'b0, field[13:0]} - {1'b0, pedestal};

    reg [1:0]  stage3_code;
    reg        stage3_error;
    reg [14:0] difference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= captured;
    end

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_code <= 2'd0;
            stage3_error <= 1'b0;
            difference <= 15'd0;
        end else begin
            stage3_code <= window_code;
            stage3_error <= parity_error;
            difference <= difference_next;
        end
    end

    // partial products by ratio digit
    wire [18:0] product0 = $signed(difference) * $signed({1'b0, ratio[3:0]});
    wire [18:0] product1 = $signed(difference) * $signed({1'b0, ratio[7:4]});
    wire [18:0] product2 = $signed(difference) * $signed({1'b0, ratio[11:8]});
    wire [18:0] product3 = $signed(difference) * $signed({1'b0, ratio[15:12]});

    reg [1:0]  stage4_code;
    reg        stage4_error;
    reg [18:0] partial0;
    reg [18:0] partial1;
    reg [18:0] partial2;
    reg [18:0] partial3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage4_valid <= 1'b0;
        else
            stage4_valid <= stage3_valid;
    end

    always @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_code <= 2'd0;
            stage4_error <= 1'b0;
            partial0 <= 19'd0;
            partial1 <= 19'd0;
            partial2 <= 19'd0;
            partial3 <= 19'd0;
        end else begin
            stage4_code <= stage3_code;
            stage4_error <= stage3_error;
            partial0 <= product0;
            partial1 <= product1;
            partial2 <= product2;
            partial3 <= product3;
        end
    end

    // byte sums
    wire [22:0] sum_low_next = {{4{partial0[18]}}, partial0} + {partial1, 4'd0};
    wire [22:0] sum_high_next = {{4{partial2[18]}}, partial2} + {partial3, 4'd0};

    reg [1:0]  stage5_code;
    reg        stage5_error;
    reg [22:0] sum_low;
    reg [22:0] sum_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage5_valid <= 1'b0;
        else
            stage5_valid <= stage4_valid;
    end

    always @(posedge stage5_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_code <= 2'd0;
            stage5_error <= 1'b0;
            sum_low <= 23'd0;
            sum_high <= 23'd0;
        end else begin
            stage5_code <= stage4_code;
            stage5_error <= stage4_error;
            sum_low <= sum_low_next;
            sum_high <= sum_high_next;
        end
    end

    // final sum with the rounding constant, then the 5.11 scaling
    wire [30:0] product = {{8{sum_low[22]}}, sum_low} + {sum_high, 8'd0} + 31'd1024;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= stage5_valid;
    end

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n)
            sample <= 23'd0;
        else if (stage5_valid)
            sample <= {stage5_error, stage5_code, product[30:11]};
    end

endmodule

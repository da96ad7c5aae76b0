module gsel_calib_regs #(
    parameter DEPTH = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_wdata,
    output reg  [15:0]  cfg_rdata,
    output wire [111:0] threshold_high,
    output wire [111:0] threshold_medium,
    output wire [111:0] threshold_low,
    output wire [111:0] pedestal_high,
    output wire [111:0] pedestal_medium,
    output wire [111:0] pedestal_low,
    output wire [127:0] ratio_high,
    output wire [127:0] ratio_medium,
    output wire [127:0] ratio_low,
    output reg  [5:0]   latency,
    output reg          parity_inject
);

    localparam [15:0] LATENCY_MIN = 16'd11;
    localparam [15:0] LATENCY_MAX = DEPTH[15:0] - 16'd26;

    // port flops
    // Write, address and data are clocked only with a request, and the decoded copies
    // only after one, so the read-back multiplexer is still between accesses. The gates
    // also open during reset, since a reset held low from power-up gives the clear no
    // edge in simulation.
    reg        access_valid;
    reg        access_write;
    reg [7:0]  access_address;
    reg [15:0] access_data;
    wire       request_clk;
    wire       access_clk;

    gsel_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (cfg_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    gsel_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_data <= 16'd0;
        end else begin
            access_write <= cfg_write;
            access_address <= cfg_addr;
            access_data <= cfg_wdata;
        end
    end

    // decode
    wire       write_access = access_valid & access_write;
    wire       channel_register = access_address[7] & (access_address[3:0] <= 4'd8);
    wire [7:0] channel_decode = 8'b1 << access_address[6:4];
    wire       latency_legal = (access_data >= LATENCY_MIN) && (access_data <= LATENCY_MAX);

    reg [7:0]  channel_write;
    reg        latency_write;
    reg        test_write;
    reg        read_pending;
    reg [7:0]  register_address;
    reg [15:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_write <= 8'd0;
            latency_write <= 1'b0;
            test_write <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            channel_write <= (write_access & channel_register) ? channel_decode : 8'd0;
            latency_write <= write_access & (access_address == 8'h00) & latency_legal;
            test_write <= write_access & (access_address == 8'h01);
            read_pending <= access_valid & ~access_write;
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            register_address <= 8'd0;
            write_data <= 16'd0;
        end else begin
            register_address <= access_address;
            write_data <= access_data;
        end
    end

    // channel registers, one clock gate per channel
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : calib_channel
            wire       channel_clk;
            reg [13:0] threshold_h;
            reg [13:0] threshold_m;
            reg [13:0] threshold_l;
            reg [13:0] pedestal_h;
            reg [13:0] pedestal_m;
            reg [13:0] pedestal_l;
            reg [15:0] ratio_h;
            reg [15:0] ratio_m;
            reg [15:0] ratio_l;

            // the gate also opens during reset, since a reset held low from power-up gives the clear no edge in simulation
            gsel_clock_gate u_gate (
                .clk         (clk),
                .enable      (channel_write[channel] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (channel_clk)
            );

            always @(posedge channel_clk or negedge rst_n) begin
                if (!rst_n) begin
                    threshold_h <= 14'h3fff;
                    threshold_m <= 14'h3fff;
                    threshold_l <= 14'h3fff;
                    pedestal_h <= 14'h0000;
                    pedestal_m <= 14'h0000;
                    pedestal_l <= 14'h0000;
                    ratio_h <= 16'h0800;
                    ratio_m <= 16'h0800;
                    ratio_l <= 16'h0800;
                end else begin
                    case (register_address[3:0])
                        4'd0: threshold_h <= write_data[13:0];
                        4'd1: threshold_m <= write_data[13:0];
                        4'd2: threshold_l <= write_data[13:0];
                        4'd3: pedestal_h <= write_data[13:0];
                        4'd4: pedestal_m <= write_data[13:0];
                        4'd5: pedestal_l <= write_data[13:0];
                        4'd6: ratio_h <= write_data;
                        4'd7: ratio_m <= write_data;
                        4'd8: ratio_l <= write_data;
                    endcase
                end
            end

            assign threshold_high[14*channel +: 14] = threshold_h;
            assign threshold_medium[14*channel +: 14] = threshold_m;
            assign threshold_low[14*channel +: 14] = threshold_l;
            assign pedestal_high[14*channel +: 14] = pedestal_h;
            assign pedestal_medium[14*channel +: 14] = pedestal_m;
            assign pedestal_low[14*channel +: 14] = pedestal_l;
            assign ratio_high[16*channel +: 16] = ratio_h;
            assign ratio_medium[16*channel +: 16] = ratio_m;
            assign ratio_low[16*channel +: 16] = ratio_l;
        end
    endgenerate

    // lane registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency <= 6'd14;
            parity_inject <= 1'b0;
        end else begin
            if (latency_write)
                latency <= write_data[5:0];
            if (test_write)
                parity_inject <= write_data[0];
        end
    end

    // read back
    wire [2:0] read_channel = register_address[6:4];
    reg [15:0] channel_value;

    always @(*) begin
        case (register_address[3:0])
            4'd0: channel_value = {2'b00, threshold_high[14*read_channel +: 14]};
            4'd1: channel_value = {2'b00, threshold_medium[14*read_channel +: 14]};
            4'd2: channel_value = {2'b00, threshold_low[14*read_channel +: 14]};
            4'd3: channel_value = {2'b00, pedestal_high[14*read_channel +: 14]};
            4'd4: channel_value = {2'b00, pedestal_medium[14*read_channel +: 14]};
            4'd5: channel_value = {2'b00, pedestal_low[14*read_channel +: 14]};
            4'd6: channel_value = ratio_high[16*read_channel +: 16];
            4'd7: channel_value = ratio_medium[16*read_channel +: 16];
            4'd8: channel_value = ratio_low[16*read_channel +: 16];
            default: channel_value = 16'd0;
        endcase
    end

    wire [15:0] lane_value = (register_address == 8'h00) ? {10'd0, latency} : ((register_address == 8'h01) ? {15'd0, parity_inject} : 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rdata <= 16'd0;
        else if (read_pending)
            cfg_rdata <= register_address[7] ? channel_value : lane_value;
    end

endmodule

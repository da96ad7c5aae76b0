module gsel_regfile (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire ctl_ready,
    input wire request,
    input wire hold_we,
    input wire [9:0] hold_addr,
    input wire [15:0] hold_wdata,
    output reg clk_ready,
    output reg ack_flag,
    output reg [15:0] read_data_hold,
    input wire armed,
    input wire [1:0] events_held,
    input wire readout_busy,
    input wire [15:0] accepted_count,
    input wire [15:0] dropped_count,
    input wire ro_valid,
    input wire ro_ready,
    input wire parity_error,
    output reg [3:0] cfg_valid,
    output reg cfg_write,
    output reg [7:0] cfg_addr,
    output reg [15:0] cfg_wdata,
    input wire [63:0] cfg_rdata
);

    wire request_seen;
    wire ctl_running;

    gsel_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(request),
        .data_out(request_seen)
    );

    // ctl reset as seen from this side
    gsel_sync u_ctl_reset_view (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(ctl_ready),
        .data_out(ctl_running)
    );

    // own reset state, for the ctl side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_ready <= 1'b0;
        end else begin
            clk_ready <= 1'b1;
        end
    end

    reg busy;
    reg [2:0] step;
    reg [9:0] access_addr;
    reg [63:0] cfg_rdata_capture;
    reg parity_seen;

    wire start = request_seen & ctl_running & ~ack_flag & ~busy;
    wire issue = busy & (step == 3'd0);
    wire done = busy & (step == 3'd5);

    // address decode
    wire local_register = (access_addr[9:2] == 8'd0);
    wire lane_register = (access_addr[9:1] == 9'h008);
    wire channel_register = access_addr[9];
    wire [1:0] channel_partition = access_addr[8:7];
    wire [3:0] partition_select;

    assign partition_select[0] = channel_register ? (channel_partition == 2'd0) : lane_register;
    assign partition_select[1] = channel_register ? (channel_partition == 2'd1) : lane_register & cfg_write;
    assign partition_select[2] = channel_register ? (channel_partition == 2'd2) : lane_register & cfg_write;
    assign partition_select[3] = channel_register ? (channel_partition == 2'd3) : lane_register & cfg_write;

    // read data sources
    wire [15:0] status = {11'd0, parity_seen, readout_busy, events_held, armed};
    wire [1:0] read_partition = channel_register ? channel_partition : 2'd0;
    wire [15:0] partition_data = cfg_rdata_capture[16 * read_partition +: 16];
    reg [15:0] local_data;
    wire [15:0] read_value = local_register ? local_data : ((channel_register | lane_register) ? partition_data : 16'd0);

    always @(*) begin
        case (access_addr[1:0])
            2'd0: local_data = 16'h65E2;
            2'd1: local_data = status;
            2'd2: local_data = accepted_count;
            default: local_data = dropped_count;
        endcase
    end

    // Every access, local or not, takes six cycles from start to acknowledge. The cfg
    // access goes out at step 0 and a partition's read data is in the capture flops at step 5.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 3'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 3'd0;
        end else if (done) begin
            busy <= 1'b0;
        end else if (busy) begin
            step <= step + 3'd1;
        end
    end

    // The held request is clocked only when an access starts, and the cfg address, the
    // read captures and the read data only while one is open. The gates also open during
    // reset, since a reset held low from power-up gives the clear no edge in simulation.
    wire start_clk;
    wire access_clk;

    gsel_clock_gate u_start_gate (
        .clk(clk),
        .enable(start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(start_clk)
    );

    gsel_clock_gate u_access_gate (
        .clk(clk),
        .enable(busy | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    // held request data, qualified by the synchronized request
    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_addr <= 10'd0;
            cfg_write <= 1'b0;
            cfg_wdata <= 16'd0;
        end else if (start) begin
            access_addr <= hold_addr;
            cfg_write <= hold_we;
            cfg_wdata <= hold_wdata;
        end
    end

    // cfg bus master
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 4'd0;
        end else begin
            cfg_valid <= {4{issue}} & partition_select;
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr <= 8'd0;
        end else if (issue) begin
            cfg_addr <= {channel_register, access_addr[6:1] & {6{channel_register}}, access_addr[0]};
        end
    end

    // one capture gate for each partition, whose flops are placed by its pins
    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : capture_partition
            wire capture_clk;

            gsel_clock_gate u_gate (
                .clk(clk),
                .enable(busy | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_rdata_capture[16 * partition +: 16] <= 16'd0;
                end else begin
                    cfg_rdata_capture[16 * partition +: 16] <= cfg_rdata[16 * partition +: 16];
                end
            end
        end
    endgenerate

    // Acknowledge flag, raised only while the request is seen and cleared once it is gone.
    // An access whose request fell before it was done completes with no flag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_flag <= 1'b0;
        end else if (!request_seen) begin
            ack_flag <= 1'b0;
        end else if (done) begin
            ack_flag <= 1'b1;
        end
    end

    // parity flag, a parity word wins over a clear at the same edge
    wire parity_transfer = ro_valid & ro_ready & parity_error;
    wire parity_clear = done & cfg_write & local_register & (access_addr[1:0] == 2'd1) & cfg_wdata[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_seen <= 1'b0;
        end else if (parity_transfer) begin
            parity_seen <= 1'b1;
        end else if (parity_clear) begin
            parity_seen <= 1'b0;
        end
    end

    // Not reset on purpose. A clk reset may come while the ctl side is still capturing this
    // value for an acknowledge already under way, and a cleared value would be returned
    // as read data.
    always @(posedge access_clk) begin
        if (done) begin
            read_data_hold <= cfg_write ? 16'd0 : read_value;
        end
    end

endmodule

module gsel_reg_port (
    input wire ctl_clk,
    input wire ctl_rst_n,
    input wire clk_ready,
    input wire reg_req,
    input wire reg_we,
    input wire [9:0] reg_addr,
    input wire [15:0] reg_wdata,
    output reg reg_ack,
    output reg [15:0] reg_rdata,
    output reg ctl_ready,
    output reg request,
    output reg hold_we,
    output reg [9:0] hold_addr,
    output reg [15:0] hold_wdata,
    input wire ack_flag,
    input wire [15:0] read_data_hold
);

    wire ack_seen;
    wire clk_running;

    gsel_sync u_ack_sync (
        .clk(ctl_clk),
        .rst_n(ctl_rst_n),
        .data_in(ack_flag),
        .data_out(ack_seen)
    );

    // clk reset as seen from this side
    gsel_sync u_clk_reset_view (
        .clk(ctl_clk),
        .rst_n(ctl_rst_n),
        .data_in(clk_ready),
        .data_out(clk_running)
    );

    // Own reset state, for the clk side and the holding flops. It also holds the request
    // back for one cycle after reset, so that the holding flops load with it.
    always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            ctl_ready <= 1'b0;
        end else begin
            ctl_ready <= 1'b1;
        end
    end

    // The synchronized flag answers a request only once it has been seen at 0 since the
    // request was registered. A request is registered at least one ctl_clk period after the
    // previous one fell, and the clk side keeps no flag up for a request that it no longer
    // sees, so the flag is 0 at that edge. A flag of an earlier access therefore answers no
    // later request, also one that the clk side repeated after a reset for a request that
    // the master has dropped since.
    reg flag_was_low;

    always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            flag_was_low <= 1'b0;
        end else if (!request) begin
            flag_was_low <= 1'b0;
        end else if (!ack_seen) begin
            flag_was_low <= 1'b1;
        end
    end

    // reg_ack rises only while the master still holds reg_req, and falls with the flag
    wire handshake_open = request | reg_ack;
    wire ack_rise = request & reg_req & flag_was_low & ack_seen & clk_running & ~reg_ack;

    // These flops have no reset (Rognac-GSEL plan review, R5). They load only between
    // handshakes and not during a ctl reset, so a clk access that is already under way
    // in either case still sees the address and data of its own request.
    always @(posedge ctl_clk) begin
        if (ctl_ready && !handshake_open) begin
            hold_we <= reg_we;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // request and acknowledge
    always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            request <= reg_req & ctl_ready;
            reg_ack <= reg_ack ? ack_seen & clk_running : ack_rise;
        end
    end

    // read data, qualified by the synchronized acknowledge
    always @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            reg_rdata <= 16'd0;
        end else if (ack_rise) begin
            reg_rdata <= read_data_hold;
        end
    end

endmodule

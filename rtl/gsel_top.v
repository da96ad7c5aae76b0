module gsel_top (
    input wire clk,
    input wire ctl_clk,
    input wire rst_n,
    input wire ctl_rst_n,
    input wire [3:0] adc_frame,
    input wire [41:0] adc_lane0,
    input wire [41:0] adc_lane1,
    input wire [41:0] adc_lane2,
    input wire [41:0] adc_lane3,
    input wire [41:0] adc_lane4,
    input wire [41:0] adc_lane5,
    input wire [41:0] adc_lane6,
    input wire [41:0] adc_lane7,
    input wire trig,
    output wire [31:0] ro_data,
    output wire ro_valid,
    input wire ro_ready,
    input wire reg_req,
    input wire reg_we,
    input wire [9:0] reg_addr,
    input wire [15:0] reg_wdata,
    output reg_ack,
    output wire [15:0] reg_rdata,
    input wire scan_en,
    input wire test_mode,
    input wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // must equal the default of gsel_part, which is instantiated without an override
    localparam DEPTH = 56;

    wire clk_domain_rst_n;
    wire ctl_domain_rst_n;
    wire partition_trig;
    wire [7:0] lane_valid;
    wire [183:0] lane_sample;
    wire [3:0] cfg_valid;
    wire cfg_write;
    wire [7:0] cfg_addr;
    wire [15:0] cfg_wdata;
    wire [63:0] cfg_rdata;
    wire armed;
    wire [1:0] events_held;
    wire [15:0] accepted_count;
    wire [15:0] dropped_count;
    wire slot_release;
    wire readout_busy;
    wire write_enable;
    wire [7:0] write_address;
    wire [31:0] write_data_a;
    wire [31:0] write_data_b;
    wire event_written;
    wire read_enable_a;
    wire read_enable_b;
    wire [7:0] read_address;
    wire [31:0] read_data_a;
    wire [31:0] read_data_b;
    wire ctl_ready;
    wire clk_ready;
    wire request;
    wire hold_we;
    wire [9:0] hold_addr;
    wire [15:0] hold_wdata;
    wire ack_flag;
    wire [15:0] read_data_hold;

    // resets
    gsel_reset_sync u_clk_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(clk_domain_rst_n)
    );

    gsel_reset_sync u_ctl_reset_sync (
        .clk(ctl_clk),
        .rst_n_in(ctl_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ctl_domain_rst_n)
    );

    // partitions, lane 2p and 2p+1 in partition p
    gsel_part u_part0 (
        .clk(clk),
        .rst_n(rst_n),
        .adc_frame(adc_frame[0]),
        .adc_lane0(adc_lane0),
        .adc_lane1(adc_lane1),
        .trig(partition_trig),
        .cfg_valid(cfg_valid[0]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata[15:0]),
        .lane0_valid(lane_valid[0]),
        .lane0_sample(lane_sample[22:0]),
        .lane1_valid(lane_valid[1]),
        .lane1_sample(lane_sample[45:23]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    gsel_part u_part1 (
        .clk(clk),
        .rst_n(rst_n),
        .adc_frame(adc_frame[1]),
        .adc_lane0(adc_lane2),
        .adc_lane1(adc_lane3),
        .trig(partition_trig),
        .cfg_valid(cfg_valid[1]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata[31:16]),
        .lane0_valid(lane_valid[2]),
        .lane0_sample(lane_sample[68:46]),
        .lane1_valid(lane_valid[3]),
        .lane1_sample(lane_sample[91:69]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    gsel_part u_part2 (
        .clk(clk),
        .rst_n(rst_n),
        .adc_frame(adc_frame[2]),
        .adc_lane0(adc_lane4),
        .adc_lane1(adc_lane5),
        .trig(partition_trig),
        .cfg_valid(cfg_valid[2]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata[47:32]),
        .lane0_valid(lane_valid[4]),
        .lane0_sample(lane_sample[114:92]),
        .lane1_valid(lane_valid[5]),
        .lane1_sample(lane_sample[137:115]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    gsel_part u_part3 (
        .clk(clk),
        .rst_n(rst_n),
        .adc_frame(adc_frame[3]),
        .adc_lane0(adc_lane6),
        .adc_lane1(adc_lane7),
        .trig(partition_trig),
        .cfg_valid(cfg_valid[3]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata[63:48]),
        .lane0_valid(lane_valid[6]),
        .lane0_sample(lane_sample[160:138]),
        .lane1_valid(lane_valid[7]),
        .lane1_sample(lane_sample[183:161]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // the top's own chains are stitched by the flow
    assign scan_out[19:16] = 4'd0;

    gsel_trigger_seq #(
        .ARM_CYCLES(4 * DEPTH + 16)
    ) u_trigger_seq (
        .clk(clk),
        .rst_n(clk_domain_rst_n),
        .scan_en(scan_en),
        .trig(trig),
        .slot_release(slot_release),
        .partition_trig(partition_trig),
        .armed(armed),
        .events_held(events_held),
        .accepted_count(accepted_count),
        .dropped_count(dropped_count)
    );

    gsel_event_builder u_event_builder (
        .clk(clk),
        .rst_n(clk_domain_rst_n),
        .scan_en(scan_en),
        .lane_valid(lane_valid),
        .lane_sample(lane_sample),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data_a(write_data_a),
        .write_data_b(write_data_b),
        .event_written(event_written)
    );

    gsel_derandomizer u_derandomizer (
        .clk(clk),
        .rst_n(clk_domain_rst_n),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data_a(write_data_a),
        .write_data_b(write_data_b),
        .read_enable_a(read_enable_a),
        .read_enable_b(read_enable_b),
        .read_address(read_address),
        .read_data_a(read_data_a),
        .read_data_b(read_data_b)
    );

    gsel_readout u_readout (
        .clk(clk),
        .rst_n(clk_domain_rst_n),
        .event_written(event_written),
        .read_enable_a(read_enable_a),
        .read_enable_b(read_enable_b),
        .read_address(read_address),
        .read_data_a(read_data_a),
        .read_data_b(read_data_b),
        .slot_release(slot_release),
        .busy(readout_busy),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_ready(ro_ready)
    );

    // register port
    gsel_reg_port u_reg_port (
        .ctl_clk(ctl_clk),
        .ctl_rst_n(ctl_domain_rst_n),
        .clk_ready(clk_ready),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .ctl_ready(ctl_ready),
        .request(request),
        .hold_we(hold_we),
        .hold_addr(hold_addr),
        .hold_wdata(hold_wdata),
        .ack_flag(ack_flag),
        .read_data_hold(read_data_hold)
    );

    gsel_regfile u_regfile (
        .clk(clk),
        .rst_n(clk_domain_rst_n),
        .scan_en(scan_en),
        .ctl_ready(ctl_ready),
        .request(request),
        .hold_we(hold_we),
        .hold_addr(hold_addr),
        .hold_wdata(hold_wdata),
        .clk_ready(clk_ready),
        .ack_flag(ack_flag),
        .read_data_hold(read_data_hold),
        .armed(armed),
        .events_held(events_held),
        .readout_busy(readout_busy),
        .accepted_count(accepted_count),
        .dropped_count(dropped_count),
        .ro_valid(ro_valid),
        .ro_ready(ro_ready),
        .parity_error(ro_data[30]),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata)
    );

endmodule

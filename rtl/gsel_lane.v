module gsel_lane #(
    parameter DEPTH = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        adc_frame,
    input  wire [41:0] adc_data,
    input  wire        trigger,
    input  wire [5:0]  latency,
    input  wire        parity_inject,
    input  wire [55:0] threshold_high,
    input  wire [55:0] threshold_medium,
    input  wire [55:0] threshold_low,
    input  wire [55:0] pedestal_high,
    input  wire [55:0] pedestal_medium,
    input  wire [55:0] pedestal_low,
    input  wire [63:0] ratio_high,
    input  wire [63:0] ratio_medium,
    input  wire [63:0] ratio_low,
    output wire        sample_valid,
    output wire [22:0] sample
);

    wire [41:0] sample_data;
    wire [1:0]  sample_channel;
    wire        sample_new_frame;
    wire        write_enable;
    wire [1:0]  write_channel;
    wire [5:0]  write_slot;

    gsel_adc_in #(
        .DEPTH (DEPTH)
    ) u_adc_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .adc_frame        (adc_frame),
        .adc_data         (adc_data),
        .sample_data      (sample_data),
        .sample_channel   (sample_channel),
        .sample_new_frame (sample_new_frame),
        .write_enable     (write_enable),
        .write_channel    (write_channel),
        .write_slot       (write_slot)
    );

    wire [1:0] raw_code;

    gsel_sat_detect u_sat_detect (
        .clk              (clk),
        .rst_n            (rst_n),
        .sample_data      (sample_data),
        .sample_channel   (sample_channel),
        .threshold_high   (threshold_high),
        .threshold_medium (threshold_medium),
        .threshold_low    (threshold_low),
        .raw_code         (raw_code)
    );

    wire        busy;
    wire        start;
    wire        load_candidates;
    wire        decide;
    wire [1:0]  decide_channel;
    wire        read_enable;
    wire [7:0]  read_address;
    wire [23:0] read_rows;
    wire [15:0] read_codes;
    wire [5:0]  window_slot;
    wire [1:0]  window_code;
    wire [1:0]  window_channel;
    wire        window_ready;

    gsel_code_array #(
        .DEPTH (DEPTH)
    ) u_code_array (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_code    (raw_code),
        .write_channel (write_channel),
        .write_slot    (write_slot),
        .read_channel  (decide_channel),
        .read_rows     (read_rows),
        .read_codes    (read_codes)
    );

    gsel_window #(
        .DEPTH (DEPTH)
    ) u_window (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .latency          (latency),
        .write_slot       (write_slot),
        .sample_new_frame (sample_new_frame),
        .busy             (busy),
        .start            (start),
        .load_candidates  (load_candidates),
        .decide           (decide),
        .decide_channel   (decide_channel),
        .read_codes       (read_codes),
        .read_rows        (read_rows),
        .window_slot      (window_slot),
        .window_code      (window_code),
        .window_channel   (window_channel),
        .window_ready     (window_ready)
    );

    gsel_lane_ctrl #(
        .DEPTH (DEPTH)
    ) u_lane_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .trigger         (trigger),
        .window_slot     (window_slot),
        .busy            (busy),
        .start           (start),
        .load_candidates (load_candidates),
        .decide          (decide),
        .decide_channel  (decide_channel),
        .read_enable     (read_enable),
        .read_address    (read_address)
    );

    wire [44:0] read_word;

    gsel_raw_store u_raw_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .sample_data   (sample_data),
        .parity_inject (parity_inject),
        .write_enable  (write_enable),
        .write_channel (write_channel),
        .write_slot    (write_slot),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_word     (read_word)
    );

    gsel_correct u_correct (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .read_enable     (read_enable),
        .read_word       (read_word),
        .window_code     (window_code),
        .window_channel  (window_channel),
        .window_ready    (window_ready),
        .pedestal_high   (pedestal_high),
        .pedestal_medium (pedestal_medium),
        .pedestal_low    (pedestal_low),
        .ratio_high      (ratio_high),
        .ratio_medium    (ratio_medium),
        .ratio_low       (ratio_low),
        .sample_valid    (sample_valid),
        .sample          (sample)
    );

endmodule

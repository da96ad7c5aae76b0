module gsel_raw_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [41:0] sample_data,
    input  wire        parity_inject,
    input  wire        write_enable,
    input  wire [1:0]  write_channel,
    input  wire [5:0]  write_slot,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output reg  [44:0] read_word
);

    wire [13:0] high_code = sample_data[13:0];
    wire [13:0] medium_code = sample_data[27:14];
    wire [13:0] low_code = sample_data[41:28];

    // odd parity per gain
    wire high_parity = (~^high_code) ^ parity_inject;
    wire medium_parity = (~^medium_code) ^ parity_inject;
    wire low_parity = (~^low_code) ^ parity_inject;

    reg [44:0] write_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_word <= 45'd0;
        else
            write_word <= {low_parity, low_code, medium_parity, medium_code, high_parity, high_code};
    end

    wire [7:0]  write_address = {write_channel, write_slot};
    wire [31:0] lower_data;
    wire [15:0] upper_data;

    gsel_sram_256x32 u_sram_lower (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[31:0]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (lower_data)
    );

    gsel_sram_256x16 u_sram_upper (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({3'b000, write_word[44:32]}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (upper_data)
    );

    // capture flops straight at the macro outputs, since the 5.3 ns access leaves no room for logic
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= 45'd0;
        else
            read_word <= {upper_data[12:0], lower_data};
    end

endmodule

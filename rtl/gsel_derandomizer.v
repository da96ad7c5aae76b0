module gsel_derandomizer (
    input wire clk,
    input wire rst_n,
    input wire write_enable,
    input wire [7:0] write_address,
    input wire [31:0] write_data_a,
    input wire [31:0] write_data_b,
    input wire read_enable_a,
    input wire read_enable_b,
    input wire [7:0] read_address,
    output reg [31:0] read_data_a,
    output reg [31:0] read_data_b
);

    wire [31:0] bank_a_data;
    wire [31:0] bank_b_data;

    // bank a, even lanes
    gsel_sram_256x32 u_bank_a (
        .clk(clk),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data_a),
        .read_enable(read_enable_a),
        .read_address(read_address),
        .read_data(bank_a_data)
    );

    // bank b, odd lanes
    gsel_sram_256x32 u_bank_b (
        .clk(clk),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data_b),
        .read_enable(read_enable_b),
        .read_address(read_address),
        .read_data(bank_b_data)
    );

    // The read output goes straight into these flops with no enable or mux, because the
    // SRAM access leaves too little of the cycle. The SRAM holds its output between reads.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_a <= 32'd0;
            read_data_b <= 32'd0;
        end else begin
            read_data_a <= bank_a_data;
            read_data_b <= bank_b_data;
        end
    end

endmodule

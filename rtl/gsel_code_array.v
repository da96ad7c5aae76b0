module gsel_code_array #(
    parameter DEPTH = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [1:0]  write_code,
    input  wire [1:0]  write_channel,
    input  wire [5:0]  write_slot,
    input  wire [1:0]  read_channel,
    input  wire [23:0] read_rows,
    output wire [15:0] read_codes
);

    localparam ROWS = DEPTH / 8;
    localparam [2:0] LAST_ROW = DEPTH[5:3] - 3'd1;

    function [1:0] code_max;
        input [1:0] first;
        input [1:0] second;
        code_max = (first > second) ? first : second;
    endfunction

    // four codes of history give the raised look-back values directly, so the array needs no read port for them
    wire [31:0] history_all;
    wire [7:0]  history = history_all[8*write_channel +: 8];

    // look-ahead value for slot n, raised values for slots n-1 and n-2
    wire [1:0] value_now = code_max(write_code, code_max(history[1:0], history[3:2]));
    wire [1:0] value_back1 = code_max(value_now, history[5:4]);
    wire [1:0] value_back2 = code_max(value_back1, history[7:6]);

    // bank and row of slots n, n-1 and n-2
    wire [2:0] slot_row = write_slot[5:3];
    wire [2:0] previous_row = (slot_row == 3'd0) ? LAST_ROW : slot_row - 3'd1;
    wire [7:0] slot_bank = 8'b1 << write_slot[2:0];

    wire [7:0]  bank_write;
    wire [15:0] bank_data;
    wire [DEPTH-1:0] row_write;

    genvar bank;
    genvar row;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : write_bank
            wire hit_now = slot_bank[bank];
            wire hit_back1 = slot_bank[(bank + 1) % 8];
            wire hit_back2 = slot_bank[(bank + 2) % 8];
            wire wraps = (bank == 7 && hit_back1) || (bank >= 6 && hit_back2);
            wire [2:0] target_row = wraps ? previous_row : slot_row;
            wire [7:0] target_select = 8'b1 << target_row;

            assign bank_write[bank] = hit_now | hit_back1 | hit_back2;
            assign bank_data[2*bank +: 2] = hit_now ? value_now : (hit_back1 ? value_back1 : value_back2);

            for (row = 0; row < ROWS; row = row + 1) begin : write_row
                assign row_write[8*row + bank] = bank_write[bank] & target_select[row];
            end
        end
    endgenerate

    // Code storage. A write touches at most two rows of a channel, so every row of
    // every channel has its own clock gate, and the history of each channel has one more.
    // The gates also open during reset, since a reset held low from power-up gives the
    // clear no edge in simulation.
    wire [3:0]         channel_select = write_enable ? (4'b0001 << write_channel) : {4{~rst_n}};
    wire [ROWS-1:0]    row_select;
    wire [8*DEPTH-1:0] codes_all;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : select_row
            assign row_select[row] = |row_write[8*row +: 8];
        end
    endgenerate

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : store_channel
            wire      history_clk;
            reg [7:0] channel_history;

            gsel_clock_gate u_gate (
                .clk         (clk),
                .enable      (channel_select[channel]),
                .test_enable (scan_en),
                .gated_clk   (history_clk)
            );

            always @(posedge history_clk or negedge rst_n) begin
                if (!rst_n)
                    channel_history <= 8'd0;
                else
                    channel_history <= {channel_history[5:0], write_code};
            end

            assign history_all[8*channel +: 8] = channel_history;

            for (row = 0; row < ROWS; row = row + 1) begin : store_row
                wire       row_clk;
                reg [15:0] row_codes;
                integer    slot;

                gsel_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (channel_select[channel] & (row_select[row] | ~rst_n)),
                    .test_enable (scan_en),
                    .gated_clk   (row_clk)
                );

                always @(posedge row_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        row_codes <= 16'd0;
                    end else begin
                        for (slot = 0; slot < 8; slot = slot + 1) begin
                            if (row_write[8*row + slot])
                                row_codes[2*slot +: 2] <= bank_data[2*slot +: 2];
                        end
                    end
                end

                assign codes_all[2*DEPTH*channel + 16*row +: 16] = row_codes;
            end
        end
    endgenerate

    // window read, one entry per bank
    wire [2*DEPTH-1:0] read_column = codes_all[2*DEPTH*read_channel +: 2*DEPTH];

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : read_bank
            wire [15:0] bank_column;

            for (row = 0; row < 8; row = row + 1) begin : read_row
                if (row < ROWS) begin : stored
                    assign bank_column[2*row +: 2] = read_column[2*(8*row + bank) +: 2];
                end else begin : absent
                    assign bank_column[2*row +: 2] = 2'b00;
                end
            end

            assign read_codes[2*bank +: 2] = bank_column[2*read_rows[3*bank +: 3] +: 2];
        end
    endgenerate

endmodule

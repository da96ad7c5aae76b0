module gsel_window #(
    parameter DEPTH = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [5:0]  latency,
    input  wire [5:0]  write_slot,
    input  wire        sample_new_frame,
    input  wire        busy,
    input  wire        start,
    input  wire        load_candidates,
    input  wire        decide,
    input  wire [1:0]  decide_channel,
    input  wire [15:0] read_codes,
    output wire [23:0] read_rows,
    output wire [5:0]  window_slot,
    output reg  [1:0]  window_code,
    output reg  [1:0]  window_channel,
    output reg         window_ready
);

    localparam [2:0] LAST_ROW = DEPTH[5:3] - 3'd1;
    // DEPTH modulo 64, so a negative start wraps for free at DEPTH 64
    localparam [5:0] WRAP = DEPTH[5:0];

    // window start for the sample in the port flops, with and without a new frame behind it
    wire [6:0] offset0 = {1'b0, write_slot} - {1'b0, latency};
    wire [6:0] offset1 = offset0 + 7'd1;
    wire [6:0] offset2 = offset0 + 7'd2;

    wire [5:0] start0 = offset0[6] ? offset0[5:0] + WRAP : offset0[5:0];
    wire [5:0] start1 = offset1[6] ? offset1[5:0] + WRAP : offset1[5:0];
    wire [5:0] start2 = offset2[6] ? offset2[5:0] + WRAP : offset2[5:0];

    wire [5:0] same_slot = sample_new_frame ? start1 : start0;
    wire [5:0] advanced_slot = sample_new_frame ? start2 : start1;

    // bank rows of both candidates
    wire [2:0] same_row = same_slot[5:3];
    wire [2:0] same_next_row = (same_row == LAST_ROW) ? 3'd0 : same_row + 3'd1;
    wire [2:0] advanced_row = advanced_slot[5:3];
    wire [2:0] advanced_next_row = (advanced_row == LAST_ROW) ? 3'd0 : advanced_row + 3'd1;

    wire [23:0] same_rows;
    wire [23:0] advanced_rows;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : candidate_bank
            assign same_rows[3*bank +: 3] = (bank >= same_slot[2:0]) ? same_row : same_next_row;
            assign advanced_rows[3*bank +: 3] = (bank >= advanced_slot[2:0]) ? advanced_row : advanced_next_row;
        end
    endgenerate

    reg [23:0] candidate_same_rows;
    reg [23:0] candidate_advanced_rows;
    reg [5:0]  candidate_same_slot;
    reg [5:0]  candidate_advanced_slot;
    reg        advanced;

    // candidates are clocked only when they load
    // the gate also opens during reset, since a reset held low from power-up gives the clear no edge in simulation
    wire candidate_clk;

    gsel_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (load_candidates | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    // latency is taken from the cycle before the trigger edge, and the candidates then hold for the event
    always @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_same_rows <= 24'd0;
            candidate_advanced_rows <= 24'd0;
            candidate_same_slot <= 6'd0;
            candidate_advanced_slot <= 6'd0;
        end else if (load_candidates) begin
            candidate_same_rows <= same_rows;
            candidate_advanced_rows <= advanced_rows;
            candidate_same_slot <= same_slot;
            candidate_advanced_slot <= advanced_slot;
        end
    end

    // a new frame in the trigger cycle moves the window by one sample
    wire use_advanced = busy ? advanced : sample_new_frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            advanced <= 1'b0;
        else if (start)
            advanced <= sample_new_frame;
    end

    assign read_rows = use_advanced ? candidate_advanced_rows : candidate_same_rows;
    assign window_slot = use_advanced ? candidate_advanced_slot : candidate_same_slot;

    // maximum of the eight bank codes
    wire [7:0] bank_medium;
    wire [7:0] bank_low;
    wire [7:0] bank_saturated;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_level
            assign bank_medium[bank] = |read_codes[2*bank +: 2];
            assign bank_low[bank] = read_codes[2*bank + 1];
            assign bank_saturated[bank] = &read_codes[2*bank +: 2];
        end
    endgenerate

    wire       any_low = |bank_low;
    wire [1:0] maximum = {any_low, (|bank_saturated) | (~any_low & (|bank_medium))};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_code <= 2'd0;
            window_channel <= 2'd0;
            window_ready <= 1'b0;
        end else begin
            window_ready <= decide;
            if (decide) begin
                window_code <= maximum;
                window_channel <= decide_channel;
            end
        end
    end

endmodule

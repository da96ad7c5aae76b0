module gsel_readout (
    input wire clk,
    input wire rst_n,
    input wire event_written,
    output wire read_enable_a,
    output wire read_enable_b,
    output wire [7:0] read_address,
    input wire [31:0] read_data_a,
    input wire [31:0] read_data_b,
    output wire slot_release,
    output wire busy,
    output wire [31:0] ro_data,
    output wire ro_valid,
    input wire ro_ready
);

    reg [1:0] events_ready;
    reg reading;
    reg read_slot;
    reg [7:0] word_count;
    reg [2:0] credits;
    reg read_pending;
    reg read_pending_bank;
    reg capture_valid;
    reg capture_bank;
    reg [127:0] fifo_data;
    reg [3:0] fifo_valid;

    wire start = ~reading & (events_ready != 2'd0);
    wire issue = reading & (credits != 3'd0);
    wire last_issue = issue & (&word_count);
    wire pop = fifo_valid[0] & ro_ready;
    wire push = capture_valid;
    wire [31:0] push_data = capture_bank ? read_data_b : read_data_a;

    // word {lane, index} sits in bank lane[0] at {slot, lane[2:1], index}
    assign read_enable_a = issue & ~word_count[5];
    assign read_enable_b = issue & word_count[5];
    assign read_address = {read_slot, word_count[7:6], word_count[4:0]};
    assign slot_release = last_issue;
    assign busy = reading | read_pending | capture_valid | fifo_valid[0];
    assign ro_data = fifo_data[31:0];
    assign ro_valid = fifo_valid[0];

    // complete events waiting
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_ready <= 2'd0;
        end else if (event_written && !start) begin
            events_ready <= events_ready + 2'd1;
        end else if (start && !event_written) begin
            events_ready <= events_ready - 2'd1;
        end
    end

    // read sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_slot <= 1'b0;
            word_count <= 8'd0;
        end else begin
            if (start) begin
                reading <= 1'b1;
            end else if (last_issue) begin
                reading <= 1'b0;
            end
            if (last_issue) begin
                read_slot <= ~read_slot;
            end
            if (issue) begin
                word_count <= word_count + 8'd1;
            end
        end
    end

    // Free FIFO entries less reads in flight. A read issued on one edge is captured on the
    // next and enters the FIFO on the one after, so four credits keep one word per cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end else if (pop && !issue) begin
            credits <= credits + 3'd1;
        end else if (issue && !pop) begin
            credits <= credits - 3'd1;
        end
    end

    // reads in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_bank <= 1'b0;
            capture_valid <= 1'b0;
            capture_bank <= 1'b0;
        end else begin
            read_pending <= issue;
            read_pending_bank <= word_count[5];
            capture_valid <= read_pending;
            capture_bank <= read_pending_bank;
        end
    end

    // output FIFO, entry 0 drives the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_valid <= 4'd0;
        end else if (push && !pop) begin
            fifo_valid <= {fifo_valid[2:0], 1'b1};
        end else if (pop && !push) begin
            fifo_valid <= {1'b0, fifo_valid[3:1]};
        end
    end

    wire [3:0] valid_above = {1'b0, fifo_valid[3:1]};
    wire [3:0] valid_below = {fifo_valid[2:0], 1'b1};
    wire [127:0] data_above = {32'd0, fifo_data[127:32]};

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : fifo_entry
            wire shift_in = pop & valid_above[entry];
            wire push_after_pop = pop & fifo_valid[entry] & ~valid_above[entry];
            wire push_no_pop = ~pop & ~fifo_valid[entry] & valid_below[entry];
            wire load_push = push & (push_after_pop | push_no_pop);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fifo_data[32 * entry +: 32] <= 32'd0;
                end else if (shift_in) begin
                    fifo_data[32 * entry +: 32] <= data_above[32 * entry +: 32];
                end else if (load_push) begin
                    fifo_data[32 * entry +: 32] <= push_data;
                end
            end
        end
    endgenerate

endmodule

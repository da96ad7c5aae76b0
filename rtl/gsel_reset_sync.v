module gsel_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg capture;
    reg stable;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            capture <= 1'b0;
            stable <= 1'b0;
        end else begin
            capture <= 1'b1;
            stable <= capture;
        end
    end

    // in test the pin drives the reset directly, so scan shift never toggles it
    assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule

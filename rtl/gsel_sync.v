module gsel_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] capture;
    reg [WIDTH-1:0] stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= {WIDTH{1'b0}};
            stable <= {WIDTH{1'b0}};
        end else begin
            capture <= data_in;
            stable <= capture;
        end
    end

    assign data_out = stable;

endmodule

module wrp_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage [0:STAGES-1];
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < STAGES; index = index + 1)
                stage[index] <= {WIDTH{1'b0}};
        end else begin
            stage[0] <= d;
            for (index = 1; index < STAGES; index = index + 1)
                stage[index] <= stage[index-1];
        end
    end

    assign q = stage[STAGES-1];

endmodule

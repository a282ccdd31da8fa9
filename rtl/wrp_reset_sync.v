module wrp_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_sync_n
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= 1'b1;
            second <= first;
        end
    end

    // scan drives the pin straight through
    assign rst_sync_n = test_mode ? rst_n : second;

endmodule

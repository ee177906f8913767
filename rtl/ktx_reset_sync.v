module ktx_reset_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n_out
);

reg stage1;
reg stage2;

// a reset that also clears registers it does not reset asserts only at an edge of their clock
generate
    if (ASYNC_ASSERT) begin : async_assert
        always @(posedge clk or negedge arst_n) begin
            if (!arst_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : sync_assert
        always @(posedge clk) begin
            stage1 <= arst_n;
            stage2 <= stage1;
        end
    end
endgenerate

// scan controls the reset from the port
assign rst_n_out = test_mode ? arst_n : stage2;

endmodule

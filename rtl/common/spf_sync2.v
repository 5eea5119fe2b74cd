// ============================================================================
// spf_sync2.v   Two-stage synchronizer for one level signal
// ============================================================================

module spf_sync2 (
    input  wire clk,
    input  wire reset,
    input  wire reset_value,
    input  wire async_in,
    output wire sync_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        if (reset) begin
            stage1 <= reset_value;
            stage2 <= reset_value;
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

endmodule

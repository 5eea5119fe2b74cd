// ============================================================================
// spf_slice_outputs.v   Data link output register
// ============================================================================

module spf_slice_outputs (
    input  wire         clk,
    input  wire         reset,

    input  wire         out_valid,
    input  wire         out_miss,
    input  wire         out_last,
    input  wire [12:0]  out_tag,
    input  wire [15:0]  out_sector,
    input  wire [41:0]  out_address,
    input  wire [127:0] read_data,

    output reg          dt_valid,
    output reg          dt_miss,
    output reg  [127:0] dt_data,
    output reg  [12:0]  dt_tag,
    output reg  [15:0]  dt_sector,
    output reg          dt_last
);

    always @(posedge clk) begin
        if (reset) begin
            dt_valid <= 1'b0;
        end else begin
            dt_valid <= out_valid;
        end
    end

    // SRAM data arrives late in the cycle, so it passes only the bank mux and
    // this record mux before the register.
    always @(posedge clk) begin
        dt_miss   <= out_miss;
        dt_last   <= out_last;
        dt_tag    <= out_tag;
        dt_sector <= out_sector;
        if (out_miss) begin
            dt_data <= {86'd0, out_address};
        end else begin
            dt_data <= read_data;
        end
    end

endmodule

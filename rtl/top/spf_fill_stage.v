// ============================================================================
// spf_fill_stage.v   Register stage on one back end's fill inputs
// ============================================================================

module spf_fill_stage (
    input  wire         clk,
    input  wire         reset,

    // from the back-end port
    input  wire         be_fl_valid,
    input  wire [5:0]   be_fl_slot,
    input  wire [127:0] be_fl_data,
    input  wire         be_fl_last,
    input  wire         be_fl_error,

    // toward the slice
    output reg          slice_fl_valid,
    output reg  [5:0]   slice_fl_slot,
    output reg  [127:0] slice_fl_data,
    output reg          slice_fl_last,
    output reg          slice_fl_error
);

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            slice_fl_valid <= 1'b0;
        end else begin
            slice_fl_valid <= be_fl_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Beat fields
    // ------------------------------------------------------------------------

    // Taken every cycle, as the slice's own fill input register takes them,
    // so that no enable from the port has to reach a clock gate. The slice
    // reads them only with the valid.
    always @(posedge clk) begin
        slice_fl_slot  <= be_fl_slot;
        slice_fl_data  <= be_fl_data;
        slice_fl_last  <= be_fl_last;
        slice_fl_error <= be_fl_error;
    end

endmodule

// ============================================================================
// spf_slice_inputs.v   Slice input registers
// ============================================================================

module spf_slice_inputs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         lk_valid,
    input  wire [1:0]   lk_op,
    input  wire [41:0]  lk_addr,
    input  wire [7:0]   lk_mask,
    input  wire [12:0]  lk_tag,
    input  wire [15:0]  lk_sector,
    input  wire [4:0]   lk_stream,
    input  wire [1:0]   lk_gen,
    input  wire         lk_tick,

    input  wire         fl_valid,
    input  wire [5:0]   fl_slot,
    input  wire [127:0] fl_data,
    input  wire         fl_last,
    input  wire         fl_error,

    input  wire         dt_credit,

    output reg          reset,

    output reg          lookup_read,
    output reg          lookup_invalidate,
    output reg          lookup_insert,
    output reg  [41:0]  lookup_addr,
    output reg  [167:0] compare_addr,
    output reg  [7:0]   lookup_mask,
    output reg  [12:0]  lookup_tag,
    output reg  [15:0]  lookup_sector,
    output reg  [4:0]   lookup_stream,
    output reg  [1:0]   lookup_gen,
    output reg          tick,

    output reg          fill_valid,
    output reg  [5:0]   fill_slot,
    output reg  [127:0] fill_data,
    output reg          fill_last,
    output reg          fill_error,

    output reg          data_credit
);

    // reset from the top's synchronizer, registered like every other input
    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // ------------------------------------------------------------------------
    // Lookup link
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            lookup_read       <= 1'b0;
            lookup_invalidate <= 1'b0;
            lookup_insert     <= 1'b0;
            tick              <= 1'b0;
        end else begin
            lookup_read       <= lk_valid & (lk_op == 2'd0);
            lookup_invalidate <= lk_valid & (lk_op == 2'd1);
            lookup_insert     <= lk_valid & (lk_op == 2'd2);
            tick              <= lk_tick;
        end
    end

    // Each address bit feeds every slot's compare, so the compare takes four
    // copies, one for each quarter of the slots, to keep the fan-out short.
    always @(posedge clk) begin
        compare_addr <= {4{lk_addr}};
    end

    always @(posedge clk) begin
        lookup_addr   <= lk_addr;
        lookup_mask   <= lk_mask;
        lookup_tag    <= lk_tag;
        lookup_sector <= lk_sector;
        lookup_stream <= lk_stream;
        lookup_gen    <= lk_gen;
    end

    // ------------------------------------------------------------------------
    // Fill link and data credits
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            fill_valid  <= 1'b0;
            data_credit <= 1'b0;
        end else begin
            fill_valid  <= fl_valid;
            data_credit <= dt_credit;
        end
    end

    always @(posedge clk) begin
        fill_slot  <= fl_slot;
        fill_data  <= fl_data;
        fill_last  <= fl_last;
        fill_error <= fl_error;
    end

endmodule

// ============================================================================
// spf_link_stage.v   Register stage beside one slice
// ============================================================================

module spf_link_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // slice reset
    input  wire         rst_n,
    input  wire         core_rst_n,
    output reg          slice_rst_n,

    // toward the slice
    input  wire         core_lk_valid,
    input  wire [1:0]   core_lk_op,
    input  wire [41:0]  core_lk_addr,
    input  wire [7:0]   core_lk_mask,
    input  wire [12:0]  core_lk_tag,
    input  wire [15:0]  core_lk_sector,
    input  wire [4:0]   core_lk_stream,
    input  wire [1:0]   core_lk_gen,
    input  wire         core_lk_tick,
    input  wire         core_dt_credit,

    output reg          slice_lk_valid,
    output reg  [1:0]   slice_lk_op,
    output reg  [41:0]  slice_lk_addr,
    output reg  [7:0]   slice_lk_mask,
    output reg  [12:0]  slice_lk_tag,
    output reg  [15:0]  slice_lk_sector,
    output reg  [4:0]   slice_lk_stream,
    output reg  [1:0]   slice_lk_gen,
    output reg          slice_lk_tick,
    output reg          slice_dt_credit,

    // from the slice
    input  wire         slice_rs_valid,
    input  wire [7:0]   slice_rs_pend,
    input  wire [7:0]   slice_rs_miss,
    input  wire [3:0]   slice_rs_credit,
    input  wire         slice_dt_valid,
    input  wire         slice_dt_miss,
    input  wire [127:0] slice_dt_data,
    input  wire [12:0]  slice_dt_tag,
    input  wire [15:0]  slice_dt_sector,
    input  wire         slice_dt_last,
    input  wire         slice_ev_valid,
    input  wire         slice_ev_kind,
    input  wire [4:0]   slice_ev_stream,
    input  wire [1:0]   slice_ev_gen,
    input  wire         slice_ev_fill_error,
    input  wire         slice_ev_timeout,

    output reg          core_rs_valid,
    output reg  [7:0]   core_rs_pend,
    output reg  [7:0]   core_rs_miss,
    output reg  [3:0]   core_rs_credit,
    output reg          core_dt_valid,
    output reg          core_dt_miss,
    output reg  [127:0] core_dt_data,
    output reg  [12:0]  core_dt_tag,
    output reg  [15:0]  core_dt_sector,
    output reg          core_dt_last,
    output reg          core_ev_valid,
    output reg          core_ev_kind,
    output reg  [4:0]   core_ev_stream,
    output reg  [1:0]   core_ev_gen,
    output reg          core_ev_fill_error,
    output reg          core_ev_timeout
);

    // ------------------------------------------------------------------------
    // Slice reset
    // ------------------------------------------------------------------------

    // One more stage of the core synchronizer, beside the slice. Assertion
    // still follows rst_n at once, and release reaches the slice one cycle
    // after the top, three cycles before its first operation can. The slice
    // gates its back-end handshakes with this pin, so the long route from
    // the corner stays off those output paths.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_rst_n <= 1'b0;
        end else begin
            slice_rst_n <= core_rst_n;
        end
    end

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            slice_lk_valid     <= 1'b0;
            slice_lk_tick      <= 1'b0;
            slice_dt_credit    <= 1'b0;
            core_rs_valid      <= 1'b0;
            core_rs_credit     <= 4'd0;
            core_dt_valid      <= 1'b0;
            core_ev_valid      <= 1'b0;
            core_ev_fill_error <= 1'b0;
            core_ev_timeout    <= 1'b0;
        end else begin
            slice_lk_valid     <= core_lk_valid;
            slice_lk_tick      <= core_lk_tick;
            slice_dt_credit    <= core_dt_credit;
            core_rs_valid      <= slice_rs_valid;
            core_rs_credit     <= slice_rs_credit;
            core_dt_valid      <= slice_dt_valid;
            core_ev_valid      <= slice_ev_valid;
            core_ev_fill_error <= slice_ev_fill_error;
            core_ev_timeout    <= slice_ev_timeout;
        end
    end

    // ------------------------------------------------------------------------
    // Fields, loaded only with their valid
    // ------------------------------------------------------------------------

    // Loading with the valid also keeps the eight stages from holding equal
    // values, which synthesis would otherwise merge across the die.
    wire lookup_clk;
    wire data_clk;

    spf_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (core_lk_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    spf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (slice_dt_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge lookup_clk) begin
        slice_lk_op     <= core_lk_op;
        slice_lk_addr   <= core_lk_addr;
        slice_lk_mask   <= core_lk_mask;
        slice_lk_tag    <= core_lk_tag;
        slice_lk_sector <= core_lk_sector;
        slice_lk_stream <= core_lk_stream;
        slice_lk_gen    <= core_lk_gen;
    end

    always @(posedge data_clk) begin
        core_dt_miss   <= slice_dt_miss;
        core_dt_data   <= slice_dt_data;
        core_dt_tag    <= slice_dt_tag;
        core_dt_sector <= slice_dt_sector;
        core_dt_last   <= slice_dt_last;
    end

    // Result and event fields are taken every cycle, because their valids
    // come through the slice's reset gate, whose delay leaves no time for
    // an enable. Every user qualifies them with the valid.
    always @(posedge clk) begin
        core_rs_pend   <= slice_rs_pend;
        core_rs_miss   <= slice_rs_miss;
        core_ev_kind   <= slice_ev_kind;
        core_ev_stream <= slice_ev_stream;
        core_ev_gen    <= slice_ev_gen;
    end

endmodule

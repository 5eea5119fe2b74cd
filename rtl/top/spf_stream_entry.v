// ============================================================================
// spf_stream_entry.v   One stream-table entry with its window
// ============================================================================

module spf_stream_entry #(
    parameter [4:0] INDEX = 5'd0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // search compare
    input  wire [32:0]  find_high,
    input  wire [32:0]  find_high_less,
    input  wire         find_high_nonzero,
    input  wire [11:0]  find_low,
    output reg          near_q,
    output reg          equal_q,
    output reg  [11:0]  distance_q,

    // search update
    input  wire         update,
    input  wire         alloc,
    input  wire         confirm,
    input  wire [44:0]  new_start,
    input  wire [15:0]  new_count,
    input  wire [11:0]  new_stride,
    input  wire [7:0]   window_init,

    // recency
    input  wire         touch_valid,
    input  wire         touched,
    input  wire [4:0]   touched_rank,

    // read-ahead position
    input  wire         pos_write,
    input  wire [45:0]  pos_data,
    input  wire [15:0]  offset_data,
    input  wire [7:0]   ahead_data,

    // window events from the eight slices
    input  wire [7:0]   ev_hit,
    input  wire [7:0]   ev_kind,
    input  wire [15:0]  ev_gen,
    input  wire [7:0]   step,
    input  wire [7:0]   lower,
    input  wire [7:0]   upper,

    output reg          valid,
    output reg          confirmed,
    output reg  [1:0]   gen,
    output reg  [15:0]  count,
    output reg  [11:0]  stride,
    output reg  [45:0]  pos,
    output reg  [15:0]  offset,
    output reg  [7:0]   ahead,
    output reg  [7:0]   window,
    output reg  [4:0]   rank,
    output wire         eligible
);

    reg [44:0] start;

    // ------------------------------------------------------------------------
    // Search compare
    // ------------------------------------------------------------------------

    // d = S - start can only lie in 1..4095 when the 4096-sector blocks of
    // S and start are equal or adjacent, so no full-width subtract is needed.
    wire        high_equal = (start[44:12] == find_high);
    wire        high_next  = find_high_nonzero & (start[44:12] == find_high_less);
    wire [12:0] low_diff   = {1'b0, find_low} - {1'b0, start[11:0]};
    wire        near = valid & ((high_equal & ~low_diff[12] & (low_diff[11:0] != 12'd0))
                              | (high_next & low_diff[12]));

    always @(posedge clk) begin
        if (reset) begin
            near_q  <= 1'b0;
            equal_q <= 1'b0;
        end else begin
            near_q  <= near;
            equal_q <= near & (low_diff[11:0] == stride);
        end
    end

    always @(posedge clk) begin
        distance_q <= low_diff[11:0];
    end

    // ------------------------------------------------------------------------
    // Search fields
    // ------------------------------------------------------------------------

    wire search_clk;

    spf_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (update | reset),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always @(posedge search_clk) begin
        if (reset) begin
            valid     <= 1'b0;
            confirmed <= 1'b0;
            gen       <= 2'd0;
        end else begin
            valid     <= 1'b1;
            confirmed <= confirm;
            gen       <= alloc ? gen + 2'd1 : gen;
        end
    end

    always @(posedge search_clk) begin
        start  <= new_start;
        count  <= new_count;
        stride <= alloc ? 12'd0 : new_stride;
    end

    // ------------------------------------------------------------------------
    // Recency rank
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            rank <= INDEX;
        end else if (touch_valid) begin
            if (touched) begin
                rank <= 5'd0;
            end else if (rank < touched_rank) begin
                rank <= rank + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-ahead position
    // ------------------------------------------------------------------------

    wire position_clk;

    spf_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (pos_write | reset),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk) begin
        pos    <= pos_data;
        offset <= offset_data;
        ahead  <= ahead_data;
    end

    assign eligible = valid & confirmed & (ahead < window) & ~pos[45];

    // ------------------------------------------------------------------------
    // Depth controller
    // ------------------------------------------------------------------------

    reg       late_q;
    reg [3:0] unused_q;
    reg       alloc_q;

    wire [7:0] match;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_event
            assign match[k] = ev_hit[k] & (ev_gen[k*2 +: 2] == gen);
        end
    endgenerate

    wire [7:0] late_match   = match & ~ev_kind;
    wire [7:0] unused_match = match & ev_kind;
    wire [3:0] unused_count = {3'd0, unused_match[0]} + {3'd0, unused_match[1]}
                            + {3'd0, unused_match[2]} + {3'd0, unused_match[3]}
                            + {3'd0, unused_match[4]} + {3'd0, unused_match[5]}
                            + {3'd0, unused_match[6]} + {3'd0, unused_match[7]};

    always @(posedge clk) begin
        if (reset) begin
            late_q   <= 1'b0;
            unused_q <= 4'd0;
            alloc_q  <= 1'b0;
        end else begin
            late_q   <= |late_match;
            unused_q <= unused_count;
            alloc_q  <= update & alloc;
        end
    end

    // Counts taken one cycle before an allocation belong to the previous
    // stream, so they are dropped.
    wire       adjust  = (late_q | (unused_q != 4'd0)) & ~alloc_q;
    wire [9:0] raised  = {2'd0, window} + {2'd0, step};
    wire [9:0] lowered = {2'd0, window} - {6'd0, unused_q};
    wire [9:0] moved   = late_q ? raised : lowered;
    wire       too_low = moved[9] | (moved[8:0] < {1'b0, lower});
    wire [8:0] floored = too_low ? {1'b0, lower} : moved[8:0];
    wire [7:0] limited = (floored > {1'b0, upper}) ? upper : floored[7:0];

    wire window_clk;

    spf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((update & alloc) | adjust | reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window <= (update & alloc) ? window_init : limited;
    end

endmodule

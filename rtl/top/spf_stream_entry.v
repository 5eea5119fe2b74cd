// ============================================================================
// spf_stream_entry.v   One stream-table entry with its window
// ============================================================================

module spf_stream_entry #(
    parameter [4:0] INDEX = 5'd0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // block compare, a stage ahead of the search compare
    input  wire [32:0]  block,
    input  wire         block_equal_new,
    input  wire         block_next_new,

    // search compare
    input  wire [11:0]  find_low,
    output reg          near_q,
    output reg          equal_q,
    output reg  [11:0]  distance_q,

    // search update, with this entry's own match after forwarding
    input  wire         update,
    input  wire         near_now,
    input  wire         equal_now,
    input  wire [11:0]  distance_now,
    input  wire [44:0]  new_start,
    input  wire [32:0]  new_start_more,
    input  wire         new_start_last,
    input  wire [15:0]  new_count,
    input  wire [7:0]   window_init,

    // allocation of the cycle before
    input  wire         allocated,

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
    input  wire         lower_above,

    output reg          valid,
    output reg          confirmed,
    output reg  [1:0]   gen,
    output reg  [15:0]  count,
    output reg  [11:0]  stride,
    output reg  [45:0]  pos,
    output reg  [15:0]  offset,
    output reg  [7:0]   ahead,
    output reg  [7:0]   window_read,
    output reg  [4:0]   rank,
    input  wire         enable,
    output reg          eligible
);

    reg [44:0] start;
    reg [7:0]  window;
    reg [32:0] start_more;
    reg        start_last;
    reg [11:0] next_low;

    // ------------------------------------------------------------------------
    // Search compare
    // ------------------------------------------------------------------------

    // a < b over 12 bits, as a tree of four levels
    function lower12;
        input [11:0] a;
        input [11:0] b;
        reg   [15:0] below;
        reg   [15:0] equal;
        integer      level;
        integer      j;
        begin
            below = {4'd0, ~a & b};
            equal = {4'hf, ~(a ^ b)};
            for (level = 1; level < 16; level = level * 2) begin
                for (j = 0; j + level < 16; j = j + 2 * level) begin
                    below[j] = below[j + level] | (equal[j + level] & below[j]);
                    equal[j] = equal[j + level] & equal[j];
                end
            end
            lower12 = below[0];
        end
    endfunction

    // d = S - start can only lie in 1..4095 when the 4096-sector blocks of
    // S and start are equal or adjacent, so no full-width subtract is needed.
    // The blocks are compared a cycle ahead, against start as it will stand
    // in the search cycle. An update in that cycle writes start, so the
    // table's compare against the written start is taken instead. The next
    // block after start is stored beside it, so that both compares read
    // registers alone, with a flag for the last block, which has none.
    reg high_equal;
    reg high_next;

    always @(posedge clk) begin
        high_equal <= update ? block_equal_new : (start[44:12] == block);
        high_next  <= update ? block_next_new : ~start_last & (start_more == block);
    end

    wire        low_above  = lower12(start[11:0], find_low);
    wire        low_below  = lower12(find_low, start[11:0]);
    wire        near       = valid & ((high_equal & low_above) | (high_next & low_below));
    wire [11:0] low_diff;
    wire        low_carry;

    spf_adder #(
        .WIDTH (12)
    ) u_low_diff (
        .a         (find_low),
        .b         (~start[11:0]),
        .carry_in  (1'b1),
        .sum       (low_diff),
        .carry_out (low_carry)
    );

    always @(posedge clk) begin
        if (reset) begin
            near_q  <= 1'b0;
            equal_q <= 1'b0;
        end else begin
            near_q  <= near;
            equal_q <= near & (find_low == next_low);
        end
    end

    always @(posedge clk) begin
        distance_q <= low_diff;
    end

    // ------------------------------------------------------------------------
    // Search fields
    // ------------------------------------------------------------------------

    wire alloc = ~near_now;
    wire search_clk;

    spf_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (update | reset),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // The event compares read a copy of the generation, because the
    // table's read ports put a long wire on the register itself.
    reg [1:0] event_gen_ref;

    always @(posedge search_clk) begin
        if (reset) begin
            valid         <= 1'b0;
            confirmed     <= 1'b0;
            gen           <= 2'd0;
            event_gen_ref <= 2'd0;
        end else begin
            valid         <= 1'b1;
            confirmed     <= equal_now;
            gen           <= alloc ? gen + 2'd1 : gen;
            event_gen_ref <= alloc ? gen + 2'd1 : gen;
        end
    end

    // The low bits that a command one stride on will start at are kept
    // beside the stride, so that the search compares them with S directly
    // instead of comparing the stride with the difference.
    wire [11:0] new_stride = alloc ? 12'd0 : distance_now;

    always @(posedge search_clk) begin
        start      <= new_start;
        start_more <= new_start_more;
        start_last <= new_start_last;
        count      <= new_count;
        stride     <= new_stride;
        next_low   <= new_start[11:0] + new_stride;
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

    // The issuer picks from the eligibility of the cycle before.
    always @(posedge clk) begin
        if (reset) begin
            eligible <= 1'b0;
        end else begin
            eligible <= enable & valid & confirmed & (ahead < window) & ~pos[45];
        end
    end

    // ------------------------------------------------------------------------
    // Depth controller
    // ------------------------------------------------------------------------

    reg       adjust_q;
    reg [8:0] addend_q;
    reg       carry_q;

    wire [7:0] match;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_event
            assign match[k] = ev_hit[k] & (ev_gen[k*2 +: 2] == event_gen_ref);
        end
    endgenerate

    wire [7:0] late_match   = match & ~ev_kind;
    wire [7:0] unused_match = match & ev_kind;

    // unused evictions counted as a tree of pairs
    wire [1:0] pair_0   = {1'b0, unused_match[0]} + {1'b0, unused_match[1]};
    wire [1:0] pair_1   = {1'b0, unused_match[2]} + {1'b0, unused_match[3]};
    wire [1:0] pair_2   = {1'b0, unused_match[4]} + {1'b0, unused_match[5]};
    wire [1:0] pair_3   = {1'b0, unused_match[6]} + {1'b0, unused_match[7]};
    wire [2:0] quad_0   = {1'b0, pair_0} + {1'b0, pair_1};
    wire [2:0] quad_1   = {1'b0, pair_2} + {1'b0, pair_3};
    wire [3:0] unused_count = {1'b0, quad_0} + {1'b0, quad_1};

    // A late hit raises the window by the step, else it falls by the
    // unused evictions. The signed addend is registered, a negative one
    // as its complement with the carry apart.
    always @(posedge clk) begin
        if (reset) begin
            adjust_q <= 1'b0;
            addend_q <= 9'd0;
            carry_q  <= 1'b0;
        end else begin
            adjust_q <= (|late_match) | (unused_count != 4'd0);
            addend_q <= (|late_match) ? {1'b0, step} : {5'h1f, ~unused_count};
            carry_q  <= ~(|late_match);
        end
    end

    // The initial window is written a cycle after the allocation. Counts
    // taken in the allocation cycle belong to the previous stream, so they
    // are dropped then. Both limits are compared at once, and
    // the maximum wins when the limits cross.
    wire       adjust = adjust_q & ~allocated;
    wire [9:0] moved;
    wire       moved_carry;

    spf_prefix_adder #(
        .WIDTH (10)
    ) u_moved (
        .a         ({2'd0, window}),
        .b         ({addend_q[8], addend_q}),
        .carry_in  (carry_q),
        .sum       (moved),
        .carry_out (moved_carry)
    );

    wire       too_low  = moved[9] | lower12({3'd0, moved[8:0]}, {4'd0, lower});
    wire       too_high = ~moved[9] & lower12({4'd0, upper}, {3'd0, moved[8:0]});
    wire [7:0] limited  = (too_high | (too_low & lower_above)) ? upper
                        : too_low ? lower
                        : moved[7:0];

    // A WINDOW write can leave a stored window outside the new limits, so
    // the gate also opens then. With no event pending, moved equals the
    // window, and it is pulled inside two cycles after the write.
    wire outside = valid & ((window > upper) | ((window < lower) & (window != upper)));

    wire window_clk;

    spf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (allocated | adjust | outside | reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // The register and issuer reads take a copy, so that their long wires
    // stay off the window's own update.
    always @(posedge window_clk) begin
        if (reset) begin
            window      <= 8'd0;
            window_read <= 8'd0;
        end else begin
            window      <= allocated ? window_init : limited;
            window_read <= allocated ? window_init : limited;
        end
    end

endmodule

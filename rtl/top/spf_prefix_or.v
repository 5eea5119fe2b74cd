// ============================================================================
// spf_prefix_or.v   Prefix OR in log2 levels of kept gates
// ============================================================================

module spf_prefix_or #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] bits,
    output wire [WIDTH-1:0] any_at_or_below
);

    // Each merged bit is a kept wire, because synthesis otherwise folds the
    // prefix back into a chain of OR gates where its estimate shows time.
    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] spread [0:LEVELS];

    assign spread[0] = bits;

    genvar level;
    genvar n;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (n = 0; n < WIDTH; n = n + 1) begin : g_bit
                if (n >= (1 << level)) begin : g_merge
                    (* keep *) wire merged;

                    assign merged               = spread[level][n] | spread[level][n - (1 << level)];
                    assign spread[level+1][n]   = merged;
                end else begin : g_pass
                    assign spread[level+1][n] = spread[level][n];
                end
            end
        end
    endgenerate

    assign any_at_or_below = spread[LEVELS];

endmodule

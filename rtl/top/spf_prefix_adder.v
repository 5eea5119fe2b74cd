// ============================================================================
// spf_prefix_adder.v   Parallel-prefix adder for late sums
// ============================================================================

module spf_prefix_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    // The carries are formed in log2(WIDTH) levels of generate and
    // propagate pairs. Each merged pair is a kept wire, because synthesis
    // otherwise folds the network back into a ripple chain where its own
    // estimate shows time to spare, and placed wires then take that time.
    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] half = a ^ b;

    wire [WIDTH-1:0] generate_bit  = (a & b) | {{(WIDTH - 1){1'b0}}, half[0] & carry_in};
    wire [WIDTH-1:0] propagate_bit = half;

    wire [WIDTH-1:0] group_generate  [0:LEVELS];
    wire [WIDTH-1:0] group_propagate [0:LEVELS];

    assign group_generate[0]  = generate_bit;
    assign group_propagate[0] = propagate_bit;

    // Kogge-Stone levels
    genvar level;
    genvar n;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (n = 0; n < WIDTH; n = n + 1) begin : g_bit
                if (n >= (1 << level)) begin : g_merge
                    (* keep *) wire merged_generate;

                    assign merged_generate = group_generate[level][n]
                                           | (group_propagate[level][n] & group_generate[level][n - (1 << level)]);
                    assign group_generate[level+1][n] = merged_generate;

                    // Propagate is read only by merges of later levels.
                    if (n >= (2 << level) && level + 1 < LEVELS) begin : g_propagate
                        (* keep *) wire merged_propagate;

                        assign merged_propagate = group_propagate[level][n] & group_propagate[level][n - (1 << level)];
                        assign group_propagate[level+1][n] = merged_propagate;
                    end else begin : g_unread
                        assign group_propagate[level+1][n] = 1'b0;
                    end
                end else begin : g_pass
                    assign group_generate[level+1][n]  = group_generate[level][n];
                    assign group_propagate[level+1][n] = group_propagate[level][n];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = group_generate[LEVELS];

    assign sum       = half ^ {carry[WIDTH-2:0], carry_in};
    assign carry_out = carry[WIDTH-1];

endmodule

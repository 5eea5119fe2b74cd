// ============================================================================
// spf_adder.v   Carry-select adder in eight-bit blocks
// ============================================================================

module spf_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    localparam BLOCKS = (WIDTH + 7) / 8;
    localparam PADDED = BLOCKS * 8;

    wire [PADDED-1:0] a_wide = {{(PADDED - WIDTH){1'b0}}, a};
    wire [PADDED-1:0] b_wide = {{(PADDED - WIDTH){1'b0}}, b};
    wire [PADDED-1:0] sum_wide;
    wire [BLOCKS:0]   carry;

    assign carry[0] = carry_in;

    // Each block adds for both carries, and the carry only selects.
    genvar n;
    generate
        for (n = 0; n < BLOCKS; n = n + 1) begin : g_block
            wire [8:0] sum_zero = {1'b0, a_wide[n*8 +: 8]} + {1'b0, b_wide[n*8 +: 8]};
            wire [8:0] sum_one  = {1'b0, a_wide[n*8 +: 8]} + {1'b0, b_wide[n*8 +: 8]} + 9'd1;

            assign sum_wide[n*8 +: 8] = carry[n] ? sum_one[7:0] : sum_zero[7:0];
            assign carry[n+1]         = carry[n] ? sum_one[8] : sum_zero[8];
        end
    endgenerate

    assign sum = sum_wide[WIDTH-1:0];

    // Past a padded width the carry is bit WIDTH of the padded sum.
    generate
        if (PADDED == WIDTH) begin : g_carry_full
            assign carry_out = carry[BLOCKS];
        end else begin : g_carry_padded
            assign carry_out = sum_wide[WIDTH];
        end
    endgenerate

endmodule

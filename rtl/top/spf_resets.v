// ============================================================================
// spf_resets.v   Reset synchronizers and cross-domain reset copies
// ============================================================================

module spf_resets (
    input  wire clk,
    input  wire rst_n,
    input  wire hclk,
    input  wire hresetn,

    output wire core_rst_n,
    output wire core_reset,
    output wire fabric_reset,
    output wire fabric_in_reset_core,
    output wire core_in_reset_fabric
);

    wire fabric_rst_n;
    wire fabric_rst_n_core;
    wire core_rst_n_fabric;

    // ------------------------------------------------------------------------
    // Own-domain synchronizers
    // ------------------------------------------------------------------------

    spf_reset_sync u_core_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    spf_reset_sync u_fabric_sync (
        .clk         (hclk),
        .async_rst_n (hresetn),
        .sync_rst_n  (fabric_rst_n)
    );

    // ------------------------------------------------------------------------
    // Copies in the other domain
    // ------------------------------------------------------------------------

    // Both edges go through two stages. The copies have no reset of their
    // own, so each follows the other domain's reset and nothing else, and a
    // fabric access right after a fabric reset sees the true core state.
    spf_sync2 u_fabric_to_core (
        .clk         (clk),
        .reset       (1'b0),
        .reset_value (1'b0),
        .async_in    (fabric_rst_n),
        .sync_out    (fabric_rst_n_core)
    );

    spf_sync2 u_core_to_fabric (
        .clk         (hclk),
        .reset       (1'b0),
        .reset_value (1'b0),
        .async_in    (core_rst_n),
        .sync_out    (core_rst_n_fabric)
    );

    assign core_reset           = ~core_rst_n;
    assign fabric_reset         = ~fabric_rst_n;
    assign fabric_in_reset_core = ~fabric_rst_n_core;
    assign core_in_reset_fabric = ~core_rst_n_fabric;

endmodule

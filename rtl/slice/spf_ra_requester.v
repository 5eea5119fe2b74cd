// ============================================================================
// spf_ra_requester.v   Read-ahead requests to the back end
// ============================================================================

module spf_ra_requester #(
    parameter SLOTS = 48
) (
    input  wire               clk,
    input  wire               reset,

    input  wire [SLOTS-1:0]   slot_pending,
    input  wire [SLOTS-1:0]   field_slots,
    input  wire [42*SLOTS-1:0] slot_address,

    input  wire               ra_ready,
    output reg                ra_valid,
    output reg  [5:0]         ra_slot,
    output reg  [41:0]        ra_addr
);

    // A slot counts as requested from the edge that loads it into the output
    // register, which keeps it out of the next choice. A new allocation
    // waits one cycle, until its address has reached the slot.
    reg  [SLOTS-1:0] requested;
    wire [SLOTS-1:0] waiting = slot_pending & ~requested & ~field_slots;

    // ------------------------------------------------------------------------
    // Lowest waiting slot
    // ------------------------------------------------------------------------

    reg  [SLOTS-1:0] below;
    wire [SLOTS-1:0] chosen = waiting & ~below;
    reg  [5:0]       chosen_slot;
    reg  [41:0]      chosen_address;
    integer          index;

    // prefix OR in log2(SLOTS) steps
    always @(*) begin
        below = waiting << 1;
        for (index = 1; index < SLOTS; index = index * 2) begin
            below = below | (below << index);
        end
    end

    always @(*) begin
        chosen_slot    = 6'd0;
        chosen_address = 42'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            chosen_slot    = chosen_slot | (index[5:0] & {6{chosen[index]}});
            chosen_address = chosen_address | (slot_address[42*index +: 42] & {42{chosen[index]}});
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The register loads only while empty, so ra_ready reaches nothing but
    // the clearing of ra_valid. A request then leaves at most every second
    // cycle, far above the rate at which fills can return.
    wire load = ~ra_valid & (|waiting);

    always @(posedge clk) begin
        if (reset) begin
            ra_valid  <= 1'b0;
            requested <= {SLOTS{1'b0}};
        end else begin
            ra_valid  <= ra_valid ? ~ra_ready : (|waiting);
            requested <= (requested | (chosen & {SLOTS{load}})) & ~field_slots;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            ra_slot <= chosen_slot;
            ra_addr <= chosen_address;
        end
    end

endmodule

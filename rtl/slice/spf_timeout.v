// ============================================================================
// spf_timeout.v   Pending ages and fill time-out
// ============================================================================

module spf_timeout #(
    parameter SLOTS = 48
) (
    input  wire               clk,
    input  wire               reset,

    input  wire               tick,
    input  wire [SLOTS-1:0]   slot_pending,
    input  wire [SLOTS-1:0]   slot_stale,
    input  wire [SLOTS-1:0]   slot_busy,
    input  wire [SLOTS-1:0]   field_slots,

    input  wire [SLOTS-1:0]   complete_slots,
    input  wire [SLOTS-1:0]   error_slots,
    input  wire               head_end,
    input  wire [5:0]         head_slot,

    output reg                timeout_valid,
    output reg  [5:0]         timeout_slot,
    output reg  [SLOTS-1:0]   timeout_slots
);

    integer slot;
    integer step;

    reg  [2*SLOTS-1:0] age;
    reg  [SLOTS-1:0]   expired;

    wire [SLOTS-1:0] done_now   = complete_slots | error_slots;
    wire [SLOTS-1:0] timing_now = timeout_slots;
    reg  [SLOTS-1:0] head_now;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            head_now[slot] = head_end & (head_slot == slot[5:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Ages
    // ------------------------------------------------------------------------

    // The slot being timed out now still reads as not stale, so it is kept
    // from expiring a second time. A slot allocated at the last edge may
    // still hold the age and due flag of its previous fill, which are
    // ignored and cleared in this cycle.
    reg  [SLOTS-1:0] expire;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            expire[slot] = tick & slot_pending[slot] & (age[2*slot +: 2] == 2'd3)
                         & (~slot_stale[slot] | slot_busy[slot]) & ~timing_now[slot] & ~field_slots[slot];
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (reset | ~slot_pending[slot] | field_slots[slot]) begin
                age[2*slot +: 2] <= 2'd0;
            end else if (tick & (age[2*slot +: 2] != 2'd3)) begin
                age[2*slot +: 2] <= age[2*slot +: 2] + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // One time-out a cycle
    // ------------------------------------------------------------------------

    // A slot whose fill ends now is left to its fill. The lowest due slot
    // also waits while its last beat is at the fill buffer head, which may
    // end the fill at the next edge. That test follows the search, so the
    // head's slot decode stays off the search, and no other slot goes first.
    wire [SLOTS-1:0] waiting = expired & slot_pending & ~done_now & ~field_slots;
    reg  [SLOTS-1:0] below;
    wire [SLOTS-1:0] chosen = waiting & ~below;
    wire             held   = |(chosen & head_now);
    wire             fire   = (|waiting) & ~held;
    reg  [5:0]       chosen_slot;

    always @(*) begin
        below = waiting << 1;
        for (step = 1; step < SLOTS; step = step * 2) begin
            below = below | (below << step);
        end
        chosen_slot = 6'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            chosen_slot = chosen_slot | (slot[5:0] & {6{chosen[slot]}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            expired       <= {SLOTS{1'b0}};
            timeout_valid <= 1'b0;
            timeout_slots <= {SLOTS{1'b0}};
        end else begin
            expired       <= slot_pending & ~(chosen & {SLOTS{fire}}) & ~field_slots & (expired | expire);
            timeout_valid <= fire;
            timeout_slots <= chosen & {SLOTS{fire}};
        end
    end

    always @(posedge clk) begin
        timeout_slot <= chosen_slot;
    end

endmodule

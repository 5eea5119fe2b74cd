// ============================================================================
// spf_read_queue.v   Queued and parked sector reads
// ============================================================================

module spf_read_queue #(
    parameter BANKS = 6
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    input  wire               result_read,
    input  wire [7:0]         result_hit,
    input  wire [7:0]         result_pend,
    input  wire [47:0]        result_slot,
    input  wire [12:0]        result_tag,
    input  wire [15:0]        result_base,
    input  wire [38:0]        result_stripe,
    input  wire [7:0]         bypass_sector,
    input  wire               bypass_taken,

    input  wire               done_valid,
    input  wire               done_error,
    input  wire [5:0]         done_slot,
    input  wire               timeout_valid,
    input  wire [5:0]         timeout_slot,

    output wire               candidate_valid,
    output wire               candidate_forward,
    output wire [5:0]         candidate_slot,
    output wire [12:0]        candidate_tag,
    output wire [15:0]        candidate_base,
    output wire [2:0]         candidate_offset,
    output wire [38:0]        candidate_stripe,
    output wire [BANKS-1:0]   ready_banks,
    input  wire               queue_take,

    output reg  [1:0]         credit_count
);

    localparam ENTRIES = 8;

    integer entry;
    integer sector;
    integer step;
    integer bank;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    // An entry holds one read operation: its tag, base and stripe unit, and
    // for each of its eight sectors the slot and the sector's state.
    reg  [7:0]         live    [0:ENTRIES-1];
    reg  [7:0]         ready   [0:ENTRIES-1];
    reg  [7:0]         forward [0:ENTRIES-1];

    wire [47:0]        entry_slot   [0:ENTRIES-1];
    wire [12:0]        entry_tag    [0:ENTRIES-1];
    wire [15:0]        entry_base   [0:ENTRIES-1];
    wire [38:0]        entry_stripe [0:ENTRIES-1];

    reg  [ENTRIES-1:0] occupied;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            occupied[entry] = |live[entry];
        end
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // The top spends one credit an operation, so a read always finds a free
    // entry. A hit taken by the bypass needs no sector, and an operation
    // left with none takes no entry.
    wire [7:0] queued_sectors = result_hit | result_pend;
    wire       queued_any     = |queued_sectors;
    wire [7:0] skip           = bypass_sector & {8{bypass_taken}};
    wire [7:0] request        = queued_sectors & ~skip;
    wire       request_any    = |request;

    reg  [ENTRIES-1:0] free_before;
    wire [ENTRIES-1:0] first_free = ~occupied & ~free_before;
    wire [ENTRIES-1:0] allocate   = first_free & {ENTRIES{request_any}};

    always @(*) begin
        free_before[0] = 1'b0;
        for (entry = 1; entry < ENTRIES; entry = entry + 1) begin
            free_before[entry] = free_before[entry-1] | ~occupied[entry-1];
        end
    end

    // Fill events of this cycle on each sector's slot, for entries made now.
    // The lookup saw the slot before these events, so the new entry takes
    // them as a parked entry would.
    reg  [7:0] sector_complete;
    reg  [7:0] sector_fail;

    always @(*) begin
        for (sector = 0; sector < 8; sector = sector + 1) begin
            sector_complete[sector] = done_valid & ~done_error & (result_slot[6*sector +: 6] == done_slot);
            sector_fail[sector]     = (done_valid & done_error & (result_slot[6*sector +: 6] == done_slot))
                                    | (timeout_valid & (result_slot[6*sector +: 6] == timeout_slot));
        end
    end

    wire [7:0] sector_ready   = result_hit | (result_pend & sector_complete);
    wire [7:0] sector_forward = result_pend & sector_fail;

    // Every free entry loads while a result needs entries, because a free
    // entry's fields are never read. The gate enable then comes from
    // registers alone, and live marks the sectors really taken.
    genvar gate;
    generate
        for (gate = 0; gate < ENTRIES; gate = gate + 1) begin : g_entry
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((~occupied[gate] & queued_any) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [47:0] slot;
            reg [12:0] tag;
            reg [15:0] base;
            reg [38:0] stripe;

            always @(posedge entry_clk) begin
                slot   <= result_slot;
                tag    <= result_tag;
                base   <= result_base;
                stripe <= result_stripe;
            end

            assign entry_slot[gate]   = slot;
            assign entry_tag[gate]    = tag;
            assign entry_base[gate]   = base;
            assign entry_stripe[gate] = stripe;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks of ready sectors
    // ------------------------------------------------------------------------

    // The fill receiver keeps off every bank that a ready sector could start
    // on, so it never waits for the engine's pick.
    reg  [BANKS-1:0] waiting_banks;

    always @(*) begin
        waiting_banks = {BANKS{1'b0}};
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            for (sector = 0; sector < 8; sector = sector + 1) begin
                for (bank = 0; bank < BANKS; bank = bank + 1) begin
                    waiting_banks[bank] = waiting_banks[bank]
                                        | (live[entry][sector] & ready[entry][sector]
                                           & (entry_slot[entry][6*sector+3 +: 3] == bank[2:0]));
                end
            end
        end
    end

    assign ready_banks = waiting_banks;

    // ------------------------------------------------------------------------
    // Candidate for the read engine
    // ------------------------------------------------------------------------

    // Entries take turns, and within an entry the lowest sector goes first.
    reg  [7:0]         eligible     [0:ENTRIES-1];
    reg  [7:0]         lowest       [0:ENTRIES-1];
    reg  [ENTRIES-1:0] entry_ready;
    reg  [5:0]         lowest_slot  [0:ENTRIES-1];
    reg  [2:0]         lowest_index [0:ENTRIES-1];
    reg  [ENTRIES-1:0] lowest_forward;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            eligible[entry]       = live[entry] & (ready[entry] | forward[entry]);
            entry_ready[entry]    = |eligible[entry];
            lowest[entry]         = eligible[entry] & ~(eligible[entry] << 1) & ~(eligible[entry] << 2)
                                  & ~(eligible[entry] << 3) & ~(eligible[entry] << 4)
                                  & ~(eligible[entry] << 5) & ~(eligible[entry] << 6)
                                  & ~(eligible[entry] << 7);
            lowest_slot[entry]    = 6'd0;
            lowest_index[entry]   = 3'd0;
            lowest_forward[entry] = 1'b0;
            for (sector = 0; sector < 8; sector = sector + 1) begin
                lowest_slot[entry]    = lowest_slot[entry]  | (entry_slot[entry][6*sector +: 6] & {6{lowest[entry][sector]}});
                lowest_index[entry]   = lowest_index[entry] | (sector[2:0] & {3{lowest[entry][sector]}});
                lowest_forward[entry] = lowest_forward[entry] | (forward[entry][sector] & lowest[entry][sector]);
            end
        end
    end

    reg  [ENTRIES-1:0] upper;
    wire [ENTRIES-1:0] ready_upper = entry_ready & upper;
    wire               use_upper   = |ready_upper;
    wire [ENTRIES-1:0] search      = use_upper ? ready_upper : entry_ready;
    reg  [ENTRIES-1:0] preceded;
    wire [ENTRIES-1:0] candidate   = search & ~preceded;

    always @(*) begin
        preceded = search << 1;
        for (step = 1; step < ENTRIES; step = step * 2) begin
            preceded = preceded | (preceded << step);
        end
    end

    reg              pick_forward;
    reg  [5:0]       pick_slot;
    reg  [12:0]      pick_tag;
    reg  [15:0]      pick_base;
    reg  [2:0]       pick_offset;
    reg  [38:0]      pick_stripe;

    always @(*) begin
        pick_forward = 1'b0;
        pick_slot    = 6'd0;
        pick_tag     = 13'd0;
        pick_base    = 16'd0;
        pick_offset  = 3'd0;
        pick_stripe  = 39'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            pick_forward = pick_forward | (lowest_forward[entry] & candidate[entry]);
            pick_slot    = pick_slot    | (lowest_slot[entry]    & {6{candidate[entry]}});
            pick_tag     = pick_tag     | (entry_tag[entry]      & {13{candidate[entry]}});
            pick_base    = pick_base    | (entry_base[entry]     & {16{candidate[entry]}});
            pick_offset  = pick_offset  | (lowest_index[entry]   & {3{candidate[entry]}});
            pick_stripe  = pick_stripe  | (entry_stripe[entry]   & {39{candidate[entry]}});
        end
    end

    assign candidate_valid   = |entry_ready;
    assign candidate_forward = pick_forward;
    assign candidate_slot    = pick_slot;
    assign candidate_tag     = pick_tag;
    assign candidate_base    = pick_base;
    assign candidate_offset  = pick_offset;
    assign candidate_stripe  = pick_stripe;

    // the pointer moves past the entry taken; an empty mask means entry 0
    always @(posedge clk) begin
        if (reset) begin
            upper <= {ENTRIES{1'b1}};
        end else if (queue_take) begin
            upper <= preceded;
        end
    end

    // ------------------------------------------------------------------------
    // Fill and time-out effects
    // ------------------------------------------------------------------------

    // Parked sectors follow the fill events of their slot.
    reg  [7:0] complete_hit [0:ENTRIES-1];
    reg  [7:0] fail_hit     [0:ENTRIES-1];
    reg  [7:0] parked       [0:ENTRIES-1];
    reg  [7:0] taken        [0:ENTRIES-1];

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            for (sector = 0; sector < 8; sector = sector + 1) begin
                complete_hit[entry][sector] = done_valid & ~done_error
                                            & (entry_slot[entry][6*sector +: 6] == done_slot);
                fail_hit[entry][sector]     = (done_valid & done_error & (entry_slot[entry][6*sector +: 6] == done_slot))
                                            | (timeout_valid & (entry_slot[entry][6*sector +: 6] == timeout_slot));
            end
            parked[entry] = live[entry] & ~ready[entry] & ~forward[entry];
            taken[entry]  = lowest[entry] & {8{candidate[entry] & queue_take}};
        end
    end

    genvar state;
    generate
        for (state = 0; state < ENTRIES; state = state + 1) begin : g_state
            wire [7:0] made = request & {8{allocate[state]}};

            always @(posedge clk) begin
                if (reset) begin
                    live[state]    <= 8'd0;
                    ready[state]   <= 8'd0;
                    forward[state] <= 8'd0;
                end else begin
                    live[state]    <= (live[state] & ~taken[state]) | made;
                    ready[state]   <= (ready[state] & ~taken[state]) | (parked[state] & complete_hit[state])
                                    | (made & sector_ready);
                    forward[state] <= (forward[state] & ~taken[state]) | (parked[state] & fail_hit[state])
                                    | (made & sector_forward);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A read that takes no entry gives its credit back at once, and an entry
    // gives its credit back in the cycle after its last sector is taken.
    reg  [ENTRIES-1:0] occupied_last;
    wire [ENTRIES-1:0] emptied = occupied_last & ~occupied;

    always @(posedge clk) begin
        if (reset) begin
            occupied_last <= {ENTRIES{1'b0}};
        end else begin
            occupied_last <= occupied;
        end
    end

    always @(*) begin
        credit_count = {1'b0, result_read & ~request_any} + {1'b0, |emptied};
    end

endmodule

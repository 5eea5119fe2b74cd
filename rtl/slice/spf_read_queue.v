// ============================================================================
// spf_read_queue.v   Queued and parked sector reads
// ============================================================================

module spf_read_queue #(
    parameter BANKS = 6
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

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
    input  wire               queue_take
);

    localparam DEPTH = 16;

    integer entry;
    integer sector;
    integer step;
    integer bank;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    reg  [DEPTH-1:0] live;
    reg  [DEPTH-1:0] ready;
    reg  [DEPTH-1:0] forward;

    wire [5:0]       entry_slot   [0:DEPTH-1];
    wire [12:0]      entry_tag    [0:DEPTH-1];
    wire [15:0]      entry_base   [0:DEPTH-1];
    wire [2:0]       entry_offset [0:DEPTH-1];
    wire [38:0]      entry_stripe [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // Allocation by rank
    // ------------------------------------------------------------------------

    // The n-th requested sector goes to the n-th free entry. The top holds
    // back a read until eight entries are free, so every request finds one.
    // A hit taken by the bypass needs no entry. Ranks are formed both ways
    // from registers, and the late bypass decision only picks one.
    wire [7:0] queued_sectors = result_hit | result_pend;
    wire       queued_any     = |queued_sectors;
    wire [7:0] skip           = bypass_sector & {8{bypass_taken}};
    wire [7:0] request        = queued_sectors & ~skip;

    reg  [2:0]       rank_all      [0:7];
    reg  [2:0]       rank_skipped  [0:7];
    reg  [2:0]       request_rank  [0:7];
    reg  [7:0]       after_bypass;
    reg  [3:0]       free_rank     [0:DEPTH-1];

    always @(*) begin
        rank_all[0]     = 3'd0;
        after_bypass[0] = 1'b0;
        for (sector = 1; sector < 8; sector = sector + 1) begin
            rank_all[sector]     = rank_all[sector-1] + {2'd0, queued_sectors[sector-1]};
            after_bypass[sector] = after_bypass[sector-1] | bypass_sector[sector-1];
        end
        for (sector = 0; sector < 8; sector = sector + 1) begin
            rank_skipped[sector] = rank_all[sector] - {2'd0, after_bypass[sector]};
            request_rank[sector] = bypass_taken ? rank_skipped[sector] : rank_all[sector];
        end
        free_rank[0] = 4'd0;
        for (entry = 1; entry < DEPTH; entry = entry + 1) begin
            free_rank[entry] = free_rank[entry-1] + {3'd0, ~live[entry-1]};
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

    reg  [7:0]       assign_sector [0:DEPTH-1];
    reg  [DEPTH-1:0] allocate;
    reg  [DEPTH-1:0] new_ready;
    reg  [DEPTH-1:0] new_forward;
    reg  [5:0]       new_slot      [0:DEPTH-1];
    reg  [2:0]       new_offset    [0:DEPTH-1];

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            new_slot[entry]    = 6'd0;
            new_offset[entry]  = 3'd0;
            new_ready[entry]   = 1'b0;
            new_forward[entry] = 1'b0;
            for (sector = 0; sector < 8; sector = sector + 1) begin
                assign_sector[entry][sector] = ~live[entry] & request[sector]
                                             & (free_rank[entry] == {1'b0, request_rank[sector]});
                new_slot[entry]    = new_slot[entry] | (result_slot[6*sector +: 6] & {6{assign_sector[entry][sector]}});
                new_offset[entry]  = new_offset[entry] | (sector[2:0] & {3{assign_sector[entry][sector]}});
                new_ready[entry]   = new_ready[entry] | (sector_ready[sector] & assign_sector[entry][sector]);
                new_forward[entry] = new_forward[entry] | (sector_forward[sector] & assign_sector[entry][sector]);
            end
            allocate[entry] = |assign_sector[entry];
        end
    end

    // Every free entry loads while a result needs entries, because a free
    // entry's fields are never read. The gate enable then comes from
    // registers alone, and live marks the entries really taken.
    genvar gate;
    generate
        for (gate = 0; gate < DEPTH; gate = gate + 1) begin : g_entry
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((~live[gate] & queued_any) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [5:0]  slot;
            reg [12:0] tag;
            reg [15:0] base;
            reg [2:0]  offset;
            reg [38:0] stripe;

            always @(posedge entry_clk) begin
                slot   <= new_slot[gate];
                tag    <= result_tag;
                base   <= result_base;
                offset <= new_offset[gate];
                stripe <= result_stripe;
            end

            assign entry_slot[gate]   = slot;
            assign entry_tag[gate]    = tag;
            assign entry_base[gate]   = base;
            assign entry_offset[gate] = offset;
            assign entry_stripe[gate] = stripe;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks of ready entries
    // ------------------------------------------------------------------------

    // The fill receiver keeps off every bank that a ready entry could start
    // on, so it never waits for the engine's pick.
    reg  [BANKS-1:0] waiting_banks;

    always @(*) begin
        waiting_banks = {BANKS{1'b0}};
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                waiting_banks[bank] = waiting_banks[bank]
                                    | (live[entry] & ready[entry] & (entry_slot[entry][5:3] == bank[2:0]));
            end
        end
    end

    assign ready_banks = waiting_banks;

    // ------------------------------------------------------------------------
    // Candidate for the read engine, round robin
    // ------------------------------------------------------------------------

    reg  [DEPTH-1:0] upper;
    wire [DEPTH-1:0] eligible = live & (ready | forward);
    wire [DEPTH-1:0] eligible_upper = eligible & upper;
    wire             use_upper = |eligible_upper;
    wire [DEPTH-1:0] search = use_upper ? eligible_upper : eligible;
    reg  [DEPTH-1:0] preceded;
    wire [DEPTH-1:0] candidate = search & ~preceded;

    always @(*) begin
        preceded = search << 1;
        for (step = 1; step < DEPTH; step = step * 2) begin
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
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            pick_forward = pick_forward | (forward[entry] & candidate[entry]);
            pick_slot    = pick_slot    | (entry_slot[entry]   & {6{candidate[entry]}});
            pick_tag     = pick_tag     | (entry_tag[entry]    & {13{candidate[entry]}});
            pick_base    = pick_base    | (entry_base[entry]   & {16{candidate[entry]}});
            pick_offset  = pick_offset  | (entry_offset[entry] & {3{candidate[entry]}});
            pick_stripe  = pick_stripe  | (entry_stripe[entry] & {39{candidate[entry]}});
        end
    end

    assign candidate_valid   = |eligible;
    assign candidate_forward = pick_forward;
    assign candidate_slot    = pick_slot;
    assign candidate_tag     = pick_tag;
    assign candidate_base    = pick_base;
    assign candidate_offset  = pick_offset;
    assign candidate_stripe  = pick_stripe;

    // the pointer moves past the entry taken; an empty mask means entry 0
    always @(posedge clk) begin
        if (reset) begin
            upper <= {DEPTH{1'b1}};
        end else if (queue_take) begin
            upper <= preceded;
        end
    end

    // ------------------------------------------------------------------------
    // Fill and time-out effects
    // ------------------------------------------------------------------------

    // Parked entries follow the fill events of their slot.
    reg  [DEPTH-1:0] complete_hit;
    reg  [DEPTH-1:0] fail_hit;

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            complete_hit[entry] = done_valid & ~done_error & (entry_slot[entry] == done_slot);
            fail_hit[entry]     = (done_valid & done_error & (entry_slot[entry] == done_slot))
                                | (timeout_valid & (entry_slot[entry] == timeout_slot));
        end
    end

    wire [DEPTH-1:0] parked = live & ~ready & ~forward;
    wire [DEPTH-1:0] taken  = candidate & {DEPTH{queue_take}};

    always @(posedge clk) begin
        if (reset) begin
            live    <= {DEPTH{1'b0}};
            ready   <= {DEPTH{1'b0}};
            forward <= {DEPTH{1'b0}};
        end else begin
            live    <= (live & ~taken) | allocate;
            ready   <= (ready & ~taken) | (parked & complete_hit) | new_ready;
            forward <= (forward & ~taken) | (parked & fail_hit) | new_forward;
        end
    end

endmodule

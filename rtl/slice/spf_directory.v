// ============================================================================
// spf_directory.v   Slot directory, lookup and victim choice
// ============================================================================

module spf_directory #(
    parameter SLOTS = 48
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 lookup_read,
    input  wire                 lookup_invalidate,
    input  wire                 lookup_insert,
    input  wire [41:0]          lookup_addr,
    input  wire [167:0]         compare_addr,
    input  wire [7:0]           lookup_mask,
    input  wire [4:0]           lookup_stream,
    input  wire [1:0]           lookup_gen,

    input  wire [SLOTS-1:0]     complete_slots,
    input  wire [SLOTS-1:0]     error_slots,
    input  wire [SLOTS-1:0]     timeout_slots,

    input  wire                 release_valid,
    input  wire [5:0]           release_slot,

    output wire [SLOTS-1:0]     slot_pending,
    output wire [SLOTS-1:0]     slot_stale,
    output wire [SLOTS-1:0]     slot_busy,
    output wire [42*SLOTS-1:0]  slot_address,
    output wire [5*SLOTS-1:0]   slot_stream,
    output wire [2*SLOTS-1:0]   slot_gen,
    output wire [SLOTS-1:0]     field_slots,

    output wire [7:0]           sector_hit,
    output wire [7:0]           sector_pend,
    output wire [47:0]          sector_slot,
    output wire                 unused_evict
);

    integer slot;
    integer sector;
    integer span;

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg  [SLOTS-1:0]    valid;
    reg  [SLOTS-1:0]    pending;
    reg  [SLOTS-1:0]    stale;
    reg  [SLOTS-1:0]    used;
    reg  [5*SLOTS-1:0]  reads;
    reg  [SLOTS-1:0]    busy;
    wire [42*SLOTS-1:0] address;
    wire [5*SLOTS-1:0]  stream;
    wire [2*SLOTS-1:0]  generation;

    wire [SLOTS-1:0] pending_now;

    assign slot_pending = pending_now;
    assign slot_stale   = stale;
    assign slot_busy    = busy;
    assign slot_address = address;
    assign slot_stream  = stream;
    assign slot_gen     = generation;

    // events of this cycle, registered by the fill receiver and time-out unit
    wire [SLOTS-1:0] complete_now = complete_slots;
    wire [SLOTS-1:0] error_now    = error_slots;
    wire [SLOTS-1:0] timeout_now  = timeout_slots;
    reg  [SLOTS-1:0] release_now;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            release_now[slot] = release_valid & (release_slot == slot[5:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Deferred allocation
    // ------------------------------------------------------------------------

    // An allocation is decided at the end of the lookup cycle but applied
    // in the next one, from the victim and the insert's fields held in the
    // registers below. That keeps the late allocate off several hundred
    // state bits and puts every slot's clock-gate enable right behind flops.
    // In that cycle the victim reads as pending, not valid, not stale and
    // unread, and the compare takes its address from these registers.
    reg  [SLOTS-1:0] last_victim;
    reg              field_any;
    reg  [41:0]      field_addr;
    reg  [4:0]       field_stream;
    reg  [1:0]       field_gen;
    reg  [5:0]       field_index;

    wire [SLOTS-1:0] field_write = last_victim & {SLOTS{field_any}};

    assign field_slots = field_write;
    assign pending_now = pending | field_write;

    wire field_clk;

    spf_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (lookup_insert | reset),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always @(posedge field_clk) begin
        field_addr   <= lookup_addr;
        field_stream <= lookup_stream;
        field_gen    <= lookup_gen;
    end

    always @(*) begin
        field_index = 6'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            field_index = field_index | (slot[5:0] & {6{field_write[slot]}});
        end
    end

    wire [7:0] field_onehot = 8'd1 << field_addr[2:0];
    wire       field_masked = |(field_onehot & lookup_mask);
    wire       field_stripe = field_any & (field_addr[41:3] == lookup_addr[41:3]);
    wire       field_exact  = field_stripe & (field_addr[2:0] == lookup_addr[2:0]);
    wire       field_pend   = lookup_read & field_masked & field_stripe;
    wire       field_stale  = lookup_invalidate & field_masked & field_stripe;

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // A fill that completes now counts as valid. A slot that errors or times
    // out now no longer matches, so a read of it misses instead of parking on
    // a slot whose reads are being cleared.
    // The qualifiers need no address, so they are ready before the stripe
    // compare and join it in the last gate.
    reg  [SLOTS-1:0]   stripe_equal;
    reg  [SLOTS-1:0]   exact_equal;
    reg  [SLOTS-1:0]   masked;
    reg  [SLOTS-1:0]   live;
    reg  [SLOTS-1:0]   hit_ready;
    reg  [SLOTS-1:0]   pend_ready;
    reg  [SLOTS-1:0]   stale_ready;
    reg  [SLOTS-1:0]   hit_slot;
    reg  [SLOTS-1:0]   pend_slot;
    reg  [SLOTS-1:0]   stale_slot;
    reg  [8*SLOTS-1:0] offset_onehot;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            offset_onehot[8*slot +: 8] = 8'd1 << address[42*slot +: 3];
            masked[slot]       = |(offset_onehot[8*slot +: 8] & lookup_mask);
            live[slot]         = (valid[slot] | pending[slot]) & ~stale[slot]
                               & ~error_now[slot] & ~timeout_now[slot] & ~field_write[slot];
            hit_ready[slot]    = lookup_read & masked[slot] & live[slot]
                               & (valid[slot] | complete_now[slot]);
            pend_ready[slot]   = lookup_read & masked[slot] & live[slot]
                               & ~valid[slot] & ~complete_now[slot];
            stale_ready[slot]  = lookup_invalidate & masked[slot] & (valid[slot] | pending[slot])
                               & ~field_write[slot];

            stripe_equal[slot] = (address[42*slot+3 +: 39] == compare_addr[42*(4*slot/SLOTS)+3 +: 39]);
            exact_equal[slot]  = stripe_equal[slot] & (address[42*slot +: 3] == compare_addr[42*(4*slot/SLOTS) +: 3]);
            hit_slot[slot]     = stripe_equal[slot] & hit_ready[slot];
            pend_slot[slot]    = stripe_equal[slot] & pend_ready[slot];
            stale_slot[slot]   = stripe_equal[slot] & stale_ready[slot];
        end
    end

    reg  [7:0]  hit_sectors;
    reg  [7:0]  pend_sectors;
    reg  [47:0] slot_of_sector;

    always @(*) begin
        hit_sectors    = 8'd0;
        pend_sectors   = field_onehot & {8{field_pend}};
        slot_of_sector = 48'd0;
        for (sector = 0; sector < 8; sector = sector + 1) begin
            slot_of_sector[6*sector +: 6] = field_index & {6{field_pend & field_onehot[sector]}};
        end
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            hit_sectors  = hit_sectors  | (offset_onehot[8*slot +: 8] & {8{hit_slot[slot]}});
            pend_sectors = pend_sectors | (offset_onehot[8*slot +: 8] & {8{pend_slot[slot]}});
            for (sector = 0; sector < 8; sector = sector + 1) begin
                slot_of_sector[6*sector +: 6] = slot_of_sector[6*sector +: 6]
                    | (slot[5:0] & {6{offset_onehot[8*slot+sector] & (hit_slot[slot] | pend_slot[slot])}});
            end
        end
    end

    assign sector_hit  = hit_sectors;
    assign sector_pend = pend_sectors;
    assign sector_slot = slot_of_sector;

    // ------------------------------------------------------------------------
    // Victim choice
    // ------------------------------------------------------------------------

    // Classes come from registered state and this cycle's fill events, so
    // this runs beside the compare. A slot that errors now is already free,
    // and one that completes now is already valid.
    wire [SLOTS-1:0] valid_now    = (valid | complete_now) & ~error_now;
    wire [SLOTS-1:0] eligible     = ((~pending_now | complete_now) & ~busy) | error_now;
    wire [SLOTS-1:0] free_class   = eligible & ~valid_now;
    wire [SLOTS-1:0] stale_class  = eligible & valid_now & stale;
    wire [SLOTS-1:0] used_class   = eligible & valid_now & ~stale & used;
    wire [SLOTS-1:0] unused_class = eligible & valid_now & ~stale & ~used;

    wire free_any   = |free_class;
    wire stale_any  = |stale_class;
    wire used_any   = |used_class;
    wire unused_any = |unused_class;

    wire evict_unused = ~free_any & ~stale_any & ~used_any;
    wire victim_any   = free_any | stale_any | used_any | unused_any;

    // Rotating start: upper marks the slots at or above the pointer. Each
    // class is searched over a doubled vector, the slots from the pointer
    // first and then all from slot 0, while the class choice is formed
    // beside the searches, so it only picks among their results. A search's
    // prefix also gives the slots after its first member, where the next
    // search starts, and that is taken up in the next cycle like the rest of
    // the allocation.
    reg  [SLOTS-1:0]   pointer_mask;
    reg  [SLOTS-1:0]   after_victim;
    reg  [4*SLOTS-1:0] members;
    reg  [2*SLOTS-1:0] ranked;
    reg  [2*SLOTS-1:0] earlier;
    reg  [4*SLOTS-1:0] class_first;
    reg  [4*SLOTS-1:0] class_following;
    integer            kind;

    wire [SLOTS-1:0]   upper = field_any ? after_victim : pointer_mask;

    always @(*) begin
        members = {unused_class, used_class, stale_class, free_class};
        for (kind = 0; kind < 4; kind = kind + 1) begin
            ranked  = {members[SLOTS*kind +: SLOTS], members[SLOTS*kind +: SLOTS] & upper};
            earlier = ranked << 1;
            for (span = 1; span < 2*SLOTS; span = span * 2) begin
                earlier = earlier | (earlier << span);
            end
            class_first[SLOTS*kind +: SLOTS]     = (ranked[SLOTS-1:0] & ~earlier[SLOTS-1:0])
                                                 | (ranked[2*SLOTS-1:SLOTS] & ~earlier[2*SLOTS-1:SLOTS]);
            class_following[SLOTS*kind +: SLOTS] = earlier[SLOTS] ? earlier[SLOTS-1:0] : earlier[2*SLOTS-1:SLOTS];
        end
    end

    wire [1:0] class_pick = free_any  ? 2'd0
                          : stale_any ? 2'd1
                          : used_any  ? 2'd2
                          :             2'd3;

    wire [SLOTS-1:0] victim    = class_first[SLOTS*class_pick +: SLOTS];
    wire [SLOTS-1:0] following = class_following[SLOTS*class_pick +: SLOTS];

    wire matched  = |(exact_equal & live) | field_exact;
    wire allocate = lookup_insert & ~matched & victim_any;

    assign unused_evict  = allocate & evict_unused;

    // an empty mask after the last slot starts the next search at slot 0
    always @(posedge clk) begin
        if (reset) begin
            pointer_mask <= {SLOTS{1'b1}};
        end else begin
            pointer_mask <= upper;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            field_any <= 1'b0;
        end else begin
            field_any <= allocate;
        end
    end

    always @(posedge clk) begin
        last_victim  <= victim;
        after_victim <= following;
    end

    // ------------------------------------------------------------------------
    // Slot fields
    // ------------------------------------------------------------------------

    genvar field;
    generate
        for (field = 0; field < SLOTS; field = field + 1) begin : g_slot
            wire slot_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      (field_write[field] | reset),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [41:0] slot_addr;
            reg [4:0]  slot_stream;
            reg [1:0]  slot_gen;

            always @(posedge slot_clk) begin
                slot_addr   <= field_addr;
                slot_stream <= field_stream;
                slot_gen    <= field_gen;
            end

            assign address[42*field +: 42]  = slot_addr;
            assign stream[5*field +: 5]     = slot_stream;
            assign generation[2*field +: 2] = slot_gen;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot state update
    // ------------------------------------------------------------------------

    // A late hit marks the slot used too, because its parked read returns the
    // sector once the fill is in.
    wire [SLOTS-1:0] queued  = hit_slot | pend_slot | (field_write & {SLOTS{field_pend}});
    wire [SLOTS-1:0] marked  = stale_slot | (field_write & {SLOTS{field_stale}});
    wire [SLOTS-1:0] cleared = error_now | timeout_now;

    always @(posedge clk) begin
        if (reset) begin
            valid   <= {SLOTS{1'b0}};
            pending <= {SLOTS{1'b0}};
            stale   <= {SLOTS{1'b0}};
            used    <= {SLOTS{1'b0}};
        end else begin
            valid   <= valid_now & ~field_write;
            pending <= pending_now & ~complete_now & ~error_now;
            stale   <= ((stale & ~field_write) | marked | timeout_now) & ~error_now;
            used    <= (used & ~field_write) | queued;
        end
    end

    // busy keeps the victim choice off the read counters' adders
    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (reset | cleared[slot]) begin
                reads[5*slot +: 5] <= 5'd0;
                busy[slot]         <= 1'b0;
            end else if (queued[slot] & ~release_now[slot]) begin
                reads[5*slot +: 5] <= reads[5*slot +: 5] + 5'd1;
                busy[slot]         <= 1'b1;
            end else if (release_now[slot] & ~queued[slot]) begin
                reads[5*slot +: 5] <= reads[5*slot +: 5] - 5'd1;
                busy[slot]         <= (reads[5*slot +: 5] != 5'd1);
            end
        end
    end

endmodule

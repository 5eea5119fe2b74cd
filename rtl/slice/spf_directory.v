// ============================================================================
// spf_directory.v   Slot directory, lookup and victim choice
// ============================================================================

module spf_directory #(
    parameter SLOTS = 48,
    parameter BANKS = 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 lookup_read,
    input  wire                 lookup_invalidate,
    input  wire                 lookup_insert,
    input  wire [41:0]          lookup_addr,
    input  wire [7:0]           lookup_mask,
    input  wire [4:0]           lookup_stream,
    input  wire [1:0]           lookup_gen,

    input  wire [SLOTS-1:0]     complete_slots,
    input  wire [SLOTS-1:0]     error_slots,
    input  wire [SLOTS-1:0]     timeout_slots,

    input  wire                 release_valid,
    input  wire [5:0]           release_slot,
    input  wire                 credit_release,

    output wire [SLOTS-1:0]     slot_pending,
    output wire [SLOTS-1:0]     slot_stale,
    output wire [SLOTS-1:0]     slot_busy,
    output wire [42*SLOTS-1:0]  slot_address,
    output wire [SLOTS-1:0]     slot_allocate,

    output wire                 bypass_hit,
    output wire [BANKS-1:0]     bypass_bank,
    output wire [5:0]           bypass_slot,
    output wire [2:0]           bypass_offset,
    output wire [7:0]           bypass_sector,
    output wire [47:0]          sector_slot,
    output wire [BANKS-1:0]     bank_hit,

    output reg                  rs_valid,
    output reg  [7:0]           rs_hit,
    output reg  [7:0]           rs_pend,
    output reg  [7:0]           rs_miss,
    output reg  [3:0]           rs_credit,

    output reg                  ev_valid,
    output reg                  ev_kind,
    output reg  [4:0]           ev_stream,
    output reg  [1:0]           ev_gen
);

    integer slot;
    integer sector;
    integer step;

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg  [SLOTS-1:0]    valid;
    reg  [SLOTS-1:0]    pending;
    reg  [SLOTS-1:0]    stale;
    reg  [SLOTS-1:0]    used;
    reg  [5*SLOTS-1:0]  reads;
    wire [42*SLOTS-1:0] address;
    wire [5*SLOTS-1:0]  stream;
    wire [2*SLOTS-1:0]  generation;

    reg  [SLOTS-1:0]    busy;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            busy[slot] = |reads[5*slot +: 5];
        end
    end

    assign slot_pending = pending;
    assign slot_stale   = stale;
    assign slot_busy    = busy;
    assign slot_address = address;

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
                               & ~error_now[slot] & ~timeout_now[slot];
            hit_ready[slot]    = lookup_read & masked[slot] & live[slot]
                               & (valid[slot] | complete_now[slot]);
            pend_ready[slot]   = lookup_read & masked[slot] & live[slot]
                               & ~valid[slot] & ~complete_now[slot];
            stale_ready[slot]  = lookup_invalidate & masked[slot] & (valid[slot] | pending[slot]);

            stripe_equal[slot] = (address[42*slot+3 +: 39] == lookup_addr[41:3]);
            exact_equal[slot]  = stripe_equal[slot] & (address[42*slot +: 3] == lookup_addr[2:0]);
            hit_slot[slot]     = stripe_equal[slot] & hit_ready[slot];
            pend_slot[slot]    = stripe_equal[slot] & pend_ready[slot];
            stale_slot[slot]   = stripe_equal[slot] & stale_ready[slot];
        end
    end

    reg  [7:0]  sector_hit;
    reg  [7:0]  sector_pend;
    reg  [47:0] slot_of_sector;

    always @(*) begin
        sector_hit     = 8'd0;
        sector_pend    = 8'd0;
        slot_of_sector = 48'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            sector_hit  = sector_hit  | (offset_onehot[8*slot +: 8] & {8{hit_slot[slot]}});
            sector_pend = sector_pend | (offset_onehot[8*slot +: 8] & {8{pend_slot[slot]}});
            for (sector = 0; sector < 8; sector = sector + 1) begin
                slot_of_sector[6*sector +: 6] = slot_of_sector[6*sector +: 6]
                    | (slot[5:0] & {6{offset_onehot[8*slot+sector] & (hit_slot[slot] | pend_slot[slot])}});
            end
        end
    end

    assign sector_slot = slot_of_sector;

    // ------------------------------------------------------------------------
    // Bypass to the read engine
    // ------------------------------------------------------------------------

    // The lowest hit sector may go straight to the SRAM when the engine idles.
    wire [7:0] first_hit  = sector_hit & ~(sector_hit << 1) & ~(sector_hit << 2) & ~(sector_hit << 3)
                          & ~(sector_hit << 4) & ~(sector_hit << 5) & ~(sector_hit << 6) & ~(sector_hit << 7);
    wire [7:0] first_pend = sector_pend & ~(sector_pend << 1) & ~(sector_pend << 2) & ~(sector_pend << 3)
                          & ~(sector_pend << 4) & ~(sector_pend << 5) & ~(sector_pend << 6) & ~(sector_pend << 7);

    reg  [5:0] first_hit_slot;
    reg  [2:0] first_hit_offset;

    always @(*) begin
        first_hit_slot   = 6'd0;
        first_hit_offset = 3'd0;
        for (sector = 0; sector < 8; sector = sector + 1) begin
            first_hit_slot   = first_hit_slot | (slot_of_sector[6*sector +: 6] & {6{first_hit[sector]}});
            first_hit_offset = first_hit_offset | (sector[2:0] & {3{first_hit[sector]}});
        end
    end

    // Banks come straight from the slots, without the slot number, and
    // bank_hit lets the fill receiver keep off every bank that the bypass
    // could take.
    reg  [BANKS-1:0] first_hit_bank;
    reg  [BANKS-1:0] any_hit_bank;

    always @(*) begin
        first_hit_bank = {BANKS{1'b0}};
        any_hit_bank   = {BANKS{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            first_hit_bank[slot/8] = first_hit_bank[slot/8]
                                   | (hit_slot[slot] & |(offset_onehot[8*slot +: 8] & first_hit));
            any_hit_bank[slot/8]   = any_hit_bank[slot/8] | hit_slot[slot];
        end
    end

    assign bank_hit = any_hit_bank;

    assign bypass_hit    = |sector_hit;
    assign bypass_bank   = first_hit_bank;
    assign bypass_slot   = first_hit_slot;
    assign bypass_offset = first_hit_offset;
    assign bypass_sector = first_hit;

    // ------------------------------------------------------------------------
    // Victim choice
    // ------------------------------------------------------------------------

    // Classes come from registered state and this cycle's fill events, so
    // this runs beside the compare. A slot that errors now is already free,
    // and one that completes now is already valid.
    wire [SLOTS-1:0] valid_now    = (valid | complete_now) & ~error_now;
    wire [SLOTS-1:0] eligible     = ((~pending | complete_now) & ~busy) | error_now;
    wire [SLOTS-1:0] free_class   = eligible & ~valid_now;
    wire [SLOTS-1:0] stale_class  = eligible & valid_now & stale;
    wire [SLOTS-1:0] used_class   = eligible & valid_now & ~stale & used;
    wire [SLOTS-1:0] unused_class = eligible & valid_now & ~stale & ~used;

    wire free_any   = |free_class;
    wire stale_any  = |stale_class;
    wire used_any   = |used_class;
    wire unused_any = |unused_class;

    wire             evict_unused = ~free_any & ~stale_any & ~used_any;
    wire             victim_any   = free_any | stale_any | used_any | unused_any;

    // Rotating start: upper marks the slots at or above the pointer. The
    // search runs once over a doubled vector, the slots from the pointer
    // first and then all from slot 0, so no test of the upper half comes
    // before it.
    reg  [SLOTS-1:0] upper;

    function [SLOTS-1:0] first_from_pointer;
        input [SLOTS-1:0] members;
        input [SLOTS-1:0] start;
        reg   [2*SLOTS-1:0] ranked;
        reg   [2*SLOTS-1:0] earlier;
        integer           span;
        begin
            ranked  = {members, members & start};
            earlier = ranked << 1;
            for (span = 1; span < 2*SLOTS; span = span * 2) begin
                earlier = earlier | (earlier << span);
            end
            ranked             = ranked & ~earlier;
            first_from_pointer = ranked[SLOTS-1:0] | ranked[2*SLOTS-1:SLOTS];
        end
    endfunction

    wire [SLOTS-1:0] class_vector = free_any  ? free_class
                                  : stale_any ? stale_class
                                  : used_any  ? used_class
                                  :             unused_class;
    wire [SLOTS-1:0] victim       = first_from_pointer(class_vector, upper);
    wire [SLOTS-1:0] first_unused = first_from_pointer(unused_class, upper);

    // slots after the victim, where the next search starts
    reg  [SLOTS-1:0] preceded;

    always @(*) begin
        preceded = victim << 1;
        for (step = 1; step < SLOTS; step = step * 2) begin
            preceded = preceded | (preceded << step);
        end
    end

    wire matched  = |(exact_equal & live);
    wire allocate = lookup_insert & ~matched & victim_any;

    assign slot_allocate = victim & {SLOTS{allocate}};

    // the pointer moves to the slot after the victim; an empty mask is slot 0
    always @(posedge clk) begin
        if (reset) begin
            upper <= {SLOTS{1'b1}};
        end else if (allocate) begin
            upper <= preceded;
        end
    end

    // ------------------------------------------------------------------------
    // Results and events
    // ------------------------------------------------------------------------

    // Every credit not held by a queued read comes back at once, masked or not.
    wire [7:0] unqueued = ~(sector_hit | sector_pend);
    reg  [3:0] unqueued_count;

    always @(*) begin
        unqueued_count = {3'd0, credit_release};
        for (sector = 0; sector < 8; sector = sector + 1) begin
            unqueued_count = unqueued_count + {3'd0, unqueued[sector] & lookup_read};
        end
    end

    // Each sector's owner is muxed beside the compare, and the lowest
    // pending sector picks among the eight at the end. An unused eviction
    // always takes the first unused slot, so its owner skips the class pick.
    reg  [7*8-1:0]   sector_owner;
    reg  [4:0]       late_stream;
    reg  [1:0]       late_gen;
    reg  [4:0]       victim_stream;
    reg  [1:0]       victim_gen;

    always @(*) begin
        sector_owner  = {7*8{1'b0}};
        victim_stream = 5'd0;
        victim_gen    = 2'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (sector = 0; sector < 8; sector = sector + 1) begin
                sector_owner[7*sector +: 7] = sector_owner[7*sector +: 7]
                    | ({stream[5*slot +: 5], generation[2*slot +: 2]}
                       & {7{pend_slot[slot] & offset_onehot[8*slot+sector]}});
            end
            victim_stream = victim_stream | (stream[5*slot +: 5]     & {5{first_unused[slot]}});
            victim_gen    = victim_gen    | (generation[2*slot +: 2] & {2{first_unused[slot]}});
        end
        late_stream = 5'd0;
        late_gen    = 2'd0;
        for (sector = 0; sector < 8; sector = sector + 1) begin
            late_stream = late_stream | (sector_owner[7*sector+2 +: 5] & {5{first_pend[sector]}});
            late_gen    = late_gen    | (sector_owner[7*sector +: 2]   & {2{first_pend[sector]}});
        end
    end

    wire late_event   = |sector_pend;
    wire unused_event = allocate & evict_unused;

    always @(posedge clk) begin
        if (reset) begin
            rs_valid  <= 1'b0;
            rs_credit <= 4'd0;
            ev_valid  <= 1'b0;
        end else begin
            rs_valid  <= lookup_read;
            rs_credit <= unqueued_count;
            ev_valid  <= late_event | unused_event;
        end
    end

    always @(posedge clk) begin
        rs_hit  <= sector_hit;
        rs_pend <= sector_pend;
        rs_miss <= lookup_mask & ~sector_hit & ~sector_pend & {8{lookup_read}};
        ev_kind <= ~late_event;
        if (late_event) begin
            ev_stream <= late_stream;
            ev_gen    <= late_gen;
        end else begin
            ev_stream <= victim_stream;
            ev_gen    <= victim_gen;
        end
    end

    // ------------------------------------------------------------------------
    // Slot fields written on allocation
    // ------------------------------------------------------------------------

    genvar field;
    generate
        for (field = 0; field < SLOTS; field = field + 1) begin : g_slot
            wire slot_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_allocate[field] | reset),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [41:0] slot_addr;
            reg [4:0]  slot_stream;
            reg [1:0]  slot_gen;

            always @(posedge slot_clk) begin
                slot_addr   <= lookup_addr;
                slot_stream <= lookup_stream;
                slot_gen    <= lookup_gen;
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
    wire [SLOTS-1:0] queued  = hit_slot | pend_slot;
    wire [SLOTS-1:0] cleared = error_now | timeout_now;

    always @(posedge clk) begin
        if (reset) begin
            valid   <= {SLOTS{1'b0}};
            pending <= {SLOTS{1'b0}};
            stale   <= {SLOTS{1'b0}};
            used    <= {SLOTS{1'b0}};
        end else begin
            valid   <= valid_now & ~slot_allocate;
            pending <= (pending & ~complete_now & ~error_now) | slot_allocate;
            stale   <= (stale | stale_slot | timeout_now) & ~error_now & ~slot_allocate;
            used    <= (used | queued) & ~slot_allocate;
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (reset | cleared[slot]) begin
                reads[5*slot +: 5] <= 5'd0;
            end else if (queued[slot] & ~release_now[slot]) begin
                reads[5*slot +: 5] <= reads[5*slot +: 5] + 5'd1;
            end else if (release_now[slot] & ~queued[slot]) begin
                reads[5*slot +: 5] <= reads[5*slot +: 5] - 5'd1;
            end
        end
    end

endmodule

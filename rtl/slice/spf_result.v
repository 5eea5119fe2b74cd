// ============================================================================
// spf_result.v   Result stage behind the lookup
// ============================================================================

module spf_result #(
    parameter SLOTS = 48,
    parameter BANKS = 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 lookup_read,
    input  wire [7:0]           lookup_mask,
    input  wire [12:0]          lookup_tag,
    input  wire [15:0]          lookup_sector,
    input  wire [38:0]          lookup_stripe,
    input  wire [7:0]           sector_hit,
    input  wire [7:0]           sector_pend,
    input  wire [47:0]          sector_slot,
    input  wire                 unused_evict,

    input  wire [SLOTS-1:0]     field_slots,
    input  wire [5*SLOTS-1:0]   slot_stream,
    input  wire [2*SLOTS-1:0]   slot_gen,
    input  wire [1:0]           queue_credit,

    output reg                  rs_valid,
    output reg  [7:0]           rs_hit,
    output reg  [7:0]           rs_pend,
    output reg  [7:0]           rs_miss,
    output reg  [47:0]          result_slot,
    output reg  [12:0]          result_tag,
    output reg  [15:0]          result_base,
    output reg  [38:0]          result_stripe,

    output wire                 bypass_hit,
    output wire [7:0]           bypass_sector,
    output wire [5:0]           bypass_slot,
    output wire [2:0]           bypass_offset,
    output wire [BANKS-1:0]     bypass_bank,
    output wire [BANKS-1:0]     hit_banks,

    output reg  [3:0]           rs_credit,
    output reg                  ev_valid,
    output reg                  ev_kind,
    output reg  [4:0]           ev_stream,
    output reg  [1:0]           ev_gen
);

    integer sector;
    integer slot;
    integer bank;

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    reg evict;

    always @(posedge clk) begin
        if (reset) begin
            rs_valid <= 1'b0;
            rs_hit   <= 8'd0;
            rs_pend  <= 8'd0;
            evict    <= 1'b0;
        end else begin
            rs_valid <= lookup_read;
            rs_hit   <= sector_hit;
            rs_pend  <= sector_pend;
            evict    <= unused_evict;
        end
    end

    always @(posedge clk) begin
        rs_miss     <= lookup_mask & ~sector_hit & ~sector_pend & {8{lookup_read}};
        result_slot <= sector_slot;
    end

    wire read_clk;

    spf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (lookup_read | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        result_tag    <= lookup_tag;
        result_base   <= lookup_sector;
        result_stripe <= lookup_stripe;
    end

    // ------------------------------------------------------------------------
    // Bypass choice
    // ------------------------------------------------------------------------

    // The lowest hit sector may go straight to the SRAM when the engine idles.
    wire [7:0] first_hit  = rs_hit & ~(rs_hit << 1) & ~(rs_hit << 2) & ~(rs_hit << 3)
                          & ~(rs_hit << 4) & ~(rs_hit << 5) & ~(rs_hit << 6) & ~(rs_hit << 7);
    wire [7:0] first_pend = rs_pend & ~(rs_pend << 1) & ~(rs_pend << 2) & ~(rs_pend << 3)
                          & ~(rs_pend << 4) & ~(rs_pend << 5) & ~(rs_pend << 6) & ~(rs_pend << 7);

    reg  [5:0]       first_hit_slot;
    reg  [2:0]       first_hit_offset;
    reg  [5:0]       first_pend_slot;
    reg  [BANKS-1:0] any_hit_bank;

    always @(*) begin
        first_hit_slot   = 6'd0;
        first_hit_offset = 3'd0;
        first_pend_slot  = 6'd0;
        any_hit_bank     = {BANKS{1'b0}};
        for (sector = 0; sector < 8; sector = sector + 1) begin
            first_hit_slot   = first_hit_slot | (result_slot[6*sector +: 6] & {6{first_hit[sector]}});
            first_hit_offset = first_hit_offset | (sector[2:0] & {3{first_hit[sector]}});
            first_pend_slot  = first_pend_slot | (result_slot[6*sector +: 6] & {6{first_pend[sector]}});
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                any_hit_bank[bank] = any_hit_bank[bank]
                                   | (rs_hit[sector] & (result_slot[6*sector+3 +: 3] == bank[2:0]));
            end
        end
    end

    reg  [BANKS-1:0] first_hit_bank;

    always @(*) begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            first_hit_bank[bank] = (first_hit_slot[5:3] == bank[2:0]);
        end
    end

    assign bypass_hit    = |rs_hit;
    assign bypass_sector = first_hit;
    assign bypass_slot   = first_hit_slot;
    assign bypass_offset = first_hit_offset;
    assign bypass_bank   = first_hit_bank;
    assign hit_banks     = any_hit_bank;

    // ------------------------------------------------------------------------
    // Window events
    // ------------------------------------------------------------------------

    // An unused eviction names the victim, whose fields are overwritten only
    // at the end of this cycle.
    wire       late_event = |rs_pend;
    reg  [4:0] owner_stream;
    reg  [1:0] owner_gen;
    reg        owner;

    always @(*) begin
        owner_stream = 5'd0;
        owner_gen    = 2'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            owner        = late_event ? (first_pend_slot == slot[5:0]) : field_slots[slot];
            owner_stream = owner_stream | (slot_stream[5*slot +: 5] & {5{owner}});
            owner_gen    = owner_gen    | (slot_gen[2*slot +: 2]    & {2{owner}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            rs_credit <= 4'd0;
            ev_valid  <= 1'b0;
        end else begin
            rs_credit <= {2'd0, queue_credit};
            ev_valid  <= late_event | evict;
        end
    end

    always @(posedge clk) begin
        ev_kind   <= ~late_event;
        ev_stream <= owner_stream;
        ev_gen    <= owner_gen;
    end

endmodule

// ============================================================================
// spf_read_engine.v   Sector read engine and data credits
// ============================================================================

module spf_read_engine #(
    parameter BANKS = 6
) (
    input  wire               clk,
    input  wire               reset,

    input  wire               data_credit,

    input  wire               candidate_valid,
    input  wire               candidate_forward,
    input  wire [5:0]         candidate_slot,
    input  wire [12:0]        candidate_tag,
    input  wire [15:0]        candidate_base,
    input  wire [2:0]         candidate_offset,
    input  wire [38:0]        candidate_stripe,
    output wire               queue_take,

    input  wire               bypass_hit,
    input  wire [BANKS-1:0]   bypass_bank,
    input  wire [5:0]         bypass_slot,
    input  wire [2:0]         bypass_offset,
    input  wire [12:0]        result_tag,
    input  wire [15:0]        result_base,
    output wire               bypass_taken,

    input  wire [BANKS-1:0]   ready_banks,
    input  wire [BANKS-1:0]   hit_banks,
    output wire [BANKS-1:0]   read_enable,
    output wire [7:0]         read_word,
    output wire [BANKS-1:0]   read_hold,

    output wire               release_valid,
    output wire [5:0]         release_slot,

    output reg                out_valid,
    output reg                out_miss,
    output reg                out_last,
    output reg  [12:0]        out_tag,
    output reg  [15:0]        out_sector,
    output reg  [41:0]        out_address,
    output reg  [BANKS-1:0]   out_select
);

    reg          active;
    reg  [5:0]   current_slot;
    reg  [12:0]  current_tag;
    reg  [15:0]  current_base;
    reg  [2:0]   current_offset;
    reg  [4:0]   beat;
    reg  [3:0]   credits;

    // ------------------------------------------------------------------------
    // Issue choice
    // ------------------------------------------------------------------------

    reg  [BANKS-1:0] current_onehot;
    reg  [BANKS-1:0] candidate_onehot;
    integer          bank;

    always @(*) begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            current_onehot[bank]   = (current_slot[5:3] == bank[2:0]);
            candidate_onehot[bank] = (candidate_slot[5:3] == bank[2:0]);
        end
    end

    wire credit_ok    = (credits != 4'd0);
    wire last_beat    = (beat == 5'd31);
    wire continuing   = active & credit_ok;
    wire free         = ~active & credit_ok;
    wire take_ready   = free & candidate_valid & ~candidate_forward;
    wire take_forward = free & candidate_valid & candidate_forward;
    wire take_bypass  = free & ~candidate_valid & bypass_hit;
    wire issue        = continuing | take_ready | take_forward | take_bypass;

    assign queue_take   = free & candidate_valid;
    assign bypass_taken = take_bypass;

    // the bypass decision arrives last, so it is the outer term
    wire [BANKS-1:0] early_enable = (current_onehot & {BANKS{continuing}})
                                  | (candidate_onehot & {BANKS{take_ready}});
    wire [7:0]       early_word   = take_ready ? {candidate_slot[2:0], 5'd0}
                                               : {current_slot[2:0], beat};

    assign read_enable = early_enable | (bypass_bank & {BANKS{take_bypass}});
    assign read_word   = take_bypass ? {bypass_slot[2:0], 5'd0} : early_word;

    // Banks that a read may take in this cycle, a superset of read_enable
    // formed from registers alone, so that the fill grant waits for no pick
    assign read_hold   = (current_onehot & {BANKS{continuing}})
                       | ((ready_banks | hit_banks) & {BANKS{free}});

    // An entry is released in the cycle in which the SRAM takes its last
    // beat, one cycle after the read is chosen.
    reg          release_pending;
    reg  [5:0]   release_target;

    always @(posedge clk) begin
        if (reset) begin
            release_pending <= 1'b0;
        end else begin
            release_pending <= continuing & last_beat;
        end
    end

    always @(posedge clk) begin
        release_target <= current_slot;
    end

    assign release_valid  = release_pending;
    assign release_slot   = release_target;

    // ------------------------------------------------------------------------
    // Current sector
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            beat   <= 5'd0;
        end else if (take_ready | take_bypass) begin
            active <= 1'b1;
            beat   <= 5'd1;
        end else if (continuing) begin
            active <= ~last_beat;
            beat   <= beat + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (take_bypass) begin
            current_slot   <= bypass_slot;
            current_tag    <= result_tag;
            current_base   <= result_base;
            current_offset <= bypass_offset;
        end else if (take_ready) begin
            current_slot   <= candidate_slot;
            current_tag    <= candidate_tag;
            current_base   <= candidate_base;
            current_offset <= candidate_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Data credits
    // ------------------------------------------------------------------------

    // both sums are formed from registers, and the late issue picks one
    wire [3:0] credits_kept  = credits + {3'd0, data_credit};
    wire [3:0] credits_spent = credits_kept - 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            credits <= 4'd8;
        end else if (issue) begin
            credits <= credits_spent;
        end else begin
            credits <= credits_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Beat pipeline beside the SRAM access
    // ------------------------------------------------------------------------

    reg              issued_valid;
    reg              issued_miss;
    reg              issued_last;
    reg  [12:0]      issued_tag;
    reg  [15:0]      issued_base;
    reg  [2:0]       issued_offset;
    reg  [38:0]      issued_stripe;
    reg  [BANKS-1:0] issued_select;

    always @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            issued_valid <= issue;
            out_valid    <= issued_valid;
        end
    end

    always @(posedge clk) begin
        issued_miss   <= take_forward;
        issued_last   <= take_forward | (continuing & last_beat);
        issued_select <= read_enable;
        issued_stripe <= candidate_stripe;
        if (take_bypass) begin
            issued_tag    <= result_tag;
            issued_base   <= result_base;
            issued_offset <= bypass_offset;
        end else if (continuing) begin
            issued_tag    <= current_tag;
            issued_base   <= current_base;
            issued_offset <= current_offset;
        end else begin
            issued_tag    <= candidate_tag;
            issued_base   <= candidate_base;
            issued_offset <= candidate_offset;
        end
    end

    always @(posedge clk) begin
        out_miss    <= issued_miss;
        out_last    <= issued_last;
        out_tag     <= issued_tag;
        out_sector  <= issued_base + {13'd0, issued_offset};
        out_address <= {issued_stripe, issued_offset};
        out_select  <= issued_select;
    end

endmodule

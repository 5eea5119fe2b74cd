// ============================================================================
// spf_slice.v   Hardened slice of sector buffers
// ============================================================================

`include "spf_defs.vh"

module spf_slice #(
    parameter SLOTS = `SPF_SLOTS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   scan_in,
    output wire [6:0]   scan_out,

    input  wire         lk_valid,
    input  wire [1:0]   lk_op,
    input  wire [41:0]  lk_addr,
    input  wire [7:0]   lk_mask,
    input  wire [12:0]  lk_tag,
    input  wire [15:0]  lk_sector,
    input  wire [4:0]   lk_stream,
    input  wire [1:0]   lk_gen,
    input  wire         lk_tick,

    output wire         rs_valid,
    output wire [7:0]   rs_hit,
    output wire [7:0]   rs_pend,
    output wire [7:0]   rs_miss,
    output wire [3:0]   rs_credit,

    output wire         dt_valid,
    output wire         dt_miss,
    output wire [127:0] dt_data,
    output wire [12:0]  dt_tag,
    output wire [15:0]  dt_sector,
    output wire         dt_last,
    input  wire         dt_credit,

    output wire         ev_valid,
    output wire         ev_kind,
    output wire [4:0]   ev_stream,
    output wire [1:0]   ev_gen,
    output wire         ev_fill_error,
    output wire         ev_timeout,

    output wire         ra_valid,
    input  wire         ra_ready,
    output wire [5:0]   ra_slot,
    output wire [41:0]  ra_addr,

    input  wire         fl_valid,
    input  wire [5:0]   fl_slot,
    input  wire [127:0] fl_data,
    input  wire         fl_last,
    input  wire         fl_error,
    output wire         fl_credit,
    output wire         link_up
);

    localparam BANKS = SLOTS / 8;

    // chains are stitched after synthesis
    assign scan_out = 7'd0;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    wire         reset;
    wire         lookup_read;
    wire         lookup_invalidate;
    wire         lookup_insert;
    wire [41:0]  lookup_addr;
    wire [167:0] compare_addr;
    wire [7:0]   lookup_mask;
    wire [12:0]  lookup_tag;
    wire [15:0]  lookup_sector;
    wire [4:0]   lookup_stream;
    wire [1:0]   lookup_gen;
    wire         tick;
    wire         fill_valid;
    wire [5:0]   fill_slot;
    wire [127:0] fill_data;
    wire         fill_last;
    wire         fill_error;
    wire         data_credit;

    spf_slice_inputs u_inputs (
        .clk               (clk),
        .rst_n             (rst_n),
        .lk_valid          (lk_valid),
        .lk_op             (lk_op),
        .lk_addr           (lk_addr),
        .lk_mask           (lk_mask),
        .lk_tag            (lk_tag),
        .lk_sector         (lk_sector),
        .lk_stream         (lk_stream),
        .lk_gen            (lk_gen),
        .lk_tick           (lk_tick),
        .fl_valid          (fl_valid),
        .fl_slot           (fl_slot),
        .fl_data           (fl_data),
        .fl_last           (fl_last),
        .fl_error          (fl_error),
        .dt_credit         (dt_credit),
        .reset             (reset),
        .lookup_read       (lookup_read),
        .lookup_invalidate (lookup_invalidate),
        .lookup_insert     (lookup_insert),
        .lookup_addr       (lookup_addr),
        .compare_addr      (compare_addr),
        .lookup_mask       (lookup_mask),
        .lookup_tag        (lookup_tag),
        .lookup_sector     (lookup_sector),
        .lookup_stream     (lookup_stream),
        .lookup_gen        (lookup_gen),
        .tick              (tick),
        .fill_valid        (fill_valid),
        .fill_slot         (fill_slot),
        .fill_data         (fill_data),
        .fill_last         (fill_last),
        .fill_error        (fill_error),
        .data_credit       (data_credit)
    );

    // ------------------------------------------------------------------------
    // Directory and lookup
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0]    slot_pending;
    wire [SLOTS-1:0]    slot_stale;
    wire [SLOTS-1:0]    slot_busy;
    wire [42*SLOTS-1:0] slot_address;
    wire [5*SLOTS-1:0]  slot_stream;
    wire [2*SLOTS-1:0]  slot_gen;
    wire [SLOTS-1:0]    field_slots;

    wire [7:0]          sector_hit;
    wire [7:0]          sector_pend;
    wire [47:0]         sector_slot;
    wire                unused_evict;

    wire                done_valid;
    wire                done_error;
    wire [5:0]          done_slot;
    wire [SLOTS-1:0]    complete_slots;
    wire [SLOTS-1:0]    error_slots;
    wire                timeout_valid;
    wire [5:0]          timeout_slot;
    wire [SLOTS-1:0]    timeout_slots;

    wire                release_valid;
    wire [5:0]          release_slot;
    wire [1:0]          queue_credit;

    spf_directory #(
        .SLOTS (SLOTS)
    ) u_directory (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .lookup_read       (lookup_read),
        .lookup_invalidate (lookup_invalidate),
        .lookup_insert     (lookup_insert),
        .lookup_addr       (lookup_addr),
        .compare_addr      (compare_addr),
        .lookup_mask       (lookup_mask),
        .lookup_stream     (lookup_stream),
        .lookup_gen        (lookup_gen),
        .complete_slots    (complete_slots),
        .error_slots       (error_slots),
        .timeout_slots     (timeout_slots),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .slot_pending      (slot_pending),
        .slot_stale        (slot_stale),
        .slot_busy         (slot_busy),
        .slot_address      (slot_address),
        .slot_stream       (slot_stream),
        .slot_gen          (slot_gen),
        .field_slots       (field_slots),
        .sector_hit        (sector_hit),
        .sector_pend       (sector_pend),
        .sector_slot       (sector_slot),
        .unused_evict      (unused_evict)
    );

    // ------------------------------------------------------------------------
    // Result stage
    // ------------------------------------------------------------------------

    wire                result_valid;
    wire [7:0]          result_hit;
    wire [7:0]          result_pend;
    wire [7:0]          result_miss;
    wire [47:0]         result_slot;
    wire [12:0]         result_tag;
    wire [15:0]         result_base;
    wire [38:0]         result_stripe;

    wire                bypass_hit;
    wire [7:0]          bypass_sector;
    wire [5:0]          bypass_slot;
    wire [2:0]          bypass_offset;
    wire [BANKS-1:0]    bypass_bank;
    wire [BANKS-1:0]    hit_banks;
    wire                bypass_taken;

    wire [3:0]          result_credit;
    wire                event_valid;

    spf_result #(
        .SLOTS (SLOTS),
        .BANKS (BANKS)
    ) u_result (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .lookup_read    (lookup_read),
        .lookup_mask    (lookup_mask),
        .lookup_tag     (lookup_tag),
        .lookup_sector  (lookup_sector),
        .lookup_stripe  (lookup_addr[41:3]),
        .sector_hit     (sector_hit),
        .sector_pend    (sector_pend),
        .sector_slot    (sector_slot),
        .unused_evict   (unused_evict),
        .field_slots    (field_slots),
        .slot_stream    (slot_stream),
        .slot_gen       (slot_gen),
        .queue_credit   (queue_credit),
        .rs_valid       (result_valid),
        .rs_hit         (result_hit),
        .rs_pend        (result_pend),
        .rs_miss        (result_miss),
        .result_slot    (result_slot),
        .result_tag     (result_tag),
        .result_base    (result_base),
        .result_stripe  (result_stripe),
        .bypass_hit     (bypass_hit),
        .bypass_sector  (bypass_sector),
        .bypass_slot    (bypass_slot),
        .bypass_offset  (bypass_offset),
        .bypass_bank    (bypass_bank),
        .hit_banks      (hit_banks),
        .rs_credit      (result_credit),
        .ev_valid       (event_valid),
        .ev_kind        (ev_kind),
        .ev_stream      (ev_stream),
        .ev_gen         (ev_gen)
    );

    // ------------------------------------------------------------------------
    // Read queue and read engine
    // ------------------------------------------------------------------------

    wire                candidate_valid;
    wire                candidate_forward;
    wire [5:0]          candidate_slot;
    wire [12:0]         candidate_tag;
    wire [15:0]         candidate_base;
    wire [2:0]          candidate_offset;
    wire [38:0]         candidate_stripe;
    wire [BANKS-1:0]    ready_banks;
    wire                queue_take;

    spf_read_queue #(
        .BANKS (BANKS)
    ) u_read_queue (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .result_read       (result_valid),
        .result_hit        (result_hit),
        .result_pend       (result_pend),
        .result_slot       (result_slot),
        .result_tag        (result_tag),
        .result_base       (result_base),
        .result_stripe     (result_stripe),
        .bypass_sector     (bypass_sector),
        .bypass_taken      (bypass_taken),
        .done_valid        (done_valid),
        .done_error        (done_error),
        .done_slot         (done_slot),
        .timeout_valid     (timeout_valid),
        .timeout_slot      (timeout_slot),
        .candidate_valid   (candidate_valid),
        .candidate_forward (candidate_forward),
        .candidate_slot    (candidate_slot),
        .candidate_tag     (candidate_tag),
        .candidate_base    (candidate_base),
        .candidate_offset  (candidate_offset),
        .candidate_stripe  (candidate_stripe),
        .ready_banks       (ready_banks),
        .queue_take        (queue_take),
        .credit_count      (queue_credit)
    );

    wire [BANKS-1:0]    read_enable;
    wire [7:0]          read_word;
    wire [BANKS-1:0]    read_hold;
    wire                out_valid;
    wire                out_miss;
    wire                out_last;
    wire [12:0]         out_tag;
    wire [15:0]         out_sector;
    wire [41:0]         out_address;
    wire [BANKS-1:0]    out_select;

    spf_read_engine #(
        .BANKS (BANKS)
    ) u_read_engine (
        .clk               (clk),
        .reset             (reset),
        .data_credit       (data_credit),
        .candidate_valid   (candidate_valid),
        .candidate_forward (candidate_forward),
        .candidate_slot    (candidate_slot),
        .candidate_tag     (candidate_tag),
        .candidate_base    (candidate_base),
        .candidate_offset  (candidate_offset),
        .candidate_stripe  (candidate_stripe),
        .queue_take        (queue_take),
        .bypass_hit        (bypass_hit),
        .bypass_bank       (bypass_bank),
        .bypass_slot       (bypass_slot),
        .bypass_offset     (bypass_offset),
        .result_tag        (result_tag),
        .result_base       (result_base),
        .bypass_taken      (bypass_taken),
        .ready_banks       (ready_banks),
        .hit_banks         (hit_banks),
        .read_enable       (read_enable),
        .read_word         (read_word),
        .read_hold         (read_hold),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .out_valid         (out_valid),
        .out_miss          (out_miss),
        .out_last          (out_last),
        .out_tag           (out_tag),
        .out_sector        (out_sector),
        .out_address       (out_address),
        .out_select        (out_select)
    );

    // ------------------------------------------------------------------------
    // Fill receiver, time-out and read-ahead requests
    // ------------------------------------------------------------------------

    wire                write_enable;
    wire [BANKS-1:0]    write_bank;
    wire [7:0]          write_word;
    wire [127:0]        write_data;
    wire                head_end;
    wire [5:0]          head_slot;
    wire                fill_error_event;
    wire                fill_credit;
    wire                link_ready;

    spf_fill_receiver #(
        .SLOTS (SLOTS),
        .BANKS (BANKS)
    ) u_fill_receiver (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .fill_valid    (fill_valid),
        .fill_slot     (fill_slot),
        .fill_data     (fill_data),
        .fill_last     (fill_last),
        .fill_error    (fill_error),
        .slot_pending  (slot_pending),
        .read_hold     (read_hold),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_word    (write_word),
        .write_data    (write_data),
        .done_valid    (done_valid),
        .done_error    (done_error),
        .done_slot     (done_slot),
        .complete_slots (complete_slots),
        .error_slots   (error_slots),
        .ev_fill_error (fill_error_event),
        .head_end      (head_end),
        .head_slot     (head_slot),
        .fl_credit     (fill_credit),
        .link_up       (link_ready)
    );

    spf_timeout #(
        .SLOTS (SLOTS)
    ) u_timeout (
        .clk           (clk),
        .reset         (reset),
        .tick          (tick),
        .slot_pending  (slot_pending),
        .slot_stale    (slot_stale),
        .slot_busy     (slot_busy),
        .field_slots   (field_slots),
        .complete_slots (complete_slots),
        .error_slots   (error_slots),
        .head_end      (head_end),
        .head_slot     (head_slot),
        .timeout_valid (timeout_valid),
        .timeout_slot  (timeout_slot),
        .timeout_slots (timeout_slots)
    );

    wire                request_valid;

    spf_ra_requester #(
        .SLOTS (SLOTS)
    ) u_ra_requester (
        .clk           (clk),
        .reset         (reset),
        .slot_pending  (slot_pending),
        .field_slots   (field_slots),
        .slot_address  (slot_address),
        .ra_ready      (ra_ready & rst_n),
        .ra_valid      (request_valid),
        .ra_slot       (ra_slot),
        .ra_addr       (ra_addr)
    );

    // ------------------------------------------------------------------------
    // SRAMs and data output
    // ------------------------------------------------------------------------

    wire [127:0]        read_data;
    wire                data_valid;

    spf_sram_array #(
        .BANKS (BANKS)
    ) u_sram_array (
        .clk          (clk),
        .reset        (reset),
        .read_enable  (read_enable),
        .read_word    (read_word),
        .write_enable (write_enable),
        .write_bank   (write_bank),
        .write_word   (write_word),
        .write_data   (write_data),
        .data_select  (out_select),
        .read_data    (read_data)
    );

    spf_slice_outputs u_outputs (
        .clk         (clk),
        .reset       (reset),
        .out_valid   (out_valid),
        .out_miss    (out_miss),
        .out_last    (out_last),
        .out_tag     (out_tag),
        .out_sector  (out_sector),
        .out_address (out_address),
        .read_data   (read_data),
        .dt_valid    (data_valid),
        .dt_miss     (dt_miss),
        .dt_data     (dt_data),
        .dt_tag      (dt_tag),
        .dt_sector   (dt_sector),
        .dt_last     (dt_last)
    );

    // ------------------------------------------------------------------------
    // Port gating by the raw reset
    // ------------------------------------------------------------------------

    // These drop in the partial cycle in which rst_n falls, before any
    // register has seen the reset.
    assign rs_valid      = result_valid & rst_n;
    assign rs_credit     = result_credit & {4{rst_n}};
    assign dt_valid      = data_valid & rst_n;
    assign ev_valid      = event_valid & rst_n;
    assign ev_fill_error = fill_error_event & rst_n;
    assign ev_timeout    = timeout_valid & rst_n;
    assign ra_valid      = request_valid & rst_n;
    assign fl_credit     = fill_credit & rst_n;
    assign link_up       = link_ready & rst_n;

    assign rs_hit  = result_hit;
    assign rs_pend = result_pend;
    assign rs_miss = result_miss;

endmodule

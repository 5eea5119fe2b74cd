// ============================================================================
// spf_tb_pkg.sv   Testbench state shared by host and back ends
// ============================================================================

`timescale 1ns/1ps

`include "spf_defs.vh"

package spf_tb_pkg;

    import spf_ref_pkg::*;

    localparam int SLOTS    = `SPF_SLOTS;
    localparam int BACKENDS = 8;

    // ========================================================================
    // Run state and failures
    // ========================================================================

    longint cycle;
    int     errors;
    string  run_name;
    bit     verbose;

    // Reports go through a class so that the simulator keeps one copy of them.
    class report;
        static function void fail(string message);
            errors++;
            if (errors > 20) return;
            $display("BENCH FAIL %s cycle %0d: %s", run_name, cycle, message);
            if (errors == 20) begin
                $display("BENCH FAIL %s: too many errors", run_name);
                $finish;
            end
        endfunction

        static function void note(string message);
            $display("[%0d] %s", cycle, message);
        endfunction
    endclass

    function automatic void fail(string message);
        report::fail(message);
    endfunction

    function automatic void note(string message);
        report::note(message);
    endfunction

    // ========================================================================
    // Back-end behaviour
    // ========================================================================

    typedef enum int {
        FILL_NORMAL,
        FILL_ERROR_AT,
        FILL_SHORT_AT,
        FILL_NEVER,
        FILL_DELAY,
        FILL_HOLD
    } fill_kind_t;

    typedef struct {
        fill_kind_t kind;
        int         value;
    } fill_policy_t;

    int  ready_percent   [BACKENDS];
    int  latency_min     [BACKENDS];
    int  latency_max     [BACKENDS];
    int  gap_percent     [BACKENDS];
    int  error_percent;
    bit  holds_released;

    fill_policy_t lba_policy[logic [47:0]];

    // orders from the test to one back end, taken at its next clock edge
    typedef struct {
        int          backend;
        logic [47:0] lba;
        fill_kind_t  kind;
        int          value;
        int          slot;
        bit          stray;
        bit          requeue;
    } order_t;

    order_t orders[$];
    bit     backend_busy    [BACKENDS];
    int     backend_credits [BACKENDS];

    // fill beats sent since the link came up, which sets each fill buffer's write pointer
    longint fill_beats      [BACKENDS];

    // beats that the bench sent beside a model, whose credits the model must not count
    int     beside_beats    [BACKENDS];

    // Fill link timing since the last clear: the first and last beat, the
    // cycles in which a fill waited for a credit, and the credit loop, from a
    // beat sent with all eight credits held to the edge that counts its credit
    longint fill_first_cycle [BACKENDS];
    longint fill_last_cycle  [BACKENDS];
    longint credit_waits     [BACKENDS];
    int     credit_loop      [BACKENDS];

    function automatic void fill_timing_clear();
        for (int n = 0; n < BACKENDS; n++) begin
            fill_first_cycle[n] = -1;
            fill_last_cycle[n] = -1;
            credit_waits[n] = 0;
            credit_loop[n] = -1;
        end
    endfunction

    // sectors in [hold_low, hold_high) are held until released
    logic [47:0] hold_low[$];
    logic [47:0] hold_high[$];

    function automatic void backends_default();
        for (int n = 0; n < BACKENDS; n++) begin
            ready_percent[n] = 100;
            latency_min[n] = 4;
            latency_max[n] = 12;
            gap_percent[n] = 0;
        end
        error_percent = 0;
        holds_released = 0;
        lba_policy.delete();
        hold_low.delete();
        hold_high.delete();
    endfunction

    function automatic void hold_range(logic [47:0] low, logic [47:0] high);
        hold_low.push_back(low);
        hold_high.push_back(high);
        holds_released = 0;
    endfunction

    function automatic fill_policy_t policy_of(logic [47:0] lba);
        fill_policy_t policy;
        if (lba_policy.exists(lba)) return lba_policy[lba];
        policy.kind = FILL_NORMAL;
        policy.value = 0;
        foreach (hold_low[i]) begin
            if (lba >= hold_low[i] && lba < hold_high[i]) policy.kind = FILL_HOLD;
        end
        return policy;
    endfunction

    // ========================================================================
    // Mirror of slot state, as the back ends see it
    // ========================================================================

    localparam byte SLOT_FREE    = 0;
    localparam byte SLOT_PENDING = 1;
    localparam byte SLOT_VALID   = 2;

    logic [47:0] slot_lba    [BACKENDS][64];
    byte         slot_state  [BACKENDS][64];
    bit          slot_stale  [BACKENDS][64];
    bit          slot_used   [BACKENDS][64];
    int          slot_reads  [BACKENDS][64];
    longint      slot_since  [BACKENDS][64];
    longint      last_request_cycle;
    longint      last_fill_cycle;

    // Checks that hold only while the mirror is exact.
    bit check_duplicates;
    bit check_queued;
    bit read_ahead_closed;

    // With one stream inserting into freshly reset slices, every slot is
    // free or used and idle when the allocation pointer reaches it, so each
    // slice allocates its slots in turn and requests leave in that order.
    bit check_victim_order;
    int next_victim [BACKENDS];

    // counts since the last core reset or STAT_CLEAR
    int unsigned count_requests;
    int unsigned count_fill_errors;
    int unsigned count_unused_evictions;
    int unsigned count_evictions;
    int unsigned count_fills;
    logic [47:0] unused_evicted[$];

    function automatic void mirror_clear();
        for (int n = 0; n < BACKENDS; n++) begin
            for (int s = 0; s < 64; s++) begin
                slot_state[n][s] = SLOT_FREE;
                slot_stale[n][s] = 0;
                slot_used[n][s] = 0;
                slot_reads[n][s] = 0;
                slot_lba[n][s] = '0;
                slot_since[n][s] = 0;
            end
            next_victim[n] = 0;
        end
    endfunction

    function automatic void counts_clear();
        count_requests = 0;
        count_fill_errors = 0;
        count_unused_evictions = 0;
        count_evictions = 0;
        count_fills = 0;
        unused_evicted.delete();
    endfunction

    // slot that holds lba and is not stale, or -1
    function automatic int mirror_find(logic [47:0] lba);
        int n;
        n = owner_slice(lba);
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_state[n][s] != SLOT_FREE && !slot_stale[n][s] && slot_lba[n][s] == lba) return s;
        end
        return -1;
    endfunction

    function automatic void mirror_invalidate(logic [47:0] lba, int unsigned length);
        logic [48:0] last;
        logic [48:0] sector;
        int          s;
        last = {1'b0, lba} + 49'(length) - 49'd1;
        for (int n = 0; n < BACKENDS; n++) begin
            for (s = 0; s < SLOTS; s++) begin
                if (slot_state[n][s] == SLOT_FREE || slot_stale[n][s]) continue;
                sector = {1'b0, slot_lba[n][s]};
                if (sector >= {1'b0, lba} && sector <= last) slot_stale[n][s] = 1;
            end
        end
    endfunction

    function automatic void mirror_request(int n, int s, logic [47:0] lba);
        int other;
        if (s >= SLOTS) begin
            fail($sformatf("back end %0d: request names slot %0d, beyond %0d slots", n, s, SLOTS));
            return;
        end
        if (slot_state[n][s] == SLOT_PENDING) begin
            fail($sformatf("back end %0d: slot %0d requested again while its fill for LBA %h is outstanding",
                           n, s, slot_lba[n][s]));
        end
        if (check_queued && slot_reads[n][s] != 0) begin
            fail($sformatf("back end %0d: slot %0d reallocated to LBA %h under %0d queued reads of LBA %h",
                           n, s, lba, slot_reads[n][s], slot_lba[n][s]));
        end
        if (read_ahead_closed) begin
            fail($sformatf("back end %0d: read-ahead of LBA %h while read-ahead is disabled", n, lba));
        end
        if (check_victim_order && s != next_victim[n]) begin
            fail($sformatf("back end %0d: LBA %h requested into slot %0d, the allocation pointer is at slot %0d",
                           n, lba, s, next_victim[n]));
        end
        next_victim[n] = (s + 1) % SLOTS;
        other = mirror_find(lba);
        if (check_duplicates && other >= 0 && other != s) begin
            fail($sformatf("back end %0d: LBA %h requested into slot %0d while slot %0d holds it",
                           n, lba, s, other));
        end
        if (slot_state[n][s] == SLOT_VALID) begin
            count_evictions++;
            if (!slot_stale[n][s] && !slot_used[n][s]) begin
                count_unused_evictions++;
                unused_evicted.push_back(slot_lba[n][s]);
            end
        end
        slot_lba[n][s] = lba;
        slot_state[n][s] = SLOT_PENDING;
        slot_stale[n][s] = 0;
        slot_used[n][s] = 0;
        slot_since[n][s] = cycle;
        count_requests++;
        if (verbose) $display("[%0d] request back end %0d slot %0d LBA %h", cycle, n, s, lba);
        last_request_cycle = cycle;
    endfunction

endpackage

// ============================================================================
// spf_backend.sv   Back-end flash controller model for one slice
// ============================================================================

`timescale 1ns/1ps

module spf_backend #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         core_reset_n,
    input  logic         checks_on,
    input  logic         ra_valid,
    output logic         ra_ready,
    input  logic [5:0]   ra_slot,
    input  logic [41:0]  ra_addr,
    output logic         fl_valid,
    output logic [5:0]   fl_slot,
    output logic [127:0] fl_data,
    output logic         fl_last,
    output logic         fl_error,
    input  logic         fl_credit,
    input  logic         link_up
);

    import spf_ref_pkg::*;
    import spf_tb_pkg::*;

    typedef struct {
        int          slot;
        logic [47:0] lba;
        longint      due;
        fill_kind_t  kind;
        int          value;
        bit          stray;
    } request_t;

    request_t requests[$];
    request_t current;

    int     credits;
    int     credit_pulses;
    bit     filling;
    int     beat;
    bit     waiting;
    int     waiting_slot;
    logic [41:0] waiting_addr;
    bit     link_seen;
    longint link_rise;
    bit     link_checked;
    bit     loop_open;
    longint loop_start;

    initial begin
        ra_ready = 1'b0;
        fl_valid = 1'b0;
        fl_slot = '0;
        fl_data = '0;
        fl_last = 1'b0;
        fl_error = 1'b0;
        credits = 0;
        credit_pulses = 0;
        filling = 0;
        waiting = 0;
        link_seen = 0;
        link_checked = 1;
        loop_open = 0;
    end

    // ------------------------------------------------------------------------
    // Bench-side controls
    // ------------------------------------------------------------------------

    function automatic bit busy();
        if (filling) return 1;
        foreach (requests[i]) begin
            if (requests[i].kind == FILL_NEVER) continue;
            if (requests[i].kind == FILL_HOLD && !holds_released) continue;
            return 1;
        end
        return 0;
    endfunction

    function automatic int credits_held();
        return credits;
    endfunction

    function automatic bit link_seen_up();
        return link_seen;
    endfunction

    // a fill for a slot that was never requested, to be dropped by the slice
    function automatic void send_stray(int slot, logic [47:0] lba, fill_kind_t kind, int value);
        request_t stray;
        stray.slot = slot;
        stray.lba = lba;
        stray.due = cycle;
        stray.kind = kind;
        stray.value = value;
        stray.stray = 1;
        requests.push_back(stray);
    endfunction

    // Re-time held requests of one LBA as a normal, error or short fill. A
    // requeued one goes behind every request and stray ordered before it.
    function automatic void release_lba(logic [47:0] lba, fill_kind_t kind, int value, bit requeue);
        request_t moved[$];
        for (int i = 0; i < requests.size(); i++) begin
            if (requests[i].lba == lba && requests[i].kind == FILL_HOLD) begin
                requests[i].kind = kind;
                requests[i].value = value;
                requests[i].due = cycle;
                if (requeue) begin
                    moved.push_back(requests[i]);
                    requests.delete(i);
                    i--;
                end
            end
        end
        foreach (moved[i]) requests.push_back(moved[i]);
    endfunction

    function automatic void take_orders();
        int index;
        index = 0;
        while (index < orders.size()) begin
            if (orders[index].backend != INDEX) begin
                index++;
                continue;
            end
            if (orders[index].stray) send_stray(orders[index].slot, orders[index].lba, orders[index].kind,
                                                orders[index].value);
            else release_lba(orders[index].lba, orders[index].kind, orders[index].value, orders[index].requeue);
            orders.delete(index);
        end
    endfunction

    function automatic int pick_request();
        for (int i = 0; i < requests.size(); i++) begin
            if (requests[i].kind == FILL_NEVER) continue;
            if (requests[i].kind == FILL_HOLD && !holds_released) continue;
            if (requests[i].due <= cycle) return i;
        end
        return -1;
    endfunction

    function automatic int random_latency();
        return latency_min[INDEX] + int'($urandom_range(latency_max[INDEX] - latency_min[INDEX]));
    endfunction

    // ------------------------------------------------------------------------
    // Request, credit and fill handling
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        int          picked;
        int          last_beat;
        request_t    accepted;
        fill_policy_t policy;

        fl_valid <= 1'b0;
        fl_last <= 1'b0;
        fl_error <= 1'b0;

        if (!link_up) begin
            if (checks_on && !core_reset_n && (fl_credit || ra_valid)) begin
                fail($sformatf("back end %0d: credit or request while the core is in reset", INDEX));
            end
            if (checks_on && (fl_credit || ra_valid)) begin
                fail($sformatf("back end %0d: credit or request while link_up is low", INDEX));
            end
            requests.delete();
            fill_beats[INDEX] = 0;
            filling = 0;
            credits = 0;
            credit_pulses = 0;
            waiting = 0;
            link_seen = 0;
            loop_open = 0;
        end else begin
            if (!link_seen) begin
                link_seen = 1;
                link_rise = cycle;
                link_checked = 0;
            end

            if (fl_credit && beside_beats[INDEX] > 0) begin
                beside_beats[INDEX]--;
                credit_pulses++;
            end else if (fl_credit) begin
                if (loop_open) begin
                    credit_loop[INDEX] = int'(cycle - loop_start);
                    loop_open = 0;
                end
                credits++;
                credit_pulses++;
                if (checks_on && credits > 8) begin
                    fail($sformatf("back end %0d: %0d credits held, the slice has eight beats", INDEX, credits));
                end
            end
            if (checks_on && !link_checked && cycle >= link_rise + 24) begin
                link_checked = 1;
                if (credit_pulses < 8) begin
                    fail($sformatf("back end %0d: %0d credits granted in 24 cycles after link_up", INDEX, credit_pulses));
                end
            end

            // request hold-stable check
            if (checks_on && waiting) begin
                if (!ra_valid) begin
                    fail($sformatf("back end %0d: ra_valid fell before the transfer", INDEX));
                end else if (ra_slot != waiting_slot[5:0] || ra_addr != waiting_addr) begin
                    fail($sformatf("back end %0d: ra_ fields changed before the transfer", INDEX));
                end
            end
            waiting = 0;

            if (ra_valid && ra_ready) begin
                accepted.slot = int'(ra_slot);
                accepted.lba = rebuild_lba(ra_addr, INDEX);
                policy = policy_of(accepted.lba);
                accepted.kind = policy.kind;
                accepted.value = policy.value;
                accepted.stray = 0;
                if (policy.kind == FILL_NORMAL && error_percent > 0 &&
                    int'($urandom_range(99)) < error_percent) begin
                    accepted.kind = FILL_ERROR_AT;
                    accepted.value = int'($urandom_range(31));
                end
                accepted.due = cycle + random_latency();
                if (policy.kind == FILL_DELAY) accepted.due = cycle + policy.value;
                if (checks_on) begin
                    mirror_request(INDEX, accepted.slot, accepted.lba);
                end
                requests.push_back(accepted);
            end else if (ra_valid) begin
                waiting = 1;
                waiting_slot = int'(ra_slot);
                waiting_addr = ra_addr;
            end

            take_orders();

            // fills, one at a time, beat 0 first
            if (!filling) begin
                picked = pick_request();
                if (picked >= 0) begin
                    current = requests[picked];
                    requests.delete(picked);
                    filling = 1;
                    beat = 0;
                end
            end

            if (filling && credits == 0) credit_waits[INDEX]++;
            if (filling && credits > 0 && int'($urandom_range(99)) >= gap_percent[INDEX]) begin
                last_beat = 31;
                if (current.kind == FILL_ERROR_AT || current.kind == FILL_SHORT_AT) last_beat = current.value;
                fl_valid <= 1'b1;
                fl_slot <= current.slot[5:0];
                fl_data <= sector_pattern(current.lba, beat);
                fl_last <= (beat == last_beat);
                fl_error <= (beat == last_beat) && current.kind == FILL_ERROR_AT;
                // With all eight credits held nothing is in flight, so the
                // next credit counted is this beat's own.
                if (credits == 8 && !loop_open) begin
                    loop_open = 1;
                    loop_start = cycle;
                end
                credits--;
                fill_beats[INDEX]++;
                last_fill_cycle = cycle;
                if (fill_first_cycle[INDEX] < 0) fill_first_cycle[INDEX] = cycle;
                fill_last_cycle[INDEX] = cycle;
                if (beat == last_beat) begin
                    filling = 0;
                    if (!current.stray && slot_state[INDEX][current.slot] == SLOT_PENDING &&
                        slot_lba[INDEX][current.slot] == current.lba) begin
                        if (last_beat == 31 && current.kind != FILL_ERROR_AT) begin
                            slot_state[INDEX][current.slot] = SLOT_VALID;
                            count_fills++;
                        end else begin
                            slot_state[INDEX][current.slot] = SLOT_FREE;
                            count_fill_errors++;
                        end
                    end
                end
                beat++;
            end
        end

        backend_busy[INDEX] = busy() || waiting || ra_valid;
        backend_credits[INDEX] = credits;
        ra_ready <= int'($urandom_range(99)) < ready_percent[INDEX];
    end

endmodule

// ============================================================================
// spf_miss_runs.v   Miss runs of each issue group
// ============================================================================

module spf_miss_runs (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // issue-group context from the issue register
    input  wire         group_valid,
    input  wire [41:0]  group_base,
    input  wire [12:0]  group_tag,

    // lookup results from the link stages
    input  wire [7:0]   rs_valid,
    input  wire [63:0]  rs_miss,

    // reservations released
    output wire [1:0]   descriptor_free,

    // one run at a time toward the miss-forward merge
    output reg          run_valid,
    output reg  [47:0]  run_lba,
    output reg  [2:0]   run_count,
    output reg  [12:0]  run_tag,
    input  wire         run_taken
);

    // ------------------------------------------------------------------------
    // Context delay line
    // ------------------------------------------------------------------------

    // Every slice answers a fixed four edges after the issue register, so
    // the group context simply travels beside the lookup.
    reg [3:0]  delay_valid;
    reg [41:0] delay_base [0:3];
    reg [12:0] delay_tag  [0:3];

    always @(posedge clk) begin
        if (reset) begin
            delay_valid <= 4'd0;
        end else begin
            delay_valid <= {delay_valid[2:0], group_valid};
        end
    end

    always @(posedge clk) begin
        delay_base[0] <= group_base;
        delay_tag[0]  <= group_tag;
        delay_base[1] <= delay_base[0];
        delay_tag[1]  <= delay_tag[0];
        delay_base[2] <= delay_base[1];
        delay_tag[2]  <= delay_tag[1];
        delay_base[3] <= delay_base[2];
        delay_tag[3]  <= delay_tag[2];
    end

    wire        result_valid = delay_valid[3];
    wire [41:0] result_base  = delay_base[3];
    wire [12:0] result_tag   = delay_tag[3];
    wire [2:0]  rotation     = result_base[2:0];

    // ------------------------------------------------------------------------
    // Group miss mask, in sector order
    // ------------------------------------------------------------------------

    wire [63:0] slice_miss;
    wire [63:0] group_miss;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_unit
            wire [2:0] slice = s[2:0] + rotation;
            assign slice_miss[s*8 +: 8] = rs_miss[s*8 +: 8] & {8{rs_valid[s]}};
            assign group_miss[s*8 +: 8] = slice_miss[slice*8 +: 8];
        end
    endgenerate

    wire group_has_miss = (group_miss != 64'd0);

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------

    // The queue holds descriptors behind the one being split, which sits in
    // its own register so that the run search reads no queue entry.
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  used;
    reg        current_valid;
    reg [63:0] current_mask;
    reg [41:0] current_base;
    reg [12:0] current_tag;

    wire [511:0] descriptor_mask;
    wire [335:0] descriptor_base;
    wire [103:0] descriptor_tag;

    wire advance;
    wire current_done;
    wire queue_empty  = (used == 4'd0);
    wire current_free = ~current_valid | current_done;
    wire take_new     = queue_empty & current_free;
    wire arrive       = result_valid & group_has_miss;
    wire bypass       = arrive & take_new;
    wire enqueue      = arrive & ~bypass;
    wire dequeue      = ~queue_empty & current_free;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_desc
            wire write_here = enqueue && (write_ptr == n);
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_here | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [63:0] mask_q;
            reg [41:0] base_q;
            reg [12:0] tag_q;

            always @(posedge entry_clk) begin
                mask_q <= group_miss;
                base_q <= result_base;
                tag_q  <= result_tag;
            end

            assign descriptor_mask[n*64 +: 64] = mask_q;
            assign descriptor_base[n*42 +: 42] = base_q;
            assign descriptor_tag[n*13 +: 13]  = tag_q;
        end
    endgenerate

    // With the queue empty and the current descriptor done, the results of
    // this cycle are loaded whether or not they hold a miss, and
    // current_valid then follows arrive alone. The lookup results, which
    // arrive late from the far slices, so reach the valid bit and not the
    // selects of some two hundred field registers.
    wire [41:0] queued_base = descriptor_base[read_ptr*42 +: 42];
    wire [63:0] load_mask   = take_new ? group_miss : descriptor_mask[read_ptr*64 +: 64];
    wire [41:0] load_base   = take_new ? result_base : queued_base;
    wire [12:0] load_tag    = take_new ? result_tag : descriptor_tag[read_ptr*13 +: 13];
    wire        load        = take_new | dequeue;

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            used      <= 4'd0;
        end else begin
            write_ptr <= write_ptr + {2'd0, enqueue};
            read_ptr  <= read_ptr + {2'd0, dequeue};
            used      <= used + {3'd0, enqueue} - {3'd0, dequeue};
        end
    end

    // ------------------------------------------------------------------------
    // Run extraction
    // ------------------------------------------------------------------------

    wire [63:0] mask = current_mask;

    // run[k] marks sectors that start k + 1 consecutive misses, each row
    // formed from two shorter ones in at most three levels
    wire [511:0] run;
    wire [7:0]   reach_length;
    wire [63:0]  piece;

    assign run[0*64 +: 64] = mask;
    assign run[1*64 +: 64] = run[0*64 +: 64] & {1'b0, mask[63:1]};
    assign run[2*64 +: 64] = run[1*64 +: 64] & {2'd0, mask[63:2]};
    assign run[3*64 +: 64] = run[1*64 +: 64] & {2'd0, run[1*64+2 +: 62]};
    assign run[4*64 +: 64] = run[3*64 +: 64] & {4'd0, mask[63:4]};
    assign run[5*64 +: 64] = run[3*64 +: 64] & {4'd0, run[1*64+4 +: 60]};
    assign run[6*64 +: 64] = run[3*64 +: 64] & {4'd0, run[2*64+4 +: 60]};
    assign run[7*64 +: 64] = run[3*64 +: 64] & {4'd0, run[3*64+4 +: 60]};

    // The first missed sector and the length of its run are found in two
    // steps, first in each stripe unit of eight sectors and then in the
    // lowest unit with a miss, which halves the depth of a search over all
    // 64 sectors.
    wire [7:0]  unit_miss;
    wire [7:0]  unit_spread;
    wire [63:0] unit_first_sector;
    wire [63:0] first;
    wire [63:0] unit_reach;

    genvar b;
    genvar k;
    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_stripe
            wire [7:0] spread;

            spf_prefix_or #(
                .WIDTH (8)
            ) u_spread (
                .bits            (mask[u*8 +: 8]),
                .any_at_or_below (spread)
            );

            assign unit_miss[u]                = spread[7];
            assign unit_first_sector[u*8 +: 8] = mask[u*8 +: 8] & ~{spread[6:0], 1'b0};

            for (k = 0; k < 8; k = k + 1) begin : g_reach
                assign unit_reach[u*8 + k] = |(unit_first_sector[u*8 +: 8] & run[k*64 + u*8 +: 8]);
            end
        end
    endgenerate

    spf_prefix_or #(
        .WIDTH (8)
    ) u_unit_spread (
        .bits            (unit_miss),
        .any_at_or_below (unit_spread)
    );

    wire [7:0] unit_first = unit_miss & ~{unit_spread[6:0], 1'b0};

    generate
        for (u = 0; u < 8; u = u + 1) begin : g_first
            assign first[u*8 +: 8] = unit_first_sector[u*8 +: 8] & {8{unit_first[u]}};
        end
        for (k = 0; k < 8; k = k + 1) begin : g_run
            wire [7:0] reach_here;

            for (u = 0; u < 8; u = u + 1) begin : g_unit_reach
                assign reach_here[u] = unit_reach[u*8 + k];
            end

            assign reach_length[k] = |(unit_first & reach_here);
        end
        for (b = 0; b < 64; b = b + 1) begin : g_piece
            wire [7:0] reach;
            for (k = 0; k < 8; k = k + 1) begin : g_reach
                if (k <= b) begin : g_in
                    assign reach[k] = first[b-k] & run[k*64 + b - k];
                end else begin : g_out
                    assign reach[k] = 1'b0;
                end
            end
            assign piece[b] = |reach;
        end
    endgenerate

    reg [5:0] first_index;
    integer i;
    always @(*) begin
        first_index = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (first[i]) begin
                first_index = first_index | i[5:0];
            end
        end
    end

    // run length less one, from the thermometer of reached lengths
    wire [2:0] run_span = {reach_length[4],
                           reach_length[2] & ~reach_length[4] | reach_length[6],
                           reach_length[1] & ~reach_length[2] | reach_length[3] & ~reach_length[4]
                           | reach_length[5] & ~reach_length[6] | reach_length[7]};

    // Upper stripe-unit bits plus one, for a run that starts in a later
    // unit. The sum is formed from the register while the run is found.
    wire [38:0] base_next;
    wire        base_carry;

    spf_prefix_adder #(
        .WIDTH (39)
    ) u_base_next (
        .a         (current_base[41:3]),
        .b         (39'd0),
        .carry_in  (1'b1),
        .sum       (base_next),
        .carry_out (base_carry)
    );

    // The run moves to the upper unit when its stripe unit plus the base
    // unit reaches eight. Each unit's crossing follows from the base alone.
    wire [7:0] unit_cross;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_unit_cross
            assign unit_cross[k] = ({1'b0, current_base[2:0]} + k) >= 4'd8;
        end
    endgenerate

    wire        unit_carry = |(unit_first & unit_cross);
    wire [2:0]  unit_low   = current_base[2:0] + first_index[5:3];
    wire [41:0] run_unit   = {unit_carry ? base_next : current_base[41:3], unit_low};
    wire [63:0] mask_left  = mask & ~piece;

    // The mask is empty after this run when it holds one run of at most
    // eight sectors. That follows from the mask alone, without waiting for
    // the run itself, and the next descriptor's load depends on it. A second
    // run start is found by a tree of six levels, and nine sectors in a row
    // from the run rows.
    wire [63:0] starts = mask & ~{mask[62:0], 1'b0};

    reg [63:0] start_any;
    reg [63:0] start_many;
    integer level;
    integer j;
    always @(*) begin
        start_any  = starts;
        start_many = 64'd0;
        for (level = 1; level < 64; level = level * 2) begin
            for (j = 0; j + level < 64; j = j + 2 * level) begin
                start_many[j] = start_many[j] | start_many[j + level] | (start_any[j] & start_any[j + level]);
                start_any[j]  = start_any[j] | start_any[j + level];
            end
        end
    end

    wire [63:0] run_nine = run[7*64 +: 64] & {8'd0, mask[63:8]};
    wire        last_run = ~start_many[0] & ~(|run_nine);

    assign advance      = current_valid & (~run_valid | run_taken);
    assign current_done = advance & last_run;

    always @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
        end else if (take_new) begin
            current_valid <= arrive;
        end else if (dequeue) begin
            current_valid <= 1'b1;
        end else if (current_done) begin
            current_valid <= 1'b0;
        end
    end

    // The load, which waits for the end of the current descriptor, is the
    // last select of the mask.
    wire [63:0] kept_mask = advance ? mask_left : current_mask;

    always @(posedge clk) begin
        current_mask <= load ? load_mask : kept_mask;
        if (load) begin
            current_base <= load_base;
            current_tag  <= load_tag;
        end
    end

    // Freed reservations reach the intake a cycle late, which only delays
    // a later command when all of them are taken.
    reg [1:0] free_q;

    always @(posedge clk) begin
        if (reset) begin
            free_q <= 2'd0;
        end else begin
            free_q <= {1'b0, result_valid & ~group_has_miss} + {1'b0, current_done};
        end
    end

    assign descriptor_free = free_q;

    always @(posedge clk) begin
        if (reset) begin
            run_valid <= 1'b0;
        end else if (advance) begin
            run_valid <= 1'b1;
        end else if (run_taken) begin
            run_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            run_lba   <= {3'd0, run_unit, first_index[2:0]};
            run_count <= run_span;
            run_tag   <= current_tag;
        end
    end

endmodule

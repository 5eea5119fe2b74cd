// ============================================================================
// spf_stream_table.v   Stream table, depth controller and read-ahead issuer
// ============================================================================

`include "spf_defs.vh"

module spf_stream_table (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    // configuration
    input  wire          config_enable,
    input  wire [31:0]   config_window,

    // accepted READ commands, the strobe one cycle after the fields
    input  wire          find_valid,
    input  wire [47:0]   find_lba,
    input  wire [15:0]   find_count,

    // window events from the link stages
    input  wire [7:0]    ev_valid,
    input  wire [7:0]    ev_kind,
    input  wire [39:0]   ev_stream,
    input  wire [15:0]   ev_gen,

    // read-ahead insert toward the issue register
    output wire          insert_valid,
    output wire [2:0]    insert_slice,
    output wire [41:0]   insert_addr,
    output wire [4:0]    insert_stream,
    output wire [1:0]    insert_gen,
    input  wire          insert_taken,

    // register access
    input  wire [4:0]    info_select,
    output wire [31:0]   info,
    output wire          confirm_pulse
);

    localparam [7:0] SLOTS = `SPF_SLOTS;

    // ------------------------------------------------------------------------
    // Window limits
    // ------------------------------------------------------------------------

    wire [7:0] step      = config_window[31:24];
    wire [7:0] maximum   = config_window[23:16];
    wire [7:0] lower     = config_window[15:8];
    wire [7:0] initial_w = config_window[7:0];
    wire [7:0] upper     = (maximum < SLOTS) ? maximum : SLOTS;
    wire [7:0] init_low  = (initial_w < lower) ? lower : initial_w;
    wire [7:0] init_w    = (init_low > upper) ? upper : init_low;

    // ------------------------------------------------------------------------
    // Entry buses
    // ------------------------------------------------------------------------

    wire [31:0]   entry_valid;
    wire [31:0]   entry_confirmed;
    wire [63:0]   entry_gen;
    wire [511:0]  entry_count;
    wire [383:0]  entry_stride;
    wire [1471:0] entry_pos;
    wire [511:0]  entry_offset;
    wire [255:0]  entry_ahead;
    wire [255:0]  entry_window;
    wire [159:0]  entry_rank;
    wire [31:0]   entry_eligible;
    wire [31:0]   entry_near;
    wire [31:0]   entry_equal;
    wire [383:0]  entry_distance;

    // ------------------------------------------------------------------------
    // Search stage 0: accepted command
    // ------------------------------------------------------------------------

    reg [47:0] s0_lba;
    reg [15:0] s0_count;

    wire s0_valid = find_valid;

    always @(posedge clk) begin
        s0_lba   <= find_lba;
        s0_count <= find_count;
    end

    // ------------------------------------------------------------------------
    // Search stage 1: compare in every entry
    // ------------------------------------------------------------------------

    reg        s2_valid;
    reg [44:0] s2_start;
    reg [15:0] s2_count;
    reg        s2_near_forward;
    reg [11:0] s2_distance_forward;

    wire        low_carry = (s0_count > ~s0_lba[15:0]);
    wire        over      = (s0_lba[47:45] != 3'd0) | (low_carry & (&s0_lba[44:16]));
    wire        s1_ok     = s0_valid & ~over;

    wire [32:0] find_high         = s0_lba[44:12];
    wire [32:0] find_high_less    = find_high - 33'd1;
    wire        find_high_nonzero = (find_high != 33'd0);
    wire [11:0] find_low          = s0_lba[11:0];

    // The same compare runs against the command now in stage 2, whose entry
    // update the entries do not see yet.
    wire        forward_equal = (s2_start[44:12] == find_high);
    wire        forward_next  = find_high_nonzero & (s2_start[44:12] == find_high_less);
    wire [12:0] forward_diff  = {1'b0, find_low} - {1'b0, s2_start[11:0]};
    wire        near_forward  = (forward_equal & ~forward_diff[12] & (forward_diff[11:0] != 12'd0))
                              | (forward_next & forward_diff[12]);

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_ok;
        end
    end

    always @(posedge clk) begin
        s2_start        <= s0_lba[44:0];
        s2_count        <= s0_count;
        s2_near_forward <= near_forward;
        s2_distance_forward <= forward_diff[11:0];
    end

    // ------------------------------------------------------------------------
    // Search stage 2: choose and update the entry
    // ------------------------------------------------------------------------

    reg        s3_valid;
    reg [31:0] s3_hot;
    reg        s3_newly;
    reg        s3_predicted;
    reg [44:0] s3_start;
    reg [11:0] s3_distance;
    reg [15:0] s3_count;
    reg        previous_alloc;

    // The command now in stage 3 is the one just before.
    wire [31:0] previous_hot       = s3_hot;
    wire [11:0] previous_distance  = s3_distance;
    wire        previous_confirmed = s3_newly | s3_predicted;

    // The previous command's entry is judged with the forwarded compare.
    wire equal_forward     = s2_near_forward & ~previous_alloc & (s2_distance_forward == previous_distance);
    wire predicted_forward = equal_forward & previous_confirmed;

    wire [31:0]  near_all;
    wire [31:0]  equal_all;
    wire [31:0]  predicted_all;
    wire [383:0] distance_all;
    wire [31:0]  rank_last;
    wire [31:0]  rank_next_last;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_select
            assign near_all[e]              = previous_hot[e] ? s2_near_forward : entry_near[e];
            assign equal_all[e]             = previous_hot[e] ? equal_forward : entry_equal[e];
            assign predicted_all[e]         = previous_hot[e] ? predicted_forward : (entry_equal[e] & entry_confirmed[e]);
            assign distance_all[e*12 +: 12] = previous_hot[e] ? s2_distance_forward : entry_distance[e*12 +: 12];
            assign rank_last[e]             = (entry_rank[e*5 +: 5] == 5'd31);
            assign rank_next_last[e]        = (entry_rank[e*5 +: 5] == 5'd30);
        end
    endgenerate

    wire [31:0] invalid       = ~entry_valid;
    wire        has_predicted = |predicted_all;
    wire        has_near      = |near_all;
    wire        has_free      = |invalid;
    wire        matched       = has_predicted | has_near;

    wire [31:0] pick_predicted = predicted_all & (~predicted_all + 32'd1);
    wire [31:0] pick_near      = near_all & (~near_all + 32'd1);
    wire [31:0] pick_free      = invalid & (~invalid + 32'd1);

    // The previous command's rank update lands this cycle, so if it took
    // the least recently used entry the next one in line is the victim.
    wire [31:0] pick_lru = (|(previous_hot & rank_last)) ? rank_next_last : rank_last;

    wire [31:0] chosen = has_predicted ? pick_predicted
                       : has_near ? pick_near
                       : has_free ? pick_free
                       : pick_lru;

    reg  [11:0] chosen_distance;
    integer i;
    always @(*) begin
        chosen_distance = 12'd0;
        for (i = 0; i < 32; i = i + 1) begin
            chosen_distance = chosen_distance | (distance_all[i*12 +: 12] & {12{chosen[i]}});
        end
    end

    wire chosen_equal     = |(equal_all & chosen);
    wire chosen_confirmed = |(entry_confirmed & chosen);
    wire confirm          = matched & chosen_equal;
    wire newly            = confirm & ~chosen_confirmed;
    wire predicted        = confirm & chosen_confirmed;
    wire [31:0] update    = {32{s2_valid}} & chosen;

    always @(posedge clk) begin
        if (reset) begin
            s3_valid     <= 1'b0;
            s3_hot       <= 32'd0;
            s3_newly     <= 1'b0;
            s3_predicted <= 1'b0;
        end else begin
            s3_valid     <= s2_valid;
            s3_hot       <= update;
            s3_newly     <= s2_valid & newly;
            s3_predicted <= s2_valid & predicted;
        end
    end

    always @(posedge clk) begin
        previous_alloc <= ~matched;
        s3_start       <= s2_start;
        s3_distance    <= chosen_distance;
        s3_count       <= s2_count;
    end

    assign confirm_pulse = s3_newly;

    // ------------------------------------------------------------------------
    // Search stage 3: recency and read-ahead position
    // ------------------------------------------------------------------------

    reg [4:0] s3_rank;
    always @(*) begin
        s3_rank = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            s3_rank = s3_rank | (entry_rank[i*5 +: 5] & {5{s3_hot[i]}});
        end
    end

    // One read port for the position fields serves the command update and
    // the issuer, which waits while a command update needs the port.
    wire        cmd_write = s3_newly | s3_predicted;
    reg  [31:0] pick_hot;
    wire [31:0] port_hot = cmd_write ? s3_hot : pick_hot;

    reg [45:0] port_pos;
    reg [15:0] port_offset;
    reg [7:0]  port_ahead;
    always @(*) begin
        port_pos    = 46'd0;
        port_offset = 16'd0;
        port_ahead  = 8'd0;
        for (i = 0; i < 32; i = i + 1) begin
            port_pos    = port_pos    | (entry_pos[i*46 +: 46]    & {46{port_hot[i]}});
            port_offset = port_offset | (entry_offset[i*16 +: 16] & {16{port_hot[i]}});
            port_ahead  = port_ahead  | (entry_ahead[i*8 +: 8]    & {8{port_hot[i]}});
        end
    end

    wire [45:0] target    = {1'b0, s3_start} + {34'd0, s3_distance};
    wire        caught_up = (port_pos <= {1'b0, s3_start});
    wire [16:0] length    = {1'b0, s3_count} + 17'd1;
    wire        restart   = s3_newly | (s3_predicted & caught_up);
    wire [7:0]  ahead_cut = (length >= {9'd0, port_ahead}) ? 8'd0 : port_ahead - length[7:0];

    wire [45:0] cmd_pos    = restart ? target : port_pos;
    wire [15:0] cmd_offset = restart ? 16'd0 : port_offset;
    wire [7:0]  cmd_ahead  = restart ? 8'd0 : ahead_cut;

    // ------------------------------------------------------------------------
    // Read-ahead issuer
    // ------------------------------------------------------------------------

    localparam [1:0] ISSUE_IDLE = 2'd0;
    localparam [1:0] ISSUE_READ = 2'd1;
    localparam [1:0] ISSUE_HOLD = 2'd2;

    reg [1:0]  issue_state;
    reg [31:0] issue_next;
    reg [31:0] candidate_hot;
    reg [1:0]  candidate_gen;
    reg [2:0]  candidate_slice;
    reg [41:0] candidate_addr;
    reg [45:0] candidate_pos_next;
    reg [15:0] candidate_offset_next;
    reg [7:0]  candidate_ahead_next;
    reg [4:0]  candidate_stream;

    wire [31:0] eligible       = entry_eligible & {32{config_enable}};
    wire [31:0] eligible_above = eligible & issue_next;
    wire [31:0] round_from     = (|eligible_above) ? eligible_above : eligible;
    wire [31:0] round_pick     = round_from & (~round_from + 32'd1);

    reg [15:0] pick_count;
    reg [11:0] pick_stride;
    reg [1:0]  pick_gen;
    reg [1:0]  candidate_gen_now;
    reg        candidate_confirmed;
    always @(*) begin
        pick_count          = 16'd0;
        pick_stride         = 12'd0;
        pick_gen            = 2'd0;
        candidate_gen_now   = 2'd0;
        candidate_confirmed = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            pick_count          = pick_count | (entry_count[i*16 +: 16] & {16{pick_hot[i]}});
            pick_stride         = pick_stride | (entry_stride[i*12 +: 12] & {12{pick_hot[i]}});
            pick_gen            = pick_gen | (entry_gen[i*2 +: 2] & {2{pick_hot[i]}});
            candidate_gen_now   = candidate_gen_now | (entry_gen[i*2 +: 2] & {2{candidate_hot[i]}});
            candidate_confirmed = candidate_confirmed | (entry_confirmed[i] & candidate_hot[i]);
        end
    end

    wire        pick_still = |(pick_hot & eligible);
    wire        pick_last  = (port_offset == pick_count);

    reg [4:0] pick_index;
    always @(*) begin
        pick_index = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (pick_hot[i]) begin
                pick_index = pick_index | i[4:0];
            end
        end
    end

    wire [45:0] pick_after = port_pos - {30'd0, pick_count} + {34'd0, pick_stride};

    // A command update of the candidate's entry cancels the candidate,
    // because it may move the position under it.
    wire candidate_touched = cmd_write & |(s3_hot & candidate_hot);
    wire candidate_live    = candidate_confirmed & (candidate_gen_now == candidate_gen) & config_enable & ~candidate_touched;

    // The position fields have one write bus, so the candidate waits while
    // a command update writes any entry.
    assign insert_valid  = (issue_state == ISSUE_HOLD) & candidate_live & ~cmd_write;
    assign insert_slice  = candidate_slice;
    assign insert_addr   = candidate_addr;
    assign insert_stream = candidate_stream;
    assign insert_gen    = candidate_gen;

    always @(posedge clk) begin
        if (reset) begin
            issue_state <= ISSUE_IDLE;
            issue_next  <= 32'hffff_ffff;
        end else begin
            case (issue_state)
                ISSUE_IDLE: begin
                    if (|eligible) begin
                        issue_state <= ISSUE_READ;
                        issue_next  <= ~((round_pick << 1) - 32'd1);
                    end
                end
                ISSUE_READ: begin
                    if (~cmd_write) begin
                        issue_state <= pick_still ? ISSUE_HOLD : ISSUE_IDLE;
                    end
                end
                default: begin
                    if (insert_taken | ~candidate_live) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (issue_state == ISSUE_IDLE) begin
            pick_hot <= round_pick;
        end
    end

    always @(posedge clk) begin
        if (issue_state == ISSUE_READ && !cmd_write) begin
            candidate_hot         <= pick_hot;
            candidate_gen         <= pick_gen;
            candidate_stream      <= pick_index;
            candidate_slice       <= port_pos[5:3];
            candidate_addr        <= {port_pos[44:6], port_pos[2:0]};
            candidate_pos_next    <= pick_last ? pick_after : port_pos + 46'd1;
            candidate_offset_next <= pick_last ? 16'd0 : port_offset + 16'd1;
            candidate_ahead_next  <= port_ahead + 8'd1;
        end
    end

    wire [45:0] write_pos    = cmd_write ? cmd_pos : candidate_pos_next;
    wire [15:0] write_offset = cmd_write ? cmd_offset : candidate_offset_next;
    wire [7:0]  write_ahead  = cmd_write ? cmd_ahead : candidate_ahead_next;

    // ------------------------------------------------------------------------
    // Window events, decoded once for all entries
    // ------------------------------------------------------------------------

    wire [255:0] event_hot;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_event
            assign event_hot[k*32 +: 32] = ev_valid[k] ? (32'd1 << ev_stream[k*5 +: 5]) : 32'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            spf_stream_entry #(
                .INDEX (e)
            ) u_entry (
                .clk               (clk),
                .reset             (reset),
                .scan_en           (scan_en),
                .find_high         (find_high),
                .find_high_less    (find_high_less),
                .find_high_nonzero (find_high_nonzero),
                .find_low          (find_low),
                .near_q            (entry_near[e]),
                .equal_q           (entry_equal[e]),
                .distance_q        (entry_distance[e*12 +: 12]),
                .update            (update[e]),
                .alloc             (~matched),
                .confirm           (confirm),
                .new_start         (s2_start),
                .new_count         (s2_count),
                .new_stride        (chosen_distance),
                .window_init       (init_w),
                .touch_valid       (s3_valid),
                .touched           (s3_hot[e]),
                .touched_rank      (s3_rank),
                .pos_write         ((cmd_write & s3_hot[e]) | (insert_taken & candidate_hot[e])),
                .pos_data          (write_pos),
                .offset_data       (write_offset),
                .ahead_data        (write_ahead),
                .ev_hit            ({event_hot[7*32+e], event_hot[6*32+e],
                                      event_hot[5*32+e], event_hot[4*32+e],
                                      event_hot[3*32+e], event_hot[2*32+e],
                                      event_hot[1*32+e], event_hot[0*32+e]}),
                .ev_kind   (ev_kind),
                .ev_gen    (ev_gen),
                .step      (step),
                .lower     (lower),
                .upper     (upper),
                .valid     (entry_valid[e]),
                .confirmed (entry_confirmed[e]),
                .gen       (entry_gen[e*2 +: 2]),
                .count     (entry_count[e*16 +: 16]),
                .stride    (entry_stride[e*12 +: 12]),
                .pos       (entry_pos[e*46 +: 46]),
                .offset    (entry_offset[e*16 +: 16]),
                .ahead     (entry_ahead[e*8 +: 8]),
                .window    (entry_window[e*8 +: 8]),
                .rank      (entry_rank[e*5 +: 5]),
                .eligible  (entry_eligible[e])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register view of one entry
    // ------------------------------------------------------------------------

    wire [4:0] sel = info_select;

    assign info = {4'd0,
                   entry_stride[sel*12 +: 12],
                   entry_window[sel*8 +: 8],
                   4'd0,
                   entry_gen[sel*2 +: 2],
                   entry_confirmed[sel],
                   entry_valid[sel]};

endmodule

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
    input  wire [31:0]   info_select,
    output wire [31:0]   info,
    output wire          confirm_pulse
);

    localparam [7:0] SLOTS = `SPF_SLOTS;

    // ------------------------------------------------------------------------
    // Prefix helpers
    // ------------------------------------------------------------------------

    // bit i is set when any bit at or below i is set
    function [31:0] prefix_or;
        input [31:0] bits;
        reg   [31:0] spread;
        begin
            spread    = bits;
            spread    = spread | {spread[30:0], 1'b0};
            spread    = spread | {spread[29:0], 2'b0};
            spread    = spread | {spread[27:0], 4'b0};
            spread    = spread | {spread[23:0], 8'b0};
            spread    = spread | {spread[15:0], 16'b0};
            prefix_or = spread;
        end
    endfunction

    function [31:0] first_one;
        input [31:0] bits;
        reg   [31:0] spread;
        begin
            spread    = prefix_or(bits);
            first_one = bits & ~{spread[30:0], 1'b0};
        end
    endfunction

    // a <= b over 46 bits, written as a tree of six levels, because
    // synthesis built the plain operator as a chain of some twenty gates,
    // which missed the period once placed.
    function at_or_below;
        input [45:0] a;
        input [45:0] b;
        reg   [63:0] below;
        reg   [63:0] equal;
        integer      level;
        integer      j;
        begin
            below = {18'd0, ~a & b};
            equal = {18'h3ffff, ~(a ^ b)};
            for (level = 1; level < 64; level = level * 2) begin
                for (j = 0; j + level < 64; j = j + 2 * level) begin
                    below[j] = below[j + level] | (equal[j + level] & below[j]);
                    equal[j] = equal[j + level] & equal[j];
                end
            end
            at_or_below = below[0] | equal[0];
        end
    endfunction

    // {a < b, a == b} over 23 bits, as a tree of five levels
    function [1:0] order23;
        input [22:0] a;
        input [22:0] b;
        reg   [31:0] below;
        reg   [31:0] equal;
        integer      level;
        integer      j;
        begin
            below = {9'd0, ~a & b};
            equal = {9'h1ff, ~(a ^ b)};
            for (level = 1; level < 32; level = level * 2) begin
                for (j = 0; j + level < 32; j = j + 2 * level) begin
                    below[j] = below[j + level] | (equal[j + level] & below[j]);
                    equal[j] = equal[j + level] & equal[j];
                end
            end
            order23 = {below[0], equal[0]};
        end
    endfunction

    integer i;

    // ------------------------------------------------------------------------
    // Window limits
    // ------------------------------------------------------------------------

    // The limits are registered a cycle after a register write, which is
    // long before the write is acknowledged. Each eight entries read copies
    // of their own, as they do the events below, because the depth
    // controller's sums follow the fanout of these registers.
    wire [7:0] maximum        = config_window[23:16];
    wire [7:0] minimum        = config_window[15:8];
    wire [7:0] initial_window = config_window[7:0];
    wire [7:0] upper_now      = (maximum < SLOTS) ? maximum : SLOTS;
    wire [7:0] init_low       = (initial_window < minimum) ? minimum : initial_window;

    reg [7:0] step        [0:3];
    reg [7:0] lower       [0:3];
    reg [7:0] upper       [0:3];
    reg [7:0] init_w      [0:3];
    reg [3:0] lower_above;

    integer group;
    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1) begin
            step[group]        <= config_window[31:24];
            lower[group]       <= minimum;
            upper[group]       <= upper_now;
            init_w[group]      <= (init_low > upper_now) ? upper_now : init_low;
            lower_above[group] <= (minimum > upper_now);
        end
    end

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

    // The entries compare the block number from copies of their own, one
    // for each eight entries, because the compare of stage 0 follows the
    // fanout of the register.
    reg [32:0] s0_block [0:3];

    always @(posedge clk) begin
        s0_lba      <= find_lba;
        s0_count    <= find_count;
        s0_block[0] <= find_lba[44:12];
        s0_block[1] <= find_lba[44:12];
        s0_block[2] <= find_lba[44:12];
        s0_block[3] <= find_lba[44:12];
    end

    wire        low_carry = (s0_count > ~s0_lba[15:0]);
    wire        over      = (s0_lba[47:45] != 3'd0) | (low_carry & (&s0_lba[44:16]));

    // ------------------------------------------------------------------------
    // Search stage 1: compare in every entry
    // ------------------------------------------------------------------------

    reg        s1_valid;
    reg [44:0] s1_start;
    reg [15:0] s1_count;
    reg [32:0] s1_high_more;
    reg        s1_high_below_top;
    reg        s1_near_forward;
    reg [11:0] s1_distance_forward;

    // The compare against the command one stage ahead runs here, a cycle
    // early, and travels with the command. That command's entry update is
    // not visible to the entries when this one is compared.
    wire [32:0] s0_high_more;
    wire        s0_high_carry;

    spf_adder #(
        .WIDTH (33)
    ) u_high_more (
        .a         (s0_lba[44:12]),
        .b         (33'd0),
        .carry_in  (1'b1),
        .sum       (s0_high_more),
        .carry_out (s0_high_carry)
    );

    wire        forward_equal = (s1_start[44:12] == s0_lba[44:12]);
    wire        forward_next  = s1_high_below_top & (s1_high_more == s0_lba[44:12]);
    wire        forward_above = (s0_lba[11:0] > s1_start[11:0]);
    wire        forward_below = (s0_lba[11:0] < s1_start[11:0]);
    wire        near_forward  = (forward_equal & forward_above) | (forward_next & forward_below);
    wire [11:0] forward_diff;
    wire        forward_carry;

    spf_adder #(
        .WIDTH (12)
    ) u_forward_diff (
        .a         (s0_lba[11:0]),
        .b         (~s1_start[11:0]),
        .carry_in  (1'b1),
        .sum       (forward_diff),
        .carry_out (forward_carry)
    );

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= find_valid & ~over;
        end
    end

    always @(posedge clk) begin
        s1_start            <= s0_lba[44:0];
        s1_count            <= s0_count;
        s1_high_more        <= s0_high_more;
        s1_high_below_top   <= ~s0_high_carry;
        s1_near_forward     <= near_forward;
        s1_distance_forward <= forward_diff;
    end

    wire [11:0] find_low = s1_start[11:0];

    reg        s2_valid;
    reg [44:0] s2_start;
    reg [32:0] s2_high_more;
    reg        s2_high_below_top;
    reg [15:0] s2_count;
    reg        s2_near_forward;
    reg [11:0] s2_distance_forward;

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s2_start            <= s1_start;
        s2_high_more        <= s1_high_more;
        s2_high_below_top   <= s1_high_below_top;
        s2_count            <= s1_count;
        s2_near_forward     <= s1_near_forward;
        s2_distance_forward <= s1_distance_forward;
    end

    // block compare of the command in stage 0 against the start that
    // stage 2 writes into its entry at the end of this cycle
    wire block_equal_new = (s2_start[44:12] == s0_lba[44:12]);
    wire block_next_new  = s2_high_below_top & (s2_high_more == s0_lba[44:12]);

    // ------------------------------------------------------------------------
    // Search stage 2: choose and update the entry
    // ------------------------------------------------------------------------

    reg        s3_valid;
    reg [31:0] s3_hot;
    reg        s3_newly;
    reg        s3_predicted;
    reg [44:0] s3_start;
    reg        s3_from_predicted;
    reg [11:0] s3_distance_predicted;
    reg [11:0] s3_distance_near;
    reg [15:0] s3_count;
    reg        previous_alloc;
    reg        equal_forward;

    // The command now in stage 3 is the one just before. Its entry's
    // search fields are written already, its compare is forwarded.
    wire [31:0] previous_hot = s3_hot;

    wire [31:0]  near_all;
    wire [31:0]  equal_all;
    wire [383:0] distance_all;
    wire [31:0]  rank_last;
    wire [31:0]  rank_next_last;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_select
            assign near_all[e]              = previous_hot[e] ? s2_near_forward : entry_near[e];
            assign equal_all[e]             = previous_hot[e] ? equal_forward : entry_equal[e];
            assign distance_all[e*12 +: 12] = previous_hot[e] ? s2_distance_forward : entry_distance[e*12 +: 12];
            assign rank_last[e]             = (entry_rank[e*5 +: 5] == 5'd31);
            assign rank_next_last[e]        = (entry_rank[e*5 +: 5] == 5'd30);
        end
    endgenerate

    wire [31:0] predicted_all = equal_all & entry_confirmed;
    wire [31:0] invalid       = ~entry_valid;
    wire        has_predicted = |predicted_all;
    wire        has_near      = |near_all;
    wire        has_free      = |invalid;

    wire [31:0] pick_predicted = first_one(predicted_all);
    wire [31:0] pick_near      = first_one(near_all);
    wire [31:0] pick_free      = first_one(invalid);

    // The previous command's rank update lands this cycle, so if it took
    // the least recently used entry the next one in line is the victim.
    wire [31:0] pick_lru = (|(previous_hot & rank_last)) ? rank_next_last : rank_last;

    wire [31:0] chosen = has_predicted ? pick_predicted
                       : has_near ? pick_near
                       : has_free ? pick_free
                       : pick_lru;

    wire [31:0] update = {32{s2_valid}} & chosen;
    reg  [31:0] pick_hot;
    reg  [31:0] port_hot [0:1];
    wire        write_next;
    wire [31:0] pick_hot_next;

    // A near entry without a predicted match is never confirmed, so the
    // outcome follows from the two picks without the final choice.
    wire newly     = ~has_predicted & (|(pick_near & equal_all));
    wire predicted = has_predicted;

    reg [11:0] distance_predicted;
    reg [11:0] distance_near;
    always @(*) begin
        distance_predicted = 12'd0;
        distance_near      = 12'd0;
        for (i = 0; i < 32; i = i + 1) begin
            distance_predicted = distance_predicted | (distance_all[i*12 +: 12] & {12{pick_predicted[i]}});
            distance_near      = distance_near | (distance_all[i*12 +: 12] & {12{pick_near[i]}});
        end
    end

    // entry's count before a predicted command
    reg [15:0] prior_count;
    always @(*) begin
        prior_count = 16'd0;
        for (i = 0; i < 32; i = i + 1) begin
            prior_count = prior_count | (entry_count[i*16 +: 16] & {16{pick_predicted[i]}});
        end
    end

    reg [15:0] s3_prior_count;
    always @(posedge clk) begin
        s3_prior_count <= prior_count;
    end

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

    assign write_next = s2_valid & (newly | has_predicted);

    // The position field takes selects of its own, one for each quarter of
    // its bits, because the compare that follows its read shares the cycle
    // with the fanout of the select.
    reg [31:0] port_pos_hot [0:3];

    always @(posedge clk) begin
        port_hot[0] <= write_next ? update : pick_hot_next;
        port_hot[1] <= write_next ? update : pick_hot_next;
        for (group = 0; group < 4; group = group + 1) begin
            port_pos_hot[group] <= write_next ? update : pick_hot_next;
        end
    end

    // The next command's equal test against the entry this one takes is
    // made against every entry's distance before the choice, and the
    // choice then selects one result. The stride it would compare with
    // is that distance.
    wire [31:0] stride_match;
    wire        stride_match_forward = (s1_distance_forward == s2_distance_forward);

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_stride_match
            assign stride_match[e] = previous_hot[e] ? stride_match_forward
                                   : (s1_distance_forward == entry_distance[e*12 +: 12]);
        end
    endgenerate

    wire match_predicted = |(stride_match & pick_predicted);
    wire match_near      = |(stride_match & pick_near);

    always @(posedge clk) begin
        previous_alloc        <= ~has_near;
        equal_forward         <= s1_near_forward & has_near & (has_predicted ? match_predicted : match_near);
        s3_start              <= s2_start;
        s3_from_predicted     <= has_predicted;
        s3_distance_predicted <= distance_predicted;
        s3_distance_near      <= distance_near;
        s3_count              <= s2_count;
    end

    wire [11:0] s3_distance = s3_from_predicted ? s3_distance_predicted : s3_distance_near;

    assign confirm_pulse = s3_newly;

    // ------------------------------------------------------------------------
    // Search stage 3: recency, and the position read of the command
    // ------------------------------------------------------------------------

    reg [4:0] s3_rank;
    always @(*) begin
        s3_rank = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            s3_rank = s3_rank | (entry_rank[i*5 +: 5] & {5{s3_hot[i]}});
        end
    end

    wire s3_write = s3_newly | s3_predicted;

    // One read port for the position fields serves the command update and
    // the issuer, which waits while a command needs the port. Its select is
    // registered beside stage 3.

    reg [45:0] port_pos;
    reg [15:0] port_offset;
    reg [7:0]  port_ahead;
    always @(*) begin
        port_pos    = 46'd0;
        port_offset = 16'd0;
        port_ahead  = 8'd0;
        for (i = 0; i < 32; i = i + 1) begin
            port_pos    = port_pos    | (entry_pos[i*46 +: 46]    & {{10{port_pos_hot[3][i]}}, {12{port_pos_hot[2][i]}},
                                                                     {12{port_pos_hot[1][i]}}, {12{port_pos_hot[0][i]}}});
            port_offset = port_offset | (entry_offset[i*16 +: 16] & {16{port_hot[0][i]}});
            port_ahead  = port_ahead  | (entry_ahead[i*8 +: 8]    & {8{port_hot[1][i]}});
        end
    end

    wire [45:0] s3_target;
    wire [16:0] s3_length;
    wire        target_carry;
    wire        length_carry;

    spf_adder #(
        .WIDTH (46)
    ) u_target (
        .a         ({1'b0, s3_start}),
        .b         ({34'd0, s3_distance}),
        .carry_in  (1'b0),
        .sum       (s3_target),
        .carry_out (target_carry)
    );

    spf_adder #(
        .WIDTH (17)
    ) u_length (
        .a         ({1'b0, s3_count}),
        .b         (17'd0),
        .carry_in  (1'b1),
        .sum       (s3_length),
        .carry_out (length_carry)
    );

    // ------------------------------------------------------------------------
    // Search stage 4: position update of the command
    // ------------------------------------------------------------------------

    reg        c4_write;
    reg        c4_newly;
    reg        c4_predicted;
    reg [31:0] c4_hot;
    reg [45:0] c4_pos;
    reg [15:0] c4_offset;
    reg [7:0]  c4_ahead_cut;
    reg [45:0] c4_target;
    reg [16:0] c4_length;

    // The restart decision is finished in stage 4, where it has time to
    // spare. Stage 3 registers the outcome apart from the compare with the
    // position just read, and that compare as its upper and lower halves.
    reg        c4_restart_early;
    reg        c4_restart_by_read;
    reg        c4_read_below_high;
    reg        c4_read_equal_high;
    reg        c4_read_caught_low;

    wire read_caught_q = c4_read_below_high | (c4_read_equal_high & c4_read_caught_low);
    wire restart       = c4_restart_early | (c4_restart_by_read & read_caught_q);

    wire [45:0] cmd_pos    = restart ? c4_target : c4_pos;
    wire [15:0] cmd_offset = restart ? 16'd0 : c4_offset;
    wire [7:0]  cmd_ahead  = restart ? 8'd0 : c4_ahead_cut;

    // Back-to-back commands of one entry take the position from the update
    // of the one before, which the entry has not stored yet.
    wire same_as_c4 = c4_write & (|(s3_hot & c4_hot));

    // The position is caught up when it lies at or below S. The compare
    // runs on every position the command can see, so that stage 4 only
    // selects, apart from joining the two halves of the read compare.
    wire target_caught = at_or_below(c4_target, {1'b0, s3_start});
    wire pos_caught    = at_or_below(c4_pos, {1'b0, s3_start});

    // position read against S, in halves of 23 bits
    wire [1:0] read_order_high = order23(port_pos[45:23], {1'b0, s3_start[44:23]});
    wire [1:0] read_order_low  = order23(port_pos[22:0], s3_start[22:0]);
    wire       read_below_high = read_order_high[1];
    wire       read_equal_high = read_order_high[0];
    wire       read_caught_low = read_order_low[1] | read_order_low[0];

    // A predicted command of another length restarts the position. The
    // position and the issued-ahead count were built on the old length,
    // and the issuer would carry them over to commands of the new one.
    wire length_changed = (s3_count != s3_prior_count);

    // Issued-ahead count less min(ahead, L), also precomputed. The read
    // arrives late, so its difference is formed by a prefix adder and kept
    // where it did not borrow.
    wire [8:0] read_less;
    wire       read_less_carry;

    spf_prefix_adder #(
        .WIDTH (9)
    ) u_read_less (
        .a         ({1'b0, port_ahead}),
        .b         (~{1'b0, s3_length[7:0]}),
        .carry_in  (1'b1),
        .sum       (read_less),
        .carry_out (read_less_carry)
    );

    wire       short_length = (s3_length[16:8] == 9'd0);
    wire [7:0] read_cut     = {8{short_length & ~read_less[8]}} & read_less[7:0];
    wire [7:0] forward_cut = (s3_length >= {9'd0, c4_ahead_cut}) ? 8'd0 : c4_ahead_cut - s3_length[7:0];

    always @(posedge clk) begin
        if (reset) begin
            c4_write     <= 1'b0;
            c4_newly     <= 1'b0;
            c4_predicted <= 1'b0;
        end else begin
            c4_write     <= s3_write;
            c4_newly     <= s3_newly;
            c4_predicted <= s3_predicted;
        end
    end

    always @(posedge clk) begin
        c4_hot    <= s3_hot;
        c4_pos    <= same_as_c4 ? cmd_pos : port_pos;
        c4_offset <= same_as_c4 ? cmd_offset : port_offset;
        c4_ahead_cut <= same_as_c4 ? (restart ? 8'd0 : forward_cut) : read_cut;
        c4_restart_early   <= s3_newly | (s3_predicted & (length_changed | (same_as_c4 & (restart ? target_caught : pos_caught))));
        c4_restart_by_read <= s3_predicted & ~same_as_c4;
        c4_read_below_high <= read_below_high;
        c4_read_equal_high <= read_equal_high;
        c4_read_caught_low <= read_caught_low;
        c4_target <= s3_target;
        c4_length <= s3_length;
    end

    // ------------------------------------------------------------------------
    // Read-ahead issuer
    // ------------------------------------------------------------------------

    localparam [1:0] ISSUE_IDLE = 2'd0;
    localparam [1:0] ISSUE_READ = 2'd1;
    localparam [1:0] ISSUE_CALC = 2'd2;
    localparam [1:0] ISSUE_HOLD = 2'd3;

    reg [1:0]  issue_state;
    reg [31:0] issue_next;
    reg        pick_dirty;
    reg [45:0] pick_pos;
    reg [15:0] pick_offset;
    reg [7:0]  pick_ahead;
    reg [7:0]  pick_window;
    reg [15:0] pick_count;
    reg [11:0] pick_stride;
    reg [1:0]  pick_gen;
    reg [4:0]  pick_index;
    reg [45:0] candidate_pos_next;
    reg [15:0] candidate_offset_next;
    reg [7:0]  candidate_ahead_next;

    wire [31:0] eligible       = entry_eligible;
    wire [31:0] eligible_above = eligible & issue_next;
    wire [31:0] round_from     = (|eligible_above) ? eligible_above : eligible;
    wire [31:0] round_pick     = first_one(round_from);
    wire [31:0] round_above    = prefix_or({round_pick[30:0], 1'b0});

    // read port of the issuer
    reg [7:0]  read_window;
    reg [15:0] read_count;
    reg [11:0] read_stride;
    reg [1:0]  read_gen;
    reg [4:0]  read_index;
    reg        candidate_confirmed;
    always @(*) begin
        read_window         = 8'd0;
        read_count          = 16'd0;
        read_stride         = 12'd0;
        read_gen            = 2'd0;
        read_index          = 5'd0;
        candidate_confirmed = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            read_window         = read_window | (entry_window[i*8 +: 8]   & {8{pick_hot[i]}});
            read_count          = read_count  | (entry_count[i*16 +: 16]  & {16{pick_hot[i]}});
            read_stride         = read_stride | (entry_stride[i*12 +: 12] & {12{pick_hot[i]}});
            read_gen            = read_gen    | (entry_gen[i*2 +: 2]      & {2{pick_hot[i]}});
            read_index          = read_index  | (i[4:0] & {5{pick_hot[i]}});
            candidate_confirmed = candidate_confirmed | (entry_confirmed[i] & pick_hot[i]);
        end
    end

    // Stride less offset is the step from the position to the next command.
    // A command can shorten the count below the offset already reached, so
    // the step counts back from the position, not from the count. The read
    // cycle only registers stride and offset, and the step is added here as
    // a third row of the low sum: pos + stride + ~offset + 1 over 19 bits.
    // Its two top bits then tell whether the upper 29 bits of the position
    // stay, rise by one or fall by one, all three formed from registers.
    wire [18:0] low_row_pos    = {2'b00, pick_pos[16:0]};
    wire [18:0] low_row_stride = {7'd0, pick_stride};
    wire [18:0] low_row_offset = {3'b111, ~pick_offset};
    wire [18:0] low_save_sum   = low_row_pos ^ low_row_stride ^ low_row_offset;
    wire [18:0] low_save_carry = (low_row_pos & low_row_stride) | (low_row_pos & low_row_offset)
                               | (low_row_stride & low_row_offset);
    wire [18:0] after_low;
    wire        low_carry_out;

    spf_prefix_adder #(
        .WIDTH (19)
    ) u_after_low (
        .a         (low_save_sum),
        .b         ({low_save_carry[17:0], 1'b0}),
        .carry_in  (1'b1),
        .sum       (after_low),
        .carry_out (low_carry_out)
    );

    wire [28:0] upper_more;
    wire [28:0] upper_less;
    wire        more_carry;
    wire        less_carry;

    spf_adder #(
        .WIDTH (29)
    ) u_upper_more (
        .a         (pick_pos[45:17]),
        .b         (29'd0),
        .carry_in  (1'b1),
        .sum       (upper_more),
        .carry_out (more_carry)
    );

    spf_adder #(
        .WIDTH (29)
    ) u_upper_less (
        .a         (pick_pos[45:17]),
        .b         ({29{1'b1}}),
        .carry_in  (1'b0),
        .sum       (upper_less),
        .carry_out (less_carry)
    );

    wire [28:0] after_upper = after_low[18] ? upper_less
                            : after_low[17] ? upper_more
                            : pick_pos[45:17];
    wire [45:0] pick_after  = {after_upper, after_low[16:0]};

    wire [45:0] pick_step;
    wire        step_carry;

    spf_adder #(
        .WIDTH (46)
    ) u_step (
        .a         (pick_pos),
        .b         (46'd0),
        .carry_in  (1'b1),
        .sum       (pick_step),
        .carry_out (step_carry)
    );

    // A command can shorten the entry's length below the offset already
    // reached, so the end of the predicted command is an inequality.
    wire pick_last  = (pick_offset >= pick_count);
    wire pick_room  = (pick_ahead < pick_window) & ~pick_pos[45];

    // A command update of the picked entry between the issuer's read and
    // its write drops the pick, because it may move the position under it.
    wire touch_now      = c4_write & (|(c4_hot & pick_hot));
    wire candidate_live = candidate_confirmed & (read_gen == pick_gen) & config_enable
                        & ~pick_dirty & ~touch_now;

    // The position fields have one write port, taken first by a command
    // update. The command in stage 3 reads the position now, so its entry
    // is not written under it.
    wire stage3_same = s3_write & (|(s3_hot & pick_hot));

    assign insert_valid  = (issue_state == ISSUE_HOLD) & candidate_live & ~c4_write & ~stage3_same;
    assign insert_slice  = pick_pos[5:3];
    assign insert_addr   = {pick_pos[44:6], pick_pos[2:0]};
    assign insert_stream = pick_index;
    assign insert_gen    = pick_gen;

    always @(posedge clk) begin
        if (reset) begin
            issue_state <= ISSUE_IDLE;
            issue_next  <= 32'hffff_ffff;
            pick_dirty  <= 1'b0;
        end else begin
            case (issue_state)
                ISSUE_IDLE: begin
                    pick_dirty <= 1'b0;
                    if (|eligible) begin
                        issue_state <= ISSUE_READ;
                        issue_next  <= round_above;
                    end
                end
                ISSUE_READ: begin
                    if (~s3_write) begin
                        pick_dirty  <= touch_now;
                        issue_state <= ISSUE_CALC;
                    end
                end
                ISSUE_CALC: begin
                    pick_dirty  <= pick_dirty | touch_now;
                    issue_state <= (pick_room & ~pick_dirty & ~touch_now) ? ISSUE_HOLD : ISSUE_IDLE;
                end
                default: begin
                    if (insert_taken | ~candidate_live) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
            endcase
        end
    end

    assign pick_hot_next = (issue_state == ISSUE_IDLE) ? round_pick : pick_hot;

    always @(posedge clk) begin
        pick_hot <= pick_hot_next;
    end

    always @(posedge clk) begin
        if (issue_state == ISSUE_READ && !s3_write) begin
            pick_pos    <= port_pos;
            pick_offset <= port_offset;
            pick_ahead  <= port_ahead;
            pick_window <= read_window;
            pick_count  <= read_count;
            pick_stride <= read_stride;
            pick_gen    <= read_gen;
            pick_index  <= read_index;
        end
    end

    always @(posedge clk) begin
        if (issue_state == ISSUE_CALC) begin
            candidate_pos_next    <= pick_last ? pick_after : pick_step;
            candidate_offset_next <= pick_last ? 16'd0 : pick_offset + 16'd1;
            candidate_ahead_next  <= pick_ahead + 8'd1;
        end
    end

    wire [45:0] write_pos    = c4_write ? cmd_pos : candidate_pos_next;
    wire [15:0] write_offset = c4_write ? cmd_offset : candidate_offset_next;
    wire [7:0]  write_ahead  = c4_write ? cmd_ahead : candidate_ahead_next;

    // ------------------------------------------------------------------------
    // Window events, decoded once for all entries
    // ------------------------------------------------------------------------

    // The events are registered once more here, decoded, so that the
    // depth controller acts a cycle after the link stage.
    reg [255:0] event_hot;
    reg [7:0]   event_kind [0:3];
    reg [15:0]  event_gen  [0:3];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_event
            always @(posedge clk) begin
                if (reset) begin
                    event_hot[k*32 +: 32] <= 32'd0;
                end else begin
                    event_hot[k*32 +: 32] <= ev_valid[k] ? (32'd1 << ev_stream[k*5 +: 5]) : 32'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1) begin
            event_kind[group] <= ev_kind;
            event_gen[group]  <= ev_gen;
        end
    end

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
                .block             (s0_block[e/8]),
                .block_equal_new   (block_equal_new),
                .block_next_new    (block_next_new),
                .find_low          (find_low),
                .near_q            (entry_near[e]),
                .equal_q           (entry_equal[e]),
                .distance_q        (entry_distance[e*12 +: 12]),
                .update            (update[e]),
                .near_now          (near_all[e]),
                .equal_now         (equal_all[e]),
                .distance_now      (distance_all[e*12 +: 12]),
                .new_start         (s2_start),
                .new_start_more    (s2_high_more),
                .new_start_last    (~s2_high_below_top),
                .new_count         (s2_count),
                .window_init       (init_w[e/8]),
                .allocated         (s3_hot[e] & previous_alloc),
                .touch_valid       (s3_valid),
                .touched           (s3_hot[e]),
                .touched_rank      (s3_rank),
                .pos_write         ((c4_write & c4_hot[e]) | (insert_taken & pick_hot[e])),
                .pos_data          (write_pos),
                .offset_data       (write_offset),
                .ahead_data        (write_ahead),
                .ev_hit            ({event_hot[7*32+e], event_hot[6*32+e],
                                      event_hot[5*32+e], event_hot[4*32+e],
                                      event_hot[3*32+e], event_hot[2*32+e],
                                      event_hot[1*32+e], event_hot[0*32+e]}),
                .ev_kind           (event_kind[e/8]),
                .ev_gen            (event_gen[e/8]),
                .step              (step[e/8]),
                .lower             (lower[e/8]),
                .upper             (upper[e/8]),
                .lower_above       (lower_above[e/8]),
                .valid             (entry_valid[e]),
                .confirmed         (entry_confirmed[e]),
                .gen               (entry_gen[e*2 +: 2]),
                .count             (entry_count[e*16 +: 16]),
                .stride            (entry_stride[e*12 +: 12]),
                .pos               (entry_pos[e*46 +: 46]),
                .offset            (entry_offset[e*16 +: 16]),
                .ahead             (entry_ahead[e*8 +: 8]),
                .window_read       (entry_window[e*8 +: 8]),
                .rank              (entry_rank[e*5 +: 5]),
                .enable            (config_enable),
                .eligible          (entry_eligible[e])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register view of one entry
    // ------------------------------------------------------------------------

    reg [11:0] info_stride;
    reg [7:0]  info_window;
    reg [1:0]  info_gen;
    reg        info_confirmed;
    reg        info_valid;
    always @(*) begin
        info_stride    = 12'd0;
        info_window    = 8'd0;
        info_gen       = 2'd0;
        info_confirmed = 1'b0;
        info_valid     = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            info_stride    = info_stride    | (entry_stride[i*12 +: 12] & {12{info_select[i]}});
            info_window    = info_window    | (entry_window[i*8 +: 8]   & {8{info_select[i]}});
            info_gen       = info_gen       | (entry_gen[i*2 +: 2]      & {2{info_select[i]}});
            info_confirmed = info_confirmed | (entry_confirmed[i]       & info_select[i]);
            info_valid     = info_valid     | (entry_valid[i]           & info_select[i]);
        end
    end

    // an entry that is not valid reads 0 in every field
    assign info = {4'd0,
                   info_stride & {12{info_valid}},
                   info_window & {8{info_valid}},
                   4'd0,
                   info_gen & {2{info_valid}},
                   info_confirmed & info_valid,
                   info_valid};

endmodule

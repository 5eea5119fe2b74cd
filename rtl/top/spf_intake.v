// ============================================================================
// spf_intake.v   Command queue, issue-group split and issue register
// ============================================================================

module spf_intake (
    input  wire          clk,
    input  wire          reset,
    input  wire          core_rst_n,

    // host commands
    input  wire          hc_valid,
    output wire          hc_ready,
    input  wire [2:0]    hc_opcode,
    input  wire [47:0]   hc_lba,
    input  wire [15:0]   hc_count,
    input  wire [12:0]   hc_tag,

    // read-queue entry credits, four bits a slice
    input  wire [31:0]   rs_credit,

    // miss descriptors released by the return unit
    input  wire [1:0]    descriptor_free,

    // whole-command forwarding
    input  wire          forward_full,
    output wire          forward_start,
    output wire [47:0]   forward_lba,
    output wire [15:0]   forward_count,
    output wire [12:0]   forward_tag,

    // read-ahead insert
    input  wire          insert_valid,
    input  wire [2:0]    insert_slice,
    input  wire [41:0]   insert_addr,
    input  wire [4:0]    insert_stream,
    input  wire [1:0]    insert_gen,
    output wire          insert_taken,

    // issue register, one lane a slice
    output reg  [7:0]    issue_valid,
    output reg  [15:0]   issue_op,
    output reg  [335:0]  issue_addr,
    output reg  [63:0]   issue_mask,
    output reg  [127:0]  issue_sector,
    output reg  [12:0]   issue_tag,
    output reg  [4:0]    issue_stream,
    output reg  [1:0]    issue_gen,

    // issue-group context for the miss runs
    output reg           group_valid,
    output reg  [41:0]   group_base,

    // accepted commands, for the counters
    output reg           cmd_read,
    output reg           cmd_inval,
    output reg           cmd_other
);

    localparam [2:0] OP_READ     = 3'd0;
    localparam [2:0] OP_INVAL    = 3'd1;
    localparam [2:0] OP_READ_FUA = 3'd2;

    // ------------------------------------------------------------------------
    // Intake queue
    // ------------------------------------------------------------------------

    // Entry 0 is the head and also the intake register, so a command that
    // arrives at an empty queue is split in the very next cycle.
    reg  [2:0]  queue_opcode [0:3];
    reg  [47:0] queue_lba    [0:3];
    reg  [15:0] queue_count  [0:3];
    reg  [12:0] queue_tag    [0:3];
    reg         queue_single [0:3];
    reg  [2:0]  used;
    reg         ready_q;

    wire        pop;
    wire        accept;
    wire        in_single = (hc_count[15:6] == 10'd0) && (hc_count[5:0] <= {3'b111, ~hc_lba[2:0]});

    assign hc_ready = ready_q & core_rst_n;
    assign accept   = hc_valid & hc_ready;

    wire [2:0] used_popped = used - {2'd0, pop};
    wire [2:0] used_next   = used_popped + {2'd0, accept};

    always @(posedge clk) begin
        if (reset) begin
            used    <= 3'd0;
            ready_q <= 1'b1;
        end else begin
            used    <= used_next;
            ready_q <= (used_next != 3'd4);
        end
    end

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire load_new = accept && (used_popped == q);
            always @(posedge clk) begin
                if (load_new) begin
                    queue_opcode[q] <= hc_opcode;
                    queue_lba[q]    <= hc_lba;
                    queue_count[q]  <= hc_count;
                    queue_tag[q]    <= hc_tag;
                    queue_single[q] <= in_single;
                end else if (pop && q < 3) begin
                    queue_opcode[q] <= queue_opcode[(q + 1) % 4];
                    queue_lba[q]    <= queue_lba[(q + 1) % 4];
                    queue_count[q]  <= queue_count[(q + 1) % 4];
                    queue_tag[q]    <= queue_tag[(q + 1) % 4];
                    queue_single[q] <= queue_single[(q + 1) % 4];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            cmd_read  <= 1'b0;
            cmd_inval <= 1'b0;
            cmd_other <= 1'b0;
        end else begin
            cmd_read  <= accept && (hc_opcode == OP_READ);
            cmd_inval <= accept && (hc_opcode == OP_INVAL);
            cmd_other <= accept && (hc_opcode != OP_READ) && (hc_opcode != OP_INVAL);
        end
    end

    // ------------------------------------------------------------------------
    // Head command
    // ------------------------------------------------------------------------

    wire        head_valid  = (used != 3'd0);
    wire [2:0]  head_opcode = queue_opcode[0];
    wire [47:0] head_lba    = queue_lba[0];
    wire [15:0] head_count  = queue_count[0];
    wire [12:0] head_tag    = queue_tag[0];

    // range end at or above 2^45, computed without a 49-bit adder
    wire        low_carry = (head_count > ~head_lba[15:0]);
    wire        over      = (head_lba[47:45] != 3'd0) | (low_carry & (&head_lba[44:16]));

    wire head_read   = (head_opcode == OP_READ);
    wire head_inval  = (head_opcode == OP_INVAL);
    wire head_lookup = head_read & ~over;
    wire head_whole  = (head_read & over) | (head_opcode == OP_READ_FUA);
    wire head_drop   = ~head_read & ~head_inval & (head_opcode != OP_READ_FUA);

    // ------------------------------------------------------------------------
    // Issue-group position
    // ------------------------------------------------------------------------

    reg         first;
    reg  [44:0] base_q;
    reg  [10:0] left_q;
    reg         last_q;
    reg  [15:0] sector_q;

    wire [16:0] span        = {1'b0, head_count} + {14'd0, head_lba[2:0]};
    wire [2:0]  last_unit   = span[5:3];
    wire [2:0]  last_sector = span[2:0];
    wire [2:0]  rotation    = head_lba[5:3];

    wire [44:0] current_base   = first ? head_lba[47:3] : base_q;
    wire [10:0] current_left   = first ? span[16:6] : left_q;
    wire        last_group = first ? queue_single[0] : last_q;
    wire [15:0] current_sector = first ? (16'd0 - {13'd0, head_lba[2:0]}) : sector_q;

    wire [41:0] base_high = current_base[44:3];

    // Both candidates for the next stripe unit are summed at once, and
    // the first group only selects.
    wire [41:0] head_high_next;
    wire [41:0] queued_high_next;
    wire        head_high_carry;
    wire        queued_high_carry;

    spf_adder #(
        .WIDTH (42)
    ) u_head_next (
        .a         (head_lba[47:6]),
        .b         (42'd0),
        .carry_in  (1'b1),
        .sum       (head_high_next),
        .carry_out (head_high_carry)
    );

    spf_adder #(
        .WIDTH (42)
    ) u_queued_next (
        .a         (base_q[44:3]),
        .b         (42'd0),
        .carry_in  (1'b1),
        .sum       (queued_high_next),
        .carry_out (queued_high_carry)
    );

    wire [42:0] base_high_next = first ? {head_high_carry, head_high_next}
                                       : {queued_high_carry, queued_high_next};
    wire [10:0] left_next      = current_left - 11'd1;

    // an invalidate stops once the next group starts at or above 2^45
    wire inval_end = (base_high_next[42:39] != 4'd0);

    // ------------------------------------------------------------------------
    // Per-slice lanes
    // ------------------------------------------------------------------------

    reg  [3:0]  credit [0:7];
    reg  [3:0]  reserved;

    wire [7:0]  active;
    wire [7:0]  below;
    wire [7:0]  credit_ok;
    wire [63:0] lane_mask;
    wire [311:0] lane_unit;
    wire [127:0] lane_sector;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_lane
            wire [2:0]  slice    = s;
            wire        wrap;
            wire [2:0]  position;
            assign {wrap, position} = {1'b0, slice} - {1'b0, rotation};
            wire [42:0] unit     = wrap ? base_high_next : {1'b0, base_high};
            wire [2:0]  low      = (first && position == 3'd0) ? head_lba[2:0] : 3'd0;
            wire [2:0]  high     = (last_group && position == last_unit) ? last_sector : 3'd7;

            assign active[s]    = ~last_group | (position <= last_unit);
            assign below[s]     = (unit[42:39] == 4'd0);
            assign credit_ok[s] = ~active[s] | (credit[s] != 4'd0);

            assign lane_mask[s*8 +: 8] = (8'hff << low) & (8'hff >> (3'd7 - high));

            assign lane_unit[s*39 +: 39]   = unit[38:0];
            assign lane_sector[s*16 +: 16] = current_sector + {10'd0, position, 3'd0};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    wire read_go  = head_valid & head_lookup & (&credit_ok) & ~reserved[3];
    wire inval_go = head_valid & head_inval;
    wire whole_go = head_valid & head_whole & ~forward_full;
    wire drop_go  = head_valid & head_drop;
    wire group_go = read_go | inval_go;

    assign pop = drop_go | whole_go | (group_go & (last_group | (head_inval & inval_end)));

    wire [7:0] host_op = {8{read_go}} & active | {8{inval_go}} & active & below;

    // An insert avoids every slice the head group covers, whether or not
    // the group issues, so it does not wait for the credit checks.
    wire [7:0] claimed = {8{head_valid & (head_lookup | head_inval)}} & active;

    assign insert_taken = insert_valid & ~claimed[insert_slice];

    assign forward_start = whole_go;
    assign forward_lba   = head_lba;
    assign forward_count = head_count;
    assign forward_tag   = head_tag;

    always @(posedge clk) begin
        if (reset) begin
            first <= 1'b1;
        end else if (pop) begin
            first <= 1'b1;
        end else if (group_go) begin
            first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (group_go) begin
            base_q   <= {base_high_next[41:0], current_base[2:0]};
            left_q   <= left_next;
            last_q   <= (left_next == 11'd0);
            sector_q <= current_sector + 16'd64;
        end
    end

    // ------------------------------------------------------------------------
    // Read-queue credits and miss-descriptor reservations
    // ------------------------------------------------------------------------

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_credit
            wire spend = read_go & active[s];
            always @(posedge clk) begin
                if (reset) begin
                    credit[s] <= 4'd8;
                end else begin
                    credit[s] <= credit[s] - {3'd0, spend} + rs_credit[s*4 +: 4];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved + {3'd0, read_go} - {2'd0, descriptor_free};
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_issue
            wire insert_here = insert_taken && (insert_slice == s);
            always @(posedge clk) begin
                if (reset) begin
                    issue_valid[s] <= 1'b0;
                end else begin
                    issue_valid[s] <= host_op[s] | insert_here;
                end
            end

            always @(posedge clk) begin
                issue_op[s*2 +: 2]       <= host_op[s] ? {1'b0, head_inval} : 2'd2;
                issue_addr[s*42 +: 42]   <= host_op[s] ? {lane_unit[s*39 +: 39], 3'd0} : insert_addr;
                issue_mask[s*8 +: 8]     <= lane_mask[s*8 +: 8];
                issue_sector[s*16 +: 16] <= lane_sector[s*16 +: 16];
            end
        end
    endgenerate

    always @(posedge clk) begin
        issue_tag    <= head_tag;
        issue_stream <= insert_stream;
        issue_gen    <= insert_gen;
        group_base   <= current_base[41:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= read_go;
        end
    end

endmodule

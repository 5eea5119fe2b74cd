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

    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  used;
    wire [511:0] descriptor_mask;
    wire [335:0] descriptor_base;
    wire [103:0] descriptor_tag;

    wire descriptor_write = result_valid & group_has_miss;
    wire head_valid = (used != 4'd0);
    wire advance;
    wire [63:0] mask_left;
    wire head_done = advance & (mask_left == 64'd0);

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_desc
            wire write_here  = descriptor_write && (write_ptr == n);
            wire update_here = advance && (read_ptr == n);
            wire mask_clk;
            wire field_clk;

            spf_clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (write_here | update_here | reset),
                .test_enable (scan_en),
                .gated_clk   (mask_clk)
            );

            spf_clock_gate u_field_gate (
                .clk         (clk),
                .enable      (write_here | reset),
                .test_enable (scan_en),
                .gated_clk   (field_clk)
            );

            reg [63:0] mask_q;
            reg [41:0] base_q;
            reg [12:0] tag_q;

            always @(posedge mask_clk) begin
                mask_q <= write_here ? group_miss : mask_left;
            end

            always @(posedge field_clk) begin
                base_q <= result_base;
                tag_q  <= result_tag;
            end

            assign descriptor_mask[n*64 +: 64] = mask_q;
            assign descriptor_base[n*42 +: 42] = base_q;
            assign descriptor_tag[n*13 +: 13]  = tag_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            used      <= 4'd0;
        end else begin
            write_ptr <= write_ptr + {2'd0, descriptor_write};
            read_ptr  <= read_ptr + {2'd0, head_done};
            used      <= used + {3'd0, descriptor_write} - {3'd0, head_done};
        end
    end

    assign descriptor_free = {1'b0, result_valid & ~group_has_miss} + {1'b0, head_done};

    // ------------------------------------------------------------------------
    // Run extraction
    // ------------------------------------------------------------------------

    wire [63:0] mask = descriptor_mask[read_ptr*64 +: 64];

    // lowest missed sector, one-hot
    wire [63:0] first = mask & (~mask + 64'd1);

    // sectors of the first run, at most eight from its first sector
    wire [63:0] piece;
    wire [63:0] piece_end;

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_piece
            wire [7:0] reach;
            for (k = 0; k < 8; k = k + 1) begin : g_reach
                if (k <= b) begin : g_in
                    assign reach[k] = first[b-k] & (&mask[b:b-k]);
                end else begin : g_out
                    assign reach[k] = 1'b0;
                end
            end
            assign piece[b] = |reach;
        end
        for (b = 0; b < 63; b = b + 1) begin : g_end
            assign piece_end[b] = piece[b] & ~piece[b+1];
        end
    endgenerate
    assign piece_end[63] = piece[63];

    reg [5:0] first_index;
    reg [5:0] end_index;
    integer i;
    always @(*) begin
        first_index = 6'd0;
        end_index   = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (first[i]) begin
                first_index = first_index | i[5:0];
            end
            if (piece_end[i]) begin
                end_index = end_index | i[5:0];
            end
        end
    end

    wire [41:0] head_base = descriptor_base[read_ptr*42 +: 42];
    wire [41:0] run_unit  = head_base + {39'd0, first_index[5:3]};
    wire [2:0]  run_span  = end_index[2:0] - first_index[2:0];

    assign mask_left = mask & ~piece;
    assign advance   = head_valid & (~run_valid | run_taken);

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
            run_tag   <= descriptor_tag[read_ptr*13 +: 13];
        end
    end

endmodule

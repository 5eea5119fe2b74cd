// ============================================================================
// spf_return.v   Return buffers, host data merge and miss forwarding
// ============================================================================

module spf_return (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    // data links from the link stages
    input  wire [7:0]    dt_valid,
    input  wire [7:0]    dt_miss,
    input  wire [1023:0] dt_data,
    input  wire [103:0]  dt_tag,
    input  wire [127:0]  dt_sector,
    input  wire [7:0]    dt_last,
    output wire [7:0]    dt_credit,

    // lookup results and issue-group context
    input  wire [7:0]    rs_valid,
    input  wire [63:0]   rs_miss,
    input  wire          group_valid,
    input  wire [41:0]   group_base,
    input  wire [12:0]   group_tag,
    output wire [1:0]    descriptor_free,

    // whole commands from the intake
    input  wire          forward_start,
    input  wire [47:0]   forward_lba,
    input  wire [15:0]   forward_count,
    input  wire [12:0]   forward_tag,
    output wire          forward_full,

    // host data
    output reg           hd_valid,
    input  wire          hd_ready,
    output reg  [127:0]  hd_data,
    output reg  [12:0]   hd_tag,
    output reg  [15:0]   hd_sector,
    output reg           hd_last,

    // miss forward
    output reg           mf_valid,
    input  wire          mf_ready,
    output reg  [47:0]   mf_lba,
    output reg  [12:0]   mf_tag,
    output reg  [2:0]    mf_count,

    // statistics
    output reg           hit_sector,
    output reg           miss_valid,
    output reg  [3:0]    miss_sectors
);

    // ------------------------------------------------------------------------
    // Return buffers
    // ------------------------------------------------------------------------

    wire [7:0]    head_valid;
    wire [7:0]    head_miss;
    wire [7:0]    head_last;
    wire [1023:0] head_data;
    wire [103:0]  head_tag;
    wire [127:0]  head_sector;
    wire [7:0]    pop_hd;
    wire [7:0]    pop_mf;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_buffer
            spf_return_buffer u_buffer (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (scan_en),
                .in_valid    (dt_valid[s]),
                .in_miss     (dt_miss[s]),
                .in_data     (dt_data[s*128 +: 128]),
                .in_tag      (dt_tag[s*13 +: 13]),
                .in_sector   (dt_sector[s*16 +: 16]),
                .in_last     (dt_last[s]),
                .pop         (pop_hd[s] | pop_mf[s]),
                .head_valid  (head_valid[s]),
                .head_miss   (head_miss[s]),
                .head_last   (head_last[s]),
                .head_data   (head_data[s*128 +: 128]),
                .head_tag    (head_tag[s*13 +: 13]),
                .head_sector (head_sector[s*16 +: 16])
            );
        end
    endgenerate

    assign dt_credit = pop_hd | pop_mf;

    // ------------------------------------------------------------------------
    // Host data merge
    // ------------------------------------------------------------------------

    // A sector, once started, holds hd_ until its last beat.
    reg       locked;
    reg [7:0] current;
    reg [7:0] hd_next;

    wire [7:0] beat_ready = head_valid & ~head_miss;
    wire [7:0] hd_upward  = beat_ready & hd_next;
    wire [7:0] hd_from    = (|hd_upward) ? hd_upward : beat_ready;
    wire [7:0] hd_pick    = hd_from & (~hd_from + 8'd1);
    wire [7:0] hd_select  = locked ? current : hd_pick;
    wire       hd_avail   = |(hd_select & beat_ready);

    // The merge fills a spare register rather than the output, so that
    // hd_ready reaches the output stage only and never the link credits.
    reg         hd_spare_valid;
    reg [157:0] hd_spare;

    wire hd_take = hd_avail & ~hd_spare_valid;

    assign pop_hd = {8{hd_take}} & hd_select;

    reg [127:0] selected_data;
    reg [12:0]  selected_tag;
    reg [15:0]  selected_sector;
    reg         selected_last;
    integer i;
    always @(*) begin
        selected_data   = 128'd0;
        selected_tag    = 13'd0;
        selected_sector = 16'd0;
        selected_last   = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            selected_data   = selected_data   | (head_data[i*128 +: 128]  & {128{hd_select[i]}});
            selected_tag    = selected_tag    | (head_tag[i*13 +: 13]     & {13{hd_select[i]}});
            selected_sector = selected_sector | (head_sector[i*16 +: 16]  & {16{hd_select[i]}});
            selected_last   = selected_last   | (head_last[i] & hd_select[i]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            locked  <= 1'b0;
            current <= 8'd0;
            hd_next <= 8'hff;
        end else if (hd_take) begin
            locked  <= ~selected_last;
            current <= hd_select;
            if (~locked) begin
                hd_next <= ~((hd_pick << 1) - 8'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (hd_take) begin
            hd_spare <= {selected_last, selected_sector, selected_tag, selected_data};
        end
    end

    // hd_ output stage
    // The merge's beat is the last choice of each arm, so that the late
    // merge passes two cells to the output registers.
    wire [157:0] hd_word     = {hd_last, hd_sector, hd_tag, hd_data};
    wire [157:0] hd_selected = {selected_last, selected_sector, selected_tag, selected_data};
    wire [157:0] hd_early    = hd_spare_valid ? hd_spare : hd_word;
    wire [157:0] hd_kept     = hd_valid ? hd_word : hd_early;
    wire         hd_more     = hd_spare_valid | hd_take;

    wire [160:0] hd_when_ready = {~reset & hd_valid & hd_last,
                                  1'b0,
                                  ~reset & hd_more,
                                  hd_take ? hd_selected : hd_early};
    wire [160:0] hd_when_held  = {1'b0,
                                  ~reset & hd_valid & hd_more,
                                  ~reset & (hd_valid | hd_more),
                                  (hd_take & ~hd_valid) ? hd_selected : hd_kept};
    wire [160:0] hd_stage;

    spf_ready_select #(.WIDTH(161)) u_hd_select (
        .ready      (hd_ready),
        .when_ready (hd_when_ready),
        .when_held  (hd_when_held),
        .next       (hd_stage)
    );

    always @(posedge clk) begin
        {hit_sector, hd_spare_valid, hd_valid, hd_last, hd_sector, hd_tag, hd_data} <= hd_stage;
    end

    // ------------------------------------------------------------------------
    // Miss-forward sources
    // ------------------------------------------------------------------------

    wire        run_valid;
    wire [47:0] run_lba;
    wire [2:0]  run_count;
    wire [12:0] run_tag;
    wire        run_taken;

    spf_miss_runs u_runs (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .group_valid     (group_valid),
        .group_base      (group_base),
        .group_tag       (group_tag),
        .rs_valid        (rs_valid),
        .rs_miss         (rs_miss),
        .descriptor_free (descriptor_free),
        .run_valid       (run_valid),
        .run_lba         (run_lba),
        .run_count       (run_count),
        .run_tag         (run_tag),
        .run_taken       (run_taken)
    );

    wire        whole_valid;
    wire [47:0] whole_lba;
    wire [2:0]  whole_count;
    wire [12:0] whole_tag;
    wire        whole_taken;

    spf_forward u_forward (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (forward_start),
        .start_lba   (forward_lba),
        .start_count (forward_count),
        .start_tag   (forward_tag),
        .full        (forward_full),
        .run_valid   (whole_valid),
        .run_lba     (whole_lba),
        .run_count   (whole_count),
        .run_tag     (whole_tag),
        .run_taken   (whole_taken)
    );

    // ------------------------------------------------------------------------
    // Miss-forward merge
    // ------------------------------------------------------------------------

    // Sources: issue-group runs, whole commands, then each slice's parked
    // reads, rebuilt as one-sector runs.
    wire [9:0]  mf_request = {head_valid & head_miss, whole_valid, run_valid};
    wire [639:0] mf_source;

    assign mf_source[63:0]   = {run_count, run_tag, run_lba};
    assign mf_source[127:64] = {whole_count, whole_tag, whole_lba};

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_record
            wire [12:0]  record_tag  = head_data[s*128+42 +: 13];
            wire [41:0]  record_addr = head_data[s*128 +: 42];
            wire [2:0]   slice       = s;
            assign mf_source[(s+2)*64 +: 64] = {3'd0, record_tag, 3'd0, record_addr[41:3], slice, record_addr[2:0]};
        end
    endgenerate

    reg        spare_valid;
    reg [63:0] spare;
    reg [9:0]  mf_next;

    wire       mf_open   = ~spare_valid;
    wire [9:0] mf_upward = mf_request & mf_next;
    wire [9:0] mf_from   = (|mf_upward) ? mf_upward : mf_request;
    wire [9:0] mf_pick   = mf_from & (~mf_from + 10'd1);
    wire [9:0] mf_grant  = mf_pick & {10{mf_open}};
    wire       mf_take   = |mf_grant;

    assign run_taken   = mf_grant[0];
    assign whole_taken = mf_grant[1];
    assign pop_mf      = mf_grant[9:2];

    reg [63:0] mf_word;
    always @(*) begin
        mf_word = 64'd0;
        for (i = 0; i < 10; i = i + 1) begin
            mf_word = mf_word | (mf_source[i*64 +: 64] & {64{mf_pick[i]}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            mf_next <= 10'h3ff;
        end else if (mf_take) begin
            mf_next <= ~((mf_pick << 1) - 10'd1);
        end
    end

    // The spare takes every granted word whether it is needed or not, so
    // that mf_ready, which arrives late from the bottom edge, reaches only
    // the last select in front of the output stage.
    always @(posedge clk) begin
        if (mf_take) begin
            spare <= mf_word;
        end
    end

    // mf_ output stage
    // The merge's word is the last choice of each arm, as at hd_.
    wire [63:0] mf_current = {mf_count, mf_tag, mf_lba};
    wire [63:0] mf_early   = spare_valid ? spare : mf_current;
    wire [63:0] mf_kept    = mf_valid ? mf_current : mf_early;
    wire        mf_more    = spare_valid | mf_take;

    wire [66:0] mf_when_ready = {~reset & mf_valid,
                                 1'b0,
                                 ~reset & mf_more,
                                 mf_take ? mf_word : mf_early};
    wire [66:0] mf_when_held  = {1'b0,
                                 ~reset & mf_valid & mf_more,
                                 ~reset & (mf_valid | mf_more),
                                 (mf_take & ~mf_valid) ? mf_word : mf_kept};
    wire [66:0] mf_stage;

    spf_ready_select #(.WIDTH(67)) u_mf_select (
        .ready      (mf_ready),
        .when_ready (mf_when_ready),
        .when_held  (mf_when_held),
        .next       (mf_stage)
    );

    always @(posedge clk) begin
        {miss_valid, spare_valid, mf_valid, mf_count, mf_tag, mf_lba} <= mf_stage;
    end

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            miss_sectors <= 4'd0;
        end else begin
            miss_sectors <= {1'b0, mf_count} + 4'd1;
        end
    end

endmodule

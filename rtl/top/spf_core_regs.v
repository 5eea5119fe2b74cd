// ============================================================================
// spf_core_regs.v   Core half of the crossing, configuration and counters
// ============================================================================

module spf_core_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         fabric_in_reset,
    input  wire         scan_en,

    // request and acknowledge crossing
    input  wire         req,
    input  wire [4:0]   req_index,
    input  wire [15:0]  req_index_hot,
    input  wire         req_write,
    input  wire [31:0]  req_wdata,
    output reg          ack,
    output reg  [31:0]  rdata,

    // configuration
    output reg          config_enable,
    output reg  [31:0]  config_window,
    output reg  [4:0]   stream_select,
    output reg  [31:0]  stream_select_hot,
    input  wire [31:0]  stream_info,
    output reg          tick,

    // events
    input  wire         cmd_read,
    input  wire         cmd_inval,
    input  wire         cmd_other,
    input  wire         hit_sector,
    input  wire [7:0]   rs_valid,
    input  wire [63:0]  rs_pend,
    input  wire         miss_valid,
    input  wire [3:0]   miss_sectors,
    input  wire         insert,
    input  wire [7:0]   ev_valid,
    input  wire [7:0]   ev_kind,
    input  wire [7:0]   ev_fill_error,
    input  wire [7:0]   ev_timeout,
    input  wire         stream_confirm
);

    localparam [4:0] REG_CTRL        = 5'd1;
    localparam [4:0] REG_WINDOW      = 5'd2;
    localparam [4:0] REG_TICK        = 5'd3;
    localparam [4:0] REG_STAT_CLEAR  = 5'd5;
    localparam [4:0] REG_STREAM_SEL  = 5'd6;

    // ------------------------------------------------------------------------
    // Core half of the crossing
    // ------------------------------------------------------------------------

    wire crossing_reset = reset | fabric_in_reset;
    wire req_sync;

    spf_sync2 u_req_sync (
        .clk         (clk),
        .reset       (crossing_reset),
        .reset_value (1'b0),
        .async_in    (req),
        .sync_out    (req_sync)
    );

    wire access = req_sync & ~ack;
    wire write  = access & req_write;

    always @(posedge clk) begin
        if (crossing_reset) begin
            ack <= 1'b0;
        end else if (access) begin
            ack <= 1'b1;
        end else if (~req_sync) begin
            ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [19:0] tick_period;

    wire write_window = write && (req_index == REG_WINDOW);
    wire write_tick   = write && (req_index == REG_TICK);
    wire window_clk;
    wire tick_clk;

    spf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (write_window | reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    spf_clock_gate u_tick_gate (
        .clk         (clk),
        .enable      (write_tick | reset),
        .test_enable (scan_en),
        .gated_clk   (tick_clk)
    );

    always @(posedge window_clk) begin
        config_window <= reset ? 32'h0830_0410 : req_wdata;
    end

    always @(posedge tick_clk) begin
        tick_period <= reset ? 20'h0_ffff : req_wdata[19:0];
    end

    // The stream table's view is selected by a one-hot copy of the select.
    always @(posedge clk) begin
        if (reset) begin
            config_enable     <= 1'b1;
            stream_select     <= 5'd0;
            stream_select_hot <= 32'd1;
        end else begin
            if (write && req_index == REG_CTRL) begin
                config_enable <= req_wdata[0];
            end
            if (write && req_index == REG_STREAM_SEL) begin
                stream_select     <= req_wdata[4:0];
                stream_select_hot <= 32'd1 << req_wdata[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Time-out tick
    // ------------------------------------------------------------------------

    reg [19:0] tick_count;

    always @(posedge clk) begin
        if (reset) begin
            tick_count <= 20'h0_ffff;
            tick       <= 1'b0;
        end else if (write_tick) begin
            tick_count <= req_wdata[19:0];
            tick       <= 1'b0;
        end else if (tick_count == 20'd0) begin
            tick_count <= tick_period;
            tick       <= 1'b1;
        end else begin
            tick_count <= tick_count - 20'd1;
            tick       <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    // Every event is registered here before it is counted, because its
    // source may lie across the die, and the late-hit sum takes two cycles
    // of its own. The counts trail their events by a few cycles, less than
    // a register access takes to cross.
    reg [3:0] late_slice [0:7];
    reg [4:0] late_pair  [0:3];
    reg [6:0] late_total;
    reg [3:0] unused_total;
    reg [3:0] error_total;
    reg [3:0] timeout_total;
    reg       insert_q;
    reg       cmd_read_q;
    reg       cmd_inval_q;
    reg       cmd_other_q;
    reg       hit_sector_q;
    reg       miss_valid_q;
    reg [3:0] miss_sectors_q;
    reg       stream_confirm_q;

    wire [7:0] unused_event = ev_valid & ev_kind;

    function [3:0] ones8;
        input [7:0] bits;
        integer j;
        begin
            ones8 = 4'd0;
            for (j = 0; j < 8; j = j + 1) begin
                ones8 = ones8 + {3'd0, bits[j]};
            end
        end
    endfunction

    integer n;
    always @(posedge clk) begin
        if (reset) begin
            for (n = 0; n < 8; n = n + 1) begin
                late_slice[n] <= 4'd0;
            end
            for (n = 0; n < 4; n = n + 1) begin
                late_pair[n] <= 5'd0;
            end
            late_total       <= 7'd0;
            unused_total     <= 4'd0;
            error_total      <= 4'd0;
            timeout_total    <= 4'd0;
            insert_q         <= 1'b0;
            cmd_read_q       <= 1'b0;
            cmd_inval_q      <= 1'b0;
            cmd_other_q      <= 1'b0;
            hit_sector_q     <= 1'b0;
            miss_valid_q     <= 1'b0;
            miss_sectors_q   <= 4'd0;
            stream_confirm_q <= 1'b0;
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                late_slice[n] <= ones8(rs_pend[n*8 +: 8] & {8{rs_valid[n]}});
            end
            for (n = 0; n < 4; n = n + 1) begin
                late_pair[n] <= {1'b0, late_slice[2*n]} + {1'b0, late_slice[2*n+1]};
            end
            late_total <= ({2'd0, late_pair[0]} + {2'd0, late_pair[1]})
                        + ({2'd0, late_pair[2]} + {2'd0, late_pair[3]});
            unused_total     <= ones8(unused_event);
            error_total      <= ones8(ev_fill_error);
            timeout_total    <= ones8(ev_timeout);
            insert_q         <= insert;
            cmd_read_q       <= cmd_read;
            cmd_inval_q      <= cmd_inval;
            cmd_other_q      <= cmd_other;
            hit_sector_q     <= hit_sector;
            miss_valid_q     <= miss_valid;
            miss_sectors_q   <= miss_sectors;
            stream_confirm_q <= stream_confirm;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire clear = reset | (write && req_index == REG_STAT_CLEAR && req_wdata[0]);

    reg [31:0] count_read;
    reg [31:0] count_inval;
    reg [31:0] count_other;
    reg [31:0] count_hit;
    reg [31:0] count_late;
    reg [31:0] count_miss;
    reg [31:0] count_insert;
    reg [31:0] count_unused;
    reg [31:0] count_error;
    reg [31:0] count_timeout;
    reg [31:0] count_streams;

    // Carry-select adders keep the 32-bit sums within a cycle.
    wire [31:0] next_read;
    wire        carry_read;

    spf_adder #(
        .WIDTH (32)
    ) u_next_read (
        .a         (count_read),
        .b         ({31'd0, cmd_read_q}),
        .carry_in  (1'b0),
        .sum       (next_read),
        .carry_out (carry_read)
    );

    wire [31:0] next_inval;
    wire        carry_inval;

    spf_adder #(
        .WIDTH (32)
    ) u_next_inval (
        .a         (count_inval),
        .b         ({31'd0, cmd_inval_q}),
        .carry_in  (1'b0),
        .sum       (next_inval),
        .carry_out (carry_inval)
    );

    wire [31:0] next_other;
    wire        carry_other;

    spf_adder #(
        .WIDTH (32)
    ) u_next_other (
        .a         (count_other),
        .b         ({31'd0, cmd_other_q}),
        .carry_in  (1'b0),
        .sum       (next_other),
        .carry_out (carry_other)
    );

    wire [31:0] next_hit;
    wire        carry_hit;

    spf_adder #(
        .WIDTH (32)
    ) u_next_hit (
        .a         (count_hit),
        .b         ({31'd0, hit_sector_q}),
        .carry_in  (1'b0),
        .sum       (next_hit),
        .carry_out (carry_hit)
    );

    wire [31:0] next_late;
    wire        carry_late;

    spf_adder #(
        .WIDTH (32)
    ) u_next_late (
        .a         (count_late),
        .b         ({25'd0, late_total}),
        .carry_in  (1'b0),
        .sum       (next_late),
        .carry_out (carry_late)
    );

    wire [31:0] next_miss;
    wire        carry_miss;

    spf_adder #(
        .WIDTH (32)
    ) u_next_miss (
        .a         (count_miss),
        .b         ((miss_valid_q ? {28'd0, miss_sectors_q} : 32'd0)),
        .carry_in  (1'b0),
        .sum       (next_miss),
        .carry_out (carry_miss)
    );

    wire [31:0] next_insert;
    wire        carry_insert;

    spf_adder #(
        .WIDTH (32)
    ) u_next_insert (
        .a         (count_insert),
        .b         ({31'd0, insert_q}),
        .carry_in  (1'b0),
        .sum       (next_insert),
        .carry_out (carry_insert)
    );

    wire [31:0] next_unused;
    wire        carry_unused;

    spf_adder #(
        .WIDTH (32)
    ) u_next_unused (
        .a         (count_unused),
        .b         ({28'd0, unused_total}),
        .carry_in  (1'b0),
        .sum       (next_unused),
        .carry_out (carry_unused)
    );

    wire [31:0] next_error;
    wire        carry_error;

    spf_adder #(
        .WIDTH (32)
    ) u_next_error (
        .a         (count_error),
        .b         ({28'd0, error_total}),
        .carry_in  (1'b0),
        .sum       (next_error),
        .carry_out (carry_error)
    );

    wire [31:0] next_timeout;
    wire        carry_timeout;

    spf_adder #(
        .WIDTH (32)
    ) u_next_timeout (
        .a         (count_timeout),
        .b         ({28'd0, timeout_total}),
        .carry_in  (1'b0),
        .sum       (next_timeout),
        .carry_out (carry_timeout)
    );

    wire [31:0] next_streams;
    wire        carry_streams;

    spf_adder #(
        .WIDTH (32)
    ) u_next_streams (
        .a         (count_streams),
        .b         ({31'd0, stream_confirm_q}),
        .carry_in  (1'b0),
        .sum       (next_streams),
        .carry_out (carry_streams)
    );

    always @(posedge clk) begin
        if (clear) begin
            count_read    <= 32'd0;
            count_inval   <= 32'd0;
            count_other   <= 32'd0;
            count_hit     <= 32'd0;
            count_late    <= 32'd0;
            count_miss    <= 32'd0;
            count_insert  <= 32'd0;
            count_unused  <= 32'd0;
            count_error   <= 32'd0;
            count_timeout <= 32'd0;
            count_streams <= 32'd0;
        end else begin
            count_read    <= next_read;
            count_inval   <= next_inval;
            count_other   <= next_other;
            count_hit     <= next_hit;
            count_late    <= next_late;
            count_miss    <= next_miss;
            count_insert  <= next_insert;
            count_unused  <= next_unused;
            count_error   <= next_error;
            count_timeout <= next_timeout;
            count_streams <= next_streams;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // One-hot read mux, selected by the index bits of the request
    wire [511:0] read_sources = {count_streams,
                                 count_timeout,
                                 count_error,
                                 count_unused,
                                 count_insert,
                                 count_miss,
                                 count_late,
                                 count_hit,
                                 count_other,
                                 count_inval,
                                 count_read,
                                 stream_info,
                                 {27'd0, stream_select},
                                 {12'd0, tick_period},
                                 config_window,
                                 {31'd0, config_enable}};

    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        for (n = 0; n < 16; n = n + 1) begin
            read_value = read_value | (read_sources[n*32 +: 32] & {32{req_index_hot[n]}});
        end
    end

    always @(posedge clk) begin
        if (access) begin
            rdata <= read_value;
        end
    end

endmodule

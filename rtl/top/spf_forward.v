// ============================================================================
// spf_forward.v   Forwarding of whole commands in runs of eight
// ============================================================================

// Whole commands wait in a queue of eight behind the one being split into
// runs, so that the intake starts a forwarded command in every cycle while
// the queue has room, and a run that waits for its turn at the round-robin
// miss-forward merge holds back neither the intake nor the other sources.

module spf_forward (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // from the intake
    input  wire         start,
    input  wire [47:0]  start_lba,
    input  wire [15:0]  start_count,
    input  wire [12:0]  start_tag,
    output wire         full,

    // toward the miss-forward merge
    output wire         run_valid,
    output wire [47:0]  run_lba,
    output wire [2:0]   run_count,
    output wire [12:0]  run_tag,
    input  wire         run_taken
);

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    reg        active;
    reg [47:0] lba;
    reg [15:0] left;
    reg [12:0] tag;

    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  used;

    wire [383:0] queued_lba;
    wire [127:0] queued_count;
    wire [103:0] queued_tag;

    wire final_run    = (left[15:3] == 13'd0);
    wire current_free = ~active | (run_taken & final_run);
    wire queue_empty  = (used == 4'd0);
    wire bypass       = start & queue_empty & current_free;
    wire enqueue      = start & ~bypass;
    wire dequeue      = ~queue_empty & current_free;

    // The queue is full at eight commands; the intake starts none then.
    assign full = used[3];

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire write_here = enqueue && (write_ptr == n);
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_here | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [47:0] lba_q;
            reg [15:0] count_q;
            reg [12:0] tag_q;

            always @(posedge entry_clk) begin
                lba_q   <= start_lba;
                count_q <= start_count;
                tag_q   <= start_tag;
            end

            assign queued_lba[n*48 +: 48]   = lba_q;
            assign queued_count[n*16 +: 16] = count_q;
            assign queued_tag[n*13 +: 13]   = tag_q;
        end
    endgenerate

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
    // Command being split
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (current_free) begin
            active <= bypass | dequeue;
        end
    end

    always @(posedge clk) begin
        if (dequeue) begin
            lba  <= queued_lba[read_ptr*48 +: 48];
            left <= queued_count[read_ptr*16 +: 16];
            tag  <= queued_tag[read_ptr*13 +: 13];
        end else if (bypass) begin
            lba  <= start_lba;
            left <= start_count;
            tag  <= start_tag;
        end else if (run_taken) begin
            lba  <= lba + 48'd8;
            left <= left - 16'd8;
        end
    end

    assign run_valid = active;
    assign run_lba   = lba;
    assign run_count = final_run ? left[2:0] : 3'd7;
    assign run_tag   = tag;

endmodule

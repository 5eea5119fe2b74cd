// ============================================================================
// spf_fill_receiver.v   Fill buffer, fill credits and SRAM writes
// ============================================================================

module spf_fill_receiver #(
    parameter SLOTS = 48,
    parameter BANKS = 6
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    input  wire               fill_valid,
    input  wire [5:0]         fill_slot,
    input  wire [127:0]       fill_data,
    input  wire               fill_last,
    input  wire               fill_error,

    input  wire [SLOTS-1:0]   slot_pending,
    input  wire [BANKS-1:0]   read_hold,

    output wire               write_enable,
    output wire [BANKS-1:0]   write_bank,
    output wire [7:0]         write_word,
    output wire [127:0]       write_data,

    output reg                done_valid,
    output reg                done_error,
    output reg  [5:0]         done_slot,
    output reg  [SLOTS-1:0]   complete_slots,
    output reg  [SLOTS-1:0]   error_slots,
    output reg                ev_fill_error,

    output wire               head_end,
    output wire [5:0]         head_slot,

    output reg                fl_credit,
    output reg                link_up
);

    localparam DEPTH = 8;

    // ------------------------------------------------------------------------
    // Fill buffer
    // ------------------------------------------------------------------------

    reg  [2:0]       write_pointer;
    reg  [DEPTH-1:0] head;
    reg  [3:0]       count;

    wire [127:0] entry_data  [0:DEPTH-1];
    wire [5:0]   entry_slot  [0:DEPTH-1];
    wire         entry_last  [0:DEPTH-1];
    wire         entry_error [0:DEPTH-1];

    wire         pop;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((fill_valid & (write_pointer == entry)) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [127:0] data;
            reg [5:0]   slot;
            reg         last;
            reg         error;

            always @(posedge entry_clk) begin
                data  <= fill_data;
                slot  <= fill_slot;
                last  <= fill_last;
                error <= fill_error;
            end

            assign entry_data[entry]  = data;
            assign entry_slot[entry]  = slot;
            assign entry_last[entry]  = last;
            assign entry_error[entry] = error;
        end
    endgenerate

    // Both counts are formed from registers, and the late pop picks one.
    wire [3:0] count_kept  = count + {3'd0, fill_valid};
    wire [3:0] count_taken = count_kept - 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            head          <= {{(DEPTH-1){1'b0}}, 1'b1};
            count         <= 4'd0;
        end else begin
            if (fill_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
            if (pop) begin
                count <= count_taken;
            end else begin
                count <= count_kept;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head beat
    // ------------------------------------------------------------------------

    reg  [4:0]   beat;

    reg  [127:0] head_data;
    integer      index;

    always @(*) begin
        head_data = 128'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            head_data = head_data | (entry_data[index] & {128{head[index]}});
        end
    end

    // The head beat's slot and flags are held in a register of their own,
    // because the pending lookup and the pop follow them in the same cycle.
    // It loads from the entry that becomes the head, or from the fill input
    // when that entry is written at the same edge. Both choices are formed
    // from registers, and the late pop picks one.
    reg  [5:0]       front_slot;
    reg              front_last;
    reg              front_error;

    wire [DEPTH-1:0] head_after = {head[DEPTH-2:0], head[DEPTH-1]};
    reg  [5:0]       after_slot;
    reg              after_last;
    reg              after_error;

    always @(*) begin
        after_slot  = 6'd0;
        after_last  = 1'b0;
        after_error = 1'b0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            after_slot  = after_slot | (entry_slot[index] & {6{head_after[index]}});
            after_last  = after_last | (entry_last[index] & head_after[index]);
            after_error = after_error | (entry_error[index] & head_after[index]);
        end
    end

    wire       kept_input  = (count == 4'd0);
    wire       taken_input = (count == 4'd1);
    wire [5:0] kept_slot   = kept_input ? fill_slot : front_slot;
    wire       kept_last   = kept_input ? fill_last : front_last;
    wire       kept_error  = kept_input ? fill_error : front_error;
    wire [5:0] taken_slot  = taken_input ? fill_slot : after_slot;
    wire       taken_last  = taken_input ? fill_last : after_last;
    wire       taken_error = taken_input ? fill_error : after_error;

    always @(posedge clk) begin
        if (pop) begin
            front_slot  <= taken_slot;
            front_last  <= taken_last;
            front_error <= taken_error;
        end else begin
            front_slot  <= kept_slot;
            front_last  <= kept_last;
            front_error <= kept_error;
        end
    end

    wire         head_last  = front_last;
    wire         head_error = front_error;

    wire         head_valid = (count != 4'd0);

    assign head_slot = front_slot;
    assign head_end  = head_valid & (head_last | head_error);

    // A slot whose fill ended at the last edge still reads as pending in
    // this cycle, so stray beats behind that end are dropped here.
    wire         ended_now    = done_valid & (done_slot == head_slot);
    wire         head_pending = slot_pending[head_slot] & ~ended_now;

    // A fill that ends before beat 31 without the error flag is a failed fill.
    wire         head_good = head_last & ~head_error & (beat == 5'd31);
    wire         head_bad  = head_error | (head_last & (beat != 5'd31));

    reg  [BANKS-1:0] bank_onehot;
    integer          bank;

    always @(*) begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            bank_onehot[bank] = (head_slot[5:3] == bank[2:0]);
        end
    end

    wire         needs_write = head_valid & head_pending & ~head_bad;
    wire         bank_busy   = |(read_hold & bank_onehot);

    assign write_enable = needs_write & ~bank_busy;
    assign write_bank   = bank_onehot;
    assign write_word   = {head_slot[2:0], beat};
    assign write_data   = head_data;

    assign pop = head_valid & (~head_pending | head_bad | ~bank_busy);

    always @(posedge clk) begin
        if (reset) begin
            beat <= 5'd0;
        end else if (pop) begin
            if (head_last | head_error) begin
                beat <= 5'd0;
            end else begin
                beat <= beat + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill completion and error
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            done_valid    <= 1'b0;
            ev_fill_error <= 1'b0;
        end else begin
            done_valid    <= head_valid & head_pending & (head_bad | (head_good & ~bank_busy));
            ev_fill_error <= head_valid & head_pending & head_bad;
        end
    end

    always @(posedge clk) begin
        done_error <= head_bad;
        done_slot  <= head_slot;
    end

    // The lookup compare and the victim choice read these one-hot copies,
    // because a slot decode there would sit on their longest paths.
    reg  [SLOTS-1:0] head_onehot;
    integer          slot;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            head_onehot[slot] = (head_slot == slot[5:0]);
        end
    end

    wire complete_next = head_valid & head_pending & head_good & ~bank_busy;
    wire error_next    = head_valid & head_pending & head_bad;

    always @(posedge clk) begin
        if (reset) begin
            complete_slots <= {SLOTS{1'b0}};
            error_slots    <= {SLOTS{1'b0}};
        end else begin
            complete_slots <= head_onehot & {SLOTS{complete_next}};
            error_slots    <= head_onehot & {SLOTS{error_next}};
        end
    end

    // ------------------------------------------------------------------------
    // Link and credits
    // ------------------------------------------------------------------------

    // All eight credits are owed from reset and leave one per cycle once the
    // link is up, the same path that returns each popped beat.
    reg  [3:0] owed;
    wire       credit_next   = link_up & (owed != 4'd0);
    wire [3:0] owed_kept     = owed - {3'd0, credit_next};
    wire [3:0] owed_returned = owed_kept + 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            link_up   <= 1'b0;
            owed      <= 4'd8;
            fl_credit <= 1'b0;
        end else begin
            link_up   <= 1'b1;
            owed      <= pop ? owed_returned : owed_kept;
            fl_credit <= credit_next;
        end
    end

endmodule

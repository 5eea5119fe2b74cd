// ============================================================================
// spf_return_buffer.v   Eight-beat return buffer of one slice
// ============================================================================

module spf_return_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // from the link stage
    input  wire         in_valid,
    input  wire         in_miss,
    input  wire [127:0] in_data,
    input  wire [12:0]  in_tag,
    input  wire [15:0]  in_sector,
    input  wire         in_last,

    // oldest entry
    input  wire         pop,
    output wire         head_valid,
    output wire         head_miss,
    output wire         head_last,
    output wire [127:0] head_data,
    output wire [12:0]  head_tag,
    output wire [15:0]  head_sector
);

    // ------------------------------------------------------------------------
    // Beat entries
    // ------------------------------------------------------------------------

    reg [2:0] write_ptr;
    reg [2:0] read_ptr;
    reg [3:0] used;

    wire [1023:0] entry_data;
    wire [7:0]    entry_last;
    wire [7:0]    entry_miss;

    // A miss record keeps its tag beside the address in the data word.
    wire [127:0] write_data = {in_data[127:55], in_miss ? in_tag : in_data[54:42], in_data[41:0]};

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire entry_clk;

            spf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((in_valid && write_ptr == n) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [127:0] data_q;
            reg         last_q;
            reg         miss_q;

            always @(posedge entry_clk) begin
                data_q <= write_data;
                last_q <= in_last;
                miss_q <= in_miss;
            end

            assign entry_data[n*128 +: 128] = data_q;
            assign entry_last[n]            = last_q;
            assign entry_miss[n]            = miss_q;
        end
    endgenerate

    // The head's valid and miss flags are kept in registers of their own,
    // loaded with the state that the pointers and the incoming beat give for
    // the next cycle, because both merges pick their source from them. Pop
    // comes last from the merges, so both outcomes are formed first and pop
    // only selects.
    wire [2:0] read_next = read_ptr + {2'd0, pop};
    wire [3:0] used_next = used + {3'd0, in_valid} - {3'd0, pop};

    wire [2:0] read_after = read_ptr + 3'd1;
    wire [3:0] used_kept  = used + {3'd0, in_valid};
    wire [3:0] used_after = used_kept - 4'd1;
    wire       miss_kept  = (in_valid && write_ptr == read_ptr) ? in_miss : entry_miss[read_ptr];
    wire       miss_after = (in_valid && write_ptr == read_after) ? in_miss : entry_miss[read_after];
    wire       valid_next = pop ? (used_after != 4'd0) : (used_kept != 4'd0);
    wire       miss_next  = pop ? miss_after : miss_kept;

    reg head_valid_q;
    reg head_miss_q;

    always @(posedge clk) begin
        if (reset) begin
            write_ptr    <= 3'd0;
            read_ptr     <= 3'd0;
            used         <= 4'd0;
            head_valid_q <= 1'b0;
            head_miss_q  <= 1'b0;
        end else begin
            write_ptr    <= write_ptr + {2'd0, in_valid};
            read_ptr     <= read_next;
            used         <= used_next;
            head_valid_q <= valid_next;
            head_miss_q  <= miss_next;
        end
    end

    assign head_valid = head_valid_q;
    assign head_miss  = head_miss_q;
    // The head entry is read through one-hot copies of the read pointer,
    // one for the miss record's address and tag and one for the rest of the
    // word, because both merges follow the fanout of this select.
    reg [7:0] read_hot [0:1];

    always @(posedge clk) begin
        if (reset) begin
            read_hot[0] <= 8'd1;
            read_hot[1] <= 8'd1;
        end else if (pop) begin
            read_hot[0] <= {read_hot[0][6:0], read_hot[0][7]};
            read_hot[1] <= {read_hot[1][6:0], read_hot[1][7]};
        end
    end

    reg [127:0] head_word;
    reg         head_end;
    integer     i;
    always @(*) begin
        head_word = 128'd0;
        head_end  = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            head_word = head_word | (entry_data[i*128 +: 128] & {{73{read_hot[1][i]}}, {55{read_hot[0][i]}}});
            head_end  = head_end  | (entry_last[i] & read_hot[1][i]);
        end
    end

    assign head_last = head_end;
    assign head_data = head_word;

    // ------------------------------------------------------------------------
    // Sector headers
    // ------------------------------------------------------------------------

    // At most two sectors have beats in eight entries, so the tag and index
    // are kept once per sector in a two-entry queue.
    reg        in_sector_open;
    reg        header_write;
    reg        header_read;
    reg [12:0] header_tag    [0:1];
    reg [15:0] header_sector [0:1];

    wire first_beat  = in_valid & ~in_miss & ~in_sector_open;
    wire sector_done = pop & ~head_miss & head_last;

    always @(posedge clk) begin
        if (reset) begin
            in_sector_open <= 1'b0;
            header_write   <= 1'b0;
            header_read    <= 1'b0;
        end else begin
            if (in_valid & ~in_miss) begin
                in_sector_open <= ~in_last;
            end
            if (first_beat) begin
                header_write <= ~header_write;
            end
            if (sector_done) begin
                header_read <= ~header_read;
            end
        end
    end

    always @(posedge clk) begin
        if (first_beat) begin
            header_tag[header_write]    <= in_tag;
            header_sector[header_write] <= in_sector;
        end
    end

    assign head_tag    = header_tag[header_read];
    assign head_sector = header_sector[header_read];

endmodule

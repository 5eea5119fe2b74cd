// ============================================================================
// spf_sram_array.v   Sector SRAMs, port registers and read mux
// ============================================================================

module spf_sram_array #(
    parameter BANKS = 6
) (
    input  wire               clk,
    input  wire               reset,

    input  wire [BANKS-1:0]   read_enable,
    input  wire [7:0]         read_word,

    input  wire               write_enable,
    input  wire [BANKS-1:0]   write_bank,
    input  wire [7:0]         write_word,
    input  wire [127:0]       write_data,

    input  wire [BANKS-1:0]   data_select,
    output wire [127:0]       read_data
);

    reg  [BANKS-1:0]     bank_enable;
    reg  [BANKS-1:0]     bank_write;
    reg  [8*BANKS-1:0]   bank_word;
    reg  [127:0]         shared_data;
    wire [128*BANKS-1:0] bank_data;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The engine never reads a bank that it grants to the fill in the same
    // cycle, so read_enable alone picks the address.
    always @(posedge clk) begin
        if (reset) begin
            bank_enable <= {BANKS{1'b0}};
            bank_write  <= {BANKS{1'b0}};
        end else begin
            bank_enable <= read_enable | (write_bank & {BANKS{write_enable}});
            bank_write  <= write_bank & {BANKS{write_enable}};
        end
    end

    always @(posedge clk) begin
        shared_data <= write_data;
    end

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            always @(posedge clk) begin
                if (read_enable[bank]) begin
                    bank_word[8*bank +: 8] <= read_word;
                end else begin
                    bank_word[8*bank +: 8] <= write_word;
                end
            end

            spf_sram u_sram (
                .clk   (clk),
                .ce    (bank_enable[bank]),
                .we    (bank_write[bank]),
                .addr  (bank_word[8*bank +: 8]),
                .wdata (shared_data),
                .rdata (bank_data[128*bank +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data mux, one-hot select
    // ------------------------------------------------------------------------

    reg [127:0] selected;
    integer     index;

    always @(*) begin
        selected = 128'd0;
        for (index = 0; index < BANKS; index = index + 1) begin
            selected = selected | (bank_data[128*index +: 128] & {128{data_select[index]}});
        end
    end

    assign read_data = selected;

endmodule

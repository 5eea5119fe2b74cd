// ============================================================================
// spf_ahb_slave.v   AHB-Lite slave and fabric half of the crossing
// ============================================================================

module spf_ahb_slave (
    input  wire         hclk,
    input  wire         fabric_reset,
    input  wire         core_in_reset,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,

    // request and acknowledge crossing
    output reg          req,
    output reg  [4:0]   req_index,
    output reg  [15:0]  req_index_hot,
    output reg          req_write,
    output reg  [31:0]  req_wdata,
    input  wire         ack,
    input  wire [31:0]  core_rdata
);

    localparam [31:0] BLOCK_ID = 32'h5350_4601;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_CORE  = 2'd1;
    localparam [1:0] STATE_ERROR = 2'd2;

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------

    // The fabric half of the crossing is held in reset while either domain
    // is in reset.
    wire crossing_reset = fabric_reset | core_in_reset;
    wire ack_sync;

    spf_sync2 u_ack_sync (
        .clk         (hclk),
        .reset       (crossing_reset),
        .reset_value (1'b0),
        .async_in    (ack),
        .sync_out    (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [9:0] index     = ahb_haddr[11:2];
    wire       start     = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
    wire       word      = (ahb_hsize == 3'b010);
    wire       low_block = (index[9:3] == 7'd0);
    wire       stat      = (index >= 10'd16) && (index <= 10'd26);
    wire       local_reg = (index == 10'd0) || (index == 10'd4);
    wire       listed    = low_block | stat;
    wire       fault     = ~word | ~listed | (~local_reg & core_in_reset);

    wire [31:0] local_value = index[2] ? {31'd0, core_in_reset} : BLOCK_ID;

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------

    reg [1:0] state;
    reg [4:0] pending_index;
    reg       pending_write;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                STATE_CORE: begin
                    if (core_in_reset) begin
                        state         <= STATE_ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (req & ack_sync) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
                STATE_ERROR: begin
                    state         <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
                default: begin
                    ahb_hresp <= 1'b0;
                    if (start & fault) begin
                        state         <= STATE_ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (start & ~local_reg) begin
                        state         <= STATE_CORE;
                        ahb_hreadyout <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge hclk) begin
        if (state == STATE_IDLE && start) begin
            pending_index <= index[4:0];
            pending_write <= ahb_hwrite;
        end
    end

    always @(posedge hclk) begin
        if (state == STATE_IDLE && start && local_reg && !ahb_hwrite) begin
            ahb_hrdata <= local_value;
        end else if (state == STATE_CORE && req && ack_sync) begin
            ahb_hrdata <= core_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Four-phase request
    // ------------------------------------------------------------------------

    // The data registers change only when a request starts and are never
    // reset, so a request cut by a reset cannot hand the core mixed bits.
    wire request_start = (state == STATE_CORE) & ~core_in_reset & ~req & ~ack_sync;

    always @(posedge hclk) begin
        if (crossing_reset) begin
            req <= 1'b0;
        end else if (request_start) begin
            req <= 1'b1;
        end else if (req & ack_sync) begin
            req <= 1'b0;
        end
    end

    // Each core register that can be read gets a bit of its own beside the
    // index, so that the core's read mux needs no decode after the crossing.
    // Bits 0 to 4 are CTRL, WINDOW, TICK, STREAM_SEL and STREAM_INFO, and
    // bits 5 to 15 the counters at indices 16 to 26.
    reg [15:0] pending_hot;

    always @(*) begin
        pending_hot       = 16'd0;
        pending_hot[0]    = (pending_index == 5'd1);
        pending_hot[1]    = (pending_index == 5'd2);
        pending_hot[2]    = (pending_index == 5'd3);
        pending_hot[3]    = (pending_index == 5'd6);
        pending_hot[4]    = (pending_index == 5'd7);
        pending_hot[15:5] = {11{pending_index[4]}} & (11'd1 << pending_index[3:0]);
    end

    always @(posedge hclk) begin
        if (request_start) begin
            req_index     <= pending_index;
            req_index_hot <= pending_hot;
            req_write     <= pending_write;
            req_wdata     <= ahb_hwdata;
        end
    end

endmodule

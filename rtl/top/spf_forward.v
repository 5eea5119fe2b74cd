// ============================================================================
// spf_forward.v   Forwarding of whole commands in runs of eight
// ============================================================================

module spf_forward (
    input  wire         clk,
    input  wire         reset,

    // from the intake
    input  wire         start,
    input  wire [47:0]  start_lba,
    input  wire [15:0]  start_count,
    input  wire [12:0]  start_tag,
    output wire         busy,

    // toward the miss-forward merge
    output wire         run_valid,
    output wire [47:0]  run_lba,
    output wire [2:0]   run_count,
    output wire [12:0]  run_tag,
    input  wire         run_taken
);

    reg        active;
    reg [47:0] lba;
    reg [15:0] left;
    reg [12:0] tag;

    wire final_run = (left[15:3] == 13'd0);

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (run_taken & final_run) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            lba  <= start_lba;
            left <= start_count;
            tag  <= start_tag;
        end else if (run_taken) begin
            lba  <= lba + 48'd8;
            left <= left - 16'd8;
        end
    end

    // The intake may start the next command in the cycle that the final run
    // is taken, so a command of one run holds the forwarder for one cycle.
    assign busy      = active & ~(run_taken & final_run);
    assign run_valid = active;
    assign run_lba   = lba;
    assign run_count = final_run ? left[2:0] : 3'd7;
    assign run_tag   = tag;

endmodule

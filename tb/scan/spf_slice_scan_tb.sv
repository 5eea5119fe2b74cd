// ============================================================================
// spf_slice_scan_tb.sv   Scan shift through the slice netlist
// ============================================================================

`timescale 1ns/1ps

module spf_slice_scan_tb;

    localparam real PERIOD_NS = 10.0;

    logic       clk;
    logic [6:0] scan_in;
    wire  [6:0] scan_out;
    wire  [6:0] owned;
    wire        done;
    int         faults;

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2) clk = ~clk;
    end

    // Functional inputs are held at 0, and the reset stays released.
    spf_slice dut (
        .clk (clk), .rst_n (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
        .lk_valid (1'b0), .lk_op (2'd0), .lk_addr (42'd0), .lk_mask (8'd0), .lk_tag (13'd0),
        .lk_sector (16'd0), .lk_stream (5'd0), .lk_gen (2'd0), .lk_tick (1'b0),
        .dt_credit (1'b0), .ra_ready (1'b0),
        .fl_valid (1'b0), .fl_slot (6'd0), .fl_data (128'd0), .fl_last (1'b0), .fl_error (1'b0)
    );

    scan_shift #(.CHAINS (7), .CLOCK ("clk")) u_shift (
        .clock (clk), .scan_in (scan_in), .scan_out (scan_out),
        .owned (owned), .done (done), .faults (faults)
    );

    initial begin
        wait (done);
        if (owned !== '1) begin
            $error("scan: chains %b are on no clock of the bench", ~owned);
        end
        if (faults != 0 || owned !== '1) begin
            $error("scan: %0d chains failed", faults);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule

// ============================================================================
// bobolink_spf_scan_tb.sv   Scan shift through the top and slice netlists
// ============================================================================

`timescale 1ns/1ps

module bobolink_spf_scan_tb;

    localparam real PERIOD_NS = 10.0;
    localparam real HCLK_LAG_NS = 3.0;

    logic        clk;
    logic        hclk;
    wire  [79:0] scan_in_clk;
    wire  [79:0] scan_in_hclk;
    wire  [79:0] scan_out;
    wire  [79:0] owned_clk;
    wire  [79:0] owned_hclk;
    wire         done_clk;
    wire         done_hclk;
    int          faults_clk;
    int          faults_hclk;

    // Both clocks shift at the same period, hclk a little behind.
    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #(HCLK_LAG_NS);
        forever #(PERIOD_NS / 2) hclk = ~hclk;
    end

    // Functional inputs are held at 0, and both resets stay released.
    bobolink_spf dut (
        .clk (clk), .rst_n (1'b1), .hclk (hclk), .hresetn (1'b1),
        .scan_en (1'b1), .scan_in (scan_in_clk | scan_in_hclk), .scan_out (scan_out),
        .hc_valid (1'b0), .hc_opcode (3'd0), .hc_lba (48'd0), .hc_count (16'd0), .hc_tag (13'd0),
        .hd_ready (1'b0), .mf_ready (1'b0),
        .be0_ra_ready (1'b0), .be0_fl_valid (1'b0), .be0_fl_slot (6'd0), .be0_fl_data (128'd0),
        .be0_fl_last (1'b0), .be0_fl_error (1'b0),
        .be1_ra_ready (1'b0), .be1_fl_valid (1'b0), .be1_fl_slot (6'd0), .be1_fl_data (128'd0),
        .be1_fl_last (1'b0), .be1_fl_error (1'b0),
        .be2_ra_ready (1'b0), .be2_fl_valid (1'b0), .be2_fl_slot (6'd0), .be2_fl_data (128'd0),
        .be2_fl_last (1'b0), .be2_fl_error (1'b0),
        .be3_ra_ready (1'b0), .be3_fl_valid (1'b0), .be3_fl_slot (6'd0), .be3_fl_data (128'd0),
        .be3_fl_last (1'b0), .be3_fl_error (1'b0),
        .be4_ra_ready (1'b0), .be4_fl_valid (1'b0), .be4_fl_slot (6'd0), .be4_fl_data (128'd0),
        .be4_fl_last (1'b0), .be4_fl_error (1'b0),
        .be5_ra_ready (1'b0), .be5_fl_valid (1'b0), .be5_fl_slot (6'd0), .be5_fl_data (128'd0),
        .be5_fl_last (1'b0), .be5_fl_error (1'b0),
        .be6_ra_ready (1'b0), .be6_fl_valid (1'b0), .be6_fl_slot (6'd0), .be6_fl_data (128'd0),
        .be6_fl_last (1'b0), .be6_fl_error (1'b0),
        .be7_ra_ready (1'b0), .be7_fl_valid (1'b0), .be7_fl_slot (6'd0), .be7_fl_data (128'd0),
        .be7_fl_last (1'b0), .be7_fl_error (1'b0),
        .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'b00), .ahb_hwrite (1'b0),
        .ahb_hsize (3'b010), .ahb_hwdata (32'd0), .ahb_hready (1'b1)
    );

    scan_shift #(.CHAINS (80), .CLOCK ("clk")) u_shift_clk (
        .clock (clk), .scan_in (scan_in_clk), .scan_out (scan_out),
        .owned (owned_clk), .done (done_clk), .faults (faults_clk)
    );

    scan_shift #(.CHAINS (80), .CLOCK ("hclk")) u_shift_hclk (
        .clock (hclk), .scan_in (scan_in_hclk), .scan_out (scan_out),
        .owned (owned_hclk), .done (done_hclk), .faults (faults_hclk)
    );

    initial begin
        wait (done_clk && done_hclk);
        if ((owned_clk | owned_hclk) !== '1) begin
            $error("scan: chains %b are on no clock of the bench", ~(owned_clk | owned_hclk));
        end
        if (faults_clk + faults_hclk != 0 || (owned_clk | owned_hclk) !== '1) begin
            $error("scan: %0d chains failed", faults_clk + faults_hclk);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule

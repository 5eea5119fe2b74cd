// ============================================================================
// spf_xcheck_tb.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module spf_xcheck_tb;

    logic        clk;
    logic        hclk;
    logic        rst_n;
    logic        hresetn;
    real         reset_ns;
    wire  [79:0] scan_out;
    wire         hc_ready;
    wire         hc_link_up;
    wire         hd_valid;
    wire  [127:0] hd_data;
    wire  [12:0] hd_tag;
    wire  [15:0] hd_sector;
    wire         hd_last;
    wire         mf_valid;
    wire  [47:0] mf_lba;
    wire  [12:0] mf_tag;
    wire  [2:0]  mf_count;
    wire  [7:0]  ra_valid;
    wire  [5:0]  ra_slot [8];
    wire  [41:0] ra_addr [8];
    wire  [7:0]  fl_credit;
    wire  [7:0]  link_up;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    int          unknown;

    initial begin
        clk = 1'b0;
        forever #0.4255 clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #0.377;
        forever #1.0 hclk = ~hclk;
    end

    bobolink_spf dut (
        .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
        .scan_en (1'b0), .scan_in (80'd0), .scan_out (scan_out),
        .hc_valid (1'b0), .hc_ready (hc_ready), .hc_opcode (3'd0), .hc_lba (48'd0),
        .hc_count (16'd0), .hc_tag (13'd0), .hc_link_up (hc_link_up),
        .hd_valid (hd_valid), .hd_ready (1'b1), .hd_data (hd_data), .hd_tag (hd_tag),
        .hd_sector (hd_sector), .hd_last (hd_last),
        .mf_valid (mf_valid), .mf_ready (1'b1), .mf_lba (mf_lba), .mf_tag (mf_tag), .mf_count (mf_count),
        .be0_ra_valid (ra_valid[0]), .be0_ra_ready (1'b1), .be0_ra_slot (ra_slot[0]), .be0_ra_addr (ra_addr[0]),
        .be0_fl_valid (1'b0), .be0_fl_slot (6'd0), .be0_fl_data (128'd0), .be0_fl_last (1'b0),
        .be0_fl_error (1'b0), .be0_fl_credit (fl_credit[0]), .be0_link_up (link_up[0]),
        .be1_ra_valid (ra_valid[1]), .be1_ra_ready (1'b1), .be1_ra_slot (ra_slot[1]), .be1_ra_addr (ra_addr[1]),
        .be1_fl_valid (1'b0), .be1_fl_slot (6'd0), .be1_fl_data (128'd0), .be1_fl_last (1'b0),
        .be1_fl_error (1'b0), .be1_fl_credit (fl_credit[1]), .be1_link_up (link_up[1]),
        .be2_ra_valid (ra_valid[2]), .be2_ra_ready (1'b1), .be2_ra_slot (ra_slot[2]), .be2_ra_addr (ra_addr[2]),
        .be2_fl_valid (1'b0), .be2_fl_slot (6'd0), .be2_fl_data (128'd0), .be2_fl_last (1'b0),
        .be2_fl_error (1'b0), .be2_fl_credit (fl_credit[2]), .be2_link_up (link_up[2]),
        .be3_ra_valid (ra_valid[3]), .be3_ra_ready (1'b1), .be3_ra_slot (ra_slot[3]), .be3_ra_addr (ra_addr[3]),
        .be3_fl_valid (1'b0), .be3_fl_slot (6'd0), .be3_fl_data (128'd0), .be3_fl_last (1'b0),
        .be3_fl_error (1'b0), .be3_fl_credit (fl_credit[3]), .be3_link_up (link_up[3]),
        .be4_ra_valid (ra_valid[4]), .be4_ra_ready (1'b1), .be4_ra_slot (ra_slot[4]), .be4_ra_addr (ra_addr[4]),
        .be4_fl_valid (1'b0), .be4_fl_slot (6'd0), .be4_fl_data (128'd0), .be4_fl_last (1'b0),
        .be4_fl_error (1'b0), .be4_fl_credit (fl_credit[4]), .be4_link_up (link_up[4]),
        .be5_ra_valid (ra_valid[5]), .be5_ra_ready (1'b1), .be5_ra_slot (ra_slot[5]), .be5_ra_addr (ra_addr[5]),
        .be5_fl_valid (1'b0), .be5_fl_slot (6'd0), .be5_fl_data (128'd0), .be5_fl_last (1'b0),
        .be5_fl_error (1'b0), .be5_fl_credit (fl_credit[5]), .be5_link_up (link_up[5]),
        .be6_ra_valid (ra_valid[6]), .be6_ra_ready (1'b1), .be6_ra_slot (ra_slot[6]), .be6_ra_addr (ra_addr[6]),
        .be6_fl_valid (1'b0), .be6_fl_slot (6'd0), .be6_fl_data (128'd0), .be6_fl_last (1'b0),
        .be6_fl_error (1'b0), .be6_fl_credit (fl_credit[6]), .be6_link_up (link_up[6]),
        .be7_ra_valid (ra_valid[7]), .be7_ra_ready (1'b1), .be7_ra_slot (ra_slot[7]), .be7_ra_addr (ra_addr[7]),
        .be7_fl_valid (1'b0), .be7_fl_slot (6'd0), .be7_fl_data (128'd0), .be7_fl_last (1'b0),
        .be7_fl_error (1'b0), .be7_fl_credit (fl_credit[7]), .be7_link_up (link_up[7]),
        .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'b00), .ahb_hwrite (1'b0), .ahb_hsize (3'b010),
        .ahb_hwdata (32'd0), .ahb_hready (1'b1), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp (ahb_hresp)
    );

    // every valid, ready, credit and link output, and the AHB handshake
    task automatic check_known(string when);
        if ($isunknown({hc_ready, hc_link_up, hd_valid, mf_valid, ra_valid, fl_credit, link_up,
                        ahb_hreadyout, ahb_hresp})) begin
            unknown++;
            $error("%s: control output unknown: hc_ready %b hc_link_up %b hd_valid %b mf_valid %b ra_valid %b fl_credit %b link_up %b hreadyout %b hresp %b",
                   when, hc_ready, hc_link_up, hd_valid, mf_valid, ra_valid, fl_credit, link_up,
                   ahb_hreadyout, ahb_hresp);
        end
    endtask

    // A reset of zero length leaves the reset pins high from the start.
    initial begin
        unknown = 0;
        reset_ns = 20.0;
        if ($value$plusargs("reset_ns=%f", reset_ns)) begin
        end
        rst_n = (reset_ns > 0.0) ? 1'b0 : 1'b1;
        hresetn = rst_n;
        #(reset_ns);
        rst_n = 1'b1;
        #0.3;
        hresetn = 1'b1;

        repeat (40) begin
            @(negedge clk);
            check_known("after reset");
        end
        if (unknown == 0) $display("XCHECK PASS");
        else $display("XCHECK FAIL: %0d cycles with unknown control outputs", unknown);
        $finish;
    end

endmodule

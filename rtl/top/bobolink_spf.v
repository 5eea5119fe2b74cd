// ============================================================================
// bobolink_spf.v   Bobolink-SPF top level
// ============================================================================

module bobolink_spf (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          hclk,
    input  wire          hresetn,
    input  wire          scan_en,
    input  wire [79:0]   scan_in,
    output wire [79:0]   scan_out,

    // host commands
    input  wire          hc_valid,
    output wire          hc_ready,
    input  wire [2:0]    hc_opcode,
    input  wire [47:0]   hc_lba,
    input  wire [15:0]   hc_count,
    input  wire [12:0]   hc_tag,
    output wire          hc_link_up,

    // host data
    output wire          hd_valid,
    input  wire          hd_ready,
    output wire [127:0]  hd_data,
    output wire [12:0]   hd_tag,
    output wire [15:0]   hd_sector,
    output wire          hd_last,

    // miss forward
    output wire          mf_valid,
    input  wire          mf_ready,
    output wire [47:0]   mf_lba,
    output wire [12:0]   mf_tag,
    output wire [2:0]    mf_count,

    // back end 0
    output wire          be0_ra_valid,
    input  wire          be0_ra_ready,
    output wire [5:0]    be0_ra_slot,
    output wire [41:0]   be0_ra_addr,
    input  wire          be0_fl_valid,
    input  wire [5:0]    be0_fl_slot,
    input  wire [127:0]  be0_fl_data,
    input  wire          be0_fl_last,
    input  wire          be0_fl_error,
    output wire          be0_fl_credit,
    output wire          be0_link_up,

    // back end 1
    output wire          be1_ra_valid,
    input  wire          be1_ra_ready,
    output wire [5:0]    be1_ra_slot,
    output wire [41:0]   be1_ra_addr,
    input  wire          be1_fl_valid,
    input  wire [5:0]    be1_fl_slot,
    input  wire [127:0]  be1_fl_data,
    input  wire          be1_fl_last,
    input  wire          be1_fl_error,
    output wire          be1_fl_credit,
    output wire          be1_link_up,

    // back end 2
    output wire          be2_ra_valid,
    input  wire          be2_ra_ready,
    output wire [5:0]    be2_ra_slot,
    output wire [41:0]   be2_ra_addr,
    input  wire          be2_fl_valid,
    input  wire [5:0]    be2_fl_slot,
    input  wire [127:0]  be2_fl_data,
    input  wire          be2_fl_last,
    input  wire          be2_fl_error,
    output wire          be2_fl_credit,
    output wire          be2_link_up,

    // back end 3
    output wire          be3_ra_valid,
    input  wire          be3_ra_ready,
    output wire [5:0]    be3_ra_slot,
    output wire [41:0]   be3_ra_addr,
    input  wire          be3_fl_valid,
    input  wire [5:0]    be3_fl_slot,
    input  wire [127:0]  be3_fl_data,
    input  wire          be3_fl_last,
    input  wire          be3_fl_error,
    output wire          be3_fl_credit,
    output wire          be3_link_up,

    // back end 4
    output wire          be4_ra_valid,
    input  wire          be4_ra_ready,
    output wire [5:0]    be4_ra_slot,
    output wire [41:0]   be4_ra_addr,
    input  wire          be4_fl_valid,
    input  wire [5:0]    be4_fl_slot,
    input  wire [127:0]  be4_fl_data,
    input  wire          be4_fl_last,
    input  wire          be4_fl_error,
    output wire          be4_fl_credit,
    output wire          be4_link_up,

    // back end 5
    output wire          be5_ra_valid,
    input  wire          be5_ra_ready,
    output wire [5:0]    be5_ra_slot,
    output wire [41:0]   be5_ra_addr,
    input  wire          be5_fl_valid,
    input  wire [5:0]    be5_fl_slot,
    input  wire [127:0]  be5_fl_data,
    input  wire          be5_fl_last,
    input  wire          be5_fl_error,
    output wire          be5_fl_credit,
    output wire          be5_link_up,

    // back end 6
    output wire          be6_ra_valid,
    input  wire          be6_ra_ready,
    output wire [5:0]    be6_ra_slot,
    output wire [41:0]   be6_ra_addr,
    input  wire          be6_fl_valid,
    input  wire [5:0]    be6_fl_slot,
    input  wire [127:0]  be6_fl_data,
    input  wire          be6_fl_last,
    input  wire          be6_fl_error,
    output wire          be6_fl_credit,
    output wire          be6_link_up,

    // back end 7
    output wire          be7_ra_valid,
    input  wire          be7_ra_ready,
    output wire [5:0]    be7_ra_slot,
    output wire [41:0]   be7_ra_addr,
    input  wire          be7_fl_valid,
    input  wire [5:0]    be7_fl_slot,
    input  wire [127:0]  be7_fl_data,
    input  wire          be7_fl_last,
    input  wire          be7_fl_error,
    output wire          be7_fl_credit,
    output wire          be7_link_up,

    // AHB-Lite registers
    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire core_reset;
    wire fabric_reset;
    wire fabric_in_reset_core;
    wire core_in_reset_fabric;

    spf_resets u_resets (
        .clk                  (clk),
        .rst_n                (rst_n),
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .core_rst_n           (core_rst_n),
        .core_reset           (core_reset),
        .fabric_reset         (fabric_reset),
        .fabric_in_reset_core (fabric_in_reset_core),
        .core_in_reset_fabric (core_in_reset_fabric)
    );

    // ------------------------------------------------------------------------
    // Core-side buses, one lane a slice
    // ------------------------------------------------------------------------

    wire [7:0]    issue_valid;
    wire [15:0]   issue_op;
    wire [335:0]  issue_addr;
    wire [63:0]   issue_mask;
    wire [127:0]  issue_sector;
    wire [12:0]   issue_tag;
    wire [4:0]    issue_stream;
    wire [1:0]    issue_gen;
    wire          tick;
    wire [7:0]    dt_credit;

    wire [7:0]    rs_valid;
    wire [63:0]   rs_pend;
    wire [63:0]   rs_miss;
    wire [31:0]   rs_credit;
    wire [7:0]    dt_valid;
    wire [7:0]    dt_miss;
    wire [1023:0] dt_data;
    wire [103:0]  dt_tag;
    wire [127:0]  dt_sector;
    wire [7:0]    dt_last;
    wire [7:0]    ev_valid;
    wire [7:0]    ev_kind;
    wire [39:0]   ev_stream;
    wire [15:0]   ev_gen;
    wire [7:0]    ev_fill_error;
    wire [7:0]    ev_timeout;

    // slice pins
    wire [7:0]    lk_valid;
    wire [15:0]   lk_op;
    wire [335:0]  lk_addr;
    wire [63:0]   lk_mask;
    wire [103:0]  lk_tag;
    wire [127:0]  lk_sector;
    wire [39:0]   lk_stream;
    wire [15:0]   lk_gen;
    wire [7:0]    lk_tick;
    wire [7:0]    slice_dt_credit;
    wire [7:0]    slice_rs_valid;
    wire [63:0]   slice_rs_pend;
    wire [63:0]   slice_rs_miss;
    wire [31:0]   slice_rs_credit;
    wire [7:0]    slice_dt_valid;
    wire [7:0]    slice_dt_miss;
    wire [1023:0] slice_dt_data;
    wire [103:0]  slice_dt_tag;
    wire [127:0]  slice_dt_sector;
    wire [7:0]    slice_dt_last;
    wire [7:0]    slice_ev_valid;
    wire [7:0]    slice_ev_kind;
    wire [39:0]   slice_ev_stream;
    wire [15:0]   slice_ev_gen;
    wire [7:0]    slice_ev_fill_error;
    wire [7:0]    slice_ev_timeout;
    wire [7:0]    slice_rst_n;
    wire [7:0]    slice_fl_valid;
    wire [47:0]   slice_fl_slot;
    wire [1023:0] slice_fl_data;
    wire [7:0]    slice_fl_last;
    wire [7:0]    slice_fl_error;

    // ------------------------------------------------------------------------
    // Intake and issue
    // ------------------------------------------------------------------------

    wire          hc_ready_core;
    wire [1:0]    descriptor_free;
    wire          forward_full;
    wire          forward_start;
    wire [47:0]   forward_lba;
    wire [15:0]   forward_count;
    wire [12:0]   forward_tag;
    wire          insert_valid;
    wire [2:0]    insert_slice;
    wire [41:0]   insert_addr;
    wire [4:0]    insert_stream;
    wire [1:0]    insert_gen;
    wire          insert_taken;
    wire          group_valid;
    wire [41:0]   group_base;
    wire          cmd_read;
    wire          cmd_inval;
    wire          cmd_other;

    spf_intake u_intake (
        .clk             (clk),
        .reset           (core_reset),
        .core_rst_n      (core_rst_n),
        .hc_valid        (hc_valid),
        .hc_ready        (hc_ready_core),
        .hc_opcode       (hc_opcode),
        .hc_lba          (hc_lba),
        .hc_count        (hc_count),
        .hc_tag          (hc_tag),
        .rs_credit       (rs_credit),
        .descriptor_free (descriptor_free),
        .forward_full    (forward_full),
        .forward_start   (forward_start),
        .forward_lba     (forward_lba),
        .forward_count   (forward_count),
        .forward_tag     (forward_tag),
        .insert_valid    (insert_valid),
        .insert_slice    (insert_slice),
        .insert_addr     (insert_addr),
        .insert_stream   (insert_stream),
        .insert_gen      (insert_gen),
        .insert_taken    (insert_taken),
        .issue_valid     (issue_valid),
        .issue_op        (issue_op),
        .issue_addr      (issue_addr),
        .issue_mask      (issue_mask),
        .issue_sector    (issue_sector),
        .issue_tag       (issue_tag),
        .issue_stream    (issue_stream),
        .issue_gen       (issue_gen),
        .group_valid     (group_valid),
        .group_base      (group_base),
        .cmd_read        (cmd_read),
        .cmd_inval       (cmd_inval),
        .cmd_other       (cmd_other)
    );

    // ------------------------------------------------------------------------
    // Stream table
    // ------------------------------------------------------------------------

    wire          config_enable;
    wire [31:0]   config_window;
    wire [4:0]    stream_select;
    wire [31:0]   stream_select_hot;
    wire [31:0]   stream_info;
    wire          stream_confirm;

    spf_stream_table u_streams (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .config_enable (config_enable),
        .config_window (config_window),
        .find_valid    (cmd_read),
        .find_lba      (hc_lba),
        .find_count    (hc_count),
        .ev_valid      (ev_valid),
        .ev_kind       (ev_kind),
        .ev_stream     (ev_stream),
        .ev_gen        (ev_gen),
        .insert_valid  (insert_valid),
        .insert_slice  (insert_slice),
        .insert_addr   (insert_addr),
        .insert_stream (insert_stream),
        .insert_gen    (insert_gen),
        .insert_taken  (insert_taken),
        .info_select   (stream_select_hot),
        .info          (stream_info),
        .confirm_pulse (stream_confirm)
    );

    // ------------------------------------------------------------------------
    // Return unit
    // ------------------------------------------------------------------------

    wire          hd_valid_q;
    wire          mf_valid_q;
    wire          hit_sector;
    wire          miss_valid;
    wire [3:0]    miss_sectors;

    spf_return u_return (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .dt_valid        (dt_valid),
        .dt_miss         (dt_miss),
        .dt_data         (dt_data),
        .dt_tag          (dt_tag),
        .dt_sector       (dt_sector),
        .dt_last         (dt_last),
        .dt_credit       (dt_credit),
        .rs_valid        (rs_valid),
        .rs_miss         (rs_miss),
        .group_valid     (group_valid),
        .group_base      (group_base),
        .group_tag       (issue_tag),
        .descriptor_free (descriptor_free),
        .forward_start   (forward_start),
        .forward_lba     (forward_lba),
        .forward_count   (forward_count),
        .forward_tag     (forward_tag),
        .forward_full    (forward_full),
        .hd_valid        (hd_valid_q),
        .hd_ready        (hd_ready),
        .hd_data         (hd_data),
        .hd_tag          (hd_tag),
        .hd_sector       (hd_sector),
        .hd_last         (hd_last),
        .mf_valid        (mf_valid_q),
        .mf_ready        (mf_ready),
        .mf_lba          (mf_lba),
        .mf_tag          (mf_tag),
        .mf_count        (mf_count),
        .hit_sector      (hit_sector),
        .miss_valid      (miss_valid),
        .miss_sectors    (miss_sectors)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    wire          req;
    wire [4:0]    req_index;
    wire [15:0]   req_index_hot;
    wire          req_write;
    wire [31:0]   req_wdata;
    wire          ack;
    wire [31:0]   core_rdata;
    wire          hreadyout_q;
    wire          hresp_q;

    spf_ahb_slave u_ahb (
        .hclk          (hclk),
        .fabric_reset  (fabric_reset),
        .core_in_reset (core_in_reset_fabric),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (hreadyout_q),
        .ahb_hresp     (hresp_q),
        .req           (req),
        .req_index     (req_index),
        .req_index_hot (req_index_hot),
        .req_write     (req_write),
        .req_wdata     (req_wdata),
        .ack           (ack),
        .core_rdata    (core_rdata)
    );

    spf_core_regs u_regs (
        .clk               (clk),
        .reset             (core_reset),
        .fabric_in_reset   (fabric_in_reset_core),
        .scan_en           (scan_en),
        .req               (req),
        .req_index         (req_index),
        .req_index_hot     (req_index_hot),
        .req_write         (req_write),
        .req_wdata         (req_wdata),
        .ack               (ack),
        .rdata             (core_rdata),
        .config_enable     (config_enable),
        .config_window     (config_window),
        .stream_select     (stream_select),
        .stream_select_hot (stream_select_hot),
        .stream_info       (stream_info),
        .tick              (tick),
        .cmd_read          (cmd_read),
        .cmd_inval         (cmd_inval),
        .cmd_other         (cmd_other),
        .hit_sector        (hit_sector),
        .rs_valid          (rs_valid),
        .rs_pend           (rs_pend),
        .miss_valid        (miss_valid),
        .miss_sectors      (miss_sectors),
        .insert            (insert_taken),
        .ev_valid          (ev_valid),
        .ev_kind           (ev_kind),
        .ev_fill_error     (ev_fill_error),
        .ev_timeout        (ev_timeout),
        .stream_confirm    (stream_confirm)
    );

    // ------------------------------------------------------------------------
    // Outputs gated by the raw resets
    // ------------------------------------------------------------------------

    // Every handshake output goes idle as soon as its reset pin falls,
    // before the synchronized reset has reached a register.
    assign hc_ready      = rst_n & hc_ready_core;
    assign hc_link_up    = rst_n & core_rst_n;
    assign hd_valid      = rst_n & hd_valid_q;
    assign mf_valid      = rst_n & mf_valid_q;
    assign ahb_hreadyout = ~hresetn | hreadyout_q;
    assign ahb_hresp     = hresetn & hresp_q;

    // The top's own chains are stitched by the flow.
    assign scan_out[79:56] = 24'd0;

    // ------------------------------------------------------------------------
    // Link stages
    // ------------------------------------------------------------------------

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_link
            spf_link_stage u_link (
                .clk                 (clk),
                .reset               (core_reset),
                .scan_en             (scan_en),
                .rst_n               (rst_n),
                .core_rst_n          (core_rst_n),
                .slice_rst_n         (slice_rst_n[s]),
                .core_lk_valid       (issue_valid[s]),
                .core_lk_op          (issue_op[s*2 +: 2]),
                .core_lk_addr        (issue_addr[s*42 +: 42]),
                .core_lk_mask        (issue_mask[s*8 +: 8]),
                .core_lk_tag         (issue_tag),
                .core_lk_sector      (issue_sector[s*16 +: 16]),
                .core_lk_stream      (issue_stream),
                .core_lk_gen         (issue_gen),
                .core_lk_tick        (tick),
                .core_dt_credit      (dt_credit[s]),
                .slice_lk_valid      (lk_valid[s]),
                .slice_lk_op         (lk_op[s*2 +: 2]),
                .slice_lk_addr       (lk_addr[s*42 +: 42]),
                .slice_lk_mask       (lk_mask[s*8 +: 8]),
                .slice_lk_tag        (lk_tag[s*13 +: 13]),
                .slice_lk_sector     (lk_sector[s*16 +: 16]),
                .slice_lk_stream     (lk_stream[s*5 +: 5]),
                .slice_lk_gen        (lk_gen[s*2 +: 2]),
                .slice_lk_tick       (lk_tick[s]),
                .slice_dt_credit     (slice_dt_credit[s]),
                .slice_rs_valid      (slice_rs_valid[s]),
                .slice_rs_pend       (slice_rs_pend[s*8 +: 8]),
                .slice_rs_miss       (slice_rs_miss[s*8 +: 8]),
                .slice_rs_credit     (slice_rs_credit[s*4 +: 4]),
                .slice_dt_valid      (slice_dt_valid[s]),
                .slice_dt_miss       (slice_dt_miss[s]),
                .slice_dt_data       (slice_dt_data[s*128 +: 128]),
                .slice_dt_tag        (slice_dt_tag[s*13 +: 13]),
                .slice_dt_sector     (slice_dt_sector[s*16 +: 16]),
                .slice_dt_last       (slice_dt_last[s]),
                .slice_ev_valid      (slice_ev_valid[s]),
                .slice_ev_kind       (slice_ev_kind[s]),
                .slice_ev_stream     (slice_ev_stream[s*5 +: 5]),
                .slice_ev_gen        (slice_ev_gen[s*2 +: 2]),
                .slice_ev_fill_error (slice_ev_fill_error[s]),
                .slice_ev_timeout    (slice_ev_timeout[s]),
                .core_rs_valid       (rs_valid[s]),
                .core_rs_pend        (rs_pend[s*8 +: 8]),
                .core_rs_miss        (rs_miss[s*8 +: 8]),
                .core_rs_credit      (rs_credit[s*4 +: 4]),
                .core_dt_valid       (dt_valid[s]),
                .core_dt_miss        (dt_miss[s]),
                .core_dt_data        (dt_data[s*128 +: 128]),
                .core_dt_tag         (dt_tag[s*13 +: 13]),
                .core_dt_sector      (dt_sector[s*16 +: 16]),
                .core_dt_last        (dt_last[s]),
                .core_ev_valid       (ev_valid[s]),
                .core_ev_kind        (ev_kind[s]),
                .core_ev_stream      (ev_stream[s*5 +: 5]),
                .core_ev_gen         (ev_gen[s*2 +: 2]),
                .core_ev_fill_error  (ev_fill_error[s]),
                .core_ev_timeout     (ev_timeout[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill stages
    // ------------------------------------------------------------------------

    // Every back end gets the stage, so that the eight fill links keep one
    // latency and the slices one budget. The valid is cleared from the
    // slice's own rst_n, not the core reset, because the core reset ends one
    // edge earlier and a beat taken then would reach a slice input register
    // still in reset and be lost.
    wire [7:0]    be_fl_valid = {be7_fl_valid, be6_fl_valid, be5_fl_valid, be4_fl_valid,
                                 be3_fl_valid, be2_fl_valid, be1_fl_valid, be0_fl_valid};
    wire [47:0]   be_fl_slot  = {be7_fl_slot, be6_fl_slot, be5_fl_slot, be4_fl_slot,
                                 be3_fl_slot, be2_fl_slot, be1_fl_slot, be0_fl_slot};
    wire [1023:0] be_fl_data  = {be7_fl_data, be6_fl_data, be5_fl_data, be4_fl_data,
                                 be3_fl_data, be2_fl_data, be1_fl_data, be0_fl_data};
    wire [7:0]    be_fl_last  = {be7_fl_last, be6_fl_last, be5_fl_last, be4_fl_last,
                                 be3_fl_last, be2_fl_last, be1_fl_last, be0_fl_last};
    wire [7:0]    be_fl_error = {be7_fl_error, be6_fl_error, be5_fl_error, be4_fl_error,
                                 be3_fl_error, be2_fl_error, be1_fl_error, be0_fl_error};

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_fill
            spf_fill_stage u_fill (
                .clk            (clk),
                .reset          (~slice_rst_n[s]),
                .be_fl_valid    (be_fl_valid[s]),
                .be_fl_slot     (be_fl_slot[s*6 +: 6]),
                .be_fl_data     (be_fl_data[s*128 +: 128]),
                .be_fl_last     (be_fl_last[s]),
                .be_fl_error    (be_fl_error[s]),
                .slice_fl_valid (slice_fl_valid[s]),
                .slice_fl_slot  (slice_fl_slot[s*6 +: 6]),
                .slice_fl_data  (slice_fl_data[s*128 +: 128]),
                .slice_fl_last  (slice_fl_last[s]),
                .slice_fl_error (slice_fl_error[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    spf_slice u_slice0 (
        .clk           (clk),
        .rst_n         (slice_rst_n[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[6:0]),
        .scan_out      (scan_out[6:0]),
        .lk_valid      (lk_valid[0]),
        .lk_op         (lk_op[1:0]),
        .lk_addr       (lk_addr[41:0]),
        .lk_mask       (lk_mask[7:0]),
        .lk_tag        (lk_tag[12:0]),
        .lk_sector     (lk_sector[15:0]),
        .lk_stream     (lk_stream[4:0]),
        .lk_gen        (lk_gen[1:0]),
        .lk_tick       (lk_tick[0]),
        .rs_valid      (slice_rs_valid[0]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[7:0]),
        .rs_miss       (slice_rs_miss[7:0]),
        .rs_credit     (slice_rs_credit[3:0]),
        .dt_valid      (slice_dt_valid[0]),
        .dt_miss       (slice_dt_miss[0]),
        .dt_data       (slice_dt_data[127:0]),
        .dt_tag        (slice_dt_tag[12:0]),
        .dt_sector     (slice_dt_sector[15:0]),
        .dt_last       (slice_dt_last[0]),
        .dt_credit     (slice_dt_credit[0]),
        .ev_valid      (slice_ev_valid[0]),
        .ev_kind       (slice_ev_kind[0]),
        .ev_stream     (slice_ev_stream[4:0]),
        .ev_gen        (slice_ev_gen[1:0]),
        .ev_fill_error (slice_ev_fill_error[0]),
        .ev_timeout    (slice_ev_timeout[0]),
        .ra_valid      (be0_ra_valid),
        .ra_ready      (be0_ra_ready),
        .ra_slot       (be0_ra_slot),
        .ra_addr       (be0_ra_addr),
        .fl_valid      (slice_fl_valid[0]),
        .fl_slot       (slice_fl_slot[5:0]),
        .fl_data       (slice_fl_data[127:0]),
        .fl_last       (slice_fl_last[0]),
        .fl_error      (slice_fl_error[0]),
        .fl_credit     (be0_fl_credit),
        .link_up       (be0_link_up)
    );

    spf_slice u_slice1 (
        .clk           (clk),
        .rst_n         (slice_rst_n[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:7]),
        .scan_out      (scan_out[13:7]),
        .lk_valid      (lk_valid[1]),
        .lk_op         (lk_op[3:2]),
        .lk_addr       (lk_addr[83:42]),
        .lk_mask       (lk_mask[15:8]),
        .lk_tag        (lk_tag[25:13]),
        .lk_sector     (lk_sector[31:16]),
        .lk_stream     (lk_stream[9:5]),
        .lk_gen        (lk_gen[3:2]),
        .lk_tick       (lk_tick[1]),
        .rs_valid      (slice_rs_valid[1]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[15:8]),
        .rs_miss       (slice_rs_miss[15:8]),
        .rs_credit     (slice_rs_credit[7:4]),
        .dt_valid      (slice_dt_valid[1]),
        .dt_miss       (slice_dt_miss[1]),
        .dt_data       (slice_dt_data[255:128]),
        .dt_tag        (slice_dt_tag[25:13]),
        .dt_sector     (slice_dt_sector[31:16]),
        .dt_last       (slice_dt_last[1]),
        .dt_credit     (slice_dt_credit[1]),
        .ev_valid      (slice_ev_valid[1]),
        .ev_kind       (slice_ev_kind[1]),
        .ev_stream     (slice_ev_stream[9:5]),
        .ev_gen        (slice_ev_gen[3:2]),
        .ev_fill_error (slice_ev_fill_error[1]),
        .ev_timeout    (slice_ev_timeout[1]),
        .ra_valid      (be1_ra_valid),
        .ra_ready      (be1_ra_ready),
        .ra_slot       (be1_ra_slot),
        .ra_addr       (be1_ra_addr),
        .fl_valid      (slice_fl_valid[1]),
        .fl_slot       (slice_fl_slot[11:6]),
        .fl_data       (slice_fl_data[255:128]),
        .fl_last       (slice_fl_last[1]),
        .fl_error      (slice_fl_error[1]),
        .fl_credit     (be1_fl_credit),
        .link_up       (be1_link_up)
    );

    spf_slice u_slice2 (
        .clk           (clk),
        .rst_n         (slice_rst_n[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[20:14]),
        .scan_out      (scan_out[20:14]),
        .lk_valid      (lk_valid[2]),
        .lk_op         (lk_op[5:4]),
        .lk_addr       (lk_addr[125:84]),
        .lk_mask       (lk_mask[23:16]),
        .lk_tag        (lk_tag[38:26]),
        .lk_sector     (lk_sector[47:32]),
        .lk_stream     (lk_stream[14:10]),
        .lk_gen        (lk_gen[5:4]),
        .lk_tick       (lk_tick[2]),
        .rs_valid      (slice_rs_valid[2]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[23:16]),
        .rs_miss       (slice_rs_miss[23:16]),
        .rs_credit     (slice_rs_credit[11:8]),
        .dt_valid      (slice_dt_valid[2]),
        .dt_miss       (slice_dt_miss[2]),
        .dt_data       (slice_dt_data[383:256]),
        .dt_tag        (slice_dt_tag[38:26]),
        .dt_sector     (slice_dt_sector[47:32]),
        .dt_last       (slice_dt_last[2]),
        .dt_credit     (slice_dt_credit[2]),
        .ev_valid      (slice_ev_valid[2]),
        .ev_kind       (slice_ev_kind[2]),
        .ev_stream     (slice_ev_stream[14:10]),
        .ev_gen        (slice_ev_gen[5:4]),
        .ev_fill_error (slice_ev_fill_error[2]),
        .ev_timeout    (slice_ev_timeout[2]),
        .ra_valid      (be2_ra_valid),
        .ra_ready      (be2_ra_ready),
        .ra_slot       (be2_ra_slot),
        .ra_addr       (be2_ra_addr),
        .fl_valid      (slice_fl_valid[2]),
        .fl_slot       (slice_fl_slot[17:12]),
        .fl_data       (slice_fl_data[383:256]),
        .fl_last       (slice_fl_last[2]),
        .fl_error      (slice_fl_error[2]),
        .fl_credit     (be2_fl_credit),
        .link_up       (be2_link_up)
    );

    spf_slice u_slice3 (
        .clk           (clk),
        .rst_n         (slice_rst_n[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:21]),
        .scan_out      (scan_out[27:21]),
        .lk_valid      (lk_valid[3]),
        .lk_op         (lk_op[7:6]),
        .lk_addr       (lk_addr[167:126]),
        .lk_mask       (lk_mask[31:24]),
        .lk_tag        (lk_tag[51:39]),
        .lk_sector     (lk_sector[63:48]),
        .lk_stream     (lk_stream[19:15]),
        .lk_gen        (lk_gen[7:6]),
        .lk_tick       (lk_tick[3]),
        .rs_valid      (slice_rs_valid[3]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[31:24]),
        .rs_miss       (slice_rs_miss[31:24]),
        .rs_credit     (slice_rs_credit[15:12]),
        .dt_valid      (slice_dt_valid[3]),
        .dt_miss       (slice_dt_miss[3]),
        .dt_data       (slice_dt_data[511:384]),
        .dt_tag        (slice_dt_tag[51:39]),
        .dt_sector     (slice_dt_sector[63:48]),
        .dt_last       (slice_dt_last[3]),
        .dt_credit     (slice_dt_credit[3]),
        .ev_valid      (slice_ev_valid[3]),
        .ev_kind       (slice_ev_kind[3]),
        .ev_stream     (slice_ev_stream[19:15]),
        .ev_gen        (slice_ev_gen[7:6]),
        .ev_fill_error (slice_ev_fill_error[3]),
        .ev_timeout    (slice_ev_timeout[3]),
        .ra_valid      (be3_ra_valid),
        .ra_ready      (be3_ra_ready),
        .ra_slot       (be3_ra_slot),
        .ra_addr       (be3_ra_addr),
        .fl_valid      (slice_fl_valid[3]),
        .fl_slot       (slice_fl_slot[23:18]),
        .fl_data       (slice_fl_data[511:384]),
        .fl_last       (slice_fl_last[3]),
        .fl_error      (slice_fl_error[3]),
        .fl_credit     (be3_fl_credit),
        .link_up       (be3_link_up)
    );

    spf_slice u_slice4 (
        .clk           (clk),
        .rst_n         (slice_rst_n[4]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[34:28]),
        .scan_out      (scan_out[34:28]),
        .lk_valid      (lk_valid[4]),
        .lk_op         (lk_op[9:8]),
        .lk_addr       (lk_addr[209:168]),
        .lk_mask       (lk_mask[39:32]),
        .lk_tag        (lk_tag[64:52]),
        .lk_sector     (lk_sector[79:64]),
        .lk_stream     (lk_stream[24:20]),
        .lk_gen        (lk_gen[9:8]),
        .lk_tick       (lk_tick[4]),
        .rs_valid      (slice_rs_valid[4]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[39:32]),
        .rs_miss       (slice_rs_miss[39:32]),
        .rs_credit     (slice_rs_credit[19:16]),
        .dt_valid      (slice_dt_valid[4]),
        .dt_miss       (slice_dt_miss[4]),
        .dt_data       (slice_dt_data[639:512]),
        .dt_tag        (slice_dt_tag[64:52]),
        .dt_sector     (slice_dt_sector[79:64]),
        .dt_last       (slice_dt_last[4]),
        .dt_credit     (slice_dt_credit[4]),
        .ev_valid      (slice_ev_valid[4]),
        .ev_kind       (slice_ev_kind[4]),
        .ev_stream     (slice_ev_stream[24:20]),
        .ev_gen        (slice_ev_gen[9:8]),
        .ev_fill_error (slice_ev_fill_error[4]),
        .ev_timeout    (slice_ev_timeout[4]),
        .ra_valid      (be4_ra_valid),
        .ra_ready      (be4_ra_ready),
        .ra_slot       (be4_ra_slot),
        .ra_addr       (be4_ra_addr),
        .fl_valid      (slice_fl_valid[4]),
        .fl_slot       (slice_fl_slot[29:24]),
        .fl_data       (slice_fl_data[639:512]),
        .fl_last       (slice_fl_last[4]),
        .fl_error      (slice_fl_error[4]),
        .fl_credit     (be4_fl_credit),
        .link_up       (be4_link_up)
    );

    spf_slice u_slice5 (
        .clk           (clk),
        .rst_n         (slice_rst_n[5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[41:35]),
        .scan_out      (scan_out[41:35]),
        .lk_valid      (lk_valid[5]),
        .lk_op         (lk_op[11:10]),
        .lk_addr       (lk_addr[251:210]),
        .lk_mask       (lk_mask[47:40]),
        .lk_tag        (lk_tag[77:65]),
        .lk_sector     (lk_sector[95:80]),
        .lk_stream     (lk_stream[29:25]),
        .lk_gen        (lk_gen[11:10]),
        .lk_tick       (lk_tick[5]),
        .rs_valid      (slice_rs_valid[5]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[47:40]),
        .rs_miss       (slice_rs_miss[47:40]),
        .rs_credit     (slice_rs_credit[23:20]),
        .dt_valid      (slice_dt_valid[5]),
        .dt_miss       (slice_dt_miss[5]),
        .dt_data       (slice_dt_data[767:640]),
        .dt_tag        (slice_dt_tag[77:65]),
        .dt_sector     (slice_dt_sector[95:80]),
        .dt_last       (slice_dt_last[5]),
        .dt_credit     (slice_dt_credit[5]),
        .ev_valid      (slice_ev_valid[5]),
        .ev_kind       (slice_ev_kind[5]),
        .ev_stream     (slice_ev_stream[29:25]),
        .ev_gen        (slice_ev_gen[11:10]),
        .ev_fill_error (slice_ev_fill_error[5]),
        .ev_timeout    (slice_ev_timeout[5]),
        .ra_valid      (be5_ra_valid),
        .ra_ready      (be5_ra_ready),
        .ra_slot       (be5_ra_slot),
        .ra_addr       (be5_ra_addr),
        .fl_valid      (slice_fl_valid[5]),
        .fl_slot       (slice_fl_slot[35:30]),
        .fl_data       (slice_fl_data[767:640]),
        .fl_last       (slice_fl_last[5]),
        .fl_error      (slice_fl_error[5]),
        .fl_credit     (be5_fl_credit),
        .link_up       (be5_link_up)
    );

    spf_slice u_slice6 (
        .clk           (clk),
        .rst_n         (slice_rst_n[6]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[48:42]),
        .scan_out      (scan_out[48:42]),
        .lk_valid      (lk_valid[6]),
        .lk_op         (lk_op[13:12]),
        .lk_addr       (lk_addr[293:252]),
        .lk_mask       (lk_mask[55:48]),
        .lk_tag        (lk_tag[90:78]),
        .lk_sector     (lk_sector[111:96]),
        .lk_stream     (lk_stream[34:30]),
        .lk_gen        (lk_gen[13:12]),
        .lk_tick       (lk_tick[6]),
        .rs_valid      (slice_rs_valid[6]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[55:48]),
        .rs_miss       (slice_rs_miss[55:48]),
        .rs_credit     (slice_rs_credit[27:24]),
        .dt_valid      (slice_dt_valid[6]),
        .dt_miss       (slice_dt_miss[6]),
        .dt_data       (slice_dt_data[895:768]),
        .dt_tag        (slice_dt_tag[90:78]),
        .dt_sector     (slice_dt_sector[111:96]),
        .dt_last       (slice_dt_last[6]),
        .dt_credit     (slice_dt_credit[6]),
        .ev_valid      (slice_ev_valid[6]),
        .ev_kind       (slice_ev_kind[6]),
        .ev_stream     (slice_ev_stream[34:30]),
        .ev_gen        (slice_ev_gen[13:12]),
        .ev_fill_error (slice_ev_fill_error[6]),
        .ev_timeout    (slice_ev_timeout[6]),
        .ra_valid      (be6_ra_valid),
        .ra_ready      (be6_ra_ready),
        .ra_slot       (be6_ra_slot),
        .ra_addr       (be6_ra_addr),
        .fl_valid      (slice_fl_valid[6]),
        .fl_slot       (slice_fl_slot[41:36]),
        .fl_data       (slice_fl_data[895:768]),
        .fl_last       (slice_fl_last[6]),
        .fl_error      (slice_fl_error[6]),
        .fl_credit     (be6_fl_credit),
        .link_up       (be6_link_up)
    );

    spf_slice u_slice7 (
        .clk           (clk),
        .rst_n         (slice_rst_n[7]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[55:49]),
        .scan_out      (scan_out[55:49]),
        .lk_valid      (lk_valid[7]),
        .lk_op         (lk_op[15:14]),
        .lk_addr       (lk_addr[335:294]),
        .lk_mask       (lk_mask[63:56]),
        .lk_tag        (lk_tag[103:91]),
        .lk_sector     (lk_sector[127:112]),
        .lk_stream     (lk_stream[39:35]),
        .lk_gen        (lk_gen[15:14]),
        .lk_tick       (lk_tick[7]),
        .rs_valid      (slice_rs_valid[7]),
        .rs_hit        (),
        .rs_pend       (slice_rs_pend[63:56]),
        .rs_miss       (slice_rs_miss[63:56]),
        .rs_credit     (slice_rs_credit[31:28]),
        .dt_valid      (slice_dt_valid[7]),
        .dt_miss       (slice_dt_miss[7]),
        .dt_data       (slice_dt_data[1023:896]),
        .dt_tag        (slice_dt_tag[103:91]),
        .dt_sector     (slice_dt_sector[127:112]),
        .dt_last       (slice_dt_last[7]),
        .dt_credit     (slice_dt_credit[7]),
        .ev_valid      (slice_ev_valid[7]),
        .ev_kind       (slice_ev_kind[7]),
        .ev_stream     (slice_ev_stream[39:35]),
        .ev_gen        (slice_ev_gen[15:14]),
        .ev_fill_error (slice_ev_fill_error[7]),
        .ev_timeout    (slice_ev_timeout[7]),
        .ra_valid      (be7_ra_valid),
        .ra_ready      (be7_ra_ready),
        .ra_slot       (be7_ra_slot),
        .ra_addr       (be7_ra_addr),
        .fl_valid      (slice_fl_valid[7]),
        .fl_slot       (slice_fl_slot[47:42]),
        .fl_data       (slice_fl_data[1023:896]),
        .fl_last       (slice_fl_last[7]),
        .fl_error      (slice_fl_error[7]),
        .fl_credit     (be7_fl_credit),
        .link_up       (be7_link_up)
    );

    // ------------------------------------------------------------------------
    // Slice reset release
    // ------------------------------------------------------------------------

    // The constraints give the release of each slice's rst_n two cycles to
    // reach beN_ra_valid, beN_fl_credit and beN_link_up, and the link
    // stage's registers of its gated link outputs. That holds only while the
    // slice keeps those outputs low for the two cycles after the release,
    // which is checked here in every bench run.
    wire [7:0] be_ra_valid  = {be7_ra_valid, be6_ra_valid, be5_ra_valid, be4_ra_valid,
                               be3_ra_valid, be2_ra_valid, be1_ra_valid, be0_ra_valid};
    wire [7:0] be_fl_credit = {be7_fl_credit, be6_fl_credit, be5_fl_credit, be4_fl_credit,
                               be3_fl_credit, be2_fl_credit, be1_fl_credit, be0_fl_credit};
    wire [7:0] be_link_up   = {be7_link_up, be6_link_up, be5_link_up, be4_link_up,
                               be3_link_up, be2_link_up, be1_link_up, be0_link_up};
    wire [7:0] be_gated     = be_ra_valid | be_fl_credit | be_link_up;

    reg  [7:0] link_gated;
    integer    gated_slice;

    always @(*) begin
        for (gated_slice = 0; gated_slice < 8; gated_slice = gated_slice + 1) begin
            link_gated[gated_slice] = slice_rs_valid[gated_slice] | (|slice_rs_credit[gated_slice*4 +: 4])
                                    | slice_dt_valid[gated_slice] | slice_ev_valid[gated_slice]
                                    | slice_ev_fill_error[gated_slice] | slice_ev_timeout[gated_slice];
        end
    end

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_release
            a_release_quiet: assert property (
                @(posedge clk) (slice_rst_n[s] && !$past(slice_rst_n[s], 2)) |-> (be_gated[s] == 1'b0)
            ) else $error("slice %0d drives a back-end handshake within two cycles of its reset release", s);

            a_release_quiet_link: assert property (
                @(posedge clk) (slice_rst_n[s] && !$past(slice_rst_n[s], 2)) |-> (link_gated[s] == 1'b0)
            ) else $error("slice %0d drives a link valid, credit or event within two cycles of its reset release", s);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill stage timing
    // ------------------------------------------------------------------------

    // A beat taken at a back-end port while its slice's rst_n is high
    // reaches the slice's fl_ pins at the next edge, and no other beat does.
    // Checked here in every bench run, because the bench sees only the ports.
    // The second check starts at the second edge: at the first edge the
    // stage's valid still holds its power-up value, which a simulator that
    // samples before the edge sees from a random start state.
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_fill_check
            a_fill_passed: assert property (
                @(posedge clk) $past(be_fl_valid[s] & slice_rst_n[s]) |->
                    slice_fl_valid[s] &&
                    {slice_fl_slot[s*6 +: 6], slice_fl_data[s*128 +: 128], slice_fl_last[s], slice_fl_error[s]} ==
                    $past({be_fl_slot[s*6 +: 6], be_fl_data[s*128 +: 128], be_fl_last[s], be_fl_error[s]})
            ) else $error("slice %0d: a fill beat taken at its port is not at its fl_ pins one edge later", s);

            a_fill_dropped: assert property (
                @(posedge clk) 1'b1 |=> $past(be_fl_valid[s] & slice_rst_n[s]) || !slice_fl_valid[s]
            ) else $error("slice %0d: fl_valid at its pins without a beat taken at its port one edge before", s);
        end
    endgenerate

endmodule

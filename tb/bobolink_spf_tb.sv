// ============================================================================
// bobolink_spf_tb.sv   Self-checking testbench of the Bobolink-SPF top
// ============================================================================

`timescale 1ns/1ps

module bobolink_spf_tb;

    import spf_ref_pkg::*;
    import spf_tb_pkg::*;
    import spf_cases_pkg::*;

    localparam byte EXPECT_ANY     = 0;
    localparam byte EXPECT_HIT     = 1;
    localparam byte EXPECT_MISS    = 2;
    localparam byte EXPECT_LATE    = 3;
    localparam byte EXPECT_PREDICT = 4;

    // late hits that must leave as data, or as a one-sector run
    localparam byte EXPECT_FILLED    = 5;
    localparam byte EXPECT_FORWARDED = 6;

    // edges from a fill beat sent on an idle link to the one that counts its credit
    localparam int FILL_CREDIT_LOOP = 6;

    // command-rate cases, commands offered in each, and those taken while the intake queue fills
    localparam int RATE_CASES    = 8;
    localparam int RATE_COMMANDS = 256;
    localparam int RATE_SETTLE   = 8;

    localparam int RESPONSE_OKAY    = 0;
    localparam int RESPONSE_ERROR   = 1;
    localparam int RESPONSE_ABORTED = 2;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  clk_period_ns;
    real  hclk_period_ns;
    logic clk;
    logic hclk;
    logic rst_n;
    logic hresetn;

    // Reset pins driven through events
    // The simulator does not re-evaluate the design's logic on a module
    // variable written from a class task, so the sequences raise an event
    // and a module process drives the pin. The pin is stored nonblocking,
    // so that a reset edge that meets a clock edge reaches the design and
    // every monitor after that clock edge, in any simulator.
    logic rst_n_next;
    logic hresetn_next;
    event rst_n_event;
    event hresetn_event;

    always @(rst_n_event) rst_n <= rst_n_next;
    always @(hresetn_event) hresetn <= hresetn_next;
    longint watchdog_cycles;

    initial begin
        clk_period_ns = 0.851;
        hclk_period_ns = 2.0;
        if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
        end
        clk = 1'b0;
        hclk = 1'b0;
    end

    // the high phase is rounded to the picosecond, so the period stays exact
    initial begin
        real high;
        #0.001;
        high = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(clk_period_ns - high) clk = 1'b1;
            #(high) clk = 1'b0;
        end
    end

    // hclk starts at a phase that no multiple of either period reaches
    initial begin
        #0.377;
        forever begin
            #(hclk_period_ns / 2.0) hclk = ~hclk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
            $display("BENCH FAIL %s: watchdog", run_name);
            $finish;
        end
    end

    // ========================================================================
    // Ports
    // ========================================================================

    logic         scan_en;
    logic [79:0]  scan_in;
    wire  [79:0]  scan_out;

    logic         hc_valid;
    wire          hc_ready;
    logic [2:0]   hc_opcode;
    logic [47:0]  hc_lba;
    logic [15:0]  hc_count;
    logic [12:0]  hc_tag;
    wire          hc_link_up;

    wire          hd_valid;
    logic         hd_ready;
    wire  [127:0] hd_data;
    wire  [12:0]  hd_tag;
    wire  [15:0]  hd_sector;
    wire          hd_last;

    wire          mf_valid;
    logic         mf_ready;
    wire  [47:0]  mf_lba;
    wire  [12:0]  mf_tag;
    wire  [2:0]   mf_count;

    wire  [7:0]   ra_valid;
    wire  [7:0]   ra_ready;
    wire  [5:0]   ra_slot  [8];
    wire  [41:0]  ra_addr  [8];
    wire  [7:0]   fl_valid;
    wire  [7:0]   model_fl_valid;
    wire  [5:0]   fl_slot  [8];
    wire  [127:0] fl_data  [8];
    wire  [7:0]   fl_last;
    wire  [7:0]   fl_error;
    wire  [7:0]   fl_credit;
    wire  [7:0]   link_up;

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    wire          ahb_hready;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;

    // one slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // ========================================================================
    // Design under test
    // ========================================================================

    bobolink_spf dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .hc_valid       (hc_valid),
        .hc_ready       (hc_ready),
        .hc_opcode      (hc_opcode),
        .hc_lba         (hc_lba),
        .hc_count       (hc_count),
        .hc_tag         (hc_tag),
        .hc_link_up     (hc_link_up),
        .hd_valid       (hd_valid),
        .hd_ready       (hd_ready),
        .hd_data        (hd_data),
        .hd_tag         (hd_tag),
        .hd_sector      (hd_sector),
        .hd_last        (hd_last),
        .mf_valid       (mf_valid),
        .mf_ready       (mf_ready),
        .mf_lba         (mf_lba),
        .mf_tag         (mf_tag),
        .mf_count       (mf_count),
        .be0_ra_valid   (ra_valid[0]),
        .be0_ra_ready   (ra_ready[0]),
        .be0_ra_slot    (ra_slot[0]),
        .be0_ra_addr    (ra_addr[0]),
        .be0_fl_valid   (fl_valid[0]),
        .be0_fl_slot    (fl_slot[0]),
        .be0_fl_data    (fl_data[0]),
        .be0_fl_last    (fl_last[0]),
        .be0_fl_error   (fl_error[0]),
        .be0_fl_credit  (fl_credit[0]),
        .be0_link_up    (link_up[0]),
        .be1_ra_valid   (ra_valid[1]),
        .be1_ra_ready   (ra_ready[1]),
        .be1_ra_slot    (ra_slot[1]),
        .be1_ra_addr    (ra_addr[1]),
        .be1_fl_valid   (fl_valid[1]),
        .be1_fl_slot    (fl_slot[1]),
        .be1_fl_data    (fl_data[1]),
        .be1_fl_last    (fl_last[1]),
        .be1_fl_error   (fl_error[1]),
        .be1_fl_credit  (fl_credit[1]),
        .be1_link_up    (link_up[1]),
        .be2_ra_valid   (ra_valid[2]),
        .be2_ra_ready   (ra_ready[2]),
        .be2_ra_slot    (ra_slot[2]),
        .be2_ra_addr    (ra_addr[2]),
        .be2_fl_valid   (fl_valid[2]),
        .be2_fl_slot    (fl_slot[2]),
        .be2_fl_data    (fl_data[2]),
        .be2_fl_last    (fl_last[2]),
        .be2_fl_error   (fl_error[2]),
        .be2_fl_credit  (fl_credit[2]),
        .be2_link_up    (link_up[2]),
        .be3_ra_valid   (ra_valid[3]),
        .be3_ra_ready   (ra_ready[3]),
        .be3_ra_slot    (ra_slot[3]),
        .be3_ra_addr    (ra_addr[3]),
        .be3_fl_valid   (fl_valid[3]),
        .be3_fl_slot    (fl_slot[3]),
        .be3_fl_data    (fl_data[3]),
        .be3_fl_last    (fl_last[3]),
        .be3_fl_error   (fl_error[3]),
        .be3_fl_credit  (fl_credit[3]),
        .be3_link_up    (link_up[3]),
        .be4_ra_valid   (ra_valid[4]),
        .be4_ra_ready   (ra_ready[4]),
        .be4_ra_slot    (ra_slot[4]),
        .be4_ra_addr    (ra_addr[4]),
        .be4_fl_valid   (fl_valid[4]),
        .be4_fl_slot    (fl_slot[4]),
        .be4_fl_data    (fl_data[4]),
        .be4_fl_last    (fl_last[4]),
        .be4_fl_error   (fl_error[4]),
        .be4_fl_credit  (fl_credit[4]),
        .be4_link_up    (link_up[4]),
        .be5_ra_valid   (ra_valid[5]),
        .be5_ra_ready   (ra_ready[5]),
        .be5_ra_slot    (ra_slot[5]),
        .be5_ra_addr    (ra_addr[5]),
        .be5_fl_valid   (fl_valid[5]),
        .be5_fl_slot    (fl_slot[5]),
        .be5_fl_data    (fl_data[5]),
        .be5_fl_last    (fl_last[5]),
        .be5_fl_error   (fl_error[5]),
        .be5_fl_credit  (fl_credit[5]),
        .be5_link_up    (link_up[5]),
        .be6_ra_valid   (ra_valid[6]),
        .be6_ra_ready   (ra_ready[6]),
        .be6_ra_slot    (ra_slot[6]),
        .be6_ra_addr    (ra_addr[6]),
        .be6_fl_valid   (fl_valid[6]),
        .be6_fl_slot    (fl_slot[6]),
        .be6_fl_data    (fl_data[6]),
        .be6_fl_last    (fl_last[6]),
        .be6_fl_error   (fl_error[6]),
        .be6_fl_credit  (fl_credit[6]),
        .be6_link_up    (link_up[6]),
        .be7_ra_valid   (ra_valid[7]),
        .be7_ra_ready   (ra_ready[7]),
        .be7_ra_slot    (ra_slot[7]),
        .be7_ra_addr    (ra_addr[7]),
        .be7_fl_valid   (fl_valid[7]),
        .be7_fl_slot    (fl_slot[7]),
        .be7_fl_data    (fl_data[7]),
        .be7_fl_last    (fl_last[7]),
        .be7_fl_error   (fl_error[7]),
        .be7_fl_credit  (fl_credit[7]),
        .be7_link_up    (link_up[7]),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp)
    );

    // ========================================================================
    // Back ends
    // ========================================================================

    logic checks_on;

    for (genvar n = 0; n < 8; n++) begin : gen_backend
        spf_backend #(.INDEX(n)) u_backend (
            .clk          (clk),
            .core_reset_n (rst_n),
            .checks_on    (checks_on),
            .ra_valid     (ra_valid[n]),
            .ra_ready     (ra_ready[n]),
            .ra_slot      (ra_slot[n]),
            .ra_addr      (ra_addr[n]),
            .fl_valid     (model_fl_valid[n]),
            .fl_slot      (fl_slot[n]),
            .fl_data      (fl_data[n]),
            .fl_last      (fl_last[n]),
            .fl_error     (fl_error[n]),
            .fl_credit    (fl_credit[n]),
            .link_up      (link_up[n])
        );
    end

    // ========================================================================
    // Fill beats across a core reset
    // ========================================================================

    // Every back end offers a beat at each edge from the one before rst_n
    // falls to the 5th after it rises, beside its model. Only the beats
    // taken at the 4th and 5th edges after the release may reach a running
    // slice and return a credit. The design's own fill-stage assertions
    // check each edge inside.
    logic [7:0] probe_fl_valid;
    event       fill_probe_start;
    bit         fill_probe_done;

    assign fl_valid = model_fl_valid | probe_fl_valid;

    initial begin
        int released;

        probe_fl_valid = 8'h00;
        forever begin
            @(fill_probe_start);
            @(posedge clk);
            #0.1;
            probe_fl_valid = 8'hFF;
            @(posedge clk);
            #($urandom_range(int'(clk_period_ns * 1000.0) - 2, 1) / 1000.0);
            rst_n_next = 1'b0; -> rst_n_event;
            fork
                // released in mid-cycle, so that the edge count is exact
                begin
                    #8.0;
                    @(posedge clk);
                    #(clk_period_ns / 2.0);
                    rst_n_next = 1'b1; -> rst_n_event;
                end
            join_none

            released = 0;
            while (released < 6) begin
                @(posedge clk);
                if (rst_n) released++;
                if (released == 5) begin
                    #0.1;
                    probe_fl_valid = 8'h00;
                end
            end

            // The beats taken at the 4th and 5th edges reach running slices,
            // which drop them as strays and return their credits. The back
            // ends' count of credits at a quiet block then checks both.
            for (int n = 0; n < 8; n++) begin
                beside_beats[n] += 2;
                fill_beats[n] += 2;
            end
            fill_probe_done = 1;
        end
    end

    // Read from the sequences' class through one module net, which the
    // simulator then scopes in every build of the design.
    wire links_idle = (ra_valid == 8'h00) && (fl_valid == 8'h00);

    // read-ahead requests against the stream model
    spf_stream_table model;

    always @(posedge clk) begin
        logic [47:0] lba;
        if (checks_on && rst_n) begin
            for (int n = 0; n < 8; n++) begin
                if (ra_valid[n] && ra_ready[n]) begin
                    lba = rebuild_lba(ra_addr[n], n);
                    if (!model.read_ahead_allowed(lba)) begin
                        fail($sformatf("back end %0d: read-ahead of LBA %h belongs to no predicted command", n, lba));
                    end
                end
            end
        end
    end

    // ========================================================================
    // Scoreboard
    // ========================================================================

    class command_record;
        logic [2:0]  opcode;
        logic [47:0] lba;
        int unsigned length;
        int unsigned remaining;
        bit          whole;
        bit          exact_runs;
        longint      accepted;
        longint      first_data;
        longint      last_data;
        int          phase;
        byte         expect_of[];
        bit          done[];
        int          slot_of[];
        run_t        runs[$];
    endclass

    typedef struct {
        logic [2:0]  opcode;
        logic [47:0] lba;
        logic [15:0] count;
        logic [12:0] tag;
        byte         expect_kind;
        int          phase;
    } host_command_t;

    command_record   commands[int];
    int              latency_of[int];
    int unsigned     streams_base;
    host_command_t   host_queue[$];
    logic [12:0]     next_tag;
    int              host_max_live;
    int              hd_ready_percent;
    int              hd_budget;
    int              mf_ready_percent;
    byte             default_expect;

    // expectation of a late hit whose fill the step decides, by LBA
    byte             late_outcome[logic [47:0]];

    int unsigned     count_cmd_read;
    int unsigned     count_cmd_inval;
    int unsigned     count_cmd_other;
    int unsigned     count_sectors_hd;
    int unsigned     count_sectors_mf;
    int unsigned     count_late_predicted;
    longint          accept_cycles[$];
    int              accept_phase[$];
    longint          last_accept_cycle;
    longint          core_activity;

    function automatic void host_counts_clear();
        count_cmd_read = 0;
        count_cmd_inval = 0;
        count_cmd_other = 0;
        count_sectors_hd = 0;
        count_sectors_mf = 0;
        count_late_predicted = 0;
    endfunction

    function automatic bit tag_in_use(logic [12:0] tag);
        if (commands.exists(int'(tag))) return 1;
        foreach (host_queue[i]) begin
            if (host_queue[i].tag == tag) return 1;
        end
        return 0;
    endfunction

    function automatic logic [12:0] push_command(logic [2:0] opcode, logic [47:0] lba, int count,
                                                 byte expect_kind, int phase);
        host_command_t command;
        while (tag_in_use(next_tag)) next_tag++;
        command.opcode = opcode;
        command.lba = lba;
        command.count = count[15:0];
        command.tag = next_tag;
        command.expect_kind = expect_kind;
        command.phase = phase;
        host_queue.push_back(command);
        next_tag++;
        return command.tag;
    endfunction

    function automatic logic [12:0] push_read(logic [47:0] lba, int count, byte expect_kind = EXPECT_ANY,
                                              int phase = 0);
        return push_command(OP_READ, lba, count, expect_kind, phase);
    endfunction

    function automatic void push_invalidate(logic [47:0] lba, int count);
        void'(push_command(OP_INVALIDATE, lba, count, EXPECT_ANY, 0));
    endfunction

    // outcome of one sector as the mirror predicts it, and the slot it uses
    function automatic byte predict_sector(logic [47:0] lba, output int slot_key);
        int n;
        int s;
        slot_key = -1;
        n = owner_slice(lba);
        s = mirror_find(lba);
        if (s < 0) return EXPECT_MISS;
        slot_key = n * 64 + s;
        slot_reads[n][s]++;
        if (slot_state[n][s] == SLOT_VALID) begin
            slot_used[n][s] = 1;
            return EXPECT_HIT;
        end
        count_late_predicted++;
        if (late_outcome.exists(lba)) return late_outcome[lba];
        return EXPECT_LATE;
    endfunction

    function automatic void accept_command(host_command_t request);
        command_record record;
        int            slot_key;
        byte           kind;

        last_accept_cycle = cycle;
        core_activity++;
        if (verbose) $display("[%0d] accept tag %0d op %0d LBA %h count %0d", cycle, request.tag, request.opcode,
                              request.lba, request.count);
        accept_cycles.push_back(cycle);
        accept_phase.push_back(request.phase);

        case (request.opcode)
            OP_READ: count_cmd_read++;
            OP_INVALIDATE: count_cmd_inval++;
            default: count_cmd_other++;
        endcase

        if (request.opcode == OP_INVALIDATE) begin
            mirror_invalidate(request.lba, int'(request.count) + 1);
            return;
        end
        if (request.opcode != OP_READ && request.opcode != OP_READ_FUA) return;

        record = new();
        record.opcode = request.opcode;
        record.lba = request.lba;
        record.length = int'(request.count) + 1;
        record.remaining = record.length;
        record.whole = request.opcode == OP_READ_FUA || !range_buffered(request.lba, record.length);
        record.accepted = cycle;
        record.first_data = -1;
        record.last_data = -1;
        record.phase = request.phase;
        record.expect_of = new[record.length];
        record.done = new[record.length];
        record.slot_of = new[record.length];
        record.exact_runs = 1;

        if (request.opcode == OP_READ && !record.whole) begin
            void'(model.read(request.lba, record.length));
        end

        for (int unsigned i = 0; i < record.length; i++) begin
            kind = request.expect_kind;
            slot_key = -1;
            if (record.whole) kind = EXPECT_MISS;
            else if (kind == EXPECT_PREDICT) kind = predict_sector(request.lba + 48'(i), slot_key);
            if (kind == EXPECT_ANY) record.exact_runs = 0;
            record.expect_of[i] = kind;
            record.slot_of[i] = slot_key;
            record.done[i] = 0;
        end
        commands[int'(request.tag)] = record;
    endfunction

    function automatic void mark_used(logic [47:0] lba);
        int s;
        s = mirror_find(lba);
        if (s >= 0) slot_used[owner_slice(lba)][s] = 1;
    endfunction

    function automatic void release_slot(command_record record, int unsigned index);
        int key;
        key = record.slot_of[index];
        if (key >= 0 && slot_reads[key / 64][key % 64] > 0) slot_reads[key / 64][key % 64]--;
    endfunction

    function automatic void check_runs(int tag, command_record record);
        bit   missed[$];
        run_t expected[$];
        run_t observed[$];
        bit   found;
        for (int unsigned i = 0; i < record.length; i++) missed.push_back(record.expect_of[i] == EXPECT_MISS);
        expected_runs(record.lba, record.length, record.whole, missed, expected);
        foreach (record.runs[r]) begin
            if (record.runs[r].count == 1 && (record.expect_of[record.runs[r].index] == EXPECT_LATE ||
                                              record.expect_of[record.runs[r].index] == EXPECT_FORWARDED)) continue;
            observed.push_back(record.runs[r]);
        end
        if (observed.size() != expected.size()) begin
            fail($sformatf("tag %0d (LBA %h, %0d sectors): %0d miss runs on mf_, expected %0d",
                           tag, record.lba, record.length, observed.size(), expected.size()));
            return;
        end
        foreach (expected[e]) begin
            found = 0;
            foreach (observed[o]) begin
                if (observed[o] == expected[e]) found = 1;
            end
            if (!found) begin
                fail($sformatf("tag %0d (LBA %h): expected miss run at index %0d of %0d sectors not seen",
                               tag, record.lba, expected[e].index, expected[e].count));
            end
        end
    endfunction

    function automatic void sector_finished(int tag, command_record record, int unsigned index);
        record.done[index] = 1;
        release_slot(record, index);
        record.remaining--;
        if (record.remaining == 0) begin
            if (record.exact_runs) check_runs(tag, record);
            commands.delete(tag);
        end
    endfunction

    function automatic int live_commands();
        return commands.size();
    endfunction

    // ========================================================================
    // Host command driver
    // ========================================================================

    bit host_enable;
    bit host_junk;
    bit host_offer_queued;

    // A junk offer is withdrawn once junk is turned off, which the random
    // start does while the core is still in reset. Held over the release,
    // it would be taken as a command that the scoreboard never saw.
    always @(posedge clk) begin
        bit offered;
        offered = hc_valid;
        if (offered && hc_ready) begin
            if (!rst_n) fail("hc_ accepted a command while rst_n is low");
            if (host_offer_queued) begin
                accept_command(host_queue[0]);
                void'(host_queue.pop_front());
            end else if (checks_on) begin
                fail($sformatf("hc_ accepted tag %0d, which the bench offered as junk", hc_tag));
            end
            offered = 0;
        end
        if (offered && !host_offer_queued && !host_junk) offered = 0;
        if (!offered) begin
            host_offer_queued = 0;
            if (host_enable && host_queue.size() > 0 && (host_max_live == 0 || live_commands() < host_max_live)) begin
                host_offer_queued = 1;
                hc_valid <= 1'b1;
                hc_opcode <= host_queue[0].opcode;
                hc_lba <= host_queue[0].lba;
                hc_count <= host_queue[0].count;
                hc_tag <= host_queue[0].tag;
            end else begin
                hc_valid <= host_junk ? 1'($urandom) : 1'b0;
                hc_opcode <= 3'($urandom);
                hc_lba <= {$urandom, $urandom};
                hc_count <= 16'($urandom);
                hc_tag <= 13'($urandom);
            end
        end
        hd_ready <= int'($urandom_range(99)) < hd_ready_percent && hd_budget != 0;
        mf_ready <= int'($urandom_range(99)) < mf_ready_percent;
    end

    // ========================================================================
    // Host data monitor
    // ========================================================================

    bit          hd_busy;
    int          hd_current_tag;
    int unsigned hd_current_index;
    int          hd_beat;
    logic        hd_held;
    logic [127:0] hd_held_data;
    logic [12:0] hd_held_tag;
    logic [15:0] hd_held_sector;
    logic        hd_held_last;
    longint      hd_beat_count;
    longint      hd_phase_beats[4];
    longint      hd_phase_first[4];
    longint      hd_phase_last[4];

    always @(posedge clk) begin
        command_record record;
        logic [47:0]   lba;

        if (checks_on && rst_n) begin
            if (hd_held) begin
                if (!hd_valid) fail("hd_valid fell before the transfer");
                else if (hd_data != hd_held_data || hd_tag != hd_held_tag || hd_sector != hd_held_sector ||
                         hd_last != hd_held_last) fail("hd_ fields changed before the transfer");
            end

            if (hd_valid && commands.exists(int'(hd_tag))) begin
                record = commands[int'(hd_tag)];
                if (record.first_data < 0) begin
                    record.first_data = cycle - 1;
                    latency_of[int'(hd_tag)] = int'(record.first_data - record.accepted);
                end
            end

            if (hd_valid && hd_ready) begin
                hd_beat_count++;
                core_activity++;
                if (hd_budget > 0) hd_budget--;
                if (!hd_busy) begin
                    if (verbose) $display("[%0d] hd_ tag %0d sector %0d", cycle, hd_tag, hd_sector);
                    if (!commands.exists(int'(hd_tag))) begin
                        fail($sformatf("hd_ sector with tag %0d, which no live command has", hd_tag));
                        hd_current_tag = -1;
                    end else begin
                        record = commands[int'(hd_tag)];
                        hd_current_tag = int'(hd_tag);
                        hd_current_index = int'(hd_sector);
                        if (record.opcode != OP_READ || record.whole) begin
                            fail($sformatf("tag %0d: sector on hd_ for a command that is forwarded whole", hd_tag));
                        end else if (hd_current_index >= record.length) begin
                            fail($sformatf("tag %0d: hd_sector %0d beyond the command's %0d sectors",
                                           hd_tag, hd_sector, record.length));
                            hd_current_tag = -1;
                        end else if (record.done[hd_current_index]) begin
                            fail($sformatf("tag %0d: sector %0d returned a second time", hd_tag, hd_sector));
                        end else if (record.expect_of[hd_current_index] == EXPECT_MISS) begin
                            fail($sformatf("tag %0d: sector %0d (LBA %h) returned on hd_, expected a miss",
                                           hd_tag, hd_sector, record.lba + 48'(hd_current_index)));
                        end else if (record.expect_of[hd_current_index] == EXPECT_FORWARDED) begin
                            fail($sformatf("tag %0d: sector %0d (LBA %h) returned on hd_, its fill failed",
                                           hd_tag, hd_sector, record.lba + 48'(hd_current_index)));
                        end
                    end
                    hd_busy = 1;
                    hd_beat = 0;
                end else if (int'(hd_tag) != hd_current_tag || int'(hd_sector) != hd_current_index) begin
                    fail($sformatf("beat %0d of tag %0d sector %0d carries tag %0d sector %0d",
                                   hd_beat, hd_current_tag, hd_current_index, hd_tag, hd_sector));
                end

                if (hd_current_tag >= 0 && commands.exists(hd_current_tag)) begin
                    record = commands[hd_current_tag];
                    lba = record.lba + 48'(hd_current_index);
                    if (hd_data != sector_pattern(lba, hd_beat)) begin
                        fail($sformatf("tag %0d sector %0d (LBA %h) beat %0d: data %h, expected %h", hd_current_tag,
                                       hd_current_index, lba, hd_beat, hd_data, sector_pattern(lba, hd_beat)));
                    end
                    if (hd_phase_first[record.phase] < 0) hd_phase_first[record.phase] = cycle;
                    hd_phase_last[record.phase] = cycle;
                    hd_phase_beats[record.phase]++;
                end
                if (hd_last != (hd_beat == 31)) begin
                    fail($sformatf("tag %0d sector %0d: hd_last is %0d on beat %0d",
                                   hd_current_tag, hd_current_index, hd_last, hd_beat));
                end

                hd_beat++;
                if (hd_beat == 32) begin
                    hd_busy = 0;
                    if (hd_current_tag >= 0 && commands.exists(hd_current_tag)) begin
                        record = commands[hd_current_tag];
                        if (!record.done[hd_current_index]) begin
                            mark_used(record.lba + 48'(hd_current_index));
                            count_sectors_hd++;
                            record.last_data = cycle;
                            sector_finished(hd_current_tag, record, hd_current_index);
                        end
                    end
                end
            end
        end
        hd_held = hd_valid && !hd_ready && rst_n;
        hd_held_data = hd_data;
        hd_held_tag = hd_tag;
        hd_held_sector = hd_sector;
        hd_held_last = hd_last;
    end

    // ========================================================================
    // Miss forward monitor
    // ========================================================================

    logic        mf_held;
    logic [47:0] mf_held_lba;
    logic [12:0] mf_held_tag;
    logic [2:0]  mf_held_count;
    longint      mf_transfers;

    // cycles from the request of a parked read's slot to its forward after a time-out
    longint      timeout_low;
    longint      timeout_high;

    always @(posedge clk) begin
        command_record record;
        logic [47:0]   offset;
        int unsigned   index;
        int unsigned   size;
        run_t          run;
        longint        waited;

        if (checks_on && rst_n) begin
            if (mf_held) begin
                if (!mf_valid) fail("mf_valid fell before the transfer");
                else if (mf_lba != mf_held_lba || mf_tag != mf_held_tag || mf_count != mf_held_count) begin
                    fail("mf_ fields changed before the transfer");
                end
            end

            if (mf_valid && mf_ready) begin
                mf_transfers++;
                core_activity++;
                if (verbose) $display("[%0d] mf_ tag %0d LBA %h count %0d", cycle, mf_tag, mf_lba, mf_count);
                size = int'(mf_count) + 1;
                if (!commands.exists(int'(mf_tag))) begin
                    fail($sformatf("mf_ run with tag %0d, which no live command has (LBA %h)", mf_tag, mf_lba));
                end else begin
                    record = commands[int'(mf_tag)];
                    offset = mf_lba - record.lba;
                    index = int'(offset[31:0]);
                    if (offset >= 48'(record.length) || index + size > record.length) begin
                        fail($sformatf("tag %0d: mf_ run at LBA %h of %0d sectors lies outside the command at %h of %0d",
                                       mf_tag, mf_lba, size, record.lba, record.length));
                    end else begin
                        if (record.whole && (index % 8 != 0 || size != ((record.length - index > 8) ? 8 : record.length - index))) begin
                            fail($sformatf("tag %0d: forwarded command sent as run at index %0d of %0d sectors",
                                           mf_tag, index, size));
                        end
                        if (!record.whole && issue_group(record.lba, index) != issue_group(record.lba, index + size - 1)) begin
                            fail($sformatf("tag %0d: run at index %0d of %0d sectors crosses an issue group",
                                           mf_tag, index, size));
                        end
                        run.index = index;
                        run.count = size;
                        record.runs.push_back(run);
                        for (int unsigned i = index; i < index + size; i++) begin
                            if (record.done[i]) begin
                                fail($sformatf("tag %0d: sector %0d forwarded after it had left", mf_tag, i));
                            end else begin
                                if (record.expect_of[i] == EXPECT_HIT) begin
                                    fail($sformatf("tag %0d: sector %0d (LBA %h) forwarded, expected a hit",
                                                   mf_tag, i, record.lba + 48'(i)));
                                end
                                if (record.expect_of[i] == EXPECT_FILLED) begin
                                    fail($sformatf("tag %0d: sector %0d (LBA %h) forwarded, its fill completed",
                                                   mf_tag, i, record.lba + 48'(i)));
                                end
                                if ((record.expect_of[i] == EXPECT_LATE || record.expect_of[i] == EXPECT_FORWARDED) &&
                                    size != 1) begin
                                    fail($sformatf("tag %0d: parked sector %0d forwarded in a run of %0d",
                                                   mf_tag, i, size));
                                end
                                if (record.expect_of[i] == EXPECT_LATE && timeout_high > 0 && record.slot_of[i] >= 0) begin
                                    waited = cycle - slot_since[record.slot_of[i] / 64][record.slot_of[i] % 64];
                                    if (waited < timeout_low || waited > timeout_high) begin
                                        fail($sformatf("tag %0d: parked sector %0d timed out %0d cycles after its request, expected %0d to %0d",
                                                       mf_tag, i, waited, timeout_low, timeout_high));
                                    end
                                end
                                count_sectors_mf++;
                                sector_finished(int'(mf_tag), record, i);
                                if (!commands.exists(int'(mf_tag))) break;
                            end
                        end
                    end
                end
            end
        end
        mf_held = mf_valid && !mf_ready && rst_n;
        mf_held_lba = mf_lba;
        mf_held_tag = mf_tag;
        mf_held_count = mf_count;
    end

    // ========================================================================
    // Outputs while the core is in reset
    // ========================================================================

    task automatic check_core_outputs_low(string where);
        if (hc_ready !== 1'b0 || hd_valid !== 1'b0 || mf_valid !== 1'b0 || hc_link_up !== 1'b0 ||
            ra_valid !== 8'h00 || fl_credit !== 8'h00 || link_up !== 8'h00) begin
            fail($sformatf("%s: core outputs not low in reset (hc_ready %b hd_valid %b mf_valid %b hc_link_up %b ra_valid %b fl_credit %b link_up %b)",
                           where, hc_ready, hd_valid, mf_valid, hc_link_up, ra_valid, fl_credit, link_up));
        end
    endtask

    always @(posedge clk) begin
        if (checks_on && !rst_n) check_core_outputs_low("core reset");
    end

    always @(negedge rst_n) begin
        if (checks_on) begin
            #0.001;
            check_core_outputs_low("edge of rst_n");
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    logic master_sync1;
    logic master_sync2;
    bit   ahb_checks;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            master_sync1 <= 1'b0;
            master_sync2 <= 1'b0;
        end else begin
            master_sync1 <= 1'b1;
            master_sync2 <= master_sync1;
        end
    end

    always @(posedge hclk) begin
        if (ahb_checks && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            fail($sformatf("fabric reset: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
        end
    end

    always @(negedge hresetn) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
    end

    // One process runs every transfer, and tests hand it requests, so that
    // the transfer code is not copied into each caller. Responses are sampled
    // at the edge and the bus is driven 100 ps after it, because the
    // simulator runs the nonblocking assignments of a task as blocking ones.
    bit          request_pending;
    bit          request_write;
    logic [11:0] request_address;
    logic [31:0] request_wdata;
    logic [2:0]  request_size;
    logic [1:0]  request_trans;
    logic [31:0] request_rdata;
    int          request_response;

    initial begin
        int  waits;
        bit  error_seen;
        bit  stop;

        request_pending = 0;
        forever begin
            wait (request_pending);
            request_rdata = 'x;
            request_response = RESPONSE_ABORTED;
            stop = 0;
            @(posedge hclk);
            while (!(hresetn && master_sync1)) @(posedge hclk);
            #0.1;
            ahb_hsel = 1'b1;
            ahb_haddr = request_address;
            ahb_htrans = request_trans;
            ahb_hwrite = request_write;
            ahb_hsize = request_size;

            // address phase
            waits = 0;
            do begin
                @(posedge hclk);
                if (!hresetn) stop = 1;
                waits++;
                if (waits > 400) begin
                    fail($sformatf("AHB address phase at %h never accepted", request_address));
                    stop = 1;
                end
            end while (!stop && !ahb_hreadyout);

            // data phase
            if (!stop) begin
                #0.1;
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_haddr = 12'($urandom);
                ahb_hwdata = request_wdata;
                waits = 0;
                error_seen = 0;
                forever begin
                    @(posedge hclk);
                    if (!hresetn) begin
                        stop = 1;
                        break;
                    end
                    if (ahb_hreadyout) break;
                    if (ahb_hresp) error_seen = 1;
                    else if (error_seen) fail($sformatf("AHB %h: hresp fell during the ERROR response", request_address));
                    waits++;
                    if (waits > 400) begin
                        fail($sformatf("AHB data phase at %h never completed", request_address));
                        stop = 1;
                        break;
                    end
                end
            end

            if (!stop) begin
                if (ahb_hresp && !error_seen) fail($sformatf("AHB %h: one-cycle ERROR response", request_address));
                if (!ahb_hresp && error_seen) fail($sformatf("AHB %h: ERROR response completed as OKAY", request_address));
                if (request_trans[1] == 1'b0 && (waits != 0 || ahb_hresp)) begin
                    fail($sformatf("AHB %h: IDLE or BUSY transfer got %0d wait states, hresp %b",
                                   request_address, waits, ahb_hresp));
                end
                request_rdata = ahb_hrdata;
                request_response = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
                #0.1;
                ahb_hwdata = $urandom;
            end else begin
                // A fabric reset that falls between an edge and the address
                // drive leaves the select up, and the slave would take the
                // stale transfer when its reset ends.
                #0.1;
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
            end
            request_pending = 0;
        end
    end

    // ========================================================================
    // First transfer after a fabric reset
    // ========================================================================

    // The slave may take its first address phase at the first hclk edge
    // after its synchronizer rises, which master_sync2 mirrors. A transfer
    // to a core register that it took holds hreadyout low in the next cycle,
    // whereas one that it dropped ends at once with stale read data.
    bit          first_access_check;
    bit          first_access_due;
    bit          first_access_core;
    logic [11:0] first_access_address;
    int          first_access_count;

    always @(posedge hclk) begin
        if (first_access_core && ahb_hreadyout !== 1'b0) begin
            fail($sformatf("the transfer to %h offered in the first cycle after the fabric reset was not taken",
                           first_access_address));
        end
        first_access_core = 0;
        if (!hresetn) begin
            first_access_due = 1;
        end else if (first_access_due && master_sync2) begin
            first_access_due = 0;
            if (first_access_check) begin
                if (ahb_hsel && ahb_htrans == 2'b10) begin
                    first_access_count++;
                    first_access_address = ahb_haddr;
                    first_access_core = ahb_haddr != REG_ID && ahb_haddr != REG_STATUS;
                end else begin
                    fail("no transfer offered in the first cycle after the fabric reset");
                end
            end
        end
    end

    // Sequences run as methods of one object, which the simulator keeps as
    // single routines instead of copying them into every caller.
    class run_sequence;

        task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [2:0] size, input logic [1:0] trans,
                                    output logic [31:0] rdata, output int response);
            request_write = write;
            request_address = address;
            request_wdata = wdata;
            request_size = size;
            request_trans = trans;
            request_pending = 1;
            wait (!request_pending);
            rdata = request_rdata;
            response = request_response;
        endtask

        task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int response);
            ahb_transfer(1'b0, address, 32'd0, 3'b010, 2'b10, data, response);
        endtask

        task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int response);
            logic [31:0] unused;
            ahb_transfer(1'b1, address, data, 3'b010, 2'b10, unused, response);
        endtask

        task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
            int response;
            ahb_write(address, data, response);
            if (response != RESPONSE_OKAY) begin
                fail($sformatf("AHB write of %h to %h: response %0d", data, address, response));
            end
            if (address == REG_WINDOW) model.set_window_register(data);
            if (address == REG_STAT_CLEAR && data[0]) begin
                host_counts_clear();
                counts_clear();
                streams_base = model.streams;
            end
        endtask

        task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string name);
            logic [31:0] data;
            int          response;
            ahb_read(address, data, response);
            if (response != RESPONSE_OKAY) begin
                fail($sformatf("AHB read of %s: response %0d", name, response));
            end else if ((data & mask) !== (expected & mask)) begin
                fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
            end
        endtask

        // ========================================================================
        // Waiting
        // ========================================================================

        task automatic wait_cycles(int count);
            repeat (count) @(posedge clk);
        endtask

        function automatic bit backends_quiet();
            for (int n = 0; n < 8; n++) begin
                if (backend_busy[n]) return 0;
            end
            return 1;
        endfunction

        // until every command has left and no fill or request moves for quiet cycles
        task automatic wait_quiet(int quiet = 200, longint limit = 60000, bit allow_live = 0);
            longint start;
            int     still;
            start = cycle;
            still = 0;
            while (still < quiet) begin
                @(posedge clk);
                if ((allow_live || (commands.size() == 0 && host_queue.size() == 0)) && backends_quiet() &&
                    !hd_valid && !mf_valid && links_idle) still++;
                else still = 0;
                if (cycle - start > limit) begin
                    fail($sformatf("block not quiet after %0d cycles: %0d commands live, %0d queued",
                                   limit, commands.size(), host_queue.size()));
                    foreach (commands[t]) begin
                        note($sformatf("live tag %0d LBA %h length %0d remaining %0d", t, commands[t].lba,
                                       commands[t].length, commands[t].remaining));
                    end
                    return;
                end
            end
        endtask

        task automatic wait_commands(longint limit = 60000);
            longint start;
            start = cycle;
            while (commands.size() != 0 || host_queue.size() != 0) begin
                @(posedge clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%0d commands still live after %0d cycles", commands.size(), limit));
                    return;
                end
            end
        endtask

        // ========================================================================
        // Register checks against the scoreboard and the model
        // ========================================================================

        int expect_late;
        int expect_timeouts;
        bit expect_evictions_exact;

        task automatic check_statistics();
            logic [31:0] value;
            int          response;

            reg_expect(REG_CMD_READ, count_cmd_read, '1, "CMD_READ");
            reg_expect(REG_CMD_INVAL, count_cmd_inval, '1, "CMD_INVAL");
            reg_expect(REG_CMD_OTHER, count_cmd_other, '1, "CMD_OTHER");
            reg_expect(REG_SECT_HIT, count_sectors_hd, '1, "SECT_HIT");
            reg_expect(REG_SECT_MISS, count_sectors_mf, '1, "SECT_MISS");
            reg_expect(REG_FILL_ERROR, count_fill_errors, '1, "FILL_ERROR");
            reg_expect(REG_STREAMS, model.streams - streams_base, '1, "STREAMS");

            ahb_read(REG_SECT_LATE, value, response);
            if (expect_late >= 0 && value != expect_late) begin
                fail($sformatf("SECT_LATE reads %0d, expected %0d", value, expect_late));
            end
            if (value > count_sectors_hd + count_sectors_mf) begin
                fail($sformatf("SECT_LATE reads %0d, more than the %0d sectors that left",
                               value, count_sectors_hd + count_sectors_mf));
            end

            ahb_read(REG_INSERTS, value, response);
            if (value < count_requests) begin
                fail($sformatf("INSERTS reads %0d, fewer than the %0d requests seen on ra_", value, count_requests));
            end

            ahb_read(REG_EVICT_UNUSED, value, response);
            if (expect_evictions_exact && value != count_unused_evictions) begin
                fail($sformatf("EVICT_UNUSED reads %0d, expected %0d", value, count_unused_evictions));
            end
            if (value > count_evictions) begin
                fail($sformatf("EVICT_UNUSED reads %0d, more than the %0d valid slots reallocated",
                               value, count_evictions));
            end

            ahb_read(REG_TIMEOUT, value, response);
            if (expect_timeouts >= 0 && value != expect_timeouts) begin
                fail($sformatf("TIMEOUT reads %0d, expected %0d", value, expect_timeouts));
            end
            note($sformatf("statistics: %0d reads, %0d hd_ sectors, %0d mf_ sectors, %0d requests, %0d fill errors, %0d streams",
                           count_cmd_read, count_sectors_hd, count_sectors_mf, count_requests,
                           count_fill_errors, model.streams));
        endtask

        task automatic check_stream_table(bit windows_exact);
            logic [31:0] value;
            logic [31:0] expected;
            int          response;
            int          lower;
            int          upper;

            upper = model.upper();
            lower = (model.minimum < upper) ? model.minimum : upper;
            for (int e = 0; e < ENTRIES; e++) begin
                reg_write(REG_STREAM_SEL, e);
                ahb_read(REG_STREAM_INFO, value, response);
                expected = model.info(e);
                if (response != RESPONSE_OKAY) begin
                    fail($sformatf("STREAM_INFO %0d: response %0d", e, response));
                end else if (!model.valid[e]) begin
                    if (value[0]) fail($sformatf("STREAM_INFO %0d reads %h, the entry should be invalid", e, value));
                end else begin
                    if ((value & 32'h0FFF_000F) != (expected & 32'h0FFF_000F)) begin
                        fail($sformatf("STREAM_INFO %0d reads %h, expected %h (window aside)", e, value, expected));
                    end
                    if (windows_exact && value[15:8] != expected[15:8]) begin
                        fail($sformatf("STREAM_INFO %0d window %0d, expected %0d", e, value[15:8], expected[15:8]));
                    end
                    if (int'(value[15:8]) < lower || int'(value[15:8]) > upper) begin
                        fail($sformatf("STREAM_INFO %0d window %0d outside %0d to %0d", e, value[15:8], lower, upper));
                    end
                end
            end
            reg_expect(REG_STREAM_SEL, ENTRIES - 1, 32'h1F, "STREAM_SEL");
        endtask

        // ========================================================================
        // Resets
        // ========================================================================

        // The host drops everything that was accepted, as after hc_link_up falls.
        function automatic void core_reset_taken();
            commands.delete();
            hd_busy = 0;
            mirror_clear();
            counts_clear();
            host_counts_clear();
            model.reset();
            streams_base = 0;
            read_ahead_closed = 0;
        endfunction

        // rst_n low for length_ns from a random point of a clk cycle
        task automatic core_reset(real length_ns);
            @(posedge clk);
            #($urandom_range(int'(clk_period_ns * 1000.0) - 2, 1) / 1000.0);
            rst_n_next = 1'b0; -> rst_n_event;
            core_reset_taken();
            #(length_ns);
            rst_n_next = 1'b1; -> rst_n_event;
        endtask

        task automatic fabric_reset(real length_ns);
            @(posedge hclk);
            #($urandom_range(1999, 1) / 1000.0);
            hresetn_next = 1'b0; -> hresetn_event;
            #(length_ns);
            hresetn_next = 1'b1; -> hresetn_event;
        endtask

        // The command waiting on hc_ must be taken at the third clk edge after rst_n rises.
        task automatic check_first_command();
            longint third;
            wait (!rst_n);
            if (host_queue.size() == 0) void'(push_read(48'h0000_7000_0000, 0));
            @(posedge rst_n);
            repeat (2) @(posedge clk);
            if (hc_ready !== 1'b0) fail("hc_ready high before the synchronized core reset ended");
            @(posedge clk);
            third = cycle;
            if (hc_ready !== 1'b1) fail("hc_ready low in the first cycle after the core reset");
            if (hc_link_up !== 1'b1) fail("hc_link_up low in the first cycle after the core reset");
            @(posedge clk);
            if (last_accept_cycle != third) begin
                fail($sformatf("first command after the core reset taken at cycle %0d, expected %0d",
                               last_accept_cycle, third));
            end
        endtask

        task automatic check_reset_values();
            reg_expect(REG_ID, ID_VALUE, '1, "ID");
            reg_expect(REG_CTRL, CTRL_RESET, 32'h1, "CTRL");
            reg_expect(REG_WINDOW, WINDOW_RESET, '1, "WINDOW");
            reg_expect(REG_TICK, TICK_RESET, 32'hF_FFFF, "TICK");
            reg_expect(REG_STATUS, 32'd0, 32'h1, "STATUS");
        endtask

        // a core reset between the cases of one run, with the bench's own state cleared
        task automatic restart_core(bit quiet = 1);
            if (quiet) wait_quiet(50);
            backends_default();
            check_duplicates = 0;
            check_queued = 0;
            check_victim_order = 0;
            expect_late = -1;
            expect_timeouts = -1;
            core_reset(8.0);
            repeat (30) @(posedge clk);
            if (link_up !== 8'hFF || hc_link_up !== 1'b1) begin
                fail($sformatf("link_up %b hc_link_up %b 30 cycles after a core reset", link_up, hc_link_up));
            end
        endtask

        // until count read-ahead requests have been seen since the last core reset
        task automatic wait_request_count(int unsigned count, int limit);
            repeat (limit) begin
                if (count_requests >= count) return;
                @(posedge clk);
            end
            fail($sformatf("%0d read-ahead requests seen within %0d cycles, expected %0d", count_requests, limit, count));
        endtask

        // ========================================================================
        // Traffic
        // ========================================================================

        logic [47:0] stream_next   [4];
        int          stream_length [4];
        int          stream_stride [4];

        function automatic void streams_setup(logic [47:0] base);
            for (int i = 0; i < 4; i++) begin
                stream_next[i] = base + 48'(i) * 48'h10_0000;
                stream_length[i] = (i == 3) ? 1 : 8 >> i;
                stream_stride[i] = (i == 2) ? 24 : stream_length[i];
            end
        endfunction

        // mixed commands around four streams, so that hits, late hits and misses meet
        task automatic random_traffic(int count, int gap_max);
            int          pick;
            int          s;
            logic [47:0] lba;
            logic [2:0]  opcode;
            for (int i = 0; i < count; i++) begin
                pick = int'($urandom_range(99));
                s = int'($urandom_range(3));
                if (pick < 45) begin
                    void'(push_read(stream_next[s], stream_length[s] - 1));
                    stream_next[s] += 48'(stream_stride[s]);
                end else if (pick < 65) begin
                    lba = stream_next[s] - 48'($urandom_range(96)) + 48'($urandom_range(96));
                    void'(push_read(lba, int'($urandom_range(15))));
                end else if (pick < 73) begin
                    lba = stream_next[s] - 48'($urandom_range(64)) + 48'($urandom_range(64));
                    push_invalidate(lba, int'($urandom_range(24)));
                end else if (pick < 78) begin
                    void'(push_command(OP_READ_FUA, stream_next[s] + 48'($urandom_range(64)), int'($urandom_range(20)),
                                       EXPECT_MISS, 0));
                end else if (pick < 82) begin
                    opcode = 3'($urandom_range(7, 3));
                    void'(push_command(opcode, {$urandom, $urandom}, int'($urandom_range(65535)), EXPECT_ANY, 0));
                end else if (pick < 85) begin
                    lba = 48'h2000_0000_0000 - 48'($urandom_range(40));
                    void'(push_read(lba, int'($urandom_range(60))));
                end else begin
                    lba = {3'b000, 13'($urandom), $urandom};
                    void'(push_read(lba, int'($urandom_range(40))));
                end
                while (host_queue.size() > 6) @(posedge clk);
                if (gap_max > 0) wait_cycles(int'($urandom_range(gap_max)));
            end
        endtask

        function automatic void random_backends(int latency_high, int ready_low, int gap_high);
            for (int n = 0; n < 8; n++) begin
                latency_min[n] = 1 + int'($urandom_range(8));
                latency_max[n] = latency_min[n] + int'($urandom_range(latency_high));
                ready_percent[n] = ready_low + int'($urandom_range(100 - ready_low));
                gap_percent[n] = int'($urandom_range(gap_high));
            end
        endfunction

        // ========================================================================
        // Run set-up
        // ========================================================================

        task automatic start_run(bit random_start, bit power_up = 0);
            checks_on = 0;
            ahb_checks = 0;
            host_enable = 0;
            backends_default();
            mirror_clear();
            counts_clear();
            host_counts_clear();
            check_duplicates = 0;
            check_queued = 0;
            check_victim_order = 0;
            read_ahead_closed = 0;
            timeout_low = 0;
            timeout_high = 0;
            expect_late = -1;
            expect_timeouts = -1;
            expect_evictions_exact = 0;
            fill_timing_clear();
            hd_ready_percent = 100;
            mf_ready_percent = 100;
            hd_budget = -1;
            host_max_live = 0;
            for (int p = 0; p < 4; p++) begin
                hd_phase_first[p] = -1;
                hd_phase_beats[p] = 0;
            end

            if (random_start) begin
                // run from whatever state the design starts in, with junk on its inputs
                rst_n_next = 1'b1; -> rst_n_event;
                hresetn_next = 1'b1; -> hresetn_event;
                hd_ready_percent = 50;
                mf_ready_percent = 50;
                for (int n = 0; n < 8; n++) ready_percent[n] = 50;
                host_junk = 1;
                repeat (30) @(posedge clk);
                core_reset_taken();
                fork
                    core_reset(8.0);
                    begin
                        #0.2;
                        hresetn_next = 1'b0; -> hresetn_event;
                        #8.0;
                        hresetn_next = 1'b1; -> hresetn_event;
                    end
                    begin
                        wait (!rst_n);
                        host_junk = 0;
                    end
                join
                hd_ready_percent = 100;
                mf_ready_percent = 100;
                for (int n = 0; n < 8; n++) ready_percent[n] = 100;
                checks_on = 1;
                ahb_checks = 1;
            end else if (power_up) begin
                // both resets have just fallen, and rise together at their minimum length
                checks_on = 1;
                ahb_checks = 1;
                host_enable = 1;
                #8.0;
                rst_n_next = 1'b1; -> rst_n_event;
                hresetn_next = 1'b1; -> hresetn_event;
            end else begin
                rst_n_next = 1'b0; -> rst_n_event;
                hresetn_next = 1'b0; -> hresetn_event;
                repeat (4) @(posedge clk);
                checks_on = 1;
                ahb_checks = 1;
                #16.3;
                hresetn_next = 1'b1; -> hresetn_event;
                #1.1;
                rst_n_next = 1'b1; -> rst_n_event;
            end
            core_reset_taken();
            repeat (30) @(posedge clk);
            if (link_up !== 8'hFF || hc_link_up !== 1'b1) begin
                fail($sformatf("link_up %b hc_link_up %b 30 cycles after reset", link_up, hc_link_up));
            end
            host_enable = 1;
        endtask

        // every run ends with the same statistics and table checks at a quiet block
        task automatic finish_run(bit windows_exact);
            wait_quiet();
            check_statistics();
            check_stream_table(windows_exact);
            for (int n = 0; n < 8; n++) begin
                if (backend_credits[n] != 8) begin
                    fail($sformatf("back end %0d holds %0d credits at a quiet block, expected 8", n, backend_credits[n]));
                end
            end
        endtask

        // ========================================================================
        // Helpers for directed cases
        // ========================================================================

        // a sector the mirror holds valid in slice n, below limit, or all ones
        function automatic logic [47:0] valid_sector(int n, logic [47:0] low, logic [47:0] high);
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_state[n][s] == SLOT_VALID && !slot_stale[n][s] &&
                    slot_lba[n][s] >= low && slot_lba[n][s] < high) return slot_lba[n][s];
            end
            return '1;
        endfunction

        // a stripe unit whose eight sectors the mirror holds valid in slice n, or all ones
        function automatic logic [47:0] valid_unit(int n, logic [47:0] low, logic [47:0] high);
            logic [47:0] lba;
            int          s;
            bit          whole;
            for (lba = low & ~48'd7; lba < high; lba += 48'd8) begin
                if (owner_slice(lba) != n) continue;
                whole = 1;
                for (int i = 0; i < 8; i++) begin
                    s = mirror_find(lba + 48'(i));
                    if (s < 0 || slot_state[n][s] != SLOT_VALID) whole = 0;
                end
                if (whole) return lba;
            end
            return '1;
        endfunction

        function automatic void order_fill(logic [47:0] lba, fill_kind_t kind, int value, bit requeue = 0);
            order_t order;
            order.backend = owner_slice(lba);
            order.lba = lba;
            order.kind = kind;
            order.value = value;
            order.slot = 0;
            order.stray = 0;
            order.requeue = requeue;
            orders.push_back(order);
        endfunction

        // a fill for a slot that is not pending, normal unless a shorter kind is given
        function automatic void order_stray(int backend, int slot, logic [47:0] lba,
                                            fill_kind_t kind = FILL_NORMAL, int value = 0);
            order_t order;
            order.backend = backend;
            order.lba = lba;
            order.kind = kind;
            order.value = value;
            order.slot = slot;
            order.stray = 1;
            order.requeue = 0;
            orders.push_back(order);
        endfunction

        task automatic wait_requested(logic [47:0] lba, int limit = 400);
            repeat (limit) begin
                if (mirror_find(lba) >= 0) return;
                @(posedge clk);
            end
            fail($sformatf("no read-ahead request for LBA %h within %0d cycles", lba, limit));
        endtask

        // mark sectors stale in the mirror where the test knows they timed out
        function automatic void mirror_timed_out(logic [47:0] low, int count);
            int s;
            for (int i = 0; i < count; i++) begin
                s = mirror_find(low + 48'(i));
                if (s >= 0) slot_stale[owner_slice(low + 48'(i))][s] = 1;
            end
        endfunction

        // read-ahead off and drained, so that the mirror predicts every lookup
        task automatic close_read_ahead();
            reg_write(REG_CTRL, 32'd0);
            wait_quiet();
            read_ahead_closed = 1;
            check_duplicates = 1;
            check_queued = 1;
        endtask

        task automatic open_read_ahead();
            read_ahead_closed = 0;
            reg_write(REG_CTRL, 32'd1);
        endtask

        // Eight sectors of stray fills at every back end at once. No slot is
        // pending, so each beat leaves the fill buffer in the cycle in which
        // it reaches the head, and the credit loop alone sets the rate.
        function automatic void order_long_fills(logic [47:0] base);
            for (int n = 0; n < 8; n++) begin
                for (int k = 0; k < 8; k++) order_stray(n, k, base + 48'(64 * n + k));
            end
        endfunction

        task automatic long_fills(bit report);
            longint beats [8];
            real    rate;
            real    slowest;
            int     longest;

            fill_timing_clear();
            for (int n = 0; n < 8; n++) beats[n] = fill_beats[n];
            order_long_fills(48'h0000_0B00_0000);
            wait_quiet(50);
            slowest = 1.0;
            longest = 0;
            for (int n = 0; n < 8; n++) begin
                beats[n] = fill_beats[n] - beats[n];
                if (beats[n] != 256 || fill_first_cycle[n] < 0) begin
                    fail($sformatf("back end %0d sent %0d beats of its long fills, expected 256", n, beats[n]));
                    continue;
                end
                rate = real'(beats[n]) / real'(fill_last_cycle[n] - fill_first_cycle[n] + 1);
                if (rate < slowest) slowest = rate;
                if (credit_loop[n] > longest) longest = credit_loop[n];
                if (credit_waits[n] != 0 || rate < 1.0) begin
                    fail($sformatf("back end %0d: long fills at %0.4f beats a cycle, %0d cycles waiting for a credit",
                                   n, rate, credit_waits[n]));
                end
                if (credit_loop[n] != FILL_CREDIT_LOOP) begin
                    fail($sformatf("back end %0d: credit counted %0d cycles after its beat on an idle link, expected %0d",
                                   n, credit_loop[n], FILL_CREDIT_LOOP));
                end
            end
            if (report) begin
                $display("FIGURE fill_beats_per_cycle %0.4f", slowest);
                $display("FIGURE fill_credit_loop_cycles %0d", longest);
            end
        endtask

        // A core reset in the middle of long fills leaves beats in the fill
        // stages and buffers. Each link must still come back with exactly
        // eight credits, which the back ends check, and run as before.
        task automatic reset_in_long_fills();
            order_long_fills(48'h0000_0C00_0000);
            wait_cycles(40);
            if (fl_valid !== 8'hFF) fail($sformatf("fl_valid %b before the core reset, expected every back end filling",
                                                   fl_valid));
            restart_core(0);
            long_fills(0);
        endtask

        // Sustained hits of a stream of commands of length sectors, one a
        // stripe unit, from first on. A command is offered once the
        // read-ahead has requested its sectors, and no more commands are live
        // than the extra ones plus one beyond the commands that the stream's
        // window reads ahead, and at most limit. With a window of one or two
        // commands, as at SLOTS = 8, each command then still hits and hd_
        // never waits for one.
        task automatic stream_hits(logic [47:0] first, int count, int length, int extra, int limit, int phase);
            int window;
            window = 0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (model.valid[e] && model.confirmed[e] && model.start[e] == first - 48'd8) window = model.window[e];
            end
            if (window < length) fail($sformatf("the stream before LBA %h reads ahead %0d sectors, not a command",
                                                first, window));
            host_max_live = extra + 1 + window / length;
            if (host_max_live > limit) host_max_live = limit;
            for (int i = 0; i < count; i++) begin
                wait_requested(first + 48'(8 * i + length - 1), 2000);
                void'(push_read(first + 48'(8 * i), length - 1, EXPECT_HIT, phase));
            end
        endtask

        function automatic real phase_rate(int phase);
            if (hd_phase_first[phase] < 0) return 0.0;
            return real'(hd_phase_beats[phase]) / real'(hd_phase_last[phase] - hd_phase_first[phase] + 1);
        endfunction

        // ========================================================================
        // Command rate
        // ========================================================================

        function automatic string rate_case_name(int kind);
            case (kind)
                0:       return "4 KiB misses in one slice";
                1:       return "4 KiB misses at random LBAs";
                2:       return "4 KiB misses in consecutive stripe units";
                3:       return "READ_FUA of up to 8 sectors";
                4:       return "READs of up to 8 sectors at or above 2^45";
                5:       return "eight 4 KiB misses in consecutive stripe units, then eight READ_FUA";
                6:       return "4 KiB misses and READ_FUA of up to 8 sectors at random";
                default: return "4 KiB misses and READs of up to 8 sectors at or above 2^45 at random";
            endcase
        endfunction

        // Commands of one case offered back to back, every sector a miss. The
        // rate is taken from the accept of command RATE_SETTLE on, once the
        // intake queue has filled.
        task automatic rate_case(int kind, output real rate);
            logic [2:0]  opcode;
            logic [47:0] lba;
            int          count;
            longint      first;
            longint      last;
            int          taken;

            wait_quiet(50);
            accept_cycles.delete();
            accept_phase.delete();
            for (int i = 0; i < RATE_COMMANDS; i++) begin
                opcode = OP_READ;
                count = 7;
                case (kind)
                    0: lba = 48'h0010_0000_0000 + 48'(64 * i);
                    1: lba = 48'h0020_0000_0000 + 48'($urandom_range(32'h3FFF_FFFF));
                    2: lba = 48'h0030_0000_0000 + 48'(8 * i);
                    3: begin
                        opcode = OP_READ_FUA;
                        count = int'($urandom_range(7));
                        lba = {3'b000, 13'($urandom), $urandom};
                    end
                    4: begin
                        count = int'($urandom_range(7));
                        lba = {3'($urandom_range(7, 1)), 13'($urandom), $urandom};
                    end
                    // groups of sixteen: eight READs in consecutive stripe
                    // units, then eight one-sector READ_FUA
                    5: begin
                        if ((i % 16) < 8) begin
                            lba = 48'h0040_0000_0000 + 48'(8 * ((i / 16) * 8 + i % 16));
                        end else begin
                            opcode = OP_READ_FUA;
                            count = 0;
                            lba = {3'b000, 13'($urandom), $urandom};
                        end
                    end
                    // a 4 KiB miss or a forwarded command, drawn for each
                    default: begin
                        lba = {3'b000, 13'($urandom), $urandom};
                        if ($urandom_range(1) == 1) begin
                            count = int'($urandom_range(7));
                            if (kind == 6) opcode = OP_READ_FUA;
                            else lba = {3'($urandom_range(7, 1)), 13'($urandom), $urandom};
                        end
                    end
                endcase
                void'(push_command(opcode, lba, count, EXPECT_MISS, 2));
            end
            wait_commands();

            first = -1;
            last = 0;
            taken = 0;
            foreach (accept_cycles[i]) begin
                if (accept_phase[i] != 2) continue;
                taken++;
                if (taken <= RATE_SETTLE) continue;
                if (first < 0) first = accept_cycles[i];
                last = accept_cycles[i];
            end
            rate = 0.0;
            if (taken != RATE_COMMANDS) fail($sformatf("%s: %0d of %0d commands taken", rate_case_name(kind),
                                                       taken, RATE_COMMANDS));
            else rate = real'(taken - RATE_SETTLE) / real'(last - first + 1);
        endtask

        // lowest rate over the cases, with read-ahead closed and both outputs ready
        task automatic command_rate();
            real rate;
            real lowest;

            hd_ready_percent = 100;
            mf_ready_percent = 100;
            hd_budget = -1;
            host_max_live = 0;
            close_read_ahead();
            lowest = 1.0;
            for (int kind = 0; kind < RATE_CASES; kind++) begin
                rate_case(kind, rate);
                note($sformatf("%s: %0.4f commands a cycle", rate_case_name(kind), rate));
                if (rate < 0.99) fail($sformatf("%s taken at %0.4f commands a cycle", rate_case_name(kind), rate));
                if (rate < lowest) lowest = rate;
            end
            $display("FIGURE commands_per_cycle %0.4f", lowest);
        endtask

        // ========================================================================
        // Stream table after a reset
        // ========================================================================

        // Every entry must read 0, the first one at the reset value of
        // STREAM_SEL. Mismatches are counted into one failure, so that the
        // run goes on.
        task automatic stream_info_cleared(string when);
            logic [31:0] value;
            int          response;
            int          wrong;
            int          first_wrong;
            logic [31:0] first_value;

            wrong = 0;
            first_wrong = -1;
            first_value = '0;
            for (int e = -1; e < ENTRIES; e++) begin
                if (e >= 0) reg_write(REG_STREAM_SEL, e);
                else reg_expect(REG_STREAM_SEL, 32'd0, 32'h1F, $sformatf("STREAM_SEL %s", when));
                ahb_read(REG_STREAM_INFO, value, response);
                if (response != RESPONSE_OKAY) begin
                    fail($sformatf("STREAM_INFO %s: response %0d", when, response));
                end else if (value != 32'd0) begin
                    if (wrong == 0) begin
                        first_wrong = (e < 0) ? 0 : e;
                        first_value = value;
                    end
                    wrong++;
                end
            end
            if (wrong != 0) begin
                fail($sformatf("STREAM_INFO %s: %0d of %0d reads not 0, entry %0d reads %h", when, wrong,
                               ENTRIES + 1, first_wrong, first_value));
            end
        endtask

        // Streams are confirmed and shown with their windows, and the core
        // is reset while their next commands are in flight. STREAM_SEL is
        // left at the last of them, and no command follows the reset before
        // the table has been read.
        task automatic stream_info_after_reset();
            logic [31:0] value;
            int          response;
            int          shown;

            streams_setup(48'h0000_0D80_0000);
            for (int r = 0; r < 4; r++) begin
                for (int s = 0; s < 4; s++) begin
                    void'(push_read(stream_next[s], stream_length[s] - 1));
                    stream_next[s] += 48'(stream_stride[s]);
                end
            end
            wait_commands();

            shown = 0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (!model.valid[e] || !model.confirmed[e]) continue;
                reg_write(REG_STREAM_SEL, e);
                ahb_read(REG_STREAM_INFO, value, response);
                if (response == RESPONSE_OKAY && value[1:0] == 2'b11 && value[15:8] != 8'd0) shown++;
            end
            if (shown == 0) fail("no confirmed stream with a window shown before the core reset");

            for (int r = 0; r < 6; r++) begin
                for (int s = 0; s < 4; s++) begin
                    void'(push_read(stream_next[s], stream_length[s] - 1));
                    stream_next[s] += 48'(stream_stride[s]);
                end
            end
            wait (host_queue.size() == 0);
            if (commands.size() == 0) fail("no command in flight at the core reset");
            restart_core(0);
            stream_info_cleared("after a core reset in mid-traffic");
        endtask

        // ========================================================================
        // Runs
        // ========================================================================

        task automatic test_workload();
            logic [47:0] base;
            logic [47:0] lba;
            logic [12:0] tag;
            int          worst;
            real         rate;

            start_run(0);
            stream_info_cleared("after power-up");
            long_fills(1);
            reg_write(REG_WINDOW, 32'h0830_0430);
            check_victim_order = 1;
            expect_evictions_exact = 1;

            // warm one sequential stream over every slice
            base = 48'h0000_0100_0000;
            for (int i = 0; i < 16; i++) void'(push_read(base + 48'(8 * i), 7));
            wait_quiet();

            // sustained hits, up to three commands in flight
            // The stream runs on until every slice has reused each of its slots.
            stream_hits(base + 48'd128, 120, 8, 0, 3, 1);
            wait_commands();
            host_max_live = 0;
            rate = phase_rate(1);
            $display("FIGURE hit_beats_per_cycle %0.4f", rate);
            if (rate < 0.99) fail($sformatf("hit phase gave %0.4f beats per cycle", rate));

            // read-ahead stops, so that no read below trains a stream
            reg_write(REG_CTRL, 32'd0);
            wait_quiet();

            // hit latency on an idle block, in every slice
            worst = 0;
            for (int n = 0; n < 8; n++) begin
                lba = valid_sector(n, base, base + 48'h1000);
                if (lba == '1) begin
                    fail($sformatf("no valid sector in slice %0d for the latency check", n));
                    continue;
                end
                wait_quiet(100);
                tag = push_read(lba, 0, EXPECT_HIT);
                wait_commands();
                if (!latency_of.exists(int'(tag))) continue;
                note($sformatf("hit latency in slice %0d: %0d cycles", n, latency_of[int'(tag)]));
                if (latency_of[int'(tag)] != 10) begin
                    fail($sformatf("hit latency in slice %0d is %0d cycles, the specification gives 10",
                                   n, latency_of[int'(tag)]));
                end
                if (latency_of[int'(tag)] > worst) worst = latency_of[int'(tag)];
            end
            $display("FIGURE hit_latency_cycles %0d", worst);

            // reads queued behind a stalled hd_ wait for read-queue credits
            // Ten one-sector reads of a stripe unit are two more than the
            // eight entries of its slice, so the last must be held at the top
            // until the first have left, in every slice.
            hd_budget = 0;
            for (int n = 0; n < 8; n++) begin
                lba = valid_unit(n, base, base + 48'h1000);
                if (lba == '1) begin
                    fail($sformatf("no valid stripe unit in slice %0d for the credit check", n));
                    continue;
                end
                for (int r = 0; r < 10; r++) void'(push_read(lba + 48'(r % 8), 0, EXPECT_HIT));
            end
            wait_cycles(200);
            hd_budget = -1;
            wait_commands();

            output_stall_patterns(base);

            command_rate();

            finish_run(0);
            $display("FIGURE cycles %0d", cycle);
        endtask

        // ========================================================================
        // Output stall patterns
        // ========================================================================

        // cycles that hd_ready stays low at one beat, or -1 to toggle it
        function automatic int hd_stall_plan(int sector, int beat);
            case (sector % 4)
                0:       return (beat == 8) ? 1 : ((beat == 20) ? 12 : 0);
                1:       return -1;
                2:       return (beat == 0 || beat == 15 || beat == 31) ? 2 : 0;
                default: return (beat == 0 || beat == 15 || beat == 31) ? 7 : 0;
            endcase
        endfunction

        // cycles that mf_ready stays low at one run of a burst, or -1 to toggle it
        function automatic int mf_stall_plan(int run, int count);
            if (run == 0 || run == count / 2 || run == count - 1) return 4;
            if (run == 2) return 1;
            if (run == 4) return 16;
            if (run > 5 && run < count / 2) return -1;
            return 0;
        endfunction

        // Hits of two stripe units and a burst of misses leave while hd_ready
        // and mf_ready follow the plans above. The ready percentages are set
        // just after an edge, so that the host driver applies them at the
        // next one. The scoreboard checks every beat and run, and this loop
        // checks the order of runs per source. A stall of two or more cycles
        // inside a sector, or before a run that is not the last, must end
        // with no gap, because the next word already waits in the spare
        // register.
        task automatic output_stall_patterns(logic [47:0] base);
            logic [47:0]   unit;
            logic [47:0]   lba;
            int            length;
            bit            whole;
            bit            missed[$];
            run_t          expected[$];
            command_record record;
            longint        started;
            int            beats;
            int            runs;
            int            moved     [2];
            int            held      [2];
            longint        last_cycle [2];
            logic [47:0]   last_lba   [2];
            int            plan;
            bit            valid;
            bit            taken;
            bit            ready;
            bit            gap_due    [2];
            int            resumed    [2];
            int            resumes    [2];

            wait_quiet(50);

            // hits in slices 1 and 2, then misses from issue groups and whole commands
            for (int n = 1; n < 3; n++) begin
                unit = valid_unit(n, base, base + 48'h1000);
                if (unit == '1) begin
                    fail($sformatf("no valid stripe unit in slice %0d for the stall patterns", n));
                    return;
                end
                void'(push_read(unit, 7, EXPECT_HIT));
            end
            beats = 16 * 32;
            runs = 0;
            for (int i = 0; i < 8; i++) begin
                whole = i % 2;
                lba = 48'h0000_2600_0000 + 48'(i) * 48'h1000;
                length = whole ? 20 : 24;
                void'(push_command(whole ? OP_READ_FUA : OP_READ, lba, length - 1, EXPECT_MISS, 0));
                missed.delete();
                for (int k = 0; k < length; k++) missed.push_back(1);
                expected_runs(lba, length, whole, missed, expected);
                runs += expected.size();
            end

            resumes = '{0, 0};
            for (int g = 0; g < beats; g++) begin
                if (g % 32 != 31 && hd_stall_plan(g / 32, g % 32) >= 2) resumes[0]++;
            end
            for (int r = 0; r < runs - 1; r++) begin
                if (mf_stall_plan(r, runs) >= 2) resumes[1]++;
            end

            moved = '{0, 0};
            held = '{0, 0};
            last_cycle = '{-1, -1};
            last_lba = '{0, 0};
            gap_due = '{0, 0};
            resumed = '{0, 0};
            started = cycle;
            while (moved[0] < beats || moved[1] < runs) begin
                @(posedge clk);
                #0.1;
                if (gap_due[0] && !hd_valid) fail("hd_valid low in the cycle after a stall inside a sector ended");
                if (gap_due[1] && !mf_valid) fail("mf_valid low in the cycle after a stall before a later run ended");
                gap_due = '{0, 0};

                // lane 0 is hd_, lane 1 is mf_
                for (int lane = 0; lane < 2; lane++) begin
                    valid = lane ? mf_valid : hd_valid;
                    ready = lane ? mf_ready : hd_ready;
                    taken = valid && ready;
                    if (taken && held[lane] >= 2 && (lane ? moved[1] < runs - 1 : !hd_last)) begin
                        gap_due[lane] = 1;
                        resumed[lane]++;
                    end
                    if (taken && lane == 1 && commands.exists(int'(mf_tag))) begin
                        record = commands[int'(mf_tag)];
                        if (record.accepted < last_cycle[record.whole] ||
                            (record.accepted == last_cycle[record.whole] && mf_lba <= last_lba[record.whole])) begin
                            fail($sformatf("mf_ run of tag %0d at LBA %h left out of order", mf_tag, mf_lba));
                        end
                        last_cycle[record.whole] = record.accepted;
                        last_lba[record.whole] = mf_lba;
                    end
                    if (taken) begin
                        moved[lane]++;
                        held[lane] = 0;
                    end else if (valid) begin
                        held[lane]++;
                    end

                    plan = lane ? mf_stall_plan(moved[1], runs) : hd_stall_plan(moved[0] / 32, moved[0] % 32);
                    if (moved[lane] >= (lane ? runs : beats)) ready = 1;
                    else if (plan < 0) ready = !ready;
                    else ready = held[lane] >= plan;
                    if (lane == 0) hd_ready_percent = ready ? 100 : 0;
                    else mf_ready_percent = ready ? 100 : 0;
                end

                if (cycle - started > 6000) begin
                    fail($sformatf("stall patterns: %0d of %0d beats and %0d of %0d runs left in 6000 cycles",
                                   moved[0], beats, moved[1], runs));
                    break;
                end
            end
            hd_ready_percent = 100;
            mf_ready_percent = 100;
            wait_commands();

            if (resumed != resumes) begin
                fail($sformatf("stall patterns: %0d and %0d stalls ended on hd_ and mf_ with words behind, the plans have %0d and %0d",
                               resumed[0], resumed[1], resumes[0], resumes[1]));
            end
            note($sformatf("stall patterns: %0d beats and %0d runs in %0d cycles", beats, runs, cycle - started));
        endtask

        task automatic test_random(int seed);
            start_run(0);
            random_backends(150, 60, 20);
            error_percent = 3;
            hd_ready_percent = 80;
            mf_ready_percent = 75;
            expect_timeouts = 0;
            reg_write(REG_WINDOW, {8'(1 + $urandom_range(7)), 8'(16 + $urandom_range(40)), 8'(1 + $urandom_range(3)),
                                   8'(4 + $urandom_range(40))});
            reg_write(REG_TICK, 32'h0000_3FFF);
            streams_setup(48'h0000_0200_0000 + 48'(seed) * 48'h100_0000);

            random_traffic(250, 3);
            wait_quiet();
            check_statistics();

            // counters restart from zero
            reg_write(REG_STAT_CLEAR, 32'd1);
            check_statistics();

            // read-ahead off for a while, then on again
            reg_write(REG_CTRL, 32'd0);
            random_traffic(80, 3);
            reg_write(REG_CTRL, 32'd1);
            random_traffic(200, 2);
            finish_run(0);
        endtask

        task automatic test_slow_fill();
            logic [47:0] stream_b;
            logic [47:0] stream_a;
            logic [12:0] tag;
            real         rate;
            logic [31:0] late;
            int          response;
            int          length;

            start_run(0);
            reg_write(REG_WINDOW, 32'h0830_0430);

            // Both streams read commands of length sectors, a stripe row
            // apart. At SLOTS = 8 they read half a stripe unit, so that A's
            // parked sectors and B's read-ahead share the slots of a slice.
            length = (SLOTS < 16) ? SLOTS / 2 : 8;

            // Every back end refuses requests while stream B's first read-ahead
            // is inserted, so that each slice holds a request on ra_ with more
            // slots waiting behind it, and the request must not change.
            stream_b = 48'h0000_0300_0000;
            for (int n = 0; n < 8; n++) ready_percent[n] = 0;
            for (int i = 0; i < 16; i++) void'(push_read(stream_b + 48'(8 * i), length - 1));
            wait_cycles(300);
            for (int n = 0; n < 8; n++) ready_percent[n] = 100;
            wait_quiet();

            // stream A's read-ahead waits on a fill that is held back
            stream_a = 48'h0000_0500_0000 + 48'd16;
            hold_range(stream_a + 48'd24, stream_a + 48'(24 + length));
            for (int i = 0; i < 3; i++) void'(push_read(stream_a + 48'(8 * i), length - 1));
            wait_quiet();
            tag = push_read(stream_a + 48'd24, length - 1, EXPECT_HIT);

            // stream B keeps hitting while A is parked
            stream_hits(stream_b + 48'd128, 30, length, 1, 4, 1);
            while (host_queue.size() != 0 || commands.size() > 1) @(posedge clk);
            host_max_live = 0;
            rate = phase_rate(1);
            note($sformatf("hits beside a parked read: %0.4f beats per cycle", rate));
            if (rate < 0.99) fail($sformatf("hd_ gave %0.4f beats per cycle beside a parked read", rate));
            if (!commands.exists(int'(tag))) fail("the parked read left previous its fill was released");

            holds_released = 1;
            wait_commands();
            ahb_read(REG_SECT_LATE, late, response);
            if (late < length) fail($sformatf("SECT_LATE reads %0d, the parked read had %0d late sectors", late, length));
            finish_run(0);
        endtask

        task automatic test_queued_reads(int slice);
            logic [47:0] start;
            logic [47:0] target;
            logic [47:0] other;
            int          entry;

            start_run(0);
            reg_write(REG_WINDOW, 32'h0830_0430);

            // cold reads take entries 0 to 3, so that the streams below have bit 2 set
            for (int i = 0; i < 4; i++) void'(push_read(48'h0000_3000_0000 + 48'(i) * 48'h100_0000, 0));

            // a stride of one stripe row keeps every insert in one slice and fills it
            start = 48'h0000_0600_0000 + 48'(8 * slice);
            for (int i = 0; i < 3; i++) void'(push_read(start + 48'(64 * i), 7));
            wait_quiet();
            if (valid_sector(slice, start, start + 48'h1000) == '1) begin
                fail($sformatf("slice %0d holds no read-ahead sectors", slice));
            end

            check_queued = 1;
            check_duplicates = 1;
            expect_evictions_exact = 1;
            expect_late = 0;

            // three reads queue on one slot; the first completes, then inserts need victims
            hd_budget = 0;
            target = start + 48'd192;
            for (int i = 0; i < 3; i++) void'(push_read(target, 0, EXPECT_PREDICT));
            void'(push_read(start + 48'd256, 0, EXPECT_PREDICT));
            wait_cycles(60);
            hd_budget = 32;
            wait_cycles(200);
            void'(push_read(start + 48'd320, 0, EXPECT_PREDICT));
            void'(push_read(start + 48'd384, 0, EXPECT_PREDICT));
            wait_cycles(400);
            hd_budget = -1;
            wait_commands();
            wait_quiet();

            // A second stream in the same slice takes every slot. Its inserts
            // evict unread sectors, and each unused eviction lowers the window
            // of the entry that inserted the slot, down to a minimum of 0.
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'd64});
            other = 48'h0000_0680_0000 + 48'(8 * slice);
            for (int i = 0; i < 3; i++) void'(push_read(other + 48'(64 * i), 7));
            wait_quiet();
            if (unused_evicted.size() == 0) fail("the second stream evicted no unused slot");
            foreach (unused_evicted[i]) begin
                entry = -1;
                for (int e = 0; e < ENTRIES; e++) begin
                    if (model.valid[e] && model.confirmed[e] && model.stride[e] == 64 &&
                        (unused_evicted[i] < other) == (model.start[e] < other)) entry = e;
                end
                if (entry < 0 || unused_evicted[i] < start) begin
                    fail($sformatf("unused eviction of LBA %h, which neither stream inserted", unused_evicted[i]));
                end else begin
                    void'(model.unused_eviction(entry, model.generation[entry]));
                end
            end
            check_stream_table(1);
            finish_run(1);
        endtask

        // Two reads parked on held fills take entries 0 to 7 and 8 to 15 of
        // every slice, so that each upper entry is allocated by its rank
        // among the free entries of a half-full queue. Then a one-sector read
        // parks in entry 0, so that the last two sectors of a stripe unit
        // take entries 1 and 2 at ranks 0 and 1, and seven sectors of the
        // next unit take entries 3 to 9 at ranks 0 to 6.
        // A window of 16 holds two stripe units in each slice. Where the
        // model clamps it to the 8 slots of a slice, as at SLOTS = 8, both
        // reads take the one unit, whose slots then hold two reads each.
        task automatic upper_entries_by_rank();
            logic [47:0] trained [8];
            logic [47:0] offset;
            int          second;

            start_run(0);
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'd16});
            second = (model.clamp(16) >= 16) ? 64 : 0;
            for (int n = 0; n < 8; n++) begin
                trained[n] = 48'h0000_1600_0000 + 48'(n) * 48'h1_0000 + 48'(8 * n);
                hold_range(trained[n] + 48'd192, trained[n] + 48'd264);
            end
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(trained[n] + 48'(64 * r), 7));
            end
            for (int n = 0; n < 8; n++) wait_requested(trained[n] + 48'(199 + second), 1000);
            for (int n = 0; n < 8; n++) begin
                void'(push_read(trained[n] + 48'd192, 7, EXPECT_LATE));
                void'(push_read(trained[n] + 48'(192 + second), 7, EXPECT_LATE));
            end
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(40);
            holds_released = 1;
            wait_commands();

            // ranks from a queue with entry 0 taken
            wait_quiet();
            for (int n = 0; n < 8; n++) begin
                offset = trained[n] + 48'h8_0000;
                hold_range(offset + 48'd192, offset + 48'd264);
            end
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(trained[n] + 48'h8_0000 + 48'(64 * r), 7));
            end
            for (int n = 0; n < 8; n++) wait_requested(trained[n] + 48'h8_0000 + 48'(199 + second), 1000);
            for (int n = 0; n < 8; n++) begin
                offset = trained[n] + 48'h8_0000;
                void'(push_read(offset + 48'd192, 0, EXPECT_LATE));
                void'(push_read(offset + 48'd198, 1, EXPECT_LATE));
                void'(push_read(offset + 48'(193 + second), 6, EXPECT_LATE));
            end
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(40);
            holds_released = 1;
            wait_commands(4000);
            finish_run(0);
        endtask

        // Every slot of slices 0 and 1 is filled, and eight slots of each in
        // turn hold reads queued behind a stalled hd_ while a new stream in
        // the slice takes victims, which must pass over those slots. Two
        // slices keep the run short, as hd_ takes every queued sector. The
        // bypass read keeps its credit until its last beat, so eight slots a
        // round leave the eight credits that the new stream's reads need.
        // Read-ahead is off while the reads go in, so that no insert takes
        // the slot of a read between its prediction and its lookup. At
        // SLOTS = 8 a round holds half the slots, and the new stream's window
        // is the other half, so that every insert still finds a victim.
        task automatic busy_slots_against_victims();
            logic [47:0] filling [2];
            logic [47:0] taking;
            int unsigned requested;
            int          still;
            int          slot;
            int          busy;
            int          window;

            busy = (SLOTS < 16) ? SLOTS / 2 : 8;
            window = (SLOTS - busy < 16) ? SLOTS - busy : 16;
            start_run(0);
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'(SLOTS)});
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 2; n++) begin
                    filling[n] = 48'h0000_1680_0000 + 48'(n) * 48'h1_0000 + 48'(8 * n);
                    void'(push_read(filling[n] + 48'(64 * r), 7));
                end
            end
            wait_request_count(2 * SLOTS, SLOTS * 80);
            wait_quiet();
            check_queued = 1;
            check_duplicates = 1;
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'(window)});

            for (int g = 0; g < SLOTS / busy; g++) begin
                // reads on the busy slots of round g
                reg_write(REG_CTRL, 32'd0);
                read_ahead_closed = 1;
                hd_budget = 0;
                for (int k = 0; k < busy; k++) begin
                    slot = busy * g + k;
                    for (int n = 0; n < 2; n++) begin
                        if (slot_state[n][slot] == SLOT_VALID && !slot_stale[n][slot]) begin
                            void'(push_read(slot_lba[n][slot], 0, EXPECT_PREDICT));
                        end
                    end
                end
                while (host_queue.size() != 0) @(posedge clk);
                wait_cycles(20);

                // sixteen inserts a slice, the window
                read_ahead_closed = 0;
                reg_write(REG_CTRL, 32'd1);
                requested = count_requests;
                for (int r = 0; r < 3; r++) begin
                    for (int n = 0; n < 2; n++) begin
                        taking = filling[n] + 48'(g + 1) * 48'h10_0000;
                        void'(push_read(taking + 48'(64 * r), 7));
                    end
                end
                wait_request_count(requested + 2 * window, 4000);
                still = 0;
                while (still < 100) begin
                    @(posedge clk);
                    if (backends_quiet() && links_idle) still++;
                    else still = 0;
                end

                hd_budget = -1;
                wait_commands();
                wait_quiet();
            end
            finish_run(0);
        endtask

        task automatic test_fill_timeout();
            logic [47:0] errored;
            logic [47:0] never;
            logic [47:0] late;
            int          span;
            int          free_slot;

            start_run(0);
            expect_timeouts = 0;

            // each stream reads ahead one stripe unit in every slice
            span = (SLOTS < 64) ? SLOTS : 64;
            reg_write(REG_WINDOW, {8'd8, 8'(span), 8'd4, 8'(span)});

            // error and short fills under parked reads
            errored = 48'h0000_0700_0000;
            hold_range(errored + 48'd24, errored + 48'(24 + span));
            for (int i = 0; i < 3; i++) void'(push_read(errored + 48'(8 * i), 7));
            wait_quiet();
            void'(push_read(errored + 48'd24, span - 1, EXPECT_LATE));

            // The read changes the stream's length, so the issuer restarts one
            // stride on and inserts the whole window again, ending with the
            // stripe unit above the held range. An insert that follows its
            // sector's error fill takes a new slot, whose held request no order
            // releases, so the orders wait for the last of these inserts.
            wait_requested(errored + 48'(24 + span + 7), 1000);
            for (int i = 24; i < 24 + span; i++) begin
                order_fill(errored + 48'(i), (i % 2) ? FILL_SHORT_AT : FILL_ERROR_AT, (i % 2) ? i % 31 : i % 32);
            end
            wait_commands();
            wait_quiet();

            // fills that never come or come after the time-out, with a short tick
            // A slot times out at the fourth tick after its allocation, so its
            // parked reads leave between three and four tick periods after the
            // request. The period of 256 cycles outlasts the 128 inserts, and
            // the upper bound leaves room for 128 forwards on mf_.
            // Below 64 slots the late stream starts span sectors further on,
            // so that its window falls in other slices than that of the
            // never stream, and no slice takes more pending sectors than it
            // has slots.
            reg_write(REG_TICK, 32'd255);
            never = 48'h0000_0800_0000;
            late = 48'h0000_0900_0000 + 48'(span % 64);
            for (int i = 24; i < 24 + span; i++) begin
                lba_policy[never + 48'(i)] = '{FILL_NEVER, 0};
                lba_policy[late + 48'(i)] = '{FILL_DELAY, 1300};
            end
            for (int i = 0; i < 3; i++) begin
                void'(push_read(never + 48'(8 * i), 7));
                void'(push_read(late + 48'(8 * i), 7));
            end
            for (int i = 24; i < 24 + span; i++) begin
                wait_requested(never + 48'(i), 1000);
                wait_requested(late + 48'(i), 1000);
            end
            reg_write(REG_CTRL, 32'd0);
            read_ahead_closed = 1;
            timeout_low = 3 * 256 - 8;
            timeout_high = 4 * 256 + 300;
            void'(push_read(never + 48'd24, span - 1, EXPECT_PREDICT));
            void'(push_read(late + 48'd24, span - 1, EXPECT_PREDICT));
            wait_commands(3000);
            timeout_high = 0;

            // the late fills land in their stale slots and are never returned
            wait_cycles(1400);
            mirror_timed_out(never + 48'd24, span);
            mirror_timed_out(late + 48'd24, span);
            expect_timeouts = 2 * span;
            expect_late = 3 * span;
            check_duplicates = 1;
            void'(push_read(never + 48'd20, span + 7, EXPECT_PREDICT));
            void'(push_read(late + 48'd22, span + 3, EXPECT_PREDICT));
            wait_commands();
            wait_quiet();
            check_statistics();

            // fill beats for a slot that is not pending are dropped
            free_slot = -1;
            for (int s = SLOTS - 1; s >= 0; s--) begin
                if (slot_state[5][s] == SLOT_FREE && free_slot < 0) free_slot = s;
            end
            if (free_slot >= 0) order_stray(5, free_slot, 48'h0000_0900_0028);
            wait_quiet();

            // the stale slots are reused with the next inserts
            // The default tick is restored first. At a 256-cycle tick the
            // read-ahead fills queued at one back end time out as well, and
            // TIMEOUT is to count the slots above and no others.
            read_ahead_closed = 0;
            reg_write(REG_TICK, TICK_RESET);
            reg_write(REG_CTRL, 32'd1);
            for (int i = 5; i < 16; i++) void'(push_read(late + 48'(8 * i), 7));
            wait_quiet();
            expect_late = -1;
            finish_run(0);

            restart_core();
            late_hit_meets_time_out(48'h0000_1300_0000);
            restart_core();
            every_slot_evicted_and_timed_out(48'h0000_1400_0000);
            finish_run(1);
            restart_core();
            mixed_sectors_in_every_entry(48'h0000_2700_0000);
            restart_core();
            timeouts_beside_stray_fills(48'h0000_1500_0000);
            finish_run(0);
        endtask

        // A read whose lookup finds a slot pending and whose result cycle
        // meets that slot's time-out must still be forwarded. A probe read on
        // a slot that times out at the fourth tick gives the phase of the
        // ticks, and at the fifth tick four slots in each slice time out in
        // turn. Their reads are spaced so that the lookup lies from 16 cycles
        // before to 15 cycles after each time-out, one offset a read.
        task automatic late_hit_meets_time_out(logic [47:0] base);
            logic [47:0] probe;
            logic [47:0] stream [8];
            logic [12:0] tag;
            int          period;
            longint      written;
            longint      forward;
            longint      start;
            int unsigned requested;
            logic [31:0] value;
            int          response;
            int          raised;

            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd1, 8'd4});
            probe = base + 48'h80_0000;
            for (int j = 0; j < 8; j++) lba_policy[probe + 48'(192 + j)] = '{FILL_NEVER, 0};
            for (int n = 0; n < 8; n++) begin
                stream[n] = base + 48'(n) * 48'h1_0000 + 48'(8 * n);
                for (int j = 0; j < 8; j++) lba_policy[stream[n] + 48'(192 + j)] = '{FILL_NEVER, 0};
            end

            for (int r = 0; r < 3; r++) void'(push_read(probe + 48'(64 * r), 7));
            wait_request_count(4, 400);
            tag = push_read(probe + 48'd192, 0, EXPECT_LATE);

            // The late hit raises the probe's window by the step, and its
            // one-sector commands take the slots of slice 0 that the four
            // pending ones leave, 12 of them at 64 slots and 4 at 8.
            raised = model.clamp(4 + 8);
            wait_request_count(4 + ((raised < SLOTS - 4) ? raised : SLOTS - 4), 400);
            wait_cycles(20);

            period = 321;
            reg_write(REG_TICK, period - 1);
            written = cycle;
            while (cycle < written + period + 20) @(posedge clk);
            requested = count_requests;
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(stream[n] + 48'(64 * r), 7));
            end
            wait_request_count(requested + 32, 400);
            if (cycle > written + 2 * period - 60) fail("the inserts of the swept slots crossed a tick");
            reg_write(REG_CTRL, 32'd0);
            read_ahead_closed = 1;

            while (commands.exists(int'(tag))) begin
                @(posedge clk);
                if (cycle > written + 5 * period) begin
                    fail("the probe read was not forwarded after its time-out");
                    return;
                end
            end
            forward = cycle;

            // Slot j of a slice times out j cycles after the first, and the
            // forward leaves about twelve cycles after a time-out.
            start = forward + period - 12 - 16;
            for (int j = 0; j < 4; j++) begin
                for (int n = 0; n < 8; n++) begin
                    while (cycle < start + 8 * j + n) @(posedge clk);
                    void'(push_read(stream[n] + 48'(192 + j), 0, EXPECT_LATE));
                end
            end
            wait_commands(2000);
            ahb_read(REG_TIMEOUT, value, response);
            if (value != 36) fail($sformatf("TIMEOUT reads %0d, expected 36", value));
        endtask

        // Three streams fill the slots of each slice with sectors that are
        // never read, one more stream in each slice then takes every slot
        // from them, and its fills never come. Each eviction lowers the
        // window of the stream that inserted the slot by one, to exactly 0,
        // so an event that carries another slot's stream or generation, or a
        // wrong window sum in any of the 24 entries, shows in the table.
        task automatic every_slot_evicted_and_timed_out(logic [47:0] base);
            logic [47:0] filled [24];
            logic [47:0] taking [8];
            int          entry_of [24];
            int          entry;
            int          share;
            int          period;
            longint      written;
            logic [31:0] value;
            int          response;

            share = SLOTS / 3;
            reg_write(REG_WINDOW, {8'd8, 8'(SLOTS), 8'd0, 8'(share)});
            for (int i = 0; i < 24; i++) filled[i] = base + 48'(i) * 48'h1_0000 + 48'(8 * (i / 3));
            for (int n = 0; n < 8; n++) begin
                taking[n] = base + 48'h80_0000 + 48'(n) * 48'h1_0000 + 48'(8 * n);
                for (int r = 3; r < 4 + SLOTS / 8; r++) begin
                    for (int j = 0; j < 8; j++) lba_policy[taking[n] + 48'(64 * r + j)] = '{FILL_NEVER, 0};
                end
            end
            expect_evictions_exact = 1;
            check_victim_order = 1;

            for (int r = 0; r < 3; r++) begin
                for (int i = 0; i < 24; i++) void'(push_read(filled[i] + 48'(64 * r), 7));
            end
            wait_request_count(24 * share, 24 * share * 8);
            wait_quiet(20);
            for (int i = 0; i < 24; i++) begin
                entry_of[i] = -1;
                for (int e = 0; e < ENTRIES; e++) begin
                    if (model.valid[e] && model.start[e] == filled[i] + 48'd128) entry_of[i] = e;
                end
            end

            reg_write(REG_WINDOW, {8'd8, 8'(SLOTS), 8'd0, 8'(SLOTS)});
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(taking[n] + 48'(64 * r), 7));
            end
            wait_request_count(24 * share + 8 * SLOTS, 8 * SLOTS * 8);
            if (unused_evicted.size() != 24 * share) begin
                fail($sformatf("%0d unused evictions, expected one for each of the %0d filled slots",
                               unused_evicted.size(), 24 * share));
            end
            foreach (unused_evicted[i]) begin
                entry = (unused_evicted[i] >= base && unused_evicted[i] < filled[23] + 48'h1_0000) ?
                        entry_of[int'((unused_evicted[i] - base) >> 16)] : -1;
                if (entry < 0) begin
                    fail($sformatf("unused eviction of LBA %h, which no filling stream inserted", unused_evicted[i]));
                end else begin
                    void'(model.unused_eviction(entry, model.generation[entry]));
                end
            end
            check_victim_order = 0;

            // No tick has come since the core reset, so every age is 0. A write
            // of TICK restarts the tick count, and each slot must then time out
            // at the fourth tick. With a period of 4k + 1 cycles, an age that
            // counted on every cycle would expire at the first tick or never.
            period = 129;
            reg_write(REG_TICK, period - 1);
            written = cycle;
            while (cycle < written + 5 * period / 2) @(posedge clk);
            ahb_read(REG_TIMEOUT, value, response);
            if (value != 0) fail($sformatf("TIMEOUT reads %0d before the third tick", value));
            while (cycle < written + 4 * period + 150) @(posedge clk);
            expect_timeouts = 8 * SLOTS;
        endtask

        // Slots 0 to 62 of every slice wait on fills that never come and
        // time out at the fourth tick, one a cycle, while every back end
        // sends one-beat fills for the free slot 63 without pause. Such a
        // beat ends a fill at the head of the fill buffer, but never the fill
        // of the slot being timed out, so no time-out may wait for it.
        task automatic timeouts_beside_stray_fills(logic [47:0] base);
            logic [47:0] stream [8];
            int unsigned requested;
            int          period;
            longint      written;
            logic [31:0] value;
            int          response;

            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'(SLOTS - 1)});
            for (int n = 0; n < 8; n++) begin
                stream[n] = base + 48'(n) * 48'h1_0000 + 48'(8 * n);
                for (int r = 3; r < 3 + SLOTS / 8; r++) begin
                    for (int j = 0; j < 8; j++) lba_policy[stream[n] + 48'(64 * r + j)] = '{FILL_NEVER, 0};
                end
            end
            requested = count_requests;
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(stream[n] + 48'(64 * r), 7));
            end
            wait_request_count(requested + 8 * (SLOTS - 1), 8 * SLOTS * 8);
            wait_quiet(20);

            period = 129;
            reg_write(REG_TICK, period - 1);
            written = cycle;
            while (cycle < written + 3 * period + period / 2) @(posedge clk);
            for (int n = 0; n < 8; n++) begin
                for (int i = 0; i < 400; i++) order_stray(n, SLOTS - 1, stream[n], FILL_SHORT_AT, 0);
            end
            while (cycle < written + 4 * period + 150) @(posedge clk);
            ahb_read(REG_TIMEOUT, value, response);
            if (value != 8 * (SLOTS - 1)) begin
                fail($sformatf("TIMEOUT reads %0d beside the stray fills, expected %0d", value, 8 * (SLOTS - 1)));
            end
            wait_quiet();
            expect_timeouts = 8 * (SLOTS - 1);
        endtask

        // Each slice holds one stripe unit of held fills, and eight reads of
        // the whole unit park in its entries 0 to 7, so that every entry has
        // a parked sector at each position while no fill has ended. In slice
        // n the fill of position n then completes, that of position
        // (n + 4) % 8 never comes and times out, and each other position's
        // fails on the beat of that position's number. Every entry thus holds
        // ready, forwarded and parked sectors as the engine picks, and each
        // late hit must leave as data or as a miss record, as its fill ended.
        task automatic mixed_sectors_in_every_entry(logic [47:0] base);
            logic [47:0] unit [8];
            logic [47:0] lba;
            int          never;
            int          waiting;
            int unsigned forwarded;
            longint      written;

            // one stream a slice, its window one stripe unit
            reg_write(REG_WINDOW, {8'd0, 8'd8, 8'd0, 8'd8});
            for (int n = 0; n < 8; n++) begin
                unit[n] = base + 48'(n) * 48'h1_0000 + 48'(8 * n + 192);
                hold_range(unit[n], unit[n] + 48'd8);
                lba_policy[unit[n] + 48'((n + 4) % 8)] = '{FILL_NEVER, 0};
            end
            for (int r = 0; r < 3; r++) begin
                for (int n = 0; n < 8; n++) void'(push_read(unit[n] - 48'(192 - 64 * r), 7, EXPECT_MISS));
            end
            wait_request_count(64, 1000);
            close_read_ahead();

            // eight late reads of each unit
            for (int n = 0; n < 8; n++) begin
                for (int p = 0; p < 8; p++) late_outcome[unit[n] + 48'(p)] = (p == n) ? EXPECT_FILLED : EXPECT_FORWARDED;
            end
            for (int k = 0; k < 8; k++) begin
                for (int n = 0; n < 8; n++) void'(push_read(unit[n], 7, EXPECT_PREDICT));
            end
            forwarded = count_sectors_mf;
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(30);
            if (commands.size() != 64 || count_sectors_mf != forwarded || hd_busy) begin
                fail($sformatf("sectors left before any fill of their unit ended (%0d reads live, %0d forwarded)",
                               commands.size(), count_sectors_mf - forwarded));
            end

            // The tick count restarts here, so the fills released below end
            // long before the fourth tick times out the one that never comes.
            for (int n = 0; n < 8; n++) begin
                never = (n + 4) % 8;
                for (int p = 0; p < 8; p++) begin
                    lba = unit[n] + 48'(p);
                    if (p == n) order_fill(lba, FILL_NORMAL, 0);
                    else if (p != never) order_fill(lba, FILL_ERROR_AT, p);
                end
            end
            reg_write(REG_TICK, 32'd127);
            written = cycle;

            // unfilled sectors parked until the fourth tick, beside ready ones
            while (cycle < written + 3 * 128 + 64) @(posedge clk);
            waiting = 0;
            foreach (commands[tag]) begin
                never = (owner_slice(commands[tag].lba) + 4) % 8;
                if (commands[tag].done[never]) begin
                    fail($sformatf("tag %0d: sector %0d left before the time-out of its slot", tag, never));
                end
                if (!commands[tag].done[owner_slice(commands[tag].lba)]) waiting++;
            end
            if (waiting == 0) fail("every filled sector left before the time-outs");
            wait_commands(6000);
            for (int n = 0; n < 8; n++) mirror_timed_out(unit[n] + 48'((n + 4) % 8), 1);
            late_outcome.delete();
            expect_late = 8 * 64;
            expect_timeouts = 8;
            wait_quiet(20);
            check_statistics();
        endtask

        task automatic test_streams33();
            logic [47:0] base [33];
            int          entry;

            start_run(0);
            reg_write(REG_WINDOW, {8'd8, 8'd48, 8'd1, 8'd2});
            // four streams in each slice, so that no insert evicts
            for (int i = 0; i < 33; i++) base[i] = 48'h0000_1000_0000 + 48'(i) * 48'h10_0000 + 48'((i % 8) * 8);
            hold_range(base[0], base[0] + 48'h1000);
            hold_range(base[5] + 48'd5, base[5] + 48'h1000);
            expect_evictions_exact = 1;

            // 32 strided streams confirmed in round robin
            for (int r = 0; r < 3; r++) begin
                for (int i = 0; i < 32; i++) void'(push_read(base[i] + 48'(r), 0));
            end
            wait_quiet();
            check_stream_table(1);

            // each stream has read ahead exactly its window of two sectors
            for (int i = 0; i < 32; i++) begin
                if (mirror_find(base[i] + 48'd3) < 0 || mirror_find(base[i] + 48'd4) < 0 ||
                    mirror_find(base[i] + 48'd5) >= 0) begin
                    fail($sformatf("stream %0d: read-ahead of sectors 3 to 5 is %0d%0d%0d, expected 110", i,
                                   mirror_find(base[i] + 48'd3) >= 0, mirror_find(base[i] + 48'd4) >= 0,
                                   mirror_find(base[i] + 48'd5) >= 0));
                end
            end

            // the 33rd stream takes entry 0, whose old stream then has a late hit
            void'(push_read(base[32], 0));
            wait_quiet();
            void'(push_read(base[0] + 48'd3, 0, EXPECT_HIT));
            wait_cycles(60);
            check_stream_table(1);

            // a late hit of the current generation raises the window
            void'(push_read(base[5] + 48'd3, 0));
            void'(push_read(base[5] + 48'd4, 0));
            wait_cycles(80);
            entry = -1;
            for (int e = 0; e < ENTRIES; e++) begin
                if (model.valid[e] && model.start[e] == base[5] + 48'd4) entry = e;
            end
            void'(push_read(base[5] + 48'd5, 0, EXPECT_HIT));
            if (entry >= 0) void'(model.late_hit(entry, model.generation[entry]));
            else fail("stream 5 lost its entry previous its late hit");
            wait_cycles(80);

            // Below 64 slots the four streams of a slice fill its slots, so
            // the sectors that stream 5 inserts with its raised window evict
            // unread sectors of the streams in the next slice, and each such
            // eviction lowers the window of the stream that inserted it.
            foreach (unused_evicted[k]) begin
                entry = -1;
                for (int e = 0; e < ENTRIES; e++) begin
                    if (model.valid[e] && unused_evicted[k] > model.start[e] &&
                        unused_evicted[k] - model.start[e] <= 48'(NEAR_DISTANCE)) entry = e;
                end
                if (entry < 0) fail($sformatf("unused eviction of LBA %h, which no stream inserted", unused_evicted[k]));
                else void'(model.unused_eviction(entry, model.generation[entry]));
            end
            check_stream_table(1);
            holds_released = 1;
            wait_quiet();

            // further round-robin rounds replace entries and wrap the generations
            for (int r = 0; r < 5; r++) begin
                for (int i = 0; i < 33; i++) void'(push_read(base[i] + 48'd200 + 48'(r * 8), 0));
            end
            wait_quiet();
            check_stream_table(1);

            // the window never exceeds the slots of one slice
            reg_write(REG_WINDOW, {8'd8, 8'd255, 8'd1, 8'd96});
            void'(push_read(48'h0000_1F00_0000, 0));
            wait_quiet();
            check_stream_table(1);

            // stored windows follow new limits with no event of their own
            // Read-ahead stops first, so that no insert moves a raised window.
            reg_write(REG_CTRL, 32'd0);
            reg_write(REG_WINDOW, {8'd8, 8'd16, 8'd6, 8'd8});
            check_stream_table(1);
            reg_write(REG_WINDOW, {8'd8, 8'd10, 8'd20, 8'd8});
            check_stream_table(1);

            // strides of 4095 from odd starts cross a 4096-sector block, and
            // only bit 0 of the low parts differs, so every level of the compare
            // tree decides the match
            for (int r = 0; r < 3; r++) begin
                for (int i = 0; i < 32; i++) begin
                    void'(push_read(48'h0000_1800_0000 + 48'(i) * 48'h10_0000 + 48'(122 * i + 1) + 48'(4095 * r), 0));
                end
            end
            expect_late = 2;
            finish_run(1);

            // A core reset while all 32 entries are confirmed and the issuer is
            // busy. Each cold read after it takes a new entry at generation 1.
            reg_write(REG_CTRL, 32'd1);
            wait_cycles(40);
            restart_core(0);
            for (int i = 0; i < 32; i++) void'(push_read(48'h0000_1A00_0000 + 48'(i) * 48'h10_0000, 0));
            wait_quiet(20);
            window_within_one_slice(48'h0000_1C00_0018);
            finish_run(1);
        endtask

        // A stream whose sectors all fall in one slice, with a maximum above
        // SLOTS, reads ahead exactly the slots of that slice. A larger window
        // would evict its first unread sectors before any read.
        task automatic window_within_one_slice(logic [47:0] start);
            reg_write(REG_WINDOW, {8'd255, 8'd255, 8'd1, 8'd255});
            expect_evictions_exact = 1;
            check_duplicates = 1;
            for (int r = 0; r < 3; r++) void'(push_read(start + 48'(64 * r), 7));
            wait_request_count(SLOTS, 8 * SLOTS);
            wait_quiet();
            if (count_requests != SLOTS) fail($sformatf("%0d read-ahead requests into one slice of %0d slots",
                                                        count_requests, SLOTS));

            // the first and the last unit of the window still hit
            close_read_ahead();
            void'(push_read(start + 48'd192, 7, EXPECT_HIT));
            void'(push_read(start + 48'(128 + 8 * SLOTS), 7, EXPECT_HIT));
            wait_commands();
            if (count_unused_evictions != 0) fail($sformatf("the stream evicted %0d of its own unread sectors",
                                                            count_unused_evictions));
        endtask

        // The workload's three figures, taken on sectors that every SLOTS can
        // hold, and the read-ahead reach, which must be exactly SLOTS.
        task automatic test_sizing();
            logic [47:0] unit [8];
            logic [12:0] tag;
            int          worst;
            real         rate;

            start_run(0);

            // reach of a stream whose sectors all fall in one slice, with no window limit
            window_within_one_slice(48'h0000_1C00_0018);
            $display("FIGURE read_ahead_reach_sectors %0d", count_requests);
            restart_core();

            // one stripe unit read ahead in each slice by a stream of stride 64, window 8
            reg_write(REG_WINDOW, {8'd8, 8'd8, 8'd0, 8'd8});
            for (int n = 0; n < 8; n++) begin
                unit[n] = 48'h0000_2000_0000 + 48'(n) * 48'h10_0000 + 48'(8 * n);
                for (int r = 0; r < 3; r++) void'(push_read(unit[n] + 48'(64 * r), 7));
                unit[n] += 48'd192;
            end
            wait_quiet();
            close_read_ahead();

            // sustained hits on the held units, slice after slice, three commands in flight
            host_max_live = 3;
            for (int i = 0; i < 120; i++) void'(push_read(unit[i % 8], 7, EXPECT_HIT, 1));
            wait_commands();
            host_max_live = 0;
            rate = phase_rate(1);
            $display("FIGURE hit_beats_per_cycle %0.4f", rate);
            if (rate < 0.99) fail($sformatf("hit phase gave %0.4f beats per cycle", rate));

            // hit latency on an idle block, in every slice
            worst = 0;
            for (int n = 0; n < 8; n++) begin
                wait_quiet(100);
                tag = push_read(unit[n] + 48'(n), 0, EXPECT_HIT);
                wait_commands();
                if (!latency_of.exists(int'(tag))) continue;
                if (latency_of[int'(tag)] != 10) begin
                    fail($sformatf("hit latency in slice %0d is %0d cycles, the specification gives 10",
                                   n, latency_of[int'(tag)]));
                end
                if (latency_of[int'(tag)] > worst) worst = latency_of[int'(tag)];
            end
            $display("FIGURE hit_latency_cycles %0d", worst);

            command_rate();
            finish_run(0);
        endtask

        task automatic test_edges();
            logic [47:0] top;
            logic [47:0] held;
            logic [31:0] value;
            int          response;
            int          together;

            start_run(0);
            reg_write(REG_WINDOW, 32'h0830_0430);
            top = 48'h2000_0000_0000;

            // buffered sectors just below 2^45 and near zero
            for (int i = 0; i < 30; i++) void'(push_read(top - 48'd256 + 48'(8 * i), 7));
            for (int i = 0; i < 6; i++) void'(push_read(48'(8 * i), 7));
            wait_quiet();

            // streams whose predicted commands carry into bits 24, 32 and 40
            // The predicted commands all fall in slice 0, so below 24 slots
            // the streams take turns, as many at once as its slots hold.
            together = (SLOTS < 24) ? SLOTS / 8 : 3;
            for (int first = 0; first < 3; first += together) begin
                for (int b = first; b < 3 && b < first + together; b++) begin
                    for (int i = 0; i < 3; i++) void'(push_read((48'd1 << (24 + 8 * b)) - 48'd24 + 48'(8 * i), 7));
                end
                wait_quiet();
                for (int b = first; b < 3 && b < first + together; b++) begin
                    void'(push_read(48'd1 << (24 + 8 * b), 7, EXPECT_HIT));
                end
                wait_quiet();
            end
            close_read_ahead();

            // a READ that reaches 2^45 is forwarded whole
            void'(push_read(top - 48'd30, 39, EXPECT_PREDICT));

            // an INVALIDATE that reaches above 2^45 still clears its part below
            void'(push_read(top - 48'd48, 15, EXPECT_PREDICT));
            push_invalidate(top - 48'd20, 39);
            void'(push_read(top - 48'd24, 23, EXPECT_PREDICT));

            // addresses at and above 2^45 alias no buffered sector
            held = '1;
            for (int n = 0; n < 8 && held == '1; n++) held = valid_sector(n, 48'd0, top - 48'd24);
            if (held == '1) fail("no buffered sector below 2^45 for the alias case");
            push_invalidate(held + top, 0);
            push_invalidate(held + top + top, 0);
            void'(push_read(held, 0, EXPECT_PREDICT));
            void'(push_read(held + top, 0, EXPECT_PREDICT));

            // a range near 2^48 does not wrap to zero
            push_invalidate(48'hFFFF_FFFF_FFFC, 100);
            void'(push_read(48'd24, 63, EXPECT_PREDICT));
            void'(push_read(48'hFFFF_FFFF_FFFC, 20, EXPECT_PREDICT));

            // READ_FUA and reserved codes over buffered sectors
            void'(push_command(OP_READ_FUA, 48'd24, 15, EXPECT_MISS, 0));
            for (int op = 3; op < 8; op++) void'(push_command(3'(op), 48'd24, 15, EXPECT_ANY, 0));
            void'(push_read(48'd24, 15, EXPECT_PREDICT));

            // read and invalidate of one sector in both orders
            void'(push_read(48'd40, 7, EXPECT_PREDICT));
            push_invalidate(48'd40, 7);
            void'(push_read(48'd40, 7, EXPECT_PREDICT));

            // a long cold READ forms runs per issue group
            void'(push_read(48'h0000_0A00_0003, 4095, EXPECT_PREDICT));
            wait_commands();

            // Commands at random addresses back up in the intake queue behind
            // whole forwards, and every address bit moves through each entry.
            for (int i = 0; i < 24; i++) begin
                void'(push_read({3'(i % 2 ? $urandom_range(7, 1) : 0), 45'({$urandom, $urandom})},
                                int'($urandom_range(63)), EXPECT_PREDICT));
            end
            wait_commands();

            // a long READ_FUA holds the forwarder while one-sector ones fill
            // its queue of eight and then wait in the intake queue
            void'(push_command(OP_READ_FUA, 48'h0000_0B00_0000, 4095, EXPECT_MISS, 0));
            for (int i = 0; i < 12; i++) begin
                void'(push_command(OP_READ_FUA, 48'h0000_0B10_0000 + 48'(16 * i), 0, EXPECT_MISS, 0));
            end
            wait_commands();

            // transfers that get ERROR
            for (int size = 0; size < 8; size++) begin
                if (size == 2) continue;
                ahb_transfer(1'b0, REG_ID, 32'd0, 3'(size), 2'b10, value, response);
                if (response != RESPONSE_ERROR) fail($sformatf("AHB read of size %0d: response %0d", size, response));
            end
            foreach (unlisted_offsets[i]) begin
                ahb_read(unlisted_offsets[i], value, response);
                if (response != RESPONSE_ERROR) fail($sformatf("AHB read of %h: response %0d", unlisted_offsets[i], response));
                ahb_write(unlisted_offsets[i], 32'hFFFF_FFFF, response);
                if (response != RESPONSE_ERROR) fail($sformatf("AHB write of %h: response %0d", unlisted_offsets[i], response));
            end

            // IDLE and BUSY get OKAY with no wait state
            ahb_transfer(1'b0, REG_CTRL, 32'd0, 3'b010, 2'b00, value, response);
            ahb_transfer(1'b1, REG_WINDOW, 32'd0, 3'b010, 2'b01, value, response);
            ahb_transfer(1'b0, 12'hFFC, 32'd0, 3'b000, 2'b00, value, response);

            // writes to read-only registers are ignored
            ahb_write(REG_ID, 32'd0, response);
            ahb_write(REG_STATUS, 32'hFFFF_FFFF, response);
            ahb_write(REG_STREAM_INFO, 32'hFFFF_FFFF, response);
            ahb_write(REG_CMD_READ, 32'd0, response);
            reg_expect(REG_ID, ID_VALUE, '1, "ID");
            reg_expect(REG_STATUS, 32'd0, 32'h1, "STATUS");
            reg_expect(REG_CMD_READ, count_cmd_read, '1, "CMD_READ");

            // read-write registers hold what was written
            reg_write(REG_TICK, 32'h000A_5A5A);
            reg_expect(REG_TICK, 32'h000A_5A5A, 32'hF_FFFF, "TICK");
            reg_write(REG_TICK, 32'h0005_A5A5);
            reg_expect(REG_TICK, 32'h0005_A5A5, 32'hF_FFFF, "TICK");
            reg_write(REG_WINDOW, 32'h10_2A_03_11);
            reg_expect(REG_WINDOW, 32'h10_2A_03_11, '1, "WINDOW");
            reg_write(REG_STREAM_SEL, 32'd21);
            reg_expect(REG_STREAM_SEL, 32'd21, 32'h1F, "STREAM_SEL");
            reg_expect(REG_CTRL, 32'd0, 32'h1, "CTRL");

            expect_late = 0;
            expect_evictions_exact = 1;
            finish_run(0);
        endtask

        // With read-ahead off, each command of a confirmed stream finds the
        // position at its own start and moves it one stride on. Once
        // read-ahead is on, the inserts are those of the command after the
        // last one, and none is of a command already read. The commands are
        // spaced, so that each compares the position it reads.
        task automatic position_follows_commands();
            logic [47:0] base;

            start_run(0);
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd1, 8'd8});
            reg_write(REG_CTRL, 32'd0);
            read_ahead_closed = 1;
            base = 48'h0000_1800_0000;
            for (int i = 0; i < 8; i++) begin
                void'(push_read(base + 48'(8 * i), 7));
                wait_cycles(12);
            end
            wait_quiet();

            read_ahead_closed = 0;
            reg_write(REG_CTRL, 32'd1);
            wait_requested(base + 48'd71, 400);
            wait_quiet();
            for (int i = 24; i < 64; i++) begin
                if (mirror_find(base + 48'(i)) >= 0) begin
                    fail($sformatf("read-ahead of LBA %h, which a command had already read", base + 48'(i)));
                end
            end
            finish_run(0);
        endtask

        // A stream fills the slots of slice 0 in turn, two of its fills held
        // (slots 28 and 62 at 64 slots), and slots 0 and 36 are read once.
        // A second stream must take the read slots first and then the unread
        // ones from slot 37 on, wrapping to slot 1, so that once the held
        // fill of slot 28 is let in it is the only unread valid slot, and a
        // third stream's insert must find it behind the wrap. Slot 0 then
        // errors under a parked read, is refilled and read again, and must be
        // the next victim, so that a read count that a clear leaves behind
        // shows whatever it held before. A read parks on slot 62 last.
        task automatic victim_classes_and_wrap();
            logic [47:0] stream [5];
            int          wrap_slot;
            int          used_slot;
            int          late_slot;
            int          expected [$];
            int          slot;

            start_run(0);
            for (int k = 0; k < 5; k++) stream[k] = 48'h0000_2100_0000 + 48'(k) * 48'h10_0000;
            wrap_slot = 7 * SLOTS / 16;
            used_slot = 9 * SLOTS / 16;
            late_slot = SLOTS - 2;
            expect_evictions_exact = 1;

            // every slot in turn, two fills held
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'(SLOTS)});
            lba_policy[stream_insert(stream[0], wrap_slot)] = '{FILL_HOLD, 0};
            lba_policy[stream_insert(stream[0], late_slot)] = '{FILL_HOLD, 0};
            check_victim_order = 1;
            for (int r = 0; r < 3; r++) void'(push_read(stream[0] + 48'(64 * r), 7));
            wait_request_count(SLOTS, 8 * SLOTS * 8);
            wait_quiet();
            check_victim_order = 0;

            // The read of the upper slot comes first, so that the stream
            // is unconfirmed and the read of slot 0 does not restart it.
            close_read_ahead();
            void'(push_read(stream_insert(stream[0], used_slot), 0, EXPECT_HIT));
            void'(push_read(stream_insert(stream[0], 0), 0, EXPECT_HIT));
            wait_commands();
            open_read_ahead();

            // read slots first, then unread ones from the pointer, wrapping
            expected.push_back(0);
            expected.push_back(used_slot);
            for (int s = used_slot + 1; s < SLOTS; s++) if (s != late_slot) expected.push_back(s);
            for (int s = 1; s < used_slot; s++) if (s != wrap_slot) expected.push_back(s);
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'(SLOTS - 2)});
            hold_range(stream[1] + 48'd192, stream[1] + 48'(192 + 8 * SLOTS));
            for (int r = 0; r < 3; r++) void'(push_read(stream[1] + 48'(64 * r), 7));
            wait_request_count(2 * SLOTS - 2, 8 * SLOTS * 8);
            wait_quiet();
            foreach (expected[j]) begin
                slot = mirror_find(stream_insert(stream[1], j));
                if (slot != expected[j]) begin
                    fail($sformatf("slice 0: insert %0d of the second stream in slot %0d, expected slot %0d",
                                   j, slot, expected[j]));
                end
            end

            // the one unread valid slot, found behind the wrap
            order_fill(stream_insert(stream[0], wrap_slot), FILL_NORMAL, 0);
            wait_quiet();
            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd0, 8'd1});
            for (int r = 0; r < 3; r++) void'(push_read(stream[2] + 48'(64 * r), 7));
            wait_requested(stream[2] + 48'd192);
            slot = mirror_find(stream[2] + 48'd192);
            if (slot != wrap_slot) fail($sformatf("slice 0: insert behind the wrap in slot %0d, expected slot %0d",
                                                  slot, wrap_slot));
            wait_quiet();

            // Slot 0 errors under a parked read. The miss before it leaves
            // the second stream unconfirmed, so that no insert follows.
            close_read_ahead();
            void'(push_read(stream[1] + 48'd129, 0, EXPECT_MISS));
            void'(push_read(stream[1] + 48'd192, 0, EXPECT_LATE));
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(30);
            order_fill(stream[1] + 48'd192, FILL_ERROR_AT, 0);
            wait_commands();

            // refilled, read once, then the next victim
            open_read_ahead();
            for (int r = 0; r < 3; r++) void'(push_read(stream[3] + 48'(64 * r), 7));
            wait_requested(stream[3] + 48'd192);
            wait_quiet();
            close_read_ahead();
            void'(push_read(stream[3] + 48'd129, 0, EXPECT_MISS));
            void'(push_read(stream[3] + 48'd192, 0, EXPECT_HIT));
            wait_commands();
            open_read_ahead();
            for (int r = 0; r < 3; r++) void'(push_read(stream[4] + 48'(64 * r), 7));
            wait_requested(stream[4] + 48'd192);
            slot = mirror_find(stream[4] + 48'd192);
            if (slot != 0) fail($sformatf("slice 0: insert after a read of slot 0 in slot %0d, expected slot 0", slot));
            wait_quiet();

            // late hit on the other held slot
            close_read_ahead();
            void'(push_read(stream_insert(stream[0], late_slot), 0, EXPECT_HIT));
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(40);
            order_fill(stream_insert(stream[0], late_slot), FILL_NORMAL, 0);
            wait_commands();

            holds_released = 1;
            expect_late = 2;
            finish_run(0);
        endtask

        // insert i of a stream of 8-sector commands a stripe row apart
        function automatic logic [47:0] stream_insert(logic [47:0] base, int i);
            return base + 48'(192 + 64 * (i / 8) + i % 8);
        endfunction

        task automatic test_collisions();
            logic [47:0] base;
            logic [47:0] lba;

            start_run(0);
            reg_write(REG_WINDOW, 32'h0830_0408);

            // a fill that completes or fails around the lookup of a read of its slot
            for (int k = 0; k < 24; k++) begin
                base = 48'h0000_0B00_0000 + 48'(k) * 48'h1000;
                hold_range(base + 48'd3, base + 48'h800);
                for (int r = 0; r < 3; r++) void'(push_read(base + 48'(r), 0));
                wait_requested(base + 48'd3);
                order_fill(base + 48'd3, (k % 2) ? FILL_ERROR_AT : FILL_NORMAL, 31);
                wait_cycles(16 + k);
                void'(push_read(base + 48'd3, 0, (k % 2) ? EXPECT_MISS : EXPECT_HIT));
                wait_commands();
            end
            holds_released = 1;
            wait_quiet();

            // two streams predict the same sectors; one slot per LBA
            check_duplicates = 1;
            base = 48'h0000_0C00_0000;
            for (int r = 0; r < 3; r++) void'(push_read(base + 48'(r), 0));
            for (int r = 3; r > 0; r--) void'(push_read(base + 48'd3 - 48'(1000 * r), 0));
            wait_quiet();
            void'(push_read(base + 48'd3, 0, EXPECT_HIT));
            void'(push_read(base + 48'd3, 0, EXPECT_HIT));
            wait_quiet();

            // directed cases of the slot protocol
            run_protocol_cases();
            finish_run(0);

            restart_core();
            error_on_last_beat_at_every_entry(48'h0000_1E00_0000);
            runs_behind_hits_in_every_unit(48'h0000_1F00_0000);
            finish_run(0);

            restart_core();
            good_fill_behind_error_at_every_entry(48'h0000_2000_0000);
            finish_run(0);

            restart_core();
            every_sram_read_twice(48'h0000_2100_0000);
            finish_run(0);

            restart_core();
            reads_beside_inserts(48'h0000_2200_0010);
            finish_run(0);

            restart_core();
            fill_beside_queued_sector(48'h0000_2300_0028);
            finish_run(0);
        endtask

        // Sectors 1 and 7 of each stripe unit of an issue group miss and the
        // others hit, so that each unit in turn holds the lowest misses left
        // in the group, with a hit between its two misses and one before.
        // Where the model clamps the window below the group's 64 sectors,
        // the stream reads its first units until the window ends with the
        // group, and the units read stay valid in their slices.
        task automatic runs_behind_hits_in_every_unit(logic [47:0] base);
            int window;
            wait_quiet(20);
            open_read_ahead();
            window = model.clamp(64);
            for (int r = 0; r < 3; r++) void'(push_read(base + 48'(8 * r), 7));
            for (int u = 3; u < 11 - window / 8; u++) begin
                wait_requested(base + 48'(8 * u + 7), 2000);
                void'(push_read(base + 48'(8 * u), 7, EXPECT_PREDICT));
            end
            for (int i = 24; i < 88; i++) wait_requested(base + 48'(i), 2000);
            close_read_ahead();
            for (int u = 3; u < 11; u++) begin
                push_invalidate(base + 48'(8 * u + 1), 0);
                push_invalidate(base + 48'(8 * u + 7), 0);
            end
            void'(push_read(base + 48'd24, 63, EXPECT_PREDICT));
            wait_commands(4000);
        endtask

        // In each slice, eight fills end with an error on beat 31, each
        // placed by a stray fill so that its last beat lands in another entry
        // of the fill buffer. Reads of the same SRAM hold the first fill back,
        // so the buffer runs full and every head is taken from a stored entry.
        // The streams' window, as the model clamps it, reads ahead a group
        // of slices at a time, all eight at 64 slots. Below 16 slots a slice
        // cannot hold the four read sectors beside eight pending ones, so its
        // eight fills come in two rounds of four, each on a stream of its own.
        // A core reset ends each group or round before the next, so that the
        // streams of one take no slot of the next.
        task automatic error_on_last_beat_at_every_entry(logic [47:0] base);
            logic [47:0] first;
            logic [47:0] second;
            logic [47:0] failed [8];
            logic [47:0] missed [$];
            logic [12:0] tag;
            longint      pointer;
            int          pad;
            int          window;
            int          per;
            int          slice;
            int          spare;
            int unsigned requested;

            reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd4, 8'd64});
            window = model.clamp(64);
            per = (SLOTS < 16) ? 4 : 8;
            for (int group = 0; group * (window / 8) < 8; group++) begin
                for (int round = 0; round < 8 / per; round++) begin
                    first = base + 48'(group) * 48'h40_0000 + 48'(round) * 48'h20_0000 + 48'(window * group);
                    second = first + 48'h10_0000;
                    if (group > 0 || round > 0) begin
                        holds_released = 1;
                        restart_core();
                        reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd4, 8'd64});
                    end
                    for (int u = 3; u < 3 + window / 8; u++) hold_range(first + 48'(8 * u + 4), first + 48'(8 * u + 8));
                    if (per == 8) hold_range(second + 48'd24, second + 48'(24 + window));
                    requested = count_requests;
                    for (int r = 0; r < 3; r++) void'(push_read(first + 48'(8 * r), 7));
                    wait_request_count(requested + window, 1000);
                    if (per == 8) begin
                        for (int r = 0; r < 3; r++) void'(push_read(second + 48'(8 * r), 7));
                        wait_request_count(requested + 2 * window, 1000);
                    end
                    close_read_ahead();

                    for (int u = 3; u < 3 + window / 8 && group * (window / 8) + u < 11; u++) begin
                        for (int i = 0; i < 4; i++) begin
                            failed[i] = first + 48'(8 * u + 4 + i);
                            failed[4 + i] = second + 48'(8 * u + i);
                        end
                        slice = owner_slice(failed[0]);
                        if (mirror_find(failed[0]) / 8 != mirror_find(failed[0] - 48'd4) / 8) begin
                            fail($sformatf("slice %0d: LBA %h not beside its valid sectors in one SRAM", slice, failed[0]));
                        end
                        tag = push_read(failed[0] - 48'd4, 3, EXPECT_HIT);
                        while (host_queue.size() != 0 || (commands.exists(int'(tag)) && commands[int'(tag)].first_data < 0)) begin
                            @(posedge clk);
                        end

                        // the stray fills go to the highest slot that is not pending
                        spare = SLOTS - 1;
                        while (spare > 0 && slot_state[slice][spare] == SLOT_PENDING) spare--;

                        // fill i ends on entry i
                        pointer = fill_beats[slice];
                        for (int i = per * round; i < per * round + per; i++) begin
                            pad = int'((longint'(i + 1) - pointer) % 8 + 8) % 8;
                            if (pad > 0) order_stray(slice, spare, 48'd0, FILL_SHORT_AT, pad - 1);
                            order_fill(failed[i - per * round], FILL_ERROR_AT, 31, 1);
                            pointer += pad + 32;
                        end
                        missed.push_back(failed[0]);
                        if (per == 8) missed.push_back(failed[4]);
                    end
                    wait_commands();
                    wait_quiet(20);
                    foreach (missed[i]) void'(push_read(missed[i], 3, EXPECT_PREDICT));
                    wait_commands();
                    missed.delete();
                end
            end
            holds_released = 1;
        endtask

        // In slice 0, a fill fails on the beat that lands in each entry of
        // the fill buffer in turn, and a good fill follows it. Reads of the
        // same SRAM hold the failing fill back, so the buffer runs full and
        // the good fill's first beats become heads from stored entries, with
        // the failed beat's entry still holding its error flag. The slice
        // holds SLOTS / 8 stripe units, so below 64 slots the eight entries
        // take rounds of up to that many, each on a stream of its own after a
        // core reset.
        task automatic good_fill_behind_error_at_every_entry(logic [47:0] base);
            logic [47:0] stream;
            logic [47:0] unit;
            logic [12:0] tag;
            longint      pointer;
            int          entry;

            for (int round = 0; round * (SLOTS / 8) < 8; round++) begin
                stream = base + 48'(round) * 48'h10_0000;
                if (round > 0) begin
                    holds_released = 1;
                    restart_core();
                end
                reg_write(REG_WINDOW, {8'd8, 8'd64, 8'd4, 8'(SLOTS)});
                for (int u = 0; u < SLOTS / 8; u++) hold_range(stream + 48'(192 + 64 * u + 4), stream + 48'(192 + 64 * u + 6));
                for (int r = 0; r < 3; r++) void'(push_read(stream + 48'(64 * r), 7));
                wait_request_count(SLOTS, 8 * SLOTS * 8);
                close_read_ahead();

                for (int u = 0; u < SLOTS / 8 && round * (SLOTS / 8) + u < 8; u++) begin
                    unit = stream + 48'(192 + 64 * u);
                    entry = round * (SLOTS / 8) + u;
                    if (mirror_find(unit + 48'd4) / 8 != mirror_find(unit) / 8) begin
                        fail($sformatf("slice 0: LBA %h not beside its valid sectors in one SRAM", unit + 48'd4));
                    end
                    tag = push_read(unit, 3, EXPECT_HIT);
                    while (host_queue.size() != 0 || (commands.exists(int'(tag)) && commands[int'(tag)].first_data < 0)) begin
                        @(posedge clk);
                    end

                    // At least one beat before the error, so that the failing
                    // fill stops at the head and the error beat stays stored.
                    pointer = fill_beats[0];
                    order_fill(unit + 48'd4, FILL_ERROR_AT, int'((longint'(entry) - pointer - 1) % 8 + 8) % 8 + 1);
                    order_fill(unit + 48'd5, FILL_NORMAL, 0);
                    wait_commands();
                    wait_quiet(20);
                    void'(push_read(unit + 48'd5, 0, EXPECT_HIT));
                    wait_commands();
                end
            end
        endtask

        // A read also clocks the sector's SRAM, so a write enable held high
        // on a read shows only when the same words are read again. After a
        // core reset the slots fill in order, so each unit of the window
        // lands in an SRAM of its own and one sector of each is read twice.
        task automatic every_sram_read_twice(logic [47:0] start);
            // every slot of the start's slice
            reg_write(REG_WINDOW, {8'd255, 8'd255, 8'd1, 8'd255});
            for (int r = 0; r < 3; r++) void'(push_read(start + 48'(64 * r), 7, EXPECT_MISS));
            wait_request_count(SLOTS, 8 * SLOTS);
            wait_quiet();
            close_read_ahead();

            // one sector of each SRAM, twice
            for (int pass = 0; pass < 2; pass++) begin
                for (int u = 0; u < SLOTS / 8; u++) begin
                    void'(push_read(start + 48'(192 + 64 * u + u % 8), 0, EXPECT_HIT));
                end
            end
            wait_commands();
        endtask

        // While the engine is free, fill writes are kept off every SRAM that
        // holds a ready queued sector. Entries 0 to 2 hold parked reads and
        // entry 3 holds one ready sector, at position 1 in the last SRAM, so
        // that nothing else holds that SRAM back. A fill of the same SRAM
        // waits at the head of the fill buffer behind the bypass read of
        // sector 0. A write granted as the engine takes sector 1 would land
        // on that sector's first word and drop a beat of the fill, which
        // only a second read of the unit shows. The stream's window covers
        // every slot of a freshly reset slice, and the fills of all units but
        // the last fail on their first beat, so the last unit lands in the
        // last SRAM at little cost.
        task automatic fill_beside_queued_sector(logic [47:0] start);
            logic [47:0] unit;
            logic [12:0] tag;
            longint      sent;
            longint      started;
            int          slice;
            int          last;
            int          slot;

            // a stream over every slot, its last unit partly held
            slice = owner_slice(start);
            last = SLOTS / 8 - 1;
            unit = start + 48'(192 + 64 * last);
            reg_write(REG_WINDOW, {8'd255, 8'd255, 8'd1, 8'd255});
            for (int i = 0; i < 8 * last; i++) lba_policy[stream_insert(start, i)] = '{FILL_ERROR_AT, 0};
            hold_range(unit + 48'd2, unit + 48'd5);
            hold_range(unit + 48'd7, unit + 48'd8);
            for (int r = 0; r < 3; r++) void'(push_read(start + 48'(64 * r), 7, EXPECT_MISS));
            wait_requested(unit + 48'd7, 8 * SLOTS + 200);
            close_read_ahead();
            for (int i = 0; i < 8; i++) begin
                if (mirror_find(unit + 48'(i)) / 8 != last) begin
                    fail($sformatf("slice %0d: LBA %h not in the last SRAM", slice, unit + 48'(i)));
                end
            end
            slot = mirror_find(unit + 48'd7);

            // parked reads in entries 0 to 2
            for (int i = 2; i < 5; i++) void'(push_read(unit + 48'(i), 0, EXPECT_LATE));
            while (host_queue.size() != 0) @(posedge clk);
            wait_cycles(10);

            // Sector 0 bypasses and sector 1 queues in entry 3. The fill is
            // released once sector 0 is on hd_, so that its first beat
            // reaches the head about 20 cycles before the engine goes free.
            tag = push_read(unit, 1, EXPECT_HIT);
            while (host_queue.size() != 0 || (commands.exists(int'(tag)) && commands[int'(tag)].first_data < 0)) begin
                @(posedge clk);
            end
            sent = fill_beats[slice];
            order_fill(unit + 48'd7, FILL_NORMAL, 0);
            wait_cycles(12);
            started = fill_beats[slice] - sent;
            while (commands.exists(int'(tag))) @(posedge clk);
            if (started == 0 || slot_state[slice][slot] != SLOT_PENDING) begin
                fail($sformatf("slice %0d: fill of LBA %h did not wait through the read of its SRAM (%0d beats in 12 cycles)",
                               slice, unit + 48'd7, started));
            end

            // parked reads released, then the whole unit read again
            for (int i = 2; i < 5; i++) order_fill(unit + 48'(i), FILL_NORMAL, 0);
            wait_commands();
            void'(push_read(unit, 7, EXPECT_HIT));
            wait_commands();
        endtask

        // In the cycle after an insert, the lookup compares with the insert's
        // held address. A stream of stride 64 inserts into one slice while
        // reads alternate between the next slice and other stripes of the
        // stream's slice, so an insert goes beside a read of the next slice
        // and is followed by a read of another stripe. The gaps between the
        // reads grow by about 64 sectors and stay below 4096, so no stream
        // confirms and every read misses.
        task automatic reads_beside_inserts(logic [47:0] start);
            logic [47:0] lba;
            logic [2:0]  slice;
            int          window;
            window = (SLOTS < 16) ? SLOTS : 16;

            // stream in the start's slice
            reg_write(REG_WINDOW, {8'd8, 8'(window), 8'(window), 8'(window)});
            for (int r = 0; r < 3; r++) void'(push_read(start + 48'(64 * r), 7, EXPECT_MISS));

            // reads of the next slice and of other stripes, in turn
            lba = start + 48'h1_0000;
            for (int i = 0; i < 64; i++) begin
                lba += 48'(64 * i);
                slice = (i % 2) ? start[5:3] : start[5:3] + 3'd1;
                void'(push_read({lba[47:6], slice, 3'd0}, 7, EXPECT_MISS));
            end
            wait_request_count(window, 2000);
            wait_quiet();
        endtask

        // ========================================================================
        // Reset runs
        // ========================================================================

        task automatic test_reset_core();
            logic [31:0] value;
            int          response;

            start_run(0);
            reset_in_long_fills();
            reset_with_outputs_stalled();
            random_backends(80, 70, 10);
            hd_ready_percent = 85;
            mf_ready_percent = 85;
            streams_setup(48'h0000_0D00_0000);
            reg_write(REG_WINDOW, 32'h0830_0420);

            for (int round = 0; round < 4; round++) begin
                fork
                    random_traffic(70, 2);
                    begin
                        wait_cycles(150 + int'($urandom_range(300)));
                        fork
                            check_first_command();
                            core_reset((round == 1) ? 60.0 : 8.0 + real'($urandom_range(20)));
                            if (round == 1) begin
                                #20.0;
                                reg_expect(REG_ID, ID_VALUE, '1, "ID in core reset");
                                reg_expect(REG_STATUS, 32'd1, 32'd1, "STATUS in core reset");
                                ahb_read(REG_CTRL, value, response);
                                if (response != RESPONSE_ERROR) fail("CTRL read in core reset did not get ERROR");
                            end
                        join
                    end
                join
                wait_cycles(30);
                check_reset_values();
                reg_write(REG_WINDOW, 32'h0830_0420);
            end
            fill_beats_across_reset();
            stream_info_after_reset();
            finish_run(0);
        endtask

        task automatic fill_beats_across_reset();
            wait_quiet(50);
            fill_probe_done = 0;
            -> fill_probe_start;
            wait (!rst_n);
            core_reset_taken();
            wait (fill_probe_done);
            repeat (30) @(posedge clk);
            if (link_up !== 8'hFF || hc_link_up !== 1'b1) begin
                fail($sformatf("link_up %b hc_link_up %b 30 cycles after a core reset", link_up, hc_link_up));
            end
        endtask

        // rst_n falls while hd_ and mf_ each hold a word at their pins and
        // the merges have taken the next one into their spare registers. No
        // word from before the reset may appear afterwards, and the first
        // hit after it keeps the latency of 10 edges.
        task automatic reset_with_outputs_stalled();
            logic [47:0] base;
            logic [12:0] tag;
            int          waited;
            int          hits;

            // hits and misses stalled at both outputs; below 16 slots the
            // window holds one stripe unit of hits
            hits = (SLOTS < 16) ? 1 : 2;
            base = 48'h0000_2400_0000;
            for (int r = 0; r < 3; r++) void'(push_read(base + 48'(8 * r), 7));
            wait_requested(base + 48'(24 + 8 * hits - 1), 2000);
            wait_quiet(50);
            hd_ready_percent = 0;
            mf_ready_percent = 0;
            for (int r = 0; r < hits; r++) void'(push_read(base + 48'(24 + 8 * r), 7));
            void'(push_command(OP_READ_FUA, base + 48'h1_0000, 23, EXPECT_MISS, 0));
            void'(push_read(base + 48'h2_0000, 23, EXPECT_MISS));
            waited = 0;
            while (waited < 20) begin
                @(posedge clk);
                if (hd_valid && mf_valid && host_queue.size() == 0) waited++;
                else if (waited > 0 || cycle - last_accept_cycle > 400) break;
            end
            if (waited < 20) fail($sformatf("hd_valid %b mf_valid %b, expected both held for 20 cycles before the core reset",
                                            hd_valid, mf_valid));

            // Ready stays low over the release, so that a spare left full
            // shows as a valid word, and then rises to let it leave.
            core_reset(8.0);
            for (int k = 0; k < 60; k++) begin
                @(posedge clk);
                if (k == 10) begin
                    hd_ready_percent = 100;
                    mf_ready_percent = 100;
                end
                if (hd_valid) fail($sformatf("hd_ tag %0d sector %0d at the pins after the core reset, before any command",
                                             hd_tag, hd_sector));
                if (mf_valid) fail($sformatf("mf_ tag %0d LBA %h at the pins after the core reset, before any command",
                                             mf_tag, mf_lba));
            end

            // first hit after the reset, in slice 4, beside the stalled
            // sectors of slices 3 and 4 before it
            base = 48'h0000_2500_0008;
            for (int r = 0; r < 3; r++) void'(push_read(base + 48'(8 * r), 7));
            wait_requested(base + 48'd31, 2000);
            reg_write(REG_CTRL, 32'd0);
            wait_quiet();
            if (count_sectors_hd != 0) fail($sformatf("%0d sectors on hd_ after the core reset before its first hit",
                                                      count_sectors_hd));
            tag = push_read(base + 48'd24, 0, EXPECT_HIT);
            wait_commands();
            if (!latency_of.exists(int'(tag))) fail("no hd_ data for the first hit after the core reset");
            else if (latency_of[int'(tag)] != 10) begin
                fail($sformatf("first hit after the core reset has a latency of %0d cycles, the specification gives 10",
                               latency_of[int'(tag)]));
            end
            reg_write(REG_CTRL, 32'd1);
        endtask

        task automatic test_reset_fabric();
            logic [31:0] previous;
            logic [31:0] written;
            logic [31:0] value;
            int          response;
            longint      accepted;
            int          active_rounds;

            start_run(0);
            active_rounds = 0;
            random_backends(60, 80, 10);
            hd_ready_percent = 90;
            mf_ready_percent = 90;
            streams_setup(48'h0000_0E00_0000);
            reg_write(REG_TICK, 32'h0000_7FFF);
            previous = 32'h0830_0418;
            reg_write(REG_WINDOW, previous);
            first_access_check = 1;
            first_access_count = 0;

            fork
                random_traffic(300, 3);
                for (int round = 0; round < 8; round++) begin
                    wait_cycles(50 + int'($urandom_range(100)));
                    written = {8'(1 + $urandom_range(7)), 8'(24 + $urandom_range(24)), 8'(1 + $urandom_range(3)),
                               8'(4 + $urandom_range(20))};
                    accepted = core_activity;
                    fork
                        begin
                            if (round % 2) ahb_write(REG_WINDOW, written, response);
                            else ahb_read(REG_WINDOW, value, response);
                        end
                        begin
                            #(real'($urandom_range(30000)) / 1000.0);
                            fabric_reset(8.0 + real'($urandom_range(8)));
                        end
                    join

                    // the first access after the fabric reset, and the core kept its configuration
                    ahb_read(REG_WINDOW, value, response);
                    if (response != RESPONSE_OKAY) fail($sformatf("first WINDOW read after the fabric reset: response %0d", response));
                    if (value != previous && !(round % 2 && value == written)) begin
                        fail($sformatf("WINDOW reads %h after the fabric reset, written %h, previous %h", value, written, previous));
                    end
                    previous = value;
                    model.set_window_register(value);
                    reg_expect(REG_TICK, 32'h0000_7FFF, 32'hF_FFFF, "TICK after the fabric reset");
                    reg_expect(REG_ID, ID_VALUE, '1, "ID after the fabric reset");
                    if (core_activity != accepted) active_rounds++;
                end
            join
            first_access_check = 0;
            if (first_access_count != 8) fail($sformatf("%0d of 8 fabric resets had a transfer in their first cycle",
                                                        first_access_count));
            if (active_rounds == 0) fail("the core moved no command or data in any fabric reset");
            finish_run(0);
        endtask

        task automatic test_reset_both();
            start_run(1);
            random_backends(60, 70, 10);
            hd_ready_percent = 85;
            mf_ready_percent = 85;
            streams_setup(48'h0000_0F00_0000);
            check_reset_values();

            fork
                random_traffic(160, 2);
                begin
                    wait_cycles(500);
                    fork
                        check_first_command();
                        begin
                            @(posedge clk);
                            #($urandom_range(800, 1) / 1000.0);
                            rst_n_next = 1'b0; -> rst_n_event;
                            hresetn_next = 1'b0; -> hresetn_event;
                            core_reset_taken();
                            #8.0;
                            rst_n_next = 1'b1; -> rst_n_event;
                            hresetn_next = 1'b1; -> hresetn_event;
                        end
                    join
                end
            join
            check_reset_values();
            random_traffic(60, 2);
            finish_run(0);
        endtask

        // Power-up from the state that the simulator fills in: both resets
        // fall at once and rise together at their minimum length, a command
        // waits on hc_ and an ID read is offered in the first cycle of each
        // domain. Outputs of all zeros at time 0 mean that the run was
        // started without the fill.
        task automatic reset_from_random_state();
            // The pins start high and fall 2 ps later, because a clear that
            // is low from time 0 sees no edge in simulation and would act
            // only at the first clock edge, where silicon clears at once.
            rst_n_next = 1'b1; -> rst_n_event;
            hresetn_next = 1'b1; -> hresetn_event;
            #0.001;
            if ($countones({hd_data, hd_sector, mf_lba, ra_addr[0], ra_addr[7], ahb_hrdata}) == 0) begin
                fail("data outputs all zero at time 0, so the run did not start from a random state");
            end
            #0.001;
            rst_n_next = 1'b0; -> rst_n_event;
            hresetn_next = 1'b0; -> hresetn_event;
            first_access_check = 1;
            first_access_count = 0;
            fork
                check_first_command();
                start_run(0, 1);
                begin
                    @(posedge hresetn);
                    reg_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after power-up");
                end
            join
            first_access_check = 0;
            if (first_access_count != 1) fail("no ID read in the first fabric cycle after power-up");
            check_reset_values();
            streams_setup(48'h0000_0F80_0000);
            random_traffic(40, 2);
            finish_run(0);
        endtask

        // each reset asserted at each clk cycle of a core-register write, or of a read
        task automatic test_reset_sweep(bit reads = 0);
            realtime     begun;
            realtime     length;
            int          steps;
            logic [31:0] written;
            logic [31:0] previous;
            logic [31:0] value;
            int          response;
            int          response_write;
            logic [31:0] read_value;

            start_run(0);
            first_access_check = 1;
            first_access_count = 0;
            begun = $realtime;
            reg_write(REG_WINDOW, 32'h0830_0410);
            length = $realtime - begun;
            steps = int'(length / clk_period_ns) + 4;
            note($sformatf("a core-register write takes %0.3f ns; %0d reset points", length, steps));

            for (int which = 0; which < 2; which++) begin
                for (int k = 0; k < steps; k++) begin
                    previous = (which == 0) ? WINDOW_RESET : model.initial_window | (model.minimum << 8) |
                             (model.maximum << 16) | (model.step << 24);
                    written = {8'd8, 8'd40, 8'(1 + k % 4), 8'(8 + k)};
                    fork
                        if (reads) ahb_read(REG_WINDOW, read_value, response_write);
                        else ahb_write(REG_WINDOW, written, response_write);
                        begin
                            @(posedge hclk);
                            #(real'(k) * clk_period_ns + 0.013);
                            if (which == 0) begin
                                fork
                                    check_first_command();
                                    begin
                                        rst_n_next = 1'b0; -> rst_n_event;
                                        core_reset_taken();
                                        #8.0;
                                        rst_n_next = 1'b1; -> rst_n_event;
                                    end
                                join
                            end else begin
                                hresetn_next = 1'b0; -> hresetn_event;
                                #8.0;
                                hresetn_next = 1'b1; -> hresetn_event;
                            end
                        end
                    join
                    if (reads && response_write == RESPONSE_OKAY && read_value != previous) begin
                        fail($sformatf("WINDOW read across a reset returned %h, expected %h", read_value, previous));
                    end

                    // an access in the first cycle after the reset
                    ahb_read(REG_WINDOW, value, response);
                    if (which == 0) begin
                        if (response == RESPONSE_OKAY && value != WINDOW_RESET) begin
                            fail($sformatf("WINDOW reads %h right after the core reset", value));
                        end
                        wait_cycles(20);
                        reg_expect(REG_WINDOW, WINDOW_RESET, '1, "WINDOW after the core reset");
                        model.set_window_register(WINDOW_RESET);
                    end else begin
                        if (response != RESPONSE_OKAY) fail($sformatf("WINDOW read after the fabric reset: response %0d", response));
                        else if (value != previous && value != written) begin
                            fail($sformatf("WINDOW reads %h after the fabric reset, previous %h, written %h", value, previous, written));
                        end
                        model.set_window_register(value);
                    end
                    wait_quiet(60);
                end
            end
            first_access_check = 0;
            if (first_access_count != steps) begin
                fail($sformatf("%0d of %0d fabric resets had a transfer in their first cycle", first_access_count, steps));
            end
            finish_run(0);
        endtask

        // ========================================================================
        // Directed slot-protocol cases
        // ========================================================================

        task automatic run_protocol_cases();
            logic [47:0] base;
            int          number;
            step_t       step;

            number = 0;
            base = 48'h0000_0D80_0000;
            holds_released = 0;
            for (int i = 0; i < PROTOCOL_STEPS; i++) begin
                step = protocol_cases[i];
                case (step.kind)
                    STEP_HOLD: hold_range(base + 48'(step.lba), base + 48'(step.lba + step.count));
                    STEP_TRAIN: for (int r = 0; r < 3; r++) void'(push_read(base + 48'(r), 0));
                    STEP_REQUESTED: wait_requested(base + 48'(step.lba));
                    STEP_READ: void'(push_read(base + 48'(step.lba), step.count, byte'(step.value)));
                    STEP_INVALIDATE: push_invalidate(base + 48'(step.lba), step.count);
                    STEP_FILL: order_fill(base + 48'(step.lba), step.value ? FILL_ERROR_AT : FILL_NORMAL,
                                          step.value ? step.count : 31);
                    STEP_WAIT: wait_cycles(step.value);
                    STEP_DRAIN: wait_commands();
                    STEP_END: begin
                        holds_released = 1;
                        wait_quiet();
                        holds_released = 0;
                        hold_low.delete();
                        hold_high.delete();
                        number++;
                        base += 48'h1_0000;
                    end
                endcase
            end
            note($sformatf("%0d slot-protocol cases run", number));
        endtask

    endclass

    run_sequence runs;

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        string test;
        int    seed;

        cycle = 0;
        errors = 0;
        next_tag = 0;
        checks_on = 0;
        ahb_checks = 0;
        host_enable = 0;
        host_junk = 0;
        host_offer_queued = 0;
        first_access_check = 0;
        first_access_due = 0;
        first_access_core = 0;
        watchdog_cycles = 300000;
        rst_n = 1'b0;
        hresetn = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        hc_valid = 1'b0;
        hc_opcode = '0;
        hc_lba = '0;
        hc_count = '0;
        hc_tag = '0;
        hd_ready = 1'b0;
        mf_ready = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        model = new(SLOTS);
        runs = new();

        if (!$value$plusargs("test=%s", test)) test = "workload";
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
        end
        run_name = test;
        verbose = $test$plusargs("verbose");

        case (test)
            "workload":     runs.test_workload();
            "random":       runs.test_random(seed);
            "slow_fill":    runs.test_slow_fill();
            "queued_reads": begin
                runs.test_queued_reads(0);
                runs.test_queued_reads(1);
                runs.test_queued_reads(2);
                runs.upper_entries_by_rank();
                runs.busy_slots_against_victims();
            end
            "fill_timeout": runs.test_fill_timeout();
            "streams33":    runs.test_streams33();
            "edges": begin
                runs.test_edges();
                runs.position_follows_commands();
                runs.victim_classes_and_wrap();
            end
            "collisions":   runs.test_collisions();
            "reset_core":   runs.test_reset_core();
            "reset_fabric": runs.test_reset_fabric();
            "reset_both": begin
                runs.reset_from_random_state();
                runs.test_reset_both();
            end
            "reset_sweep": begin
                runs.test_reset_sweep();
                runs.test_reset_sweep(1);
            end
            "sizing":       runs.test_sizing();
            default:        fail($sformatf("unknown test %s", test));
        endcase

        repeat (10) @(posedge clk);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s: %0d errors", test, errors);
        $finish;
    end

endmodule

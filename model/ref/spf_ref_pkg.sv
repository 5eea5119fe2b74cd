// ============================================================================
// spf_ref_pkg.sv   Reference model of stream table and outcomes
// ============================================================================

`timescale 1ns/1ps

package spf_ref_pkg;

    // ========================================================================
    // Sizes and register map
    // ========================================================================

    localparam int          ENTRIES       = 32;
    localparam int          NEAR_DISTANCE = 4095;
    localparam int          BEATS         = 32;
    localparam logic [48:0] BUFFER_LIMIT  = 49'h0_2000_0000_0000;

    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CTRL         = 12'h004;
    localparam logic [11:0] REG_WINDOW       = 12'h008;
    localparam logic [11:0] REG_TICK         = 12'h00C;
    localparam logic [11:0] REG_STATUS       = 12'h010;
    localparam logic [11:0] REG_STAT_CLEAR   = 12'h014;
    localparam logic [11:0] REG_STREAM_SEL   = 12'h018;
    localparam logic [11:0] REG_STREAM_INFO  = 12'h01C;
    localparam logic [11:0] REG_CMD_READ     = 12'h040;
    localparam logic [11:0] REG_CMD_INVAL    = 12'h044;
    localparam logic [11:0] REG_CMD_OTHER    = 12'h048;
    localparam logic [11:0] REG_SECT_HIT     = 12'h04C;
    localparam logic [11:0] REG_SECT_LATE    = 12'h050;
    localparam logic [11:0] REG_SECT_MISS    = 12'h054;
    localparam logic [11:0] REG_INSERTS      = 12'h058;
    localparam logic [11:0] REG_EVICT_UNUSED = 12'h05C;
    localparam logic [11:0] REG_FILL_ERROR   = 12'h060;
    localparam logic [11:0] REG_TIMEOUT      = 12'h064;
    localparam logic [11:0] REG_STREAMS      = 12'h068;

    localparam logic [31:0] ID_VALUE     = 32'h5350_4601;
    localparam logic [31:0] CTRL_RESET   = 32'h0000_0001;
    localparam logic [31:0] WINDOW_RESET = 32'h0830_0410;
    localparam logic [31:0] TICK_RESET   = 32'h0000_FFFF;

    localparam logic [2:0] OP_READ       = 3'd0;
    localparam logic [2:0] OP_INVALIDATE = 3'd1;
    localparam logic [2:0] OP_READ_FUA   = 3'd2;

    // every offset that the register map lists
    function automatic bit register_listed(logic [11:0] address);
        case (address)
            REG_ID, REG_CTRL, REG_WINDOW, REG_TICK, REG_STATUS, REG_STAT_CLEAR,
            REG_STREAM_SEL, REG_STREAM_INFO, REG_CMD_READ, REG_CMD_INVAL,
            REG_CMD_OTHER, REG_SECT_HIT, REG_SECT_LATE, REG_SECT_MISS,
            REG_INSERTS, REG_EVICT_UNUSED, REG_FILL_ERROR, REG_TIMEOUT,
            REG_STREAMS:
                return 1'b1;
            default:
                return 1'b0;
        endcase
    endfunction

    // ========================================================================
    // Address mapping and sector data
    // ========================================================================

    function automatic int owner_slice(logic [47:0] lba);
        return int'(lba[5:3]);
    endfunction

    function automatic logic [41:0] local_address(logic [47:0] lba);
        return {lba[44:6], lba[2:0]};
    endfunction

    function automatic logic [47:0] rebuild_lba(logic [41:0] address, int backend);
        logic [2:0] slice;
        slice = backend[2:0];
        return {3'b000, address[41:3], slice, address[2:0]};
    endfunction

    // range end in 49 bits, so a range near 2^48 does not wrap
    function automatic bit range_buffered(logic [47:0] lba, int unsigned length);
        logic [48:0] last;
        last = {1'b0, lba} + 49'(length) - 49'd1;
        return last < BUFFER_LIMIT;
    endfunction

    function automatic logic [63:0] mix64(logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    function automatic logic [127:0] sector_pattern(logic [47:0] lba, int beat);
        logic [63:0] seed;
        seed = {lba, 11'd0, beat[4:0]};
        return {mix64(seed ^ 64'h0000_0000_0000_0040), mix64(seed)};
    endfunction

    // issue group of a sector, counted from the stripe unit of the command start
    function automatic int issue_group(logic [47:0] command_lba, int unsigned index);
        logic [48:0] unit_first;
        logic [48:0] unit_this;
        unit_first = {1'b0, command_lba} >> 3;
        unit_this = ({1'b0, command_lba} + 49'(index)) >> 3;
        return int'((unit_this - unit_first) >> 3);
    endfunction

    // ========================================================================
    // Miss runs
    // ========================================================================

    typedef struct packed {
        int unsigned index;
        int unsigned count;
    } run_t;

    // Runs of one command from its missed sectors, in the order of their first index.
    function automatic void expected_runs(logic [47:0] command_lba, int unsigned length,
                                          bit whole, const ref bit missed[$], ref run_t runs[$]);
        int unsigned index;
        int unsigned first;
        int unsigned size;
        runs.delete();

        if (whole) begin
            for (index = 0; index < length; index += 8) begin
                size = (length - index > 8) ? 8 : length - index;
                runs.push_back('{index, size});
            end
            return;
        end

        index = 0;
        while (index < length) begin
            if (!missed[index]) begin
                index++;
                continue;
            end
            first = index;
            while (index < length && missed[index] &&
                   issue_group(command_lba, index) == issue_group(command_lba, first)) begin
                index++;
            end
            for (int unsigned piece = first; piece < index; piece += 8) begin
                size = (index - piece > 8) ? 8 : index - piece;
                runs.push_back('{piece, size});
            end
        end
    endfunction

    // ========================================================================
    // Stream table
    // ========================================================================

    typedef struct {
        logic [47:0] base;
        int unsigned stride;
        int unsigned length;
    } region_t;

    class spf_stream_table;

        bit          valid      [ENTRIES];
        bit          confirmed  [ENTRIES];
        bit [1:0]    generation [ENTRIES];
        logic [47:0] start      [ENTRIES];
        int unsigned length     [ENTRIES];
        int unsigned stride     [ENTRIES];
        int          window     [ENTRIES];
        longint      last_use   [ENTRIES];
        longint      use_clock;
        int unsigned streams;

        int          initial_window;
        int          minimum;
        int          maximum;
        int          step;
        int          slots;

        region_t     regions[$];

        function new(int slot_count);
            slots = slot_count;
            reset();
        endfunction

        function void reset();
            for (int e = 0; e < ENTRIES; e++) begin
                valid[e] = 0;
                confirmed[e] = 0;
                generation[e] = 0;
                start[e] = 0;
                length[e] = 0;
                stride[e] = 0;
                window[e] = 0;
                last_use[e] = 0;
            end
            use_clock = 0;
            streams = 0;
            regions.delete();
            set_window_register(WINDOW_RESET);
        endfunction

        function int upper();
            return (maximum < slots) ? maximum : slots;
        endfunction

        // the maximum wins where the limits cross
        function int clamp(int value);
            if (value < minimum) value = minimum;
            if (value > upper()) value = upper();
            return value;
        endfunction

        // Stored windows are pulled inside new limits with no event of their own.
        function void set_window_register(logic [31:0] value);
            initial_window = int'(value[7:0]);
            minimum = int'(value[15:8]);
            maximum = int'(value[23:16]);
            step = int'(value[31:24]);
            for (int e = 0; e < ENTRIES; e++) window[e] = clamp(window[e]);
        endfunction

        // A READ of length sectors at first, whose range lies below 2^45.
        function int read(logic [47:0] first, int unsigned sectors);
            int          predicted;
            int          near_match;
            int          chosen;
            logic [47:0] distance;

            predicted = -1;
            near_match = -1;
            for (int e = 0; e < ENTRIES; e++) begin
                if (!valid[e]) continue;
                distance = first - start[e];
                if (distance == 0 || distance > NEAR_DISTANCE) continue;
                if (near_match < 0) near_match = e;
                if (predicted < 0 && confirmed[e] && distance == 48'(stride[e])) predicted = e;
            end
            chosen = (predicted >= 0) ? predicted : near_match;

            if (chosen >= 0) begin
                distance = first - start[chosen];
                if (stride[chosen] != 0 && distance == 48'(stride[chosen])) begin
                    if (!confirmed[chosen]) begin
                        confirmed[chosen] = 1;
                        streams++;
                    end
                    regions.push_back('{first, stride[chosen], sectors});
                    if (regions.size() > 512) void'(regions.pop_front());
                end else begin
                    stride[chosen] = int'(distance[11:0]);
                    confirmed[chosen] = 0;
                end
                start[chosen] = first;
                length[chosen] = sectors;
            end else begin
                chosen = -1;
                for (int e = 0; e < ENTRIES; e++) begin
                    if (!valid[e]) begin
                        chosen = e;
                        break;
                    end
                end
                if (chosen < 0) begin
                    chosen = 0;
                    for (int e = 1; e < ENTRIES; e++) begin
                        if (last_use[e] < last_use[chosen]) chosen = e;
                    end
                end
                generation[chosen] = generation[chosen] + 2'd1;
                valid[chosen] = 1;
                confirmed[chosen] = 0;
                stride[chosen] = 0;
                start[chosen] = first;
                length[chosen] = sectors;
                window[chosen] = clamp(initial_window);
            end

            use_clock++;
            last_use[chosen] = use_clock;
            return chosen;
        endfunction

        // entry that owns a sector inserted for it, if any is still current
        function bit late_hit(int entry, bit [1:0] event_generation);
            if (!valid[entry] || generation[entry] != event_generation) return 0;
            window[entry] = clamp(window[entry] + step);
            return 1;
        endfunction

        function bit unused_eviction(int entry, bit [1:0] event_generation);
            if (!valid[entry] || generation[entry] != event_generation) return 0;
            window[entry] = clamp(window[entry] - 1);
            return 1;
        endfunction

        // STREAM_INFO as the register shows it
        function logic [31:0] info(int entry);
            logic [31:0] value;
            value = 32'd0;
            value[0] = valid[entry];
            value[1] = confirmed[entry];
            value[3:2] = generation[entry];
            value[15:8] = window[entry][7:0];
            value[27:16] = stride[entry][11:0];
            return value;
        endfunction

        // A read-ahead must name a sector of a predicted command of a confirmed stream.
        function bit read_ahead_allowed(logic [47:0] lba);
            logic [47:0] offset;
            longint      ahead;
            foreach (regions[r]) begin
                for (int k = 1; k <= 64; k++) begin
                    offset = lba - regions[r].base - 48'(longint'(k) * regions[r].stride);
                    if (offset < 48'(regions[r].length)) begin
                        ahead = longint'(k - 1) * regions[r].length + longint'(offset);
                        if (ahead < 128) return 1;
                    end
                end
            end
            return 0;
        endfunction

    endclass

endpackage

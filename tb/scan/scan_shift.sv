// ============================================================================
// scan_shift.sv   Shift and compare of the chains on one clock
// ============================================================================

`timescale 1ns/1ps

module scan_shift #(
    parameter int    CHAINS = 7,
    parameter string CLOCK  = "clk"
) (
    input  logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic [CHAINS-1:0] owned,
    output logic              done,
    output int                faults
);

    localparam int MAX_CYCLES = 4096;

    int   length   [CHAINS];
    bit   inverted [CHAINS];
    bit   listed   [CHAINS];
    bit   pattern  [CHAINS][MAX_CYCLES];
    int   compared [CHAINS];
    int   mismatch [CHAINS];
    int   unknown  [CHAINS];
    int   longest;
    int   cycles;

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    task automatic read_table();
        string file_name;
        string line;
        string polarity;
        string clock_name;
        int    file;
        int    chain;
        int    chain_length;
        int    inversions;

        if (!$value$plusargs("chains=%s", file_name)) begin
            $fatal(1, "scan: no +chains=TABLE given");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan: chain table %s can't be read", file_name);
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %d %d %s %s", chain, chain_length, inversions, polarity, clock_name) != 5) begin
                continue;
            end
            if (chain < 0 || chain >= CHAINS || listed[chain]) begin
                $fatal(1, "scan: chain %0d of %s is out of range or listed twice", chain, file_name);
            end
            listed[chain]   = 1'b1;
            length[chain]   = chain_length;
            inverted[chain] = inversions % 2;
            owned[chain]    = clock_name == CLOCK;
        end
        $fclose(file);
        for (int index = 0; index < CHAINS; index++) begin
            if (!listed[index]) begin
                $fatal(1, "scan: chain %0d is missing from %s", index, file_name);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // Each chain gets its own maximal-length sequence, so that two chains
    // that are crossed give each other's bits and fail.
    task automatic make_patterns();
        logic [31:0] state;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][cycle] = state[0];
            end
        end
    endtask

    task automatic drive(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = owned[chain] ? pattern[chain][cycle] : 1'b0;
        end
    endtask

    // After edge n the output shows the bit driven before edge n - length + 1.
    task automatic compare(int edge_count);
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!owned[chain] || edge_count < length[chain]) begin
                continue;
            end
            expected = pattern[chain][edge_count - length[chain]] ^ inverted[chain];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
                unknown[chain]++;
                if (unknown[chain] + mismatch[chain] <= 3) begin
                    $display("scan: %s chain %0d edge %0d: unknown output", CLOCK, chain, edge_count);
                end
            end else if (scan_out[chain] !== expected) begin
                mismatch[chain]++;
                if (unknown[chain] + mismatch[chain] <= 3) begin
                    $display("scan: %s chain %0d edge %0d: %b where %b was due", CLOCK, chain, edge_count,
                             scan_out[chain], expected);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        done    = 1'b0;
        faults  = 0;
        owned   = '0;
        scan_in = '0;
        read_table();

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (owned[chain] && length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // The pattern is longer than the longest chain, and all of it comes
        // back out of that chain.
        cycles = 2 * longest + 16;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan: a chain of %0d flops is longer than the bench takes", longest);
        end
        make_patterns();
        drive(0);

        if (longest > 0) begin
            for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
                @(negedge clock);
                compare(edge_count);
                if (edge_count < cycles) begin
                    drive(edge_count);
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!owned[chain]) begin
                continue;
            end
            $display("scan: %s chain %0d  length %0d  %s  compared %0d  mismatches %0d  unknown %0d  %s",
                     CLOCK, chain, length[chain], inverted[chain] ? "inverted" : "true",
                     compared[chain], mismatch[chain], unknown[chain],
                     mismatch[chain] + unknown[chain] == 0 && compared[chain] > length[chain] ? "PASS" : "FAIL");
            if (mismatch[chain] + unknown[chain] != 0 || compared[chain] <= length[chain]) begin
                faults++;
            end
        end
        done = 1'b1;
    end

endmodule

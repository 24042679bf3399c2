// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int WIDTH = `SCAN_WIDTH;
    localparam int RANDOM_BITS = 512;
    localparam int WALK_GAP = 64;
    localparam int WINDOW = 48;
    localparam int MAX_BITS = 16384;

    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic             cfg_phase = 1'b0;
    logic             scan_en = 1'b1;
    logic             test_mode = 1'b1;
    logic [WIDTH-1:0] scan_in = '0;
    wire  [WIDTH-1:0] scan_out;

    // Leave the functional inputs open, so that X on D must not reach the chains
`ifdef ENGINE
    `DUT dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_rst_n (rst_n),
        .cfg_phase (cfg_phase),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    `DUT dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // 100 MHz shift clock
    always #5 clk = ~clk;

    int          chain_count;
    int          chain_index [WIDTH];
    int          chain_length [WIDTH];
    bit          chain_polarity [WIDTH];
    bit          pattern [WIDTH][MAX_BITS];
    int          walk_position;
    int          total_cycles;
    int          compared [WIDTH];
    int          mismatches [WIDTH];
    int          toggles [WIDTH];
    int          walk_seen [WIDTH];
    int          walk_cycle [WIDTH];
    logic        previous [WIDTH];
    int          errors;

    function automatic logic [31:0] xorshift(logic [31:0] x);
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        return x;
    endfunction

    // Read the traced chains
    task automatic read_table();
        string path;
        int    file;
        int    index, length, polarity;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open %s", path);
        end
        chain_count = 0;
        while ($fscanf(file, "%d %d %d", index, length, polarity) == 3) begin
            if (index < 0 || index >= WIDTH || length < 1 || length + RANDOM_BITS + 4 * WALK_GAP > MAX_BITS) begin
                $fatal(1, "scan: bad table row %0d %0d %0d", index, length, polarity);
            end
            chain_index[chain_count] = index;
            chain_length[chain_count] = length;
            chain_polarity[chain_count] = polarity[0];
            chain_count++;
        end
        if (!$feof(file)) begin
            $fatal(1, "scan: unparsed line in %s", path);
        end
        $fclose(file);
        if (chain_count == 0) begin
            $fatal(1, "scan: no chains in %s", path);
        end
    endtask

    // Build each chain's pattern: random bits, a walking one, then random bits to flush
    task automatic build_patterns();
        int longest = 0;
        for (int c = 0; c < chain_count; c++) begin
            if (chain_length[c] > longest) longest = chain_length[c];
        end
        walk_position = RANDOM_BITS + WALK_GAP;
        total_cycles = longest + walk_position + 2 * WALK_GAP;
        for (int c = 0; c < chain_count; c++) begin
            logic [31:0] state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain_index[c] + 1));
            for (int t = 0; t < total_cycles; t++) begin
                state = xorshift(state);
                if (t >= RANDOM_BITS && t < walk_position + WALK_GAP) begin
                    pattern[c][t] = (t == walk_position);
                end else begin
                    pattern[c][t] = state[16];
                end
            end
        end
    endtask

    initial begin
        read_table();
        build_patterns();
        for (int c = 0; c < chain_count; c++) begin
            $display("scan: chain %0d, traced length %0d, %s, %0d shift cycles", chain_index[c],
                     chain_length[c], chain_polarity[c] ? "inverting" : "non-inverting", total_cycles);
        end

        // Shift every chain, driving on the falling edge and checking before the next rising edge
        for (int n = 0; n < total_cycles; n++) begin
            for (int c = 0; c < chain_count; c++) begin
                scan_in[chain_index[c]] = pattern[c][n];
            end
            @(posedge clk);
            @(negedge clk);
            cfg_phase = ~cfg_phase;
            for (int c = 0; c < chain_count; c++) begin
                automatic int   source = n - chain_length[c] + 1;
                automatic logic seen = scan_out[chain_index[c]];
                if (source < 0) continue;
                compared[c]++;
                if (seen !== (pattern[c][source] ^ chain_polarity[c])) begin
                    if (mismatches[c] < 5) begin
                        $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain_index[c], n, seen,
                                 pattern[c][source] ^ chain_polarity[c]);
                    end
                    mismatches[c]++;
                end
                if (compared[c] > 1 && seen !== previous[c]) toggles[c]++;
                previous[c] = seen;

                // Look for the walking one near where the trace puts it
                if (n - walk_position + 1 >= chain_length[c] - WINDOW && n - walk_position + 1 <= chain_length[c] + WINDOW
                        && (seen ^ chain_polarity[c]) === 1'b1) begin
                    walk_seen[c]++;
                    walk_cycle[c] = n;
                end
            end
            if (n % 1000 == 999) $display("scan: %0d of %0d cycles", n + 1, total_cycles);
        end

        // Judge each chain
        errors = 0;
        for (int c = 0; c < chain_count; c++) begin
            automatic string verdict = "pass";
            if (mismatches[c] != 0) verdict = "FAIL (mismatch)";
            else if (toggles[c] == 0) verdict = "FAIL (never toggles)";
            else if (walk_seen[c] != 1) verdict = "FAIL (walking one)";
            else if (walk_cycle[c] - walk_position + 1 != chain_length[c]) verdict = "FAIL (length)";
            $display("scan: chain %0d: %0d bits compared, %0d mismatches, %0d toggles, walking one after %0d cycles (traced %0d): %s",
                     chain_index[c], compared[c], mismatches[c], toggles[c],
                     walk_seen[c] == 1 ? walk_cycle[c] - walk_position + 1 : -1, chain_length[c], verdict);
            if (verdict != "pass") errors++;
        end
        if (errors != 0) begin
            $error("scan-shift: %0d of %0d chains failed", errors, chain_count);
        end else begin
            $display("scan-shift: PASS, %0d chains", chain_count);
        end
        $finish;
    end

endmodule

// ============================================================================
// scan_shift_tb.v  Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS  = 16;
    localparam CHECKED = 256;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [15:0] scan_in = 16'b0;
    wire [15:0] scan_out;

    // Shift mode, every other input held low
    tawny_mc dut (
        .clk_core      (clk),
        .rst_core_n    (1'b1),
        .cmd_valid     (1'b0),
        .cmd_ready     (),
        .cmd_data      (64'b0),
        .res_valid     (1'b0),
        .res_ready     (),
        .res_data      (64'b0),
        .req_valid     (),
        .req_ready     (1'b0),
        .req_data      (),
        .pix_valid     (),
        .pix_ready     (1'b0),
        .pix_data      (),
        .ref_in_valid  (1'b0),
        .ref_in_tag    (8'b0),
        .ref_in_data   (256'b0),
        .ref_out_valid (),
        .ref_out_tag   (),
        .ref_out_data  (),
        .clk_apb       (clk),
        .rst_apb_n     (1'b1),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'b0),
        .apb_pwdata    (32'b0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .apb_irq       (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .inst_id       (2'b0)
    );

    // Chain table: index, length, inversions
    integer length     [0:CHAINS-1];
    integer inversions [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];
    reg [31:0] lfsr    [0:CHAINS-1];
    integer run        [0:CHAINS-1];
    integer longest;

    // Bits sent, kept so that each output can be compared with its input
    reg [CHAINS-1:0] sent [0:16383];
    reg [CHAINS-1:0] level = 0;

    reg [1023:0] table_path;
    integer table_file;
    integer index;
    integer chain;
    integer cells;
    integer turns;
    integer count;
    integer cycle;
    integer total;
    integer failed;
    reg expected;

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("simulation: FAIL, no +chains= table");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            inversions[chain] = 0;
            mismatches[chain] = 0;
            run[chain] = 0;
            first_bad[chain] = -1;
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        table_file = $fopen(table_path, "r");
        longest = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            count = $fscanf(table_file, "%d %d %d\n", chain, cells, turns);
            if (count == 3 && chain >= 0 && chain < CHAINS) begin
                length[chain] = cells;
                inversions[chain] = turns;
                if (cells > longest) longest = cells;
            end
        end
        $fclose(table_file);
        total = longest + CHECKED;

        // Each chain gets runs of 1 to 32 equal bits at random. Every edge
        // still passes through every cell, but the logic toggles far less
        // than with random bits, which keeps the netlist run near a minute.
        // Inputs change on the falling edge, so the rising edge sees them
        // stable.
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            @(negedge clk);
            for (index = 0; index < CHAINS; index = index + 1) begin
                if (cycle >= length[index] && length[index] > 0) begin
                    expected = sent[cycle - length[index]][index] ^ inversions[index][0];
                    if (scan_out[index] !== expected) begin
                        mismatches[index] = mismatches[index] + 1;
                        if (first_bad[index] < 0) first_bad[index] = cycle;
                    end
                end
                lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
                if (run[index] == 0) begin
                    level[index] = ~level[index];
                    run[index] = lfsr[index][4:0];
                end else begin
                    run[index] = run[index] - 1;
                end
                sent[cycle][index] = level[index];
                scan_in[index] = level[index];
            end
        end

        // Verdict
        failed = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (length[index] == 0 || mismatches[index] != 0) failed = failed + 1;
            $display("chain %2d  %5d cells  %5d inversions, %s  %4d bits compared  %4d wrong  first at %5d  %s",
                     index, length[index], inversions[index],
                     inversions[index][0] ? "inverting" : "true     ",
                     total - length[index], mismatches[index], first_bad[index],
                     (length[index] > 0 && mismatches[index] == 0) ? "PASS" : "FAIL");
        end
        if (failed == 0)
            $display("simulation: PASS, %0d chains shifted %0d cycles at 10 ns", CHAINS, total);
        else
            $display("simulation: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule

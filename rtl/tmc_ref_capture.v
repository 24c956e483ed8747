// ============================================================================
// tmc_ref_capture.v  Return pass-through, tag match and window staging
// ============================================================================

`default_nettype none

`include "tmc_defs.vh"

module tmc_ref_capture (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire [1:0]                  inst_id,

    input  wire                        ref_in_valid,
    input  wire [7:0]                  ref_in_tag,
    input  wire [255:0]                ref_in_data,
    output wire                        ref_out_valid,
    output wire [7:0]                  ref_out_tag,
    output wire [255:0]                ref_out_data,

    input  wire                        win_open_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`TMC_WIN_W_BITS-1:0]  win_open_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                        slot_release_valid,
    input  wire [3:0]                  slot_release_slot,
    output wire [15:0]                 slot_busy,
    output wire [15:0]                 slot_ready,

    output wire [5:0]                  win_wen,
    output wire [41:0]                 win_waddr,
    output wire [383:0]                win_wdata,

    output reg  [15:0]                 drop_count,
    output reg  [15:0]                 stale_count,
    output wire                        drop_event,
    output wire                        stale_event,
    output wire                        capture_idle
);

    // ------------------------------------------------------------------------
    // Pass-through register
    // ------------------------------------------------------------------------
    // No reset, so the row keeps its return path while this instance is held
    // in reset.
    reg         pass_valid;
    reg [7:0]   pass_tag;
    reg [255:0] pass_data;

    always @(posedge clk) begin
        pass_valid <= ref_in_valid;
        pass_tag <= ref_in_tag;
        pass_data <= ref_in_data;
    end

    assign ref_out_valid = pass_valid;
    assign ref_out_tag = pass_tag;
    assign ref_out_data = pass_data;

    // ------------------------------------------------------------------------
    // Capture enable
    // ------------------------------------------------------------------------
    reg capture_enable;

    // The capture enable clears at once when reset asserts, every other
    // control flop of this unit at the next edge.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= 1'b1;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    // ------------------------------------------------------------------------
    // Window open record
    // ------------------------------------------------------------------------
    wire [3:0] open_slot = win_open_data[`TMC_WIN_SLOT_HI:`TMC_WIN_SLOT_LO];
    wire [4:0] open_rows = win_open_data[`TMC_WIN_ROWS_HI:`TMC_WIN_ROWS_LO];
    wire       open_split = win_open_data[`TMC_WIN_SPLIT] & ~open_slot[2];
    wire       open_parity = win_open_data[`TMC_WIN_PARITY];
    wire       open_first_parity = win_open_data[`TMC_WIN_YFIRST_LO];

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------
    wire [4:0]  slot_remaining [0:15];
    // chroma slots have one bank, so their parity is not read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] slot_parity;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  slot_offset [0:15];
    reg  [15:0] slot_written;

    // ------------------------------------------------------------------------
    // Beat decode
    // ------------------------------------------------------------------------
    wire       beat_mine = pass_valid & (pass_tag[7:6] == inst_id);
    wire       beat_slot_legal = (pass_tag[5:4] == 2'b00);
    wire [3:0] beat_slot = pass_tag[3:0];

    reg [15:0] slot_hit;
    integer s;

    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            slot_hit[s] = beat_mine & beat_slot_legal & (beat_slot == s[3:0]) & slot_busy[s] & (slot_remaining[s] != 5'd0);
        end
    end

    // Bank of the addressed slot's next row
    wire [5:0] bank_hit;

    assign bank_hit[0] = |(slot_hit[3:0] & ~slot_parity[3:0]);
    assign bank_hit[1] = |(slot_hit[3:0] & slot_parity[3:0]);
    assign bank_hit[2] = |(slot_hit[11:8] & ~slot_parity[11:8]);
    assign bank_hit[3] = |(slot_hit[11:8] & slot_parity[11:8]);
    assign bank_hit[4] = |slot_hit[7:4];
    assign bank_hit[5] = |slot_hit[15:12];

    // A beat is taken only if its bank's staging empties this cycle
    wire [5:0] stage_busy;
    wire [5:0] load = {6{capture_enable}} & bank_hit & ~stage_busy;

    wire beat_expected = |slot_hit;
    wire beat_accepted = |load;
    wire beat_dropped = capture_enable & beat_expected & ~beat_accepted;
    // A beat past the last row of its open window also counts as stale
    wire beat_stale = beat_mine & ~beat_expected;

    // ------------------------------------------------------------------------
    // Slot table update
    // ------------------------------------------------------------------------
    // Each quarter of the table (the four slots of one direction and plane)
    // is clocked only when one of its slots is opened, released, hit or
    // written. The row count needs no reset because every read of it is
    // qualified by busy, and an open always loads it.
    genvar q;
    genvar i;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            wire table_clk;
            wire table_event = ~rst_n |
                               (win_open_valid & (open_slot[3:2] == q)) |
                               (slot_release_valid & (slot_release_slot[3:2] == q)) |
                               (|slot_hit[4 * q +: 4]) |
                               (|slot_written[4 * q +: 4]);

            tmc_clock_gate u_table_gate (
                .clk         (clk),
                .enable      (table_event),
                .test_enable (scan_en),
                .gated_clk   (table_clk)
            );

            for (i = 0; i < 4; i = i + 1) begin : g_slot
                localparam [3:0] SLOT = 4 * q + i;

                reg       busy;
                reg       ready;
                reg       broken;
                reg [4:0] remaining;
                reg       split;
                reg       bank_parity;
                reg       row_odd;
                reg [4:0] offset;

                wire opened   = win_open_valid & (open_slot == SLOT);
                wire released = slot_release_valid & (slot_release_slot == SLOT);
                wire taken    = capture_enable & slot_hit[SLOT];

                always @(posedge table_clk) begin
                    if (!rst_n) begin
                        busy <= 1'b0;
                        ready <= 1'b0;
                        broken <= 1'b0;
                    end else if (opened) begin
                        busy <= 1'b1;
                        ready <= 1'b0;
                        broken <= 1'b0;
                    end else if (released) begin
                        busy <= 1'b0;
                        ready <= 1'b0;
                    end else begin
                        if (beat_dropped && slot_hit[SLOT]) begin
                            broken <= 1'b1;
                        end
                        if (slot_written[SLOT] && !broken) begin
                            ready <= 1'b1;
                        end
                    end
                end

                // row count and row position of the open window
                always @(posedge table_clk) begin
                    if (opened) begin
                        remaining <= open_rows;
                        split <= open_split;
                        bank_parity <= open_split ? open_first_parity : open_parity;
                        row_odd <= 1'b0;
                        offset <= 5'd0;
                    end else if (taken) begin
                        remaining <= remaining - 5'd1;
                        row_odd <= ~row_odd;
                        if (split) begin
                            bank_parity <= ~bank_parity;
                        end
                        if (!split || row_odd) begin
                            offset <= offset + 5'd3;
                        end
                    end
                end

                assign slot_busy[SLOT] = busy;
                assign slot_ready[SLOT] = ready;
                assign slot_remaining[SLOT] = remaining;
                assign slot_parity[SLOT] = bank_parity;
                assign slot_offset[SLOT] = offset;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Staging, three words for each bank
    // ------------------------------------------------------------------------
    // A loaded beat always finds its bank's staging empty after this cycle's
    // write, so the staging is a three-word shift register that drains word
    // 0 into the SRAM once a cycle.
    wire [15:0] slot_written_bank [0:5];

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : g_bank
            localparam DIRECTION = (b < 4) ? (b >= 2) : (b == 5);
            localparam PLANE = (b >= 4);

            wire [3:0] hit_slot = {DIRECTION[0], PLANE[0], beat_slot[1:0]};
            wire [4:0] hit_offset = slot_offset[hit_slot];
            wire       hit_final = (slot_remaining[hit_slot] == 5'd1);

            reg [1:0]  count;
            reg [63:0] word0;
            reg [63:0] word1;
            reg [63:0] word2;
            reg [6:0]  address;
            reg        last_row;
            reg [3:0]  row_slot;
            wire       load_clk;
            wire       writing = (count != 2'd0);

            assign stage_busy[b] = count[1];

            // The beat is held whole and written a word a cycle, so load
            // drives only the clock gate and not a wide data multiplexer.
            tmc_clock_gate u_load_gate (
                .clk         (clk),
                .enable      (load[b]),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk) begin
                word0 <= pass_data[63:0];
                word1 <= pass_data[127:64];
                word2 <= pass_data[191:128];
            end

            wire [63:0] write_word = (count == 2'd3) ? word0 :
                                     (count == 2'd2) ? word1 :
                                                       word2;

            // The row flags are placed with the write address, 85 um from the
            // staging words. Behind the load gate they took that gate's
            // latest leaf and set the clock insertion, so they stay here.
            always @(posedge clk) begin
                if (load[b]) begin
                    address <= {beat_slot[1:0], hit_offset};
                    last_row <= hit_final;
                    row_slot <= hit_slot;
                end else if (writing) begin
                    address <= address + 7'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 2'd0;
                end else if (load[b]) begin
                    count <= 2'd3;
                end else if (writing) begin
                    count <= count - 2'd1;
                end
            end

            // Window complete once the last word of its last row is written
            assign slot_written_bank[b] = (capture_enable && count == 2'd1 && last_row) ? (16'd1 << row_slot) : 16'd0;

            assign win_wen[b] = capture_enable & writing;
            assign win_waddr[7*b+6:7*b] = address;
            assign win_wdata[64*b+63:64*b] = write_word;
        end
    endgenerate

    always @(*) begin
        slot_written = slot_written_bank[0] | slot_written_bank[1] | slot_written_bank[2] | slot_written_bank[3] | slot_written_bank[4] | slot_written_bank[5];
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // Events are registered first and counted a cycle later
    reg dropped_q;
    reg stale_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_q <= 1'b0;
            stale_q <= 1'b0;
        end else begin
            dropped_q <= beat_dropped;
            stale_q <= beat_stale;
        end
    end

    // Each event also goes to the status handshake, saturated count or not
    assign drop_event = dropped_q;
    assign stale_event = stale_q;

    wire drop_count_clk;
    wire stale_count_clk;

    tmc_clock_gate u_drop_count_gate (
        .clk         (clk),
        .enable      (~rst_n | (dropped_q & (drop_count != 16'hFFFF))),
        .test_enable (scan_en),
        .gated_clk   (drop_count_clk)
    );

    tmc_clock_gate u_stale_count_gate (
        .clk         (clk),
        .enable      (~rst_n | (stale_q & (stale_count != 16'hFFFF))),
        .test_enable (scan_en),
        .gated_clk   (stale_count_clk)
    );

    always @(posedge drop_count_clk) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
        end else begin
            drop_count <= drop_count + 16'd1;
        end
    end

    always @(posedge stale_count_clk) begin
        if (!rst_n) begin
            stale_count <= 16'd0;
        end else begin
            stale_count <= stale_count + 16'd1;
        end
    end

    assign capture_idle = ~|slot_busy & ~win_wen[0] & ~win_wen[1] & ~win_wen[2] & ~win_wen[3] & ~win_wen[4] & ~win_wen[5];

endmodule

`default_nettype wire

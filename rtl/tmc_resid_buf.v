// ============================================================================
// tmc_resid_buf.v  Residual input and two-macroblock buffer
// ============================================================================

`default_nettype none

module tmc_resid_buf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_valid,

    input  wire         res_valid,
    output reg          res_ready,
    input  wire [63:0]  res_data,

    input  wire         cbp_valid,
    output wire         cbp_ready,
    input  wire [5:0]   cbp_data,

    output wire [1:0]   res_wen,
    output wire [13:0]  res_waddr,
    output wire [127:0] res_wdata,
    output wire [1:0]   res_ren,
    output wire [13:0]  res_raddr,
    input  wire [127:0] res_rdata,

    output wire         resid_mb_ready,
    input  wire         resid_read_valid,
    input  wire [2:0]   resid_read_block,
    input  wire [2:0]   resid_read_row,
    output reg  [127:0] resid_read_data,
    input  wire         resid_release,

    output wire         resid_idle
);

    // ------------------------------------------------------------------------
    // cbp queue
    // ------------------------------------------------------------------------
    reg [5:0] queue [0:3];
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;

    wire queue_push = cbp_valid & cbp_ready;
    wire queue_pop;
    wire [5:0] queue_cbp = queue[queue_head];

    assign cbp_ready = (queue_count != 3'd4);

    wire queue_clk;

    tmc_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_push),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        queue[queue_tail] <= cbp_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer ownership
    // ------------------------------------------------------------------------
    reg [1:0] owned;
    reg [1:0] full;
    reg [5:0] buffer_cbp [0:1];
    reg       fill_buffer;
    reg       fill_active;
    reg [5:0] fill_mask;
    reg [2:0] fill_row;
    reg       fill_word;
    reg       read_buffer;

    assign queue_pop = ~fill_active & ~owned[fill_buffer] & (queue_count != 3'd0);

    // Lowest coded block still to fill
    reg [2:0] fill_block;

    always @(*) begin
        if (fill_mask[0]) begin
            fill_block = 3'd0;
        end else if (fill_mask[1]) begin
            fill_block = 3'd1;
        end else if (fill_mask[2]) begin
            fill_block = 3'd2;
        end else if (fill_mask[3]) begin
            fill_block = 3'd3;
        end else if (fill_mask[4]) begin
            fill_block = 3'd4;
        end else begin
            fill_block = 3'd5;
        end
    end

    wire [5:0] mask_rest = fill_mask & (fill_mask - 6'd1);
    wire       block_done = fill_word & (fill_row == 3'd7);
    wire       mb_filled = block_done & (mask_rest == 6'd0);

    // ------------------------------------------------------------------------
    // Residual port
    // ------------------------------------------------------------------------
    wire word_taken = res_valid & res_ready;
    wire fill_active_next = queue_pop ? (queue_cbp != 6'd0) : (fill_active & ~(word_taken & mb_filled));

    // res_ready falls at once when reset asserts, so no word is taken then.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ready <= 1'b0;
        end else begin
            res_ready <= cfg_valid & fill_active_next;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            fill_buffer <= 1'b0;
            fill_mask <= 6'd0;
            fill_row <= 3'd0;
            fill_word <= 1'b0;
        end else if (queue_pop) begin
            fill_active <= (queue_cbp != 6'd0);
            fill_mask <= queue_cbp;
            fill_row <= 3'd0;
            fill_word <= 1'b0;
            if (queue_cbp == 6'd0) begin
                fill_buffer <= ~fill_buffer;
            end
        end else if (word_taken) begin
            fill_word <= ~fill_word;
            if (fill_word) begin
                fill_row <= fill_row + 3'd1;
            end
            if (block_done) begin
                fill_mask <= mask_rest;
            end
            if (mb_filled) begin
                fill_active <= 1'b0;
                fill_buffer <= ~fill_buffer;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write pipeline, one register near the pins and one near the SRAMs
    // ------------------------------------------------------------------------
    reg        input_valid;
    reg        input_word;
    reg [6:0]  input_address;
    reg        input_last;
    reg [63:0] input_data;
    reg        write_valid;
    reg        write_word;
    reg [6:0]  write_address;
    reg        write_last;
    reg [63:0] write_data;
    wire       input_clk;
    wire       write_clk;

    tmc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (word_taken),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    tmc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge input_clk) begin
        input_data <= res_data;
        input_word <= fill_word;
        input_address <= {fill_buffer, fill_block, fill_row};
        input_last <= mb_filled;
    end

    always @(posedge write_clk) begin
        write_data <= input_data;
        write_word <= input_word;
        write_address <= input_address;
        write_last <= input_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            input_valid <= word_taken;
            write_valid <= input_valid;
        end
    end

    assign res_wen[0] = write_valid & ~write_word;
    assign res_wen[1] = write_valid & write_word;
    assign res_waddr = {write_address, write_address};
    assign res_wdata = {write_data, write_data};

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------
    // A buffer is full only once its last word is in the SRAM, so a read
    // never meets its own write.
    wire       buffer_written = write_valid & write_last;
    wire       written_buffer = write_address[6];

    always @(posedge clk) begin
        if (queue_pop) begin
            buffer_cbp[fill_buffer] <= queue_cbp;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            owned <= 2'b00;
            full <= 2'b00;
            read_buffer <= 1'b0;
        end else begin
            if (queue_pop) begin
                owned[fill_buffer] <= 1'b1;
            end
            if (queue_pop && queue_cbp == 6'd0) begin
                full[fill_buffer] <= 1'b1;
            end
            if (buffer_written) begin
                full[written_buffer] <= 1'b1;
            end
            if (resid_release) begin
                owned[read_buffer] <= 1'b0;
                full[read_buffer] <= 1'b0;
                read_buffer <= ~read_buffer;
            end
        end
    end

    assign resid_mb_ready = full[read_buffer];

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    wire [5:0] read_cbp = buffer_cbp[read_buffer];
    wire       read_coded = (resid_read_block < 3'd6) & read_cbp[resid_read_block];
    reg        read_pending;
    reg        read_pending_coded;
    wire       read_data_clk;

    assign res_ren = {2{resid_read_valid & read_coded}};
    assign res_raddr = {read_buffer, resid_read_block, resid_read_row, read_buffer, resid_read_block, resid_read_row};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= resid_read_valid;
        end
    end

    always @(posedge clk) begin
        if (resid_read_valid) begin
            read_pending_coded <= read_coded;
        end
    end

    tmc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    // Uncoded blocks read as zero
    always @(posedge read_data_clk) begin
        resid_read_data <= read_pending_coded ? res_rdata : 128'd0;
    end

    assign resid_idle = ~|owned & (queue_count == 3'd0) & ~input_valid & ~write_valid;

endmodule

`default_nettype wire

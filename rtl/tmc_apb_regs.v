// ============================================================================
// tmc_apb_regs.v  APB3 register file and clock-domain handshakes
// ============================================================================

`default_nettype none

module tmc_apb_regs #(
    parameter LANES = 8
) (
    // APB side
    input  wire        clk_apb,
    input  wire        rst_apb_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         apb_irq,

    // core side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_status_n,
    input  wire        scan_en,
    output reg         cfg_valid,
    output reg         cfg_enable,
    output reg  [15:0] cfg_return_quiet,
    input  wire [15:0] drop_count,
    input  wire [15:0] stale_count,
    input  wire [15:0] mb_count,
    input  wire        drop_event,
    input  wire        stale_event,
    input  wire        cmd_error_event,
    input  wire        core_idle
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [11:0] ADDR_ID           = 12'h000;
    localparam [11:0] ADDR_CTRL         = 12'h004;
    localparam [11:0] ADDR_STATUS       = 12'h008;
    localparam [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
    localparam [11:0] ADDR_RETURN_QUIET = 12'h010;
    localparam [11:0] ADDR_DROP_COUNT   = 12'h014;
    localparam [11:0] ADDR_MB_COUNT     = 12'h018;
    localparam [11:0] ADDR_REVISION     = 12'h01C;

    localparam [7:0]  LANE_COUNT        = LANES;
    localparam [31:0] ID_VALUE          = {24'h544D43, LANE_COUNT};
    localparam [15:0] QUIET_RESET       = 16'h0200;

    // Release as major and minor nibbles. A metal-only change rewires the
    // tie pairs, and the metal revision here is set to match.
    localparam [7:0]  RELEASE           = 8'h13;
    localparam [3:0]  METAL_REVISION    = 4'd0;

    // ========================================================================
    // APB domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Bus decode
    // ------------------------------------------------------------------------
    wire        setup_phase  = apb_psel & ~apb_penable;
    wire        access_phase = apb_psel & apb_penable & apb_pready;
    wire        access_wait  = apb_psel & apb_penable & ~apb_pready;

    wire        address_mapped = (apb_paddr == ADDR_ID) |
                                 (apb_paddr == ADDR_CTRL) |
                                 (apb_paddr == ADDR_STATUS) |
                                 (apb_paddr == ADDR_IRQ_ENABLE) |
                                 (apb_paddr == ADDR_RETURN_QUIET) |
                                 (apb_paddr == ADDR_DROP_COUNT) |
                                 (apb_paddr == ADDR_MB_COUNT) |
                                 (apb_paddr == ADDR_REVISION);

    // upper write data bits have no register behind them
    wire        unused_write_bits = &apb_pwdata[31:16];

    wire        write_access = access_phase & apb_pwrite & address_mapped;
    wire        write_ctrl   = write_access & (apb_paddr == ADDR_CTRL);
    wire        write_status = write_access & (apb_paddr == ADDR_STATUS);
    wire        write_irq    = write_access & (apb_paddr == ADDR_IRQ_ENABLE);
    wire        write_quiet  = write_access & (apb_paddr == ADDR_RETURN_QUIET);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg         ctrl_enable;
    reg  [2:0]  irq_enable;
    reg  [15:0] return_quiet;
    reg  [2:0]  status_flags;

    reg  [15:0] snap_drop;
    reg  [15:0] snap_stale;
    reg  [15:0] snap_mb;
    reg         snap_idle;
    reg         snap_configured;

    wire        status_capture;
    wire [52:0] status_hold;

    wire [15:0] hold_drop       = status_hold[15:0];
    wire [15:0] hold_stale      = status_hold[31:16];
    wire [15:0] hold_mb         = status_hold[47:32];
    wire        hold_idle       = status_hold[48];
    wire        hold_configured = status_hold[49];
    wire [2:0]  hold_events     = status_hold[52:50];

    // A flag is raised by a snapshot that carries an event of its kind.
    // Events, not counts, so that a count cleared by a core reset or held
    // at 0xFFFF hides none.
    wire [2:0]  status_rise = {3{status_capture}} & hold_events;

    wire [2:0]  status_clear = {3{write_status}} & apb_pwdata[2:0];

    always @(posedge clk_apb) begin
        if (!rst_apb_n) begin
            ctrl_enable <= 1'b0;
            irq_enable <= 3'd0;
            status_flags <= 3'd0;
        end else begin
            if (write_ctrl)
                ctrl_enable <= apb_pwdata[0];
            if (write_irq)
                irq_enable <= apb_pwdata[2:0];
            // a set in the same cycle as a clear wins
            status_flags <= (status_flags & ~status_clear) | status_rise;
        end
    end

    wire quiet_write_clk;

    tmc_clock_gate u_quiet_write_gate (
        .clk         (clk_apb),
        .enable      (write_quiet | ~rst_apb_n),
        .test_enable (scan_en),
        .gated_clk   (quiet_write_clk)
    );

    always @(posedge quiet_write_clk) begin
        if (!rst_apb_n)
            return_quiet <= QUIET_RESET;
        else
            return_quiet <= apb_pwdata[15:0];
    end

    wire snap_clk;

    tmc_clock_gate u_snap_gate (
        .clk         (clk_apb),
        .enable      (status_capture | ~rst_apb_n),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (!rst_apb_n) begin
            snap_drop <= 16'd0;
            snap_stale <= 16'd0;
            snap_mb <= 16'd0;
            snap_idle <= 1'b0;
            snap_configured <= 1'b0;
        end else begin
            snap_drop <= hold_drop;
            snap_stale <= hold_stale;
            snap_mb <= hold_mb;
            snap_idle <= hold_idle;
            snap_configured <= hold_configured;
        end
    end

    // ------------------------------------------------------------------------
    // Metal revision ties
    // ------------------------------------------------------------------------
    wire [3:0]  metal_revision;

    tmc_metal_tie #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (
        .value (metal_revision[0])
    );

    tmc_metal_tie #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (
        .value (metal_revision[1])
    );

    tmc_metal_tie #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (
        .value (metal_revision[2])
    );

    tmc_metal_tie #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (
        .value (metal_revision[3])
    );

    // ------------------------------------------------------------------------
    // Read data, response and interrupt
    // ------------------------------------------------------------------------
    wire [31:0] read_value =
        ({32{apb_paddr == ADDR_ID}}           & ID_VALUE) |
        ({32{apb_paddr == ADDR_CTRL}}         & {31'd0, ctrl_enable}) |
        ({32{apb_paddr == ADDR_STATUS}}       & {22'd0, snap_configured, snap_idle, 5'd0, status_flags}) |
        ({32{apb_paddr == ADDR_IRQ_ENABLE}}   & {29'd0, irq_enable}) |
        ({32{apb_paddr == ADDR_RETURN_QUIET}} & {16'd0, return_quiet}) |
        ({32{apb_paddr == ADDR_DROP_COUNT}}   & {snap_stale, snap_drop}) |
        ({32{apb_paddr == ADDR_MB_COUNT}}     & {16'd0, snap_mb}) |
        ({32{apb_paddr == ADDR_REVISION}}     & {16'd0, RELEASE, 4'd0, metal_revision});

    // Only a selected bus changes the response, so its register is clocked
    // while apb_psel is high.
    wire response_clk;

    tmc_clock_gate u_response_gate (
        .clk         (clk_apb),
        .enable      (apb_psel | ~rst_apb_n),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (!rst_apb_n) begin
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            // Wait states only follow a reset release; the data is loaded
            // again in each of them so that the completing edge sees it.
            if (setup_phase | access_wait) begin
                apb_prdata <= apb_pwrite ? 32'd0 : read_value;
                apb_pslverr <= ~address_mapped;
            end else begin
                apb_prdata <= 32'd0;
                apb_pslverr <= 1'b0;
            end
        end
    end

    always @(posedge clk_apb) begin
        if (!rst_apb_n)
            apb_irq <= 1'b0;
        else
            apb_irq <= |(status_flags & irq_enable);
    end

    // zero wait states: ready is high whenever the register file is out of reset
    always @(posedge clk_apb or negedge rst_apb_n) begin
        if (!rst_apb_n)
            apb_pready <= 1'b0;
        else
            apb_pready <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Configuration handshake, APB side
    // ------------------------------------------------------------------------
    // Sent after reset, after a write to CTRL or RETURN_QUIET, and while the
    // core asks for it. The holding register has no reset and only loads
    // while both request and acknowledge are low.
    reg         config_request;
    reg         config_pending;
    reg  [16:0] config_hold;

    wire        config_acknowledge;
    wire        config_acknowledge_apb;
    wire        config_needed;
    wire        config_needed_apb;

    tmc_sync #(.WIDTH(2)) u_config_sync_apb (
        .clk   (clk_apb),
        .rst_n (rst_apb_n),
        .d     ({config_needed, config_acknowledge}),
        .q     ({config_needed_apb, config_acknowledge_apb})
    );

    wire        config_start = config_pending & ~config_request & ~config_acknowledge_apb;

    wire config_hold_clk;

    tmc_clock_gate u_config_hold_gate (
        .clk         (clk_apb),
        .enable      (config_start),
        .test_enable (scan_en),
        .gated_clk   (config_hold_clk)
    );

    always @(posedge config_hold_clk) begin
        config_hold <= {ctrl_enable, return_quiet};
    end

    always @(posedge clk_apb) begin
        if (!rst_apb_n) begin
            config_request <= 1'b0;
            config_pending <= 1'b1;
        end else begin
            if (config_start)
                config_request <= 1'b1;
            else if (config_acknowledge_apb)
                config_request <= 1'b0;

            if (write_ctrl || write_quiet || config_needed_apb)
                config_pending <= 1'b1;
            else if (config_start)
                config_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake, APB side
    // ------------------------------------------------------------------------
    wire        status_request;
    wire        status_request_apb;
    reg         status_seen;

    tmc_sync #(.WIDTH(1)) u_status_sync_apb (
        .clk   (clk_apb),
        .rst_n (rst_apb_n),
        .d     (status_request),
        .q     (status_request_apb)
    );

    assign status_capture = status_request_apb & ~status_seen;

    always @(posedge clk_apb) begin
        if (!rst_apb_n)
            status_seen <= 1'b0;
        else
            status_seen <= status_request_apb;
    end

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Configuration handshake, core side
    // ------------------------------------------------------------------------
    // The needed level rises with the core reset and stays up until a
    // configuration is taken, so a reset shorter than an APB cycle is seen.
    wire        config_request_core;
    reg         config_seen;
    reg         config_missing;

    tmc_sync #(.WIDTH(1)) u_config_sync_core (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_core)
    );

    wire        config_capture = config_request_core & ~config_seen;

    assign config_acknowledge = config_seen;
    assign config_needed = config_missing;

    always @(posedge clk) begin
        if (!rst_n) begin
            config_seen <= 1'b0;
            config_missing <= 1'b1;
            cfg_valid <= 1'b0;
            cfg_enable <= 1'b0;
        end else begin
            config_seen <= config_request_core;
            if (config_capture) begin
                config_missing <= 1'b0;
                cfg_valid <= 1'b1;
                cfg_enable <= config_hold[16];
            end
        end
    end

    wire quiet_clk;

    tmc_clock_gate u_quiet_gate (
        .clk         (clk),
        .enable      (config_capture),
        .test_enable (scan_en),
        .gated_clk   (quiet_clk)
    );

    always @(posedge quiet_clk) begin
        cfg_return_quiet <= config_hold[15:0];
    end

    // ------------------------------------------------------------------------
    // Status handshake, core side
    // ------------------------------------------------------------------------
    // The request, the acknowledge synchronizer and the events belong to the
    // APB reset, released in this domain (rst_status_n). A core reset leaves
    // them alone, so a transfer in progress completes with its holding
    // register unchanged, and events counted before the reset still reach
    // the register file. The holding register has no reset and loads only
    // while request and acknowledge are both low.
    reg         status_request_core;
    reg  [52:0] status_hold_core;
    reg  [2:0]  status_events;
    wire        status_acknowledge_core;

    assign status_request = status_request_core;
    assign status_hold = status_hold_core;

    tmc_sync #(.WIDTH(1)) u_status_sync_core (
        .clk   (clk),
        .rst_n (rst_status_n),
        .d     (status_seen),
        .q     (status_acknowledge_core)
    );

    wire        status_start = ~status_request_core & ~status_acknowledge_core;

    wire status_hold_clk;

    tmc_clock_gate u_status_hold_gate (
        .clk         (clk),
        .enable      (status_start),
        .test_enable (scan_en),
        .gated_clk   (status_hold_clk)
    );

    always @(posedge status_hold_clk) begin
        status_hold_core <= {status_events, cfg_valid, core_idle, mb_count, stale_count, drop_count};
    end

    // Events since the last load of the holding register, one bit per kind
    always @(posedge clk) begin
        if (!rst_status_n)
            status_events <= 3'd0;
        else
            status_events <= (status_events & {3{~status_start}}) |
                             {cmd_error_event, stale_event, drop_event};
    end

    always @(posedge clk) begin
        if (!rst_status_n)
            status_request_core <= 1'b0;
        else if (status_start)
            status_request_core <= 1'b1;
        else if (status_acknowledge_core)
            status_request_core <= 1'b0;
    end

endmodule

`default_nettype wire

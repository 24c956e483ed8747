// ============================================================================
// status_crossing_tb.sv  Status handshake of the register file under resets
// ============================================================================

`timescale 1ns/1fs

module status_crossing_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real CORE_PERIOD = 0.943;
    localparam      SHOWN       = 6;

    localparam [11:0] ADDR_STATUS     = 12'h008;
    localparam [11:0] ADDR_IRQ_ENABLE = 12'h00C;
    localparam [11:0] ADDR_DROP_COUNT = 12'h014;
    localparam [11:0] ADDR_MB_COUNT   = 12'h018;

    real    apb_period       = 5.0;
    real    data_apb_cycles  = 13.0;
    real    data_core_cycles = 13.0;
    real    bit_apb_cycles   = 12.0;
    real    bit_core_cycles  = 14.0;
    integer walk_trials      = 360;
    integer apb_reset_trials = 16;
    integer seed             = 1;
    integer limit_us         = 2000;
    real    data_bound;
    real    bit_bound;
    real    settle;
    real    walk_range;
    real    margin;
    integer rand_state;
    integer found;

    initial begin
        found = $value$plusargs("apb_period=%f", apb_period);
        found = $value$plusargs("data_apb=%f", data_apb_cycles);
        found = $value$plusargs("data_core=%f", data_core_cycles);
        found = $value$plusargs("bit_apb=%f", bit_apb_cycles);
        found = $value$plusargs("bit_core=%f", bit_core_cycles);
        found = $value$plusargs("walk_trials=%d", walk_trials);
        found = $value$plusargs("apb_reset_trials=%d", apb_reset_trials);
        found = $value$plusargs("seed=%d", seed);
        found = $value$plusargs("limit_us=%d", limit_us);
        data_bound = data_apb_cycles * apb_period + data_core_cycles * CORE_PERIOD;
        bit_bound = bit_apb_cycles * apb_period + bit_core_cycles * CORE_PERIOD;
        margin = 20.0 * CORE_PERIOD;
        settle = latest(data_bound, bit_bound + 2.0 * apb_period) + margin;
        rand_state = seed;
    end

    function automatic integer pick(input integer count);
        pick = {$random(rand_state)} % count;
    endfunction

    function automatic real latest(input real first, input real second);
        latest = (first > second) ? first : second;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and reset synchronizers
    // ------------------------------------------------------------------------
    reg clk_core   = 1'b0;
    reg clk_apb    = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_apb_n  = 1'b0;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // APB edges start off the core grid
    initial begin
        #0.311;
        forever #(apb_period / 2.0) clk_apb = ~clk_apb;
    end

    wire rst_core_sync_n;
    wire rst_apb_sync_n;
    wire rst_status_sync_n;

    tmc_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_core_sync_n)
    );

    tmc_reset_sync u_rst_apb (
        .clk       (clk_apb),
        .rst_in_n  (rst_apb_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_apb_sync_n)
    );

    // Kept with the count-based register file too, where only the
    // scoreboard reads it
    tmc_reset_sync u_rst_status (
        .clk       (clk_core),
        .rst_in_n  (rst_apb_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_status_sync_n)
    );

    // ------------------------------------------------------------------------
    // Core-domain events and counts
    // ------------------------------------------------------------------------
    // Kinds in STATUS bit order: drop, stale, command error
    integer    pending [0:2];
    reg [2:0]  event_pulse;
    reg [15:0] drop_count;
    reg [15:0] stale_count;
    reg [15:0] error_count;
    reg [15:0] mb_count;
    reg        core_idle;
    reg        preset_counts = 1'b0;

    initial begin
        pending[0] = 0;
        pending[1] = 0;
        pending[2] = 0;
    end

    // Events wait in pending through a core reset
    always @(posedge clk_core) begin : source
        integer kind;
        if (!rst_core_sync_n) begin
            event_pulse <= 3'd0;
            drop_count <= 16'd0;
            stale_count <= 16'd0;
            error_count <= 16'd0;
            mb_count <= 16'd0;
            core_idle <= 1'b1;
        end else begin
            for (kind = 0; kind < 3; kind = kind + 1) begin
                event_pulse[kind] <= pending[kind] > 0;
                if (pending[kind] > 0)
                    pending[kind] = pending[kind] - 1;
            end

            if (preset_counts) begin
                drop_count <= 16'hFFF0;
                stale_count <= 16'hFFF0;
                error_count <= 16'hFFF0;
            end else begin
                if (event_pulse[0] && drop_count != 16'hFFFF)
                    drop_count <= drop_count + 16'd1;
                if (event_pulse[1] && stale_count != 16'hFFFF)
                    stale_count <= stale_count + 16'd1;
                if (event_pulse[2] && error_count != 16'hFFFF)
                    error_count <= error_count + 16'd1;
            end

            if (pick(4) == 0)
                mb_count <= mb_count + 16'd1;
            core_idle <= pick(2);
        end
    end

    task automatic queue_events(input integer count);
        integer index;
        integer kind;
        begin
            for (index = 0; index < count; index = index + 1) begin
                kind = pick(3);
                pending[kind] = pending[kind] + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    reg         apb_psel    = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite  = 1'b0;
    reg  [11:0] apb_paddr   = 12'd0;
    reg  [31:0] apb_pwdata  = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        apb_irq;
    wire        cfg_valid;
    wire        cfg_enable;
    wire [15:0] cfg_return_quiet;

    tmc_apb_regs #(
        .LANES (8)
    ) dut (
        .clk_apb          (clk_apb),
        .rst_apb_n        (rst_apb_sync_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
`ifdef STATUS_FROM_COUNTS
        // Port set in which STATUS bits follow the counts
        .cmd_error_count  (error_count),
`else
        .rst_status_n     (rst_status_sync_n),
        .drop_event       (event_pulse[0]),
        .stale_event      (event_pulse[1]),
        .cmd_error_event  (event_pulse[2]),
`endif
        .scan_en          (1'b0),
        .cfg_valid        (cfg_valid),
        .cfg_enable       (cfg_enable),
        .cfg_return_quiet (cfg_return_quiet),
        .drop_count       (drop_count),
        .stale_count      (stale_count),
        .mb_count         (mb_count),
        .core_idle        (core_idle)
    );

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------
    localparam HOLD_REQUEST = 0;
    localparam HOLD_SEEN    = 1;
    localparam HOLD_LOAD    = 2;
    localparam HOLD_SETTLE  = 3;
    localparam ORDER        = 4;
    localparam STUCK        = 5;
    localparam LOST         = 6;
    localparam READ_BIT     = 7;
    localparam SPURIOUS     = 8;
    localparam DATA_AGE     = 9;
    localparam BIT_AGE      = 10;
    localparam READ_DATA    = 11;
    localparam CHECK_KINDS  = 12;

    integer check_count   [0:CHECK_KINDS-1];
    integer failure_count [0:CHECK_KINDS-1];
    string  check_name    [0:CHECK_KINDS-1];

    initial begin : names
        integer kind;
        check_name[HOLD_REQUEST] = "hold stable from request rise to snapshot";
        check_name[HOLD_SEEN]    = "hold stable while APB side sees request";
        check_name[HOLD_LOAD]    = "hold loads only outside a transfer";
        check_name[HOLD_SETTLE]  = "snapshot one core period after hold change";
        check_name[ORDER]        = "four-phase order, one transfer in flight";
        check_name[STUCK]        = "handshake keeps running";
        check_name[LOST]         = "event sets its STATUS bit";
        check_name[READ_BIT]     = "STATUS read shows events after its clear";
        check_name[SPURIOUS]     = "STATUS bit rises only after an event";
        check_name[DATA_AGE]     = "snapshot age of a read within bound";
        check_name[BIT_AGE]      = "STATUS bit age within bound";
        check_name[READ_DATA]    = "read data equals the snapshot loaded";
        for (kind = 0; kind < CHECK_KINDS; kind = kind + 1) begin
            check_count[kind] = 0;
            failure_count[kind] = 0;
        end
    end

    task automatic check(input integer which, input bit passed, input string text);
        begin
            check_count[which] = check_count[which] + 1;
            if (!passed) begin
                failure_count[which] = failure_count[which] + 1;
                if (failure_count[which] <= SHOWN)
                    $display("FAIL  %10.3f ns  %s: %s", $realtime, check_name[which], text);
            end
        end
    endtask

    reg  armed = 1'b0;
    wire handshake_reset = !rst_apb_sync_n || !rst_status_sync_n;

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------
    reg     window_open       = 1'b0;
    real    request_rise_time = 0.0;
    real    previous_rise     = -1.0;
    real    shortest_period   = 1.0e9;
    real    longest_period    = 0.0;
    real    steady_period     = 0.0;
    integer short_periods     = 0;
    integer transfers         = 0;
    integer snapshots         = 0;
    integer hold_changes      = 0;
    integer hold_loads        = 0;

    always @(posedge dut.status_request_core) begin
        if (armed) begin
            transfers = transfers + 1;
            if (previous_rise >= 0.0) begin
                if ($realtime - previous_rise < shortest_period)
                    shortest_period = $realtime - previous_rise;
                if ($realtime - previous_rise > longest_period)
                    longest_period = $realtime - previous_rise;
                if ($realtime - previous_rise < steady_period / 2.0)
                    short_periods = short_periods + 1;
            end
            // A period that spans the APB side's reset is not measured
            previous_rise = rst_apb_sync_n ? $realtime : -1.0;
        end
        window_open = 1'b1;
        request_rise_time = $realtime;
    end

    // Phases 0 to 3: idle, requested, acknowledged, released
    reg [1:0] phase;
    reg [1:0] phase_next;
    reg       phase_valid = 1'b0;

    always @(dut.status_request_core or dut.status_seen or handshake_reset or armed) begin
        phase_next = {dut.status_seen, dut.status_request_core ^ dut.status_seen};
        if (!armed || handshake_reset) begin
            phase_valid = 1'b0;
        end else if (!phase_valid) begin
            phase = phase_next;
            phase_valid = 1'b1;
        end else if (phase_next != phase) begin
            check(ORDER, phase_next == phase + 2'd1,
                  $sformatf("phase %0d to %0d (request %b, acknowledge %b)",
                            phase, phase_next, dut.status_request_core, dut.status_seen));
            phase = phase_next;
        end
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------
    real       last_change_time = -1.0e9;
    real       closest_change   = 1.0e9;
    real       hold_time        = 0.0;
    reg        hold_valid       = 1'b0;
    reg [15:0] hold_drop;
    reg [15:0] hold_stale;
    reg [15:0] hold_mb;
    reg [1:0]  hold_state;

    always @(dut.status_hold_core) begin
        if (armed) begin
            hold_changes = hold_changes + 1;
            check(HOLD_REQUEST, !(window_open && $realtime > request_rise_time),
                  $sformatf("request rose at %0.3f ns, no snapshot yet", request_rise_time));
            check(HOLD_SEEN, !(rst_apb_sync_n && dut.status_request_apb && !dut.status_seen),
                  "status_request_apb high, snapshot not taken");
        end
        last_change_time = $realtime;
    end

    // Values and time of each load, as the APB side will see them
    always @(posedge clk_core) begin
        if (dut.status_start) begin
            hold_loads = hold_loads + 1;
            if (armed)
                check(HOLD_LOAD, !window_open && !(rst_apb_sync_n && dut.status_request_apb && !dut.status_seen),
                      $sformatf("load with request %b, acknowledge %b, window open %b",
                                dut.status_request_core, dut.status_seen, window_open));
            hold_time <= $realtime;
            hold_valid <= 1'b1;
            hold_drop <= drop_count;
            hold_stale <= stale_count;
            hold_mb <= mb_count;
            hold_state <= {cfg_valid, core_idle};
        end
    end

    // ------------------------------------------------------------------------
    // Event scoreboard
    // ------------------------------------------------------------------------
    // An event is due once the status reset is released in the core domain
    // and the core is out of reset. Its age runs from the core edge at which
    // the event input rose to the APB edge that sets its STATUS bit.
    real    last_clear      [0:2];
    reg     owed            [0:2];
    real    owed_since      [0:2];
    reg     required        [0:2];
    real    required_since  [0:2];
    integer events_since    [0:2];
    integer events_due      = 0;
    real    previous_core   = 0.0;
    real    apb_release     = 0.0;
    real    oldest_bit      = 0.0;
    real    oldest_bit_reset = 0.0;
    integer events_in_reset = 0;
    real    bit_age;
    reg [2:0] flags_before  = 3'd0;

    initial begin : scoreboard_start
        integer kind;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            last_clear[kind] = 0.0;
            owed[kind] = 1'b0;
            required[kind] = 1'b0;
            events_since[kind] = 0;
        end
    end

    always @(posedge clk_core) begin : scoreboard
        integer kind;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            if (event_pulse[kind]) begin
                events_since[kind] = events_since[kind] + 1;
                if (armed && !(rst_status_sync_n && rst_core_sync_n))
                    events_in_reset = events_in_reset + 1;
                if (armed && rst_status_sync_n && rst_core_sync_n && previous_core >= last_clear[kind]) begin
                    events_due = events_due + 1;
                    if (!owed[kind]) begin
                        owed[kind] = 1'b1;
                        owed_since[kind] = previous_core;
                    end
                    if (!required[kind]) begin
                        required[kind] = 1'b1;
                        required_since[kind] = previous_core;
                    end
                end
            end
        end
        previous_core = $realtime;
    end

    always @(negedge rst_apb_sync_n) begin : apb_reset
        integer kind;
        window_open = 1'b0;
        previous_rise = -1.0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            last_clear[kind] = $realtime;
            owed[kind] = 1'b0;
            required[kind] = 1'b0;
            events_since[kind] = 0;
        end
    end

    always @(posedge rst_apb_sync_n) begin
        apb_release = $realtime;
    end

    // Flags after each APB edge, seen at the falling edge
    real set_edge;

    always @(negedge clk_apb) begin : flags
        integer kind;
        set_edge = $realtime - apb_period / 2.0;
        if (armed && rst_apb_sync_n) begin
            for (kind = 0; kind < 3; kind = kind + 1) begin
                if (dut.status_flags[kind] && !flags_before[kind])
                    check(SPURIOUS, events_since[kind] > 0,
                          $sformatf("bit %0d with no event since the APB reset", kind));
                if (owed[kind]) begin
                    bit_age = set_edge - owed_since[kind];
                    if (dut.status_flags[kind]) begin
                        owed[kind] = 1'b0;
                        check(LOST, 1'b1, "");
                        check(BIT_AGE, bit_age <= bit_bound,
                              $sformatf("bit %0d of event at %0.3f ns set after %0.3f ns",
                                        kind, owed_since[kind], bit_age));
                        if (owed_since[kind] < apb_release) begin
                            if (bit_age > oldest_bit_reset)
                                oldest_bit_reset = bit_age;
                        end else if (bit_age > oldest_bit) begin
                            oldest_bit = bit_age;
                        end
                    end else if (bit_age > bit_bound) begin
                        owed[kind] = 1'b0;
                        check(LOST, 1'b0,
                              $sformatf("bit %0d still 0 %0.3f ns after event at %0.3f ns",
                                        kind, bit_age, owed_since[kind]));
                    end
                end
            end
        end
        flags_before = dut.status_flags;
    end

    // ------------------------------------------------------------------------
    // Snapshots and reads
    // ------------------------------------------------------------------------
    real       snap_time   = 0.0;
    reg        snap_valid  = 1'b0;
    reg [15:0] snap_drop   = 16'd0;
    reg [15:0] snap_stale  = 16'd0;
    reg [15:0] snap_mb     = 16'd0;
    reg [1:0]  snap_state  = 2'd0;

    real       read_time;
    reg        read_valid;
    reg [15:0] read_drop;
    reg [15:0] read_stale;
    reg [15:0] read_mb;
    reg [1:0]  read_state;
    reg [2:0]  read_required;
    real       read_since  [0:2];

    real       oldest_data = 0.0;
    real       oldest_data_reset = 0.0;
    integer    reads       = 0;
    integer    reset_reads = 0;
    real       age;

    always @(posedge clk_apb) begin : snapshots_and_reads
        integer kind;
        if (rst_apb_sync_n) begin
            if (dut.status_capture) begin
                if (armed) begin
                    check(HOLD_SETTLE, $realtime - last_change_time >= CORE_PERIOD - 1.0e-6,
                          $sformatf("hold changed %0.3f ns before the snapshot", $realtime - last_change_time));
                    if ($realtime - last_change_time < closest_change)
                        closest_change = $realtime - last_change_time;
                end
                snapshots = snapshots + 1;
                window_open = 1'b0;
                snap_time <= hold_time;
                snap_valid <= hold_valid;
                snap_drop <= hold_drop;
                snap_stale <= hold_stale;
                snap_mb <= hold_mb;
                snap_state <= hold_state;
            end

            // Read data is loaded at the end of the setup phase and of
            // every wait state
            if (apb_psel && !apb_pwrite && (!apb_penable || !apb_pready)) begin
                read_time <= snap_time;
                read_valid <= snap_valid;
                read_drop <= snap_drop;
                read_stale <= snap_stale;
                read_mb <= snap_mb;
                read_state <= snap_state;
                for (kind = 0; kind < 3; kind = kind + 1) begin
                    read_required[kind] <= required[kind];
                    read_since[kind] <= required_since[kind];
                end
            end

            if (armed && apb_psel && apb_penable && apb_pready) begin
                if (apb_pwrite) begin
                    if (apb_paddr == ADDR_STATUS) begin
                        for (kind = 0; kind < 3; kind = kind + 1) begin
                            if (apb_pwdata[kind]) begin
                                last_clear[kind] = $realtime;
                                owed[kind] = 1'b0;
                                required[kind] = 1'b0;
                            end
                        end
                    end
                end else begin
                    read_complete;
                end
            end
        end else begin
            snap_valid <= 1'b0;
            snap_drop <= 16'd0;
            snap_stale <= 16'd0;
            snap_mb <= 16'd0;
            snap_state <= 2'd0;
        end
    end

    task read_complete;
        integer kind;
        begin
            reads = reads + 1;
            age = $realtime - read_time;
            if (read_valid) begin
                check(DATA_AGE, age <= data_bound,
                      $sformatf("snapshot loaded at %0.3f ns read %0.3f ns later", read_time, age));
                if (read_time < apb_release) begin
                    if (age > oldest_data_reset)
                        oldest_data_reset = age;
                end else if (age > oldest_data) begin
                    oldest_data = age;
                end
            end else begin
                reset_reads = reset_reads + 1;
            end

            if (apb_paddr == ADDR_STATUS) begin
                check(READ_DATA, apb_prdata[9:8] === read_state,
                      $sformatf("STATUS %h, IDLE and CONFIGURED loaded as %b", apb_prdata, read_state));
                for (kind = 0; kind < 3; kind = kind + 1) begin
                    // The bit is set by then and has passed the read data register
                    if (read_required[kind] && $realtime - read_since[kind] >= bit_bound + 2.0 * apb_period)
                        check(READ_BIT, apb_prdata[kind] === 1'b1,
                              $sformatf("STATUS %h, bit %0d event at %0.3f ns after the clear",
                                        apb_prdata, kind, read_since[kind]));
                end
            end else if (apb_paddr == ADDR_DROP_COUNT) begin
                check(READ_DATA, apb_prdata === {read_stale, read_drop},
                      $sformatf("DROP_COUNT %h, loaded as %h", apb_prdata, {read_stale, read_drop}));
            end else if (apb_paddr == ADDR_MB_COUNT) begin
                check(READ_DATA, apb_prdata === {16'd0, read_mb},
                      $sformatf("MB_COUNT %h, loaded as %h", apb_prdata, read_mb));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data);
        begin
            @(posedge clk_apb);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= data;
            @(posedge clk_apb);
            apb_penable <= 1'b1;
            @(posedge clk_apb);
            while (!apb_pready)
                @(posedge clk_apb);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    task automatic apb_read_any;
        integer address;
        begin
            repeat (pick(4))
                @(posedge clk_apb);
            address = pick(3);
            apb_access(1'b0, address == 0 ? ADDR_STATUS : address == 1 ? ADDR_DROP_COUNT : ADDR_MB_COUNT, 32'd0);
        end
    endtask

    task automatic read_for(input real duration);
        real stop_time;
        begin
            stop_time = $realtime + duration;
            while ($realtime < stop_time)
                apb_read_any;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic wait_request;
        bit risen;
        begin
            risen = 1'b0;
            fork : wait_rise
                begin
                    @(posedge dut.status_request_core);
                    risen = 1'b1;
                    disable wait_rise;
                end
                begin
                    #(4.0 * settle);
                    disable wait_rise;
                end
            join
            check(STUCK, risen, "no request rise");
        end
    endtask

    reg     done;
    integer trial;
    integer length;
    real    offset;

    // Events before the reset raise the counts, those soon after the
    // release raise them again to no more than before.
    task automatic core_reset_trial(input integer number);
        begin
            length = 4 + number % 3;
            offset = walk_range * number / walk_trials;
            queue_events(3 + pick(10));
            read_for(settle);
            apb_access(1'b1, ADDR_STATUS, 32'h7);
            apb_access(1'b0, ADDR_STATUS, 32'h0);

            done = 1'b0;
            fork
                begin
                    wait_request;
                    #(offset);
                    rst_core_n = 1'b0;
                    #(length * CORE_PERIOD);
                    rst_core_n = 1'b1;
                    repeat (5 + pick(8))
                        @(posedge clk_core);
                    queue_events(1 + pick(3));
                    done = 1'b1;
                end
                begin
                    while (!done)
                        apb_read_any;
                end
            join

            read_for(settle);
            apb_access(1'b0, ADDR_STATUS, 32'h0);
            apb_access(1'b0, ADDR_DROP_COUNT, 32'h0);
        end
    endtask

    // Events before, during and soon after an APB reset of 4 to 10 APB
    // cycles; every third trial also resets the core while the APB side is
    // in reset.
    task automatic apb_reset_trial(input integer number);
        begin
            length = 4 + number % 7;
            offset = walk_range * number / apb_reset_trials + 0.137;
            queue_events(2 + pick(5));
            read_for(settle / 2.0);

            wait_request;
            #(offset);
            rst_apb_n = 1'b0;
            fork
                begin
                    #(length * apb_period + 0.37);
                    rst_apb_n = 1'b1;
                end
                queue_events(1 + pick(2));
                if (number % 3 == 2) begin
                    #(0.77 * number);
                    rst_core_n = 1'b0;
                    #(5.0 * CORE_PERIOD);
                    rst_core_n = 1'b1;
                end
            join
            repeat (number % 6)
                @(posedge clk_core);
            queue_events(1 + pick(3));

            wait (rst_apb_sync_n);
            apb_access(1'b0, ADDR_STATUS, 32'h0);
            apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h7);
            read_for(settle);
            apb_access(1'b0, ADDR_STATUS, 32'h0);
            apb_access(1'b0, ADDR_DROP_COUNT, 32'h0);
        end
    endtask

    // Counts held at 0xFFFF, then one more event of each kind
    task automatic saturation_trial;
        integer kind;
        begin
            @(posedge clk_core);
            preset_counts <= 1'b1;
            @(posedge clk_core);
            preset_counts <= 1'b0;
            for (kind = 0; kind < 3; kind = kind + 1)
                pending[kind] = pending[kind] + 24;
            read_for(settle + 30.0 * CORE_PERIOD);
            apb_access(1'b1, ADDR_STATUS, 32'h7);
            read_for(settle);
            apb_access(1'b1, ADDR_STATUS, 32'h7);
            for (kind = 0; kind < 3; kind = kind + 1)
                pending[kind] = pending[kind] + 1;
            read_for(settle);
            apb_access(1'b0, ADDR_STATUS, 32'h0);
            apb_access(1'b0, ADDR_DROP_COUNT, 32'h0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        #40.3;
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        wait (rst_core_sync_n && rst_apb_sync_n && rst_status_sync_n);
        armed = 1'b1;
        apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h7);

        // The walk spans more than the longest transfer period seen
        // without resets
        repeat (24)
            wait_request;
        walk_range = latest(35.0, 1.25 * longest_period);
        steady_period = shortest_period;
        $display("transfer period without resets %0.3f to %0.3f ns", shortest_period, longest_period);

        for (trial = 0; trial < walk_trials; trial = trial + 1)
            core_reset_trial(trial);

        for (trial = 0; trial < apb_reset_trials; trial = trial + 1)
            apb_reset_trial(trial);

        saturation_trial;

        // Owed events run out
        read_for(settle);
        summary;
        $finish;
    end

    initial begin
        #(limit_us * 1000.0);
        $display("status_crossing: FAIL, no end after %0d us", limit_us);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    integer total_checks;
    integer total_failures;

    task summary;
        integer kind;
        begin
            $display("");
            $display("clk_core %0.3f ns, clk_apb %0.3f ns, seed %0d", CORE_PERIOD, apb_period, seed);
            $display("core resets %0d of 4 to 6 cycles, phases over %0.2f ns in %0.3f ns steps; APB resets %0d",
                     walk_trials, walk_range, walk_range / walk_trials, apb_reset_trials);
            $display("transfers %0d, snapshots %0d, hold loads %0d, hold changes %0d, reads %0d (%0d of a reset snapshot)",
                     transfers, snapshots, hold_loads, hold_changes, reads, reset_reads);
            $display("events due %0d, in a core or status reset %0d", events_due, events_in_reset);
            $display("transfer period %0.3f to %0.3f ns, %0d periods under half of %0.3f ns",
                     shortest_period, longest_period, short_periods, steady_period);
            $display("closest snapshot after a hold change %0.3f ns", closest_change);
            $display("%-36s %8.3f ns = %6.2f clk_apb = %7.2f clk_core", "data age, hold load to read",
                     oldest_data, oldest_data / apb_period, oldest_data / CORE_PERIOD);
            $display("%-36s %8.3f ns = %6.2f clk_apb = %7.2f clk_core", "  first snapshot after APB reset",
                     oldest_data_reset, oldest_data_reset / apb_period, oldest_data_reset / CORE_PERIOD);
            $display("%-36s %8.3f ns = %0.0f clk_apb + %0.0f clk_core", "  bound",
                     data_bound, data_apb_cycles, data_core_cycles);
            $display("%-36s %8.3f ns = %6.2f clk_apb = %7.2f clk_core", "bit age, event to STATUS bit set",
                     oldest_bit, oldest_bit / apb_period, oldest_bit / CORE_PERIOD);
            $display("%-36s %8.3f ns = %6.2f clk_apb = %7.2f clk_core", "  event before the APB side's release",
                     oldest_bit_reset, oldest_bit_reset / apb_period, oldest_bit_reset / CORE_PERIOD);
            $display("%-36s %8.3f ns = %0.0f clk_apb + %0.0f clk_core", "  bound",
                     bit_bound, bit_apb_cycles, bit_core_cycles);
            $display("");
            $display("%-46s %8s %8s", "check", "made", "failed");
            total_checks = 0;
            total_failures = 0;
            for (kind = 0; kind < CHECK_KINDS; kind = kind + 1) begin
                $display("%-46s %8d %8d", check_name[kind], check_count[kind], failure_count[kind]);
                total_checks = total_checks + check_count[kind];
                total_failures = total_failures + failure_count[kind];
            end
            if (total_failures == 0 && events_due > 0 && snapshots > 0)
                $display("status_crossing: PASS, %0d checks", total_checks);
            else
                $display("status_crossing: FAIL, %0d of %0d checks", total_failures, total_checks);
        end
    endtask

endmodule

// ===========================================================================
// tawny_mc_extra_tb.sv  Port-level testbench for the corner cases
// ===========================================================================
`timescale 1ns/1ps

module tawny_mc_extra_tb;

  // =========================================================================
  // Sizes and registers
  // =========================================================================
  localparam int CMD_MAX = 1 << 12;
  localparam int RES_MAX = 1 << 14;
  localparam int REQ_MAX = 1 << 13;
  localparam int PIX_MAX = 1 << 12;
  localparam int PIC_MAX = 16;
  localparam int FB_MAX  = 1 << 21;

  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_DROP_COUNT = 12'h014;
  localparam logic [11:0] A_MB_COUNT   = 12'h018;

  localparam logic [1:0] INSTANCE = 2'd2;
  localparam real        DRIVE    = 0.01;
  localparam int         STUCK    = 20000;

  // More illegal commands than a 16-bit count can hold
  localparam int         ILLEGAL_RUN  = 65600;
  localparam int         STATUS_WAIT  = 450;
  localparam int         RESET_TRIALS = 96;

  // =========================================================================
  // Ports and design
  // =========================================================================
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         res_valid = 1'b0;
  wire          res_ready;
  logic [63:0]  res_data = '0;
  wire          req_valid;
  logic         req_ready = 1'b0;
  wire  [47:0]  req_data;
  wire          pix_valid;
  logic         pix_ready = 1'b0;
  wire  [63:0]  pix_data;
  logic         ref_in_valid = 1'b0;
  logic [7:0]   ref_in_tag = '0;
  logic [255:0] ref_in_data = '0;
  wire          ref_out_valid;
  wire  [7:0]   ref_out_tag;
  wire  [255:0] ref_out_data;
  logic         clk_apb = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [15:0]  scan_out;

  tawny_mc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .ref_in_valid  (ref_in_valid),
    .ref_in_tag    (ref_in_tag),
    .ref_in_data   (ref_in_data),
    .ref_out_valid (ref_out_valid),
    .ref_out_tag   (ref_out_tag),
    .ref_out_data  (ref_out_data),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .inst_id       (INSTANCE)
  );

  // =========================================================================
  // Run options and clocks
  // =========================================================================
  string test_name;
  int    seed;
  bit    stalls;
  real   period_ns;
  real   apb_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    if (!$value$plusargs("apb_ns=%f", apb_ns))
      apb_ns = 5.0;
    forever begin
      #(apb_ns / 2.0);
      clk_apb = ~clk_apb;
    end
  end

  // =========================================================================
  // Case files
  // =========================================================================
  logic [31:0] params [0:7];
  logic [63:0] cmd_mem [0:CMD_MAX-1];
  logic [63:0] res_mem [0:RES_MAX-1];
  logic [63:0] req_mem [0:REQ_MAX-1];
  logic [63:0] pix_mem [0:PIX_MAX-1];
  logic [31:0] pixpos_mem [0:PIX_MAX-1];
  logic [31:0] pic_mem [0:PIC_MAX-1];
  logic [63:0] fb_mem [0:FB_MAX-1];

  int     n_cmd, n_res, n_req, n_pix, n_pic, n_fb, width, height;
  longint buffer_bytes;
  int     errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int     block_errors [0:5] = '{default: 0};
  int     mb_errors [int];

  // Transfers at which pix_ready or res_valid is held low, from hold.hex
  typedef struct {
    int index;
    int cycles;
  } hold_t;

  hold_t  output_holds [$];
  hold_t  residual_holds [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  task automatic load_case(string name);
    string       folder;
    int          handle;
    logic [63:0] hold_word;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "params.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no case folder %s", folder);
      $finish;
    end
    $fclose(handle);
    $readmemh({folder, "params.hex"}, params);
    {n_cmd, n_res, n_req, n_pix} = {params[0], params[1], params[2], params[3]};
    {n_pic, n_fb, width, height} = {params[4], params[5], params[6], params[7]};
    buffer_bytes = longint'(width) * height * 3 / 2;
    if (n_cmd > CMD_MAX || n_res > RES_MAX || n_req > REQ_MAX || n_pix > PIX_MAX
        || n_pic > PIC_MAX || n_fb * buffer_bytes > 8 * longint'(FB_MAX)) begin
      $display("BENCH FAIL: case %s does not fit the bench", name);
      $finish;
    end
    $readmemh({folder, "cmd.hex"}, cmd_mem, 0, n_cmd - 1);
    if (n_res > 0)
      $readmemh({folder, "res.hex"}, res_mem, 0, n_res - 1);
    $readmemh({folder, "req.hex"}, req_mem, 0, n_req - 1);
    $readmemh({folder, "pix.hex"}, pix_mem, 0, n_pix - 1);
    $readmemh({folder, "pixpos.hex"}, pixpos_mem, 0, n_pix - 1);
    $readmemh({folder, "pic.hex"}, pic_mem, 0, n_pic - 1);
    $readmemh({folder, "fb.hex"}, fb_mem);
    handle = $fopen({folder, "hold.hex"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%h", hold_word) == 1) begin
        if (hold_word[63:60] == 4'd0)
          output_holds.push_back('{index: int'(hold_word[59:32]), cycles: int'(hold_word[31:0])});
        else
          residual_holds.push_back('{index: int'(hold_word[59:32]), cycles: int'(hold_word[31:0])});
      end
      $fclose(handle);
      $display("case %s: pix_ready held at %0d words, res_valid at %0d",
               name, output_holds.size(), residual_holds.size());
    end
    $display("case %s: %0d commands, %0d residual words, %0d requests, %0d words, %0dx%0d",
             name, n_cmd, n_res, n_req, n_pix, width, height);
  endtask

  // =========================================================================
  // Frame store
  // =========================================================================
  // Chroma rows are the interleaved Cb/Cr rows, width bytes each
  function automatic longint store_addr(int buffer, int plane, int row, int column);
    return buffer * buffer_bytes + (plane ? longint'(width) * height : 0)
           + longint'(row) * width + column;
  endfunction

  function automatic logic [7:0] store_read(longint addr);
    logic [63:0] word;
    word = fb_mem[addr >> 3];
    return word[8 * (addr & 7) +: 8];
  endfunction

  function automatic void store_write(longint addr, logic [7:0] value);
    fb_mem[addr >> 3][8 * (addr & 7) +: 8] = value;
  endfunction

  function automatic logic [255:0] beat(logic [47:0] request, int picture, int k);
    logic [255:0] data;
    logic [31:0]  buffers;
    int buffer, row, column;
    buffers = pic_mem[picture];
    if (request[33])
      buffer = buffers[11:8];
    else
      buffer = request[37] ? buffers[7:4] : buffers[3:0];
    row = request[27:17] + k;
    if (request[35])
      row = 2 * row + request[34];
    for (int n = 0; n < 32; n++) begin
      column = 8 * request[16:8] + n;
      // bytes past the right edge carry junk, which the block must ignore
      data[8*n +: 8] = column < width ? store_read(store_addr(buffer, request[36], row, column))
                                      : 8'($urandom);
    end
    return data;
  endfunction

  function automatic void store_output(int index, logic [63:0] word);
    logic [31:0] position;
    int plane, row, column;
    position = pixpos_mem[index];
    plane = position[27:26];
    row = position[23:12];
    column = position[11:0];
    for (int n = 0; n < 8; n++) begin
      if (plane == 0 && column + n < width && row < height)
        store_write(store_addr(position[31:28], 0, row, column + n), word[8*n +: 8]);
      if (plane != 0 && column + n < width / 2 && row < height / 2)
        store_write(store_addr(position[31:28], 1, row, 2 * (column + n) + plane - 1),
                    word[8*n +: 8]);
    end
  endfunction

  // =========================================================================
  // Core side agents
  // =========================================================================
  typedef struct {
    logic [47:0] request;
    int          picture;
    longint      taken;
  } fetch_t;

  fetch_t fetches [$];
  fetch_t current;
  bit     answering = 1'b0;
  int     beats_left;
  longint next_beat;
  longint last_beat = 0;

  int     cmd_index, res_index, req_index, pix_index;
  int     cmd_limit;
  bit     sources_on = 1'b0;
  int     output_hold_left = 0;
  int     residual_hold_left = 0;
  int     illegal_left = 0;
  bit     illegal_offered = 1'b0;
  int     stale_left = 0;
  longint stale_next;
  int     req_waits = 0;
  int     pix_waits = 0;
  bit     held_req = 1'b0;
  bit     held_pix = 1'b0;
  bit     ref_armed = 1'b0;
  bit     last_ref_valid;
  logic [47:0]  held_req_data;
  logic [63:0]  held_pix_data;
  logic [7:0]   last_ref_tag;
  logic [255:0] last_ref_data;

  function automatic bit coin(int percent);
    return stalls && $urandom_range(99) < percent;
  endfunction

  always @(posedge clk_core) begin : agents
    logic [63:0] expected;
    logic [47:0] expected_req;
    int          block;
    cycle++;

    // handshake rules
    if (rst_core_n && held_req && (!req_valid || req_data !== held_req_data))
      fail("req_valid fell or req_data changed before the request was taken");
    if (rst_core_n && held_pix && (!pix_valid || pix_data !== held_pix_data))
      fail("pix_valid fell or pix_data changed before the word was taken");
    held_req = rst_core_n && req_valid && !req_ready;
    held_pix = rst_core_n && pix_valid && !pix_ready;
    req_waits += int'(held_req);
    pix_waits += int'(held_pix);
    held_req_data = req_data;
    held_pix_data = pix_data;
    if (ref_armed && (ref_out_valid !== last_ref_valid
                      || (last_ref_valid && {ref_out_tag, ref_out_data} !== {last_ref_tag, last_ref_data})))
      fail("ref_out is not ref_in of the cycle before");
    ref_armed = 1'b1;
    last_ref_valid = ref_in_valid;
    last_ref_tag = ref_in_tag;
    last_ref_data = ref_in_data;

    // sources
    if (rst_core_n && cmd_valid && cmd_ready) begin
      if (illegal_offered)
        illegal_left--;
      else
        cmd_index++;
      last_progress = cycle;
    end
    if (rst_core_n && res_valid && res_ready) begin
      res_index++;
      last_progress = cycle;
    end

    // requests
    if (rst_core_n && req_valid && req_ready) begin
      last_progress = cycle;
      if (req_index >= n_req) begin
        fail($sformatf("request %0d beyond the %0d expected: %012h", req_index, n_req, req_data));
      end else begin
        expected = req_mem[req_index];
        expected_req = {INSTANCE, expected[45:0]};
        if (req_data !== expected_req)
          fail($sformatf("request %0d: got %012h expected %012h", req_index, req_data, expected_req));
        fetches.push_back('{request: req_data, picture: int'(expected[55:48]), taken: cycle});
      end
      req_index++;
    end

    // outputs
    if (rst_core_n && pix_valid && pix_ready) begin
      last_progress = cycle;
      if (pix_index >= n_pix) begin
        fail($sformatf("output word %0d beyond the %0d expected: %016h", pix_index, n_pix, pix_data));
      end else begin
        block = (pix_index % 48) / 8;
        if (pix_data !== pix_mem[pix_index]) begin
          block_errors[block]++;
          mb_errors[pix_index / 48]++;
          fail($sformatf("output word %0d (macroblock %0d block %0d row %0d): got %016h expected %016h",
                         pix_index, pix_index / 48, block, pix_index % 8, pix_data, pix_mem[pix_index]));
        end
        store_output(pix_index, pix_data);
      end
      pix_index++;
    end

    // holds of the case
    if (sources_on && output_holds.size() > 0 && pix_index >= output_holds[0].index) begin
      output_hold_left = output_holds[0].cycles;
      $display("cycle %0d: pix_ready low for %0d cycles at word %0d", cycle, output_hold_left, pix_index);
      output_holds.pop_front();
    end
    if (sources_on && residual_holds.size() > 0 && res_index >= residual_holds[0].index) begin
      residual_hold_left = residual_holds[0].cycles;
      $display("cycle %0d: res_valid low for %0d cycles at residual word %0d, output word %0d",
               cycle, residual_hold_left, res_index, pix_index);
      residual_holds.pop_front();
    end

    // fabric, in request order with the beat spacing of each request
    if (!answering && fetches.size() > 0) begin
      current = fetches.pop_front();
      answering = 1'b1;
      beats_left = current.request[32:28];
      next_beat = current.taken + (stalls ? $urandom_range(150, 2) : 4);
      if (next_beat < last_beat + 3 + (stalls ? $urandom_range(8) : 0))
        next_beat = last_beat + 3 + (stalls ? $urandom_range(8) : 0);
    end

    #(DRIVE);
    ref_in_valid = 1'b0;
    if (answering && cycle + 1 >= next_beat) begin
      ref_in_valid = 1'b1;
      ref_in_tag = current.request[47:40];
      ref_in_data = beat(current.request, current.picture, current.request[32:28] - beats_left);
      last_beat = cycle + 1;
      next_beat = cycle + 2 + current.request[39:38] + (stalls ? $urandom_range(3) : 0);
      beats_left--;
      answering = beats_left > 0;
      last_progress = cycle;
    end else if (stale_left > 0 && cycle + 1 >= stale_next) begin
      ref_in_valid = 1'b1;
      ref_in_tag = {INSTANCE, 2'b00, 4'($urandom)};
      ref_in_data = {8{$urandom}};
      stale_left--;
      stale_next = cycle + 5;
    end else if (coin(20)) begin
      ref_in_valid = 1'b1;
      ref_in_tag = {INSTANCE + 2'd1, 6'($urandom)};
      ref_in_data = {8{$urandom}};
    end
    if (!cmd_valid || cmd_ready) begin
      illegal_offered = sources_on && illegal_left > 0;
      cmd_valid = illegal_offered || (sources_on && cmd_index < cmd_limit && !coin(30));
      if (illegal_offered)
        cmd_data = {4'($urandom_range(15, 6)), 28'($urandom), $urandom};
      else
        cmd_data = cmd_valid ? cmd_mem[cmd_index] : {2{$urandom}};
    end
    if (!res_valid || res_ready) begin
      res_valid = sources_on && res_index < n_res && !coin(30) && residual_hold_left == 0;
      res_data = res_valid ? res_mem[res_index] : {2{$urandom}};
    end
    req_ready = !coin(45);
    pix_ready = !coin(55) && output_hold_left == 0;
    if (output_hold_left > 0)
      output_hold_left--;
    if (residual_hold_left > 0)
      residual_hold_left--;
  end

  // =========================================================================
  // APB master
  // =========================================================================
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_apb);
    #(DRIVE);
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = {1'b1, 1'b0, write, address, wdata};
    @(posedge clk_apb);
    #(DRIVE);
    apb_penable = 1'b1;
    do
      @(posedge clk_apb);
    while (!apb_pready);
    rdata = apb_prdata;
    if (apb_pslverr)
      fail($sformatf("apb_pslverr on address %03h", address));
    #(DRIVE);
    {apb_psel, apb_penable, apb_pwrite} = 3'b000;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    apb_access(1'b1, address, wdata, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, 32'h0, rdata);
  endtask

  // =========================================================================
  // Sequences
  // =========================================================================
  task automatic wait_configured();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(A_STATUS, status);
      polls++;
    end while (!status[9] && polls < 100);
    if (!status[9])
      fail("STATUS.CONFIGURED never rose");
  endtask

  // Plays the loaded case from its first word and waits until every
  // transfer has been seen, then checks that the block is quiet and idle
  task automatic play(string pass);
    logic [31:0] value;
    {cmd_index, res_index, req_index, pix_index} = '0;
    cmd_limit = n_cmd;
    last_progress = cycle;
    sources_on = 1'b1;
    while (!(cmd_index >= n_cmd && res_index >= n_res && req_index >= n_req
             && pix_index >= n_pix && !answering && fetches.size() == 0)) begin
      @(posedge clk_core);
      if (cycle - last_progress > STUCK) begin
        $display("BENCH FAIL: %s stuck with commands %0d/%0d residuals %0d/%0d requests %0d/%0d words %0d/%0d",
                 pass, cmd_index, n_cmd, res_index, n_res, req_index, n_req, pix_index, n_pix);
        $finish;
      end
    end
    repeat (300) @(posedge clk_core);
    if (req_valid || pix_valid)
      fail($sformatf("%s: request or output offered after the case ended", pass));
    apb_read(A_STATUS, value);
    if (value[2:0] !== 3'b000 || value[8] !== 1'b1)
      fail($sformatf("%s: STATUS %08h, expected IDLE with no DROP, STALE or CMD_ERROR", pass, value));
    apb_read(A_DROP_COUNT, value);
    if (value !== 32'h0)
      fail($sformatf("%s: DROP_COUNT %08h", pass, value));
    apb_read(A_MB_COUNT, value);
    if (value[15:0] !== 16'(n_pix / 48))
      fail($sformatf("%s: MB_COUNT %0d, expected %0d", pass, value[15:0], n_pix / 48));
    $display("%s: case %s done at cycle %0d, requests held %0d cycles, output words held %0d cycles",
             pass, test_name, cycle, req_waits, pix_waits);
  endtask

  // =========================================================================
  // STATUS events
  // =========================================================================
  // Waits until the block has taken the commands up to cmd_limit and the
  // illegal words, and the sink has taken `words` output words
  task automatic drain(int words, string what);
    last_progress = cycle;
    while (!(illegal_left == 0 && cmd_index >= cmd_limit && pix_index >= words
             && !answering && fetches.size() == 0)) begin
      @(posedge clk_core);
      if (cycle - last_progress > STUCK) begin
        $display("BENCH FAIL: %s stuck with commands %0d/%0d, %0d illegal words left, words %0d/%0d",
                 what, cmd_index, cmd_limit, illegal_left, pix_index, words);
        $finish;
      end
    end
  endtask

  task automatic send_stale(int count, int gap);
    stale_next = cycle + gap;
    stale_left = count;
    while (stale_left > 0)
      @(posedge clk_core);
  endtask

  // CMD_ERROR once more after its errors passed 0xFFFF
  task automatic cmd_error_after_saturation();
    logic [31:0] value;
    int last_mb;
    last_mb = n_cmd - 1;
    while (cmd_mem[last_mb][63:60] != 4'h3)
      last_mb--;
    apb_write(A_IRQ_ENABLE, 32'h4);
    {cmd_index, res_index, req_index, pix_index} = '0;
    sources_on = 1'b1;

    cmd_limit = 1;
    drain(0, "PICTURE");
    illegal_left = ILLEGAL_RUN;
    drain(0, "illegal words");
    cmd_limit = last_mb;
    drain(48, "first macroblock");
    repeat (STATUS_WAIT) @(posedge clk_core);
    apb_read(A_STATUS, value);
    if (value[2] !== 1'b1 || apb_irq !== 1'b1)
      fail($sformatf("cmd_error: STATUS %08h, apb_irq %0b after %0d illegal words", value, apb_irq, ILLEGAL_RUN));

    apb_write(A_STATUS, 32'h4);
    apb_read(A_STATUS, value);
    if (value[2] !== 1'b0 || apb_irq !== 1'b0)
      fail($sformatf("cmd_error: STATUS %08h, apb_irq %0b after the clear", value, apb_irq));

    illegal_left = 1;
    cmd_limit = n_cmd;
    drain(n_pix, "second macroblock");
    repeat (STATUS_WAIT) @(posedge clk_core);
    apb_read(A_STATUS, value);
    if (value[2:0] !== 3'b100 || apb_irq !== 1'b1)
      fail($sformatf("cmd_error: STATUS %08h, apb_irq %0b after one more illegal word, expected CMD_ERROR alone",
                     value, apb_irq));
    apb_read(A_DROP_COUNT, value);
    if (value !== 32'h0)
      fail($sformatf("cmd_error: DROP_COUNT %08h", value));
    apb_read(A_MB_COUNT, value);
    if (value[15:0] !== 16'(n_pix / 48))
      fail($sformatf("cmd_error: MB_COUNT %0d, expected %0d", value[15:0], n_pix / 48));
    $display("cmd_error: %0d illegal words, then one more after the clear, done at cycle %0d",
             ILLEGAL_RUN, cycle);
  endtask

  // STALE after a short core reset, with the reset walked in sub-ns steps
  // over seven APB periods, which spans the status handshake
  task automatic stale_after_core_reset();
    logic [31:0] value;
    logic [31:0] status_after;
    real step;
    int  earlier, later, length, gap, lost;
    int  expected;
    step = 7.0 * apb_ns / RESET_TRIALS;
    lost = 0;
    expected = 0;
    apb_write(A_STATUS, 32'h7);
    apb_write(A_IRQ_ENABLE, 32'h2);

    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      bit good;

      // stale beats, then the clear
      earlier = $urandom_range(12, 3);
      send_stale(earlier, 2);
      expected += earlier;
      repeat (STATUS_WAIT) @(posedge clk_core);
      apb_read(A_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("stale trial %0d: STATUS %08h after %0d stale beats", trial, value, earlier));
      apb_read(A_DROP_COUNT, value);
      if (value !== {16'(expected), 16'h0})
        fail($sformatf("stale trial %0d: DROP_COUNT %08h, expected %0d stale beats", trial, value, expected));
      apb_write(A_STATUS, 32'h2);
      apb_read(A_STATUS, value);
      if (value[1] !== 1'b0 || apb_irq !== 1'b0)
        fail($sformatf("stale trial %0d: STATUS %08h, apb_irq %0b after the clear", trial, value, apb_irq));

      // core reset, then a few stale beats soon after its release
      length = 4 + trial % 3;
      #(trial * step);
      rst_core_n = 1'b0;
      repeat (length) @(posedge clk_core);
      #(0.3);
      rst_core_n = 1'b1;
      gap = $urandom_range(12, 5);
      later = $urandom_range(3, 1);
      send_stale(later, gap);
      expected = later;

      repeat (STATUS_WAIT) @(posedge clk_core);
      apb_read(A_STATUS, status_after);
      good = status_after[2:0] === 3'b010 && apb_irq === 1'b1;
      apb_read(A_DROP_COUNT, value);
      if (value !== {16'(expected), 16'h0})
        fail($sformatf("stale trial %0d: DROP_COUNT %08h, expected %0d stale beats", trial, value, expected));
      if (!good) begin
        lost++;
        fail($sformatf("stale trial %0d: STATUS %08h, apb_irq %0b after %0d stale beats (reset of %0d cycles %0.3f ns after the read)",
                       trial, status_after, apb_irq, later, length, trial * step));
      end
    end
    $display("stale: %0d of %0d core resets lost STATUS.STALE, APB clock %0.1f ns, done at cycle %0d",
             lost, RESET_TRIALS, apb_ns, cycle);
  endtask

  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cr_right_edge";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stalls = $test$plusargs("stalls");
    void'($urandom(seed));
    $display("tawny_mc_extra_tb: case %s, seed %0d, stalls %0b", test_name, seed, stalls);
    load_case(test_name);

    // both domains reset together, APB released first
    #(30.0);
    rst_apb_n = 1'b1;
    #(12.3);
    rst_core_n = 1'b1;
    wait_configured();
    apb_write(A_CTRL, 32'h1);
    if (test_name == "status_events") begin
      cmd_error_after_saturation();
      stale_after_core_reset();
    end else begin
      play("power-up pass");
    end

    // core reset alone, then the same stream again from its picture start
    if (test_name == "gmc_first_after_reset") begin
      @(posedge clk_core);
      #(DRIVE);
      rst_core_n = 1'b0;
      sources_on = 1'b0;
      cmd_valid = 1'b0;
      res_valid = 1'b0;
      repeat (8) @(posedge clk_core);
      #(0.3);
      rst_core_n = 1'b1;
      wait_configured();
      play("core reset pass");
    end

    if (errors != 0) begin
      foreach (mb_errors[m])
        $display("macroblock %0d: %0d output words differ", m, mb_errors[m]);
      for (int b = 0; b < 6; b++)
        if (block_errors[b] != 0)
          $display("block %0d: %0d output words differ", b, block_errors[b]);
      $display("BENCH FAIL: %0d errors in case %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// rtl_miter_top.sv  RTL and netlist side by side, outputs compared
// ============================================================================

`default_nettype none

module tawny_mc #(
    parameter LANES = 8
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    input  wire         res_valid,
    output wire         res_ready,
    input  wire [63:0]  res_data,

    output wire         req_valid,
    input  wire         req_ready,
    output wire [47:0]  req_data,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [63:0]  pix_data,

    input  wire         ref_in_valid,
    input  wire [7:0]   ref_in_tag,
    input  wire [255:0] ref_in_data,
    output wire         ref_out_valid,
    output wire [7:0]   ref_out_tag,
    output wire [255:0] ref_out_data,

    input  wire         clk_apb,
    input  wire         rst_apb_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [1:0]   inst_id
);

// ----------------------------------------------------------------------------
// Both designs
// ----------------------------------------------------------------------------
// The testbench sees the RTL outputs. Scan is held off in both designs, as
// in functional mode, and scan_out is left out of the comparison.
wire         gate_cmd_ready;
wire         gate_res_ready;
wire         gate_req_valid;
wire [47:0]  gate_req_data;
wire         gate_pix_valid;
wire [63:0]  gate_pix_data;
wire         gate_ref_out_valid;
wire [7:0]   gate_ref_out_tag;
wire [255:0] gate_ref_out_data;
wire [31:0]  gate_apb_prdata;
wire         gate_apb_pready;
wire         gate_apb_pslverr;
wire         gate_apb_irq;
wire [15:0]  gate_scan_out;

tawny_mc_rtl #(
    .LANES (LANES)
) u_rtl (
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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .inst_id       (inst_id)
);

tawny_mc_gate u_gate (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (gate_cmd_ready),
    .cmd_data      (cmd_data),
    .res_valid     (res_valid),
    .res_ready     (gate_res_ready),
    .res_data      (res_data),
    .req_valid     (gate_req_valid),
    .req_ready     (req_ready),
    .req_data      (gate_req_data),
    .pix_valid     (gate_pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (gate_pix_data),
    .ref_in_valid  (ref_in_valid),
    .ref_in_tag    (ref_in_tag),
    .ref_in_data   (ref_in_data),
    .ref_out_valid (gate_ref_out_valid),
    .ref_out_tag   (gate_ref_out_tag),
    .ref_out_data  (gate_ref_out_data),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (gate_apb_prdata),
    .apb_pready    (gate_apb_pready),
    .apb_pslverr   (gate_apb_pslverr),
    .apb_irq       (gate_apb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (gate_scan_out),
    .inst_id       (inst_id)
);

// ----------------------------------------------------------------------------
// Comparison
// ----------------------------------------------------------------------------
// Outputs are sampled at the falling edge of their clock, half a cycle after
// the flip-flops that drive them.
int core_cycles = 0;
int apb_cycles  = 0;
int mismatches  = 0;

always @(posedge clk_core) core_cycles <= core_cycles + 1;
always @(posedge clk_apb)  apb_cycles  <= apb_cycles + 1;

// Hexadecimal digits of a port value, leading zeros kept
function automatic string hex(input logic [255:0] value, input int bits);
    string text = "";
    for (int digit = (bits + 3) / 4 - 1; digit >= 0; digit--) begin
        text = {text, $sformatf("%h", value[digit * 4 +: 4])};
    end
    return text;
endfunction

task automatic compare(input string port, input int bits, input logic [255:0] rtl_value,
                       input logic [255:0] gate_value, input string domain, input int cycle);
    if (rtl_value !== gate_value) begin
        if (mismatches == 0) begin
            $display("miter: first mismatch at %s cycle %0d (%0.3f ns), port %s", domain, cycle, $realtime, port);
            $display("miter:   rtl  %s", hex(rtl_value, bits));
            $display("miter:   gate %s", hex(gate_value, bits));
        end
        mismatches = mismatches + 1;
    end
endtask

always @(negedge clk_core) begin
    compare("cmd_ready", 1, cmd_ready, gate_cmd_ready, "core", core_cycles);
    compare("res_ready", 1, res_ready, gate_res_ready, "core", core_cycles);
    compare("req_valid", 1, req_valid, gate_req_valid, "core", core_cycles);
    compare("req_data", 48, req_data, gate_req_data, "core", core_cycles);
    compare("pix_valid", 1, pix_valid, gate_pix_valid, "core", core_cycles);
    compare("pix_data", 64, pix_data, gate_pix_data, "core", core_cycles);
    compare("ref_out_valid", 1, ref_out_valid, gate_ref_out_valid, "core", core_cycles);
    compare("ref_out_tag", 8, ref_out_tag, gate_ref_out_tag, "core", core_cycles);
    compare("ref_out_data", 256, ref_out_data, gate_ref_out_data, "core", core_cycles);
    compare("apb_irq", 1, apb_irq, gate_apb_irq, "core", core_cycles);
end

always @(negedge clk_apb) begin
    compare("apb_prdata", 32, apb_prdata, gate_apb_prdata, "apb", apb_cycles);
    compare("apb_pready", 1, apb_pready, gate_apb_pready, "apb", apb_cycles);
    compare("apb_pslverr", 1, apb_pslverr, gate_apb_pslverr, "apb", apb_cycles);
end

final begin
    $display("miter: %0d core and %0d apb cycles compared, %0d mismatching port samples", core_cycles, apb_cycles, mismatches);
end

endmodule

`default_nettype wire

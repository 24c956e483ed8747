# ============================================================================
# tawny_mc_common.toml  Settings shared by the block's configurations
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tawny_mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tawny_mc_shift.sdc"]

# ----------------------------------------------------------------------------
# Corner-case bench
# ----------------------------------------------------------------------------
# Cases that the locked runs do not reach (area and power recovery, held
# output and residual ports, STATUS events), built by model/gen_extra_cases.py
[[extra_bench]]
top      = "tawny_mc_extra_tb"
files    = ["tb/tawny_mc_extra_tb.sv"]
plusargs = ["+test=cr_right_edge",
            "+test=gmc_out_of_picture",
            "+test=gmc_widest",
            "+test=gmc_widest_narrow",
            "+test=gmc_widest_2048",
            "+test=qpel_mirror_edges",
            "+test=gmc_first_after_reset",
            "+test=cr_right_edge +stalls +seed=7",
            "+test=qpel_mirror_edges +stalls +seed=11",
            "+test=avg_backpressure",
            "+test=status_events",
            "+test=status_events +apb_ns=13"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"

[[crossing]]
scheme = "static"
from   = ["inst_id"]
reason = "tied off by the SoC and never changed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request", "u_apb_regs.config_seen", "u_apb_regs.config_missing",
          "u_apb_regs.status_request_core", "u_apb_regs.status_seen"]
reason = "requests and acknowledges of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.config_hold"]
reason = "configuration holding register, loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_hold_core"]
reason = "status holding register, captured in the APB domain on the synchronized request"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]",
          "req_data[5]", "req_data[6]", "req_data[7]", "req_data[44]", "req_data[45]"]
reason = "reserved bits of the request word and the unused slot bits of its tag read zero"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 16 bits, so the upper write data is not stored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# The chip's M8 straps cross the M7 supply pins every 20 um, VDD and VSS
# 10 um apart, and each crossing feeds the grid
sources.VDD = [
    ["M7", 4.868,  10.0], ["M7", 15.668,  10.0], ["M7", 26.468,  10.0], ["M7", 37.268,  10.0], ["M7", 48.068,  10.0], ["M7", 58.868,  10.0], ["M7", 69.668,  10.0], ["M7", 80.468,  10.0], ["M7", 91.268,  10.0], ["M7", 102.068,  10.0], ["M7", 112.868,  10.0], ["M7", 123.668,  10.0], ["M7", 134.468,  10.0], ["M7", 145.268,  10.0],
    ["M7", 4.868,  30.0], ["M7", 15.668,  30.0], ["M7", 26.468,  30.0], ["M7", 37.268,  30.0], ["M7", 48.068,  30.0], ["M7", 58.868,  30.0], ["M7", 69.668,  30.0], ["M7", 80.468,  30.0], ["M7", 91.268,  30.0], ["M7", 102.068,  30.0], ["M7", 112.868,  30.0], ["M7", 123.668,  30.0], ["M7", 134.468,  30.0], ["M7", 145.268,  30.0],
    ["M7", 4.868,  50.0], ["M7", 15.668,  50.0], ["M7", 26.468,  50.0], ["M7", 37.268,  50.0], ["M7", 48.068,  50.0], ["M7", 58.868,  50.0], ["M7", 69.668,  50.0], ["M7", 80.468,  50.0], ["M7", 91.268,  50.0], ["M7", 102.068,  50.0], ["M7", 112.868,  50.0], ["M7", 123.668,  50.0], ["M7", 134.468,  50.0], ["M7", 145.268,  50.0],
    ["M7", 4.868,  70.0], ["M7", 15.668,  70.0], ["M7", 26.468,  70.0], ["M7", 37.268,  70.0], ["M7", 48.068,  70.0], ["M7", 58.868,  70.0], ["M7", 69.668,  70.0], ["M7", 80.468,  70.0], ["M7", 91.268,  70.0], ["M7", 102.068,  70.0], ["M7", 112.868,  70.0], ["M7", 123.668,  70.0], ["M7", 134.468,  70.0], ["M7", 145.268,  70.0],
    ["M7", 4.868,  90.0], ["M7", 15.668,  90.0], ["M7", 26.468,  90.0], ["M7", 37.268,  90.0], ["M7", 48.068,  90.0], ["M7", 58.868,  90.0], ["M7", 69.668,  90.0], ["M7", 80.468,  90.0], ["M7", 91.268,  90.0], ["M7", 102.068,  90.0], ["M7", 112.868,  90.0], ["M7", 123.668,  90.0], ["M7", 134.468,  90.0], ["M7", 145.268,  90.0],
    ["M7", 4.868, 110.0], ["M7", 15.668, 110.0], ["M7", 26.468, 110.0], ["M7", 37.268, 110.0], ["M7", 48.068, 110.0], ["M7", 58.868, 110.0], ["M7", 69.668, 110.0], ["M7", 80.468, 110.0], ["M7", 91.268, 110.0], ["M7", 102.068, 110.0], ["M7", 112.868, 110.0], ["M7", 123.668, 110.0], ["M7", 134.468, 110.0], ["M7", 145.268, 110.0],
    ["M7", 4.868, 130.0], ["M7", 15.668, 130.0], ["M7", 26.468, 130.0], ["M7", 37.268, 130.0], ["M7", 48.068, 130.0], ["M7", 58.868, 130.0], ["M7", 69.668, 130.0], ["M7", 80.468, 130.0], ["M7", 91.268, 130.0], ["M7", 102.068, 130.0], ["M7", 112.868, 130.0], ["M7", 123.668, 130.0], ["M7", 134.468, 130.0], ["M7", 145.268, 130.0],
    ["M7", 4.868, 150.0], ["M7", 15.668, 150.0], ["M7", 26.468, 150.0], ["M7", 37.268, 150.0], ["M7", 48.068, 150.0], ["M7", 58.868, 150.0], ["M7", 69.668, 150.0], ["M7", 80.468, 150.0], ["M7", 91.268, 150.0], ["M7", 102.068, 150.0], ["M7", 112.868, 150.0], ["M7", 123.668, 150.0], ["M7", 134.468, 150.0], ["M7", 145.268, 150.0],
    ["M7", 4.868, 170.0], ["M7", 15.668, 170.0], ["M7", 26.468, 170.0], ["M7", 37.268, 170.0], ["M7", 48.068, 170.0], ["M7", 58.868, 170.0], ["M7", 69.668, 170.0], ["M7", 80.468, 170.0], ["M7", 91.268, 170.0], ["M7", 102.068, 170.0], ["M7", 112.868, 170.0], ["M7", 123.668, 170.0], ["M7", 134.468, 170.0], ["M7", 145.268, 170.0],
    ["M7", 4.868, 190.0], ["M7", 15.668, 190.0], ["M7", 26.468, 190.0], ["M7", 37.268, 190.0], ["M7", 48.068, 190.0], ["M7", 58.868, 190.0], ["M7", 69.668, 190.0], ["M7", 80.468, 190.0], ["M7", 91.268, 190.0], ["M7", 102.068, 190.0], ["M7", 112.868, 190.0], ["M7", 123.668, 190.0], ["M7", 134.468, 190.0], ["M7", 145.268, 190.0],
]
sources.VSS = [
    ["M7", 3.780,  20.0], ["M7", 14.580,  20.0], ["M7", 25.380,  20.0], ["M7", 36.180,  20.0], ["M7", 46.980,  20.0], ["M7", 57.780,  20.0], ["M7", 68.580,  20.0], ["M7", 79.380,  20.0], ["M7", 90.180,  20.0], ["M7", 100.980,  20.0], ["M7", 111.780,  20.0], ["M7", 122.580,  20.0], ["M7", 133.380,  20.0], ["M7", 144.180,  20.0],
    ["M7", 3.780,  40.0], ["M7", 14.580,  40.0], ["M7", 25.380,  40.0], ["M7", 36.180,  40.0], ["M7", 46.980,  40.0], ["M7", 57.780,  40.0], ["M7", 68.580,  40.0], ["M7", 79.380,  40.0], ["M7", 90.180,  40.0], ["M7", 100.980,  40.0], ["M7", 111.780,  40.0], ["M7", 122.580,  40.0], ["M7", 133.380,  40.0], ["M7", 144.180,  40.0],
    ["M7", 3.780,  60.0], ["M7", 14.580,  60.0], ["M7", 25.380,  60.0], ["M7", 36.180,  60.0], ["M7", 46.980,  60.0], ["M7", 57.780,  60.0], ["M7", 68.580,  60.0], ["M7", 79.380,  60.0], ["M7", 90.180,  60.0], ["M7", 100.980,  60.0], ["M7", 111.780,  60.0], ["M7", 122.580,  60.0], ["M7", 133.380,  60.0], ["M7", 144.180,  60.0],
    ["M7", 3.780,  80.0], ["M7", 14.580,  80.0], ["M7", 25.380,  80.0], ["M7", 36.180,  80.0], ["M7", 46.980,  80.0], ["M7", 57.780,  80.0], ["M7", 68.580,  80.0], ["M7", 79.380,  80.0], ["M7", 90.180,  80.0], ["M7", 100.980,  80.0], ["M7", 111.780,  80.0], ["M7", 122.580,  80.0], ["M7", 133.380,  80.0], ["M7", 144.180,  80.0],
    ["M7", 3.780, 100.0], ["M7", 14.580, 100.0], ["M7", 25.380, 100.0], ["M7", 36.180, 100.0], ["M7", 46.980, 100.0], ["M7", 57.780, 100.0], ["M7", 68.580, 100.0], ["M7", 79.380, 100.0], ["M7", 90.180, 100.0], ["M7", 100.980, 100.0], ["M7", 111.780, 100.0], ["M7", 122.580, 100.0], ["M7", 133.380, 100.0], ["M7", 144.180, 100.0],
    ["M7", 3.780, 120.0], ["M7", 14.580, 120.0], ["M7", 25.380, 120.0], ["M7", 36.180, 120.0], ["M7", 46.980, 120.0], ["M7", 57.780, 120.0], ["M7", 68.580, 120.0], ["M7", 79.380, 120.0], ["M7", 90.180, 120.0], ["M7", 100.980, 120.0], ["M7", 111.780, 120.0], ["M7", 122.580, 120.0], ["M7", 133.380, 120.0], ["M7", 144.180, 120.0],
    ["M7", 3.780, 140.0], ["M7", 14.580, 140.0], ["M7", 25.380, 140.0], ["M7", 36.180, 140.0], ["M7", 46.980, 140.0], ["M7", 57.780, 140.0], ["M7", 68.580, 140.0], ["M7", 79.380, 140.0], ["M7", 90.180, 140.0], ["M7", 100.980, 140.0], ["M7", 111.780, 140.0], ["M7", 122.580, 140.0], ["M7", 133.380, 140.0], ["M7", 144.180, 140.0],
    ["M7", 3.780, 160.0], ["M7", 14.580, 160.0], ["M7", 25.380, 160.0], ["M7", 36.180, 160.0], ["M7", 46.980, 160.0], ["M7", 57.780, 160.0], ["M7", 68.580, 160.0], ["M7", 79.380, 160.0], ["M7", 90.180, 160.0], ["M7", 100.980, 160.0], ["M7", 111.780, 160.0], ["M7", 122.580, 160.0], ["M7", 133.380, 160.0], ["M7", 144.180, 160.0],
    ["M7", 3.780, 180.0], ["M7", 14.580, 180.0], ["M7", 25.380, 180.0], ["M7", 36.180, 180.0], ["M7", 46.980, 180.0], ["M7", 57.780, 180.0], ["M7", 68.580, 180.0], ["M7", 79.380, 180.0], ["M7", 90.180, 180.0], ["M7", 100.980, 180.0], ["M7", 111.780, 180.0], ["M7", 122.580, 180.0], ["M7", 133.380, 180.0], ["M7", 144.180, 180.0],
]

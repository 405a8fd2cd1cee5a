# ------------------------------------------------------------------
# ftc_group.toml
# Sign-off configuration of the channel-group partition
# ------------------------------------------------------------------

include = "signoff/ftc_group.limits.toml"
design  = "designs/ftc_group.json"
patience = 3

[files]
synth = "build/synth/ftc_group/netlist.v"
def   = "build/ftc_group/final.def"
gds   = "build/ftc_group/final.gds"

# ==================================================================
# Modes
# ==================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ftc_group.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftc_group.shift.sdc"]

# ==================================================================
# Views
# ==================================================================
# The layout is built on the kit's own LEFs, whose via rules the
# flow's platform copy names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ==================================================================
# Partition bench
# ==================================================================
# Drives the partition's own ports, such as a coefficient tap at or
# above FAR_TAPS and writers or links absent, which the top never does.
# It counts for coverage and mutants, and not at a release.
[[extra_bench]]
top      = "ftc_group_tb"
files    = ["tb/ftc_group_tb.sv"]
plusargs = ["+test=group_stream", "+test=group_absent", "+test=group_own_absent",
            "+test=group_test_mode +verilator+rand+reset+2"]

# ==================================================================
# Port budgets
# ==================================================================
# By port group, as the specification's budget table and the
# constraints give them: the top's share in flat timing of the routed
# top plus 0.3 ns. The first entry that matches a port counts.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "wr_present*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.1, 1.6]

[[timing.port]]
name = "lnk_*_present"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "lnk_*_in*"
modes = ["func"]
input_ns = [-0.3, 3.3]

[[timing.port]]
name = "lnk_*_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [-0.2, 3.7]

[[timing.port]]
name = "cfg_error"
modes = ["func"]
output_ns = [-0.2, 3.7]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [-0.2, 3.7]

[[timing.port]]
name = "cfg_clear_done"
modes = ["func"]
output_ns = [-0.2, 3.7]

[[timing.port]]
name = "cfg_drained"
modes = ["func"]
output_ns = [-0.2, 3.7]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [-0.3, 2.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "scan_rst_n"
modes = ["shift"]
input_ns = [0.0, 13.6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "res_data*"
modes = ["shift"]
output_ns = [-0.3, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# ==================================================================
# Scan
# ==================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after placement"

# ==================================================================
# Structure
# ==================================================================
[[allow]]
what   = "unread_input"
names  = ["lnk_p_res_in[0]", "lnk_p_res_in[1]", "lnk_p_res_in[2]", "lnk_p_res_in[3]",
          "lnk_p_res_in[4]", "lnk_p_res_in[5]", "lnk_p_res_in[6]", "lnk_p_res_in[7]",
          "lnk_p_res_in[8]", "lnk_q_res_in[0]", "lnk_q_res_in[1]", "lnk_q_res_in[2]",
          "lnk_q_res_in[3]", "lnk_q_res_in[4]", "lnk_q_res_in[5]", "lnk_q_res_in[6]",
          "lnk_q_res_in[7]", "lnk_q_res_in[8]"]
reason = "the link carries the neighbour's whole 10-bit residual, as the specification fixes it, and the table update reads only its sign bit"

# ==================================================================
# Power
# ==================================================================
# Activity of the workload's figure window alone, in which the sample
# stream is valid every cycle: core edges 629 to 6628 of the workload
# case, at 3.333 ns plus 6.666 ns an edge
[power]
from_ns = 4196
to_ns   = 44186

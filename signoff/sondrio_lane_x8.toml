include = "signoff/sondrio_lane_x8.limits.toml"
design = "designs/sondrio_lane_x8.json"

[vars]
build = "build/sondrio_lane_x8"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sondrio_lane_x8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sondrio_lane_x8.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/sondrio_lane_x8.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/macro_fault_pkg.sv", "tb/sram_macro_model.sv"]

# port budgets, as shares of the clk period (constraints document, section Lane port budgets), with the
# drivers and loads of the lane boundary budget (section Lane boundary budget): each data input timed as
# driven by a sg13g2_buf_1 through 80 fF of top-level wire, each output into 60 fF, and clk from a
# sg13g2_buf_8 as the trunk's tap delivers it
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pix_*"
input_pct = [0, 40]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "scale_rsp_*"
input_pct = [0, 40]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "out_*"
output_pct = [0, 50]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "scale_req_*"
output_pct = [0, 50]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "tbl_*"
input_pct = [0, 30]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "ctl_*"
input_pct = [0, 30]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "rst_n"
input_pct = [0, 30]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "bist_*"
input_pct = [0, 30]
output_pct = [0, 40]
driver = "sg13g2_buf_1"
load_ff = 60

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_1"
load_ff = 60

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[retimed]]
registers = ["u_median.stage1*", "u_finish.u_sort.stage1*", "u_tag_store.column*", "u_tag_store.tag*", "u_scale_recip.exponent*"]
reason = "synthesis merges the words of these register arrays into wider memory words and recodes exponent one-hot, so their flip-flops carry other element and bit numbers than the RTL's"

[power]
workload = "test=workload,case=lane_workload.txt"

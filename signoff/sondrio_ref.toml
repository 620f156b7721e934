include = "signoff/sondrio_ref.limits.toml"
design = "design.json"

[vars]
build = "build/sondrio_ref"
lane_build = "build/sondrio_lane"
lane_views = "build/sondrio_lane/views"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_eco.odb"
gds = "$build/7_eco.gds"

# the kit's extra rules run on the lane's own GDS; on the top they did not finish in 180 minutes
# (runs/signoff.rst, run 33), so the top asks for the main rules, as a release of over 10,000 cells
# does; sign-off holds this only over 10,000 cells, and run 25's top had 9,314, so they ran there
[decks]
extra_rules = false
# the kit's TopMetal2 wide-line space (TM2.bR), which the kit's deck does not mark between two wide lines,
# from the project's own deck; TopMetal2 is the top's alone, for its grid
own = ["rules/topmetal2.drc"]

[[mode]]
name = "func"
sdc = ["flow/sdc/sondrio_ref.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sondrio_ref.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/sondrio_ref.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/macro_fault_pkg.sv", "tb/sram_macro_model.sv"]

[[macro]]
name = "sondrio_lane"
lef = "$lane_views/sondrio_lane.lef"
gds = "$lane_build/6_final.gds"
lib = { slow = "$lane_views/sondrio_lane_slow.lib", typical = "$lane_views/sondrio_lane_typ.lib", fast = "$lane_views/sondrio_lane_fast.lib" }

# resets: test_mode bypasses the synchronizers, so shift has its own entry
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["shift"]
reason = "in scan shift test_mode drives every reset straight from its port, and the tester holds the resets inactive"

# each reset reaches only the synchronizers that its entry names
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.*", "u_reset_clk_in_cfg.*", "u_reset_clk_in_tck.*"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in clk, cfg_clk and tck. They reset the clk domain, the cfg_clk side of the register port, and the TAP's MBIST control with the tck side of top_mbist"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_cfg.*"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in cfg_clk, which resets the cfg_clk side of the register port alone. The clk side is not reset by it and ends a transfer once its request synchronizer sees the request fall"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_tck.*", "u_reset_tck_in_clk.*"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in tck and clk. They reset the TAP, and in clk the MBIST start and mode synchronizers, the done and fail state of top_mbist and the scale map's memory test engine"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "request of the four-phase handshake, cfg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_state"]
reason = "acknowledge of the four-phase handshake, clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_addr", "u_cfg_port.request_wdata"]
reason = "loaded in cfg_clk when the request rises and held until the next request, and copied in clk only after u_cfg_port.u_request_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.read_data"]
reason = "held in clk from the access until the next request, and captured in cfg_clk only after u_cfg_port.u_ack_sync has seen the acknowledge"

# memory test control and status
[[crossing]]
scheme = "synchroniser"
from = ["ctrl_start", "ctrl_mode"]
reason = "MBIST_CTRL start and mode bits of the TAP, static while clk samples them"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_mbist.done", "u_top_mbist.fail"]
reason = "engine done and fail, static once the test has ended"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after global placement; until then the RTL ties scan_out low"

[[retimed]]
registers = ["u_jtag_tap.state*"]
reason = "synthesis recodes the TAP state register one-hot, so its flip-flops carry other bit numbers than the RTL's"

# register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[25]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register has these bits, and bits not listed read 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field is wider than 12 bits, and bits not listed ignore writes (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["dv_tag[2]", "dv_tag[3]"]
reason = "reserved line tag bits, which the block ignores (interface, Ports)"

[power]
workload = "test=workload,case=workload.txt"

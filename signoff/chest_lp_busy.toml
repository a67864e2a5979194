# Tubesnout-CHEST sign-off configuration: release 2.3, the low-power spin
# with the start and status fix and the busy status fix, by an ECO on release
# 2.2's routed layout: two gates are added beside each status register and
# the touched nets are routed. The limits are the compact outline's. The
# design file names the patched RTL, bench and model, which make writes under
# build/v2lpbusy, and the synthesized netlist is the patched RTL's, which is
# not laid out.

include = "signoff/chest_compact.limits.toml"
design = "build/v2lpbusy/design.json"
patience = 2

# Build folder of the fixed layout, its hand-off views, release 2.2's layout, and release 2.1's placement
[vars]
build = "build/lp_bfix"
base = "build/lp_sfix"
placed = "build/lp"
views = "$build/views"
power_corner = "TT"

[files]
synth = "build/v2lpbusy/synth/chest.v"
def = "$build/final/chest.def"
gds = "$build/final/chest.gds"

# SRAM macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_req_reg", "u_ctrl.start_ack_reg", "u_ctrl.armed_reg", "u_ctrl.slot_busy_reg", "u_ctrl.symbol_busy_reg", "u_ctrl.anchor_err_reg", "u_ctrl.resid_err_reg"]
reason = "the start request, its acknowledge and the status bits are levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.core_ready_reg"]
reason = "CORE_READY is 0 in the core's reset and 1 after it, a copy of that reset, and reaches the APB domain only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_k_reg", "u_apb.cfg_rb_count_reg"]
to = ["u_ctrl.next_k", "u_ctrl.next_rb_count"]
reason = "the configuration is held stable while the start request is up, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_release1", "u_reset_core.u_release2", "u_reset_core_p.u_release1", "u_reset_core_p.u_release2"]
modes = ["func"]
reason = "the core reset pin reaches only its synchronizers in the clk and pclk domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.u_release1", "u_reset_apb.u_release2"]
modes = ["func"]
reason = "the APB reset pin reaches only its synchronizer"

# Structure
[[allow]]
what = "constant_output"
names = ["prdata[11]", "prdata[12]", "prdata[13]", "prdata[14]", "prdata[15]", "prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has a bit above bit 10, so these read data bits are always 0"

[[allow]]
what = "unread_input"
names = ["pprot", "s_resid_tdata[192]", "s_resid_tdata[193]", "s_resid_tdata[194]", "s_resid_tdata[195]", "s_resid_tdata[196]", "s_resid_tdata[197]", "s_resid_tdata[198]", "s_resid_tdata[199]", "s_resid_tdata[200]", "s_resid_tdata[201]", "s_resid_tdata[202]", "s_resid_tdata[203]", "s_resid_tdata[204]", "s_resid_tdata[205]", "s_resid_tdata[206]", "s_resid_tdata[207]", "s_resid_tdata[208]", "s_resid_tdata[209]", "s_resid_tdata[210]", "s_resid_tdata[211]", "s_resid_tdata[212]", "s_resid_tdata[213]", "s_resid_tdata[214]", "s_resid_tdata[215]", "s_resid_tdata[216]", "s_resid_tdata[217]", "s_resid_tdata[218]", "s_resid_tdata[219]", "s_resid_tdata[220]", "s_resid_tdata[221]", "s_resid_tdata[222]", "s_resid_tdata[223]", "s_resid_tdata[224]", "s_resid_tdata[225]", "s_resid_tdata[226]", "s_resid_tdata[227]", "s_resid_tdata[228]", "s_resid_tdata[229]", "s_resid_tdata[230]", "s_resid_tdata[231]", "s_resid_tdata[232]", "s_resid_tdata[233]", "s_resid_tdata[234]", "s_resid_tdata[235]", "s_resid_tdata[236]", "s_resid_tdata[237]", "s_resid_tdata[238]", "s_resid_tdata[239]", "s_resid_tdata[240]", "s_resid_tdata[241]", "s_resid_tdata[242]", "s_resid_tdata[243]", "s_resid_tdata[244]", "s_resid_tdata[245]", "s_resid_tdata[246]", "s_resid_tdata[247]", "s_resid_tdata[248]", "s_resid_tdata[249]", "s_resid_tdata[250]", "s_resid_tdata[251]", "s_resid_tdata[252]", "s_resid_tdata[253]", "s_resid_tdata[254]", "s_resid_tdata[255]"]
reason = "the block ignores the APB protection bits, and a residual beat carries 192 bits of data, so its upper 64 bits are ignored"

[power]
workload = "test=workload"
corner = "$power_corner"

# Coverage exclusions
[[coverage.exclude]]
module = "interp_lane"
text = ["value > 19'sd32767", "value < -19'sd32768"]
reason = "every interpolation weight lies strictly between 0 and 1, so the result lies between the two anchors and the 16-bit saturation never acts"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n_pin"]
reason = "the reset bypass is taken only in scan mode, and functional simulation holds scan_mode at 0"

[[coverage.exclude]]
module = "smoother"
text = ["default: state <= IDLE"]
reason = "the read-modify-write states use seven of the eight state codes, and no input leads to the eighth"

# Faults that the project's own checks must find
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py $build/final/chest.v"
command = "make scan-flush OUTLINE=compact LAYOUT_BUILD=$build"
says = "scan_flush: FAIL"
needs = ["$build/final/chest.v"]

[[fault]]
name = "output_unknown"
build = "python3 tests/faults/output_unknown.py $build/final/chest.v"
command = "make xcheck OUTLINE=compact LAYOUT_BUILD=$build"
says = "xcheck: FAIL"
needs = ["$build/final/chest.v"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/macro_turned.py $placed/place/chest.def"
command = "make check-floorplan OUTLINE=compact LAYOUT_BUILD=$placed"
says = "check_floorplan: FAILED orientation"
needs = ["$placed/place/chest.def"]

[[fault]]
name = "all_slvt"
build = "python3 tests/faults/all_slvt.py $build/final/chest.def"
command = "make util-vt OUTLINE=compact LAYOUT_BUILD=$build"
says = "above 35%"
needs = ["$build/final/chest.def"]

[[fault]]
name = "no_database"
build = "rm $build/final/chest.odb"
command = "make slack-report OUTLINE=compact LAYOUT_BUILD=$build SLACK_MACRO_GATES=10"
says = "slack_report: FAIL, no database"
needs = ["$build/final/chest.odb", "$build/final/chest.spef"]

[[fault]]
name = "spare_clock_tied"
build = "python3 tests/faults/spare_clock_tied.py $build/final/chest.def"
command = "make spare-report OUTLINE=compact LAYOUT_BUILD=$build"
says = "spare_report: FAIL"
needs = ["$build/final/chest.def"]

[[fault]]
name = "port_delays_dropped"
build = "python3 tests/faults/port_delays_dropped.py $views/chest_func.sdc"
command = "make views-check OUTLINE=compact LAYOUT_BUILD=$build VIEWS_DIR=$views"
says = "views_check: FAIL"
needs = ["$views/chest.v", "$views/chest.spef", "$views/chest_func.sdc", "$views/chest_shift.sdc", "$views/chest_views_timing.rpt",
         "$views/chest.lef", "$views/chest_ss.lib", "$views/chest_ff.lib", "$build/final/chest.def"]

[[fault]]
name = "spare_flop_reclocked"
build = "python3 tests/faults/spare_flop_reclocked.py $build/final/chest.def"
command = "make spare-report OUTLINE=compact LAYOUT_BUILD=$build"
says = "spare_report: FAIL"
needs = ["$build/final/chest.def"]

[[fault]]
name = "spare_flop_gated"
build = "python3 tests/faults/spare_flop_gated.py $build/final/chest.def"
command = "make spare-report OUTLINE=compact LAYOUT_BUILD=$build"
says = "spare_report: FAIL"
needs = ["$build/final/chest.def"]

[[fault]]
name = "arrival_shifted"
build = "python3 tests/faults/arrival_shifted.py lp/clock_arrival_reference.txt"
command = "make arrival-check OUTLINE=compact LAYOUT_BUILD=$build"
says = "clock_arrival: FAIL"
needs = ["$build/final/chest.def"]

[[fault]]
name = "gate_enable_port"
build = "python3 tests/faults/gate_enable_port.py $build/final/chest.def $build/final/chest.def"
command = "make slack-report OUTLINE=compact LAYOUT_BUILD=$build SLACK_MACRO_GATES=10 SLACK_DB=$build/final/chest.def"
says = "slack_report: FAIL, SRAM gate enable"
needs = ["$build/final/chest.def", "$build/final/chest.spef"]

[[fault]]
name = "macro_clock_shifted"
build = "python3 tests/faults/macro_clock_shifted.py lp/macro_clock_reference.txt"
command = "make arrival-check OUTLINE=compact LAYOUT_BUILD=$build"
says = "clock_arrival: FAIL"
needs = ["$build/final/chest.def"]

[[fault]]
name = "busy_term_broken"
build = "python3 tests/faults/busy_term_broken.py build/v2lpbusy/rtl build/formal/broken_rtl && rm -rf build/v2lpbusy/rtl && mv build/formal/broken_rtl build/v2lpbusy/rtl"
command = "make busy-proof BUSY_RTL=build/v2lpbusy/rtl"
says = "busy_proof: FAIL"
needs = ["build/v2lpbusy/rtl/cov_engine.v"]

[[fault]]
name = "release_changed"
build = "python3 tests/faults/release_changed.py eco/release_checksums.txt"
command = "make release-check"
says = "release_check: FAIL"
needs = ["build/synth/chest.v", "build/final/chest.def", "build/final/chest.v", "build/final/chest.spef",
         "build/compact/final/chest.def", "build/compact/final/chest.v", "build/compact/final/chest.spef",
         "build/v2/synth/chest.v", "build/mfix/final/chest.def", "build/mfix/final/chest.v", "build/mfix/final/chest.spef",
         "build/compact/mfix/final/chest.def", "build/compact/mfix/final/chest.v", "build/compact/mfix/final/chest.spef",
         "build/lp/synth/chest.v", "build/lp/final/chest.def", "build/lp/final/chest.v", "build/lp/final/chest.spef"]

# Pins, outline and supply layers of release 2.2
[frozen]
start = "$base/final/chest.def"
keep = ["pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the fix goes in place of release 2.2's block, and with it of releases 2.1 and 1.3's compact block, so it keeps their abstract and power grid"

# Spin goals: power on the workload, the SoC's hold margin at FF and the block's drop
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Frozen outline: the widest die of 230.040 um height within 52,600 um2
[[goal]]
figure = "die_width_um"
min = 228.635
max = 228.637

[[goal]]
figure = "die_height_um"
min = 230.039
max = 230.041

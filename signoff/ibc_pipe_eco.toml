include = "signoff/ibc_pipe.limits.toml"
design = "designs/ibc_pipe.json"

# The pipe after the late kit update: its final database, taken through flow/eco.tcl with the
# updated kit from flow/kit_update.py. Modes, macros and port budgets are those of
# ibc_pipe.toml and must follow it.
[files]
synth = "build/ibc_pipe/synth.v"
odb = "build/ibc_pipe/eco/6_final.odb"
gds = "build/ibc_pipe/eco/6_final.gds"

# The updated kit: Liberty without the banned cells, and extraction rules with 15% more
# wire capacitance on M1 to M7
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

# Repair may resize cells, swap their Vt and add buffers. The outline, pins, macros and clock
# tree stay as signed off on the stock kit.
[frozen]
start = "build/ibc_pipe/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "late kit update: outlines, macro placement and pipe pins must not change"
# Bank 5's clock buffer keeps its place and connections and moves to SLVT: the heavier wires of
# the updated kit left its chip enable 0.5 ps short of hold at FF, on a path whose cells are
# all RVT already (run pipe_kit_update_eco).
# The residual queue's register below keeps its place and moves its clock pin from the branch
# buffer clkbuf_4_3__f_clk_buffered_regs, on which it was the only register among 13 leaf buffers,
# to that branch's leaf buffer clkbuf_leaf_154_clk_buffered_regs, 1.6 um away. The heavier wires
# left it 51.9 ps before the registers' mean clock at SS, where port registers must be within
# 47.15 ps (run pipe_kit_update_eco), and its new leaf's registers sit about 19 ps before it.
except = ["clkbuf_macro_g_port_5__u_port_u_bank_u_ram", "u_residual_queue.g_entry[1].stored[281]$_DFFE_PP_"]

# The ECO's own targets: it adds and resizes cells, and moves or removes none.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ibc_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_pipe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The bench tests the pipe where it stands in the top, whose line memories it also simulates.
[[macro]]
name = "fakeram7_2048x39"

# The top's intake steers each prefetch item by its CTU row tag (pf_data[534:528]) and passes
# the whole bus on, so the pipe's port is as wide as the top's and the tag bits end unread.
[[allow]]
what = "unread_input"
names = ["pf_data[528]", "pf_data[529]", "pf_data[530]", "pf_data[531]", "pf_data[532]", "pf_data[533]", "pf_data[534]"]
reason = "CTU row tag of a prefetch item, read by the top's intake to steer it; the pipe needs only the 528 bits of the item"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

# Port budgets, derived from the top's: the top's own budget at its port plus about 275 ps
# of its wire for inputs that pass straight through it, and about 400 ps for signals it
# launches or captures in its own registers. Every input arrives at least 25 ps after the
# clock. Outputs that pass through get more of the period (the pipe's SDC gives the
# arithmetic): res_ready 700 ps, the sample lane 525 ps.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_ready"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "res_*"
input_ns = [0.025, 0.7]

[[timing.port]]
name = "cmd_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pf_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "smp_*"
input_ns = [0.025, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "flg_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "busy"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.025, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

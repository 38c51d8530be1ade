include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top_bumps.toml"]
design = "designs/ibc_top.json"
# As in ibc_top.toml, every tool gets three times its time-out at the top's size.
patience = 3

# The top after the late kit update: its final database, taken through flow/eco.tcl with the
# updated kit and the pipe's updated views. Modes, macros, crossings and port budgets are
# those of ibc_top.toml and must follow it. Both take the bump feed points from
# ibc_top_bumps.toml, and CI fails when the two read different ones.
[files]
synth = "build/ibc_top/synth.v"
odb = "build/ibc_top/eco/6_final.odb"
gds = "build/ibc_top/eco/6_final.gds"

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

# Repair may resize cells, swap their Vt and add buffers. The outline, pins, the places of
# the pipes and line memories, and the clock tree stay as signed off on the stock kit.
[frozen]
start = "build/ibc_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "late kit update: outlines, macro placement and pipe pins must not change"

# The ECO's own targets: it adds and resizes cells, and moves or removes none.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ibc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# The pipe after its own ECO, with the views written from that database
[[macro]]
name = "ibc_pipe"
lef = "build/ibc_pipe/eco/views/ibc_pipe.lef"
gds = "build/ibc_pipe/eco/6_final.gds"
lib = { slow = "build/ibc_pipe/eco/views/ibc_pipe_slow.lib", typical = "build/ibc_pipe/eco/views/ibc_pipe_typical.lib", fast = "build/ibc_pipe/eco/views/ibc_pipe_fast.lib" }
report = "build/so/signoff_ibc_pipe_eco/report.json"

# The AHB front end decodes its register window from the low address bits and starts a
# transfer on htrans[1] alone (Configuration registers in the interface).
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "the register window is decoded from ahb_haddr[11:0], and a transfer starts on ahb_htrans[1] alone, IDLE and BUSY both meaning none"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset, asserted asynchronously and released through u_ahb_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift through the scan multiplexers"

# AHB handshake. The request, the acknowledge and the core's reset state each cross through
# an ibc_sync2, and the fields held during the handshake are taken only once the
# synchronized request or acknowledge has arrived.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.request"]
reason = "four-phase request from the AHB front end into clk, through u_config_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.acknowledge"]
reason = "four-phase acknowledge from the configuration registers into hclk, through u_ahb_port.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset, seen by the AHB front end through u_ahb_port.u_core_reset_sync so that it answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.request_index*", "u_ahb_port.request_write", "u_ahb_port.request_data*"]
gated_by = ["u_config_regs.u_request_sync.stage2"]
reason = "register index, write flag and write data, held from before the request rises until the acknowledge has come back, and used only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.read_data*"]
gated_by = ["u_ahb_port.u_acknowledge_sync.stage2"]
reason = "read data, loaded before the acknowledge rises and held while it is high, taken into ahb_hrdata on the synchronized acknowledge"

# Port budgets that the specification leaves open. A ready has the budget of the data it
# answers, and scan ports are idle tester pins in functional mode.
[[timing.port]]
name = "cmd_ready*"
modes = ["func", "shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "res_ready*"
modes = ["func", "shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pf_ready*"
modes = ["func", "shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "smp_ready*"
modes = ["func", "shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "flg_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "flg_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

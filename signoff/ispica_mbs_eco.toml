include = "signoff/ispica_mbs.limits.toml"
name = "ispica_mbs-$variant"

# The second revision's sources, made by 'make eco-tree' from the frozen sources and the patch
design = "build/eco/tree/design.json"

# About 100,000 cells and 16 macros, so every tool gets three times its usual time
patience = 3

[vars]
variant = "eco"

[files]
synth = "build/flow_work/results/asap7/ispica_mbs/$variant/1_2_yosys.v"
odb = "build/flow_work/results/asap7/ispica_mbs/$variant/6_final.odb"
gds = "build/flow_work/results/asap7/ispica_mbs/$variant/6_final.gds"

# The change lands on the routed base: macros, pins, outline, clock tree and the grid's own layers stay
[frozen]
start = "build/flow_work/results/asap7/ispica_mbs/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# A bit is named with its brackets as written, as the check prints it (u_tracker.descriptor_data[16]$_DFF_P_):
# '[[]16', '?16]' and '*?16?*' matched nothing there, while '*descriptor_data[16]*' matched (run 16's late change)
except = ["*u_tracker*opaque*", "*u_tracker*count_flow*", "*u_tracker*descriptor_data[16]*", "*u_reg_file*opaque_seen*",
          "*u_reg_file*opaque_flow*", "*u_tracker*dropped*", "*u_tracker*discard*", "*u_tracker*descriptor_data[12]*",
          "*u_tracker*beat_tags[30]*", "*u_resolver*act_flags[1]*",
          "u_resolver.c_last$_DFF_P_", "u_resolver.m_last$_DFF_P_"]
reason = "the revision adds the tracker's opaque flag, descriptor bit 16 (held at 0 before) and the flow registered for the drop count, and the register file's OPAQUE_FLOW bit and captured flow, each on an existing clock leaf of its own clock and in an existing scan chain; it drops the tracker's drop and discard flags, descriptor bit 12 and tag bit 30, and the resolver's act_flags bit 1 and the two registers that the revision no longer reads (c_last and m_last), which the ECO takes out of their chains"

[[mode]]
name = "func"
sdc = ["flow/constraints/ispica_mbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ispica_mbs_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macro/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macro/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so scan_in and scan_out join the logic only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside resets, each taken only by its own two-flop reset synchronizer (u_core_reset on clk, u_reg_reset on reg_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_file.acknowledge_level", "u_core_reset.reset_out"]
reason = "the register request, its acknowledge and the core reset state (u_core_reset.reset_out, the second stage's output) cross between clk and reg_clk through sync_2ff (u_request_sync, u_acknowledge_sync, u_core_reset_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_held", "u_reg_port.request_address_held", "u_reg_port.request_data_held", "u_reg_file.read_data_held"]
reason = "request and read data are held while the synchronized request or acknowledge level selects them"

# The late change may add or move at most 500 cells on the routed base
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 500

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

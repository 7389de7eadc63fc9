include = "signoff/tic.limits.toml"
name = "tic-alarm_mask"
design = "eco/alarm_mask/design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/tic/alarm_mask/1_2_yosys.v"
odb = "build/flow/results/asap7/tic/alarm_mask/6_final.odb"
gds = "build/flow/results/asap7/tic/alarm_mask/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tic_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[frozen]
start = "build/flow/results/asap7/tic/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# The ECO routes its nets on M2 to M5 (eco/alarm_mask/eco_route.tcl), so the masks above stay
# those of the base.
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# a metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

# The routing attempt that the ECO stage takes first routes only the nets that the edits
# touched (78, eco/alarm_mask/eco.tcl) and holds every other wire, the clock nets' among them,
# shape for shape (specification, section Metal-only changes, step 4).
[[goal]]
figure = "nets_rerouted"
max = 78.0

[[rebuilt]]
committed = "views/tic_*.lib"
built = "build/views/alarm_mask/tic_*.lib"

[[rebuilt]]
committed = "views/tic.lef"
built = "build/views/alarm_mask/tic.lef"

# faults planted in the mask logic, which the patched bench must catch
[[fault]]
patch = "eco/alarm_mask/faults/mask_ignored.patch"
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "eco/alarm_mask/faults/bit_inverted.patch"
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "eco/alarm_mask/faults/readback_stuck.patch"
build = "make eco_sources"
fails = "bench"

[[fault]]
patch = "eco/alarm_mask/faults/strobe_address.patch"
build = "make eco_sources"
fails = "bench"

include = "signoff/tic.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/tic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tic/base/6_final.odb"
gds = "build/flow/results/asap7/tic/base/6_final.gds"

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

[[rebuilt]]
committed = "views/tic_*.lib"
built = "build/views/base/tic_*.lib"

[[rebuilt]]
committed = "views/tic.lef"
built = "build/views/base/tic.lef"

# faults planted in the RTL, which the project's bench must catch
[[fault]]
patch = "tests/cases/faults/mask_ignored.patch"
build = "make bench_sources"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bit_inverted.patch"
build = "make bench_sources"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/readback_stuck.patch"
build = "make bench_sources"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/strobe_address.patch"
build = "make bench_sources"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/collision_by_value.patch"
build = "make bench_sources"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reader_bank_follows.patch"
build = "make bench_sources"
fails = "bench"

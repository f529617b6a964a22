include = ["signoff/stereo_tracker.limits.toml", "signoff/stereo_tracker.sources.toml", "signoff/stereo_tracker_a1.frozen.toml"]
name = "stereo_tracker-a1"
design = "designs/stereo_tracker_a1.json"
patience = 4

# make a1-sources writes build/a1/src from release 1.2's patches and A1's, and make a1-synth its netlist
[files]
synth = "build/a1/flow/results/1_2_yosys.v"
odb = "build/a1/flow/results/6_final.odb"
gds = "build/a1/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/stereo_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stereo_tracker_shift.sdc"]

# the functional ports keep their budgets in scan shift
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports at 30% of their chain's clock period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
reason = "outside reset pins, each synchronized in its own domain, and rst_ahb_n also in clk_core for the pixel port registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_calibration_cdc.request", "u_calibration_cdc.acknowledge",
        "u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_calibration_cdc.hold", "u_status_cdc.hold"]
reason = "calibration and status bundles, held while the request is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; functional mode holds scan_en at 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register file's fields are at most 16 bits wide, and htrans[0] (sequential or not) changes nothing for a slave without wait states"

[power]
workload = "test=workload,case=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# fault of the layer comparison: an M1 box in a copy of the A1 GDS
[[fault]]
name = "gds_m1_shape"
build = "python3 tests/faults/gds_m1_shape.py build/a1/flow/results/6_final.gds"
command = "make compare-base-layers"
says = "FAIL base layers"
needs = ["build/eco1/flow/results/6_final.gds", "build/a1/flow/results/6_final.gds"]

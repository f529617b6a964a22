include = "signoff/stereo_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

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
reason = "outside reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_calibration_cdc.*", "u_status_cdc.*"]
reason = "request and acknowledge of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_calibration_cdc.*", "u_status_cdc.*"]
reason = "calibration and status bundles, held while the request is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; functional mode holds scan_en at 0"

[power]
workload = "test=workload,case=tests/cases/workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

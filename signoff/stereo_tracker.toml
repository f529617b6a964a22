include = "signoff/stereo_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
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

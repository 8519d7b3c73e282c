# Sign-off configuration of the sac macro
include = "signoff/sac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sac/results/asap7/sac/base/1_2_yosys.v"
odb = "build/sac/results/asap7/sac/base/6_final.odb"
gds = "build/sac/results/asap7/sac/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sac_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[timing.port]]
name = "res_*"
load_ff = 10

[[timing.port]]
name = "reg_*"
load_ff = 5

[[timing.port]]
name = "scan_out*"
load_ff = 5

# The shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name = "obj_*"
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-stage synchronizer on each clock they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q"]
reason = "request level of the four-phase handshake, clk_reg to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_q"]
reason = "acknowledge level of the four-phase handshake, clk_core to clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write_q", "u_regport.request_address_q", "u_regport.request_data_q"]
gated_by = ["u_config.u_request_sync"]
reason = "held stable by the handshake from before the request rises until the acknowledge falls, and taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data_q"]
gated_by = ["u_regport.u_ack_sync"]
reason = "read-data holding register, written before the acknowledge rises and held until the next access, taken on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports with the outputs tied low"

include = "signoff/exshaw_nlf_eco1.limits.toml"
design = "eco/exshaw_nlf_eco1.json"

[vars]
final = "6_final"
src = "build/exshaw_nlf_eco1/src"

[files]
synth = "build/exshaw_nlf_eco1/1_synth.v"
odb = "build/exshaw_nlf_eco1/$final.odb"
gds = "build/exshaw_nlf_eco1/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exshaw_nlf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/exshaw_nlf.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["$src/models/fakeram_256x64.sv", "$src/models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$src/models/fakeram7_256x32.sv", "$src/models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$src/models/fakeram7_64x256.sv", "$src/models/fakeram_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_reg", "u_reg_port.request_reg"]
reason = "request and acknowledge levels of the register port's 4-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "u_reg_reset_sync.u_stage_sync.q_reg"]
modes = ["func"]
reason = "both reset pins, and the register-port reset handed to the core's half of the handshake, reach only two-flop reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold[*]_reg"]
to = ["reg_o_rdata[*]_reg"]
reason = "read data held by the core while its acknowledge is up; reg_o_rdata loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["access_addr[*]_reg", "access_wdata[*]_reg", "access_write_reg"]
reason = "address, direction and write data held on reg_clk while the request is up; the core uses them only in the cycle that the synchronized request performs the access"

[power]
workload = "test=workload"
from_ns = "run_start_ns"
to_ns = "run_end_ns"

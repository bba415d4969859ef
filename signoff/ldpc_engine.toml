include = "signoff/ldpc_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ldpc_engine.synth.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine_shift.sdc"]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the port clock's flops to the core clock's; transparent only in shift"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "register-port request level, held until the core answers; a port reset drops it, and no new request goes out until the core has reported the cut one over"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.answer"]
reason = "core answer level, held until the core has seen the request withdrawn, also through a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.flush"]
reason = "register-port drain level, raised after every port reset once the request has fallen, and held until the core reports request and answer low"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.flush_done"]
reason = "core level that ends the drain, held until the drain level falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_we", "u_cfg_port.request_addr", "u_cfg_port.request_wdata", "u_register_file.answer_rdata"]
reason = "command words change only while the port is idle, after the core has withdrawn its answer or ended a drain, and the read word only as the core answers, so each is stable while the level that qualifies it is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the placed design; the RTL declares the ports and ties scan_out low"

# POWER
# The modem's feed points on M9, every 43.2 um of each net, as written by the power grid stage.
[power]
sources.VDD = [["M9", 5.400, 5.400], ["M9", 5.400, 48.600], ["M9", 5.400, 91.800], ["M9", 5.400, 135.000], ["M9", 5.400, 178.200], ["M9", 5.400, 221.400], ["M9", 5.400, 264.600], ["M9", 48.600, 5.400], ["M9", 48.600, 48.600], ["M9", 48.600, 91.800], ["M9", 48.600, 135.000], ["M9", 48.600, 178.200], ["M9", 48.600, 221.400], ["M9", 48.600, 264.600], ["M9", 91.800, 5.400], ["M9", 91.800, 48.600], ["M9", 91.800, 91.800], ["M9", 91.800, 135.000], ["M9", 91.800, 178.200], ["M9", 91.800, 221.400], ["M9", 91.800, 264.600], ["M9", 135.000, 5.400], ["M9", 135.000, 48.600], ["M9", 135.000, 91.800], ["M9", 135.000, 135.000], ["M9", 135.000, 178.200], ["M9", 135.000, 221.400], ["M9", 135.000, 264.600], ["M9", 178.200, 5.400], ["M9", 178.200, 48.600], ["M9", 178.200, 91.800], ["M9", 178.200, 135.000], ["M9", 178.200, 178.200], ["M9", 178.200, 221.400], ["M9", 178.200, 264.600], ["M9", 221.400, 5.400], ["M9", 221.400, 48.600], ["M9", 221.400, 91.800], ["M9", 221.400, 135.000], ["M9", 221.400, 178.200], ["M9", 221.400, 221.400], ["M9", 221.400, 264.600], ["M9", 264.600, 5.400], ["M9", 264.600, 48.600], ["M9", 264.600, 91.800], ["M9", 264.600, 135.000], ["M9", 264.600, 178.200], ["M9", 264.600, 221.400], ["M9", 264.600, 264.600], ["M9", 307.800, 5.400], ["M9", 307.800, 48.600], ["M9", 307.800, 91.800], ["M9", 307.800, 135.000], ["M9", 307.800, 178.200], ["M9", 307.800, 221.400], ["M9", 307.800, 264.600]]
sources.VSS = [["M9", 16.200, 16.200], ["M9", 16.200, 59.400], ["M9", 16.200, 102.600], ["M9", 16.200, 145.800], ["M9", 16.200, 189.000], ["M9", 16.200, 232.200], ["M9", 16.200, 275.400], ["M9", 59.400, 16.200], ["M9", 59.400, 59.400], ["M9", 59.400, 102.600], ["M9", 59.400, 145.800], ["M9", 59.400, 189.000], ["M9", 59.400, 232.200], ["M9", 59.400, 275.400], ["M9", 102.600, 16.200], ["M9", 102.600, 59.400], ["M9", 102.600, 102.600], ["M9", 102.600, 145.800], ["M9", 102.600, 189.000], ["M9", 102.600, 232.200], ["M9", 102.600, 275.400], ["M9", 145.800, 16.200], ["M9", 145.800, 59.400], ["M9", 145.800, 102.600], ["M9", 145.800, 145.800], ["M9", 145.800, 189.000], ["M9", 145.800, 232.200], ["M9", 145.800, 275.400], ["M9", 189.000, 16.200], ["M9", 189.000, 59.400], ["M9", 189.000, 102.600], ["M9", 189.000, 145.800], ["M9", 189.000, 189.000], ["M9", 189.000, 232.200], ["M9", 189.000, 275.400], ["M9", 232.200, 16.200], ["M9", 232.200, 59.400], ["M9", 232.200, 102.600], ["M9", 232.200, 145.800], ["M9", 232.200, 189.000], ["M9", 232.200, 232.200], ["M9", 232.200, 275.400], ["M9", 275.400, 16.200], ["M9", 275.400, 59.400], ["M9", 275.400, 102.600], ["M9", 275.400, 145.800], ["M9", 275.400, 189.000], ["M9", 275.400, 232.200], ["M9", 275.400, 275.400], ["M9", 318.600, 16.200], ["M9", 318.600, 59.400], ["M9", 318.600, 102.600], ["M9", 318.600, 145.800], ["M9", 318.600, 189.000], ["M9", 318.600, 232.200], ["M9", 318.600, 275.400]]

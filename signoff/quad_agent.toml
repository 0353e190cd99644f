include = "signoff/quad_agent.limits.toml"
design = "design.json"
patience = 4

# The final stage by default; -D final=3_place judges the placed database
# while the later stages are built.
[vars]
final = "6_final"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/$final.odb"
gds = "build/flow/results/$final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The flow's deck, which drc runs on this kit, judges M1.S.1 to M3.S.1 only
# between edges over 36 nm, and runs on a fifth of the die's windows. This
# deck measures each metal's smallest gap at every edge length on the whole
# die (its head says more); its items are own/metal_spacing/RULE.
[decks]
own = ["signoff/decks/metal_spacing.drc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other, placed by the scan stitch"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_flag", "u_bridge.core_ack"]
reason = "the register bridge's request level (mgmt to core) and acknowledge level (core to mgmt), each through a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_wdata"]
to = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_wdata"]
reason = "request fields, loaded in mgmt as the request flag rises and held until the acknowledge; core loads them on launch, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_bridge.reg_rdata"]
reason = "read data, held in core from the acknowledge until the request drops; mgmt loads it once the synchronized acknowledge is seen"

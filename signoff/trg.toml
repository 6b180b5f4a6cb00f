include = ["signoff/trg.limits.toml", "build/flow/final/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/trg.v"
def = "build/flow/final/trg.def"
gds = "build/flow/final/trg.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the flow's copies of the LEFs give the inputs an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# apb_paddr[1:0]: word addresses only
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored as the interface states"

# crossings between pclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_west_reset.first", "u_west_reset.second", "u_lane_reset.first", "u_lane_reset.second", "u_east_reset.first", "u_east_reset.second"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-stage reset synchronizer; the regional stages are cleared by the pin and released from the synchronizer's output, so their inputs are still 0 when the pin rises"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.set_request", "u_cfg_cdc.set_ack", "u_cfg_cdc.control_request", "u_cfg_cdc.control_ack", "u_cfg_cdc.status_request", "u_cfg_cdc.status_ack"]
reason = "four-phase request and acknowledge levels of the set, control and status channels, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_cdc.apb_alive", "u_cfg_cdc.core_alive"]
reason = "out-of-reset levels of each domain, set after the domain's reset is released and passed through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_head", "u_cfg_cdc.held_word", "u_cfg_cdc.held_data"]
to = ["u_cfg_cdc.received_head", "u_cfg_cdc.received_word", "u_cfg_cdc.received_data"]
reason = "one word of a committed set with its head and word address, held on pclk while the set channel requests; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_enable"]
to = ["u_cfg_cdc.enable"]
reason = "head enable vector, held on pclk while the control channel requests and loaded only while the APB side is out of reset, in a cycle where the core's request synchronizer holds 0; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_holds", "u_cfg_cdc.snapshot_discarded", "u_cfg_cdc.snapshot_bad"]
to = ["u_cfg_cdc.status_holds", "u_cfg_cdc.status_discarded", "u_cfg_cdc.status_bad"]
reason = "status snapshot, held on clk while the status channel requests and loaded only while the core is out of reset, in a cycle where the APB side's request synchronizer holds 0; the APB side loads it on the synchronized request"

# the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit drives
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the typical-only SRAM view sets a 0.04 ns transition limit on address and mask pins that no sky130_fd_sc_hd cell meets; the flow holds these pins to 0.75 ns and sign-off to the constraints' 1.2 ns"

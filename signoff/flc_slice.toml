# ============================================================================
# flc_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/flc_slice.limits.toml"
design  = "designs/flc_slice.json"
patience = 4

[files]
synth = "build/flc_slice/results/asap7/flc_slice/base/1_2_yosys.v"
odb   = "build/flc_slice/results/asap7/flc_slice/base/6_final.odb"
gds   = "build/flc_slice/results/asap7/flc_slice/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/flc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/flc_slice.sdc"]

# ---------------------------------------------------------------- port budgets
# L2 streams: 364 ps outside the top plus 25 ps for the top's port buffer
# and strip wire.
[[timing.port]]
name      = ["evict_*", "fill_*", "read_*"]
modes     = ["func"]
input_ns  = [0.0, 0.389]
output_ns = [0.0, 0.389]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# chain hops, configuration, status, reset and scan: 60% of the period
# outside the slice (sender 40%, channel 10%, tap skew 10%)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.045, 0.545]
output_ns = [-0.045, 0.545]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
# the kit's view without its power (make sram-libs), so that power and IR
# analysis count the SRAM at macro_mw alone
lib   = { slow = "build/sram_lib/fakeram7_64x256.lib", typical = "build/sram_lib/fakeram7_64x256.lib", fast = "build/sram_lib/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
# the kit's view without its power (make sram-libs), so that power and IR
# analysis count the SRAM at macro_mw alone
lib   = { slow = "build/sram_lib/fakeram_256x64.lib", typical = "build/sram_lib/fakeram_256x64.lib", fast = "build/sram_lib/fakeram_256x64.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan, chains are stitched by location after global placement, and the synthesized clock gates get SE on scan_en"

[[allow]]
what   = "unread_input"
names  = ["cfg_word[12]", "cfg_word[13]", "cfg_word[14]", "cfg_word[15]", "cfg_word[16]", "cfg_word[17]", "cfg_word[18]", "cfg_word[19]", "cfg_word[20]", "cfg_word[21]", "cfg_word[22]", "cfg_word[23]", "cfg_word[24]", "cfg_word[25]", "cfg_word[26]", "cfg_word[27]", "cfg_word[28]", "cfg_word[29]", "cfg_word[30]", "cfg_word[31]"]
reason = "the configuration word is 32 bits wide in the broadcast, and the slice uses bits 11 to 0; the rest are reserved"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each of the 16 scan chains ends in a negative-level lockup latch ahead of scan_out"

# ---------------------------------------------------------------- power
[power]
mode     = "func"
workload = "test=workload"
# SRAM power for power and IR analysis at 1.1 GHz, from the specification,
# section 11. The command adds it to the power of each SRAM's Liberty view,
# which the [[macro]] tables above point at a view without power, so each
# SRAM counts once at this figure.
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 2.5

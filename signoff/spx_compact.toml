# Burford-SPX compact derivative sign-off configuration

include = ["signoff/spx_compact.limits.toml", "signoff/compact_power.toml"]
name = "spx_compact"
design = "design.json"

# reg_clk is core_clk divided by two outside the block, so the two keep a fixed phase.
related_clocks = [["core_clk", "reg_clk"]]

[vars]
build = "build/spx-compact"
frozen_build = "build/spx"
kit_build = "build/kit"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Updated technology first, with the kit's cells
[platform]
lef = ["$kit_build/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

# Corners with the updated extraction rules
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
rcx = "$kit_build/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
rcx = "$kit_build/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"
rcx = "$kit_build/rules.openrcx.sky130A.min.calibre"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPX_CORE_PERIOD = "12.82" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no cell meets; these pins are held to the SDC's transition limit."

# SRAMs, with gate areas added to their input pins for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "Asynchronous reset from the SoC, released through a two-stage synchroniser on core_clk."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset from the SoC, released through a two-stage synchroniser on reg_clk."

# Register interface ties
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every access is answered OKAY, so both response fields are tied low."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are whole words and address bits 1 and 0 are ignored."

# Same pin edges and order as the frozen block
[frozen]
start = "$frozen_build/6_final.def"
keep = ["pin_order"]
reason = "The derivative has its own, smaller outline, so its pins stand at new positions. Each edge keeps the frozen block's pins in the same order, so that the SoC routes to it as to the released block."

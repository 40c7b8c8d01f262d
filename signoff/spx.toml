# Burford-SPX sign-off configuration

include = ["signoff/spx.limits.toml", "signoff/$variant.toml", "signoff/power.toml"]
name = "spx-$variant"
design = "$design_file"

# reg_clk is core_clk divided by two outside the block, so the two keep a fixed phase.
related_clocks = [["core_clk", "reg_clk"]]

[vars]
variant = "base"
design_file = "design.json"
build = "build/spx"
eco_build = "build/spx-eco"
kit_build = "build/kit"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

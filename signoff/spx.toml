# Burford-SPX sign-off configuration

include = ["signoff/spx.limits.toml", "signoff/$variant.toml", "signoff/power.toml"]
name = "spx-$variant"
design = "$design_file"

# reg_clk is core_clk divided by two outside the block, so the two keep a fixed phase.
related_clocks = [["core_clk", "reg_clk"]]

[vars]
variant = "base"
build = "build/spx"
eco_build = "build/spx-eco"
fast_build = "build/spx-fast"
kit_build = "build/kit"

# Timing modes
# The functional constraints take the grade's core period from the variant.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPX_CORE_PERIOD = "$core_period" }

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
reason = "Asynchronous reset from the SoC, released through a two-stage synchroniser on core_clk, and through another on reg_clk for the register side's hold-off of core-side transfers."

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

# Faults for the project's own checks
[[fault]]
name = "scan_chain_swap"
build = "python3 tests/scan/scan_chains.py --chains $build/reports/scan_chains.txt --netlist $build/6_final.v --fault swap --output $build/6_final.swapped.v && mv $build/6_final.swapped.v $build/6_final.v"
command = "make scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["$build/6_final.v"]
release = true

[[fault]]
name = "delay_buffer_zero_fill"
patch = "tests/faults/zero_fill.patch"
command = "make four-state"
says = "FOUR STATE FAIL"
release = true

[[fault]]
name = "outline_widened"
build = "python3 tests/faults/grow_die.py $build/6_final.def"
command = "python3 scripts/check_floorplan.py --settings flow/spx/setup.tcl --def $build/6_final.def --utilisation 0.455 0.465"
says = "FAIL die outline"
needs = ["$build/6_final.def"]

[[fault]]
name = "cell_outside_units"
build = "python3 tests/faults/rename_cell.py $build/1_synth.v"
command = "python3 scripts/unit_sizes.py $build/1_synth.v"
says = "which is no unit of the design"
needs = ["$build/1_synth.v"]

[[fault]]
name = "power_feed_moved"
build = "python3 tests/faults/edit_text.py signoff/power.toml '[\"met5\", 10.620' '[\"met5\", 12.620'"
command = "python3 scripts/power_sources.py --check $build/6_final.def met5 signoff/power.toml"
says = "differs from the feed points"
needs = ["$build/6_final.def"]

[[fault]]
name = "twiddle_entry"
build = "python3 tests/faults/edit_text.py rtl/spx_twiddle.sv \"16'h3FFF}\" \"16'h3FFE}\""
command = "python3 scripts/gen_twiddle.py --check rtl/spx_twiddle.sv"
says = "differs from the generator"

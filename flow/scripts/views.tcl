# Hand-off views of a routed database

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $block_dir/setup.tcl
if {[info exists env(FLOW_ECO)]} { source $block_dir/eco.tcl }
set out $env(VIEWS_OUT)
set work [file join $out work]
file mkdir $work
set step $env(VIEWS_STEP)

# Corners by sign-off name, with the extraction rules that sign-off pairs with each
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules_dir [file dirname [dict get $extraction_rules slow]]

# Read the cells ahead of the typical-only SRAM views, since the first library read sets the nominal
# conditions that the timing model carries
proc read_corner {corner} {
  read_physical_views
  read_liberty [file join $::cell_lib_dir sky130_fd_sc_hd__$corner.lib]
  foreach master $::macro_masters { read_liberty [macro_view $master lib] }
  read_db $::env(VIEWS_DB)
}

proc extract_corner {corner spef} {
  set rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre]
  log_step "views: extract $corner parasitics with $rules"
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Stop on any warning, so that no constraint is silently dropped
proc read_clean_sdc {path} {
  with_output_to_variable sdc_log [list read_sdc $path]
  puts -nonewline $sdc_log
  if {[regexp -nocase {warning|error} $sdc_log]} {
    error "reading $path gave warnings"
  }
}

switch $step {
  layout {
    read_physical_views
    read_db $env(VIEWS_DB)

    # Write the abstract with every used layer closed
    # The tool closes met5 as well, though it holds only the supply straps, so the met5 obstruction is
    # taken out afterwards (views_check.py trim-lef) for the top to join and cross the straps.
    write_abstract_lef -bloat_occupied_layers [file join $work spx.abstract.lef]

    # Write the netlist for timing without the cells that have no timing view, and the whole one with supplies
    set physical_cells [concat $tap_cell [lsearch -all -inline $filler_cells *__fill_*]]
    write_verilog -remove_cells $physical_cells [file join $out spx.v]
    write_verilog -include_pwr_gnd [file join $out spx.pg.v]
    log_step "views: abstract and netlists of $env(VIEWS_DB)"
  }

  constraints {
    # Resolve the port budgets against the typical clock arrivals
    set mode $env(VIEWS_MODE)
    set corner tt_025C_1v80
    read_corner $corner
    set spef [file join $work spx.$mode.$corner.spef]
    extract_corner $corner $spef
    file delete $spef
    set ::clock_tree_built 1
    read_clean_sdc constraints/$mode.sdc

    write_sdc -digits 4 [file join $out spx.$mode.sdc]
    log_step "views: $mode constraints with port budgets written out"
  }

  corner {
    # Model one mode at one corner, with no other corner loaded
    set corner $env(VIEWS_CORNER)
    set mode $env(VIEWS_MODE)
    read_corner $corner
    set spef [file join $out spx.$corner.spef]
    if {$mode eq "func"} {
      extract_corner $corner $spef
    } else {
      read_spef $spef
    }
    set name [expr {$mode eq "func" ? "spx_$corner" : "spx_${mode}_$corner"}]

    # Record the libraries that the model is written from
    set facts [open [file join $work $name.libraries.txt] w]
    foreach library [get_libs *] {
      puts $facts "library\t[get_name $library]\t[get_property $library filename]"
    }
    puts $facts "done\t$name.libraries"
    close $facts

    # Model the block from constraints without port drivers
    read_clean_sdc [file join $out spx.$mode.model.sdc]
    write_timing_model -library_name $name -cell_name spx [file join $work $name.lib]
    log_step "views: $mode timing model at $corner"
  }

  default {
    error "unknown views step $step"
  }
}

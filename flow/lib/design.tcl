# Reading and saving the design between layout stages

# The SRAMs' fast view is characterised at -55 C.
proc library_files {corner} {
  set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib]
  foreach macro $::env(SRAM_MACROS) {
    lappend files $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
  }
  return $files
}

proc read_libraries {corner} {
  foreach file [library_files $corner] {
    read_liberty $file
  }
}

# one scene for each mode and corner
proc define_scenes {modes corners} {
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
    }
  }
}

proc report_scenes {label} {
  foreach scene [get_scenes] {
    puts [format "%s, %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label [get_name $scene] \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

# A stage starts from the netlist, or from the database of the stage before.
proc load_design {start} {
  if {[file extension $start] eq ".odb"} {
    read_db $start
  } else {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach macro $::env(SRAM_MACROS) {
      read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
  }
  # the slow corner, or the corners that the stage names, which its
  # scenes take up once the modes' constraints are read
  if {[info exists ::stage_corners]} {
    foreach corner $::stage_corners {
      read_libraries $corner
    }
  } else {
    read_libraries slow_1p08V_125C
  }
  if {[file extension $start] ne ".odb"} {
    read_verilog $start
    link_design demod
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(THREADS)
}

proc save_stage {path} {
  write_db $path.odb
  write_def $path.def
  puts "saved $path.odb and $path.def"
}

# Parasitics of the routed wires for the timer, by way of SPEF, which
# either program reads back
proc extract_for_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Reading and saving the design between layout stages

proc read_libraries {corner} {
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$corner.lib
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
  read_libraries slow_1p08V_125C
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

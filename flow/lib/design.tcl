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

# Parasitics of the routed wires within the session, for the final
# stage's repair only. This extraction leaves the cuts out and takes the
# wires' drawn width, so it gives clock trunks about a third of the
# sign-off resistance; the routed database of r10 was repaired on it.
proc extract_in_session {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Parasitics of a routed DEF as the sign-off takes them: the open
# extraction (scripts/extract.tcl), whose rules are nominal, with the
# capacitance times 1.12 at the slow corner and 0.88 at the fast one. Each
# corner's SPEF goes to FOLDER, and every scene reads its corner's.
set ::spef_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
proc extract_for_timing {def folder} {
  file delete -force $folder
  file mkdir $folder
  set nominal $folder/nominal.spef
  set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$nominal $extractor -no_init -exit scripts/extract.tcl \
        >& $folder/extract.log} message] || ![file exists $nominal]} {
    error "extraction of $def failed, see $folder/extract.log: $message"
  }
  dict for {corner scale} $::spef_scales {
    exec python3 scripts/corner_spef.py $nominal $scale $corner $folder/$corner.spef
  }
  file delete $nominal
  read_corner_parasitics $folder
}

proc read_corner_parasitics {folder} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict for {corner scale} $::spef_scales {
      if {[string match *_$corner $name]} {
        read_spef -corner $name $folder/$corner.spef
      }
    }
  }
}

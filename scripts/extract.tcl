# Nominal parasitics of a routed DEF, extracted as the sign-off extracts
# them, for the flow's timing after routing and for the hand-off views.
#   EXTRACT_DEF   routed layout
#   EXTRACT_SPEF  nominal SPEF to write
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology's resistance of each cut, set again in case a LEF read
# later carries other values. The layout tool's own extraction leaves the
# cuts out and takes the wires' drawn width, which gave the clock trunks
# about a third of this resistance.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"

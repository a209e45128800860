# A netlist's copy without the scan outputs, which the RTL ties low, for
# the equivalence check (STRIP_NETLIST in, STRIP_OUT out).
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(STRIP_NETLIST)
link_design demod
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 8} {
  puts "FAIL strip: $removed scan outputs removed, not 8"
  exit 1
}
write_verilog $::env(STRIP_OUT)
puts "strip: $removed scan outputs removed"

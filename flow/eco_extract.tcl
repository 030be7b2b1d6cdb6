set out $::env(STAGE_DIR)
set round $::env(ECO_ROUND)
if {$round == 0} {
  read_db $out/5_3_route.odb
} else {
  read_db $out/5_4_eco_$round.odb
}

# EXTRACTION
# The database carries the cut resistances that setRC.tcl gives the estimates,
# a tenth of the technology LEF's. Extraction takes the LEF's, as sign-off does.
set tech_lef [open $::env(TECH_LEF)]
set cut 0
foreach line [split [read $tech_lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\w+)} $line - layer]} {
    set cut 0
  }
  if {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  }
  if {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line - ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_4_eco_${round}_nominal.spef

# The kit's rules are nominal only. The slow corner takes 12% more capacitance and
# the fast one 12% less, the spread of the kit's other rule sets, as in sign-off.
set spef [open $out/5_4_eco_${round}_nominal.spef]
set spef_text [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $out/5_4_eco_${round}_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
  close $spef
}


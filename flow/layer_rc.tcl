# LAYER VALUES
# Resistance (kohm) and capacitance (pF) per micron of global route at nominal
# extraction. They were fitted to the extracted parasitics of run 007's routed
# database over the nets with at least 100 um of global route, so they already
# allow for detailed routes that are shorter and have fewer vias than the global
# route. Metal1 carries almost no global route, so it takes the rules' resistance and
# Metal2's capacitance.
set layer_rc {
  Metal1 0.69E-03 0.125E-03
  Metal2 0.48E-03 0.125E-03
  Metal3 0.46E-03 0.154E-03
  Metal4 0.47E-03 0.171E-03
  Metal5 0.48E-03 0.179E-03
}
set via_resistance 16.0E-03         ;# per global-route via, Via1 to Via4

# Per micron of Steiner tree, for estimates from placement. Signal values come
# from the nets of at least 300 um, which set the worst paths.
set wire_rc {
  signal 1.26E-03 0.189E-03
  clock 2.48E-03 0.146E-03
}

# CORNERS
# Capacitance takes the same corner scaling as the extracted parasitics.
foreach scene [sta::scenes] {
  set scale 1.0
  if {[string match *slow* $scene]} {
    set scale 1.12
  } elseif {[string match *fast* $scene]} {
    set scale 0.88
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance \
      -capacitance [expr {$scale * $capacitance}]
  }
  foreach {kind resistance capacitance} $wire_rc {
    set_wire_rc -$kind -corner $scene -resistance $resistance \
      -capacitance [expr {$scale * $capacitance}]
  }
}

foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance $via_resistance
}

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
flat

# WIDE LINES
# A line counts as wide when it is more than 5 um across.
topmetal2 = polygons(134, 0).merged
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# SPACING
# This is the kit's recommended rule TM2.bR, which signoff's DRC does not run. Shielding is
# off because every wide line also lies in the first layer, and its own edges would otherwise
# hide the line beside it.
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "TopMetal2 beside a line over 5.0 um wide, over a run of more than 50.0 um: 5.0 um apart at least")

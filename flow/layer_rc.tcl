# Wire and via parasitics at the sign-off corners

# The platform's layer values are a nominal correlation with the extraction
# rules. Sign-off extracts with the same rules and scales the capacitance to
# max RC at the slow corner (1.12) and min RC at the fast one (0.88), so the
# estimates take the same factors. Resistance is left as extracted.
set layer_values {
  Metal1    8.54576E-03 1.0E-10
  Metal2    2.53519E-03 1.69121E-04
  Metal3    1.54329E-03 1.82832E-04
  Metal4    6.31424E-04 1.66454E-04
  Metal5    6.84051E-04 8.57431E-05
  TopMetal1 1.28049E-05 1.11200E-04
}
set corner_factors {slow 1.12 fast 0.88}

# Sign-off takes each cut's resistance from the technology LEF, 20 ohm on
# Via1 to Via4. The platform's 2 ohm made the estimated and extracted
# delays about 0.5 ns optimistic on the labeler's free-map path in run 11.
set via_values {
  Via1    20.0E-3
  Via2    20.0E-3
  Via3    20.0E-3
  Via4    20.0E-3
  TopVia1 4.0E-3
  TopVia2 2.2E-3
}

# set each corner's layers and default wires
foreach {corner factor} $corner_factors {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
}

# set the cuts, which have no corner
foreach {via resistance} $via_values {
  set_layer_rc -via $via -resistance $resistance
}

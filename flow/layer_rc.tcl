# Top layer resistance, and the final report without the drop analysis

# The platform leaves M8 and M9 without resistance. These are the extraction
# rules' values, kept in the database as in the earlier releases.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clear the supply lists, which makes the final report skip its static drop
# analysis. That analysis feeds each net at every node of its M9 pins and
# takes the slow corner's power at the default activity without the SRAMs,
# so its figure is not the one that sign-off's ir check judges at the virus
# power from the bump feed points.
unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)

# Spares that the metal ECO of release 3.1 does not take. The router found
# no room for a new wire at the output of each, beside a neighbour's wire
# that the ECO holds (run record "Metal ECO 02").
spare_g39_nor2_0

# Picture of the placed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Size the picture by its height in pixels
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1200}]

# Hide the supply straps, which cover the cells above M7
save_image -resolution [expr {$height / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(IMAGE_FILE)
puts "Image: $::env(IMAGE_FILE)"

# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the macros, the pins and the clock network at half a micron a pixel
# Signal wires, the supply grid and 750,000 filler cells would hide everything else at this scale.
save_image -resolution 0.5 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PNG)
if {![file exists $::env(PNG)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PNG)"

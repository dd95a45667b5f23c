# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and signal wires, without the supply grid
save_image -resolution 0.4 -display_option {Nets/Power false} $::env(PNG)
puts "picture: $::env(PNG)"

# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and signal wires, without the supply grid
# The chip grid's M8 and M9 straps and the supply pins on them cover most of the die, so they are
# taken out of the database in memory (nothing is written back).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || $layer eq ""} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getName] in {M8 M9 V7 V8}} {
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -resolution 0.4 -display_option {Nets/Power false} $::env(PNG)
puts "picture: $::env(PNG)"

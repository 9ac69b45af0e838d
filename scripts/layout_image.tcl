read_db $::env(LAYOUT_ODB)

# Macros, signal wires and the placement density; supply straps would hide the rest
save_image -width $::env(LAYOUT_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_IMAGE)

read_db $::env(TOP_ODB)

# Partitions and the placement density of the top cells, without wires
save_image -width 900 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_IMAGE)

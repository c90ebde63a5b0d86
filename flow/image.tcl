read_db $::env(IMAGE_ODB)
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names true} \
  $::env(IMAGE_PNG)

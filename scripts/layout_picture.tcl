# Layout picture

# Draw the database named by PICTURE_DB into PICTURE_PNG, without supply nets and routing
read_db $::env(PICTURE_DB)
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)

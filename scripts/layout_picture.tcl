# Layout picture

# Draw the database named by PICTURE_DB into PICTURE_PNG, without supply nets and routing
# With PICTURE_CLOCK set, only the clock nets' wires are drawn, over the cells and macros.
read_db $::env(PICTURE_DB)
set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""}]
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock [expr {$clock ? "true" : "false"}]] \
  -display_option [list {Heat Maps/Placement Density} [expr {$clock ? "false" : "true"}]] \
  $::env(PICTURE_PNG)

read_db $::env(HAZEBROUCK_ODB)
save_image -width 1600 $::env(HAZEBROUCK_PICTURE)

read_db $::env(PICTURE_DB)
save_image -resolution 0.05 $::env(PICTURE)

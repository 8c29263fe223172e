# a stage's database as DEF, for sign-off and the floorplan check
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

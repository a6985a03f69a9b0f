# Stage DEF for sign-off and pictures

read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(ODB_NAME).def

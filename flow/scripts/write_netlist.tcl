# Stage netlist for the equivalence check

read_db $::env(RESULTS_DIR)/$::env(ODB_NAME).odb
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*} \
  $::env(RESULTS_DIR)/$::env(ODB_NAME).v

read_db $::env(ODB_FILE)
write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(VERILOG_FILE)

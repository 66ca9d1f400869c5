read_db $::env(DEF_SOURCE_ODB)
write_verilog $::env(VERILOG_OUTPUT)

read_db $::env(DEF_SOURCE_ODB)
write_def $::env(DEF_OUTPUT)

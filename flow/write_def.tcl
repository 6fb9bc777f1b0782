read_db $::env(PNR_DB)
write_def $::env(PNR_DEF)

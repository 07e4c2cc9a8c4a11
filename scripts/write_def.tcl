# DEF of a database, for comparing two builds: DEF_ODB in, DEF_OUT out
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)

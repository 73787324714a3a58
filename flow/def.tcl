# DEF of a stage's database
read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)

# A placed or routed database as DEF, for tools that do not read the database
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# Placed design as DEF, for readers of a different database version

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)

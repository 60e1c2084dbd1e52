# Database to DEF

read_db $::env(IMA_DB)
write_def $::env(IMA_DEF)

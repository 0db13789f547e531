# Stage database to DEF, for tools that read no database of the router's
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Stage database to DEF

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "def: wrote $::env(STAGE_DEF)"

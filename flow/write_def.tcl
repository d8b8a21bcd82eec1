# Database to DEF

read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
puts "def: wrote $::env(DEF_FILE)"

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

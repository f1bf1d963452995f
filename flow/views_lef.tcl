# Abstract of the routed block

read_db $::env(INPUT_DB)
write_abstract_lef $::env(VIEW_LEF)
puts "views_lef: wrote $::env(VIEW_LEF)"

# Write the DEF that the layout picture is drawn from
read_db $::env(INPUT)
write_def $::env(OUTPUT)

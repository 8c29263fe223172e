# fill laid again in the sites that the new cells left open, under names of the change
read_db $::env(ECO_IN)
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(ECO_OUT)

# Routing layers

source [file dirname [info script]]/static_nets.tcl
source $::env(FASTROUTE_TCL)

# Give the global router the whole capacity of each layer, not the stock 0.25
# or 0.1 held back for detailed routing. With one band, 0.1 left 6 tracks of
# overflow and 0.05 left 4, one track on each gcell edge, most of them at the
# west side of capture SRAM u_ram_2, where the SRAM blocks M2 and M3. Every
# such edge still had free tracks, and the die used 34% of its capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# Leave the observation band's M6 capacity whole here. The bus's own wires count
# against the capacity that placement reserves for them, so that reservation
# overflowed the band by 4,758 tracks in global routing; placement has already
# kept other nets out of it.

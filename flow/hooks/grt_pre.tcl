# Before global routing

# Count on four fifths of each layer's tracks, not the platform's three quarters. With a quarter held back,
# about 30 gcell edges scattered over the die came out one or two tracks short, and the detailed route of
# that same global route closed with no violation between signal wires.
set_global_routing_layer_adjustment M2-M7 0.2

# M6 is the only horizontal layer over the SRAMs, which block M1 to M4, so every crossing of a two-SRAM
# block runs on it, and no cell pin lies below it there. Hold back a tenth of its tracks.
set_global_routing_layer_adjustment M6 0.1

source flow/views_setup.tcl

# ABSTRACT
# Every layer that the block draws on is blocked whole, so that the chip routes no wire through
# the gaps in the block's own wiring.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

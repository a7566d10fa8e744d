# Lane clock tree from clk

# The platform's clock wire (51 ohm/um) is far above M5's 19, which the tree
# routes on, and sizes the tree for a load it never sees.
set_wire_rc -clock -layer M5

# Left on the clock, the SRAMs get a macro tree of their own that arrives
# well before the registers (174 ps in the first trial).
set sram_clocks [take_off_clock $macro_masters clk]

# Leaves of BUFx8 and BUFx12f over the tool's default clusters. BUFx4 leaves
# put register clock pins over the 60 ps limit at TT; BUFx12f and BUFx16f
# leaves over clusters of ten did so too, through longer leaf wires, and drew
# 1.3 mW more (runs/route_eleventh.rst).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

join_nearest_leaf $sram_clocks

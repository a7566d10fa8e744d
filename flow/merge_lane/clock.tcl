# Lane clock tree from clk

# The platform's clock wire (51 ohm/um) is far above M5's 19, which the tree
# routes on, and sizes the tree for a load it never sees.
set_wire_rc -clock -layer M5

# Left on the clock, the SRAMs get a macro tree of their own that arrives
# well before the registers (174 ps in the first trial).
set sram_clocks [take_off_clock $macro_masters clk]

# The top's clock-path slew limit (60 ps) binds the lane's clock pins at SS,
# where slews run about half again as long as at TT. With BUFx8 leaves over
# clusters of up to 20 flops the placed lane's tree read 66.2 ps at SS
# (42.9 at TT), and the routed tree reads about a quarter more than the
# placed one. BUFx12f and BUFx16f leaves over clusters of ten read 50.7 ps.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 10 \
    -dont_use_dummy_load \
    -repair_clock_nets

join_nearest_leaf $sram_clocks

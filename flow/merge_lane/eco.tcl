# Lane repairs after the tree: setup at the slow corner, RVT and LVT only
repair_timing -setup -repair_tns 100

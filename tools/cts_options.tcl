# laypnr's tree builder trades skew for data slack unless -max_skew bounds it. The bound leaves
# the other half of the 0.6 ns target for OCV and routing. A slew aim of 0.25 ns at the slow
# corner (about 0.15 ns at the typical one) takes two levels out of the tree, which brought the
# core_clk insertion from 4.1 to 3.8 ns on the first placed design. -no_timing stops it from
# delaying SRAM clock pins on purpose behind chains of single buffers (0.8 ns on one pin), which
# set the insertion delay; at global route the worst insertion fell from 4.22 to 4.07 ns.
lappend ::env(CTS_ARGS) -max_skew 0.3 -max_slew 0.25 -no_timing

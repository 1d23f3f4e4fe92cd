# laypnr's tree builder trades skew for data slack unless -max_skew bounds it. The bound leaves
# the other half of the 0.6 ns target for OCV and routing. The slew aim at the slow corner is set
# by sign-off's 150 ps at the typical one: 0.25 ns read 163 ps there, 0.22 ns leaves a margin.
# Against the builder's own aim of 0.16 ns it still takes about a level out of the tree.
# -no_timing stops it from delaying SRAM clock pins on purpose behind chains of single buffers
# (0.8 ns on one pin), which set the insertion delay; at global route the worst insertion fell
# from 4.22 to 4.07 ns.
lappend ::env(CTS_ARGS) -max_skew 0.3 -max_slew 0.22 -no_timing

# laypnr's tree builder trades skew for data slack unless -max_skew bounds it. The bound leaves
# the other half of the 0.6 ns target for OCV, routing and the leaves hung after the tree.
lappend ::env(CTS_ARGS) -max_skew 0.3

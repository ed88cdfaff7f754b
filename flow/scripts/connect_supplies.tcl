# ORFS connects the supply pins of new cells only in its final report, so
# the buffers and flops that placement, repair and the tree add are
# connected after each of those steps.
global_connect

# The tile routing on M7, which is the top's layer
export MAX_ROUTING_LAYER = M7

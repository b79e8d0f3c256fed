# The flow settings with M8 as the top routing layer.
s/^export MAX_ROUTING_LAYER = M7$/export MAX_ROUTING_LAYER = M8/

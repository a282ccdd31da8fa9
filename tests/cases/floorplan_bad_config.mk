export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Flow settings with signals allowed up to M9

export MAX_ROUTING_LAYER = M9

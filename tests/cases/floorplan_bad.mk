include flow/settings.mk
export MAX_ROUTING_LAYER = M9

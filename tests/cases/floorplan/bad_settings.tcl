set routing_layers M2-M7

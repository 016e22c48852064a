# a small placed layout that was never routed: a supply pin on no net, nets without wires and untimed ports
set signal_layers M2-M7

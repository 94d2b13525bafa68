# Routing layers of single nets, with the router's own command

# Keep the nets named in the caller's net_names within net_layers (LOW-HIGH)
set_net_routing -layers $net_layers $net_names

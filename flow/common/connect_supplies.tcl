# Supply connection of added cells

# Buffers from repair and legalization arrive without supply nets, so the
# stored global connection rules are applied again.
global_connect

# SUPPLY CONNECTIONS
# Cells added since the power grid (port, repair and scan buffers, ties) join VDD and VSS here.
global_connect

# Cells added since the grid (port buffers, repair buffers, clock buffers) join the supplies by the stored rules
global_connect

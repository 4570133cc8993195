# Port buffers and repair buffers come after the grid, so they are joined to
# VDD and VSS by the grid's own connection rules
global_connect

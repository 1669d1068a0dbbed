# Port buffers from buffer_ports join the grid like every other cell.
global_connect

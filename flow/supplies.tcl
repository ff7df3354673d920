# repair and clock buffers join the supplies only through the stored global connections
global_connect

# supplies of the cells that buffering and repair added
global_connect

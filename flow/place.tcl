# supply pins of added cells
global_connect

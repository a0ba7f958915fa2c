# metal5 stripes too far apart to cross the SRAM VDD! pins, which reach only 39 um up from the pin edge
set macro_strap_pitch 100.0

run,date,rtl,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_l,note
001-trial-placement,2026-12-25,working tree after the first full RTL,5_place,clk_fec,0.379,0.000,-0.678,n/a,n/a,928906,0.527,ideal clocks; slow corner with derates; hold waits for the SRAM clock tap at CTS

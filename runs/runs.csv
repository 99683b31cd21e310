# runs.csv  Table of layout runs; one row per run that decided something
run,commit,stage,wns_ps,tns_ps,worst_hold_ps,gr_overflow,drc,cell_area_um2,record
r01,277af92,sign-off,16.1,0.0,-0.45,0,0,11898,r01_first_signoff.rst

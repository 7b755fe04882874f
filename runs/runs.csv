run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cell_area_um2,note
place-4lanes,5604a95,detailed placement,-12.61,-10451.06,,not routed,not routed,4961704,1060805,flow mode at ss_100C_1v60 from the stage report; worst path ring_rst_n to ring_in_ready through the test_mode bypass; utilization 55.8%
place-2lanes,7127b11,detailed placement,-0.06,-1.37,0.27,not routed,not routed,5511756,818835,func mode at ss_100C_1v60 with placement parasitics and ideal clocks (scripts/report_timing.tcl); utilization 45.9%
place-ci,116576e,detailed placement,0.00,0.00,0.34,not routed,not routed,5511756,820511,CI's own flow from a clean checkout; func and shift at ss_100C_1v60 with placement parasitics and ideal clocks; utilization 45.9%; 647 spare groups (7.89%)

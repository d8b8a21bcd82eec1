run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
001_adder_cells,global placement,-4.421,-141.537,0.116,placement 0.099,not run,638452,full and half adder cells in synthesis
002_keepout_rail,global placement,not run,not run,not run,placement 0.099,not run,not run,VDD grid broken under the keep-out edge
003_no_adder_cells,global placement,0.595,0.000,0.114,placement 0.098,not run,638266,adder cells barred and keep-out on a row boundary
004_legal,detailed placement,1.169,0.000,0.116,not run,not run,639130,repair and legal placement of run 003
005_aligned_rows,global placement,0.360,0.000,0.110,placement 0.098,not run,639271,SRAM top edges 0.8 um above a multiple of 6.9 um
005_aligned_rows,detailed placement,1.546,0.000,0.110,not run,not run,640036,repair and legal placement
006_route_trial,detailed route,not run,not run,not run,route 24 edges,0,not run,stock clock tree and routing on the placement of run 005

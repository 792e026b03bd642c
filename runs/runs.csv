run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,cell_area_um2,cells,record,note
calibration,aes_cipher,placed,153.3,0,,,2001,11796,calibration_aes_round.rst,scratch top; ideal clock; no scan
lane-1,gcm_lane,synthesis,,,,,5982,37171,lane_first_synthesis.rst,AES_COLUMNS=4; 36987 cells at AES_COLUMNS=2
lane-1,gcm_lane,placed,3.2,0,-9.5,,,36905,lane_scan_enable.rst,ideal clock; -2244 ps before the scan_en multicycle
lane-2,gcm_lane,synthesis,,,,,5421,31282,lane_first_synthesis.rst,RTL revised
lane-2,gcm_lane,placed,5.2,0,-9.8,,,31750,,ideal clock; outline 113.40 x 94.50 um
engine-1,gcm_engine,synthesis,,,,,6571,44283,engine_first_synthesis.rst,standard cells only; 7 fakeram and 4 lanes apart
engine-1,gcm_engine,global,,,,,,,engine_spine_rows.rst,GPL-0301 utilization 119%; no rows between the spine macros
engine-2,gcm_engine,placed,0.8,0,-29.2,0.099,,48018,engine_first_synthesis.rst,ideal clock; lane-1 views; 384 unconstrained endpoints
lane-3,gcm_lane,placed,0.1,0,-9.5,0.100,5090,31685,lane_ir_grid.rst,ideal clock; M6 in whole periods; check_floorplan passes
engine-3,gcm_engine,placed,0.0,0,-28.5,0.100,8035,48026,engine_ir_grid.rst,ideal clock; lane-3 views; die 234.36 x 316.44 um; 384 unconstrained endpoints

run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
synth_qd2,6803c34,synth,,,,,,13370,queue_depth.rst
synth_qd3,6803c34,synth,,,,,,13486,queue_depth.rst
synth_qd4,6803c34,synth,,,,,,13692,queue_depth.rst
synth_qd5,6803c34,synth,,,,,,13784,queue_depth.rst
synth_qd6,6803c34,synth,,,,,,13912,queue_depth.rst
place_grid_a,6803c34,place,40.7,0,-7.6,,,,floorplan_drop.rst
place_grid_b,6803c34,place,63.9,0,-7.6,,,,floorplan_drop.rst
place_grid_c,b1c7ae7,place,72.4,0,-7.6,,,,floorplan_drop.rst
place_ci,62cfb85,place,60.8,0,-7.3,,,15334,place_timing.rst
drop_e,211d490,place,65.7,0,-7.4,,,,floorplan_drop.rst

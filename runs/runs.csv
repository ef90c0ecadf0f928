run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization,record
synth-axis-1,axis,synthesis,0.09,,,,,524724,25930,,synth_first.rst
synth-top-1,phase_meter,synthesis,0.02,,,,,,13501,,synth_first.rst
pdn-axis-1,axis,power grid,,,,,,,,,pdn_axis_1.rst
place-axis-1,axis,detailed placement,-0.201,-0.201,-0.274,,,584258,28260,0.644,place_axis_1.rst
place-top-1,phase_meter,detailed placement,-1.200,-294.398,-0.080,,,4390983,16248,0.567,place_top_1.rst
ci-axis-1,axis,global placement,,,,,,,,,ci_axis_1.rst
ci-axis-2,axis,global placement,,,,,,,,,ci_axis_1.rst
synth-axis-2,axis,synthesis,0.11,,,,,520725,25694,,place_2.rst
synth-top-2,phase_meter,synthesis,,,,,,,13054,,place_2.rst
place-axis-2,axis,detailed placement,-0.066,-0.066,-0.270,,,579013,28038,0.639,place_2.rst
place-top-2,phase_meter,detailed placement,0.012,0.000,-0.092,,,4384770,15849,0.566,place_2.rst

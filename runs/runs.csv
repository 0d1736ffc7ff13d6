run,commit,stage,clients,synth_cells,placed_instances,wns_core_ps,tns_core_ps,worst_hold_ps,overflow,drc,area_um2,record
place-32,966be26,place,32,240947,,-148.4,-38208.2,not run,not run,not run,51320,runs/trial-synthesis.rst
synth-8,fdf3fb8,synth,8,116844,,,,not run,not run,not run,,runs/trial-synthesis.rst
place-8a,ab3a228,place,8,119384,138047,-46.1,-671.5,not run,not run,not run,28410,runs/place-8.rst
place-8b,5fe880f,place,8,116773,135025,7.8,0.0,not run,not run,not run,28320,runs/place-8.rst
place-8c,04d6172,place,8,117860,129413,-7.2,-11.4,not run,not run,not run,28454,runs/place-8.rst

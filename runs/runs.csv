run,commit,stage,clients,synth_cells,placed_instances,wns_core_ps,tns_core_ps,worst_hold_ps,overflow,drc,area_um2,record
place-32,966be26,place,32,240947,,-148.4,-38208.2,not run,not run,not run,51320,runs/trial-synthesis.rst
synth-8,fdf3fb8,synth,8,116844,,,,not run,not run,not run,,runs/trial-synthesis.rst
place-8a,ab3a228,place,8,119384,138047,-46.1,-671.5,not run,not run,not run,28410,runs/place-8.rst
place-8b,5fe880f,place,8,116773,135025,7.8,0.0,not run,not run,not run,28320,runs/place-8.rst
place-8c,04d6172,place,8,117860,129413,-7.2,-11.4,not run,not run,not run,28454,runs/place-8.rst
route-8a,1e1c1c8,route,8,117157,,-84.2,-161.2,not run,53,1352,,runs/route-8.rst
route-8b,1e1c1c8*,route,8,117157,,19.1,0.0,5.0,36,266,,runs/route-8.rst
route-8c,1e1c1c8*,route,8,117157,,not run,not run,not run,,2430,,runs/route-8.rst
route-8d,522925d,route,8,117157,,-20.4,-33.8,not run,,135,,runs/route-8.rst
route-8e,522925d*,route,8,117157,,6.6,0.0,4.0,,57,,runs/route-8.rst
route-8f,522925d*,groute,8,117157,,not run,not run,not run,GRT-0116,not run,,runs/route-8.rst
route-8g,522925d*,route,8,117157,,-42.4,-42.4,5.1,36,32,,runs/route-8.rst
route-8h,cbd9de9,route,8,117157,143007,-82.6,-138.5,5.6,,59,,runs/route-8.rst
route-8i,ac1ef98,route,8,117157,139650,39.0,0.0,0.6,310,109,30419,runs/route-8.rst
route-8j,c3ed9c1*,route,8,117157,143246,-94.4,-156.7,not run,,81,,runs/route-8.rst
route-8k,da83ea6,route,8,117157,130421,32.8,0.0,4.5,,24,,runs/signoff-ci.rst
route-8l,33c7193,eco,8,117157,130421,32.8,0.0,4.5,275,18,30647,runs/signoff-ci.rst
route-8m,f12b507*,eco,8,117157,,73.5,0.0,4.2,,0,30549,runs/route-8-closing.rst
route-8n,f12b507*,eco,8,117157,,26.1,0.0,2.7,,0,30355,runs/route-8-closing.rst
route-8o,f12b507*,eco,8,117157,,26.9,0.0,not run,,0,,runs/route-8-closing.rst
route-8p,f862864,eco,8,117157,130043,44.0,0.0,12.6,618,0,31676,runs/route-8-closing.rst
route-8q,d583622,eco,8,117157,,27.6,0.0,13.0,575,0,31621,runs/route-8-closing.rst
groute-8r,d583622*,groute,8,117157,,not run,not run,not run,691,not run,,runs/route-8-closing.rst
groute-8s,d583622*,groute,8,117157,,not run,not run,not run,1382,not run,,runs/route-8-closing.rst
route-8t,a09a29c*,route,8,117157,,not run,not run,not run,13,0,,runs/route-8-closing.rst
groute-8u,a09a29c*,groute,8,117157,,not run,not run,not run,15,not run,,runs/route-8-closing.rst
route-8v,542222f,eco,8,117157,131130,39.1,0.0,13.0,13,0,31681,runs/signoff-ci.rst
route-8w,542222f*,eco,8,117157,131130,39.1,0.0,13.0,13,0,,runs/signoff-whole.rst
route-9a,f36b0fc*,final,8,117157,,not read,not read,not read,not read,not read,,runs/lane-window.rst
route-9b,f36b0fc*,final,8,117157,,17.9,0.0,not read,not read,not read,,runs/lane-window.rst
route-9e,f36b0fc*,final,8,not read,,not read,not read,not read,not read,0,31347,runs/lane-window.rst
route-9f,6ccd3aa*,final,8,117157,,21.6,0.0,not read,12,0,31252,runs/lane-window.rst
route-9g,6ccd3aa*,final,8,117157,,not read,not read,not read,not read,0,,runs/lane-window.rst
route-9h,6ccd3aa*,final,8,117157,,not read,not read,not read,not read,0,,runs/lane-window.rst
route-9i,6ccd3aa,final,8,117157,138576,16.5,0.0,12.8,15,0,30243,runs/pin-timing.rst
route-9j,202addb*,final,8,118852,,34.1,0.0,not read,1104,0,,runs/idle-power.rst
route-9k,0f3cc80,final,8,118852,143163,39.1,0.0,not read,42,0,,runs/pin-timing.rst
route-9l,f5e2ed2*,final,8,118852,140987,48.9,0.0,8.2,33,0,30476,runs/pin-timing.rst
route-9o,3475aec*,final,8,118852,,37.0,0.0,4.6,53,0,,runs/route-8-closing.rst
route-9p,5e20ec1,final,8,118852,144866,37.0,0.0,4.6,53,0,31234,runs/signoff-route-9r.rst
route-9q,89a9dd5,final,8,118696,139778,36.7,0.0,not read,16,0,30453,runs/idle-power.rst
route-9r,a414715,final,8,118696,139778,36.7,0.0,2.2,16,0,30453,runs/signoff-route-9r.rst
route-10a,382856c,final,8,120049,,42.9,0.0,not read,not read,0,,runs/route-10.rst
route-10b,382856c*,final,8,120049,,51.1,0.0,not read,not read,0,,runs/route-10.rst
route-10c,db42474*,final,8,120049,142869,53.0,0.0,not read,14,0,30820,runs/route-10.rst
route-10d,db42474,final,8,120049,139978,37.9,0.0,not read,18,0,30483,runs/route-10.rst
route-10e,373cb10*,final,8,120049,139979,37.9,0.0,not read,18,0,30484,runs/route-10.rst
route-10f,fb98391,final,8,120049,139979,37.9,0.0,2.7,18,0,30484,runs/route-10.rst
release-1.0,50570c7,final,8,120049,139979,37.9,0.0,2.7,18,0,30484,runs/release-1.0.rst
route-11a,f799026,final,8,119484,140243,15.0,0.0,not read,27,0,not read,runs/route-11.rst
route-11b,3ace599*,final,8,119299,141136,15.0,0.0,not read,60,0,not read,runs/route-11.rst
route-11c,20584d1,final,8,119299,143074,11.3,0.0,9.6,88,0,30875,runs/route-11.rst
route-11d,831dd72,final,8,119299,143074,11.3,0.0,9.6,88,0,30875,runs/route-11.rst
groute-11a,1c910ec,groute,8,120049,not read,36.0,0.0,not read,18,not run,30467,runs/groute-overflow.rst
groute-11b,1c910ec*,groute,8,120049,not read,27.2,0.0,not read,54,not run,30685,runs/groute-overflow.rst
groute-11c,1c910ec*,place,8,120049,not read,not run,not run,not run,not run,not run,not run,runs/groute-overflow.rst
groute-11d,1c910ec*,groute,8,120049,not read,33.3,0.0,not read,265,not run,30456,runs/groute-overflow.rst
groute-11e,1c910ec*,groute,8,120049,not read,36.9,0.0,not read,45,not run,30492,runs/groute-overflow.rst
route-12a,5d45a38,final,8,123745,not read,-335.9,-8665.1,7.9,67,0,not read,runs/route-12.rst
route-12b,ab8c4ad,final,8,126001,148521,15.0,0.0,10.8,1,0,31398,runs/route-12.rst
route-13a,c730082,final,8,127896,151249,15.0,0.0,8.6,16,0,31538,runs/route-13.rst
route-13b,48951bd,final,8,127896,152883,15.0,0.0,9.2,13,0,31262,runs/route-13.rst
route-13c,f6c9f62,final,8,127896,151249,15.0,0.0,8.6,16,0,31538,runs/route-13.rst
route-13d,9cb11a0,final,8,127896,152883,15.0,0.0,9.2,13,0,31262,runs/route-13.rst
route-14a,4ebd0dc,final,8,127636,152254,15.0,0.0,10.0,27,0,31209,runs/route-14.rst

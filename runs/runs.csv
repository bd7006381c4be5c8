run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
eom_lane-synth-n24,eom_lane,synthesis,0,,,,,4267.6,eom_lane-synth-nbins.rst
eom_lane-synth-n28,eom_lane,synthesis,1,,,,,4769.4,eom_lane-synth-nbins.rst
eom_lane-synth-n32,eom_lane,synthesis,0,,,,,5440.7,eom_lane-synth-nbins.rst
eom_lane-synth-n40,eom_lane,synthesis,1,,,,,6515.0,eom_lane-synth-nbins.rst
eom_lane-place-1,eom_lane,placement,30.7,0.0,-6.4,,,7789.2,eom_lane-place-sizing.rst
eom_lane-place-2,eom_lane,placement,24.4,0.0,-6.4,,,8658.9,eom_lane-place-sizing.rst
eom_lane-place-3,eom_lane,placement,33.4,0.0,-6.4,,,8684.1,eom_lane-place-sizing.rst
eom_lane-place-4,eom_lane,placement,38.5,0.0,-6.4,,,7595.5,eom_lane-place-sizing.rst
eom_lane-place-5,eom_lane,placement,30.9,0.0,-6.4,,,6222.3,eom_lane-place-sizing.rst
eom_lane-early-1,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
eom_lane-early-2,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
eom_lane-early-3,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
elara_eom-place-2,elara_eom,placement,-329.6,-10711.2,-5.6,,,126533.3,elara_eom_placed.rst
eom_lane-place-6,eom_lane,placement,41.2,0.0,-6.4,,,6258.4,eom_lane-place-guides.rst
eom_lane-place-7,eom_lane,placement,38.6,0.0,-6.4,,,6446.5,eom_lane-place-guides.rst
eom_lane-place-8,eom_lane,placement,34.9,0.0,-6.4,,,6252.4,eom_lane-place-guides.rst
elara_eom-place-3,elara_eom,placement,-39.3,-151.9,-5.6,,,121518.6,elara_eom_placed.rst
elara_eom-function-1,elara_eom,function checks,,,,,,,elara_eom-function.rst
elara_eom-function-2,elara_eom,function checks,,,,,,,elara_eom-function.rst

# flim_engine release 1.4 build folder
[vars]
grade = "build/flim_engine-125mhz-compact"

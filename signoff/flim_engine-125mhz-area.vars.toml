# flim_engine release 1.3 build folder
[vars]
grade = "build/flim_engine-125mhz-area"

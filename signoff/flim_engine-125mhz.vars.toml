# flim_engine release 1.2 build folder
[vars]
grade = "build/flim_engine-125mhz"

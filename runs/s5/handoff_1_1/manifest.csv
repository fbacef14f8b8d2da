file,sha256,corner_or_mode,step
flim_engine.gds,78b295fa7bda5290bcdaed3fd3ece57249fe2cf3ab5cb69feb59596d5b3260c9,all corners,make gds: scripts/merge_gds.py
flim_engine.lef,163222fd1f00f00d3d163f07bda919824e6346cd1eeed01decc720d6c3517198,all corners,make views: flow/views.tcl in the slow session
flim_engine.v,7364c863bd36cb0346da56e70512839b460b6b2a37bed182bdc057e1973ad6ae,func and shift,make final: flow/final.tcl
lib/flim_engine_slow.lib,85a6ba95214522eeb00d2c672454116f12480b54475fe5283bcdb8bd013b1f8f,slow_1p08V_125C aged,make views: flow/views.tcl
spef/flim_engine_slow.spef,7f9933cab276b2763ee467a27c7512eb33021c57dd459ffae0ff0a92dd0e8dde,max RC (capacitance x 1.12),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_slow.txt,85be2253714f7ceaea88d919246d6c4e3f5b095b019d246c54fc84384c525211,slow_1p08V_125C aged,make handoff: scripts/handoff_liberty.py
lib/flim_engine_typ.lib,b611cd4d92b9e3f95e06d7c14c8fe8473ffd33fd540cac6b5ca807f403c167c1,typ_1p20V_25C,make views: flow/views.tcl
spef/flim_engine_typ.spef,99b369fb81fb73587eab514d5dff90f670f091dd62f09c1a4d36e3f23a8bbe7c,nominal RC,make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_typ.txt,78cbe981b3e578b2b7011ecb97297575d119e5a74df49f65714859ef45513d0d,typ_1p20V_25C,make handoff: scripts/handoff_liberty.py
lib/flim_engine_fast.lib,5f0da1afb06be13a6ffe99c35a3744030bab070e55c3934a2d7fd4d3c02005db,fast_1p32V_m40C (SRAM m55C),make views: flow/views.tcl
spef/flim_engine_fast.spef,924b3a968b7c2b25f678a8f3cf7900d442e59b5c63c4cffe00ff5245b49af4d0,min RC (capacitance x 0.88),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_fast.txt,ee06a3a3d672de8c0d6c2a2f0b3064b79f16e85ebc041e498366e5e9b89752c0,fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_liberty.py
constraints/func.sdc,8cfbed0e0572edd6543df88e2f1f5dd025ead6b5c0892bdbe24143f73e8f94a0,func,copied from constraints/func.sdc
constraints/shift.sdc,d3a52dba293f97248ea51893e2f3d1e9f2bb75b35c8b23f4e7cb029accd2b229,shift,copied from constraints/shift.sdc
constraints/grade/long_life.tcl,1b72f0289f42df08b00e1a82b7232819fa587f5698635a1b410b797dd0218ac5,func and shift,copied from constraints/grade/long_life.tcl
constraints/grade/grade.tcl,d6a67462ffe2b436b6800d1a5fa9c1754944ffb406967d580c9ff7a571db31f8,func and shift,copied from constraints/grade/grade.tcl
constraints/grade/grade.mk,e7e8b81ab26924901da08e4d515b8694c65ebeec1447bd3d9d1aecce0358f1af,func and shift,copied from constraints/grade/grade.mk
sdc/flim_engine_func_slow.sdc,5487f849b390acf03af9fe0504a3729d42285a197d2452200c4d8c6af2d37513,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_slow.txt,2a8413da32252b19e35ea23a8acb66ec3d3fb3771b27c38867c9676bdd38bdc1,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_typ.sdc,2aa645941c82fc97103e5a4a033c3209bc33562479688ca753fff2d244833791,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_typ.txt,99b7c6496febf98be0e3691706a017738bf01278023e4755eac07b7c9a602dde,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_fast.sdc,29b3bcabf8e5454267626de4f9ea0764ad53c44890dcec2c4b1e8124e231a753,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_fast.txt,3a2291e05919ceb9b6234c84d5e1842b1ab803d10e3e55b20607e7992eb5361e,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_slow.sdc,f3f31a856f3451ba3c01bcbcc1ed363e07316d0da6026402e6d3c8dffc5fae08,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_slow.txt,761d6ab454882c5e8d3aee0de01ce11a2dc0724a31b828531ca8f2531ceff9ee,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_typ.sdc,21efe0925c575b5a197f64a5134566b0ffc69699c6a2fbbf774f5f23cf1a92cd,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_typ.txt,2ee603f3a16bce43a7c6128eda336158de59cab8e798ba646f8d54d9440fc8d2,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_fast.sdc,0c30c5a6109fd2f7ff8275dc885257a7322a3f2e0928e4a3c28e37ce304a43ac,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_fast.txt,67e542c50d871e66781b799883435f8651964d25ebd77a7faa8d32e8cea2e48b,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
reports/trunks.txt,a379f7e803791c26ea237dbf0d521e33fd2959823e7b5f25aa73af130e71386d,all corners,make trunk-report: scripts/trunk_report.py
pins.csv,05533a26aa0464ad79d88137d00b0917c19c5df9f06e51d4ec706ab9c9f8b368,all corners,make handoff: scripts/handoff_pins.py
checks/lef_pins.txt,98906a110019b8a13800363a2060a2312a12d9d62a6e2d3d6b0412c2150d2329,all corners,make handoff: scripts/handoff_lef.py
checks/equiv.txt,0469c9a61316363f044fe8c3198deb67b82c412945d78b07b8aa687253484f54,func,make equiv
